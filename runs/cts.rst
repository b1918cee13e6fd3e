Clock trees
===========

Both levels were taken from their placements through the clock tree stage
by ``make cts`` on 6 threads. Latencies below are at the slow corner with
5% derates, from the routed and extracted layouts unless said otherwise.

Structure
---------

The partition's tree starts at a root cell beside the ``clk_br`` pin. The
tree builder gets three nets below it: the registers, the five memories'
clock pins, and the 199 registers that take the memories' read data. A
delay line of ``sg13g2_buf_8`` cells between the root and the register tree
is lengthened until the registers' mean latency reaches 2.0 ns. The memory
tree and the read register tree are then fed from the point of the line
where their clocks land 0.9 ns and 0.3 ns ahead of that mean. The read
registers at the two ends of a scan chain stay on the register tree, since
sign-off holds port registers near the mean.

At the top, ``clk_core`` runs from its pin down the north arm on a trunk of
``sg13g2_buf_8`` cells, one every 250 um, to the centre of the cross. The
four stop gates are fixed beside their partitions' ``clk_br`` pins, which
all lie within 100 um of the centre. The top's registers, the two tap tables
and their read registers hang on trees of their own behind a delay line at
the centre, which is lengthened until the top's registers reach the
partitions' registers: the arrival at each ``clk_br`` pin plus the longest
tree path of the partition's slow view. ``clk_tx``, ``clk_rx`` and
``clk_reg`` get stock trees from their pins.

Every tree keeps the kit's fanout limit of 8 (``-sink_clustering_size 8``)
and a skew bound of 0.3 ns. The reset release of each partition (645 clear
pins, the other 2,679 flops have no reset) and ``scan_en`` at both levels
were rebuilt from their drivers as even trees of eight loads a buffer,
after placement had strung rebuffer chains on them (121 and 806 repeaters
in the partition).

First tree
----------

The first memory branches were hand-built buffer lines from the ``clk_br``
pin to each memory, and landed 1.4 to 2.0 ns after the pin against a target
of 1.1 ns:

.. code-block:: text

   clock: u_slot_engine/u_history/g_memory\[0\].u_sram/u_macro/A_CLK at 2.049 ns from clock_registers, target 1.109
   clock: u_snapshot/u_error/u_macro/A_CLK at 1.572 ns from clock_registers, target 1.109

Given to the tree builder as a net of their own, the memories got a tree of
0.49 ns with 10 ps of skew, and the delay line then placed them 0.9 ns
ahead of the registers.

Read path into the slope
------------------------

With real via resistance in the extraction (*Routing*, section Correlation)
the partition missed setup at sign-off by 0.071 ns, on 6 endpoints, and by
0.154 ns in the flow's own extraction. 19 of the 40 worst paths ran from the
snapshot read registers at the memory pins into the slope accumulators,
about 2 mm of wire and 0.3 pF away:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.070917 ns (at least 0), u_snapshot/g_basis[0].u_sram/read_data[3]$_DFF_P_/Q to u_slope/accumulators[34]$_DFF_P_/D; 6 of 6902 endpoints miss

The memory read itself has about 1.2 ns to spare, since the memory clock
runs 0.9 ns early, so the read registers were given their own tree, clocked
ahead of the register mean. At 0.4 ns the result varied by 0.6 ns with
unrelated changes (cell names alone moved the extracted slack from +0.268 to
-0.381 ns). At 0.7 ns timing held, but the registers of one level then lay
0.90 ns apart, and 1.01 ns between the top and a partition, against the
specification's 0.6 and 0.8 ns:

