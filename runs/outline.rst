Closure at the derived outline
==============================

The first signed-off layouts sat in an outline whose vertical arm the
solver held to at least 200 um. That floor came from the first placement,
at the synthesized area alone, and no target asked for it, so the top
logic finished at 57.5% against its 64% target, in a die of 6.88 mm2. The
solver now grows each level's synthesized area by the ratio that those
finished layouts showed (602,451 against 499,158 um2 in a partition,
402,758 against 292,265 um2 in the top logic) and sets no floor. It gives
equal arms of 170.71 um, which rounding the partitions to the 3.36 um track
step and the top's core to its rows turns into 174.72 and 168.84 um
(*Nzega-PIMC plan*, section Floorplan). The test pins moved from the south
edge to the north edge in the same run.

Both levels were rebuilt from the floorplan on by ``make gds views`` on 6
threads (about three minutes), with the pins, macros, rows, power grids and
the top's IR-drop feed points (``make power-sources``) generated from the
new outline. No setting changed and nothing failed: the first run at the
new outline is the one below.

Routing
-------

Global routing of the top ended with 718 tracks over the adjusted capacity
on 644 gcell edges, and 223 after the repairs that follow it, with no edge
short of physical tracks. The partition ended at 137 tracks on 111 edges.
The congestion report puts the top's worst edges at the four corners where
the arms meet, over the partitions' inner corners, where their pins enter:

.. code-block:: text

   [INFO GRT-9011] Tightest area (1425.6, 993.6) (1454.4, 1022.4) um: 103% of what detailed routing can fill; 0.0% of the die is above 100%.
   comment: capacity:8 usage:12 congestion:4
   bbox = (1454.4000, 1015.2000) - (1461.6000, 1022.4000) on Layer -

Detailed routing finished both levels with no violation, so the narrower
cross needs no floor under either arm.

Placement repair and the second outline
---------------------------------------

The first CI run on this layout failed the placed top's stage check at
-0.238 ns. The path ran from ``scan_en``, which the flow leaves free so
that shift paths get hold repair, into the transmit registers at the west
end of the cross. The flow gives ``scan_en`` six ``clk_core`` periods
within its own clock, but into ``clk_tx``, ``clk_rx`` and ``clk_reg``
registers the crossing bound of one period took over. The flow now gives
those paths the same six periods. The next path, at -0.137 ns, ran through
the fanout buffers that the placement's design repair hangs on
``basis_gen``'s pipeline registers. A setup repair now follows placement
on a level that misses a 0.05 ns margin, which took the top to +0.999 ns
placed and +0.717 ns routed. The partition places at +0.266 ns and is left
as placed, so its layout is unchanged (same DEF).

.. code-block:: text

   FAIL pimc.place.setup -0.238
   place repair: setup wns -0.137 ns as placed
   place repair: setup wns 0.999 ns after repair

The repaired top needed fewer buffers later and finished at 397,628 um2,
61.4% of the cross, under the two points that the 64% target allows. The
solver's growth for the top was therefore set to that layout's ratio,
36.0% against 37.8%, which narrows the arms to 171.36 and 165.06 um and the
die to 3,087.84 by 2,204.16 um. The partition's size did not change. At
this outline the top placed at +0.287 ns and needed no repair. Global
routing ended with 3,325 tracks over the adjusted capacity on 2,162 gcell
edges, 109 after the repairs that follow it, again with no edge short of
physical tracks, and detailed routing left no violation:

.. code-block:: text

   [INFO GRT-9038] Overflow: 3325 tracks on 2162 gcell edges, 0 edges short of tracks.
   [INFO GRT-9011] Tightest area (1425.6, 1180.8) (1454.4, 1209.6) um: 112% of what detailed routing can fill; 0.2% of the die is above 100%.

The tightest spots are again the corners where the arms meet, so the
cross is near what the router can take at this width; a narrower one was
not tried.

Results
-------

Figures before are those of the signed-off layouts at the previous outline
(*Sign-off* at that time). The first derived outline's come from its own
whole sign-off runs (partition at commit ``5c76957``, top at ``e9c14d1``).
The final outline's come from the whole sign-off runs with ``--record``
(partition at commit ``54b9b0a``, whose layout the final outline did not
change, top at commit ``8826986``), and from ``make check-floorplan
FLOORPLAN_STAGE=6_final``, ``make check-hierarchy``, ``make scan-shift``,
``make netlists equiv`` and ``make latency`` with
``FLOW_LAST_STAGE=6_final`` in the environment.

