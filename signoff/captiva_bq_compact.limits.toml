# Captiva-BQ sign-off limits, compact outline at the 1.067 GHz grade, from the specification
kind = "block"
kit = "asap7"

# planned size is about 50,000 cells; this is twice that, as a ceiling
cells = 100000

# 3% per rail at 1.25 times peak draw equals 2.4% at peak draw, since static drop scales with current
[limits]
ir_drop_pct = 2.4

# functional clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.937
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["apb_pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# scan shift clocks
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# point and query streams
[[timing.port]]
name = ["pt_*", "qry_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

# group output
[[timing.port]]
name = ["grp_*"]
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]

# APB
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# every other port in either mode, and every port in scan shift
[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# peak draw is the peak run's grouping window, at the slow corner
[power]
corner = "SS"
workload = "test=peak"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
macro_mw = { fakeram_256x128 = 4.0, fakeram7_256x32 = 1.5, fakeram7_64x256 = 3.0 }

# 512 centroids on a dense tile at one group per 18 cycles with 4 lanes
[[goal]]
figure = "bench_workload_cycles"
max = 9216

# compact outline, 1.3 times taller than wide, about 61% starting utilisation at 0.937 ns
[[goal]]
figure = "die_area_um2"
max = 29500
