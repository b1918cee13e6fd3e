# Nzega-PIMC

Nzega-PIMC is the passive intermodulation canceller of an FDD 4T4R radio
ASIC. The top level `pimc` turns each of the four transmit streams into the
odd-order basis terms x|x|^2 to x|x|^6, and four copies of the hardened
receive-branch partition `pimc_branch` delay, interpolate and filter those
terms, subtract the estimate from their receive samples and adapt delay and
coefficients by block LMS. Each branch clock can be stopped and restarted on
its own. The design is implemented in IHP SG13G2 at 155 MHz with 22 SRAMs.

<img src="runs/pimc_eco_routed.png" width="480" alt="pimc routed with the ECO of release 1.4: four partitions at the corners, top logic and tap tables in the central cross">
<img src="runs/pimc_branch_routed.png" width="320" alt="pimc_branch routed: memories along the north and west edges">

**Release 1.4.** Release 1.4 tests every reset at its minimum length,
alone and together, from random states, in each cycle of every crossing and
with an access in the first cycle after each reset ends (specification,
section Reset runs). The testbench now places chip resets in each cycle of
the transfers across the sample FIFOs, the register bridge, the sleep pins
and the alive flags, holds every pair of clocks and all four through a chip
reset, lands a chip reset in each step of a soft reset, soft-resets two and
four branches at once, and moves a configuration read in steps shorter than
a `clk_core` period across the end of a soft reset. `make reset-random` runs
every kind of reset from four random seeds, with each partition's state
drawn again as its soft reset asserts. A second soft reset request in the
two restart cycles of a soft reset was found to be kept and applied, where
the specification drops it. It is mended at its cause, `branch_seq`, as the
block's first functional ECO on release 1.3's routed top: a patch in `eco/`
applied to a copy of the RTL, 34 cells added by a scripted stage with every
other cell locked, the ECO's netlist proven equal to the patched RTL, and
sign-off configurations of its own, frozen against release 1.3
(`runs/eco.rst`). `rtl/` keeps release 1.3's RTL, so that `make` still
rebuilds it. Top mutant 107 is now caught.

Top mutant 90, a second request kept in the wait for idle of a sleeping
branch's soft reset, is caught by trials in which each branch wakes inside
that wait; mutant 7, a request in the restart after a chip reset, was shown
unreachable from the ports. Five testbench runs were shortened, with every
check kept, and sign-off did not find the twelve over the 40 s that it
asks for in the release run nor in CI's last run (33 s and 36 s); run alone
on an idle machine they took 43 s and 45 s.

Release 1.4 is signed off. `make signoff` on a clean checkout of `5cf9e1c`
rebuilt release 1.3's levels, identical to before, built the ECO, passed
every own check and ended in `SIGNOFF PASS` at both levels with
`--release` on the ECO's configurations, in 71 minutes
(`runs/release.rst`, section Release 1.4). The release 1.4 column below
gives that run's figures.

Release 1.3 added the branch clock checks at each partition's clock pin
(`make branch-clocks`, on the RTL and every netlist), drove the register
port half a `clk_reg` period from the edge, made top builds reproducible
(`runs/reproducibility.rst`) and balanced the top's gated banks
(`runs/cts.rst`, section Release 1.3).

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
| 1.4 | `5cf9e1c` | `32f4d64` | reset runs alone, together, from random states and in each cycle of every crossing, the first functional ECO (soft reset request in the restart), top mutants 107 and 90 caught, a shorter testbench |

Releases 1.0 and 1.1 build from their commits with the same `make signoff`,
and release 1.2's layouts were built again from its commit for the record of
reproducible builds (`runs/reproducibility.rst`).

