Sign-off
========

This record is that of release 1.0. The sign-off of release 1.1, with its
clock-gated banks, is in *Power recovery by clock gating* and *Release 1.1*,
and that of release 1.2, at the outline of the gated netlists, in *Closure
at the derived outline*, section Release 1.2, and *Release 1.2*.

Both levels are signed off at the outline that the utilization targets
give (*Closure at the derived outline*) by the release run of ``make
signoff`` from a clean checkout (*Release 1.0*): ``signoff run --release``
of the partition (``signoff/pimc_branch.toml``), then of the top
(``signoff/pimc.toml``), which reads the partition's views and its passed
run. Both ended in ``SIGNOFF PASS`` with ``signoff/pending`` empty. The
figures they are compared with in ``runs/signoff.csv`` were written with
``--record``: the partition's by a whole run of the same layout, the top's
by a run of the checks that give the figures (``--only``), on the layout of
the release run.

.. code-block:: text

   SIGNOFF PASS pimc_branch: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS pimc: 31 passed; not applicable: frozen, rebuilt, faults

The kit's DRC deck is most of each run: the top's took 9 minutes on 15
cores in the release run. Its latch-up and maximal rule sets run flat on one
thread each, and in an earlier record run of the top, made alongside the
kit's density check and the stricter antenna deck on other layouts, they
took over an hour, so the decks are best run alone.

Timing
------

Each mode is timed at the slow corner with maximum RC, the typical corner
and the fast corner with minimum RC, on the extracted wires. The top is
timed with the partition's Liberty views; flat timing across both levels is
in *Flat timing and own checks* below.

===========================  ==============  ==============
slack (ns)                   ``pimc_branch`` ``pimc``
===========================  ==============  ==============
setup, func, slow            +0.303          +0.590
setup, func, typical         +1.364          +2.531
setup, func, fast            +1.764          +2.825
hold, func, slow             +0.303          +0.297
hold, func, typical          +0.158          +0.164
hold, func, fast             +0.078          +0.092
setup, shift, slow           +14.056         +3.909
hold, shift, fast            +0.078          +0.092
===========================  ==============  ==============

.. code-block:: text

   slack setup/func/slow_1p08V_125C : 0.3034 ns (at least 0), u_fir/coefficient_select[1]$_DFF_PN0_/Q to u_fir/g_tap[0].k1[27]$_DFF_P_/D  (pimc_branch)
   slack hold/func/fast_1p32V_m40C : 0.07831 ns (at least 0), u_snapshot/u_error/read_data[6]$_DFF_P_/Q to u_slope/accumulators[10]$_DFF_P_/SCD  (pimc_branch)
   slack setup/func/slow_1p08V_125C : 0.58993 ns (at least 0), u_basis_gen/i_pipe[5][2]$_DFF_P_/Q to u_basis_gen/g_term[1].i_low[19]$_DFF_P_/D  (pimc)
   slack hold/func/fast_1p32V_m40C : 0.092222 ns (at least 0), scan_in[18] to u_tap_tables/memory_wdata[3]$_DFF_P_/SCD  (pimc)

Recovery, removal and pulse width pass at every corner, as do slew,
capacitance and fanout:

.. code-block:: text

   electrical slew/func/slow_1p08V_125C : 0 pins over; worst u_snapshot/g_basis[1].u_sram/load_slew14842/A 0.5526 ns (at most 0.6)  (pimc_branch)
   electrical slew/func/slow_1p08V_125C : 0 pins over; worst rebuffer3521/A 0.5592 ns (at most 0.6)  (pimc)

Function and logic
------------------

