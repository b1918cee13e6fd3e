First synthesis
===============

Both levels were synthesized at full size from the RTL of commit 35cbd1d,
with ``NTERMS`` = 3 as the package sets it, by
``make build/synth/pimc_branch/synth.v build/synth/pimc/synth.v`` and
``make synth-counts`` (settings in ``tools/README.rst``). The partition is
synthesized alone with its five memories. The top reads it as a black box
and holds only its own logic and the two tap tables. For the choice of
``NTERMS`` the same RTL was also synthesized with ``NTERMS`` = 4, on a copy
whose package differed in that one constant.

Counts are logic cells, which leave out buffers and tie cells, counted by
``scripts/cell_counts.py`` from the hierarchical netlists. Area is
standard-cell area, memories aside. Neither includes scan, the clock tree or
repair, which the layout adds.

Results by level
----------------

====================  ===========  ===========  ===========  ===========
figure                partition 3  partition 4  top 3        top 4
====================  ===========  ===========  ===========  ===========
logic cells           37,159       43,971       16,759       19,796
flops                 3,324        3,825        3,270        3,475
buffers               832          995          662          740
cell area (um2)       495,206      583,660      291,366      329,030
memory area (um2)     332,888      332,888      100,978      100,978
estimated slack (ns)  +0.002       +0.030       +0.030       +0.150
run time (s)          8.3          10.9         2.3          2.9
====================  ===========  ===========  ===========  ===========

The slack is the synthesis estimate at the slow corner, with wires, clock
tree and port buffers estimated. Run times are wall-clock on 3 threads. Two
runs of the same inputs gave the same netlists.

Cells by unit
-------------

The row "own cells" holds the cells of the level module itself, in the
partition mostly its edge registers. Flops, buffers and area are those at
``NTERMS`` = 3.

Partition ``pimc_branch``:

====================  =========  =========  =======  ========  =============
unit                   NTERMS 3   NTERMS 4    flops   buffers     area (um2)
====================  =========  =========  =======  ========  =============
``u_fir``                13,268     14,175      573        61        153,290
``u_slope``               9,134     11,944      491        68        108,139
``u_interp``              6,850      8,990      292        28         76,822
``u_update``              2,011      2,134      251        88         29,410
``u_branch_regs``         1,572      2,031      376       192         31,238
``u_slot_engine``         1,105      1,375      357       129         25,166
``u_corr_fifo``           1,069      1,088      320        98         23,411
own cells                   975        998      295        72         21,075
``u_subtract``              679        660      192         0         14,446
``u_snapshot``              401        482      149        96         10,220
``u_gradient``               91         90       26         0          1,863
``u_reset_sync``              4          4        2         0            125
total                    37,159     43,971    3,324       832        495,206
====================  =========  =========  =======  ========  =============

Top ``pimc``, partitions aside:

====================  =========  =========  =======  ========  =============
unit                   NTERMS 3   NTERMS 4    flops   buffers     area (um2)
====================  =========  =========  =======  ========  =============
``u_basis_gen``           8,731     11,752      815        70        115,765
``u_rx_egress``           1,807      1,797      506       163         38,252
``u_rx_ingress``          1,556      1,549      496       140         35,038
``u_tx_ingress``          1,151      1,156      376       107         26,340
``u_branch_ctrl``           983        985      208        16         16,955
``u_reg_file``              791        791       93        33         11,524
``u_rx_dispatch``           483        497      266         0         15,130
``u_reg_bridge``            417        417      139        38          9,507
``u_tap_tables``            372        371      224        64         12,749
``u_basis_route``           282        303      126         9          7,656
own cells                   155        145        0        22          1,300
``u_reset_ctrl``             31         33       21         0          1,150
total                    16,759     19,796    3,270       662        291,366
====================  =========  =========  =======  ========  =============

Against the plan
----------------

The plan sizes each partition at 26,000 cells and the top at 24,000, 128,000
in all.

