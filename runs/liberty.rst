Timing with the PDK's cell Liberty
==================================

The flow and sign-off read the standard cells' Liberty that the flow's
platform carries (revision 0.1.3). The PDK's own copy of the same corners
is revision 0.1.4. On the final layouts of release 1.1, ``make
liberty-compare`` read the partition's ``func`` setup at the slow corner as
+0.205 ns with revision 0.1.3 and -0.063 ns with revision 0.1.4, and its
hold at the fast corner as +0.040 and -0.031 ns. The top read flat lost the
same 0.27 ns inside its partitions.

Cause
-----

The two revisions' delay, transition and constraint tables agree to the
fifth significant digit in every cell (a comparison of every ``cell_rise``,
``cell_fall`` and constraint table of the slow, typical and fast files).
What changed is the input pins' capacitance ranges. OpenSTA loads a net
with the upper end of each pin's ``rise_capacitance_range`` and
``fall_capacitance_range`` in a setup check and with the lower end in a
hold check. Over the 206 input pins of the library:

=====================  ===============  ===============  ===============
file                   upper / nominal  largest          lower / nominal
=====================  ===============  ===============  ===============
0.1.3, slow            1.039 (mean)     1.395            0.959 (mean)
0.1.4, slow            1.154 (mean)     1.716            0.863 (mean)
0.1.4, fast            1.179 (mean)     1.736            0.851 (mean)
=====================  ===============  ===============  ===============

The nominal capacitance lies inside both revisions' ranges on every pin.
Every net of revision 0.1.4 is therefore loaded about 11% more at slow and
10% less at fast than in revision 0.1.3, which makes every stage slower or
faster by a few picoseconds. On the worst path of the partition, from
``u_interp/tap[10]`` to ``u_interp/g_lane[0].sum[25]`` through 27 cells,
the data path grew from 5.173 to 5.386 ns and the launching clock by
0.055 ns, while the capturing clock and the setup time stayed within
0.01 ns:

.. code-block:: text

   0.1.3   4.9532 ^ u_interp/_08167_/Y (sg13g2_a221oi_1)    ...   0.2054 slack (MET)
   0.1.4   5.1083 ^ u_interp/_08167_/Y (sg13g2_a221oi_1)    ...  -0.0630 slack (VIOLATED)

No single cell or table makes the 0.27 ns. A path of 27 stages loses
about 8 ps a stage.

Fix
---

Because the tables are the same and the nominal load lies inside both
ranges, a layout that meets revision 0.1.4's ranges meets revision 0.1.3 as
well. The flow now reads the PDK's revision for its slow, typical and fast
corners (``CELL_LIB_DIR`` in ``flow/common.mk``), so that placement repair,
the clock tree, timing repair after the tree and after global routing, and
the repair on the routed layout all work against the wider ranges. The
views of the partition and the top, the hand-off SDC evaluation, the
read-back of the views and the final reports read the platform's copy
(``SIGNOFF_CELLS`` in the Makefile), as sign-off does. The constraints, the
limits and the revision that sign-off reads did not change.

This was the first attempt, and both levels met both revisions in it; the
layouts were built at release 1.2's outline in the same run
(*Closure at the derived outline*, section Release 1.2).

Results
-------

Figures of ``make liberty-compare`` on the finished layouts, worst slack in
ns, setup at slow and hold at fast in mode ``func`` (``shift`` is met with
more margin in every reading):

========================================  =========  ===========  ===========  ===========
reading                                   check      1.1, 0.1.3   1.1, 0.1.4   1.2, 0.1.4
========================================  =========  ===========  ===========  ===========
``pimc_branch``                           setup      +0.205       -0.063       +0.133
``pimc_branch``                           hold       +0.040       -0.031       +0.071
``pimc``, partitions as their views       setup      +0.786       +0.507       +0.507
``pimc``, partitions as their views       hold       +0.113       +0.038       +0.089
``pimc`` flat, both netlists              setup      +0.205       -0.063       +0.133
``pimc`` flat, both netlists              hold       +0.095       +0.028       +0.071
========================================  =========  ===========  ===========  ===========

With revision 0.1.3 release 1.2 reads +0.374 and +0.093 ns at the
partition, +0.716 and +0.102 ns at the top with the views, and +0.374 and
+0.093 ns flat. The check passed every one of its 24 rows:

.. code-block:: text

   PASS pimc_branch      func   setup slow  0.1.3  +0.3741  0.1.4  +0.1327
   PASS pimc_branch      func   hold  fast  0.1.3  +0.0930  0.1.4  +0.0712
   PASS pimc_views       func   setup slow  0.1.3  +0.7159  0.1.4  +0.5073
   PASS pimc_flat        func   hold  fast  0.1.3  +0.0930  0.1.4  +0.0712
   liberty compare: PASS

Sign-off, which reads revision 0.1.3 with its own extraction, gave the
partition +0.436 ns setup and +0.093 ns hold.

``make liberty-compare`` is now a check with a verdict: a row fails on a
negative setup slack at slow or a negative hold slack at fast with either
revision, in either mode, for the partition, the top with the partitions'
views and the top read flat, and a session that gives no figure, stops or
reads the wrong revision fails too. ``make liberty-compare-bad`` shows it
failing on a set of session logs with one negative setup row in revision
0.1.4, and on a set with a missing log and an unparsable line. It runs in
``make signoff``.

The partition finished with 600,307 um2 of cells against 588,678 um2 in
release 1.1 (2% more), most of it the repair against the wider ranges,
which leaves it at 63.0% of its free area, inside its band of 60% to 64%.
The run of ``make liberty-compare`` took 34 minutes on 2 sessions side by
side, beside a whole sign-off; ``make signoff`` now runs 6.