=======================================  ===================  ===================  ===================
figure                                   previous outline     first derived        final
=======================================  ===================  ===================  ===================
die (um)                                 3,104.64 x 2,217.60  3,091.20 x 2,207.52  3,087.84 x 2,204.16
die area (um2), goal at most 6,840,000   6,884,851            6,823,886            6,806,093
partition (um)                           1,441.44 x 1,014.72  1,448.16 x 1,008.00  1,448.16 x 1,008.00
arms, vertical and horizontal (um)       201.60, 166.74       174.72, 168.84       171.36, 165.06
utilization, partition, finished         61.4%                61.7%                61.7%
utilization, top logic, finished         57.5%                62.6%                64.0%
setup, partition, slow (ns)              +0.297               +0.303               +0.303
hold, partition, fast (ns)               +0.060               +0.078               +0.078
setup, top, slow (ns)                    +0.568               +0.648               +0.590
hold, top, fast (ns)                     +0.087               +0.090               +0.092
flat setup, func, slow (ns)              +0.231               +0.231               +0.231
flat hold, fast (ns)                     +0.091               +0.079               +0.071
clk_core insertion, slow (ns)            2.72 to 3.21         2.69 to 3.22         2.75 to 3.21
clk_core skew, top / partition (ns)      0.350 / 0.362        0.535 / 0.367        0.381 / 0.367
clk_core skew, top to partition (ns)     0.482                0.464                0.461
clk_tx, clk_rx insertion, slow (ns)      0.88, 0.96           1.08, 1.03           1.14, 1.12
least recovery / removal (ns)            1.764 / 0.286        1.195 / 0.318        1.219 / 0.294
widest plain channel (um)                11.34                11.34                11.76
static IR drop, top / partition          0.28% / 0.10%        0.29% / 0.11%        0.35% / 0.11%
power, partition / block (mW)            40.1 / 193.3         40.2 / 194.2         40.2 / 194.8
router violations, DRC, LVS, antennas    clean                clean                clean
=======================================  ===================  ===================  ===================

In the first derived outline the top's ``clk_core`` skew reached 0.535 ns,
its earliest flops being the tap tables' read registers, which the clock
plan runs 0.3 ns ahead on purpose. In the final one it is 0.381 ns. At
every stage scan shift passed through the 4 chains of each partition and
the top's 23, both final netlists were proven equal to the RTL, and the
transmit-to-subtractor latency stayed at 29 ``clk_core`` cycles. The
stricter copy of the kit's antenna deck, which does not count a driver joined only through a higher metal, found
no marker in the final top's GDS (20 minutes).

Release 1.2: the outline of the gated netlists
----------------------------------------------

Clock gating took the feedback muxes off 2,661 flops, so release 1.1's
synthesized cells came to 482,444 um2 in a partition (against 499,158) and
276,447 um2 in the top logic (against 292,265), while the outline stayed
that of release 1.0. Its finished layouts held 588,678 um2 of cells in a
partition (60.2% of the free area) and 382,238 um2 in the top logic
(60.8%, under its band of 62% to 66%).

The outline was derived again by the same method. The solver's growth is
now the ratio of release 1.1's finished layouts to their synthesized
netlists, 22.0% in a partition and 38.3% in the top logic, against 20.7%
and 36.0% before. At 62% and 64% and 1.4:1 the solver gives equal arms of
164.23 um and a partition of 1,433.97 by 997.92 um. Rounding the partition
to the 3.36 um step gives 1,434.72 by 997.92 um with 952,886 um2 free, and
the die 3,054.24 by 2,180.64 um (6,660,198 um2, 2.1% under release 1.1's
6,806,093 um2), whose rows leave arms of 164.64 and 162.54 um and
599,233 um2 of free cross. ``make outline`` wrote the outline, and the
macros, pins, rows, power grids, scan chains and the top's feed points
(``make power-sources``) follow from it by the scripts. The memories keep
their sides. The project's ``signoff/pimc.toml`` now bounds
``die_area_um2`` at 6,670,000 um2; the locked bound of 6,840,000 um2 is
unchanged.

Release 1.1's record gave 3,027.36 by 2,160.48 um (6.54 mm2) for this
derivation. That figure comes from growths of 18% and 33%, which no
finished layout showed. With the measured growths a 6.54 mm2 die would have
finished near 64.1% in a partition and 66.5% in the top logic, outside the
top's band, so this release takes the measured derivation and bounds the
die at 6.67 mm2 rather than the 6.56 mm2 that was planned from that figure.

