Sign-off
========

Both levels were signed off by whole runs of ``signoff run`` on the layouts
that ``make gds views`` builds: the partition first, at commit ``221932a``
(``signoff/pimc_branch.toml``), then the top, at commit ``139435c``
(``signoff/pimc.toml``), which reads the partition's views and its passed
run. Both ended in
``SIGNOFF PASS``. Their main figures are in ``runs/signoff.csv``, written by
the runs with ``--record``, against which later runs are compared.

.. code-block:: text

   SIGNOFF PASS pimc_branch: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS pimc: 30 passed; not applicable: frozen, rebuilt, faults, record

The partition run took 15 minutes and the top run 16, most of it in the
kit's DRC deck (15 and 14 minutes). ``make signoff`` on a clean checkout of
commit ``cd57306`` rebuilt both levels, ran the own checks and both
sign-offs again in 36 minutes; the layouts came out identical (same DEF),
and both runs passed, their figures within 2% of ``runs/signoff.csv``
(``record``).

Timing
------

Each mode is timed at the slow corner with maximum RC, the typical corner
and the fast corner with minimum RC, on the extracted wires. The top is
timed with the partition's Liberty views; flat timing across both levels is
in *Flat timing* below.

===========================  ==============  ==============
slack (ns)                   ``pimc_branch`` ``pimc``
===========================  ==============  ==============
setup, func, slow            +0.297          +0.568
setup, func, typical         +1.427          +2.617
setup, func, fast            +1.835          +2.877
hold, func, slow             +0.248          +0.321
hold, func, typical          +0.133          +0.178
hold, func, fast             +0.060          +0.087
setup, shift, slow           +14.138         +3.564
hold, shift, fast            +0.060          +0.087
===========================  ==============  ==============

.. code-block:: text

   setup/func/slow_1p08V_125C : 0.29743 ns (at least 0), u_slope/tap[6]$_DFF_P_/Q to u_slope/accumulators[213]$_DFF_P_/D
   hold/func/fast_1p32V_m40C : 0.060373 ns (at least 0), scan_in[0] to u_interp/g_lane[5].sum[18]$_DFF_P_/SCD
   setup/func/slow_1p08V_125C : 0.56829 ns (at least 0), u_basis_gen/i_pipe[5][1]$_DFF_P_/Q to u_basis_gen/g_term[0].i_low[19]$_DFF_P_/D
   hold/func/fast_1p32V_m40C : 0.086939 ns (at least 0), rx_in_data[13] to u_rx_ingress/in_data[13]$_DFF_P_/D

Recovery, removal and pulse width pass at every corner, as do slew,
capacitance and fanout (the partition's worst slew is 0.584 ns against
0.6, on a memory's read data buffer).

Function and logic
------------------

.. code-block:: text

   coverage lines : 100 % (at least 90), 664 of 664 covered            (pimc_branch)
   coverage lines : 100 % (at least 90), 1210 of 1210 covered          (pimc)
   mutants all : 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)           (pimc_branch)
   mutants all : 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)  (pimc)
   mutants control : 85 % (at least 70), 17 of 20 caught (0 others proved equivalent, 1 set aside) (pimc)
   rtl registers : 2554 of 3324 registers' next states proved equal to the RTL   (pimc_branch)
   rtl random : 0 differences from the RTL in 64 random runs of 20000 cycles      (pimc_branch)

Branches are covered at 100% too, with one exclusion of two points in
``fir`` that only a fourth basis term reaches. The bench passes on the
synthesized and the final netlists from three random starts and from all
ones (``gatesim``). The RTL comparison of the partition is not a full
proof: 770 register next states rest on the random runs.

Four mutants of the top's draw survived, one of the 30 in all and three of
the 20 in control logic; section Surviving mutants lists them.

Layout
------

Routing, antennas, the kit's DRC deck and LVS pass at both levels, the
partition and the memories as checked black boxes at the top. The stricter
copy of the kit's antenna deck, which does not count a driver joined only
through a higher metal, found no marker in the top's GDS with the
partitions inside (16 minutes).

Density is not part of the sign-off of a block, and no metal or active fill
is drawn yet. The kit's density deck on the top's GDS shows every layer but
GatPoly under its minimum:

.. code-block:: text

   Activ      Density % = 34.44%  [Min = 35.00%,  Max = 55.00%]
   Metal1     Density % = 28.82%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 14.49%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 11.33%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % =  9.17%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % = 19.75%  [Min = 25.00%,  Max = 70.00%]

