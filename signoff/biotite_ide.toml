include = ["signoff/biotite_ide.limits.toml", "signoff/biotite_ide.sources.toml"]
design = "designs/biotite_ide.json"
patience = 3

# The routed partitions' views are in final/; CI, which places the partitions only, passes
# -D partition_views=. for their placed views. The top's layout is its timing ECO's flow variant;
# another is judged with -D top_variant=NAME. Synthesis is the base's in every variant.
[vars]
partition_views = "final"
top_variant = "eco"

[files]
synth = "build/biotite_ide/results/asap7/biotite_ide/base/1_2_yosys.v"
odb = "build/biotite_ide/results/asap7/biotite_ide/$top_variant/6_final.odb"
gds = "build/biotite_ide/results/asap7/biotite_ide/$top_variant/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/biotite_ide.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/biotite_ide.shift.sdc"]

# PORTS
# The specification's budgets are for the functional mode; in shift every port gets 2 ns of the 10 ns period outside.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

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
# Views of the routed partitions, written one corner a session from an SDC without a driving cell.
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