.. code-block:: text

   coverage lines : 100 % (at least 90), 664 of 664 covered  (pimc_branch)
   coverage lines : 100 % (at least 90), 1210 of 1210 covered  (pimc)
   mutants all : 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent); see build/signoff/pimc_branch/mutants/mutants.csv  (pimc_branch)
   mutants control : 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)  (pimc_branch)
   mutants all : 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)  (pimc)
   mutants control : 85 % (at least 70), 17 of 20 caught (0 others proved equivalent, 1 set aside); see build/signoff/pimc/mutants/mutants.csv  (pimc)
   rtl registers : 2554 of 3324 registers' next states proved equal to the RTL  (pimc_branch)
   rtl random : 0 differences from the RTL in 64 random runs of 20000 cycles  (pimc_branch)

Branches are covered at 100% too, with one exclusion of two points in
``fir`` that only a fourth basis term reaches. The bench passes on the
synthesized and the final netlists from three random starts and from all
ones (``gatesim``). The RTL comparison of the partition is not a full
proof: 770 register next states rest on the random runs. Five mutants
survive, two of the partition's draw and three of the top's control draw;
section Surviving mutants lists them.

Layout
------

Routing, antennas, the kit's DRC deck and LVS pass at both levels, the
partition and the memories as checked black boxes at the top:

.. code-block:: text

   lvs top/pimc_branch : compared 95969 instances, 45155 nets and 384 ports  (pimc_branch)
   lvs top/pimc : compared 54358 instances, 24196 nets and 247 ports  (pimc)

The stricter copy of the kit's antenna deck, which does not count a driver
joined only through a higher metal, found no marker in the top's GDS with
the partitions inside (20 minutes).

Density is not part of the sign-off of a block, and no metal or active fill
is drawn. The kit's density check on the top's GDS at this outline (run for
the integration notes, ``make integration-tables``) finds every metal layer
and Activ under its minimum:

.. code-block:: text

   Activ 34.47%, Metal1 29.00%, Metal2 14.74%, Metal3 18.49%, Metal4 18.49%  (minimum 35%)
   Metal5 11.15%  (minimum 35%), TopMetal1 9.11%, TopMetal2 19.57%  (minimum 25%), GatPoly 21.18% (within)

At the previous outline a trial fill of rectangles in tiles (1 to 4.9 um
on Metal1 to Metal5, kept 0.45 um from every drawn wire and pin and 2 um
from the memories; 5 to 9.9 um on the top metals; Activ 1.5 um off every
cell) added no DRC marker and brought Activ, Metal4 and TopMetal1 over
their minimums at both levels and TopMetal2 at the top, but left Metal1 to
Metal3 at 32 to 34% and Metal5 at 30 to 32% against 35%, because the routed
area leaves too little room at that clearance. Meeting the minimums needs
fill over the memories or density rules agreed with the chip's fill step,
so the trial was not taken into the flow and was not repeated at this
outline.

===========================  ==============  ==============
figure                       ``pimc_branch`` ``pimc``
===========================  ==============  ==============
power, typical (mW)          40.2            194.8
static IR drop (%)           0.11            0.35
standard-cell area (mm2)     0.603           0.411
wire length (m)              2.30            1.73
===========================  ==============  ==============

The top's power counts each partition at the power of its own run. Its IR
drop is fed at the ends of the TopMetal2 straps on the die's west and east
edges, the partition's at its TopMetal1 pins.

.. code-block:: text

   ir drop/VDD : 0.35 % (at most 2), 4.2 mV at clkbuf_3_3_0_clock_core_registers (1581.84, 1103.25)  (pimc)
   ir drop/VDD : 0.11008 % (at most 1), 1.32 mV at clock_read_registers_buffer (1440.44, 8.012)  (pimc_branch)

Flat timing and own checks
--------------------------

``make check-hierarchy`` with ``FLOW_LAST_STAGE=6_final`` in the
environment timed both netlists flat, each partition's SPEF read into its
four copies, with each corner's capacitance scaled as sign-off reads it:

