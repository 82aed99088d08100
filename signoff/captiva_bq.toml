include = ["signoff/captiva_bq.limits.toml", "signoff/captiva_bq.sources.toml"]
design = "design.json"

[files]
synth = "build/synth/captiva_bq.v"
def = "build/route/captiva_bq.def"
gds = "build/gds/captiva_bq.gds"

[[mode]]
name = "func"
sdc = ["constraints/captiva_bq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/captiva_bq_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
lib = { slow = "build/libs/fakeram_256x128.lib", typical = "build/libs/fakeram_256x128.lib", fast = "build/libs/fakeram_256x128.lib" }
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
lib = { slow = "build/libs/fakeram7_256x32.lib", typical = "build/libs/fakeram7_256x32.lib", fast = "build/libs/fakeram7_256x32.lib" }
model = ["sim/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
lib = { slow = "build/libs/fakeram7_64x256.lib", typical = "build/libs/fakeram7_64x256.lib", fast = "build/libs/fakeram7_64x256.lib" }
model = ["sim/macros/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the lockup latch are added after the floorplan"
