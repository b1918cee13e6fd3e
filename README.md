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

**Release 1.3.** Release 1.3 is test work on the outline of release
1.2.1, a die of 3,030.72 x 2,163.84 um (6.56 mm2, under the goal of
6,560,000 um2), with partitions of 1,424.64 x 991.20 um. A top above the
testbench now watches `clk_br` at each partition's clock pin and checks every
branch clock stop and restart: no edge while the gate is closed, no phase
shorter than `clk_core`'s, each closing at a sample boundary with no tap
fetch outstanding, the clock running again at each restart, and as many
closings in each run as its script's stops give. It runs on the RTL, on
the synthesized netlists and on the netlists of the finished layouts (`make
branch-clocks`, `make branch-clocks-netlists`, `make
branch-clocks-layout`). The testbench drives and samples the register port
half a `clk_reg` period from the edge, so both simulators take the same
cycles for a transfer, and `test=softreset` now lands a second soft reset
request inside the first and checks that it is dropped. Every stage of the
top signs the partition's timing views, so a top built over an earlier
folder equals a clean build (`runs/reproducibility.rst`), and the top's
gated banks are brought together by the clock tree, which takes its
`clk_core` skew from 0.58 to 0.46 ns (`runs/cts.rst`, section Release 1.3).
The RTL is that of release 1.1. Both levels pass the whole sign-off with
`--record` on the working build, and `make signoff` on a clean checkout of
`48a1dea` gave `SIGNOFF PASS` with `--release` at both levels, with
`tb/pending` empty and final DEFs identical to the recorded ones
(`runs/release.rst`). The design is signed off at release 1.3. The figures
below come from those runs and from the project's own checks on the same
layouts.

Release 1.2.1 derived the outline again, with memory channels of four cell
rows in place of 40 um and the die step whose cross comes nearest the top's
target, and repeats the last repair on the routed layout until no violation
is left (`runs/outline.rst`, section Release 1.2.1). It had no release run
of its own: release 1.3 carries its outline.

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
| 1.2.1 | no release run; release 1.3 carries its outline | whole sign-off only, `0a7c725` | die under 6.56 mm2: memory channels of four rows, the die step nearest the top's target, the last repair repeated until clean |
| 1.3 | `48a1dea` | `a59b026` | branch clock checks at the partitions' clock pins, the register port away from the clock edge, the second soft reset request, reproducible top builds, balanced gated banks at the top, CI in lanes |

Releases 1.0 and 1.1 build from their commits with the same `make signoff`,
and release 1.2's layouts were built again from its commit for the record of
reproducible builds (`runs/reproducibility.rst`).

