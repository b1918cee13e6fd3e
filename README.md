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

**Status: signed off.** `signoff run` passes whole (`SIGNOFF PASS`) at both
levels, the partition first, on the layouts that `make gds views` builds at
full size: 37,520 logic cells a partition and 16,807 at the top, 22
memories, a die of 3,104.64 x 2,217.60 um. The figures below come from those
runs (`runs/signoff.rst`) and from the project's own checks on the same
layouts; `signoff/pending` is empty.

| target | limit | measured | run |
| --- | --- | --- | --- |
| throughput per branch | at least 30.72 MSPS | 31.0 MSPS | testbench `test=capacity` (`bench_branch_msps`) |
| receive in to out | at most 20 clk_rx | at most 20, checked on every sample | every testbench run |
| restart to correction | within 272 receive samples | 265 at D = 252, L = 10 | testbench `test=stop_pin`, `test=stop_gradient` |
| transmit pin to subtractor at D = 0 | at most 48 clk_core | 29 (estimate in the correction FIFO) | `make latency` |
| setup and hold, every mode and corner | not negative | partition +0.297 / +0.060 ns, top +0.568 / +0.087 ns (setup slow, hold fast) | whole sign-off, `runs/signoff.rst` |
| flat timing across the hierarchy | not negative | setup +0.231 ns (func, slow), hold +0.091 ns (fast) | `make check-hierarchy FLOW_LAST_STAGE=6_final` |
| clk_core insertion, skew | 5.1 ns; 0.6 ns in a level, 0.8 ns top to partition | 2.72 to 3.21 ns; 0.36 ns, 0.48 ns | `make check-clocks FLOW_LAST_STAGE=6_final` |
| clk_tx, clk_rx insertion | 2.7 ns | 0.88 ns, 0.96 ns | `make check-clocks FLOW_LAST_STAGE=6_final` |
| recovery and removal | met on every reset release | met at slow, typical and fast; least 1.764 ns and 0.286 ns | `make check-resets FLOW_LAST_STAGE=6_final` |
| static IR drop | 2% top, 1% partition | 0.28%, 0.10% | whole sign-off (`ir`) |
| utilization, finished layout | 62% partition, 64% top logic | 61.4%, 57.5% | `make check-floorplan FLOORPLAN_STAGE=6_final` |
| plain channels outside the cross | at most 40 um | 11.34 um | `make check-channels FLOW_LAST_STAGE=6_final` |
| scan shift | every chain | 4 chains of 831 flops a partition, 23 at the top, all shifted | `make scan-shift` |
| outline | under 7 mm2, 1.4:1 | 3,104.64 x 2,217.60 um, 6.88 mm2, 1.40:1 | `flow/floorplan/outline.json` |
| cells | about 26,000 a partition, 24,000 top | 37,520 a partition, 16,807 top (logic cells) | whole sign-off (`size`), `runs/synthesis.rst` |
| DRC, LVS, antennas | clean | clean at both levels | whole sign-off |
| coverage | 90% of lines and branches | 100% and 100% at both levels | whole sign-off (`coverage`) |
| power, typical corner, workload | | partition 40.1 mW, chip 193.3 mW | whole sign-off (`power`) |

Not done: no metal or active fill is drawn, so the kit's density deck,
which a block's sign-off does not run, finds every metal layer and Activ
under its minimum. A tiled fill kept 0.45 um from every wire did not reach
the minimum on Metal1, Metal2, Metal3 and Metal5, and is not in the flow
(`runs/signoff.rst`, section Layout).

The cell counts lie above the plan's, because the kit has no full adder;
`runs/synthesis.rst` gives the count by unit. Four mutants of the top's
draw are not caught by the testbench; `runs/signoff.rst` lists them.

## RTL freeze

The RTL is frozen at commit `38f205b`, which made the last change (the tap
tables hold fetches while a branch's stop gate closes). The die outline is
the one that the utilization targets give, derived in the specification
(section Floorplan), and is frozen with it. A later RTL change needs a
reason from a report, a review or a failing test, named in its commit.

`NTERMS`, the number of basis terms per branch, is 3. At 4 a partition
synthesized to 43,971 cells against 37,159 at 3, and 3 is the nearer to the
planned size; the 22 memories hold at both values (`runs/synthesis.rst`).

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
(about 20 minutes on this machine). It checks that the generated cases are current, runs
`signoff run --only lock,design,bench,coverage,mutants` at both levels,
synthesizes both levels and takes them through placement, clock trees,
routing, the last repair, fill and GDS at full size, the partition first.
It then holds the placed and the finished layouts to legality, macro
placement, supplies and slack, fails on a router marker or a net without
wires, checks the floorplan and scan targets and utilization on the
finished layouts, shifts a pattern through every scan chain, proves both
final netlists equal to the RTL, measures the transmit-to-subtractor
latency and the plain channels, runs a four-state reset simulation in which
no control output may be unknown after reset, and runs `signoff run
--early` on both placed databases. Each own check is also run once on a bad
input, where it must fail. Items that are known to miss stand in
`signoff/pending` with their figures.

`make signoff` rebuilds every level from a clean checkout to GDS, runs the
own checks on the finished layouts (flat timing in every mode at the slow
and fast corners, clock insertion and skew, reset release, channels,
utilization, scan shift, equivalence) and then `signoff run` whole at each
level, the partition first. From a clean checkout it took 36 minutes on
15 cores and ended in `SIGNOFF PASS` at both levels. It is not part of CI.

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | the specification (`plan.rst`), the interface (`interface.rst`), the design review table |
| `rtl/` | SystemVerilog: `common/` wrappers and package, `top/`, `branch/` |
| `model/` | the bit-exact reference model and the case generator |
| `tb/`, `tests/cases/` | the self-checking testbench and its generated cases |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan generator, flow settings and hook scripts, layout checks |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | run table, run records, layout pictures |
| `tools/` | everything that names a particular tool |

The main targets are `make synth`, `make place`, `make gds`, `make views`,
`make signoff`, `make check-routes` and `make check-hierarchy`. `build/` holds every result
and is not committed.
