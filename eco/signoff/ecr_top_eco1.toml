# Sign-off of the top after the clear-on-snapshot ECO (release 1.3)
include = ["signoff/ecr_top.limits.toml", "signoff/ecr_top.bumps.toml"]
name = "ecr_top_eco1"
design = "build/ecr_top_eco1/src/design.json"
patience = 4

[files]
synth = "build/ecr_top_eco1/synth/synth.v"
def = "build/ecr_top_eco1/final.def"
gds = "build/ecr_top_eco1/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ecr_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ecr_top.shift.sdc"]

# Record store and bin table, with the project's own simulation models
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# Hardened evaluator tile, from its own sign-off run
[[macro]]
name = "ecr_tile"
lef = "build/ecr_tile/views/ecr_tile.lef"
gds = "build/ecr_tile/final.gds"
lib = { slow = "build/ecr_tile/views/ecr_tile_SS.lib", typical = "build/ecr_tile/views/ecr_tile_TT.lib", fast = "build/ecr_tile/views/ecr_tile_FF.lib" }

# Inputs that the interface leaves unread: APB byte-address bits, write-data
# bits above the widest register (GRID, 18 bits) and the primitive's three
# reserved bits
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]", "prim_data[317]", "prim_data[318]", "prim_data[319]"]
reason = "the interface ignores apb_paddr[1:0] and prim_data[319:317], and no register is wider than 18 bits"

# Reset inputs, each into its own two-flop synchronizer
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "asynchronous resets from outside the block"

# Scan is stitched in layout, so the RTL's scan outputs are tied low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# Handshake toggles and status levels, each into a two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_config.u_apb_registers.config_request", "u_config.u_apb_registers.snapshot_request", "u_config.u_config_core.config_acknowledge", "u_config.u_config_core.core_ready", "u_config.u_counters.snapshot_acknowledge", "u_lists.u_bin_table.table_ready"]
reason = "toggle handshakes of the configuration and counter crossings, and the core's ready level"

# Held configuration and counter snapshots, stable while their handshake is open
[[crossing]]
scheme = "qualified"
from = ["u_config.u_apb_registers.held_*", "u_config.u_counters.counter_snapshot"]
reason = "held data, captured only after the synchronized toggle changes"

# Price power and drop over the workload run's full-load window, the times
# of the bench's "INFO pixel_tests_per_cycle window" line in that run
[power]
from_ns = 457.682
to_ns = 3242.858

# Clear-on-snapshot bench, beside the release bench which runs unchanged.
# The sign-off runs it for coverage and mutants, and make eco1-bench runs it
# on the RTL and on the netlists.
[[extra_bench]]
top = "ecr_snapshot_tb"
files = ["build/ecr_top_eco1/src/tb/ecr_tb_pkg.sv", "build/ecr_top_eco1/src/tb/ecr_snapshot_tb.sv"]
inc = ["build/ecr_top_eco1/src/tb"]
plusargs = ["+test=sum", "+test=toggle", "+test=resets", "+test=control", "+test=apb_reset_parity", "+test=core_reset_first_cycle", "+test=join", "+test=order", "+test=order_resets"]

# Release 1.2's final top is the start. Only the patch's cells, their wires
# and the fill around them may change.
[frozen]
start = "build/ecr_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = [
    # Removed: the old enable and APB handshake gates, and repair buffers on
    # their nets, which the patch leaves without loads
    "_39347_", "_39360_", "_39361_", "_39362_",
    "_40193_", "_40194_", "_40195_", "_40196_",
    "_40197_", "_40200_", "_40201_", "_40357_",
    "_40358_", "_40469_", "_40547_", "_40658_",
    "_40752_", "_44500_", "_44501_", "_44504_",
    "_44505_", "_44507_", "_44508_", "_44509_",
    "_44511_", "_44512_", "_44513_", "_44514_",
    "_44518_", "rebuffer7074", "rebuffer7075", "rebuffer7098",
    "rebuffer8325",
    # Added to the clock tree: the patch's four new scan flops, on existing
    # leaf nets of their own clocks
    "u_config.u_apb_registers.control[2]$_DFFE_PP_", "u_config.u_apb_registers.held_control[2]$_DFFE_PP_",
    "u_config.u_apb_registers.snapshot_ahead$_SDFFE_PP0P_", "u_config.u_config_core.cfg_clear_on_snapshot$_SDFFE_PP0P_",
]
reason = "a functional ECO on the routed top of release 1.2 removes the gates that the patch leaves without loads and adds four flops on existing clock leaves"

# Targets of the ECO
[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "cells_removed"
max = 50

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.010

# Power within 2% of release 1.2's recorded 142.49 mW
[[goal]]
figure = "power_mw"
min = 139.64
max = 145.34