| target | limit | release 1.3 | release 1.2 | run |
| --- | --- | --- | --- | --- |
| power, typical corner, workload | 30.0 mW a partition, 150.0 mW the block (goals of 1.1) | 28.3 mW, 141.2 mW | 28.2 mW, 140.2 mW | whole sign-off (`power`, `goals`) |
| throughput per branch | at least 30.72 MSPS | 31.0 MSPS | 31.0 MSPS | testbench `test=capacity` (`bench_branch_msps`) |
| receive in to out | at most 20 clk_rx | at most 13, checked on every sample | same | every testbench run |
| restart to correction | within 272 receive samples | 265 at D = 252, L = 10 | 265 | testbench `test=stop_pin`, `test=stop_gradient` |
| branch clock stop and restart | glitch-free at a sample boundary, the other branches unaffected | every closing and reopening of the 12 runs checked at the partitions' clock pins, on the RTL, the synthesized netlists and the finished layouts' netlists | not checked | `make branch-clocks`, `make branch-clocks-netlists`, `make branch-clocks-layout` |
| transmit pin to subtractor at D = 0 | at most 48 clk_core | 29 | 29 | `make latency` |
| port opening after a reset | as the interface manual gives | in its window at every release | same | testbench `test=reset` |
| setup and hold, every mode and corner | not negative | partition +0.415 / +0.075 ns, top +0.608 / +0.100 ns (setup slow, hold fast) | +0.436 / +0.093, +0.810 / +0.105 | whole sign-off (`slack`) |
| setup and hold with the PDK's cell Liberty 0.1.4 (goal of 1.2) | not negative, flat and with the partitions' views | partition +0.098 / +0.037 ns, top with the views +0.433 / +0.086 ns, flat +0.098 / +0.075 ns (setup slow, hold fast) | +0.133 / +0.071, +0.507 / +0.089, +0.133 / +0.071 | `make liberty-compare` |
| clock gates' enables, every mode and corner | not negative | setup +1.691 ns, hold +0.358 ns, least of 153 gates | +1.911, +0.371 | `make check-hierarchy` (flat) |
| flat timing across the hierarchy | not negative | setup +0.331 ns (func, slow), hold +0.099 ns (fast) | +0.373 / +0.093 | `make check-hierarchy` |
| clk_core insertion, skew | 5.1 ns; 0.6 ns in a level, 0.8 ns top to partition | 2.69 to 3.23 ns; top 0.46, partition 0.43, top to partition 0.54 ns | 2.64 to 3.24; 0.44, 0.55, 0.60 | `make check-clocks` |
| clk_tx, clk_rx insertion | 2.7 ns | 1.61 ns, 2.05 ns | 1.55, 1.73 | `make check-clocks` |
| recovery and removal | met on every reset release | met at slow, typical and fast; least 1.508 ns and 0.279 ns | 1.364, 0.271 | `make check-resets` |
| static IR drop | 2% top, 1% partition | 0.28%, 0.11% | 0.26%, 0.12% | whole sign-off (`ir`) |
| utilization, finished layout | within 2 points of 62% partition and 64% top logic | 61.2%, 65.2% | 63.0%, 64.4% | `make check-floorplan FLOORPLAN_STAGE=6_final` |
| plain channels outside the cross | at most 40 um | 13.02 um | 11.34 um | `make check-channels` |
| scan shift | every chain | 4 chains of 831 flops a partition, 23 at the top, all shifted | same | `make scan-shift` |
| outline | under 7 mm2, 1.4:1; die at most 6,840,000 um2 (locked), 6,560,000 um2 (goal of 1.2) | 3,030.72 x 2,163.84 um, 6,557,993 um2 | 3,054.24 x 2,180.64 um, 6,660,198 um2 (goal not met) | whole sign-off (`goals`) |
| cells | 1.5 times the planned 37,520 a partition and 16,807 top | 36,216 and 15,452 synthesized cells | same | whole sign-off (`size`) |
| DRC, LVS, antennas | clean | clean at both levels | clean | whole sign-off |
| coverage | 90% of lines and branches | 100% and 100% at both levels | 100%, 100% | whole sign-off (`coverage`) |
| mutants | 85% of all, 70% of control | partition 29 of 30 and 19 of 20, top 28 of 30 and 17 of 20; top 16 caught by `make branch-clocks` (specification, section Surviving mutants) | same, 16 not caught | whole sign-off (`mutants`) |
| equal to release 1.0's RTL | proven | both levels, by equivalence from the first cycle | same | `make equiv-release` |

The make targets of the own checks read the finished layouts with
`FLOW_LAST_STAGE=6_final` in the environment.

### Closed and open

Closed at this release: the checks of every branch clock stop and restart
at the partitions' clock pins, on the RTL and every netlist,
which catch top mutant 16; the register port's race between the two
simulators; the second soft reset request during the first; the top built
over an earlier build folder, which now equals a clean build DEF for DEF
(`runs/reproducibility.rst`); the top's `clk_core` skew, 0.46 ns within the
top and 0.54 ns to a partition (`runs/cts.rst`, section Release 1.3); CI,
now 20 minutes in lanes; the loop offset's bound in the interface manual, which allowed 15 where
every sample is corrected only up to 11 (specification, section
Verification); and the register bank activity tables, written again from
the workload that both simulators now run to the same length. The release
run of release 1.3 passed at both levels (`runs/release.rst`).

Open, and listed with their reasons:

* Sign-off's testbench may not reach inside the design, and its mutant runs
  simulate a flattened netlist, so the branch clock checks run in the
  project's own runs and sign-off still counts top mutant 16 as a
  survivor. Top mutant 107 (a stop of branch 1 that closes its gate before
  its tap fetch) is not caught: moving branch 1's stop over 2 transmit
  indices and 5 `clk_core` offsets never met its fetch in the one cycle
  that shows it. Top mutant 22 (bit 31 of a corrected-sample counter) lies
  2^31 samples away. The others are equivalent (specification, section
  Surviving mutants).
* The branch clock checks leave out random starts in two states,
  glitches shorter than a time step, and the clock tree's delays
  (specification, section Verification).
* The top logic finishes at 65.2%, 0.8 points under the top of its band,
  since the die step nearest its target gives 64.9% derived. The
  partition's memory channels are four rows, and three rows were seen to
  run short of tracks, so the partition has little routing room left at
  the channels' mouths (`runs/outline.rst`, section Release 1.2.1).
