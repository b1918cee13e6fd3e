Routing and finish
==================

Both levels were routed and finished by ``make route finish gds views`` on
6 threads: the partition first, whose views the top then reads. Global
routing keeps back 65% of Metal2, 50% of Metal3 and 15% above, the partition
routes Metal2 to Metal5 and the top Metal2 to TopMetal1. Detailed routing
starts only when setup at global route is above -0.15 ns. Fill is
``sg13g2_fill_1`` to ``_8`` alone. The whole flow from the synthesized
netlists to both GDS takes about three and a half minutes, of which
detailed routing is 11 s in the partition.

First run
---------

The first top route left 9 violations. Eight were shorts between the top's
Metal1 rails and the partitions' obstructions:

.. code-block:: text

   violation type: Short
   	srcs: net:VDD inst:u_branch2
   	bbox = (10.0800, 1012.8200) - (1451.5200, 1013.2600) on Layer Metal1
   [WARNING ODB-0386] ROW_265 contains 2 placed instances and will not be cut.

The stop gates had been fixed before the rows were cut around the
partitions, and a row that holds a fixed cell is never cut, so two rows ran
across all four partitions. The gates are now fixed after the rows are cut.
The next run routed both levels without a violation, and met timing in the
flow's own extraction, but sign-off found 19 slew violations in the
partition (up to 0.82 ns against 0.6) and 0.11 ns less setup slack.

Correlation
-----------

Two differences between the flow and sign-off's extraction were found and
taken over:

* The platform's layer values price a via at 2 ohm. The technology LEF and
  sign-off give 20 ohm (Via1 to Via4), so a net that detours round a memory
  read 838 ohm in the flow and 2,252 ohm at sign-off, and its slew 0.41 and
  0.675 ns. The flow now takes every cut's resistance from the LEF
  (``flow/scripts/layer_rc.tcl``), for estimates and extraction.
* Sign-off extracts once and reads the capacitance 12% higher at the slow
  corner and 12% lower at the fast one. The flow's final reports, the
  partition's views and the last repair read its SPEF with the same scaled
  unit.

With both, the flow's final setup slack at the slow corner lies within
0.07 ns of sign-off's, and hold within 0.01 ns.

Repair margins and the last repair
----------------------------------

Repair on global routes keeps 20% of the slew limit, 10% of the load limit
and 0.1 ns of setup in hand. A slew margin of 30% was tried and dropped: it
cost 0.21 ns of setup at sign-off and left three other pins over.

The last repair (``flow/scripts/eco.tcl``) runs on the routed layout in
place of metal fill. It extracts, repairs slew and load at 5% margin,
destroys the wires of every net whose pins changed and routes them again
incrementally. ``test_mode`` is held by case analysis in every mode, so the
repair left its nets alone while sign-off judged their slew: at the top, the
stop gates' test enables were over the limit.

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 5 pins over; worst max_cap11900/A 0.8053 ns (at most 0.6), u_branch_ctrl/u_gate0/u_cell/SCE 0.8053 ns (at most 0.6)
   eco: before: setup 0.214 ns at slow, hold 0.096 ns at fast, 5 slew, load or fanout violators
   eco: 37 nets touched
   eco: after: setup 0.214 ns at slow, hold 0.096 ns at fast, 0 slew, load or fanout violators

The hold is now lifted while slew, load and fanout are counted and
repaired. The repair also mends setup and hold where the extracted wires
miss them. In the last run it found nothing to repair in the partition and
touched 57 nets at the top, whose reroute ended without a violation.

Names
-----

Hand-built buffers first carried the name of the net that they drive. The
gate-level netlist then has a cell and a wire of one name, which stopped
sign-off's power run and left 431 nets without parasitics. Buffers are now
named ``NET_buffer``.

Antennas and partitions' pins
-----------------------------

The top puts an ``sg13g2_antennanp`` beside each of the partitions' inputs
and beside each gate that a partition drives, 1,542 in all, since the
abstract carries no antenna values. The router added 6 more diodes at the
top and 37 in the partition. The partition's GDS carries its pins on the
kit's pin datatype (2) beside the drawn shapes, and the merge kept every via
(1.44 million Via1 shapes in the partition).

Power grid
----------

Metal5 straps over the partition's standard-cell rows were not added.
Metal5 runs horizontally in this kit, parallel to the Metal1 rails, so a
strap over a rail joins it only through a via stack along its whole length,
which walls off Metal2 to Metal4 across that row boundary; placed between
rails it joins nothing but TopMetal1. The rails are fed from TopMetal1
through stacked vias every 50.16 um, and the static drop that sign-off finds
is far inside its limits, so the grid stays as placed: TopMetal1 over the
rows, Metal5 straps over the memories.

Results
-------

These figures are those of the run before the tap tables' hold on fetches
(commit ``38f205b``), which changed the top's RTL and layout; the whole
sign-off runs of both levels after it are in *Sign-off*. Figures are
sign-off's (``signoff run --only`` slack, electrical, clocks,
parasitics, power, ir, placement, macros, grid, routing, antenna, corners,
sdc, constrained and exceptions), all of which pass at both levels.

==================================  ==============  ==============
figure                              ``pimc_branch`` ``pimc``
==================================  ==============  ==============
setup, func, slow (ns)              +0.297          +0.349
setup, func, typical (ns)           +1.427          +2.564
setup, func, fast (ns)              +1.835          +2.875
hold, func, slow (ns)               +0.248          +0.344
hold, func, typical (ns)            +0.133          +0.197
hold, func, fast (ns)               +0.060          +0.112
setup, shift, slow (ns)             +14.138         +3.348
hold, shift, fast (ns)              +0.060          +0.112
global route overflow               0               0
router violations                   0               0
static IR drop (% of supply)        0.10            0.10
power (mW)                          40.1            34.0
standard-cell area (mm2)            0.602           0.409
utilization of the free area        61.4%           58.3%
==================================  ==============  ==============

TNS is 0 in every mode and corner. Global routing ended with fewer than
600 gcell edges over the adjusted capacity at either level, all with free
tracks. The kit's DRC and LVS decks, run by sign-off on each level's GDS
(the partition inside the top as a checked black box, the memories as the
kit's), find nothing: 14 and 13 minutes for the partition and the top. Metal
density was not checked, and no metal fill is drawn.
