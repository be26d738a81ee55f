include = ["signoff/sundowner_amo.limits.toml", "signoff/sundowner_amo.bumps.toml"]
design = "design.json"
# The timing audit of the func mode at SS took 40 to 93 minutes in the whole
# runs of release 1.2, and had not finished after 120 in release 2.0's: every
# time-out of the sign-off's tools is tripled.
patience = 3

[files]
synth = "build/synth/sundowner_amo.v"
def = "build/pnr/6_final.def"
gds = "build/pnr/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan ports in the functional mode, on the budget of their chain's interface
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched after placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "link_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a reset synchronizer in every domain that it clears"

[[crossing]]
scheme = "static"
from = ["ring_station"]
reason = "the station address is a strap that changes only while ring_rst_n and core_rst_n are both low, since the ring station uses it in the ring domain and the completion unit writes it into every completion header in the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_cpl_queue.read_pointer_gray", "u_cpl_queue.write_pointer_gray", "u_ingress_queue.retire_pointer_gray", "u_ingress_queue.write_pointer_gray", "u_ring.core_copy_acknowledge", "u_ring.core_copy_request", "u_ring.core_ready", "u_ring.link_copy_acknowledge", "u_ring.link_copy_request", "u_ring.status_acknowledge", "u_ring.status_request"]
reason = "queue pointers cross in Gray code, one bit changing at a time, and the register copies cross as request and acknowledge levels; each passes a two-stage synchronizer in the receiving clock"

[[crossing]]
scheme = "reset"
from = ["core_queue_rst", "link_queue_rst"]
reason = "the queue reset of each side reaches the other side's domain only through a two-stage synchronizer there, and the queue state of that side clears from its output"

[[crossing]]
scheme = "qualified"
from = ["u_ring.link_copy_held", "u_ring.core_copy_held", "u_ring.status_held"]
reason = "register copies are held stable while their request is asserted, and the receiving side loads them only on the synchronized request"

# release 2.0 against release 1.1 and the ECO of release 1.2
[[goal]]
figure = "setup_slack_ns"
min = 0.050

[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[goal]]
figure = "cell_area_um2"
max = 9050.2

[[goal]]
figure = "power_mw"
max = 63.16

[[goal]]
figure = "wire_length_um"
max = 579374