==========  ==================  ==================  ==================
``NTERMS``  partition           top                 all levels
==========  ==================  ==================  ==================
plan        26,000              24,000              128,000
3           37,159 (+43%)       16,759 (-30%)       165,395 (+29%)
4           43,971 (+69%)       19,796 (-18%)       195,680 (+53%)
==========  ==================  ==================  ==================

``NTERMS`` = 3 is recommended, and it is the value the package holds. The
partition, which is placed four times and carries 90% of all cells, is
nearest its estimate at 3, and so is the total. Only the top is nearer at 4.
At 3 the partition's cell area at 62% utilization needs about 0.80 mm2 of
core beside its memories and their channels, against 0.94 mm2 at 4. The
22 memories hold at either value.

The partition is off its estimate even at 3, by 11,159 cells. Three units
hold most of it: ``u_fir`` (three complex multipliers shared over the slot),
``u_slope`` and ``u_interp``. ``u_fir`` hardly changes with ``NTERMS``, and it
alone is about twice what its multiplier count at 650 to 850 cells each
suggests, so its pipeline registers and accumulators are the place to look
first. The top is under its estimate at either value.

Constraints, crossings and structure
------------------------------------

After the partition's typical timing view was added to the flow and the
reset synchronizer's direct clear was taken out again (commit c45cbe1 and
the flow commit after it), the early check passes on both placed levels, and
the crossing, structure and size checks pass on the placed netlists (the
partition's scan chains stitched, the top reading the partition's placed
views):

.. code-block:: text

   pimc_branch --early 3_place.def   lock 2/2, constrained 19/19, exceptions 3/3, sdc 22/22
   pimc        --early 3_place.def   lock 2/2, constrained 19/19, exceptions 3/3, sdc 25/25
   pimc_branch size, structure, crossings   2/2, 6/6, 4/4
   pimc        size, structure, crossings   2/2, 7/7, 11/11

On the way, two faults were found and mended. The reset synchronizer had
briefly been given an output of ``stage2 & rst_n_in``, so that a reset that
is low at power-up holds before the first clock edge in simulation. The
reset crossing check then failed at both levels, because the raw reset
reached every flop's clear through the gate:

.. code-block:: text

   fail reset/rst_n: rst_n to basis_valid_q: stage 1 of 2 (basis_valid_q) must
        feed one flip-flop of its own clock and nothing else, ...

The gate was taken out, and the partition's assertions now start one edge
after power-up instead. Second, the first version of the branch clocks named
each stop gate's own clock pin as the source of its generated clock. On a
test netlist the timer then never finished its first worst-slack search (six
sessions ran for half an hour before they were stopped). With the
``clk_core`` port as the source it ends in seconds, and the clock is the
same, since the gate's clock pin is on the clk_core net.

Size of the partition
---------------------

The first complete partition RTL synthesized to 68,618 cells at
``NTERMS`` = 4 (66,523 logic cells, 7,534 flops, about 0.95 mm2 of cells),
which would have made a partition of about 2 mm2 and a die well over 7 mm2.
The cause was a slope path that copied the interpolator and the FIR (17
multipliers used only during a capture), multipliers split into registered
partial products (about 950 cells and 40 flops each), and a register bank
for the pending coefficients. The slope path now computes one delay
gradient product every fourth captured sample on lanes that take the
interpolator's own history reads and compute the coefficient gradient
outside a capture, the multipliers are flat, and the pending coefficients
wait in the snapshot memories. The specification's delay gradient was
changed to match (*Nzega-PIMC plan*, section Block LMS).

=====================  ==========  ==========  ==========
figure, NTERMS = 4     first RTL   second RTL  change
=====================  ==========  ==========  ==========
cells                  68,618      43,971      -36%
flops                  7,534       3,825       -49%
multipliers            36          25          -11
cell area (um2)        949,000     583,660     -38%
=====================  ==========  ==========  ==========

Not checked
-----------

Slack after layout, hold, and the growth from scan, tree and repair were not
judged here. The counts are repeated with ``make synth-counts`` whenever the
RTL changes.
