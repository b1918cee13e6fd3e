Reproducible builds
===================

Each stage of a level is redone only when the content of its inputs changes.
Before it runs, make writes the stage's signature (``stamps/STAGE.sig``), the
hashes of the files that the stage reads, and runs the stage when the
signature differs from the one left by the last run. The previous stage's
database is one of those files, so a change reaches every later stage
through the databases. ``make signoff`` on a clean checkout then gives the
layouts of the record only if every file that a stage reads is in its
signature.

At release 1.2.1 the top built over the folder of an earlier top came out
different from a clean build of the same commit, from the floorplan on
(*Closure at the derived outline*, section Release 1.2.1). The builds
below find the cause and show the fix.

Builds
------

Every build ran ``make synth gds views`` on 6 threads, both levels, in a
clone whose ``build/`` pointed to a folder of its own. A new folder held
only the synthesized netlists of the working build. The synthesis inputs
are the same at every commit below, so synthesis was not run again.

The first pair builds release 1.2 (``99d06cc``), whose stage databases
came out as in its release run, then the current commit (``c4683c2``) over
a copy of that folder. The top came out equal to the
clean build at every stage, and the clean build equal to the clean
working build. The outline changed between the two commits, so the
partition's abstract changed, ``1_synth.odb`` of the top changed, and every
stage of the top was redone.

The second pair builds ``5566143``, the first commit at the 1.2.1 outline,
whose last repair of the routed layout ran one round, and then the current
commit over a copy of that folder. Only the repeated rounds of the last
repair differ between the two. The partition was rebuilt from its finish
and its views were written again, and of the top only the import and the
finish ran:

.. code-block:: text

   synth.sig changed
   1_synth                            0             63 59cec841f873b9f0e7c0
   finish.sig changed

Its final DEF differs from the clean build's, and its figures are those of
the layout that the first 1.2.1 record was taken from (overflow of 5,777
tracks, 0.398 mm2 of cells, *Nzega-PIMC runs*).

Cause
-----

The second round of the partition's last repair rerouted three nets, so its
timing views changed by up to 3 ps in 81 lines of the slow Liberty (59 of
the typical one, 49 of the fast one) while its abstract stayed exactly as
it was:

.. code-block:: text

   <  values("1.92878,1.9343,1.93974,1.95085,1.9856,2.02137,2.07822,2.14675");
   >  values("1.9287,1.93421,1.93965,1.95076,1.98552,2.02128,2.07814,2.14666");

The views were signed only by the top's import, whose database holds the
abstract but no timing, so ``1_synth.odb`` came out identical and the
floorplan's signature was byte for byte the same in both builds. The
floorplan, placement, clock tree and routing stages were therefore kept
from the earlier folder, although each of them times against the views
and the clock tree reads the partition's insertion from the slow view.
A clean build runs them against the new views.

The two floorplans, written as DEF and compared object by object, differ
only in the repair of the floorplan stage. The die, the 606 rows, the 14
track patterns, the 247 pins, the 17,982 components with their masters and
places, and the names and order of the 18,574 nets are equal. Six nets
differ: the three buffers that the repair put on the BIST data inputs of
each tap table drive other groups of pins.

.. code-block:: text

   NETS: 18574 / 18574, only first 0, only second 0, changed 6, order same
     < - net2643 ( u_tap_tables/u_deriv/rebuffer2643 Y ) ( u_tap_tables/u_deriv/u_macro A_BIST_DIN[23] ) ...
     > - net2643 ( u_tap_tables/u_deriv/rebuffer2643 Y ) ( u_tap_tables/u_deriv/u_macro A_BIST_DIN[9] ) ...
   components: 0 with another master, 0 placed elsewhere

From placement on the layouts part widely: of the placed components
common to both, 16,929 stand elsewhere (2,755 of them with another master),
and about 3,400 are in one layout only. The floorplan's log
shows no difference, since the repair reports the same counts.

Fix
---

Every stage of a level now signs the views of the partitions in it,
together with its scripts and settings, so a change of the views' timing
redoes the floorplan and everything after it. The clock tree, routing and
finish stages also sign the constraints written beside the previous
stage's database (``3_place.sdc``, ``4_cts.sdc``, ``5_route.sdc``), which
they read but did not sign. That second gap was found by reading the
rules and was not seen to change a layout. A folder built before the fix
redoes its clock tree, routing and finish once, since their signatures
gained a file.

With the fix (``7b34aee``), the top built over a copy of ``5566143``'s folder
redid every stage of the top from the floorplan on, and its ``2_floorplan``,
``3_place``, ``4_cts``, ``5_route`` and ``6_final`` DEFs equal those of the
clean build. A clean build with the fix gives both levels' final DEFs
exactly as the clean working build did, so the fix changes no layout. Run
again on its own folder, ``make synth gds views`` redid nothing.

Results
-------

.. list-table::
   :header-rows: 1

   * - build
     - top stages run
     - top's ``6_final.def``
     - setup / hold (ns)
     - overflow
     - cells (mm2)
     - time
   * - release 1.2, clean
     - all
     - release 1.2's layout
     - +0.506 / +0.089
     - 2,114
     - 0.394
     - 5.4 min
   * - ``c4683c2`` over release 1.2's folder
     - all
     - equal to the clean build
     - +0.492 / +0.062
     - 5,983
     - 0.395
     - 8.8 min
   * - ``c4683c2``, clean
     - all
     - equal to the clean working build
     - +0.492 / +0.062
     - 5,983
     - 0.395
     - 6.2 min
   * - ``5566143``, clean
     - all
     - the earlier top
     - +0.561 / +0.084
     - 5,777
     - 0.398
     - 6.0 min
   * - ``c4683c2`` over ``5566143``'s folder
     - import and finish
     - differs from the clean build, equal to ``5566143``'s
     - +0.561 / +0.084
     - 5,777
     - 0.398
     - 3.0 min
   * - ``7b34aee`` over ``5566143``'s folder
     - all
     - equal to the clean build
     - +0.492 / +0.062
     - 5,983
     - 0.395
     - 7.8 min
   * - ``7b34aee``, clean
     - all
     - equal to the clean build before the fix
     - +0.492 / +0.062
     - 5,983
     - 0.395
     - 8.5 min

Setup at the slow corner and hold at the fast corner are the flow's, after
the last repair of the routed top. Overflow is that of global routing in
tracks, and cells are the top's cell area less its partitions and tap
tables, as in *Nzega-PIMC runs*. Detailed routing left no violation in any
build. Times are wall-clock for both levels, one build at a time.

Not checked: the sign-off command was not run on these layouts, and the
builds started from the netlists of the working build, not from
synthesis. The PDK's cell and memory files are read but not signed by
any stage, since they are installed with the kit and change only with it.
