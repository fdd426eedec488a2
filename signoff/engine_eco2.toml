include = ["signoff/engine_eco2.limits.toml", "signoff/engine_power.toml"]
design = "designs/engine_eco2$bench_set.json"

# The locked release 1.3 bench runs unchanged on the ECO's RTL and netlists with -D bench_set=_bench13.
[vars]
bench_set = ""

[files]
synth = "build/eco2/synth.v"
def = "build/eco2/final.def"
gds = "build/eco2/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/engine_shift.sdc"]

# PORT BUDGETS
# Shift mode keeps the functional budgets of the ingress, egress and done ports, and functional mode
# gives the scan ports the budget of the fabric ports.
[[timing.port]]
name = ["clk_core", "clk_fab", "rst_core_n", "rst_fab_n"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["in_*", "out_*"]
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["done"]
modes = ["shift"]
output_ns = [0.0, 0.4]
load_ff = 4

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# GOALS OF RELEASE 1.1
# Workload power 5% below release 1.0's 220.8 mW, and cell area below its 8,274.15 um2.
[[goal]]
figure = "power_mw"
max = 209.8

[[goal]]
figure = "cell_area_um2"
max = 8274.1

# GOAL OF THE TWIST SELECTION PER RUN
# Runs that alternate all three selections take at most one cycle a run more than the same runs
# with one selection; the locked throughput goal holds beside it.
[[goal]]
figure = "select_cycles_per_run"
value = "(bench_select_series_cycles - bench_plain_select_series_cycles) / bench_select_runs"
max = 1

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "dsl_tile"
lef = "build/tile/dsl_tile.lef"
gds = "build/tile/final.gds"
lib = { slow = "build/tile/dsl_tile_ss.lib", typical = "build/tile/dsl_tile_tt.lib", fast = "build/tile/dsl_tile_ff.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops and the chains stitched after placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_fab_n"]
reason = "asynchronous reset inputs, each sampled as data by a two-flop synchronizer in both clocks"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress_fifo.write_gray*", "u_ingress_fifo.read_gray*", "u_egress_fifo.write_gray*", "u_egress_fifo.sent_gray*"]
gated_by = ["u_reset_ctrl.core_delay*", "u_reset_ctrl.fab_rst*"]
reason = "Gray-coded FIFO pointers, which change one bit per push or pop"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_ctrl.core_ready*", "u_reset_ctrl.fab_ready*"]
reason = "level flags that tell the other side that this side has left reset"

# FROZEN
# A metal-only change on release 1.3's final layout: every cell, fill included, keeps its master and
# place, and the wiring on M6 and above with its vias stays as it was.
[frozen]
start = "build/engine/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "the two-cycle done pulse is built from the hub's spare cells and new wiring on M2 to M5"

# MUTANTS
# The draw falls on the units that the change touches. A unit kept here keeps every module inside
# it, and those count no instance of their own, so only the units at the top are listed.
[[mutants.keep]]
module = "dsl_tile"
reason = "unchanged since release 1.3; its mutants are judged at level engine"

[[mutants.keep]]
module = "dsl_sram_256x128"
reason = "unchanged since release 1.3; its mutants are judged at level engine"

[[mutants.keep]]
module = "dsl_reset_sync"
reason = "unchanged since release 1.3; its mutants are judged at level engine"

[[mutants.keep]]
module = "dsl_reset_ctrl"
reason = "unchanged since release 1.3; its mutants are judged at level engine"

[[mutants.keep]]
module = "dsl_ingress_fifo"
reason = "unchanged since release 1.3; its mutants are judged at level engine"

[[mutants.keep]]
module = "dsl_gather"
reason = "unchanged since release 1.3; its mutants are judged at level engine"

[[mutants.keep]]
module = "dsl_sum"
reason = "unchanged since release 1.3; its mutants are judged at level engine"

[[mutants.keep]]
module = "dsl_egress_feeder"
reason = "unchanged since release 1.3; its mutants are judged at level engine"

[[mutants.keep]]
module = "dsl_egress_fifo"
reason = "unchanged since release 1.3; its mutants are judged at level engine"

[[mutants.keep]]
module = "dsl_twist"
reason = "unchanged since release 1.3; its mutants are judged at level engine"
