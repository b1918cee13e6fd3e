# Nzega-PIMC

Nzega-PIMC is the passive intermodulation canceller of an FDD 4T4R radio
ASIC. The top level `pimc` turns each of the four transmit streams into the
odd-order basis terms x|x|^2 to x|x|^6, and four copies of the hardened
receive-branch partition `pimc_branch` delay, interpolate and filter those
terms, subtract the estimate from their receive samples and adapt delay and
coefficients by block LMS. Each branch clock can be stopped and restarted on
its own. The design is implemented in IHP SG13G2 at 155 MHz with 22 SRAMs.

<img src="runs/pimc_routed.png" width="480" alt="pimc routed: four partitions at the corners, top logic and tap tables in the central cross">
<img src="runs/pimc_branch_routed.png" width="320" alt="pimc_branch routed: memories along the north and west edges">

**Release 1.2.1.** The die is 3,030.72 x 2,163.84 um (6.56 mm2, under the
goal of 6,560,000 um2 and 3.6% under release 1.1), with partitions of
1,424.64 x 991.20 um. The outline is derived again from release 1.2's
finished layouts, with memory channels of four cell rows in place of 40 um
and the die step whose cross comes nearest the top's target, so both levels
stay within their utilization bands (`runs/outline.rst`, section Release
1.2.1). The last repair on the routed layout now repeats its round until no
violation is left. The RTL is that of release 1.1. Both levels pass the
whole sign-off (`SIGNOFF PASS` of `signoff run`, with `--record`) on clean
builds at full size, 22 memories, whose final DEFs equal those that `make
signoff` builds from a clean checkout, with no testbench item listed in
`tb/pending`. The release run of `make signoff` with `--release` has not yet
been completed for 1.2.1: its first attempt was stopped, since the top's
record had been taken from a layout that a clean build does not reproduce
(`runs/release.rst`). Release 1.2 is the last release signed off by a
release run. The figures below come from the whole sign-off runs and from
the project's own checks on the same layouts.

Release 1.2 derived the outline from the gated netlists of release 1.1 and
repaired the layouts against the PDK's cell Liberty (revision 0.1.4), whose
pin capacitance ranges are wider than those of the platform's copy
(revision 0.1.3) that sign-off reads, so both levels meet timing with
either revision, flat and with the partitions' views (`runs/liberty.rst`,
`make liberty-compare`).

Release 1.1 put clock gates on the register banks: 27 gates over 1,589 of
a partition's 3,324 flops and 45 over 1,072 of the top's 3,266
(specification, section Clock gating, and `runs/power.rst`).

| release | built from | recorded in | what changed |
| --- | --- | --- | --- |
| 1.0 | `bf866d9` | `215110c` | first sign-off of both levels at the derived outline, hand-off views and integration notes |
| 1.1 | `cbddc8c` | `57e3188` | clock gates on the register banks (power), hold of the fast views checked, hand-off netlists with the antenna diodes, reproducible layout pictures |
| 1.2 | `99d06cc` | `e332329` | outline derived from the gated netlists, timing met with both cell Liberty revisions, the surviving mutants analysed |
| 1.2.1 | release run not yet completed | | die under 6.56 mm2: memory channels of four rows, the die step nearest the top's target, the last repair repeated until clean |

Releases 1.0 and 1.1 build from their commits with the same `make signoff`.

