Nzega-PIMC runs
===============

One row a run that decided something. Slack is at the slow corner for
setup and at the fast corner for hold, in ns, with ideal clocks until a
clock tree is built. Area is the standard-cell area in mm2, memories aside.
Overflow and DRC count are those of global and detailed routing.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - first partition RTL, ``NTERMS`` = 4
     - ``pimc_branch``
     - synthesis
     - +0.12 (estimate)
     -
     -
     -
     -
     - 0.95
     - *First synthesis*, section Size of the partition
   * - first placement, ``NTERMS`` = 4
     - ``pimc_branch``
     - detailed placement
     - -0.258
     - -5.40
     - -0.249
     -
     -
     - 0.73
     - *Placement*
   * - first placement, ``NTERMS`` = 4
     - ``pimc``
     - detailed placement
     - +0.118
     - 0
     - -0.173
     -
     -
     - 0.43
     - *Placement*
   * - placement, ``NTERMS`` = 3, grown outline
     - ``pimc_branch``
     - detailed placement
     - -0.173
     - -0.86
     - -0.202
     -
     -
     - 0.59
     - *Placement*
   * - placement, ``NTERMS`` = 3, grown outline
     - ``pimc``
     - detailed placement
     - +0.262
     - 0
     - -0.185
     -
     -
     - 0.38
     - *Placement*
   * - placement, ``scan_en`` timed from the clock edge
     - ``pimc_branch``
     - detailed placement
     - +0.188
     - 0
     - -0.205
     -
     -
     - 0.59
     - *Placement*
   * - placement, ``scan_en`` timed from the clock edge
     - ``pimc``
     - detailed placement
     - +0.138
     - 0
     - -0.187
     -
     -
     - 0.38
     - *Placement*
   * - placement after the receive output registers got their reset
     - ``pimc``
     - detailed placement
     - +0.268
     - 0
     - -0.156
     -
     -
     - 0.38
     - *Placement*
