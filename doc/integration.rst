Nzega-PIMC integration
======================

Nzega-PIMC (``pimc``) is placed in the radio ASIC as one hard block in IHP
SG13G2. Its die of 3,030.72 by 2,163.84 um holds the top logic, the two tap
tables and four copies of the hardened partition ``pimc_branch``. The chip
takes it as GDS with an abstract LEF, and times it with its Liberty views or
with its netlist and extracted parasitics. The ports and registers are
defined in *Nzega-PIMC interface*, and the function, clocking and floorplan
in *Nzega-PIMC plan*.

The figures below come from the finished layouts of both levels at this
outline, except those marked as from an earlier outline. The run that made each figure is named with it, and section
Runs behind the figures lists them all.

Pins
----

Signal pins lie on three edges of the die: control, clocks, reset and test
on the north edge, the transmit stream on the west edge and both receive
streams on the east edge. Each pin shape touches the die edge, with its
centre 0.40 um inside it. A position is the pin centre along its edge, in um
from the die's lower left corner: x on the north edge, y on the west and
east edges. A bus is listed once, with the position of bit 0, that of its
last bit and the pitch between bits. The table is written from the top's
final DEF by ``scripts/integration_tables.py`` (``make
integration-tables``).

.. include:: integration_pins.inc

The supply pins are the TopMetal2 straps (section Power).

Routing layers and blockages
----------------------------

.. list-table::
   :header-rows: 1

   * - layer
     - use inside ``pimc``
     - use inside ``pimc_branch``
   * - Metal1
     - standard-cell rails
     - standard-cell rails
   * - Metal2 to Metal5
     - signal routing, Metal5 straps over the tap tables
     - signal routing, Metal5 straps over the memories
   * - TopMetal1
     - signal routing, supply straps (2.2 um every 50.16 um) in the cross
     - supply straps (2.2 um every 50.16 um), which are the partition's
       supply pins
   * - TopMetal2
     - supply straps over the whole die
     - not used

The top routes signals on Metal2 to TopMetal1. Its abstract LEF blocks every
layer from Metal1 to TopMetal2 over the whole outline (a LEF written from
the top's final database with ``write_abstract_lef
-bloat_occupied_layers``), so the chip can route nothing over the block. The
chip's wires must reach the signal pins from outside the outline, on Metal2
at the north edge and on Metal3 at the west and east edges, and its supply
must meet the TopMetal2 straps at their ends. Inside the top, the
partition's abstract LEF blocks Metal1 to TopMetal1 over its outline and
leaves TopMetal2 to the top's straps.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - period (ns)
     - setup uncertainty (ns)
     - hold uncertainty (ns)
     - source and relation
   * - ``clk_core``
     - 155 MHz
     - 6.451
     - 0.194
     - 0.05
     - chip clock with its root shared with the neighbouring blocks, and
       the source of ``clk_br0`` to ``clk_br3`` through the stop gates
   * - ``clk_tx``
     - 122.88 MHz
     - 8.138
     - 0.245
     - 0.05
     - transmit DFE, asynchronous to every other clock
   * - ``clk_rx``
     - 122.88 MHz
     - 8.138
     - 0.245
     - 0.05
     - receive front-end, asynchronous to every other clock
   * - ``clk_reg``
     - 20 MHz
     - 50.0
     - 1.5
     - 0.05
     - radio controller, asynchronous to every other clock

Setup uncertainty is 3% of each period. The constraints define every clock
with the default waveform, so they assume a 50% duty cycle. Only rising
edges clock registers and memories, and minimum pulse width is checked at
that duty cycle. The four clocks carry no clock groups, because every path
between them is bounded by a maximum delay (section Timing exceptions). The
chip's constraints must not put them into clock groups either, since a clock
group would remove those bounds.

The insertion below is the late arrival at each flop's clock pin, from the
block's clock pin, on the extracted wires with the 5% late derate of the
constraints, in ``func``. Memories are not counted. Each cell gives the
least, mean and greatest insertion. The earliest ``clk_core`` flops of the
top are the tap tables' read registers, whose clocks run 0.3 ns ahead of the
other registers on purpose. The slow corner is the project's insertion check
(``make check-clocks`` with ``FLOW_LAST_STAGE=6_final`` in the environment),
and the typical and fast corners are runs of the same check at those corners
(``scripts/integration_clocks.tcl`` with ``FLAT_CORNERS`` set to ``typ`` and
``fast``), which also write the mean.