| target | limit | release 1.2.1 | release 1.2 | run |
| --- | --- | --- | --- | --- |
| power, typical corner, workload | 30.0 mW a partition, 150.0 mW the block (goals of 1.1) | 28.3 mW, 141.0 mW | 28.2 mW, 140.2 mW | whole sign-off (`power`, `goals`) |
| throughput per branch | at least 30.72 MSPS | 31.0 MSPS | 31.0 MSPS | testbench `test=capacity` (`bench_branch_msps`) |
| receive in to out | at most 20 clk_rx | at most 13, checked on every sample | same | every testbench run |
| restart to correction | within 272 receive samples | 265 at D = 252, L = 10 | 265 | testbench `test=stop_pin`, `test=stop_gradient` |
| transmit pin to subtractor at D = 0 | at most 48 clk_core | 29 | 29 | `make latency` |
| port opening after a reset | as the interface manual gives | in its window at every release | same | testbench `test=reset` |
| setup and hold, every mode and corner | not negative | partition +0.415 / +0.075 ns, top +0.645 / +0.103 ns (setup slow, hold fast) | +0.436 / +0.093, +0.810 / +0.105 | whole sign-off (`slack`) |
| setup and hold with the PDK's cell Liberty 0.1.4 (goal of 1.2) | not negative, flat and with the partitions' views | partition +0.098 / +0.037 ns, top with the views +0.505 / +0.067 ns, flat +0.098 / +0.067 ns (setup slow, hold fast) | +0.133 / +0.071, +0.507 / +0.089, +0.133 / +0.071 | `make liberty-compare` |
| clock gates' enables, every mode and corner | not negative | setup +2.032 ns, hold +0.358 ns, least of 153 gates | +1.911, +0.371 | `make check-hierarchy` (flat) |
| flat timing across the hierarchy | not negative | setup +0.331 ns (func, slow), hold +0.099 ns (fast) | +0.373 / +0.093 | `make check-hierarchy` |
| clk_core insertion, skew | 5.1 ns; 0.6 ns in a level, 0.8 ns top to partition | 2.68 to 3.34 ns; top 0.58, partition 0.43, top to partition 0.66 ns | 2.64 to 3.24; 0.44, 0.55, 0.60 | `make check-clocks` |
| clk_tx, clk_rx insertion | 2.7 ns | 1.59 ns, 2.03 ns | 1.55, 1.73 | `make check-clocks` |
| recovery and removal | met on every reset release | met at slow, typical and fast; least 1.508 ns and 0.277 ns | 1.364, 0.271 | `make check-resets` |
| static IR drop | 2% top, 1% partition | 0.28%, 0.11% | 0.26%, 0.12% | whole sign-off (`ir`) |
| utilization, finished layout | within 2 points of 62% partition and 64% top logic | 61.2%, 65.1% | 63.0%, 64.4% | `make check-floorplan FLOORPLAN_STAGE=6_final` |
| plain channels outside the cross | at most 40 um | 13.02 um | 11.34 um | `make check-channels` |
| scan shift | every chain | 4 chains of 831 flops a partition, 23 at the top, all shifted | same | `make scan-shift` |
| outline | under 7 mm2, 1.4:1; die at most 6,840,000 um2 (locked), 6,560,000 um2 (goal of 1.2) | 3,030.72 x 2,163.84 um, 6,557,993 um2 | 3,054.24 x 2,180.64 um, 6,660,198 um2 (goal not met) | whole sign-off (`goals`) |
| cells | 1.5 times the planned 37,520 a partition and 16,807 top | 36,216 and 15,452 synthesized cells | same | whole sign-off (`size`) |
| DRC, LVS, antennas | clean | clean at both levels | clean | whole sign-off |
| coverage | 90% of lines and branches | 100% and 100% at both levels | 100%, 100% | whole sign-off (`coverage`) |
| mutants | 85% of all, 70% of control | partition 29 of 30 and 19 of 20, top 28 of 30 and 17 of 20; survivors analysed (specification, section Surviving mutants) | same | whole sign-off (`mutants`) |
| equal to release 1.0's RTL | proven | both levels, by equivalence from the first cycle | same | `make equiv-release` |

The make targets of the own checks read the finished layouts with
`FLOW_LAST_STAGE=6_final` in the environment.

### Closed and open

Closed at this release: the die-area goal of release 1.2 (6,557,993 against
6,560,000 um2), with both levels in their utilization bands at the derived
outline, and every target above, by whole sign-off runs. The release run
of 1.2.1 is open.

Open, and listed with their reasons:

* The surviving mutants are analysed but no test is added while the
  testbench is locked. Four are equivalent (partition 95 only inside the
  top) and three are test gaps: the stop gate of branch 2 stuck open
  (top 16), a stop of branch 1 that closes its gate before its tap fetch
  (top 107), and bit 31 of a corrected-sample counter (top 22, 2^31 samples
  away). No run of the testbench observes that a branch clock actually
  stops: the stop runs check the stop and restart sequence, the held values
  and the resumption, which do not depend on the gate closing
  (specification, section Surviving mutants).
