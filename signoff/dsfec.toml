include = "signoff/dsfec.limits.toml"
design = "design.json"

[files]
synth = "build/dsfec/synth/dsfec.v"
def = "build/dsfec/route/final.def"
gds = "build/dsfec/route/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/fakeram_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement; the RTL only carries the ports"
