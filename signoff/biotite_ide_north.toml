include = ["signoff/biotite_ide.limits.toml", "signoff/biotite_ide.sources.toml"]
name = "biotite_ide-north"
design = "designs/biotite_ide.json"
patience = 3

# The revision north is the base top moved by the script eco/north/north.tcl, with the
# partitions' views of the base.
[vars]
partition_views = "final"

[files]
synth = "build/biotite_ide/results/asap7/biotite_ide/base/1_2_yosys.v"
odb = "build/biotite_ide/results/asap7/biotite_ide/north/6_final.odb"
gds = "build/biotite_ide/results/asap7/biotite_ide/north/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["eco/north/biotite_ide.func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/north/biotite_ide.shift.sdc"]

# PORTS
# The revision's flit budgets; the rest are the specification's as in the base.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "ing_*"
modes = ["func"]
input_ns = [0.0, 0.515]

[[timing.port]]
name = "egr_valid"
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "egr_data*"
modes = ["func"]
output_ns = [0.0, 0.470]

# FROZEN
# The script starts from the delivered base top and may move the egress pins and cells of the
# egress channel, and add repair cells, but not touch the clock tree or the outline.
[frozen]
start = "build/biotite_ide/results/asap7/biotite_ide/eco/6_final.odb"
keep = ["clock_tree", "outline", "logic"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the top's 22 chains are stitched by location after global placement"

# RESET
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "shift"]
reason = "the asynchronous reset input enters the two-flop reset synchronizer"

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# PARTITIONS
[[macro]]
name = "cipher_lane"
lef = "build/cipher_lane/results/asap7/cipher_lane/base/$partition_views/cipher_lane.lef"
gds = "build/cipher_lane/results/asap7/cipher_lane/base/6_final.gds"
lib = { slow = "build/cipher_lane/results/asap7/cipher_lane/base/$partition_views/cipher_lane_SS.lib", typical = "build/cipher_lane/results/asap7/cipher_lane/base/$partition_views/cipher_lane_TT.lib", fast = "build/cipher_lane/results/asap7/cipher_lane/base/$partition_views/cipher_lane_FF.lib" }

[[macro]]
name = "ghash_unit"
lef = "build/ghash_unit/results/asap7/ghash_unit/base/$partition_views/ghash_unit.lef"
gds = "build/ghash_unit/results/asap7/ghash_unit/base/6_final.gds"
lib = { slow = "build/ghash_unit/results/asap7/ghash_unit/base/$partition_views/ghash_unit_SS.lib", typical = "build/ghash_unit/results/asap7/ghash_unit/base/$partition_views/ghash_unit_TT.lib", fast = "build/ghash_unit/results/asap7/ghash_unit/base/$partition_views/ghash_unit_FF.lib" }