.. include:: integration_clocks.inc

The 5.1 ns cap on ``clk_core`` insertion, which the block shares with its
neighbours, is checked from the block's ``clk_core`` pin. The block uses at
most 3.226 ns of it at the slow corner. To balance a neighbour against the
block, the chip lands the neighbour's flops at the block's mean insertion,
counted from the point where the two trees part. The ``clk_tx`` and
``clk_rx`` trees stay far inside their own 2.7 ns cap.

Register banks that load under an enable sit behind clock gates
(sg13g2_slgcp_1), 27 in each partition and 45 at the top, 29 of these in
``clk_core`` and 8 each in ``clk_tx`` and ``clk_rx``. The gated flops are
counted in the insertion above: the trees bring them to the mean of the
ungated flops of their clock, and the gates' own clock pins run ahead of
it by the gate's delay and the tree below the gate. A gate is open while ``scan_en`` is high and while the
reset of its bank is asserted. The chip needs no constraint of its own for
them.

Every port budget (section Port budgets) is an external delay counted from
the clock as it reaches the block's registers: the constraints refer each
budget to the register clock pin whose arrival lies nearest the mean of its
clock. A chip register whose clock lands at the block's mean insertion
therefore sees exactly the budgets in the table.

Resets
------

``rst_n`` must stay low for at least 100 ns (*Nzega-PIMC plan*, section
Resets). It clears every control register asynchronously, so no clock has to
run while it is low, and it may rise at any phase of any clock. It closes
every port at once.

The block releases in this order:

#. Each clock domain (``clk_core``, ``clk_tx``, ``clk_rx``, ``clk_reg``)
   leaves reset through its own two-stage synchronizer, two or three edges
   of its clock after ``rst_n`` rises. The domains keep no order among
   themselves, and a clock held through the reset keeps its domain in reset
   until it runs.
#. Each domain then raises an alive flag. The ``clk_core`` flag is passed
   into ``clk_tx`` and ``clk_rx``, and the ``clk_core``, ``clk_tx`` and
   ``clk_rx`` flags into ``clk_reg``.
#. The transmit and receive ports open once their own domain is out of
   reset and the ``clk_core`` flag has reached it, and the register port
   once the three flags have reached ``clk_reg``. Until then ``reg_ack``
   stays low and a pending request waits.
#. ``branch_ctrl`` releases each partition's reset, which the partition
   synchronizes to its branch clock, and every branch runs its restart
   sequence once.

The edge at which each port opens, with every clock running and with one
clock held, is given in *Nzega-PIMC interface*, section Resets. With every
clock running, both stream ports are open by the sixth edge of their own
clock after ``rst_n`` rises.

The streams are paired from their first samples after the ports open, so
after every ``rst_n`` the radio must keep both streams idle (valid low)
until both ports are open and for at least one cycle of each clock after
that. It must then start both together, each with a sample of branch 0,
within half a sample period of each other, and pause them only together
(*Nzega-PIMC interface*, section Stream timing). A stream that starts while
the other port is still closed leaves the pairing of every branch undefined
until the next chip reset.

Port budgets
------------

A budget is the largest delay outside the block, in ns: from the launching
clock edge to an input pin, or from an output pin to the capturing clock
edge. The constraints take the smallest delay outside the block as 0 ns on
every port in every mode. Every input is driven by a ``sg13g2_buf_4`` and
every output loads 10 fF. The constraints limit transition to 0.6 ns and
fanout to 8.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func`` input
     - ``func`` output
     - ``shift`` input
     - ``shift`` output
   * - ``tx_data``, ``tx_valid``, ``tx_branch``
     - ``clk_tx``
     - 3.7
     -
     - 10.0
     -
   * - ``rx_in_data``, ``rx_in_valid``, ``rx_in_branch``
     - ``clk_rx``
     - 3.3
     -
     - 10.0
     -
   * - ``rx_out_data``, ``rx_out_valid``, ``rx_out_branch``
     - ``clk_rx``
     -
     - 3.7
     -
     - 10.0
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``clk_reg``
     - 27.0
     -
     - 10.0
     -
   * - ``reg_ack``, ``reg_rdata``
     - ``clk_reg``
     -
     - 27.0
     -
     - 10.0
   * - ``br_sleep``
     - ``clk_core``
     - 2.9
     -
     - 10.0
     -
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - ``clk_core``
     - 1.61
     - 1.61
     - 10.0
     - 10.0
   * - ``scan_in[20]``, ``scan_out[20]``
     - ``clk_tx``
     - 2.03
     - 2.03
     - 10.0
     - 10.0
   * - ``scan_in[21]``, ``scan_out[21]``
     - ``clk_rx``
     - 2.03
     - 2.03
     - 10.0
     - 10.0
   * - ``scan_in[22]``, ``scan_out[22]``
     - ``clk_reg``
     - 12.5
     - 12.5
     - 10.0
     - 10.0
   * - ``scan_en``
     - ``clk_core``
     - 1.61, held at 0
     -
     - 10.0, held at 1
     -
   * - ``test_mode``
     - static
     - held at 0
     -
     - held at 1
     -

