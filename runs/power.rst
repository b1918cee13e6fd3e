Power recovery by clock gating
==============================

Release 1.0 drew 40.2 mW a partition and 194.8 mW for the block at the
typical corner on the testbench's workload run. Its sign-off power report
put 21.7 mW of the partition into flops and 8.6 mW into the clock tree, and
every flop took 6.0 to 7.7 uW whatever its data did, because every bank that
loads under an enable was clocked at 155 MHz and held its value through a
feedback mux. Release 1.1 gates those banks as the specification lays out
(*Nzega-PIMC plan*, section Clock gating): 27 gates over 1,589 of a
partition's 3,324 flops and 45 gates over 1,072 of the top's 3,266 flops,
each gate's enable high at no more than 8.9% of its clock's rising edges on
the workload (``make bank-activity``). The goals of this release are at most
30.0 mW a partition and 150.0 mW for the block.

The partition now draws 28.1 mW and the block 140.1 mW, in the whole
sign-off runs of the final layouts (``signoff run --record``, the partition
at 28.148 mW and the top at 27.5 mW of its own, the four partitions
counted with the partition's run). Both goals are met at the first layout
that passed every check, so no further attempt was made.

Power by group and unit
-----------------------

The tables come from ``scripts/power_groups.py`` on the power reports of
two sign-off runs of each level: release 1.0's layouts (``signoff run
--only power`` on a rebuild of commit ``215110c``) and the final gated
layouts of this release. Flops lose 8.9 mW a partition, since 1,589 of them
see a clock edge in at most 9% of the cycles, and the clock tree loses
2.8 mW, since the leaves below the gates toggle as rarely. The 27 gates
themselves draw 0.07 mW. Other logic loses 0.3 mW with the feedback muxes.
The top's own logic falls from 34.2 mW to 27.5 mW: flops 20.8 to 16.5 mW,
clock tree 9.0 to 6.9 mW and other logic 4.4 to 4.0 mW, its 45 gates drawing
0.13 mW more than the stop gates alone.

.. include:: power_pimc_branch.inc

.. include:: power_pimc.inc

Gates and trees
---------------

The clock scripts tell a stop gate by the partition clock pin that it
drives, give each functional gate a tree of its own, group the gates by the
depth of that tree and feed each group from the root's delay line where its
flops meet the ungated flops (``flow/scripts/clock_prepare.tcl``,
``clock_finish.tcl``). From the clock tree step of the first gated layout of
the partition:

.. code-block:: text

   clock: 27 clock pins in group clock_gates_1
   clock: 8 clock pins in group clock_gates_2
   clock: clk_br delay line of 9 cells, registers at 1.953 ns
   clock: clock_gates_1 fed from clk_br_delay_7, 802 pins at 1.770 to 2.015 ns, target 1.953
   clock: clock_gates_2 fed from clk_br_delay_6, 787 pins at 1.856 to 2.021 ns, target 1.953

That layout still had a gate for each FIFO entry (35 gates). In
``clk_tx`` and ``clk_rx`` the ungated flops hang behind a delay line at the
port that brings them to the gated flops. On the final layouts
(``make check-clocks``, slow corner):

.. code-block:: text

   domain    level       flops  earliest    latest      skew
   clk_core  top          2469     2.770     3.197     0.427
   clk_core  u_branch0    3324     2.727     3.097     0.370
   clk_core  top-u_branch0                                0.470
   clk_rx    top           413     1.271     1.416     0.145
   clk_tx    top           290     1.478     1.614     0.136

Timing of the gates
-------------------

Flat timing across both levels (``make check-hierarchy``) times every
functional gate's enable, 153 gates in the four partitions and the top:

.. code-block:: text

   mode   corner  setup_wns  hold_wns   gate_setup    gate_hold
   func   slow        0.205     0.274        1.642        0.810
   func   fast        2.705     0.094        4.378        0.351
   shift  slow        4.146     0.274       14.428        0.810
   shift  fast        5.605     0.094       17.908        0.351

Sign-off's timing tables list the gates among their endpoints where a gate
is among the worst of its group (``scripts/gate_timing.py`` on the runs):

.. code-block:: text

   run                      mode   corner           listed    setup     hold  worst hold at
   pimc_branch              func   fast_1p32V_m40C      15    1.928    0.352  u_slope/u_gate_error_hold/u_cell/GATE
   pimc_branch              func   slow_1p08V_125C      15    0.962    0.874  u_slope/u_gate_error_hold/u_cell/GATE
   pimc_branch              func   typ_1p20V_25C        15    1.582    0.532  u_slope/u_gate_error_hold/u_cell/GATE
   pimc_branch              shift  fast_1p32V_m40C      18   15.348    0.352  u_slope/u_gate_error_hold/u_cell/GATE
   pimc_branch              shift  slow_1p08V_125C      18   14.382    0.874  u_slope/u_gate_error_hold/u_cell/GATE
   pimc_branch              shift  typ_1p20V_25C        18   15.002    0.532  u_slope/u_gate_error_hold/u_cell/GATE
   pimc                     func   fast_1p32V_m40C       9    4.611    0.402  u_branch_ctrl/g_branch[0].u_seq/u_gate_rx_stop/u_cell/GATE
   pimc                     func   slow_1p08V_125C       9    2.229    1.007  u_branch_ctrl/g_branch[0].u_seq/u_gate_rx_stop/u_cell/GATE
   pimc                     func   typ_1p20V_25C         9    3.724    0.622  u_branch_ctrl/g_branch[0].u_seq/u_gate_rx_stop/u_cell/GATE
   pimc                     shift  fast_1p32V_m40C      17   18.357    0.402  u_branch_ctrl/g_branch[0].u_seq/u_gate_rx_stop/u_cell/GATE
   pimc                     shift  slow_1p08V_125C      17   15.842    1.007  u_branch_ctrl/g_branch[0].u_seq/u_gate_rx_stop/u_cell/GATE
   pimc                     shift  typ_1p20V_25C        17   17.418    0.622  u_branch_ctrl/g_branch[0].u_seq/u_gate_rx_stop/u_cell/GATE