The same build repaired the layout against the PDK's cell Liberty
(*Timing with the PDK's cell Liberty*), which cost the partition 2% of
cells. Both levels were built from synthesis by ``make gds views`` on 6
threads, and no setting was changed after the first run:

.. code-block:: text

   placed: setup wns 0.144 ns, tns 0.00 ns at slow, hold -0.098 ns at fast          (pimc_branch)
   place repair: setup wns -0.119 ns as placed                                      (pimc)
   placed: setup wns 0.951 ns, tns 0.00 ns at slow, hold -0.122 ns at fast          (pimc)
   [INFO GRT-9038] Overflow: 64 tracks on 54 gcell edges, 0 edges short of tracks.   (pimc_branch)
   [INFO GRT-9038] Overflow: 2114 tracks on 1655 gcell edges, 0 edges short of tracks. (pimc)
   [INFO GRT-9011] Tightest area (2188.8, 1094.4) (2217.6, 1123.2) um: 107% of what detailed routing can fill; 0.1% of the die is above 100%.

The placement slack is read with revision 0.1.4. Global routing left no
gcell edge short of physical tracks at either level, the top's tightest
spot now beside the east tap table rather than at the corners of the cross,
and detailed routing and the repair after it left no violation (``make
check-routes``).

Figures of release 1.1 come from its release run; those of release 1.2 from
the whole sign-off runs with ``--record`` on the working build and from
``make check-floorplan FLOORPLAN_STAGE=6_final``, ``make check-hierarchy``,
``make check-channels`` and ``make scan-shift`` on the same layouts.

=======================================  ===================  ===================
figure                                   release 1.1          release 1.2
=======================================  ===================  ===================
die (um)                                 3,087.84 x 2,204.16  3,054.24 x 2,180.64
die area (um2)                           6,806,093            6,660,198
partition (um)                           1,448.16 x 1,008.00  1,434.72 x 997.92
arms, vertical and horizontal (um)       171.36, 165.06       164.64, 162.54
cells, partition, finished (um2)         588,678              600,307
cells, top logic, finished (um2)         382,238              385,624
utilization, partition, finished         60.2%                63.0%
utilization, top logic, finished         60.8%                64.4%
setup, partition, slow (ns)              +0.284               +0.436
hold, partition, fast (ns)               +0.042               +0.093
setup, top, slow (ns)                    +0.878               +0.810
hold, top, fast (ns)                     +0.114               +0.105
flat setup, func, slow (ns)              +0.205               +0.373
flat hold, fast (ns)                     +0.094               +0.093
clk_core insertion, slow (ns)            2.71 to 3.20         2.64 to 3.24
clk_core skew, top / partition (ns)      0.43 / 0.37          0.44 / 0.55
clk_core skew, top to partition (ns)     0.49                 0.60
clk_tx, clk_rx insertion, slow (ns)      1.61, 1.42           1.55, 1.73
least recovery / removal (ns)            1.559 / 0.282        1.364 / 0.271
widest plain channel (um)                11.76                11.34
static IR drop, top / partition          0.26% / 0.09%        0.26% / 0.12%
power, partition / block (mW)            28.1 / 140.1         28.2 / 140.2
router violations, DRC, LVS, antennas    clean                clean
=======================================  ===================  ===================

The partition's ``clk_core`` skew rose from 0.37 to 0.55 ns and that between
the top and a partition from 0.49 to 0.60 ns, against limits of 0.6 and
0.8 ns. The earliest partition flops are the memories' interface
registers, which the clock plan runs ahead on purpose; the spread of the
rest was not analysed in this release.

Release 1.2.1: the die under 6.56 mm2
-------------------------------------

Release 1.2 took its outline from the growths that release 1.1 showed and
finished larger than it assumed: 600,307 um2 of cells in a partition
(24.4% over synthesis, against 22.0%) and 385,624 um2 in the top logic
(39.5%, against 38.3%). With those growths the same derivation gives
3,081.12 by 2,200.80 um (6.78 mm2), against the goal of 6,560,000 um2 that
the release had set. Three changes were tried, each on both levels from
the floorplan to the routed layout on 6 threads (about three minutes a
level).

Area at placement
~~~~~~~~~~~~~~~~~

Of the 118,000 um2 that a partition grows, scan flops take 49,200 um2,
repair and port buffers about 45,000, the clock tree 12,900, tie cells
8,500 and hold buffers 5,600. The timing-driven placement alone adds
44,400 um2 (8.3%) of buffers and sizes for slew, load and fanout limits and
for the clock, while the partition meets setup with revision 0.1.4 by
+0.14 ns as placed. Two settings of that repair were tried on the partition
at release 1.2's outline: a lower price of area against period, and
spending slack beyond the target on area. They saved 3,451 and 514 um2 of
finished cells (0.6% and 0.1%) and took the flow's setup with revision
0.1.4 from +0.132 to +0.113 and +0.015 ns. The goal needed about
29,000 um2 less a partition, so neither was taken.

Memory channels
~~~~~~~~~~~~~~~

The derivation blocks a channel on each memory's pin edge, 40 um until this
release, which came from an earlier rule for stacked memories and was never
measured here. In a partition the five channels block about 120,000 um2 of
the 458,000 um2 that the macros take from the core. Between two stacked
memories the channel holds the upper memory's 48 read registers, one row
and part of the next, and carries that memory's pins east to the logic,
so the memories sit on the row grid and a channel is counted in rows
between the two 5 um halos. At each width the outline was derived again
with release 1.2's growths:

================================  ==========  ==========  ==========  ==========
figure                            40 um       4 rows      3 rows      2 rows
================================  ==========  ==========  ==========  ==========
channel in the derivation (um)    40.00       25.12       24.00       20.00
stacked memories apart (um)       43.76       28.64       24.86       21.08
die, rounded up (mm2)             6.78        6.58        6.54        6.50
global route overflow             64 / 54     287 / 194   486 / 278   placement
                                                                      failed
edges short of tracks             0           0           9           -
tightest gcells                   104%        112%        116%        -
setup, 0.1.4, slow (ns)           +0.132      +0.098      +0.003      -
hold, fast (ns)                   +0.071      +0.053      +0.044      -
================================  ==========  ==========  ==========  ==========

The die is the derivation with release 1.2's growths, rounded up as
before. The other rows come from the routed partition at that outline, the
40 um column from release 1.2's own layout. Overflow is in tracks over
edges after the repairs that follow global routing, and slack is the
flow's on the routed partition. With two rows the last read register of a snapshot
memory overlapped the memory below it, and detailed placement stopped:

.. code-block:: text

   u_snapshot/g_basis\[0\].u_sram/read_data\[47\]$_DFF_P_ (sg13g2_sdfrbpq_1) overlaps u_snapshot/g_basis\[1\].u_sram/u_macro (RM_IHPSG13_1P_256x48_c2_bm_bist)
   [ERROR DPL-0033] detailed placement checks failed during check placement.

With three rows the partition routed without a violation, but global
routing left nine gcell edges short of physical tracks, all at the east
mouths of the channels between the snapshot memories, where every pin of
the upper memory leaves the stack, and setup with revision 0.1.4 fell to
+0.003 ns:

.. code-block:: text

   [INFO GRT-9011] Tightest area (561.6, 691.2) (590.4, 720.0) um: 116% of what detailed routing can fill; 0.2% of the die is above 100%.

Four rows route with no edge short of tracks, the tightest spot moving to
the west edge, so the channel is four rows (25.12 um in the derivation).

Rounding the die
~~~~~~~~~~~~~~~~

With four-row channels the solver gives equal arms of 163.58 um and a
partition of 1,423.25 by 990.36 um, rounded to 1,424.64 by 991.20 um
(61.6% derived). The die was rounded up from the solver's arms, which at
this partition gives 3,034.08 by 2,167.20 um (6,575,458 um2) with 62.9% of
the cross. The die steps of 3.36 um in height move the cross by about
two points each:

============================  ==============  ==============  ==============
die (um)                      3,027.36 x      3,030.72 x      3,034.08 x
                              2,160.48        2,163.84        2,167.20
============================  ==============  ==============  ==============
die area (um2)                6,540,551       6,557,993       6,575,458
arms (um)                     157.92, 153.30  161.28, 157.08  164.64, 160.86
top logic, derived            67.0%           64.9%           62.9%
============================  ==============  ==============  ==============

The derivation now takes the step whose cross comes nearest 64%, so the top
lands within about one point of its target instead of up to two under it.
That is 3,030.72 by 2,163.84 um, 6,557,993 um2, under the goal of
6,560,000 um2 in ``signoff/pimc.toml``.

The last repair on the routed partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first whole sign-off of the partition at this outline failed
``electrical`` on one pin:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_snapshot/g_basis[0].u_sram/load_slew16312/A 0.7293 ns (at most 0.6)

The write data of the upper snapshot memory is driven by inverters that
placement put south of the lower snapshot memory, where the wire length
that it estimates is short, but the routes from there to the pins in the
channel above run round the east end of the memory. The last repair on the
routed layout found four such pins over the limit, buffered them, and
legalized one new buffer on the far side of the memory, since the channel's
rows were full. Its reroute left one pin at 0.73 ns. The repair now repeats
its round on the new wires, at most three times, until nothing is left:

.. code-block:: text

   eco: before: setup 0.098 ns at slow, hold 0.053 ns at fast, 4 slew, load or fanout violators
   eco: after round 1: setup 0.098 ns at slow, hold 0.053 ns at fast, 1 slew, load or fanout violators
   eco: after round 2: setup 0.098 ns at slow, hold 0.053 ns at fast, 0 slew, load or fanout violators

Results
~~~~~~~

Both levels were built from synthesis by ``make gds views`` on 6 threads.
Global routing left no gcell edge short of physical tracks at either
level, and detailed routing and the last repair left no violation. The
top's overflow over the adjusted capacity rose with its denser cross:

.. code-block:: text

   [INFO GRT-9038] Overflow: 287 tracks on 194 gcell edges, 0 edges short of tracks.    (pimc_branch)
   [INFO GRT-9038] Overflow: 5983 tracks on 3315 gcell edges, 0 edges short of tracks.  (pimc)
   [INFO GRT-9011] Tightest area (1483.2, 979.2) (1512.0, 1008.0) um: 119% of what detailed routing can fill; 0.7% of the die is above 100%.

The top's tightest spot is in the vertical arm just south of the centre,
between the inner corners of the two south partitions, where their pins
enter.
Figures of release 1.2 come from its release run, those of release 1.2.1
from the whole sign-off runs with ``--record`` on the working build and
from ``make check-floorplan FLOORPLAN_STAGE=6_final``, ``make
check-hierarchy``, ``make check-channels`` and ``make liberty-compare`` on
the same layouts.

=======================================  ===================  ===================
figure                                   release 1.2          release 1.2.1
=======================================  ===================  ===================
die (um)                                 3,054.24 x 2,180.64  3,030.72 x 2,163.84
die area (um2), goal at most 6,560,000   6,660,198            6,557,993
partition (um)                           1,434.72 x 997.92    1,424.64 x 991.20
arms, vertical and horizontal (um)       164.64, 162.54       161.28, 157.08
cells, partition, finished (um2)         600,307              596,544
cells, top logic, finished (um2)         385,624              386,480
utilization, partition, finished         63.0%                61.2%
utilization, top logic, finished         64.4%                65.1%
setup, partition, slow (ns)              +0.436               +0.415
hold, partition, fast (ns)               +0.093               +0.075
setup, top, slow (ns)                    +0.810               +0.645
hold, top, fast (ns)                     +0.105               +0.103
setup / hold, partition, 0.1.4 (ns)      +0.133 / +0.071      +0.098 / +0.037
flat setup, func, slow (ns)              +0.373               +0.331
flat hold, fast (ns)                     +0.093               +0.099
clk_core insertion, slow (ns)            2.64 to 3.24         2.68 to 3.34
clk_core skew, top / partition (ns)      0.44 / 0.55          0.58 / 0.43
clk_core skew, top to partition (ns)     0.60                 0.66
clk_tx, clk_rx insertion, slow (ns)      1.55, 1.73           1.59, 2.03
least recovery / removal (ns)            1.364 / 0.271        1.508 / 0.277
widest plain channel (um)                11.34                13.02
static IR drop, top / partition          0.26% / 0.12%        0.28% / 0.11%
power, partition / block (mW)            28.2 / 140.2         28.3 / 141.0
router violations, DRC, LVS, antennas    clean                clean
=======================================  ===================  ===================

The top logic finishes 0.9 points under the top of its band. It grew 39.8%
over synthesis, against the 39.5% that the derivation took, and derived
again from these layouts the die would be 3,027.36 by 2,160.48 um. The top's
``clk_core`` skew is 0.58 ns against 0.6 ns, and 0.66 ns between the top and
a partition against 0.8 ns. The spread was not analysed.

A build of the top over the build folder of an earlier top came out
different from a clean build of the same inputs, from the floorplan on
(the floorplan's logs equal, its database and every later one not). The
first whole sign-off of the top, with ``--record``, ran on that layout and
passed (setup +0.890 ns, hold +0.115 ns), and ``make signoff`` on a clean
clone then built the clean layout, whose top the record did not match. That
run was stopped before its top's sign-off. The top was built again in a
clean folder, identical to the clean clone's, and signed off again with
``--record``; the figures above are that layout's. The cause was found
later. The second round of the partition's last repair changed its timing
views under the same abstract, and no stage of the top after the netlist's
import signed the views, so the working build kept its floorplan,
placement, clock tree and routing from the earlier folder (*Reproducible
builds*).
