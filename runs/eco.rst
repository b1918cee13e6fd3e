Soft reset ECO
==============

The top of release 1.3 takes a soft reset request that arrives during the
restart of a soft reset and applies it once the branch runs. This ECO
mends the sequencer's RTL by a patch and changes the top's finished layout
of release 1.3 by a script, so that the partition and every other cell of
the top stay as they were signed off.

Fault and patch
---------------

Each branch has a sequencer ``branch_seq``
(``u_branch_ctrl.g_branch[b].u_seq``). It drops a request while
``soft_active`` is set, but release 1.3 clears ``soft_active`` as soon as
the wait for ``idle`` ends. The two restart cycles that follow (``RESTART``
and ``RESUME``) then accept a ``SOFT_RESET`` write, which starts a second
soft reset when the branch reaches ``RUN``. The specification drops a
request during a soft reset, and ``BRANCH_STATE`` still shows the soft
reset in progress in those cycles (*Nzega-PIMC interface*, section Soft
reset).

The patch ``eco/branch_seq_soft_active.patch`` clears ``soft_active`` in
``RESUME``, or at the end of the wait when the branch closes its gate into
``HALT``. ``make eco-rtl`` applies every patch in ``eco/`` to a copy of the
RTL in ``build/eco/rtl``, so that ``rtl/`` still builds release 1.3.

Resynthesis
-----------

``make eco-synth`` synthesizes the patched top with the top's script and
settings into ``build/eco/synth/pimc``. It gives 15,458 cells, as release
1.3 does, and an estimated area of 377,101 um2 against 377,355 um2.
Synthesis is not incremental, so the netlist differs in structure from
release 1.3's in 22 of its 30 modules, by up to 68 cells of one kind in
``basis_gen``. The function differs only where the patch does, in the next
state of the four ``soft_active`` registers. Release 1.3's RTL synthesized
again came out identical to its netlist byte for byte, so the layout's
stage signatures stayed current.

The new netlist is the ECO's ``files.synth`` and guides the proof. The
layout takes none of its cells.

ECO stage
---------

``make eco`` runs ``flow/scripts/functional_eco.tcl`` on release 1.3's
``build/flow/pimc/results/6_final.odb`` and writes its results to
``build/eco/flow/pimc``. It finds the four ``soft_active`` flops and the
registers that feed them by name and gives each flop a new ``D``:

.. code-block:: text

   next = (old_next | (WAIT_IDLE & idle_seen & wait_count == 3 & run & soft_active)) & !RESUME

The release's own next-state net ``old_next`` stays in place. ``run`` is
``branch_run[b] && !sleep[b]``, and the ``branch_run`` flops hold the
inverted value, so ``run`` is a NOR of the two flops' outputs. A source
net that would pass the kit's fanout limit of 8 feeds the new cells through
a buffer of its own (``eco_soft_active<b>_<source>_buffer``), and where it
drives 8 loads already the buffer also takes its scan load (``SCD``), whose
shift path has 3.9 ns of setup slack at the slow corner. Six state flops
needed a buffer, and five of them gave up their scan load.

.. list-table:: cells of one branch
   :header-rows: 1

   * - cell
     - master
     - output
   * - ``eco_soft_active<b>_ready``
     - ``sg13g2_and4_1``
     - ``idle_seen & wait_count[0] & wait_count[1] & soft_active``
   * - ``eco_soft_active<b>_run_idle``
     - ``sg13g2_nor3_1``
     - ``run & !state[2]``
   * - ``eco_soft_active<b>_state_low``
     - ``sg13g2_nor2_1``
     - ``!state[0] & !state[1]``
   * - ``eco_soft_active<b>_hold``
     - ``sg13g2_and3_1``
     - the wait ends into ``RESTART`` with ``soft_active`` set
   * - ``eco_soft_active<b>_resume``
     - ``sg13g2_and2_1``
     - ``state == RESUME``
   * - ``eco_soft_active<b>_release``
     - ``sg13g2_nor2_1``
     - ``!(old_next | hold)``
   * - ``eco_soft_active<b>_next``
     - ``sg13g2_nor2_1``
     - the flop's new ``D``
   * - ``eco_soft_active<b>_state<i>_buffer``
     - ``sg13g2_buf_1``
     - ``state[i]`` for the new cells, where the flop drives too many

