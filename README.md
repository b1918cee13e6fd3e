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

**Release 1.0.** Both levels are signed off: `signoff run --release`
passes (`SIGNOFF PASS`) at the partition and then at the top, with
`signoff/pending` empty, on the layouts that `make signoff` builds from a
clean checkout at full size: 37,520 logic cells a partition and 16,807 at
the top, 22 memories, a die of 3,087.84 x 2,204.16 um. The figures below
come from that release run, whose commit and times are in
`runs/release.rst` (tag `v1.0`), and from the project's own checks on the
same layouts.

| target | limit | measured | run |
| --- | --- | --- | --- |
| throughput per branch | at least 30.72 MSPS | 31.0 MSPS | testbench `test=capacity` (`bench_branch_msps`) |
| receive in to out | at most 20 clk_rx | at most 20, checked on every sample | every testbench run |
| restart to correction | within 272 receive samples | 265 at D = 252, L = 10 | testbench `test=stop_pin`, `test=stop_gradient` |
| transmit pin to subtractor at D = 0 | at most 48 clk_core | 29 (estimate in the correction FIFO) | `make latency` |
| port opening after a reset | as the interface manual gives | in its window at every release | testbench `test=reset` |
| setup and hold, every mode and corner | not negative | partition +0.303 / +0.078 ns, top +0.590 / +0.092 ns (setup slow, hold fast) | whole sign-off, `runs/signoff.rst` |
| flat timing across the hierarchy | not negative | setup +0.231 ns (func, slow), hold +0.071 ns (fast) | `make check-hierarchy` |
| clk_core insertion, skew | 5.1 ns; 0.6 ns in a level, 0.8 ns top to partition | 2.75 to 3.21 ns; 0.38 ns, 0.46 ns | `make check-clocks` |
| clk_tx, clk_rx insertion | 2.7 ns | 1.14 ns, 1.12 ns | `make check-clocks` |
| recovery and removal | met on every reset release | met at slow, typical and fast; least 1.219 ns and 0.294 ns | `make check-resets` |
| static IR drop | 2% top, 1% partition | 0.35%, 0.11% | whole sign-off (`ir`) |
| utilization, finished layout | 62% partition, 64% top logic | 61.7%, 64.0% | `make check-floorplan FLOORPLAN_STAGE=6_final` |
| plain channels outside the cross | at most 40 um | 11.76 um | `make check-channels` |
| scan shift | every chain | 4 chains of 831 flops a partition, 23 at the top, all shifted | `make scan-shift` |
| outline | under 7 mm2, 1.4:1; die at most 6,840,000 um2 | 3,087.84 x 2,204.16 um, 6,806,093 um2, 1.40:1 | whole sign-off (`goals`), `flow/floorplan/outline.json` |
| cells | 37,520 a partition, 16,807 top (specification, section Sizing) | 37,520 a partition, 16,807 top (logic cells) | whole sign-off (`size`), `runs/synthesis.rst` |
| DRC, LVS, antennas | clean | clean at both levels | whole sign-off |
| coverage | 90% of lines and branches | 100% and 100% at both levels | whole sign-off (`coverage`) |
| mutants | 85% of all, 70% of control | partition 28 of 30 and 20 of 20, top 30 of 30 and 17 of 20 | whole sign-off (`mutants`) |
| power, typical corner, workload | | partition 40.2 mW, block 194.8 mW (estimate) | whole sign-off (`power`) |

The make targets of the own checks read the finished layouts with
`FLOW_LAST_STAGE=6_final` in the environment.

### Closed and open

Closed at this release: every target above, the outline that the
utilization targets give (`runs/outline.rst`), the test pins on the north
edge, and the hand-off views of both levels.

Open, and listed with their reasons:

* No metal or active fill is drawn, so the kit's density check, which a
  block's sign-off does not run, finds every metal layer and Activ under
  its minimum. A tiled fill kept 0.45 um from every wire did not reach the
  minimum on Metal1, Metal2, Metal3 and Metal5 and is not in the flow. The
  integration notes give the figures and what the chip's fill step must do
  (`doc/integration.rst`, section Fill and density).
* Five mutants survive: two of the partition's draw, proven equivalent to
  the design, and three of the top's control draw, each analysed as
  unobservable at the ports (`runs/signoff.rst`, section Surviving
  mutants).
* The integration notes and the specification list what the runs leave
  out: capture in scan, timing with the chip's fill, two clocks held
  through one reset, and the timing difference to the PDK's newer cell
  Liberty.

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
`make check-views` checks the views (files, clock paths, GDS and abstract
against the netlist, the netlist and each SDC read back, and slack under the
hand-off SDC against the project's constraints at the slow corner). It also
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

The RTL is frozen at commit `38f205b`, which made the last change (the tap
tables hold fetches while a branch's stop gate closes). The die outline is
the one that the utilization targets give, derived in the specification
(section Floorplan), and is frozen with it. A later RTL change needs a
reason from a report, a review or a failing test, named in its commit.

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
(about 21 minutes on this machine). It checks that the generated cases are
current, runs `signoff run --only lock,design,bench,coverage,mutants` at
both levels, synthesizes both levels and takes them through placement,
clock trees, routing, the last repair, fill, GDS and the hand-off views at
full size, the partition first. It then holds the placed and the finished
layouts to legality, macro placement, supplies and slack, fails on a router
marker or a net without wires, checks the floorplan, pin edges, feed points
and scan targets and utilization on the finished layouts, shifts a pattern
through every scan chain, proves both final netlists equal to the RTL,
checks the hand-off views, measures the transmit-to-subtractor latency and
the plain channels, runs a four-state reset simulation in which no control
output may be unknown after reset, and runs `signoff run --early` on both
placed databases. Each own check is also run once on a bad input, where it
must fail. Items that are known to miss stand in `signoff/pending` with
their figures.

`make signoff` rebuilds every level from a clean checkout to GDS and views,
runs the own checks on the finished layouts (flat timing in every mode at
the slow and fast corners, clock insertion and skew, reset release,
channels, utilization, scan shift, equivalence, latency, the views) and
then `signoff run --release` at each level, the partition first. It is not
part of CI; its last run is recorded in `runs/release.rst`.
`make integration-tables` writes the generated tables of the integration
notes from the finished top (about 20 minutes, most of it the kit's density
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
