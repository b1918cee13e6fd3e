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
