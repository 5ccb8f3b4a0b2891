# Modes, ports, supplies and listed items that the base layout and its ECO share

include = "signoff/presence_engine.limits.toml"
patience = 4
related_clocks = [["clk", "axi_clk"]]

[[mode]]
name = "func"
sdc = ["flow/presence_engine/presence_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/presence_engine/presence_engine_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# Resets of both domains
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through two-stage synchronizers"

# In shift the reset wrapper passes each reset port straight to its
# flip-flops, and the tester changes it only between patterns.
[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers in shift, and the tester holds both resets through every pattern"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# AXI4-Lite inputs that the register map never needs
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot", "s_axi_arprot"]
reason = "every register is a 32-bit word, so address bits 1:0 are ignored, and the protection bits are not used, as the interface document states"

# Lockup latches that the scan stitching puts where a chain passes from
# clk to axi_clk
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a chain that changes clock does so through a lockup latch, which holds the last clk bit through the high phase of clk"

# Ports that the locked limits leave to the implementation. The partitions
# give their scan ports 3.3 ns outside, the top's buffer tree to all four
# takes up to 0.7 ns of that, and the top's registers are clocked up to
# 0.4 ns after the partitions'.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.2]
output_ns = [0.0, 2.2]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_2"
load_ff = 15

# Shift at 25 MHz, with the tester's half period on the scan chains
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 15

# The extra rules run on one core and would take the flat top, partitions
# included, past an hour. A release run leaves them out at this size too.
[decks]
extra_rules = false
