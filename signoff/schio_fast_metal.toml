# --------------------------------------------------------------------
# schio_fast_metal.toml
# Sign-off of the grade's eight-iteration metal ECO
# --------------------------------------------------------------------

include = ["signoff/schio-fast.limits.toml"]
name    = "schio-fast-metal"
design  = "designs/schio_fast_metal.json"

# The patched RTL synthesized with the grade's settings is the reference for the ECO's netlist.
[files]
synth = "build/fast_metal/synth/schio.v"
def   = "build/fast_metal/eco.def"
gds   = "build/fast_metal/eco.gds"

# The patch changes wires and vias on M1 to M7. The supply step (eco/metal.mk, METAL_SUPPLY=dense)
# rebuilds M8 with its V7 and V8 arrays, adds M6 and M7 straps over the east variable-to-check
# files and reroutes the signal nets that they displace on M1 to M7, so every layer from V4 up has
# changed shapes. The V8 arrays' pads on M9 lie inside the unchanged straps, which the pins check
# holds as the abstract's supply pins. The placement check is left to base_layers, which holds
# every cell, fill included, in its place, and the clock tree is unchanged because the patch uses
# no spare flip-flop.
[frozen]
start  = "build/fast/final.def"
keep   = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = []
reason = "a metal-only change on the grade's routed base: the patch is wired onto spare cells and base pins and routed on M2 to M7, and the supply grid is strengthened on M6 to M8 with the signal nets that it displaces rerouted, so the cells, ports, pins and outline stay as built"

# --------------------------------------------------------------------
# Updated kit
# --------------------------------------------------------------------

# The macros' views come with their [[macro]] entries.
[platform]
lef = [
    "build/kit/lef/asap7_tech_1x_201209.lef",
    "build/kit/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "build/kit/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "build/kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]
gds = [
    "build/kit/gds/asap7sc7p5t_28_L_220121a.gds",
    "build/kit/gds/asap7sc7p5t_28_R_220121a.gds",
    "build/kit/gds/asap7sc7p5t_28_SL_220121a.gds",
]

# The SLVT sequential libraries hold no cell after the update and are left out.
[[corner]]
name = "SS"
role = "slow"
rcx  = "build/kit/rcx_patterns.rules"
lib  = [
    "build/kit/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
    "build/kit/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
    "build/kit/lib/NLDM/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz",
    "build/kit/lib/NLDM/fakeram_256x128.lib",
    "build/kit/lib/NLDM/fakeram_256x64.lib",
    "build/kit/lib/NLDM/fakeregfile_128x64.lib",
    "build/kit/lib/NLDM/fakeregfile_64x64.lib",
]

[[corner]]
name = "TT"
role = "typical"
rcx  = "build/kit/rcx_patterns.rules"
lib  = [
    "build/kit/lib/NLDM/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_OA_LVT_TT_nldm_211120.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib",
    "build/kit/lib/NLDM/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
    "build/kit/lib/NLDM/asap7sc7p5t_AO_SLVT_TT_nldm_211120.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_OA_SLVT_TT_nldm_211120.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib.gz",
    "build/kit/lib/NLDM/fakeram_256x128.lib",
    "build/kit/lib/NLDM/fakeram_256x64.lib",
    "build/kit/lib/NLDM/fakeregfile_128x64.lib",
    "build/kit/lib/NLDM/fakeregfile_64x64.lib",
]

[[corner]]
name = "FF"
role = "fast"
rcx  = "build/kit/rcx_patterns.rules"
lib  = [
    "build/kit/lib/NLDM/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib",
    "build/kit/lib/NLDM/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_OA_RVT_FF_nldm_211120.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib",
    "build/kit/lib/NLDM/asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib.gz",
    "build/kit/lib/NLDM/fakeram_256x128.lib",
    "build/kit/lib/NLDM/fakeram_256x64.lib",
    "build/kit/lib/NLDM/fakeregfile_128x64.lib",
    "build/kit/lib/NLDM/fakeregfile_64x64.lib",
]

# --------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------

# The grade's core period is a level setting of the functional constraints.
[[mode]]
name = "func"
sdc  = ["constraints/schio_func.sdc"]
vars = { SCHIO_CORE_PERIOD = "833" }

[[mode]]
name = "shift"
sdc  = ["constraints/schio_shift.sdc"]

# --------------------------------------------------------------------
# Ports
# --------------------------------------------------------------------

# The stream budgets stay in force in shift mode, where the SDC keeps them.
[[timing.port]]
name      = "s_*"
modes     = ["shift"]
input_ns  = [0.0, 1.1]
output_ns = [0.0, 1.0]

[[timing.port]]
name      = "m_*"
modes     = ["shift"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.36]

# scan ports, core clock
[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.3]
output_ns = [0.0, 0.3]

# Every port faces the neighbouring slice's or distributor's output stage and a short abutment wire.
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 4

# --------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------

# The kit's register file models have other ports than their LEF, and none of the four has a
# layout, so all are simulated from the project's models and checked as black boxes.
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# --------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, their muxes, chains and lockup latches are added by the layout flow; scan_out is tied low in the RTL"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch on fe_clk where a scan chain turns from fe_clk to clk registers"

# --------------------------------------------------------------------
# Crossings
# --------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "fe_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, sampled on fe_clk by two-flop synchronizers for assertion and release alike"

[[crossing]]
scheme = "synchroniser"
from   = ["u_input.u_fifo.write_gray", "u_input.u_fifo.read_gray"]
reason = "input FIFO Gray pointers, one bit changing per update, through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_input.handshake", "u_input.core_hold", "u_input.read_reset_q"]
reason = "reset handshake between the domains, each flag held until the other side has answered, through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_input.u_fifo.g_word*"]
reason = "input FIFO words, read only after the synchronized write pointer has passed them"

