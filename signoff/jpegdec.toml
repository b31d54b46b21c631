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

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_host.u_ahb.request", "u_host.u_regs.acknowledge", "u_host.u_regs.interrupt"]
reason = "four-phase request and acknowledge levels, and the interrupt level, each through sync_2ff"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "core reset released through its synchronizer, and the hclk-side core-ready flag through its own"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
modes = ["func"]
reason = "fabric reset released through its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_regs.read_data"]
reason = "read data is held in the core until the acknowledge, and the AHB side takes it only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_ahb.held_data", "u_host.u_ahb.held_index", "u_host.u_ahb.held_write"]
reason = "address, data and direction are held on the AHB side for the whole handshake, and the core takes them only after the synchronized request"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock to the other"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "a slave of single-word registers treats SEQ like NONSEQ, and no register is wider than 17 bits"

# COVERAGE
[[coverage.exclude]]
module = "reset_sync"
text = ["test_mode ? arst_n : sync"]
reason = "the reset bypass is for scan shift, and every functional run holds test_mode at 0"
