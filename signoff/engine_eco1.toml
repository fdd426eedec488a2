include = ["signoff/engine_eco1.limits.toml", "signoff/engine_power.toml"]
design = "designs/engine_eco1$bench_set.json"

# The release 1.1 bench runs unchanged on the ECO's RTL and netlists with -D bench_set=_bench11.
[vars]
bench_set = ""

[files]
synth = "build/eco1/synth.v"
def = "build/eco1/final.def"
gds = "build/eco1/final.gds"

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
# They still hold after the ECO.
[[goal]]
figure = "power_mw"
max = 209.8

[[goal]]
figure = "cell_area_um2"
max = 8274.1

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
# The ECO starts from release 1.1's final layout; start cells keep their places.
# Exceptions to placement:
# - u_ingress_feeder.cfg_twist*: the sixteen flops of that name beside the multiplier keep their
#   places as u_twist.twist_factor*, and the configured factor takes the old names on new flops
#   placed beside the ingress feeder;
# - _60150_ to _60166_: the hold logic of those flops, which the configured factor's new flops
#   bring again with them;
# - rebuffer8446: a repair buffer that drove only that logic.
[frozen]
start = "build/engine/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["u_ingress_feeder.cfg_twist*", "_60150_", "_60151_", "_60152_", "_60154_", "_60155_", "_60156_",
  "_60157_", "_60158_", "_60159_", "_60160_", "_60161_", "_60162_", "_60163_", "_60164_", "_60165_", "_60166_",
  "rebuffer8446"]
reason = "a functional ECO on the released engine: the renamed factor flops and the dead hold logic listed above"

# GOALS OF ECO 1
# At most 500 cells added. Runs that alternate all three selections take at most one cycle a run
# more than the same runs with one selection; the locked throughput goal holds beside it.
[[goal]]
figure = "cells_added"
max = 500

[[goal]]
figure = "select_cycles_per_run"
value = "(bench_select_series_cycles - bench_plain_select_series_cycles) / bench_select_runs"
max = 1

# MUTANTS
# The draw falls on the units that the change touches. A unit kept here keeps every module inside
# it, and those count no instance of their own, so only the units at the top are listed.
[[mutants.keep]]
module = "dsl_tile"
reason = "unchanged since release 1.1; its mutants are judged at level engine"

[[mutants.keep]]
module = "dsl_sram_256x128"
reason = "unchanged since release 1.1; its mutants are judged at level engine"

[[mutants.keep]]
module = "dsl_reset_sync"
reason = "unchanged since release 1.1; its mutants are judged at level engine"

[[mutants.keep]]
module = "dsl_reset_ctrl"
reason = "unchanged since release 1.1; its mutants are judged at level engine"

[[mutants.keep]]
module = "dsl_ingress_fifo"
reason = "unchanged since release 1.1; its mutants are judged at level engine"

[[mutants.keep]]
module = "dsl_gather"
reason = "unchanged since release 1.1; its mutants are judged at level engine"

[[mutants.keep]]
module = "dsl_sum"
reason = "unchanged since release 1.1; its mutants are judged at level engine"

[[mutants.keep]]
module = "dsl_egress_feeder"
reason = "unchanged since release 1.1; its mutants are judged at level engine"

[[mutants.keep]]
module = "dsl_egress_fifo"
reason = "unchanged since release 1.1; its mutants are judged at level engine"
