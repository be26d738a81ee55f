include = "signoff/sundowner_amo.limits.toml"
design = "design.json"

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
