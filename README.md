# Nzega-PIMC

Nzega-PIMC is the passive intermodulation canceller of an FDD 4T4R radio
ASIC. The top level `pimc` turns each of the four transmit streams into the
odd-order basis terms x|x|^2 to x|x|^6, and four copies of the hardened
receive-branch partition `pimc_branch` delay, interpolate and filter those
terms, subtract the estimate from their receive samples and adapt delay and
coefficients by block LMS. Each branch clock can be stopped and restarted on
its own. The design is implemented in IHP SG13G2 at 155 MHz with 22 SRAMs.

<img src="runs/pimc_placed.png" width="480" alt="pimc placed: four partitions at the corners, top logic and tap tables in the central cross">

**Status: not signed off.** Both levels are placed at full size on the
designed floorplan. The clock trees, routing, GDS and the whole sign-off run
are not done yet, so most targets below are still unmeasured. The figures
come from commit `3a85beb` and the runs named in the table.

| target | limit | measured | run |
| --- | --- | --- | --- |
| throughput per branch | at least 30.72 MSPS | 31.0 MSPS | testbench `test=capacity` (`bench_branch_msps`) |
| receive in to out | at most 20 clk_rx | at most 20, checked on every sample | every testbench run |
| restart to correction | within 272 receive samples | 265 at D = 252, L = 10 | testbench `test=stop_pin`, `test=stop_gradient` |
| transmit pin to subtractor at D = 0 | at most 48 clk_core | not measured by a committed test | |
| setup, slow corner, after placement | within 5% of the period (-0.32 ns) | partition +0.188 ns, top +0.268 ns | `make place`, `runs/placement.rst` |
| utilization after placement | 62% partition, 64% top logic | 60.4%, 54.9% | `make check-floorplan` |
| outline | under 7 mm2, 1.4:1 | 3,104.64 x 2,217.60 um, 6.88 mm2, 1.40:1 | `flow/floorplan/outline.json` |
| cells | about 26,000 a partition, 24,000 top | 37,159 a partition, 16,759 top (logic cells) | `runs/synthesis.rst` |
| clk_core insertion, skew | 5.1 ns; 0.6 ns in a domain, 0.8 ns top to partition | not built yet | |
| clk_tx, clk_rx insertion | 2.7 ns | not built yet | |
| recovery and removal | met on every reset release | not timed with a clock tree yet | |
| static IR drop | 2% top, 1% partition | not analysed yet | |
| setup and hold in every mode, DRC, LVS | sign-off | not run yet | |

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

`.ci/run` installs the Python packages that the model imports and runs it.
It checks that the generated cases are current, runs `signoff run --only
lock,design,bench,mutants` at both levels, synthesizes and places both
levels at full size, holds the placed levels to the floorplan and scan
targets and to legality, macro placement, supplies and slack, proves both
placed netlists equal to the RTL, runs a four-state reset simulation in
which no control output may be unknown after reset, measures the plain channels (each check
also on a bad input, where it must fail), and runs `signoff run --early` on
both placed databases. Items that are known to miss stand in
`signoff/pending` with their figures.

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

The main targets are `make synth`, `make place`, `make views`,
`make check-floorplan` and `make check-stages`. `build/` holds every result
and is not committed.
