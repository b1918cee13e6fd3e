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

Results
-------

Figures before are those of the signed-off layouts at the earlier outline
(*Sign-off*). Figures after come from this run: whole ``signoff run`` of
the partition (commit ``5c76957``) and of the top (commit ``e9c14d1``, the
same layouts), both ``SIGNOFF PASS`` with the die goal met, and ``make
check-floorplan FLOORPLAN_STAGE=6_final``, ``make check-hierarchy``, ``make
scan-shift``, ``make netlists equiv`` and ``make latency``, each with
``FLOW_LAST_STAGE=6_final`` in the environment.

.. code-block:: text

   SIGNOFF PASS pimc_branch: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS pimc: 31 passed; not applicable: frozen, rebuilt, faults

===========================================  ===================  ===================
figure                                       before               after
===========================================  ===================  ===================
die (um)                                     3,104.64 x 2,217.60  3,091.20 x 2,207.52
die area (um2), goal at most 6,840,000       6,884,851            6,823,886
partition (um)                               1,441.44 x 1,014.72  1,448.16 x 1,008.00
arms, vertical and horizontal (um)           201.60, 166.74       174.72, 168.84
utilization, partition, finished             61.4%                61.7%
utilization, top logic, finished             57.5%                62.6%
setup, partition, slow (ns)                  +0.297               +0.303
hold, partition, fast (ns)                   +0.060               +0.078
setup, top, slow (ns)                        +0.568               +0.648
hold, top, fast (ns)                         +0.087               +0.090
flat setup, func, slow (ns)                  +0.231               +0.231
flat hold, fast (ns)                         +0.091               +0.079
clk_core insertion, slow (ns)                2.72 to 3.21         2.69 to 3.22
clk_core skew, top / partition (ns)          0.350 / 0.362        0.535 / 0.367
clk_core skew, top to partition (ns)         0.482                0.464
clk_tx, clk_rx insertion, slow (ns)          0.88, 0.96           1.08, 1.03
least recovery / removal (ns)                1.764 / 0.286        1.195 / 0.318
widest plain channel (um)                    11.34                11.34
static IR drop, top / partition              0.28% / 0.10%        0.29% / 0.11%
power, partition / block (mW)                40.1 / 193.3         40.2 / 194.2
router violations, DRC, LVS, antennas        clean                clean
===========================================  ===================  ===================

The top's ``clk_core`` skew rose to 0.535 ns against the 0.6 ns limit. Its
earliest flops are the tap tables' read registers at 2.689 ns, which the
clock plan runs 0.3 ns ahead of the other registers on purpose (the memory
read path), and the latest are the receive FIFO's words at 3.224 ns. Scan shift passed through
all 4 chains of each partition and the top's 23, both final netlists were
proven equal to the RTL, and the transmit-to-subtractor latency stayed at
29 ``clk_core`` cycles.
