# Sign-off of the coverage recorder top level
include = ["signoff/ecr_top.limits.toml", "signoff/ecr_top.bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/ecr_top/synth.v"
def = "build/ecr_top/final.def"
gds = "build/ecr_top/final.gds"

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

# Snapshot bench, beside the release bench which runs unchanged. The sign-off
# runs it for coverage and mutants, and make snapshot-bench runs it on the RTL
# and on the netlists.
[[extra_bench]]
top = "ecr_snapshot_tb"
files = ["tb/ecr_tb_pkg.sv", "tb/ecr_snapshot_tb.sv"]
inc = ["tb"]
plusargs = ["+test=sum", "+test=toggle", "+test=resets", "+test=control", "+test=apb_reset_parity", "+test=core_reset_first_cycle", "+test=join", "+test=order", "+test=order_resets", "+test=reset_ready", "+test=config_stream"]