.. code-block:: text

   mode   corner  setup_wns  setup_tns   fail   hold_wns   hold_tns   fail
   func   slow        0.231       0.00      0      0.287       0.00      0
   func   fast        2.850       0.00      0      0.071       0.00      0
   shift  slow        3.875       0.00      0      0.287       0.00      0
   shift  fast        5.473       0.00      0      0.071       0.00      0

   domain    level       flops  earliest    latest      skew
   clk_core  top          2469     2.828     3.209     0.381
   clk_core  u_branch0    3324     2.762     3.129     0.367
   clk_core  top-u_branch1                                0.461
   clk_tx    top           290     1.093     1.136     0.043
   clk_rx    top           413     1.072     1.124     0.052

Flat setup at the slow corner (+0.231 ns) is a path inside the partitions,
read with the flow's extraction, as ``make check-routes`` reads the
partition alone (+0.231 ns too); sign-off's own extraction gives the
partition +0.303 ns. Every reset release meets recovery and
removal at the slow, typical and fast corners; the smallest margins are
1.219 ns of recovery (slow) and 0.294 ns of removal (fast, the ``clk_rx``
synchronizer). The widest plain channel outside the cross is 11.76 um.
Scan shift passed through the 4 chains of each partition and the top's 23,
and both final netlists were proven equal to the RTL. These figures come
from the release run's own checks (*Release 1.0*).

Surviving mutants
-----------------

Five mutants survive. The partition's two were proven equivalent to the
design in scratch two-copy comparisons by induction, and the top's three
were analysed against the RTL and switched on in an instrumented copy of
the testbench that prints every receive output and every register
acknowledge, with identical output across all runs. None is caught by a
run that follows the specification, so each stays as a known survivor. Top
mutant 28 (the first stage of a reset-flag synchronizer never reset), which
survived at the previous outline, is now caught by ``test=reset``, which
checks the port-opening latency that the interface manual gives.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - mutant
     - why no run at the ports sees it
   * - partition 8: ``u_gradient.half`` never reset
     - Every way into the reading state clears ``half``, and the gradient's
       abort is held while adaptation is off after any reset. The slope
       unit reads the half and first flags only with the gradient's valid,
       so the old value never reaches a port. The bench's reset runs,
       with a chip reset added in mid-pass in a scratch copy, gave
       identical outputs.
   * - partition 28: ``history_count`` saturating at 447 instead of 511
     - The count feeds only ``history_count >= D + 5``, and D + 5 is at
       most 260 for an 8-bit D (257 after the specification's clamp), so
       a count that stops at 447 gives the same decision as one at 511.
       The bench already reaches the saturated count at D = 252.
   * - top 98: ``restart`` stuck at 0 in ``coefficient_last`` of branch 3
     - A restart in the one cycle the last part of a coefficient pass is
       shifted lets one extra write reach snapshot basis address 255 and
       error address 0. The next valid capture rewrites every address
       before any read, and the gradient and update machines ignore the
       stray acknowledge in their idle states. A scratch case with eleven
       short sleep pulses reached the cycle once, with identical outputs.
   * - top 108: ``fetch_issued`` stuck at 1 in ``busy`` of branch 1
     - ``idle`` stays high one cycle longer at the start of a tap fetch.
       The tap tables' hold on fetches while a stop gate closes (review row
       T1) then keeps the fetch ungranted until the restart, which drops
       its update. The trigger was reached 52 times over the runs, with
       identical outputs and gate-close times.
   * - top 110: ``apply_error_read`` inverted in the error memory's read enable
       of branch 2
     - The error snapshot is read in almost every idle cycle, and not in
       the apply stages that load a fourth term's coefficients, which
       NTERMS = 3 does not have. Writes keep priority and the gradient
       uses only the reads it requested. The snapshot's collision
       assertions would fire, but mutants are simulated without
       assertions.

The partition's mutants are put into ``u_branch0``, and no committed run
resets that branch while its gradient is in mid-pass (the reset run does
so on branch 2). Such a run would test the rule that a reset discards a
pending gradient on the mutated instance, although it cannot catch either
partition survivor.