| target | limit | release 1.4 | release 1.3 | run |
| --- | --- | --- | --- | --- |
| power, typical corner, workload | 30.0 mW a partition, 150.0 mW the block (goals of 1.1) | 28.3 mW, 141.2 mW | 28.3 mW, 141.2 mW | whole sign-off (`power`, `goals`) |
| throughput per branch | at least 30.72 MSPS | 31.0 MSPS | 31.0 MSPS | testbench `test=capacity` (`bench_branch_msps`) |
| receive in to out | at most 20 clk_rx | at most 13, checked on every sample | at most 13, checked on every sample | every testbench run |
| restart to correction | within 272 receive samples | 265 at D = 252, L = 10 | 265 at D = 252, L = 10 | testbench `test=stop_pin`, `test=stop_gradient` |
| branch clock stop and restart | glitch-free at a sample boundary, the other branches unaffected | every closing and reopening of the 12 runs checked at the partitions' clock pins, on the patched RTL, its synthesized netlists and the ECO's finished netlists | every closing and reopening of the 12 runs checked at the partitions' clock pins, on the RTL, the synthesized netlists and the finished layouts' netlists | `make branch-clocks`, `make branch-clocks-netlists`, `make branch-clocks-layout` |
| transmit pin to subtractor at D = 0 | at most 48 clk_core | 29 | 29 | `make latency` |
| port opening after a reset | as the interface manual gives | in its window at every release, also with two or four clocks held | in its window at every release | testbench `test=reset` |
| resets at their minimum length | each alone, together, from random states, in each cycle of a crossing, with an access in the first cycle after each | 46 crossing and 43 flag resets, 17 resets with two or four clocks held, a chip reset in each step of a soft reset, soft resets of two and four branches, 19 reads across the end of a soft reset, a second request in the wait for idle of each sleeping branch's soft reset, 28 runs from four random seeds; all pass on the patched RTL | port opening and 8 resets into a register write only | testbench `test=reset`, `test=softreset`, `make reset-random` |
| the ECO against release 1.3's top | only the cells that the patch needs | 34 cells added (7 a branch, 6 fanout buffers), none removed, resized or moved; 95 nets routed anew or changed, as the stage counts them; sign-off's `frozen` of the partition found no change | no ECO | `make eco`, `runs/eco.rst` |
| setup and hold, every mode and corner | not negative | partition +0.415 / +0.075 ns, top +0.606 / +0.100 ns (setup slow, hold fast) | partition +0.415 / +0.075 ns, top +0.608 / +0.100 ns (setup slow, hold fast) | whole sign-off (`slack`) |
| setup and hold with the PDK's cell Liberty 0.1.4 (goal of 1.2) | not negative, flat and with the partitions' views | partition +0.098 / +0.037 ns, top with the views +0.431 / +0.086 ns, flat +0.098 / +0.075 ns (setup slow, hold fast) | partition +0.098 / +0.037 ns, top with the views +0.433 / +0.086 ns, flat +0.098 / +0.075 ns (setup slow, hold fast) | `make liberty-compare` |
| clock gates' enables, every mode and corner | not negative | setup +1.690 ns, hold +0.358 ns, least of 153 gates | setup +1.691 ns, hold +0.358 ns, least of 153 gates | `make check-hierarchy` (flat) |
| flat timing across the hierarchy | not negative | setup +0.331 ns (func, slow), hold +0.099 ns (fast), with the ECO's top | setup +0.331 ns (func, slow), hold +0.099 ns (fast) | `make check-hierarchy` |
| clk_core insertion, skew | 5.1 ns; 0.6 ns in a level, 0.8 ns top to partition | 2.69 to 3.23 ns; top 0.46, partition 0.43, top to partition 0.54 ns, with the ECO's top | 2.69 to 3.23 ns; top 0.46, partition 0.43, top to partition 0.54 ns | `make check-clocks` |
| clk_tx, clk_rx insertion | 2.7 ns | 1.61 ns, 2.05 ns | 1.61 ns, 2.05 ns | `make check-clocks` |
| recovery and removal | met on every reset release | met at slow, typical and fast; least 1.508 ns and 0.279 ns | met at slow, typical and fast; least 1.508 ns and 0.279 ns | `make check-resets` |
| static IR drop | 2% top, 1% partition | 0.28%, 0.11% | 0.28%, 0.11% | whole sign-off (`ir`) |
| utilization, finished layout | within 2 points of 62% partition and 64% top logic | 61.2%, 65.2% (release 1.3's layouts, checked before the ECO added 34 small cells) | 61.2%, 65.2% | `make check-floorplan FLOORPLAN_STAGE=6_final` |
| plain channels outside the cross | at most 40 um | 13.02 um | 13.02 um | `make check-channels` |
| scan shift | every chain | 4 chains of 831 flops a partition, 23 at the top, all shifted, the ECO's top included | 4 chains of 831 flops a partition, 23 at the top, all shifted | `make scan-shift` |
| outline | under 7 mm2, 1.4:1; die at most 6,840,000 um2 (locked), 6,560,000 um2 (goal of 1.2) | 3,030.72 x 2,163.84 um, 6,557,993 um2 (unchanged by the ECO) | 3,030.72 x 2,163.84 um, 6,557,993 um2 | whole sign-off (`goals`) |
| cells | 1.5 times the limits files' `cells` setting (52,000 a partition, 48,000 top): 78,000 and 72,000 | 36,216 and 15,458 synthesized cells (the patched top) | 36,216 and 15,452 synthesized cells | whole sign-off (`size`) |
| DRC, LVS, antennas | clean | clean at both levels, the ECO's top included | clean at both levels | whole sign-off |
| coverage | 90% of lines and branches | 100% and 100% at both levels on the patched RTL | 100% and 100% at both levels | whole sign-off (`coverage`) |
| mutants | 85% of all, 70% of control | partition 29 of 30 and 19 of 20 (survivors 9 and 95); top 27 of 30 and 18 of 20 on the patched RTL, 107 and 90 caught, 7 unreachable from the ports (specification, section Surviving mutants) | partition 29 of 30 and 19 of 20, top 28 of 30 and 17 of 20; top 16 caught by `make branch-clocks` (specification, section Surviving mutants) | whole sign-off (`mutants`) |
| equal to release 1.0's RTL | proven | both levels' `rtl/`, by equivalence from the first cycle; the ECO's top differs from it by the patch | both levels, by equivalence from the first cycle | `make equiv-release` |
| ECO's top equal to the patched RTL | proven | proven from the first cycle; release 1.3's top is not | no ECO | `make equiv` (ECO), `make equiv-eco-bad` |

The make targets of the own checks read the finished layouts with
`FLOW_LAST_STAGE=6_final` in the environment.

### Closed and open

Closed at this release: chip resets in each cycle of every crossing of the
block; two clocks and all four held through one chip reset; a chip reset in
each step of a soft reset; soft resets of several branches at once; second
soft reset requests while the partition is held in reset and while it
restarts; a configuration access placed in the first running cycle after a
soft reset and in each cycle before it; every kind of reset from random
register and memory contents; top mutant 107, now caught by `test=stop_fetch`;
top mutant 90, caught by `test=softreset`; the soft reset request kept in
the restart, mended by the ECO; and the testbench's length in the release
run, where sign-off found neither level's runs over 40 s. Each new check was seen to fail once on a change
made by hand in a scratch copy of the RTL (specification, section Reset
runs). The release run passed at both levels after two attempts, one
stopped by the ECO's fanout and one by a testbench check before reset
(`runs/release.rst`).

Open, and listed with their reasons:

* The twelve testbench runs of each level are near sign-off's 40 s, and
  their time varies by a quarter from run to run. In CI's run alone on
  `25236eb`, with the layout beside them, they took 33.5 s at the top and
  35.8 s at the partition, and in the release run neither level was
  noted; `signoff run --only lock,design,bench -j 5` on that clone, one
  level at a time with nothing else running, took 43.4 s and 44.7 s, and
  sign-off noted both over its 40 s (section Test command).
* Top mutant 7 of the draw on the patched RTL sets `soft_active` in the
  restart that follows a chip reset, which no register request can reach:
  a request reaches the sequencer 23 `clk_core` edges after a release at
  the earliest, and the restart takes edges 8 to 10. It stays a survivor,
  with that analysis (specification, section Surviving mutants). Top
  mutants 16 and 22 survive as before.
* `rtl/` keeps the fault that the ECO mends, so that `make` still rebuilds
  release 1.3. The testbench's own runs, CI's bench, coverage and mutants and
  the release's sign-off simulate the patched copy of the RTL, and
  `test=softreset` fails on `rtl/` as it stands, as do release 1.3's own
  configurations (`signoff/pimc.toml`, `signoff/pimc_branch.toml`) with the
  new testbench. `TOP_LAYOUT=release make signoff` therefore no longer
  passes.
* The proof of release 1.3's top against the patched RTL, the ECO's bad
  case, ends with no answer rather than a counterexample, since the first
  difference lies a soft reset deep (`runs/eco.rst`).
* The reset runs leave out, each with its reason in the specification
  (section Reset runs): a release inside the transfer of a stream word,
  which a reset of the minimum length outlasts; a stream FIFO with one
  pointer synchronizer stage removed, which the receive latency bound does
  not see; chip resets in the later steps of a soft reset in mid-traffic;
  a second request in the wait for idle of a running branch, or of a
  branch that stays asleep, where it shows at no port; reads placed only against the end
  of a soft reset of a running branch; random states for the chip resets in
  mid-traffic; and the random-start runs on the synthesized netlists, run
  once outside `make signoff` (64 minutes).
* Sign-off's testbench may not reach inside the design, and its mutant runs
  simulate a flattened netlist, so the branch clock checks run in the
  project's own runs and sign-off still counts top mutant 16 as a
  survivor. Top mutant 22 (bit 31 of a corrected-sample counter) lies 2^31
  samples away. The others are equivalent (specification, section
  Surviving mutants).
* `br_sleep` changed at the rising edge of `clk_core` reaches the sequencer
  one cycle apart in the two simulators, so the stops of the older stop runs
  fall one cycle apart between them; the new placed stop drives the pin at
  the falling edge.
* The branch clock checks leave out glitches shorter than a time step and
  the clock tree's delays (specification, section Verification).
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
  out, such as capture in scan and timing with the chip's fill.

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

### Soft reset ECO

Release 1.3's top took a soft reset request that arrived in the two restart
cycles after a soft reset and applied it once the branch ran. The fix is
the patch `eco/branch_seq_soft_active.patch`, which clears `soft_active`
in `RESUME`, or when the wait for idle ends into `HALT`. It is made as a
functional ECO on release 1.3's finished top, so `rtl/` and the flow still
build release 1.3, and the partition is release 1.3's (`runs/eco.rst`).

| target | what it does |
| --- | --- |
| `make eco-rtl` | applies every patch in `eco/` to a copy of the RTL in `build/eco/rtl` |
| `make eco-synth` | synthesizes the patched top into `build/eco/synth/pimc` with the top's script |
| `make eco` | the ECO stage on `build/flow/pimc/results/6_final.odb`: 34 cells, incremental route, final report, into `build/eco/flow/pimc` |
| `make eco-gds` | the ECO'd top's GDS, merged as for `6_final` |
| `make eco-report` | timing of release 1.3's top and of the ECO'd top in each mode at each corner |
| `make eco-checks` | route check, flat timing, clocks, resets, channels, proof against the patched RTL, branch clock checks and scan shift on the ECO'd top |
| `make equiv-eco-bad` | the proof must not pass on release 1.3's top, which lacks the patch |

`TOP_LAYOUT` chooses the top's finished layout that the hand-off views, the
own checks of the finished levels and the top's proof read: `eco` (the
default) or `release`. `make signoff` builds release 1.3's levels and runs
their own checks that need no testbench, then builds the ECO, runs its own
checks, the views, the Liberty comparison, the branch clock checks and the
random-start runs on the patched RTL and the ECO's netlists, and runs
`signoff run --release` on `signoff/pimc_branch_eco.toml` and
`signoff/pimc_eco.toml`. Pass `TOP_LAYOUT` on the command line or in the
environment; the stage signatures leave it out.