# --------------------------------------------------------------------
# Power
# --------------------------------------------------------------------

# Bumps stand on a 50 um grid for each rail, in rows 25 um above the south edge and every 50 um
# after, with VSS 25 um east of VDD. Each 16 um pad feeds the rail's M9 straps under it at five
# points 3 um apart. The points below follow the strap positions of the floorplan and are
# written by scripts/power_sources.py, which power_sources_check compares with this list.
#
# Power and drop are judged at the deepest legal setting, eight iterations after each of four
# exchanges. The sustained test runs last in the configuration run, and only its two steady
# frame intervals are counted. It prints no frame_cycles line, which would otherwise replace the
# workload run's bench_frame_cycles.
[power]
mode     = "func"
workload = "test=config,then=iterations_config,iterations,sustained"
from_ns  = "sustained_from_ns"
to_ns    = "sustained_to_ns"

[power.sources]
VDD = [
    ["M9", 20.280, 19.000], ["M9", 20.280, 22.000], ["M9", 20.280, 25.000], ["M9", 20.280, 28.000], ["M9", 20.280, 31.000],
    ["M9", 26.040, 19.000], ["M9", 26.040, 22.000], ["M9", 26.040, 25.000], ["M9", 26.040, 28.000], ["M9", 26.040, 31.000],
    ["M9", 31.800, 19.000], ["M9", 31.800, 22.000], ["M9", 31.800, 25.000], ["M9", 31.800, 28.000], ["M9", 31.800, 31.000],
    ["M9", 72.120, 19.000], ["M9", 72.120, 22.000], ["M9", 72.120, 25.000], ["M9", 72.120, 28.000], ["M9", 72.120, 31.000],
    ["M9", 77.880, 19.000], ["M9", 77.880, 22.000], ["M9", 77.880, 25.000], ["M9", 77.880, 28.000], ["M9", 77.880, 31.000],
    ["M9", 118.200, 19.000], ["M9", 118.200, 22.000], ["M9", 118.200, 25.000], ["M9", 118.200, 28.000], ["M9", 118.200, 31.000],
    ["M9", 123.960, 19.000], ["M9", 123.960, 22.000], ["M9", 123.960, 25.000], ["M9", 123.960, 28.000], ["M9", 123.960, 31.000],
    ["M9", 129.720, 19.000], ["M9", 129.720, 22.000], ["M9", 129.720, 25.000], ["M9", 129.720, 28.000], ["M9", 129.720, 31.000],
    ["M9", 170.040, 19.000], ["M9", 170.040, 22.000], ["M9", 170.040, 25.000], ["M9", 170.040, 28.000], ["M9", 170.040, 31.000],
    ["M9", 175.800, 19.000], ["M9", 175.800, 22.000], ["M9", 175.800, 25.000], ["M9", 175.800, 28.000], ["M9", 175.800, 31.000],
    ["M9", 181.560, 19.000], ["M9", 181.560, 22.000], ["M9", 181.560, 25.000], ["M9", 181.560, 28.000], ["M9", 181.560, 31.000],
    ["M9", 221.880, 19.000], ["M9", 221.880, 22.000], ["M9", 221.880, 25.000], ["M9", 221.880, 28.000], ["M9", 221.880, 31.000],
    ["M9", 227.640, 19.000], ["M9", 227.640, 22.000], ["M9", 227.640, 25.000], ["M9", 227.640, 28.000], ["M9", 227.640, 31.000],
    ["M9", 267.960, 19.000], ["M9", 267.960, 22.000], ["M9", 267.960, 25.000], ["M9", 267.960, 28.000], ["M9", 267.960, 31.000],
    ["M9", 273.720, 19.000], ["M9", 273.720, 22.000], ["M9", 273.720, 25.000], ["M9", 273.720, 28.000], ["M9", 273.720, 31.000],
    ["M9", 279.480, 19.000], ["M9", 279.480, 22.000], ["M9", 279.480, 25.000], ["M9", 279.480, 28.000], ["M9", 279.480, 31.000],
    ["M9", 20.280, 69.000], ["M9", 20.280, 72.000], ["M9", 20.280, 75.000], ["M9", 20.280, 78.000], ["M9", 20.280, 81.000],
    ["M9", 26.040, 69.000], ["M9", 26.040, 72.000], ["M9", 26.040, 75.000], ["M9", 26.040, 78.000], ["M9", 26.040, 81.000],
    ["M9", 31.800, 69.000], ["M9", 31.800, 72.000], ["M9", 31.800, 75.000], ["M9", 31.800, 78.000], ["M9", 31.800, 81.000],
    ["M9", 72.120, 69.000], ["M9", 72.120, 72.000], ["M9", 72.120, 75.000], ["M9", 72.120, 78.000], ["M9", 72.120, 81.000],
    ["M9", 77.880, 69.000], ["M9", 77.880, 72.000], ["M9", 77.880, 75.000], ["M9", 77.880, 78.000], ["M9", 77.880, 81.000],
    ["M9", 118.200, 69.000], ["M9", 118.200, 72.000], ["M9", 118.200, 75.000], ["M9", 118.200, 78.000], ["M9", 118.200, 81.000],
    ["M9", 123.960, 69.000], ["M9", 123.960, 72.000], ["M9", 123.960, 75.000], ["M9", 123.960, 78.000], ["M9", 123.960, 81.000],
    ["M9", 129.720, 69.000], ["M9", 129.720, 72.000], ["M9", 129.720, 75.000], ["M9", 129.720, 78.000], ["M9", 129.720, 81.000],
    ["M9", 170.040, 69.000], ["M9", 170.040, 72.000], ["M9", 170.040, 75.000], ["M9", 170.040, 78.000], ["M9", 170.040, 81.000],
    ["M9", 175.800, 69.000], ["M9", 175.800, 72.000], ["M9", 175.800, 75.000], ["M9", 175.800, 78.000], ["M9", 175.800, 81.000],
    ["M9", 181.560, 69.000], ["M9", 181.560, 72.000], ["M9", 181.560, 75.000], ["M9", 181.560, 78.000], ["M9", 181.560, 81.000],
    ["M9", 221.880, 69.000], ["M9", 221.880, 72.000], ["M9", 221.880, 75.000], ["M9", 221.880, 78.000], ["M9", 221.880, 81.000],
    ["M9", 227.640, 69.000], ["M9", 227.640, 72.000], ["M9", 227.640, 75.000], ["M9", 227.640, 78.000], ["M9", 227.640, 81.000],
    ["M9", 267.960, 69.000], ["M9", 267.960, 72.000], ["M9", 267.960, 75.000], ["M9", 267.960, 78.000], ["M9", 267.960, 81.000],
    ["M9", 273.720, 69.000], ["M9", 273.720, 72.000], ["M9", 273.720, 75.000], ["M9", 273.720, 78.000], ["M9", 273.720, 81.000],
    ["M9", 279.480, 69.000], ["M9", 279.480, 72.000], ["M9", 279.480, 75.000], ["M9", 279.480, 78.000], ["M9", 279.480, 81.000],
    ["M9", 20.280, 119.000], ["M9", 20.280, 122.000], ["M9", 20.280, 125.000], ["M9", 20.280, 128.000], ["M9", 20.280, 131.000],
    ["M9", 26.040, 119.000], ["M9", 26.040, 122.000], ["M9", 26.040, 125.000], ["M9", 26.040, 128.000], ["M9", 26.040, 131.000],
    ["M9", 31.800, 119.000], ["M9", 31.800, 122.000], ["M9", 31.800, 125.000], ["M9", 31.800, 128.000], ["M9", 31.800, 131.000],
    ["M9", 72.120, 119.000], ["M9", 72.120, 122.000], ["M9", 72.120, 125.000], ["M9", 72.120, 128.000], ["M9", 72.120, 131.000],
    ["M9", 77.880, 119.000], ["M9", 77.880, 122.000], ["M9", 77.880, 125.000], ["M9", 77.880, 128.000], ["M9", 77.880, 131.000],
    ["M9", 118.200, 119.000], ["M9", 118.200, 122.000], ["M9", 118.200, 125.000], ["M9", 118.200, 128.000], ["M9", 118.200, 131.000],
    ["M9", 123.960, 119.000], ["M9", 123.960, 122.000], ["M9", 123.960, 125.000], ["M9", 123.960, 128.000], ["M9", 123.960, 131.000],
    ["M9", 129.720, 119.000], ["M9", 129.720, 122.000], ["M9", 129.720, 125.000], ["M9", 129.720, 128.000], ["M9", 129.720, 131.000],
]
VSS = [
    ["M9", 46.480, 19.000], ["M9", 46.480, 22.000], ["M9", 46.480, 25.000], ["M9", 46.480, 28.000], ["M9", 46.480, 31.000],
    ["M9", 52.240, 19.000], ["M9", 52.240, 22.000], ["M9", 52.240, 25.000], ["M9", 52.240, 28.000], ["M9", 52.240, 31.000],
    ["M9", 98.320, 19.000], ["M9", 98.320, 22.000], ["M9", 98.320, 25.000], ["M9", 98.320, 28.000], ["M9", 98.320, 31.000],
    ["M9", 104.080, 19.000], ["M9", 104.080, 22.000], ["M9", 104.080, 25.000], ["M9", 104.080, 28.000], ["M9", 104.080, 31.000],
    ["M9", 144.400, 19.000], ["M9", 144.400, 22.000], ["M9", 144.400, 25.000], ["M9", 144.400, 28.000], ["M9", 144.400, 31.000],
    ["M9", 150.160, 19.000], ["M9", 150.160, 22.000], ["M9", 150.160, 25.000], ["M9", 150.160, 28.000], ["M9", 150.160, 31.000],
    ["M9", 155.920, 19.000], ["M9", 155.920, 22.000], ["M9", 155.920, 25.000], ["M9", 155.920, 28.000], ["M9", 155.920, 31.000],
    ["M9", 196.240, 19.000], ["M9", 196.240, 22.000], ["M9", 196.240, 25.000], ["M9", 196.240, 28.000], ["M9", 196.240, 31.000],
    ["M9", 202.000, 19.000], ["M9", 202.000, 22.000], ["M9", 202.000, 25.000], ["M9", 202.000, 28.000], ["M9", 202.000, 31.000],
    ["M9", 248.080, 19.000], ["M9", 248.080, 22.000], ["M9", 248.080, 25.000], ["M9", 248.080, 28.000], ["M9", 248.080, 31.000],
    ["M9", 253.840, 19.000], ["M9", 253.840, 22.000], ["M9", 253.840, 25.000], ["M9", 253.840, 28.000], ["M9", 253.840, 31.000],
    ["M9", 46.480, 69.000], ["M9", 46.480, 72.000], ["M9", 46.480, 75.000], ["M9", 46.480, 78.000], ["M9", 46.480, 81.000],
    ["M9", 52.240, 69.000], ["M9", 52.240, 72.000], ["M9", 52.240, 75.000], ["M9", 52.240, 78.000], ["M9", 52.240, 81.000],
    ["M9", 98.320, 69.000], ["M9", 98.320, 72.000], ["M9", 98.320, 75.000], ["M9", 98.320, 78.000], ["M9", 98.320, 81.000],
    ["M9", 104.080, 69.000], ["M9", 104.080, 72.000], ["M9", 104.080, 75.000], ["M9", 104.080, 78.000], ["M9", 104.080, 81.000],
    ["M9", 144.400, 69.000], ["M9", 144.400, 72.000], ["M9", 144.400, 75.000], ["M9", 144.400, 78.000], ["M9", 144.400, 81.000],
    ["M9", 150.160, 69.000], ["M9", 150.160, 72.000], ["M9", 150.160, 75.000], ["M9", 150.160, 78.000], ["M9", 150.160, 81.000],
    ["M9", 155.920, 69.000], ["M9", 155.920, 72.000], ["M9", 155.920, 75.000], ["M9", 155.920, 78.000], ["M9", 155.920, 81.000],
    ["M9", 196.240, 69.000], ["M9", 196.240, 72.000], ["M9", 196.240, 75.000], ["M9", 196.240, 78.000], ["M9", 196.240, 81.000],
    ["M9", 202.000, 69.000], ["M9", 202.000, 72.000], ["M9", 202.000, 75.000], ["M9", 202.000, 78.000], ["M9", 202.000, 81.000],
    ["M9", 248.080, 69.000], ["M9", 248.080, 72.000], ["M9", 248.080, 75.000], ["M9", 248.080, 78.000], ["M9", 248.080, 81.000],
    ["M9", 253.840, 69.000], ["M9", 253.840, 72.000], ["M9", 253.840, 75.000], ["M9", 253.840, 78.000], ["M9", 253.840, 81.000],
    ["M9", 46.480, 119.000], ["M9", 46.480, 122.000], ["M9", 46.480, 125.000], ["M9", 46.480, 128.000], ["M9", 46.480, 131.000],
    ["M9", 52.240, 119.000], ["M9", 52.240, 122.000], ["M9", 52.240, 125.000], ["M9", 52.240, 128.000], ["M9", 52.240, 131.000],
    ["M9", 98.320, 119.000], ["M9", 98.320, 122.000], ["M9", 98.320, 125.000], ["M9", 98.320, 128.000], ["M9", 98.320, 131.000],
    ["M9", 104.080, 119.000], ["M9", 104.080, 122.000], ["M9", 104.080, 125.000], ["M9", 104.080, 128.000], ["M9", 104.080, 131.000],
    ["M9", 144.400, 119.000], ["M9", 144.400, 122.000], ["M9", 144.400, 125.000], ["M9", 144.400, 128.000], ["M9", 144.400, 131.000],
    ["M9", 150.160, 119.000], ["M9", 150.160, 122.000], ["M9", 150.160, 125.000], ["M9", 150.160, 128.000], ["M9", 150.160, 131.000],
    ["M9", 155.920, 119.000], ["M9", 155.920, 122.000], ["M9", 155.920, 125.000], ["M9", 155.920, 128.000], ["M9", 155.920, 131.000],
]

# --------------------------------------------------------------------
# Committed views
# --------------------------------------------------------------------

# make metal_views builds the revision's hand-off views, and make copy_views commits them.
[[rebuilt]]
committed = "views/fast_metal/schio.lef"
built     = "build/views_fast_metal/schio.lef"

[[rebuilt]]
committed = "views/fast_metal/schio_*.lib"
built     = "build/views_fast_metal/schio_*.lib"

[[rebuilt]]
committed = "views/fast_metal/schio_pins.csv"
built     = "build/views_fast_metal/schio_pins.csv"
