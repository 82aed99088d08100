include = ["signoff/captiva_bq_eco.limits.toml", "signoff/captiva_bq.sources.toml"]
name = "captiva_bq_eco"
design = "eco/design.json"

# The change's files: the resynthesised patched RTL, and the patched layout
[files]
synth = "build/eco/synth/captiva_bq.v"
def = "build/eco/route/captiva_bq.def"
gds = "build/eco/gds/captiva_bq.gds"

# A metal-only change: every cell of the rebuilt base stays, fill and decaps included, and
# the patch routes on M1 to M6 alone. M6 is the highest layer of the nets that it must route
# again (the core reset and the configuration take cross the block on M6), so M7 and the
# grid's M8 and M9, with every via above M6, are held.
[frozen]
start = "build/route/captiva_bq.def"
keep = ["ports", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 1.3 changes the metal of the signal layers up to M6 alone: M7 carries clock and signal wires that the patch never reaches, and M8 and M9 the power grid"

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

[[crossing]]
scheme = "synchroniser"
from = ["u_config.req", "u_config.take_state[1]", "u_config.need_config", "u_config.sreq", "u_config.sack"]
reason = "the four-phase request and acknowledge of the configuration and status handshakes, and the core's request for its configuration, each one flag into a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_config.shadow"]
to = ["u_config.pending"]
reason = "the configuration shadow is loaded on apply before the request rises and holds while it is high; the core copies it only on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_config.snapshot"]
to = ["u_config.apb_status"]
reason = "the status snapshot is loaded before the core raises its request and holds until the acknowledge returns; the APB side copies it only on the synchronised request"

[[allow]]
what = "latch"
names = ["scan_lockup_latch"]
reason = "the DLLx1 lockup latch that follows the apb_pclk flops at the head of scan chain 0"

[[allow]]
what = "constant_output"
names = ["apb_prdata[16]", "apb_prdata[17]", "apb_prdata[18]", "apb_prdata[19]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[22]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "every register is at most 16 bits wide, so the upper half of the read data is always 0"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "every register is at most 16 bits wide, so the upper half of the write data is not stored"

# Targets of the change: a metal-only patch, and the margins of release 1.2
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The patch's 48 new nets, the 43 signal nets whose pins it changes and the 7 tie nets that its
# spares leave (eco/patch.csv), and no other net
[[goal]]
figure = "nets_rerouted"
min = 98
max = 98

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.025

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.014

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.014

[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.014

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.014
