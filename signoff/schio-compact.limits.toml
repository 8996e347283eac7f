# --------------------------------------------------------------------
# schio-compact.limits.toml
# Sign-off limits of the compact derivative of the slice
# --------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 98000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# macro power for static drop
[power.macro_mw]
fakeram_256x128    = 3.0
fakeram_256x64     = 2.0
fakeregfile_128x64 = 2.0
fakeregfile_64x64  = 1.5

# --------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.909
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

# the derivative's outline: the same 1.6:1 box with its notch, at 80% of the released 51,736 um2
[[goal]]
figure = "die_area_um2"
max    = 41389