In ``shift`` every clock port runs at 40 ns and the tester drives and
strobes every pin at a quarter of the period. The scan budgets in ``func``
are a quarter of each clock's period. ``rst_n`` has no budget and is bounded
by the exceptions below.

Timing exceptions
-----------------

The constraints of each mode hold these exceptions and no others. There is
no multicycle path.

.. list-table::
   :header-rows: 1
   :widths: 10 14 30 46

   * - mode
     - level
     - exception
     - reason
   * - ``func``, ``shift``
     - ``pimc``
     - ``set_max_delay 6.451 -ignore_clock_latency`` and ``set_false_path
       -hold`` between every two of ``clk_core``, ``clk_tx``, ``clk_rx``
       and ``clk_reg``
     - The clocks are asynchronous, and every path between two of them is a
       Gray pointer, a held word or a reset release flag that enters a
       two-stage synchronizer. One ``clk_core`` period bounds the skew
       among the bits of a pointer or word. In ``shift`` these paths carry
       no scan data and keep the same bound.
   * - ``func``
     - ``pimc``
     - ``set_max_delay 6.451 -ignore_clock_latency`` and ``set_false_path
       -hold`` from ``rst_n``
     - ``rst_n`` asserts asynchronously and releases through the
       synchronizer of each domain, which takes care of removal.
   * - ``shift``
     - ``pimc``
     - ``set_max_delay 20.0 -ignore_clock_latency`` and ``set_false_path
       -hold`` from ``rst_n``
     - With ``test_mode`` high the pin reaches every flop through the reset
       bypass muxes. The tester releases it half a period before the first
       shift edge.
   * - ``func``
     - ``pimc_branch``
     - ``set_max_delay 6.451 -ignore_clock_latency`` and ``set_false_path
       -hold`` from ``rst_n``
     - The partition's reset is released through its own synchronizer on
       ``clk_br``.
   * - ``shift``
     - ``pimc_branch``
     - ``set_max_delay 20.0 -ignore_clock_latency`` and ``set_false_path
       -hold`` from ``rst_n``
     - As at the top, the pin reaches every flop through the bypass mux in
       ``shift``.

Each mode also sets ``test_mode`` and ``scan_en`` by case analysis (0 in
``func``, 1 in ``shift``). The branch clocks ``clk_br0`` to ``clk_br3`` are
generated clocks on the stop gates' outputs, with ``clk_core`` as their
source.

Scan
----

The block holds 23 scan chains, from ``scan_in[c]`` to ``scan_out[c]``.
Chains do not mix clock domains. The lengths below are those that the scan
shift simulation of the final netlist passed through (``make scan-shift``);
the clock of each top chain is set by ``SCAN_CHAINS`` in the top's flow
settings.

.. include:: integration_scan.inc

Shift runs at 25 MHz: every clock port gets 40 ns from the tester, with 1.2
ns of setup uncertainty. ``test_mode`` and ``scan_en`` must be high
throughout shift. ``scan_en`` holds every functional clock gate open, so
each chain shifts through gated and ungated flops alike, and ``test_mode``
holds the stop gates open and takes every reset straight from the ``rst_n``
pin, which must be released at least 20 ns before the first shift edge. Only
shift is constrained. Capture was neither timed nor simulated.

Power
-----

