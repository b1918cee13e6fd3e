Placement
=========

Both levels were taken through floorplan, scan swap, power grid, global
placement with the scan chains stitched after a first pass, and detailed
placement, at full size, with 5% derates and 3% setup uncertainty, by
``make place`` on 6 threads. Hold is before any clock tree or hold repair.
The whole flow to placement takes about a minute for both levels.

First placement
---------------

The first placement used the netlists of ``NTERMS`` = 4 and an outline sized
from the synthesized areas alone at 62% and 64%.

.. code-block:: text

   pimc_branch  placed: setup wns -0.258 ns, tns -5.40 ns at slow, hold -0.249 ns at fast
   pimc         placed: setup wns  0.118 ns, tns  0.00 ns at slow, hold -0.173 ns at fast

The worst partition paths ran from the history read registers at the memory
pins into the slope and interpolator accumulators (-0.258 and -0.186 ns),
about 1 ns of wire away, and through the FIR's operand selects (-0.135 ns).
Before the read registers were held in rows right under the macro pins, the
memory read itself (A_DOUT to its register) missed by 0.675 ns through
0.8 ns of wire, since clock to A_DOUT is about 5.5 ns with the derate.

The placed utilization came out at 72.5% in the partition and 64.8% in the
top, against 61.5% and 49.5% synthesized: scan flops added 10 and 15 points
and repair buffers 8 and 16. A vertical arm of 134 um, which the top's
synthesized area asked for, filled 84% of the cross with global-placement
congestion of 1.1 to 1.27 in the worst 5% of bins.

Fix
---

The outline is now sized from the synthesized area grown by the measured
growth plus three points for the clock tree (21% and 34%), so that the
finished layout stays within 62% and 64%, and the vertical arm is held at
200 um (*Nzega-PIMC plan*, section Floorplan). ``NTERMS`` went to 3.

.. code-block:: text

   pimc_branch  placed: setup wns -0.173 ns, tns -0.86 ns at slow, hold -0.202 ns at fast
   pimc         placed: setup wns  0.262 ns, tns  0.00 ns at slow, hold -0.185 ns at fast
   utilization: placed cells 589800 um2: 0.601 of the free area     (pimc_branch)
   utilization: placed cells 384531 um2: 0.549 of the free area     (pimc)

==================  ===========  ===========  ===========  ===========
figure              partition 4  partition 3  top 4        top 3
==================  ===========  ===========  ===========  ===========
setup WNS (ns)      -0.258       -0.173       +0.118       +0.262
setup TNS (ns)      -5.40        -0.86        0            0
placed utilization  72.5%        60.1%        64.8%        54.9%
==================  ===========  ===========  ===========  ===========

The partition's remaining worst path is not a functional one. The flow
leaves ``scan_en`` free so that shift paths get hold repair, and timed it
with the partition's functional port budget (3.68 ns), which sign-off never
applies to it, since every sign-off mode holds ``scan_en`` by case analysis.

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk_br)
   Endpoint: u_snapshot/u_error/read_data[1]$_DFF_P_/SCE
                            3.677    3.677 ^ input external delay
   ...
                                    -0.173   slack (VIOLATED)

The flow now times ``scan_en`` from the clock edge instead, and the stage
signatures now also hash the constraints, which before had let the change
pass without a new placement. With both, on the same netlists:

.. code-block:: text

   pimc_branch  placed: setup wns  0.188 ns, tns  0.00 ns at slow, hold -0.205 ns at fast
   pimc         placed: setup wns  0.138 ns, tns  0.00 ns at slow, hold -0.187 ns at fast

Not checked
-----------

Clock trees, routing and anything after them; hold after repair.
