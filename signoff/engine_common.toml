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

# GOAL OF RELEASE 1.1
# Workload power 5% below release 1.0's 220.8 mW.
[[goal]]
figure = "power_mw"
max = 209.8

# GOALS OF RELEASE 2.0
# Cell area at most 5% above release 1.4's 8,249.76 um2. It replaces release 1.1's bar of 8,274.1 um2,
# which the 1.2 GHz grade cannot keep: the twist's split products and the timing repair at 833 ps
# add cells that 1.1 did not have. A site takes at most 12.45 cycles, 10.38 ns at 833 ps, against
# 1.4's 10.92 ns, and its energy, workload power times site time, stays within 1.03 times 1.4's
# 1.901 nJ.
[[goal]]
figure = "cell_area_um2"
max = 8662.2

[[goal]]
figure = "site_ns"
value = "bench_site_cycles * 0.833"
max = 10.38

[[goal]]
figure = "site_energy_nj"
value = "power_mw * bench_site_cycles * 0.833 / 1000"
max = 1.958

# GOAL OF THE TWIST SELECTION PER RUN
# Runs that alternate all three selections take at most one cycle a run more than the same runs
# with one selection; the locked throughput goal holds beside it.
[[goal]]
figure = "select_cycles_per_run"
value = "(bench_select_series_cycles - bench_plain_select_series_cycles) / bench_select_runs"
max = 1

# CASES BENCH
# Loads of no rows and runs offered while the core is in reset, on the same top.
[[extra_bench]]
top = "dsl_engine_cases_tb"
files = ["tb/dsl_model_pkg.sv", "tb/dsl_engine_cases_tb.sv"]
plusargs = ["+test=zero_rows", "+test=reset_run", "+test=reset_run +seed=2"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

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