The fill within 15 um of each flop is taken out, every other cell is
locked, and detailed placement legalizes the new cells into the free sites
(at most 18.5 um from the flop). The other cells are then placed again as
they were, and the gaps are filled. The 74 nets that gained or lost a pin
lose their wires and are routed again by incremental global and
detailed routing, which left no marker. The final report, SPEF, DEF,
netlist and GDS merge follow as for ``6_final``, and ``make eco-report``
times both layouts in each mode at each corner, one session each, with
sign-off's cell Liberty. The stage runs on three threads (``ECO_CORES``).
``make eco eco-gds`` took 57 s and ``make eco-report`` 33 s.

.. list-table:: changes against release 1.3's final DEF
   :header-rows: 1

   * - figure
     - value
     - counted by
   * - logic cells added
     - 34 (28 of the new logic, 6 buffers)
     - the stage
   * - cells removed, resized, moved
     - 0, 0, 0
     - sign-off (``cells_removed``, ``cells_resized``, ``cells_moved``)
   * - fill cells removed, added, resized
     - 34, 18, 9
     - a comparison of the two DEFs (sign-off does not count fill)
   * - nets routed anew or changed
     - 100 (34 new, 66 changed)
     - a comparison of the two DEFs

The stage took up 40 existing nets (the nine source nets and the old
next-state net of each branch). The other changed nets are neighbours that
the router moved, among them one clock leaf net
(``clknet_leaf_69_clock_core_registers``), two nets of the reset tree and
one of the scan enable tree. All the changed wires lie on Metal1 to Metal5.

Timing
------

.. list-table:: worst slack in ns, ``make eco-report``
   :header-rows: 1

   * - mode, corner
     - setup, release 1.3
     - setup, ECO
     - hold, release 1.3
     - hold, ECO
   * - func, slow
     - +0.584
     - +0.582
     - +0.217
     - +0.219
   * - func, fast
     - +2.806
     - +2.806
     - +0.099
     - +0.099
   * - shift, slow
     - +3.890
     - +3.890
     - +0.217
     - +0.219
   * - shift, fast
     - +5.473
     - +5.473
     - +0.099
     - +0.099

In the stage's own session, with both corners loaded, the worst setup slack
at slow went from +0.424 to +0.423 ns and the worst hold slack at fast
stayed at +0.086 ns. The new paths into the four flops have 3.142 to
3.352 ns of setup slack and 0.278 to 0.373 ns of hold slack, the worst of
both corners:

.. code-block:: text

   eco: 34 logic cells added, 18 fill cells added, 34 fill cells removed, 0 cells of the start moved, 95 nets routed anew or changed
   eco: after: setup 0.423 ns at slow, hold 0.086 ns at fast
   eco: u_branch_ctrl/g_branch[1].u_seq/soft_active$_DFFE_PN0P_/D: setup 3.142 ns, hold 0.278 ns, worst of both corners

The stage's own count of 95 nets compares wire lengths only. On the first
layout of the ECO, without the buffers, the flat
timing across the hierarchy (``make check-hierarchy`` on the ECO's netlist
and SPEF) gave the same worst figures as release 1.3: setup +0.331 ns (func,
slow), hold +0.099 ns (fast), the gates' enables +1.690 and +0.358 ns, and
``clk_core`` skew 0.456 ns in the top and at most 0.538 ns from the top to a
partition.

Proof
-----

``make equiv-pimc`` with ``TOP_LAYOUT=eco`` proves the ECO's final netlist
equal to the patched RTL, with the resynthesized netlist's inner stages as
hints and the settings of the top's proof of release 1.3:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0)

It took 18 s on the first layout and passed again on the final one. ``make equiv-eco-bad`` runs the same job on release 1.3's
final netlist, which lacks the patch. The proof ends with no answer there
(exit 2, in 62 s), which the target counts as caught. It gives no
counterexample, because the first difference lies a soft reset deep, so
this bad case shows that the proof is not vacuous but not that it would
name a wrong cell (*Tools*, section Equivalence).

