# --------------------------------------------------------------------
# schio-fast.limits.toml
# Sign-off limits of the 1.2 GHz speed grade of the slice
# --------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 98000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# macro power for static drop: the specification's figures at 1.1 GHz, scaled by 1.2/1.1
[power.macro_mw]
fakeram_256x128    = 3.28
fakeram_256x64     = 2.19
fakeregfile_128x64 = 2.19
fakeregfile_64x64  = 1.64

# --------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.833
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "fe_clk"
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "fe_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.075]

# --------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------

# slot input stream, front-end clock
[[timing.port]]
name      = "s_*"
modes     = ["func"]
input_ns  = [0.0, 1.1]
output_ns = [0.0, 1.0]

# decoded output stream, core clock
[[timing.port]]
name      = "m_*"
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.36]

# --------------------------------------------------------------------
# Goals
# --------------------------------------------------------------------

# frame interval at D = 2 with the default configuration
[[goal]]
figure = "bench_frame_cycles"
max    = 7248

# the released outline: the speed grade is a drop-in for the same slot
[[goal]]
figure = "die_area_um2"
max    = 51737

# workload power of the slice at TT: the receiver's budget of 2.0 W for its 24 slices at
# 1.2 GHz; power_mw also holds the 33.37 mW that [power.macro_mw] adds to the 14 macros for
# the static drop, on top of their own Liberty power, so that sum is taken out here
[[goal]]
figure = "slice_power_mw"
value  = "power_mw - 33.37"
max    = 83.3
