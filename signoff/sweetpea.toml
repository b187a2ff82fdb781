include = "signoff/sweetpea.limits.toml"
design = "design.json"

[files]
synth = "build/synth/sweetpea.v"
def = "build/pnr/6_final.def"
gds = "build/pnr/6_final.gds"

# own model: the kit's ORs writes into the old word and returns X when ce_in is low
[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/sweetpea_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sweetpea_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/sweetpea_mbist.sdc"]

[power]
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