## RTL freeze

The RTL of release 1.0 was frozen at commit `38f205b`. Release 1.1 changes
it for the power report of release 1.0 (clock gates on the register banks),
and twice more for failing checks of the gated RTL: sign-off's netlist
simulation from random start values (the gates of banks with a reset open
while the reset is asserted) and sign-off's reading of the RTL (arrays stay
written by one process). Release 1.2 keeps the RTL of release 1.1 and
changes the outline and the layout flow. A later RTL change needs a reason
from a report, a review or a failing test, named in its commit. Release 1.4
changes the top's RTL only by the ECO's patch in `eco/`, for the failing
second soft reset request of `test=softreset`; `rtl/` stays as release 1.3
built it.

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
a sign-off; release 1.4 is signed off with the ECO's configurations,
`signoff/pimc_branch_eco.toml` and `signoff/pimc_eco.toml`.

## Test command

    make ci

`.ci/run` installs the Python packages that the model imports and runs it.
It checks that the generated cases are current, applies the ECO's patch to
a copy of the RTL and runs `signoff run --only
lock,design,bench,coverage,mutants` at both levels with the ECO's
configurations, synthesizes both levels and takes them through placement,
clock trees, routing, the last repair, fill, GDS, the ECO stage on the top
and the hand-off views at full size, the partition first. It then
holds the placed and the finished layouts to legality, macro placement,
supplies and slack, fails on a router marker or a net without wires,
checks the floorplan, pin edges, feed points and scan targets and
utilization on the finished layouts, shifts a pattern through every scan
chain, proves the partition's final netlist equal to the RTL and the ECO's
top equal to the patched RTL, and both levels' RTL equal to release 1.0's,
checks the hand-off views, judges the Liberty
revision comparison on a bad set of session logs, measures the
transmit-to-subtractor latency and the plain channels, runs a four-state
reset simulation in which no control output may be unknown after reset,
checks the branch clocks on the patched RTL and the netlists, runs every
kind of reset from random seeds, and runs `signoff run
--early` on both placed databases. Each own check is also run once on a bad
input, where it must fail. Items known to miss stand in `tb/pending` with
their figures; it is empty at this release.