A trial fill of rectangles in tiles (1 to 4.9 um on Metal1 to Metal5, kept
0.45 um from every drawn wire and pin and 2 um from the memories; 5 to
9.9 um on the top metals; Activ 1.5 um off every cell) added no DRC marker
and brought Activ, Metal4 and TopMetal1 over their minimums at both levels
and TopMetal2 at the top, but left Metal1 to Metal3 at 32 to 34% and Metal5
at 30 to 32% against 35%: the routed area leaves too little room at that
clearance, and TopMetal2 over the partitions is mostly the top's straps.
Meeting the minimums needs fill over the memories or density rules agreed
with the chip's fill step, so the trial was not taken into the flow.

===========================  ==============  ==============
figure                       ``pimc_branch`` ``pimc``
===========================  ==============  ==============
power, typical (mW)          40.1            193.3
static IR drop (%)           0.10            0.28
standard-cell area (mm2)     0.602           0.411
wire length (m)              2.27            1.82
===========================  ==============  ==============

The top's power counts each partition at the 40.08 mW of its own run. Its
IR drop is fed at the ends of the TopMetal2 straps on the die's west and
east edges, the partition's at its TopMetal1 pins.

.. code-block:: text

   drop/VDD : 0.28117 % (at most 2), 3.37 mV at clkbuf_4_7_0_clock_core_registers (1768.56, 1141.05)
   drop/VDD : 0.097083 % (at most 1), 1.16 mV at clock_read_registers_buffer (1433.72, 8.012)
   lvs top/pimc_branch : compared 94637 instances, 44883 nets and 384 ports

Flat timing and own checks
--------------------------

``make check-hierarchy FLOW_LAST_STAGE=6_final`` timed both netlists flat,
each partition's SPEF read into its four copies, with each corner's
capacitance scaled as sign-off reads it:

.. code-block:: text

   mode   corner  setup_wns  setup_tns   fail   hold_wns   hold_tns   fail
   func   slow        0.231       0.00      0      0.276       0.00      0
   func   fast        2.824       0.00      0      0.091       0.00      0
   shift  slow        3.548       0.00      0      0.276       0.00      0
   shift  fast        5.385       0.00      0      0.091       0.00      0

   domain    level       flops  earliest    latest      skew
   clk_core  top          2469     2.855     3.205     0.350
   clk_core  u_branch0    3324     2.740     3.101     0.362
   clk_core  top-u_branch3                                0.482
   clk_tx    top           290     0.832     0.882     0.049
   clk_rx    top           413     0.915     0.963     0.048

Flat setup at the slow corner (+0.231 ns) is a path inside the partitions.
It lies 0.066 ns below sign-off's figure for the partition alone, since flat
timing reads the flow's extraction, as ``make check-routes`` does for the
partition alone (+0.231 ns too). Every
reset release meets recovery and removal at the slow, typical and fast
corners; the smallest margins are 1.764 ns of recovery (the top's
``clk_core`` synchronizer, slow) and 0.286 ns of removal (the ``clk_rx``
synchronizer, fast). The widest plain channel outside the cross is
11.34 um.

Surviving mutants
-----------------

The top's draw left four mutants uncaught. Each was analysed against the RTL
and switched on in an instrumented copy of the testbench that prints every
receive output and every register acknowledge; across all twelve runs the
printed output was identical with and without each mutant. None is caught by
a run that follows the specification, so each stays as a known survivor.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - mutant
     - why no run at the ports sees it
   * - 28: ``u_reset_ctrl.u_core_in_tx.stage1`` never reset
     - The transmit port opens one ``clk_tx`` cycle earlier after some
       releases (2 of 25 in ``test=reset``). The interface manual requires
       only that the ports open once every domain behind them is out of
       reset and gives no latency, so a run that caught this would be
       testing the synchronizer's depth. A stated port-opening latency
       would let a run pin it; the manual does not give one.
   * - 98: ``restart`` stuck at 0 in ``coefficient_last`` of branch 3
     - A restart in the one cycle the last part of a coefficient pass is
       shifted lets one extra write reach snapshot basis address 255 and
       error address 0. The next valid capture rewrites every address
       before any read, and the gradient and update machines ignore the
       stray acknowledge in their idle states. A scratch case with eleven
       short sleep pulses reached the cycle once, with identical outputs.
   * - 108: ``fetch_issued`` stuck at 1 in ``busy`` of branch 1
     - ``idle`` stays high one cycle longer at the start of a tap fetch.
       The tap tables' hold on fetches while a stop gate closes (review row
       T1) then keeps the fetch ungranted until the restart, which drops
       its update. The trigger was reached 52 times over the runs, with
       identical outputs and gate-close times.
   * - 110: ``apply_error_read`` inverted in the error memory's read enable
       of branch 2
     - The error snapshot is read in almost every idle cycle, and not in
       the apply stages that load a fourth term's coefficients, which
       NTERMS = 3 does not have. Writes keep priority and the gradient
       uses only the reads it requested. The snapshot's collision
       assertions would fire, but mutants are simulated without
       assertions.