The block is powered on horizontal TopMetal2 straps that run the full width
of the die. TopMetal2 is the kit's top layer and the abstract LEF blocks it
over the whole outline, so the chip's grid must join every strap at its two
ends, on the west and east die edges, where the DEF gives each strap a pin
at each end. The table is written from the top's final DEF.

.. include:: integration_straps.inc

The static IR-drop limit of 3% per rail is shared between the levels,
because their drops add. The analysis holds the strap ends at the ideal
supply, so the chip's own drop up to them is not part of these figures.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - fed from
     - static IR drop
   * - ``pimc``
     - 2%
     - the ends of the TopMetal2 straps, 1 um inside the west and east die
       edges
     - 0.28%
   * - ``pimc_branch``
     - 1%
     - its TopMetal1 supply pins
     - 0.11%

The top's analysis takes an ideal source at both ends of every strap, 70
points for ``VDD`` and 72 for ``VSS`` (the top's sign-off configuration,
``signoff/pimc.toml``, table ``[power]``, written from the grid by ``make
power-sources``). The drop figures come from the whole sign-off of
each level (``ir``, run record *Release 1.2.1*).

At the typical corner on the testbench's workload the same runs gave
28.3 mW a partition and 141.2 mW for the block, with the register banks
clock-gated. The block's
figure is an
estimate, since it counts each partition at the power of its own run.

Fill and density
----------------

No metal or active fill is drawn in the block. The flow inserts filler cells
only, and the kit's density check found no shape on any fill layer of the
top's final GDS. Its figures for that GDS, with the partitions and memories
inside, are below. The global figures are taken over the whole die, and a
window marker is an 800 by 800 um area under the 25% window minimum. The
check reports every metal layer and Activ under its global minimum.

.. include:: integration_density.inc

The chip's fill step must bring every layer to the kit's global and window
limits over the block's outline, keeping the kit's fill spacing from the
block's wires and pins. Fill kept off the memories does not reach the
minimums. At an earlier outline (3,104.64 by 2,217.60 um) a trial fill with 0.45 um clearance from
every wire and 2 um from the memories left Metal1 to Metal3 at 32 to 34% and
Metal5 at 30 to 32% (run record *Sign-off*, section Layout). The chip
therefore needs fill over the 22 memories, where their own rules allow it,
or density rules agreed for the block. The block's extraction and sign-off
contain no fill, so timing with the chip's fill has not been analysed.

Runs on the views
-----------------

The views are written from the layouts that the whole sign-off of each level
checked. The top's GDS in the views is the one on which the top's sign-off
ran DRC, LVS and the antenna rules with the partitions and memories inside,
and the partition's Liberty in the views is the one that the top's flow and
sign-off read. The views were therefore not run through those checks again.

Every sign-off figure of the block reads the standard cells' Liberty that
the flow's platform carries (revision 0.1.3). The PDK's own copy of the same
corners (``libs.ref/sg13g2_stdcell/lib``) is revision 0.1.4. Its delay and
constraint tables are those of revision 0.1.3, but its input pins'
capacitance ranges are wider, so a timer that reads it loads every net more
in a setup check and less in a hold check. The layouts are repaired against
revision 0.1.4, and the views are written with revision 0.1.3. The table
below times the finished layouts of both levels with each revision in
OpenSTA: each level's final netlist with the flow's extracted SPEF scaled
for the corner, under the project's constraints, setup at the slow corner
and hold at the fast corner, in both modes. The partition is read as its
netlist. The top is read twice: with the partitions as the views that its
flow and sign-off read, which were characterized with revision 0.1.3, so
only the top's own cells change revision; and flat, with the partition's
netlist and SPEF in every copy, so every cell changes. Each figure is the
worst slack in ns, with the total negative slack where there is one.

.. include:: integration_liberty.inc

