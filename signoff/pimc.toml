include = "signoff/pimc.limits.toml"
design = "design.json"

[vars]
synth = "build/synth"
layout = "build/flow/pimc/results"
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
from = ["u_tx_ingress.u_fifo.words", "u_rx_ingress.u_fifo.words", "u_rx_egress.u_fifo.words"]
reason = "FIFO words, read only behind the synchronized write pointer that shows them written"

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
