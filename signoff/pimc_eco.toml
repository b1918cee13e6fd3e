include = "signoff/pimc.limits.toml"
name = "pimc"
design = "designs/pimc_eco.json"

[vars]
synth = "build/eco/synth"
layout = "build/eco/flow/pimc/results"
branch = "build/flow/pimc_branch"

[files]
synth = "$synth/pimc/synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pimc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pimc.shift.sdc"]

[timing]
max_fanout = 8
max_slew_ns = 0.6
max_delay_ns = 20.0

# the tester drives and strobes the scan pins, and in shift every pin, at a quarter of the period
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "pimc_branch"
lef = "$branch/views/pimc_branch.lef"
gds = "$branch/results/6_final.gds"
lib = { slow = "$branch/views/pimc_branch_slow.lib", typical = "$branch/views/pimc_branch_typ.lib", fast = "$branch/views/pimc_branch_fast.lib" }
report = "build/signoff/pimc_branch_eco/report.json"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "tx_data[0]", "tx_data[1]", "tx_data[2]", "tx_data[3]", "tx_data[16]", "tx_data[17]", "tx_data[18]", "tx_data[19]"]
reason = "the register port ignores the byte-address bits, and a transmit sample uses only the upper 12 bits of each half"

[[crossing]]
scheme = "synchroniser"
from = ["u_tx_ingress.u_fifo.write_gray", "u_tx_ingress.u_fifo.read_gray", "u_rx_ingress.u_fifo.write_gray", "u_rx_ingress.u_fifo.read_gray", "u_rx_egress.u_fifo.write_gray", "u_rx_egress.u_fifo.read_gray"]
reason = "Gray pointers of the transmit, receive and egress FIFOs, each into a two-stage synchronizer of the other side"

[[crossing]]
scheme = "synchroniser"
from = ["u_tx_ingress.u_gate.dropped_gray", "u_rx_ingress.u_gate.dropped_gray"]
reason = "Gray counts of dropped samples, read as TX_DROPPED and RX_DROPPED in the clk_core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.request", "u_reg_bridge.acknowledge"]
reason = "four-phase request and acknowledge of the register bridge"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_ctrl.core_alive", "u_reset_ctrl.tx_alive", "u_reset_ctrl.rx_alive"]
reason = "reset release flags, which keep each port closed until every domain behind it is out of reset"

[[crossing]]
scheme = "qualified"
from = ["u_tx_ingress.u_fifo.g_word[*].word", "u_rx_ingress.u_fifo.g_word[*].word", "u_rx_egress.u_fifo.g_word[*].word"]
reason = "FIFO words, one register an entry behind its write-side gate, read only behind the synchronized write pointer that shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.hold_write", "u_reg_bridge.hold_addr", "u_reg_bridge.hold_wdata"]
reason = "register access held on clk_reg from the request until the acknowledge, taken on clk_core behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.access_rdata"]
reason = "read data held on clk_core while the acknowledge is high, taken on clk_reg behind the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "chip reset, asserted asynchronously and released through each domain's synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "with test_mode high the reset pin reaches every flop through the bypass muxes, by design"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout; the RTL declares the scan ports and ties the top's outputs low"

[[coverage.exclude]]
module = "fir"
text = ["if (issue_closing) begin"]
reason = "closing products of a fourth basis term: slope_closing is the constant 0 at NTERMS = 3, so this branch cannot be reached in this configuration"

# the ECO on release 1.3's finished top adds the four soft_active next-state cones and changes nothing else: the
# pins, the outline, the clock tree, the top two metals and the place of every start cell are kept
[frozen]
start = "build/eco/start/pimc.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopMetal1", "TopMetal2"]

# release 1.1: clock gating of the register banks, on the workload at the typical corner
[[goal]]
figure = "power_mw"
max = 150.0

# release 1.2: the die's goal, met from release 1.2.1 on by the outline with memory channels of four rows,
# 3,030.72 x 2,163.84 um (6,557,993 um2)
[[goal]]
figure = "die_area_um2"
max = 6560000.0

