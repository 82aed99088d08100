# Captiva-BQ sign-off: what every configuration shares, the block's two grades and the compact
# derivative (included by signoff/captiva_bq.toml, signoff/captiva_bq_1200.toml and
# signoff/captiva_bq_compact.toml)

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