* The top logic finishes at 65.1%, 0.9 points under the top of its band,
  since the die step nearest its target gives 64.9% derived. The
  partition's memory channels are four rows, and three rows were seen to
  run short of tracks, so the partition has little routing room left at
  the channels' mouths (`runs/outline.rst`, section Release 1.2.1).
* `clk_core` skew within the top is 0.58 ns against 0.6 ns, and between
  the top and a partition 0.66 ns against 0.8 ns, up from 0.44 and 0.60 ns.
  The clock tree of release 1.3 brings the top's gated banks together and
  gives 0.46 and 0.54 ns, on a top layout that has not yet had a whole
  sign-off (`runs/cts.rst`, section Release 1.3).
* The top built over an earlier build folder came out different from a
  clean build, from the floorplan on, with the same inputs. The stages of
  the top after the netlist's import did not sign the partition's timing
  views, which had changed under the same abstract. Every stage now signs
  them, and a top built over the earlier folder equals the clean build, DEF
  for DEF (run record *Reproducible builds*). The figures here are those of
  a clean build of the top, which a clean checkout reproduces.
* No metal or active fill is drawn, so the kit's density check, which a
  block's sign-off does not run, finds every metal layer and Activ under
  its minimum (`doc/integration.rst`, section Fill and density).
* The testbench, locked as released, reads `reg_ack` at the same `clk_reg`
  edge that updates it, so the project's simulator and Verilator take
  different numbers of cycles for a register transfer. The workload's run
  is 28.6 us longer in the project's simulator, which the activity tables
  (`make bank-activity`) use, than in the one that sign-off's power uses.
* As the testbench reads, the second `SOFT_RESET` write to branch 2 in
  `test=softreset` arrives after the first soft reset has ended, so the
  case in which a second request is dropped is not exercised (found by
  reading the bench, not confirmed in simulation).
* The integration notes and the specification list what the runs leave
  out: capture in scan, timing with the chip's fill and two clocks held
  through one reset.

### Hand-off views

`make views` writes the hand-off views of both levels from their routed
databases into `build/views/pimc_branch/` and `build/views/pimc/`:

| view | `pimc_branch` | `pimc` |
| --- | --- | --- |
| GDS | `pimc_branch.gds` | `pimc.gds`, with the four partitions and the two tap-table memories merged in |
| abstract | `pimc_branch.lef` | `pimc.lef` |
| Liberty, slow, typical, fast | `pimc_branch_slow.lib`, `_typ.lib`, `_fast.lib` | `pimc_slow.lib`, `_typ.lib`, `_fast.lib` |
| netlist | `pimc_branch.v` | `pimc.v`, hierarchical: module `pimc_branch`, the memories as empty modules, then `pimc` |
| SPEF, slow, typical, fast | `pimc_branch_slow.spef`, `_typ.spef`, `_fast.spef` | `pimc_slow.spef`, `_typ.spef`, `_fast.spef` |
| SDC by mode | `pimc_branch.func.sdc`, `pimc_branch.shift.sdc` | `pimc.func.sdc`, `pimc.shift.sdc` |

Each Liberty view is written in a session of its own from the final
constraints without the driving cell, and carries the clock tree paths
(`clk_br` in the partition, `clk_core`, `clk_tx`, `clk_rx` and `clk_reg`
at the top). The SDC files are the constraints of `constraints/` evaluated
on the routed layout, with every port budget a number and every exception
beside its reason, so that they read in a timer with the PDK alone. The
top's GDS is the one on which its sign-off ran DRC, LVS and the antenna
rules, and the partition's Liberty is the one that the top's sign-off read.
Both netlists keep the antenna diodes, whose pins load the nets that the
SPEF describes. `make check-views` checks the views (files, clock paths, GDS
and abstract against the netlist, the netlist and each SDC read back, slack
under the hand-off SDC against the project's constraints at the slow corner,
and the paths between registers against the routed layout in the flow's
timer). It also
checks hold at the fast corner on the fast views as a chip's timer reads
them: the cells' and memories' fast Liberty and, at the top, the partition's
`pimc_branch_fast.lib`, with the level's `_fast.spef`. Their hold figures
under the hand-off SDC (worst and total slack, the ports, and at the top the
paths into and out of the partitions, which the partition's view times) must
lie within 10 ps of the same views under the project's constraints, and
those but the ports within 10 ps of the routed layout in the flow's timer at
the fast corner, which refers the port budgets to registers of its own
choice. Timing at the typical corner and setup at the fast corner are not
checked. `make check-views-bad` runs the check once with one input budget
tightened and once with the top read with a copy of `pimc_branch_fast.lib`
whose clock-to-output is 0.1 ns slower (`tests/cases/views_fast_bad/`), and
passes only when each fault is found. The integration notes for the chip
team are in [doc/integration.rst](doc/integration.rst).

## RTL freeze

The RTL of release 1.0 was frozen at commit `38f205b`. Release 1.1 changes
it for the power report of release 1.0 (clock gates on the register banks),
and twice more for failing checks of the gated RTL: sign-off's netlist
simulation from random start values (the gates of banks with a reset open
while the reset is asserted) and sign-off's reading of the RTL (arrays stay
written by one process). Release 1.2 keeps the RTL of release 1.1 and
changes the outline and the layout flow. A later RTL change needs a reason
from a report, a review or a failing test, named in its commit.