The steps run side by side in lanes (`scripts/ci.sh`): the function checks
of the top (five simulations at a time) and of the partition (four) beside
synthesis and layout (six threads), then five lanes on the finished
layouts, each tool at two threads or four simulations. Steps that write
the netlists of the last stage share a lane. A step that does not run,
behind a failed synthesis or layout, fails the run. On a clean clone of
commit `25236eb`, with nothing else running on the machine, CI passed its
35 steps in 1,262 s (21 minutes), against the 30 minutes that it
aims at. The times below are that run's, in seconds, and a lane's steps run
one after another.

| lane | steps, seconds |
| --- | --- |
| top's function checks, from the start | `cases` 5, `eco_rtl` 0, `top_function` 801 |
| partition's function checks, beside the top's | `branch_function` 396 |
| synthesis and layout, from the start | `synthesis` 25, `layout` 517 (both levels, the ECO and the views) |
| views, after the layout | `views` 575 |
| bad views, after the layout | `views_bad` 418 |
| netlists of the last stage, after the layout | `equivalence` 127, `equivalence_bad` 104, `hierarchy_checks_bad` 205, `branch_clocks_layout` 101 |
| equivalence with release 1.0, after the layout | `equivalence_release` 221, `equivalence_release_bad` 96 |
| other checks, after the layout | `stage_checks` 12, `stage_check_bad` 7, `route_checks` 20, `route_check_bad` 12, `floorplan_checks` 22, `floorplan_check_bad` 11, `scan_shift` 37, `scan_shift_bad` 29, `liberty_compare_bad` 1, `channels` 1, `latency` 1, `latency_bad` 2, `reset_x` 1, `reset_x_bad` 1, `branch_clocks` 35, `branch_clocks_netlists` 211, `branch_clocks_bad` 6, `reset_random` 136, `reset_random_bad` 1, `branch_early` 90, `top_early` 84 |

In that run the top's twelve testbench runs took 33.5 s together and the
partition's 35.8 s, and sign-off noted neither over the 40 s that it asks
for. The longest were `test=reset` (4.9 s at the top, 6.2 s at the
partition), `test=softreset` (4.2 s, 4.2 s) and `test=corners` (3.4 s,
4.0 s). The same runs vary by a quarter between runs: `signoff run --only
lock,design,bench -j 5` on that clone, one level at a time with nothing
else running, took 43.4 s and 44.7 s, and sign-off noted both over 40 s; in
CI's run on `43d0441` the top took 41.1 s and the partition 35.0 s, and
before the runs were shortened, on `86af2ef`, 45 s and 43 s. The top's
mutant draw on the patched RTL caught 27 of 30 and 18
of 20 (survivors 7, 16, 22, 98 and 110), the partition's 29 of 30 and 19 of
20 (survivors 9 and 95).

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