``make equiv-release`` proved ``rtl/``, which the ECO leaves as it is, equal
to release 1.0's RTL at release 1.3 (*Releases*, section Release 1.3). The
ECO'd top therefore differs from release 1.0's RTL exactly by the patch. No
single proof of the ECO'd top against release 1.0's RTL with the patch was
run, since the patch does not apply to release 1.0's ``branch_seq.sv``,
whose lines the clock gates of release 1.1 moved.

Own checks
----------

``make eco-checks`` ran on the first layout of the ECO, without the
buffers, in 4 min 39 s. On the final layout the proof and the scan shift
were run again and passed, and the route check, flat timing, clocks, resets,
channels and branch clock checks were not:

.. code-block:: text

   check_stage: pimc route: PASS (0 failures)
   flat timing: PASS
   clocks: PASS
   resets: PASS
   channels: PASS
   Verdict: EQUIVALENT (exit 0)
   branch clocks: PASS
   scan shift: PASS: pimc, 23 chains, 16562 flops, no partition reset

Sign-off
--------

The partition's configuration (``signoff/pimc_branch_eco.toml``) signs off
release 1.3's partition with its bench on the patched top, and holds its
final netlist to release 1.3's. Its whole run, with ``-j 3``, took 46
minutes and gave the figures of release 1.3:

.. code-block:: text

   SIGNOFF PASS pimc_branch: 30 passed; not applicable: lock, rebuilt, levels, faults
   figures: ... power_mw=28.324 period_ns=6.451 setup_slack_ns=0.41459 hold_slack_ns=0.074663 ...

The top's configuration (``signoff/pimc_eco.toml``) reads the patched RTL,
the patched synthesis and the ECO's layout, takes the partition's pass from
``build/signoff/pimc_branch_eco``, and holds the ports, pins, outline,
placement, clock tree and both top metals to release 1.3's final DEF. Two
runs of ``--only lock,design,frozen`` came first. The first stopped at the
netlist reader, because the stage gave each new cell's output net the
cell's own name, and the stage now names the nets apart. Its first whole
run failed at ``electrical`` and was stopped at the deck checks:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 699 s
           fail fanout/func/slow_1p08V_125C: 6 pins over; worst u_branch_ctrl/g_branch[0].u_seq/state[2]$_DFFE_PN0P_/Q 10 (at most 8), ...

The new cells had loaded six state flops past the fanout limit of 8, which
the stage's own report did not judge. The buffers above mend this, and
the final report of the mended layout lists no fanout, slew or load
violator. The second whole run, started at 08:59 with ``-j 3``, had passed
these 25 checks 40 minutes in, with ``mutants``, ``levels``, ``goals`` and
``record`` still running:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 319 s
   PASS  electrical   19 of 19 items passed, 417 s
   PASS  equiv        6 of 6 items passed, 624 s
   PASS  bench        18 of 18 items passed, 741 s
   PASS  lvs          11 of 11 items passed, 978 s
   PASS  rtl          7 of 7 items passed, 1319 s
   PASS  drc          3 of 3 items passed, 2265 s
   PASS  gatesim      24 of 24 items passed, 2350 s

The others that passed are design, size, structure, antenna, crossings,
placement, parasitics, grid, slack, routing, corners, constrained, clocks,
exceptions, sdc, power, macros, coverage and ir. The run was ended before
its verdict, and it ran the testbench of before the reset runs. The top's
sign-off of the ECO is still to be made by the release run of release 1.4
(``runs/release.rst``, section Release 1.4), whose own checks of the ECO's
top all passed.

Not run
-------

* The ECO's first sign-off runs came before the testbench placed a request
  in ``RESTART`` or ``RESUME``, so the fix was first shown by the proof
  against the patched RTL. ``test=softreset`` now places one and fails on
  release 1.3's RTL (specification, section Resets together).
* The stage was first built and checked step by step. ``make signoff`` has
  since built it with every own check, the hand-off views and
  ``make check-views`` included, and both ECO configurations passed
  ``signoff run --release`` (*Releases*, section Release 1.4). CI's
  function checks run on the ECO's configurations, with no layout checks
  of sign-off.
* The picture of the ECO's top, ``runs/pimc_eco_routed.png``, is drawn by
  ``make eco-picture`` from its final DEF, the same as the release run's.
  Its 34 cells are too small to show at the picture's scale.