The block meets both revisions in every reading. Revision 0.1.4 takes
0.23 ns from the partition's ``func`` setup at the slow corner, to
+0.098 ns, and 0.04 ns from hold at the fast corner, to +0.037 ns (run
record *Timing with the PDK's cell Liberty*). The chip's timer may read
either revision.

The partition's views (LEF, GDS and Liberty at slow, typical and fast) are
read by the top's flow and by its sign-off. The top's sign-off timing
therefore rests on the partition's Liberty models. The flat runs of both
netlists with their extracted wires (``make check-flat-timing`` and the
insertion runs above) do not. LVS of the top compares the partition and the
memories as black boxes, each checked on its own.

Figures that rest on an abstract model are estimates. In this document that
is the block's power. The top's sign-off slack also rests on the partition's
models, and flat timing checks it.

``make check-views`` checks the hand-off views of both levels: their
files, the Liberty clock paths at each corner, the GDS and abstract against
the netlist, the netlist and each mode's SDC read back, and the slack of the
views against that of the project's constraints at the slow corner. It also
checks hold at the fast corner on the fast views, read as the chip's timer
reads them (the fast Liberty of the cells and memories and, at the top, the
partition's ``pimc_branch_fast.lib``, with the level's fast SPEF): their hold
under the hand-off SDC must lie within 10 ps of the same views under the
project's constraints and of the routed layout timed by the flow at the fast
corner, including at the top the paths into and out of the partitions. A
partition view whose clock-to-output is 0.1 ns slower at the fast corner
fails that check (``make check-views-bad``). Timing at the typical corner
and setup at the fast corner are not checked. No figure in this document
rests on the top's views. Capture in scan, timing with the chip's fill, and
the chip's grid up to the strap ends were not analysed.

Hand-off views
--------------

``make views`` writes the views of each level from its finished layout into
``build/views/LEVEL``.

.. list-table::
   :header-rows: 1

   * - view
     - ``pimc_branch``
     - ``pimc``
   * - GDS
     - ``pimc_branch.gds``
     - ``pimc.gds``
   * - abstract LEF
     - ``pimc_branch.lef``
     - ``pimc.lef``
   * - Liberty, slow, typical and fast
     - ``pimc_branch_slow.lib``, ``pimc_branch_typ.lib``,
       ``pimc_branch_fast.lib``
     - ``pimc_slow.lib``, ``pimc_typ.lib``, ``pimc_fast.lib``
   * - netlist
     - ``pimc_branch.v``, with the antenna diodes
     - ``pimc.v``, with the antenna diodes
   * - SPEF, slow, typical and fast
     - ``pimc_branch_slow.spef``, ``pimc_branch_typ.spef``,
       ``pimc_branch_fast.spef``
     - ``pimc_slow.spef``, ``pimc_typ.spef``, ``pimc_fast.spef``
   * - SDC, ``func`` and ``shift``
     - ``pimc_branch.func.sdc``, ``pimc_branch.shift.sdc``
     - ``pimc.func.sdc``, ``pimc.shift.sdc``

Runs behind the figures
-----------------------

Every run but the last read the finished layouts of both levels at the
3,030.72 by 2,163.84 um outline of release 1.2.1.

.. list-table::
   :header-rows: 1

   * - figures
     - run
   * - pins, supply straps
     - ``make integration-tables`` with ``FLOW_LAST_STAGE=6_final`` in the
       environment (``scripts/integration_tables.py`` on the top's
       ``6_final.def``)
   * - abstract LEF layers of the top
     - ``write_abstract_lef -bloat_occupied_layers`` on the top's
       ``6_final.odb``
   * - ``clk_core``, ``clk_tx``, ``clk_rx`` and ``clk_reg`` insertion, slow
     - ``make check-clocks``, and ``scripts/integration_clocks.tcl`` at
       ``func`` slow for the mean
   * - insertion, typical and fast
     - ``scripts/integration_clocks.tcl`` at ``func`` typical and fast
   * - scan chain lengths
     - ``make scan-shift``
   * - density
     - the kit's density check (``run_drc.py --density_only`` on 2
       threads) on the top's ``6_final.gds``, run and tabled by ``make
       integration-tables`` (59 minutes with the scan shift before it,
       beside other runs)
   * - IR drop, power
     - the whole sign-off of each level (``signoff run
       --record``), run record *Releases*, section Release 1.3
   * - cell Liberty revisions 0.1.3 and 0.1.4
     - ``make liberty-compare`` (``scripts/liberty_compare.py`` with
       ``scripts/liberty_compare.tcl`` in OpenSTA, 24 sessions, 15 minutes
       on 4 sessions side by side) on the finished layouts of release 1.3
   * - fill trial
     - the fill trial at an earlier outline (run record *Sign-off*,
       section Layout)
