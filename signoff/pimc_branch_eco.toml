include = "signoff/pimc_branch.limits.toml"
name = "pimc_branch"
design = "designs/pimc_branch_eco.json"

[vars]
synth = "build/synth"
layout = "build/flow/pimc_branch/results"

[files]
synth = "$synth/pimc_branch/synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pimc_branch.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pimc_branch.shift.sdc"]

[timing]
max_fanout = 8
max_slew_ns = 0.6
max_delay_ns = 20.0

# every port is registered at the partition edge, and the top takes 57% of the period
[[timing.port]]
name = "*"
input_pct = [0.0, 57.0]
output_pct = [0.0, 57.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "branch reset from the top, asserted asynchronously and released through the partition's synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "with test_mode high the reset pin reaches every flop through the bypass mux, by design"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout; the RTL declares the scan ports and ties the outputs low"

[[coverage.exclude]]
module = "fir"
text = ["if (issue_closing) begin"]
reason = "closing products of a fourth basis term: slope_closing is the constant 0 at NTERMS = 3, so this branch cannot be reached in this configuration"

# release 1.1: clock gating of the register banks, on the workload at the typical corner
[[goal]]
figure = "power_mw"
max = 30.0

# the partition is release 1.3's, which the ECO of the top leaves as it is, so its layout files are release 1.3's
# own and its final netlist is held to release 1.3's; only its bench runs the patched top
[frozen]
start = "build/eco/start/pimc_branch.v"
keep = ["ports", "netlist", "clock_tree"]
