include = ["signoff/sundowner_amo.limits.toml", "signoff/sundowner_amo.bumps.toml"]
name = "sundowner_amo_eco1"
design = "build/eco1/src/design.json"

# release 1.2: the issue-order ECO on the routed database of release 1.1
[files]
synth = "build/eco1/synth/sundowner_amo.v"
def = "build/eco1/pnr/6_final.def"
gds = "build/eco1/pnr/6_final.gds"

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
reason = "the station address is a strap that holds while ring_rst_n is high"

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

# the routed database of release 1.1, rebuilt by make from its frozen sources
[frozen]
start = "build/pnr/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = []
reason = "the patch removes the gates of the old issue logic that no longer drive anything and adds flops of its own, which have no place in the start"

# the patch's size and the timing of the patched database
[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[goal]]
figure = "setup_slack_ns"
min = 0.0