.. code-block:: text

   clocks: FAIL (clk_core skew 0.849 ns in top (u_tap_tables/u_deriv/read_data[36]$_DFF_P_ to u_rx_dispatch/data_pipe[4][9]$_DFF_P_);
   clk_core skew 0.899 ns in u_branch0 (u_branch0/u_snapshot/u_error/read_data[0]$_DFF_P_ to u_branch0/u_slope/accumulators[43]$_DFF_P_); ...

The advance is now 0.3 ns, which the skew limits allow, and the last repair
on the routed layout also repairs setup from the extracted wires. Placement
sees both advances as ideal latency on the memories' and read registers'
clock pins, which the clock tree stage takes off again: with the kit's via
resistance the partition had placed at -0.005 ns on these paths, and places
at +0.279 ns with them.

================================  ===========  ===========  ===========  ===========
partition, slow corner            no advance   0.4 ns       0.7 ns       0.3 ns
================================  ===========  ===========  ===========  ===========
setup at global route (ns)        +0.055       -0.132       +0.425       +0.349
setup, flow extraction (ns)       -0.154       -0.381       +0.167       +0.232
setup, sign-off (ns)              -0.071       not run      +0.234       +0.300
hold at fast, sign-off (ns)       +0.071       not run      +0.051       +0.070
skew within the level (ns)        0.18         not run      0.90         0.49
================================  ===========  ===========  ===========  ===========

Result
------

Latencies and skews of the flops, from the flat timing of both levels with
each level's extracted wires:

=====================================  =============  ==============
clock, slow corner                     latency (ns)   skew (ns)
=====================================  =============  ==============
``clk_core``, top flops                2.81 to 3.12   0.31
``clk_core``, partition flops          2.67 to 3.04   0.36
``clk_core``, top to each partition                   0.44 to 0.45
partition memories                     1.17           0.01
top tap tables                         2.14           0.00
``clk_tx``                             0.94 to 0.96   0.02
``clk_rx``                             0.92 to 0.97   0.05
``clk_reg``                            0.36 to 0.38   0.02
=====================================  =============  ==============

The budget of 1.6 ns to the stop gates was not needed: the ``clk_br`` pins
see the clock at 1.1 ns, and no flop is later than 3.2 ns against the
limit of 5.1 ns. The skews above include the read registers, which run
0.3 ns ahead on purpose. Recovery and removal of every reset release are
met at the slow, typical and fast corners, the smallest margins being
1.54 ns of recovery (the top's ``clk_core`` synchronizer, slow corner) and
0.28 ns of removal (its ``clk_tx`` synchronizer, fast corner).

Release 1.3: the top's gated banks
----------------------------------

On the finished layouts of release 1.2.1 (the clean build of the top,
commit ``c4683c2``) ``make check-clocks`` gave ``clk_core`` skew of 0.576 ns
within the top and 0.658 ns between the top and ``u_branch1``, against the
specification's 0.6 and 0.8 ns. Release 1.2 had 0.44 and 0.60 ns.

.. code-block:: text

   domain    level       flops  earliest    latest      skew
   clk_core  top          2469     2.767     3.342     0.576
   clk_core  u_branch1    3324     2.684     3.112     0.428
   clk_core  top-u_branch1                                0.658

Both figures end on the same late flop,
``u_rx_egress/u_fifo/g_word[5].word[19]`` at 3.342 ns. Within the top the
early end is ``u_tap_tables/u_interp/read_data[15]`` at 2.767 ns, and
between the levels it is ``u_branch1/u_snapshot/u_error/read_data[2]`` at
2.684 ns (the same flop in every copy). Both early ends are memory read
registers, which run 0.3 ns ahead of the register mean by design. By sink
group, from the same flat timing at the slow corner:

==================================  ======  ================
group                               flops   latency (ns)
==================================  ======  ================
top, tap tables' read registers     128     2.767 to 2.784
top, ungated registers              1,749   3.046 to 3.205
top, flops behind the 29 gates      592     2.948 to 3.342
partition, read registers           199     2.684 to 2.780
partition, ungated registers        1,536   2.953 to 3.041
partition, flops behind the gates   1,589   2.894 to 3.134
==================================  ======  ================

Partition figures span the four copies. Without the read registers the
top spreads 0.395 ns, a partition 0.219 ns and the top to ``u_branch1``
0.449 ns. The designed advance therefore accounts for 0.18 ns of the top's
0.576 ns, and the rest is the gated flops, which alone spread 0.39 ns.

Cause
~~~~~

The 29 ``clk_core`` gates of the top form one group, ``clock_core_gates_1``,
fed from one tap of the delay line. Their clock pins lay within 35 ps of
each other, but the trees below them did not. In the top's own timing with
its extracted wires:

==========================================  =========================================  ======  ===============
gate                                        its flops                                  levels  clock pin to flops (ns)
==========================================  =========================================  ======  ===============
``u_basis_route/g_count[1]``                10, within 60 um of the gate               2       0.47
``u_reg_file/u_gate_access_rdata``          32, 350 um north of the gate               3       0.71
``u_rx_egress/u_fifo/g_word[2]``            34, along 640 um of the east arm           3       0.68
``u_rx_egress/u_fifo/g_word[5]``            34, along 640 um of the east arm           3       0.87
==========================================  =========================================  ======  ===============

Each word of the receive egress FIFO is one bank behind one gate, and its
bits are placed beside the same bits of the other words, so every word
spans the FIFO, from x = 1,858 to 2,500 um. The gate of word 5 sits at the
west end, and the tree builder drove the 300 um to the middle of the word
with an ``sg13g2_buf_4``. The groups sort the gates by the depth that their
fanout calls for (specification, section Clock gating), which counts the
flops but not their spread, and the one tap set only the group's mean. The
outline of release 1.2.1 changed no tree setting but moved these flops.
Over the outlines recorded in *Closure at the derived outline* the top's
skew has ranged from 0.35 to 0.58 ns with the same settings. Release 1.2's
layout was not rebuilt to compare group by group.

Fix
~~~

Once the tree is built, each gate's bank is timed, and every bank of a group
that lands earlier than the group's latest gets ``sg13g2_buf_2`` cells
ahead of its gate's clock pin, one at a time while each brings it nearer.
The group is then tapped from the delay line as before. The setting
``CLOCK_BALANCE_GATES`` turns this on at the top only. The partition's
banks lie inside their units and spread 0.24 ns, and its signed-off layout
stays as it is: its clock tree stage was redone with the setting off and
gave the same tree, the same last repair and the same latencies. The
``clk_tx`` and ``clk_rx`` groups needed no buffer. At the clock tree stage:

.. code-block:: text

   before: clock: clock_core_gates_1 fed from clk_core_delay_8, 592 pins at 2.928 to 3.207 ns, target 3.011
   after:  clock: clock_core_gates_1 banks of 29 gates from 1.919 to 2.198 ns, with 51 buffers from 2.131 to 2.243
           clock: clock_core_gates_1 fed from clk_core_delay_6, 592 pins at 2.940 to 3.052 ns, target 3.011

Result
~~~~~~

Both levels were built by ``make gds`` on 6 threads in 4.6 minutes. The
partition's stages from its clock tree on were redone, since the clock tree
scripts sign them, and took 2.0 minutes to its views, and the top took 2.6
minutes from its clock tree stage to GDS. The first build stopped in the
top's clock tree stage, because the undo of a buffer that overshot assumed
that every load on the net was a buffer. The undo now removes the driver of
the new net, and the build was then run twice with the same results. A third
build, after gates without flops were left out of the balancing, gave
finished DEFs of both levels equal byte for byte to the second. The
figures come from ``make check-clocks`` and ``make check-hierarchy`` with
``FLOW_LAST_STAGE=6_final`` (flat, slow corner for setup and latency, fast
for hold), ``make final-report`` (the top alone), ``make check-routes`` and
``make check-floorplan`` with ``FLOORPLAN_STAGE=6_final``. Sign-off's figures
are those of the whole run of release 1.2.1 and of ``signoff run
signoff/pimc.toml`` on the new top with ``--only slack,clocks,electrical``,
then ``placement`` and then ``power``, which passed all five (clock pin slew
at most 57.5 ps, port registers within 0.120 ns of the mean). ``make equiv-pimc`` proved the top's
final netlist equal to the RTL, and ``make scan-shift`` shifted every chain
of both levels.

=========================================  ================  ================
figure                                     release 1.2.1     release 1.3
=========================================  ================  ================
``clk_core`` insertion, every flop (ns)    2.684 to 3.342    2.688 to 3.226
skew within the top (ns)                   0.576             0.456
skew within a partition (ns)               0.428             0.428
skew top to partition, worst (ns)          0.658             0.538
without read registers, top (ns)           0.395             0.303
without read registers, partition (ns)     0.219             0.219
without read registers, top to partition   0.449             0.329
top's gated flops (ns)                     2.948 to 3.342    2.924 to 3.142
flow's report, top setup / hold (ns)       +0.634 / +0.099   +0.584 / +0.099
flat setup, slow / hold, fast (ns)         +0.331 / +0.099   +0.331 / +0.099
sign-off, top, setup / hold (ns)           +0.645 / +0.103   +0.608 / +0.100
clock gates' enables, setup / hold (ns)    +2.032 / +0.358   +1.691 / +0.358
``clk_tx``, ``clk_rx`` insertion (ns)      1.59, 2.03        1.61, 2.05
utilization, top logic, finished           65.1%             65.2%
cell area, top, sign-off (um2)             394,879           395,621
power, top alone, sign-off (mW)            27.716            27.927
hand-built clock cells in the top          32                83
=========================================  ================  ================

The top's skew is now set by the read registers' designed advance
(``u_tap_tables/u_interp/read_data[48]`` at 2.770 ns) against the register
tree's latest flop (``u_rx_dispatch/rx_data[26]`` at 3.226 ns), and between
the levels by the same flop against ``u_branch1``'s error snapshot read
register at 2.688 ns. Flat setup is that of a path inside the partition.
The least setup slack of the gates' enables fell by 0.34 ns, and the gate
that sets it was not looked up. Routing and the last repair left no violation
at either level, and the resets and channels checks passed.

The top's own power before is the whole run's 141.008 mW less four
partitions of 28.323 mW. Of the 0.211 mW that it gained, the 51 buffers
take 0.207 mW, so the block would come to about 141.2 mW against the goal
of 150.0 mW. ``make views`` wrote the hand-off views again, and ``make
check-views`` passed on them (16 minutes). The whole sign-off of this
layout with ``--record`` passed later, with 141.224 mW for the block, and so
did the Liberty revision comparison (+0.433 ns setup with the partitions'
views at revision 0.1.4), run record *Releases*, section Release 1.3.