# the ECO: seven cells a branch and six fanout buffers, and nothing else added, removed, resized or moved; the
# nets that the router takes up again are recorded
[[goal]]
figure = "cells_added"
max = 34

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"

# the kit's top layer is TopMetal2, so the chip's grid can join the top's horizontal TopMetal2 straps (6 um wide,
# 60 um apart, flow/scripts/pdn_top.tcl) only where they meet the die's west and east edges: those ends are the
# feed points, 1 um inside the edge
[power]
sources.VDD = [
  ["TopMetal2", 1.0, 71.34], ["TopMetal2", 3029.72, 71.34], ["TopMetal2", 1.0, 131.34], ["TopMetal2", 3029.72, 131.34],
  ["TopMetal2", 1.0, 191.34], ["TopMetal2", 3029.72, 191.34], ["TopMetal2", 1.0, 251.34], ["TopMetal2", 3029.72, 251.34],
  ["TopMetal2", 1.0, 311.34], ["TopMetal2", 3029.72, 311.34], ["TopMetal2", 1.0, 371.34], ["TopMetal2", 3029.72, 371.34],
  ["TopMetal2", 1.0, 431.34], ["TopMetal2", 3029.72, 431.34], ["TopMetal2", 1.0, 491.34], ["TopMetal2", 3029.72, 491.34],
  ["TopMetal2", 1.0, 551.34], ["TopMetal2", 3029.72, 551.34], ["TopMetal2", 1.0, 611.34], ["TopMetal2", 3029.72, 611.34],
  ["TopMetal2", 1.0, 671.34], ["TopMetal2", 3029.72, 671.34], ["TopMetal2", 1.0, 731.34], ["TopMetal2", 3029.72, 731.34],
  ["TopMetal2", 1.0, 791.34], ["TopMetal2", 3029.72, 791.34], ["TopMetal2", 1.0, 851.34], ["TopMetal2", 3029.72, 851.34],
  ["TopMetal2", 1.0, 911.34], ["TopMetal2", 3029.72, 911.34], ["TopMetal2", 1.0, 971.34], ["TopMetal2", 3029.72, 971.34],
  ["TopMetal2", 1.0, 1031.34], ["TopMetal2", 3029.72, 1031.34], ["TopMetal2", 1.0, 1091.34], ["TopMetal2", 3029.72, 1091.34],
  ["TopMetal2", 1.0, 1151.34], ["TopMetal2", 3029.72, 1151.34], ["TopMetal2", 1.0, 1211.34], ["TopMetal2", 3029.72, 1211.34],
  ["TopMetal2", 1.0, 1271.34], ["TopMetal2", 3029.72, 1271.34], ["TopMetal2", 1.0, 1331.34], ["TopMetal2", 3029.72, 1331.34],
  ["TopMetal2", 1.0, 1391.34], ["TopMetal2", 3029.72, 1391.34], ["TopMetal2", 1.0, 1451.34], ["TopMetal2", 3029.72, 1451.34],
  ["TopMetal2", 1.0, 1511.34], ["TopMetal2", 3029.72, 1511.34], ["TopMetal2", 1.0, 1571.34], ["TopMetal2", 3029.72, 1571.34],
  ["TopMetal2", 1.0, 1631.34], ["TopMetal2", 3029.72, 1631.34], ["TopMetal2", 1.0, 1691.34], ["TopMetal2", 3029.72, 1691.34],
  ["TopMetal2", 1.0, 1751.34], ["TopMetal2", 3029.72, 1751.34], ["TopMetal2", 1.0, 1811.34], ["TopMetal2", 3029.72, 1811.34],
  ["TopMetal2", 1.0, 1871.34], ["TopMetal2", 3029.72, 1871.34], ["TopMetal2", 1.0, 1931.34], ["TopMetal2", 3029.72, 1931.34],
  ["TopMetal2", 1.0, 1991.34], ["TopMetal2", 3029.72, 1991.34], ["TopMetal2", 1.0, 2051.34], ["TopMetal2", 3029.72, 2051.34],
  ["TopMetal2", 1.0, 2111.34], ["TopMetal2", 3029.72, 2111.34],
]
sources.VSS = [
  ["TopMetal2", 1.0, 41.34], ["TopMetal2", 3029.72, 41.34], ["TopMetal2", 1.0, 101.34], ["TopMetal2", 3029.72, 101.34],
  ["TopMetal2", 1.0, 161.34], ["TopMetal2", 3029.72, 161.34], ["TopMetal2", 1.0, 221.34], ["TopMetal2", 3029.72, 221.34],
  ["TopMetal2", 1.0, 281.34], ["TopMetal2", 3029.72, 281.34], ["TopMetal2", 1.0, 341.34], ["TopMetal2", 3029.72, 341.34],
  ["TopMetal2", 1.0, 401.34], ["TopMetal2", 3029.72, 401.34], ["TopMetal2", 1.0, 461.34], ["TopMetal2", 3029.72, 461.34],
  ["TopMetal2", 1.0, 521.34], ["TopMetal2", 3029.72, 521.34], ["TopMetal2", 1.0, 581.34], ["TopMetal2", 3029.72, 581.34],
  ["TopMetal2", 1.0, 641.34], ["TopMetal2", 3029.72, 641.34], ["TopMetal2", 1.0, 701.34], ["TopMetal2", 3029.72, 701.34],
  ["TopMetal2", 1.0, 761.34], ["TopMetal2", 3029.72, 761.34], ["TopMetal2", 1.0, 821.34], ["TopMetal2", 3029.72, 821.34],
  ["TopMetal2", 1.0, 881.34], ["TopMetal2", 3029.72, 881.34], ["TopMetal2", 1.0, 941.34], ["TopMetal2", 3029.72, 941.34],
  ["TopMetal2", 1.0, 1001.34], ["TopMetal2", 3029.72, 1001.34], ["TopMetal2", 1.0, 1061.34], ["TopMetal2", 3029.72, 1061.34],
  ["TopMetal2", 1.0, 1121.34], ["TopMetal2", 3029.72, 1121.34], ["TopMetal2", 1.0, 1181.34], ["TopMetal2", 3029.72, 1181.34],
  ["TopMetal2", 1.0, 1241.34], ["TopMetal2", 3029.72, 1241.34], ["TopMetal2", 1.0, 1301.34], ["TopMetal2", 3029.72, 1301.34],
  ["TopMetal2", 1.0, 1361.34], ["TopMetal2", 3029.72, 1361.34], ["TopMetal2", 1.0, 1421.34], ["TopMetal2", 3029.72, 1421.34],
  ["TopMetal2", 1.0, 1481.34], ["TopMetal2", 3029.72, 1481.34], ["TopMetal2", 1.0, 1541.34], ["TopMetal2", 3029.72, 1541.34],
  ["TopMetal2", 1.0, 1601.34], ["TopMetal2", 3029.72, 1601.34], ["TopMetal2", 1.0, 1661.34], ["TopMetal2", 3029.72, 1661.34],
  ["TopMetal2", 1.0, 1721.34], ["TopMetal2", 3029.72, 1721.34], ["TopMetal2", 1.0, 1781.34], ["TopMetal2", 3029.72, 1781.34],
  ["TopMetal2", 1.0, 1841.34], ["TopMetal2", 3029.72, 1841.34], ["TopMetal2", 1.0, 1901.34], ["TopMetal2", 3029.72, 1901.34],
  ["TopMetal2", 1.0, 1961.34], ["TopMetal2", 3029.72, 1961.34], ["TopMetal2", 1.0, 2021.34], ["TopMetal2", 3029.72, 2021.34],
  ["TopMetal2", 1.0, 2081.34], ["TopMetal2", 3029.72, 2081.34], ["TopMetal2", 1.0, 2141.34], ["TopMetal2", 3029.72, 2141.34],
]
