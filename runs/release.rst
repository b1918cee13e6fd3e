Releases
========

Release 1.4
-----------

Release 1.4 adds the reset runs of the specification's section Reset runs
and the block's first functional ECO, which mends the soft reset request
that the top kept in the restart of a soft reset (``runs/eco.rst``). The
partition and ``rtl/`` are those of release 1.3.

``make signoff`` was started at 08:29 on a clean clone of ``0a58633`` and
stopped at 09:46, when the ECO's whole sign-off of the top, run from the
ECO's own folder, failed ``electrical``: six state flops drove 9 or 10 loads
against the limit of 8 after the ECO's cells were added. The stage now
buffers those loads (``runs/eco.rst``).

It was started again at 09:47 on a clean clone of ``d6e5167``, with an empty
``build/``. Release 1.3's levels were built to GDS and views, and their own
checks that need no testbench passed. Both final DEFs of release 1.3 came
out as before. The ECO stage then added its 34 cells, and its own checks,
the views, the Liberty comparison, the branch clock checks and the
random-start runs on the patched RTL and the ECO's netlists passed:

.. code-block:: text

   eco: 34 logic cells added, 18 fill cells added, 34 fill cells removed, 0 cells of the start moved, 95 nets routed anew or changed
   check_stage: pimc route: PASS (0 failures)     (the ECO's layout: setup 0.423, hold 0.086 ns)
   flat timing: PASS                              (func slow setup +0.331, fast hold +0.099 ns)
   clocks: PASS                                   (clk_core 2.689 to 3.227 ns, skew 0.456 / 0.428 / 0.538 ns)
   Verdict: EQUIVALENT (exit 0)                   (the ECO's top against the patched RTL)
   branch clocks: PASS                            (the ECO's netlists, the patched RTL, its synthesized netlists)
   scan shift: PASS: pimc, 23 chains, 16562 flops, no partition reset
   check_views: pimc: PASS (0 failures, 0 not run)
   liberty compare: PASS
   reset random: PASS, 28 runs from 4 seeds

``signoff run --release`` on ``signoff/pimc_branch_eco.toml`` passed every
check but one. Mutants caught 29 of 30 and 19 of 20 (survivors 9 and 95, as
at release 1.3), coverage was 100% of lines and branches, and ``frozen``
found no change against release 1.3's netlist.

.. code-block:: text

   FAIL  gatesim      0 of 24 items passed, 467 s
         fail synth/test=workload: fails from seed3: BENCH FAIL, after: ERROR workload: output on branch 0 while no stream runs at 8217, script step 2

Every run failed from the third random start only, at 8.217 ns, the first
``clk_rx`` edge. The output register of ``rx_out_valid`` started at 1, and
its reset, whose synchronizer output also started low, gave it no falling
edge, so it cleared only at that edge, where the testbench sampled its old
value. The testbench's new variables had moved the random values that the
start gives each register; the same check passed from the same seed at
release 1.3. The testbench now judges the receive port from the first
``clk_rx`` edge after the one that follows the power-on reset, as sign-off
asks (no output judged before reset has acted). The run was stopped at
11:11, before the top's sign-off.

With that change, ``signoff run --only lock,design,bench,gatesim`` on the
working build passed at both levels with the ECO's configurations, the two
runs side by side, on the ECO's layout built again in the working build
(its DEF equal to the release run's):

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 362 s      (signoff/pimc_branch_eco.toml)
   PASS  gatesim      24 of 24 items passed, 159 s      (signoff/pimc_eco.toml)

Two survivors of the top's mutant draw on the patched RTL (7 and 90) were
then taken up: mutant 90 is now caught by ``test=softreset``, and mutant 7
was analysed as unreachable from the ports (specification, section
Surviving mutants). Five runs were shortened to keep sign-off's bench near
its 40 s, with every check kept. Both levels' ``signoff run --only
lock,design,bench,gatesim`` passed on the working build with that testbench
before the run.

``make signoff`` was started for the third time at 13:30:58 on a clean clone
of ``5cf9e1c``, with an empty ``build/``, and ended with exit 0 at 14:42:20,
71 minutes later, with the checkout unchanged. The final DEFs of both
levels of release 1.3 and of the ECO's top came out identical to those of
the working build and of the run before. The own checks gave:

.. code-block:: text

   eco: 34 logic cells added, 18 fill cells added, 34 fill cells removed, 0 cells of the start moved, 95 nets routed anew or changed
   check_stage: pimc route: PASS (0 failures)     (the ECO's layout: setup 0.423, hold 0.086 ns)
   flat timing: PASS                              (func slow setup +0.331, fast hold +0.099 ns, gates +1.690 / +0.358 ns)
   clocks: PASS                                   (clk_core 2.689 to 3.227 ns, skew 0.456 / 0.428 / 0.538 ns)
   resets: PASS
   channels: PASS                                 (13.02 um)
   Verdict: EQUIVALENT (exit 0)                   (each level's final netlist, and the ECO's top against the patched RTL)
   Verdict: EQUIVALENT (exit 0)                   (each level's RTL against release 1.0's, mode strict)
   latency: PASS, worst 29 clk_core over 1004 samples, bound 48
   scan shift: PASS: pimc, 23 chains, 16562 flops, no partition reset   (release 1.3's top and the ECO's)
   check_views: pimc_branch: PASS (0 failures, 0 not run)
   check_views: pimc: PASS (0 failures, 0 not run)               (release 1.3's top and the ECO's)
   liberty compare: PASS
   branch clocks: PASS                            (the patched RTL, its synthesized netlists, the ECO's netlists)
   reset random: PASS, 28 runs from 4 seeds

``signoff run --release`` then passed at both levels on the ECO's
configurations:

.. code-block:: text

   SIGNOFF PASS pimc_branch: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS pimc: 32 passed; not applicable: rebuilt, faults
   figures: ... power_mw=28.324 setup_slack_ns=0.41459 hold_slack_ns=0.074663 ...   (pimc_branch)
   figures: ... synth_cells=15452 die_area_um2=6.558e+06 power_mw=141.23 setup_slack_ns=0.60569 hold_slack_ns=0.10041 ...   (pimc)

``tb/pending`` was empty. Both ``record`` checks passed against the figures
of release 1.3 (16 of 16 items each), and the goals held, the ECO's own
(34 cells added, none removed, resized or moved) included, with 100 nets
rerouted as sign-off counts them. ``frozen`` found no change of the
partition's ports, netlist and clock tree against release 1.3, nor of the
top's ports, pins, pin order, outline, placement, clock tree and top metal
layers against release 1.3's database. The partition's bench took 49 s and the top's 92 s of sign-off's
time beside its other checks, and neither noted its runs over 40 s.
Coverage was 100% of lines and branches at both levels. Mutants: partition
29 of 30 and 19 of 20 (survivors 9 and 95), top 27 of 30 and 18 of 20
(survivors 7, 16 and 22, and 98 and 110 of the control draw). IR drop was
0.105% and 0.281%, DRC and LVS clean. The figures were then written with
``--record`` in whole runs of their own on the same build (``32f4d64``),
which are not release runs and so also ran the kit's extra DRC rules: SIGNOFF
PASS at both levels (30 and 31 checks), DRC clean with those rules in 1,488 s
and 1,632 s. The top's setup moved from +0.608 ns at release 1.3 to +0.606 ns
and its power from 141.224 to 141.226 mW; the partition's figures did not
change.

Release 1.3
-----------

Release 1.3 keeps the outline of release 1.2.1 and the RTL of release 1.1.
It adds the branch clock checks at the partitions' clock pins, drives the
register port half a ``clk_reg`` period from its edge, lands a second soft
reset request inside the first, signs the partition's timing views in every
stage of the top (*Reproducible builds*) and balances the top's gated banks
(*Clock trees*, section Release 1.3).

Both levels' whole sign-off ran first with ``--record`` on the working
build: the partition whole (SIGNOFF PASS, 29 checks) and again with the
testbench's last change for its function checks, power and goals
(``--only``), then the top whole (SIGNOFF PASS, 30 checks). ``make signoff``
was then started at 04:02 on a clean clone of commit ``48a1dea``, with an
empty ``build/``, beside a CI run of the same commit. It synthesized both
levels, took them to GDS and hand-off views and ran the own checks on the
finished layouts. Both final DEFs came out identical to those of the
working build that the record was taken from.

.. code-block:: text

   check_stage: pimc_branch route: PASS (0 failures)
   check_stage: pimc route: PASS (0 failures)
   check_floorplan: pimc_branch: PASS (0 failures)
   check_floorplan: pimc: PASS (0 failures)
   scan shift: PASS: pimc_branch, 4 chains, 3324 flops, no partition reset
   scan shift: PASS: pimc, 23 chains, 16562 flops, no partition reset
   flat timing: PASS
   clocks: PASS
   resets: PASS
   channels: PASS
   Verdict: EQUIVALENT (exit 0)   (each level's final netlist against its RTL)
   Verdict: EQUIVALENT (exit 0)   (each level's RTL against release 1.0's, mode strict)
   latency: PASS, worst 29 clk_core over 1004 samples, bound 48
   branch clocks: PASS            (the RTL, then the synthesized netlists in three sets)
   check_views: pimc_branch: PASS (0 failures, 0 not run)
   check_views: pimc: PASS (0 failures, 0 not run)
   liberty compare: PASS

The flat timing gave setup +0.331 ns (func, slow) and hold +0.099 ns (fast),
the gates' enables +1.691 ns and +0.358 ns, and ``clk_core`` 2.688 to
3.226 ns with skew 0.456 ns in the top, 0.428 ns in a partition and 0.538 ns
between them. Recovery and removal held at every corner, the least being
1.508 ns and 0.279 ns.

``signoff run --release`` then ran on the partition and on the top. The
run ended at 05:27, 85 minutes after its start, and left the checkout
unchanged, the layout pictures and the Liberty table included.

.. code-block:: text

   SIGNOFF PASS pimc_branch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pimc: 31 passed; not applicable: frozen, rebuilt, faults
   figures: ... die_area_um2=1.4121e+06 ... power_mw=28.324 ... setup_slack_ns=0.41459 hold_slack_ns=0.074663 ...   (pimc_branch)
   figures: ... die_area_um2=6.558e+06 ... power_mw=141.22 ... setup_slack_ns=0.60801 hold_slack_ns=0.10041 ...   (pimc)

``tb/pending`` was empty. Both ``record`` checks passed against the figures
that ``--record`` had written from the working build, and the goals held:
power at most 30.0 and 150.0 mW, and the top's die at most 6,560,000 um2
besides the locked 6,840,000 um2. Sign-off's mutant check still counts top
mutant 16, which only the branch clock checks catch, and top mutant 107,
which no run catches (specification, section Surviving mutants).

CI (``make ci``, 30 steps at that commit) passed on a clean clone of the
same commit in 1,234 s beside the run. Two own checks were added after the
run's commit: the branch clock checks on the finished layouts' netlists
(``make branch-clocks-layout``) and on a netlist with branch 2's stop gate
held open (``make branch-clocks-bad``). Both ran on the working build, whose
layouts are those of the run, and in CI on a clean clone of ``07dec06``
(32 steps, 1,220 s, also beside the run).

Release 1.2.1
-------------

Release 1.2.1 takes the outline with four-row memory channels and the die
step nearest the top's target, and repeats the last repair on the routed
layout until it is clean (*Closure at the derived outline*, section Release
1.2.1). The RTL is that of release 1.1.

``make signoff`` was started on a clean clone of commit ``7e92df9`` at
21:33, beside a CI run of the same commit. It built both levels, wrote the
views, pictures and final reports, and passed every own check: the stage
and floorplan checks (61.2% and 65.1%), scan shift through all chains,
flat timing, clocks, resets, channels, the four equivalence proofs,
latency (29 ``clk_core``), the views and the Liberty revision check. The
partition's final DEF was identical to the working build's, but the top's
was not: the working build's top had been built over an earlier top's
folder, and the record of its sign-off came from that layout. Since the
top's ``record`` check could not pass, the run was stopped at 22:42, during
the partition's sign-off, and no release verdict was reached. The top was
then built again in a clean folder, identical to the clone's, and its whole
sign-off was run again with ``--record`` (section Whole sign-off below).
CI (``make ci``, 28 steps) passed on the same commit in 59 minutes.

The whole sign-off runs with ``--record`` on the working build, the
partition's layout identical to the clone's and the top built clean, gave:

.. code-block:: text

   SIGNOFF PASS pimc_branch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS pimc: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: ... die_area_um2=1.4121e+06 ... power_mw=28.323 ... setup_slack_ns=0.41459 hold_slack_ns=0.074663 ...   (pimc_branch)
   figures: ... die_area_um2=6.558e+06 ... power_mw=141.01 ... setup_slack_ns=0.64513 hold_slack_ns=0.10304 ...   (pimc)

The goals held: power at most 30.0 and 150.0 mW, and the top's die at most
6,560,000 um2 besides the locked 6,840,000 um2. No release run of 1.2.1 was
made. Release 1.3 carries its outline, and its release run below signs it
off.

Release 1.2
-----------

Release 1.2 takes the outline derived from the gated netlists and repairs
the layouts against the PDK's cell Liberty (*Closure at the derived
outline*, section Release 1.2, and *Timing with the PDK's cell Liberty*);
the RTL is that of release 1.1. Its figures come from ``make signoff`` run
on a clean clone of commit ``99d06cc``, in a folder of its own with an empty
``build/``, on 15 cores. The commits after it change the README and the
integration notes and add this record, nothing that the run reads. The run
synthesized both levels, took them to GDS and hand-off views, ran the own
checks on the finished layouts, the equivalence with release 1.0's RTL and
the Liberty revision check among them, and then ``signoff run --release``
on the partition and on the top, in 74 minutes (15:33 to 16:47), beside a
CI run of the same commit and the integration notes' density check on the
working build. Both levels' final DEF came out identical to those of the
working build, and the run left the checkout unchanged, the layout pictures
and the Liberty table included.

.. code-block:: text

   SIGNOFF PASS pimc_branch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pimc: 31 passed; not applicable: frozen, rebuilt, faults

``tb/pending`` was empty. Both ``record`` checks passed against the figures
that ``--record`` had written from the working build
(``runs/signoff.csv``), and the goals held: power at most 30.0 and
150.0 mW, and the top's die at most 6,670,000 um2 besides the locked
6,840,000 um2:

.. code-block:: text

   figures: ... die_area_um2=1.4317e+06 ... power_mw=28.208 ... setup_slack_ns=0.43579 hold_slack_ns=0.092824 ...   (pimc_branch)
   figures: ... die_area_um2=6.6602e+06 ... power_mw=140.22 ... setup_slack_ns=0.81027 hold_slack_ns=0.10477 ...   (pimc)

The own checks of the run:

.. code-block:: text

   check_stage: pimc_branch route: PASS (0 failures)
   check_stage: pimc route: PASS (0 failures)
   check_floorplan: pimc_branch: PASS (0 failures)
   check_floorplan: pimc: PASS (0 failures)
   scan shift: PASS: pimc_branch, 4 chains, 3324 flops, no partition reset
   scan shift: PASS: pimc, 23 chains, 16562 flops, no partition reset
   flat timing: PASS
   clocks: PASS
   resets: PASS
   channels: PASS
   Verdict: EQUIVALENT (exit 0)   (each level's final netlist against its RTL)
   Verdict: EQUIVALENT (exit 0)   (each level's RTL against release 1.0's, mode strict)
   latency: PASS, worst 29 clk_core over 1004 samples, bound 48
   check_views: pimc_branch: PASS (0 failures, 0 not run)
   check_views: pimc: PASS (0 failures, 0 not run)
   liberty compare: PASS

``check_floorplan`` now judges a finished layout's utilization on both
sides of its band: 63.0% in the partition and 64.4% in the top logic. CI
(``make ci``, 28 steps) passed on a clean clone of the same commit in 55
minutes beside the run.

Release 1.1
-----------

Release 1.1 adds clock gates on the register banks (*Power recovery by
clock gating*). Its figures come from ``make signoff`` run on a clean clone
of commit ``cbddc8c``, in a folder of its own with an empty ``build/``, on
15 cores. The commits after it change the integration notes and the README
and add this record, nothing that the run reads. The run synthesized both
levels, took them to GDS and hand-off views, ran the own checks on the
finished layouts, the equivalence with release 1.0's RTL among them, and
then ``signoff run --release`` on the partition and on the top, in 57
minutes (09:02 to 09:59), beside the integration notes' density check on
the working build. Both levels' final DEF came out identical to those of
the working build, and the run left the checkout unchanged, the layout
pictures included.

.. code-block:: text

   SIGNOFF PASS pimc_branch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pimc: 31 passed; not applicable: frozen, rebuilt, faults

``tb/pending`` was empty. Both ``record`` checks passed against the figures
that ``--record`` had written from the working build
(``runs/signoff.csv``), and both power goals held:

.. code-block:: text

   figures: ... power_mw=28.148 ... setup_slack_ns=0.2838 hold_slack_ns=0.041658 ...   (pimc_branch)
   figures: ... power_mw=140.11 ... setup_slack_ns=0.87781 hold_slack_ns=0.11418 ...   (pimc)

The own checks of the run:

.. code-block:: text

   check_stage: pimc_branch route: PASS (0 failures)
   check_stage: pimc route: PASS (0 failures)
   check_floorplan: pimc_branch: PASS (0 failures)
   check_floorplan: pimc: PASS (0 failures)
   scan shift: PASS: pimc_branch, 4 chains, 3324 flops, no partition reset
   scan shift: PASS: pimc, 23 chains, 16562 flops, no partition reset
   flat timing: PASS
   clocks: PASS
   resets: PASS
   channels: PASS
   Verdict: EQUIVALENT (exit 0)   (each level's final netlist against its RTL)
   Verdict: EQUIVALENT (exit 0)   (each level's RTL against release 1.0's, mode strict)
   latency: PASS, worst 29 clk_core over 1004 samples, bound 48
   check_views: pimc_branch: PASS (0 failures, 0 not run)
   check_views: pimc: PASS (0 failures, 0 not run)

``check_floorplan`` judges the utilization only against its upper bound;
the top logic's 60.8%, under the band of this release, is listed in the
README.

Release 1.0
-----------

Release 1.0 is commit ``215110c``, which adds this record to ``bf866d9``.
Its figures come from ``make signoff`` run on a clean clone of commit
``bf866d9``, in a folder of its own with an empty ``build/``, on 15 cores.
The commit that adds this record changes nothing else. The run synthesized
both levels, took them to GDS and hand-off views, ran the own checks on the
finished layouts and then ``signoff run --release`` on the partition and on
the top, in 25 minutes (02:38 to 03:04). The layouts came out identical to
those of the working build and of an earlier release attempt (same DEF at
both levels).

That attempt, on commit ``610acf4``, passed the partition but was stopped
by hand in the top's step, because ``runs/signoff.csv`` still held the top's
figures of the previous outline, with which the ``record`` check compares.
The top's figures were then recorded by ``signoff run signoff/pimc.toml
--only bench,size,placement,routing,power,slack,constrained,exceptions,levels
--record`` on that build (commit ``53866de``), and its top step, run again
alone, passed in 9 minutes.

Verdicts
~~~~~~~~

.. code-block:: text

   SIGNOFF PASS pimc_branch: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS pimc: 31 passed; not applicable: frozen, rebuilt, faults

Own checks
~~~~~~~~~~

The summary lines of the own checks of ``make signoff`` on the finished
layouts:

.. code-block:: text

   check_stage: pimc_branch route: PASS (0 failures)
   check_stage: pimc route: PASS (0 failures)
   check_floorplan: pimc_branch: PASS (0 failures)
   check_floorplan: pimc: PASS (0 failures)
   power sources: PASS 72 straps fed at both ends
   scan shift: PASS: pimc_branch, 4 chains, 3324 flops, no partition reset
   scan shift: PASS: pimc, 23 chains, 16562 flops, no partition reset
   flat timing: PASS
   clocks: PASS
   resets: PASS
   channels: 4 partitions, widest plain channel 11.76 um, limit 40.00 um
   channels: PASS
   Verdict: EQUIVALENT (exit 0)   (pimc_branch, final netlist against the RTL)
   Verdict: EQUIVALENT (exit 0)   (pimc, final netlist against the RTL)
   latency: PASS, worst 29 clk_core over 1004 samples, bound 48
   check_views: pimc_branch: PASS (0 failures, 0 not run)
   check_views: pimc: PASS (0 failures, 0 not run)

``make integration-tables``, which is not part of ``make signoff``, was run
on the working build of the same layouts for the tables of the integration
notes. CI (``make ci``) passed on commit ``bf866d9`` in 21 minutes.

Figures against the record
~~~~~~~~~~~~~~~~~~~~~~~~~~

======================  ==================  ============  ============  ========
level                   figure              record        release       change
======================  ==================  ============  ============  ========
``pimc_branch``         bench_branch_msps   31            31            0.00%
``pimc_branch``         cell_area_um2       603428        603428        0.00%
``pimc_branch``         core_area_um2       1.43557e+06   1.43557e+06   0.00%
``pimc_branch``         die_area_um2        1.45975e+06   1.45975e+06   0.00%
``pimc_branch``         excepted_endpoints  1300          1300          0.00%
``pimc_branch``         exceptions          8             8             0.00%
``pimc_branch``         hold_slack_ns       0.078304      0.078304      0.00%
``pimc_branch``         max_delays_ns       26.451        26.451        0.00%
``pimc_branch``         period_ns           6.451         6.451         0.00%
``pimc_branch``         power_mw            40.1553       40.1553       0.00%
``pimc_branch``         setup_slack_ns      0.303402      0.303402      0.00%
``pimc_branch``         synth_cells         38304         38304         0.00%
``pimc_branch``         timed_endpoints     15255         15255         0.00%
``pimc_branch``         wire_length_um      2.30332e+06   2.30332e+06   0.00%
``pimc``                bench_branch_msps   31            31            0.00%
``pimc``                cell_area_um2       410626        410626        0.00%
``pimc``                core_area_um2       6.69079e+06   6.69079e+06   0.00%
``pimc``                die_area_um2        6.80609e+06   6.80609e+06   0.00%
``pimc``                excepted_endpoints  2722          2722          0.00%
``pimc``                exceptions          10            10            0.00%
``pimc``                hold_slack_ns       0.092222      0.092222      0.00%
``pimc``                max_delays_ns       26.451        26.451        0.00%
``pimc``                period_ns           6.451         6.451         0.00%
``pimc``                power_mw            194.845       194.845       0.00%
``pimc``                setup_slack_ns      0.589934      0.589934      0.00%
``pimc``                synth_cells         17495         17495         0.00%
``pimc``                timed_endpoints     17922         17922         0.00%
``pimc``                wire_length_um      1.7263e+06    1.7263e+06    0.00%
======================  ==================  ============  ============  ========

Not run in this release: fill and the kit's density check as a gate (no
fill is drawn; *Sign-off*, section Layout), capture in scan, and timing of
the hand-off views at the typical and fast corners.
