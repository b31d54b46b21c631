include = "signoff/jpegdec.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/jpegdec/1_synth.v"
odb = "build/jpegdec/6_final.odb"
gds = "build/jpegdec/6_final.gds"

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["flow/jpegdec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/jpegdec_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after synthesis; func holds scan_en and test_mode at 0"

# POWER
[power]
workload = "test=workload"

# SCAN AND SHIFT PORT BUDGETS
# Scan ports have no budget in the specification. In func they are held by the tester's static
# values, and we give them the page link's quarter-clock budget; in shift every port sees a tester
# strobe a quarter of the 40 ns period from the edge.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]

[[timing.port]]
name = ["strm_*", "ahb_*", "pg_*", "px_*", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# COVERAGE
[[coverage.exclude]]
module = "reset_sync"
text = ["test_mode ? arst_n : sync"]
reason = "the reset bypass is for scan shift, and every functional run holds test_mode at 0"

# MUTANTS
# Yosys writes a store into a variable part-select as a read of the data at a negative offset,
# which Verilator 5.046 returns as 0, so these two modules run as written and carry no mutants.
[[mutants.keep]]
module = "ed_bit_window"
reason = "buffer byte store through a variable part-select: Verilator zeroes Yosys's negative-offset read of it"

[[mutants.keep]]
module = "ed_header_parser"
reason = "word and entry byte merges through variable part-selects: Verilator zeroes Yosys's negative-offset reads of them"