* `clk_rx` lands its gated flops about 0.2 ns after its ungated ones
  (skew 0.28 ns against 0.6 ns); the balancing of release 1.3 was applied
  to `clk_core` only.
* No metal or active fill is drawn, so the kit's density check, which a
  block's sign-off does not run, finds every metal layer and Activ under
  its minimum (`doc/integration.rst`, section Fill and density).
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

`.ci/run` installs the Python packages that the model imports and runs it.
It checks that the generated cases are current, runs `signoff run --only
lock,design,bench,coverage,mutants` at both levels, synthesizes both levels
and takes them through placement, clock trees, routing, the last repair,
fill, GDS and the hand-off views at full size, the partition first. It then
holds the placed and the finished layouts to legality, macro placement,
supplies and slack, fails on a router marker or a net without wires,
checks the floorplan, pin edges, feed points and scan targets and
utilization on the finished layouts, shifts a pattern through every scan
chain, proves both final netlists equal to the RTL and both levels' RTL
equal to release 1.0's, checks the hand-off views, judges the Liberty
revision comparison on a bad set of session logs, measures the
transmit-to-subtractor latency and the plain channels, runs a four-state
reset simulation in which no control output may be unknown after reset,
checks the branch clocks on the RTL and the netlists, and runs `signoff run
--early` on both placed databases. Each own check is also run once on a bad
input, where it must fail. Items known to miss stand in `tb/pending` with
their figures; it is empty at this release.

The steps run side by side in lanes (`scripts/ci.sh`): the function checks
(five simulations at a time) beside synthesis and layout (six threads),
then five lanes on the finished layouts, each tool at two threads or four
simulations. Steps that write the netlists of the last stage share a lane.
A step that does not run, behind a failed synthesis or layout, fails the
run. On a clean clone of commit `07dec06`, beside a `make signoff` run on
the same machine, CI passed its 32 steps in 1,220 s (20 minutes), against
the 30 minutes that it aims at. It was not timed alone; the times below are
that run's, in seconds, and a lane's steps run one after another.

| lane | steps, seconds |
| --- | --- |
| function checks, from the start | `cases` 3, `branch_function` 372, `top_function` 801 |
| synthesis and layout, from the start | `synthesis` 33, `layout` 513 |
| views, after the layout | `views` 671 |
| bad views, after the layout | `views_bad` 516 |
| netlists of the last stage, after the layout | `equivalence` 173, `equivalence_bad` 134, `hierarchy_checks_bad` 246, `branch_clocks_layout` 87 |
| equivalence with release 1.0, after the layout | `equivalence_release` 258, `equivalence_release_bad` 121 |
| other checks, after the layout | `stage_checks` 13, `stage_check_bad` 8, `route_checks` 26, `route_check_bad` 17, `floorplan_checks` 32, `floorplan_check_bad` 16, `scan_shift` 39, `scan_shift_bad` 32, `liberty_compare_bad` 1, `channels` 1, `latency` 2, `latency_bad` 2, `reset_x` 1, `reset_x_bad` 3, `branch_clocks` 33, `branch_clocks_netlists` 237, `branch_clocks_bad` 13, `branch_early` 116, `top_early` 82 |

`make signoff` rebuilds every level from a clean checkout to GDS and views,
runs the own checks on the finished layouts (flat timing in every mode at
the slow and fast corners, clock insertion and skew, reset release,
channels, utilization, scan shift, equivalence with the RTL and with
release 1.0, latency, the branch clocks on the RTL and every netlist, the
views, timing with both cell Liberty revisions) and
then `signoff run --release` at each level, the partition first. It is not
part of CI; its last run is recorded in `runs/release.rst`.
`make integration-tables` writes the generated tables of the integration
notes from the finished top (about an hour, most of it the kit's density
check).

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | the specification (`plan.rst`), the interface (`interface.rst`), the integration notes (`integration.rst`), the design review table |
| `rtl/` | SystemVerilog: `common/` wrappers and package, `top/`, `branch/` |
| `model/` | the bit-exact reference model and the case generator |
| `tb/`, `tests/cases/` | the self-checking testbench, the top of the branch clock checks above it, the generated cases and the bad inputs of the own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan generator, flow settings and hook scripts, layout checks |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table, run records, layout pictures |
| `tools/` | everything that names a particular tool |

The main targets are `make synth`, `make place`, `make gds`, `make views`,
`make signoff`, `make check-routes`, `make check-hierarchy`, `make check-views` and `make branch-clocks`. `build/` holds every result
and is not committed.
