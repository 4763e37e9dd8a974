# mvr_1250.limits.toml  Junebug-MVR 1.25 GHz grade sign-off limits

kind = "block"
kit  = "asap7"

# planned size ceiling: twice the 50,000-cell estimate
cells = 100000

# ---------------------------------------------------------------------------
# Clocks by mode
# ---------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["apb_clk"]
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.027]

# scan shift at 200 MHz on both clocks
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.027]

# ---------------------------------------------------------------------------
# Port budgets by interface and mode
# ---------------------------------------------------------------------------

# input stream from the motion estimator, the same delay as at 889 ps
[[timing.port]]
name      = ["s_axis_*"]
modes     = ["func"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.355]

# output stream to the frame-buffer writer, the same delay as at 889 ps
[[timing.port]]
name      = ["m_axis_*"]
modes     = ["func"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]

# APB
[[timing.port]]
name      = ["apb_p*"]
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# test ports where functional mode times them
[[timing.port]]
name      = ["scan_*", "test_mode"]
modes     = ["func"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]
optional  = true

# every port in scan shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# drive and load of every port, clocks included
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

[routing]
top_layer = "M7"

[limits]
ir_drop_pct = 3

# stated 8 mW and 3 mW at 1.125 GHz, scaled to 1.25 GHz and rounded up
# power from the whole workload run, as for releases 1.3 and 2.1, stated with no goal
[power]
workload = "test=workload"
macro_mw.fakeram7_256x256 = 8.9
macro_mw.fakeram_256x64   = 3.4
macro_mw.fakeram7_128x64  = 3.4

# ---------------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------------

# throughput: cycles a tile without backpressure
[[goal]]
figure = "bench_max_tile_cycles"
max    = 3400

# outline of release 2.1, so that the grade is a drop-in: die 212.22 x 142.83 um
[[goal]]
figure = "die_area_um2"
max    = 30312