The tightest enable is the partition's tap edge register gate, whose enable
comes from the ``tap_valid`` port with its budget of 57% of the period.

Targets of release 1.0, measured again
--------------------------------------

Every target of release 1.0 was measured again on the final layouts, by the
whole sign-off runs above and the own checks of ``make signoff``; the
README's table gives each figure beside that of release 1.0. All are met
but the utilization of the top logic, 60.8% against 62% to 66% in the same
outline (the partition's is 60.2%, inside 60% to 64%). The gates took most
of the feedback muxes off 2,661 flops, the top's synthesized cells fell from
17,495 to 15,452, and no logic is added to fill the outline.
This record first gave 3,027.36 x 2,160.48 um (6.54 mm2) as the outline
that the solver would derive from the gated netlists; that figure used
growths that no finished layout showed, and the derivation of release 1.2
gives 3,054.24 x 2,180.64 um (*Closure at the derived outline*, section
Release 1.2). This release does not change the outline.

What failed on the way
----------------------

* The first whole sign-off of the gated partition failed ``gatesim`` in
  every run from random start values with seeds 1 and 3: the
  corrected-sample counters read their start values after reset. A flop
  model sees an asynchronous reset only at its falling edge, and where the
  synchronized reset came up already low and a gate was closed, no edge
  reached the bank. The gates of the banks with a reset now also open while
  the reset is asserted (*Nzega-PIMC design review*, finding T2).
* The next run failed ``rtl``: sign-off's RTL reading turned the arrays
  that per-entry gates wrote from several processes into memories that no
  library holds. Registers of their own per entry cured that but gave up
  release 1.0's names, and ``make equiv-release`` then stopped undecided at
  the partition (no relation between the registers found; a packed-array
  trial ran out of its 30-minute budget). The correction FIFO's entries and
  the skid buffer are now written in one process, as in release 1.0, behind
  one gate each whose enable is the union of the entries' loads. The top's
  counters and FIFO words keep registers of their own, which prove.
* ``make check-views`` failed on the gated layouts twice: in ``shift`` the
  flow's timer and the plain one referred a port budget to different
  registers (60 ps), and at the top the hand-off netlists lacked the
  antenna diodes beside the partitions' pins, whose pin capacitance made
  45 ps of setup at the top. The check now compares the paths between
  registers with the routed layout, and both hand-off netlists keep the
  diodes.
* The register bridge's capture of the held access word, a word that
  crosses from ``clk_reg``, was gated in a first draft and taken back, so
  the crossing keeps its released structure.

Not met and not run
-------------------

* Utilization of the top logic, above.
* The activity tables come from the project's simulator, in which the
  locked testbench's register transfers take a cycle more than in
  Verilator (the testbench reads ``reg_ack`` at the edge that updates it),
  so the workload's run is 28.6 us longer there than in sign-off's power
  run. Enable shares of the data path would read about 8% higher in
  sign-off's window. Release 1.3's testbench drives the register port half
  a ``clk_reg`` period from the edge, both simulators run the workload to
  341.88 us, and ``make bank-activity`` wrote the tables again from it.
* With the PDK's cell Liberty revision 0.1.4 the partition's setup at the
  slow corner reads -0.063 ns and its hold at the fast corner -0.031 ns
  (``make liberty-compare`` on the final layouts); flow and sign-off read
  revision 0.1.3. This is information for the chip team, not a sign-off.
* The slope accumulators (222 flops a partition) and the delay word,
  block count and delay gradient (79 flops) stay ungated: the first hold
  through their adder rather than a mux, the others load at a block
  boundary, whose condition is too deep for a gate's early clock.
* Mutants: two of the partition's draw survive (``u_gradient.half`` and
  ``u_slot_engine.history_count`` never reset), and five of the top's:
  in the whole draw the stop gate enable of branch 2 stuck at 1 and the top
  bit of a 32-bit corrected-sample counter stuck at 0, and three control
  mutants in the partitions' update logic (sign-off numbers 97, 107, 109).
  Both draws pass their bars (partition 29 of 30 and 19 of 20, top 28 of 30
  and 17 of 20); the survivors were not analysed in this release.
* The crossing entry of the FIFO words named the arrays, which the gated
  RTL writes as a register an entry. The top's whole run of the final
  layout failed ``crossings`` on that alone, the entry now names the
  registers, and ``signoff run --only crossings`` passes; the release run
  below is the whole run of that configuration.