`NTERMS`, the number of basis terms per branch, is 3. At 4 a partition
synthesized to 43,971 cells against 37,159 at 3, and 3 is the nearer to the
requirements' estimate of 26,000; the 22 memories hold at both values
(`runs/synthesis.rst`).

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and the synthesis, place-and-route, simulation and equivalence tools named
with their versions in [tools/README.rst](tools/README.rst), together with
OpenROAD-flow-scripts, OpenROAD, Verilator, KLayout and the IHP SG13G2 PDK.
Only a `SIGNOFF PASS` of `signoff run signoff/LEVEL.toml` at both levels is
a sign-off.

## Test command

    make ci

`.ci/run` installs the Python packages that the model imports and runs it
(28 steps; on a clean clone of commit `7e92df9`, beside a `make signoff`
run on the same machine, it passed in 59 minutes, longer than the 30 minutes
that CI aims at). It checks that the generated cases are
current, runs `signoff run --only lock,design,bench,coverage,mutants` at
both levels, synthesizes both levels and takes them through placement,
clock trees, routing, the last repair, fill, GDS and the hand-off views at
full size, the partition first. It then holds the placed and the finished
layouts to legality, macro placement, supplies and slack, fails on a router
marker or a net without wires, checks the floorplan, pin edges, feed points
and scan targets and utilization on the finished layouts, shifts a pattern
through every scan chain, proves both final netlists equal to the RTL and both levels' RTL equal to
release 1.0's,
checks the hand-off views, judges the Liberty revision comparison on a bad
set of session logs, measures the transmit-to-subtractor latency and
the plain channels, runs a four-state reset simulation in which no control
output may be unknown after reset, and runs `signoff run --early` on both
placed databases. Each own check is also run once on a bad input, where it
must fail. Items that are known to miss stand in `tb/pending`, the one list
of open items while the testbench is locked, with their figures.

`make signoff` rebuilds every level from a clean checkout to GDS and views,
runs the own checks on the finished layouts (flat timing in every mode at
the slow and fast corners, clock insertion and skew, reset release,
channels, utilization, scan shift, equivalence with the RTL and with
release 1.0, latency, the views, timing with both cell Liberty revisions) and
then `signoff run --release` at each level, the partition first. It is not
part of CI; its last run is recorded in `runs/release.rst`.
`make integration-tables` writes the generated tables of the integration
notes from the finished top (about 50 minutes, most of it the kit's density
check).

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | the specification (`plan.rst`), the interface (`interface.rst`), the integration notes (`integration.rst`), the design review table |
| `rtl/` | SystemVerilog: `common/` wrappers and package, `top/`, `branch/` |
| `model/` | the bit-exact reference model and the case generator |
| `tb/`, `tests/cases/` | the self-checking testbench and its generated cases |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan generator, flow settings and hook scripts, layout checks |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | run table, run records, layout pictures |
| `tools/` | everything that names a particular tool |

The main targets are `make synth`, `make place`, `make gds`, `make views`,
`make signoff`, `make check-routes`, `make check-hierarchy` and `make check-views`. `build/` holds every result
and is not committed.
