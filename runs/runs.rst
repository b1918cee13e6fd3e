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
   * - first routes, stop gates fixed before the rows were cut
     - ``pimc``
     - detailed route
     - +0.230 (global route)
     - 0
     - +0.102
     - 0
     - 9
     -
     - *Routing and finish*, section First run
   * - first full run, flow's extraction
     - ``pimc_branch``
     - GDS
     - +0.020 (sign-off)
     - 0
     - +0.075
     - 0
     - 0
     -
     - *Routing and finish*, section First run
   * - first full run, flow's extraction
     - ``pimc``
     - GDS
     - +0.216 (flow)
     - 0
     - +0.090
     - 0
     - 0
     -
     - *Routing and finish*, section First run
   * - repair margins on global routes
     - ``pimc_branch``
     - GDS
     - +0.302 (sign-off)
     - 0
     - +0.066
     - 0
     - 0
     -
     - *Routing and finish*, section Repair margins
   * - slew margin 30%, dropped
     - ``pimc_branch``
     - GDS
     - +0.092 (sign-off)
     - 0
     - +0.071
     - 0
     - 0
     -
     - *Routing and finish*, section Repair margins
   * - via resistance from the LEF, corner capacitance
     - ``pimc_branch``
     - GDS
     - -0.071 (sign-off)
     - -0.17
     - +0.071
     - 0
     - 0
     -
     - *Clock trees*, section Read path into the slope
   * - read registers clocked 0.4 ns early
     - ``pimc_branch``
     - GDS
     - +0.332 (sign-off)
     - 0
     - +0.054
     - 0
     - 0
     -
     - *Clock trees*, section Read path into the slope
   * - last repair with ``test_mode`` released
     - ``pimc``
     - GDS
     - +0.540 (sign-off)
     - 0
     - +0.092
     - 0
     - 0
     -
     - *Routing and finish*, section Repair margins
   * - buffers renamed, scan ends on the register tree
     - ``pimc_branch``
     - GDS
     - -0.381 (flow)
     - -
     - +0.063
     - 0
     - 0
     -
     - *Clock trees*, section Read path into the slope
   * - read registers clocked 0.7 ns early, flop skew 0.90 ns
     - ``pimc_branch``
     - GDS
     - +0.234 (sign-off)
     - 0
     - +0.051
     - 0
     - 0
     - 0.61
     - *Clock trees*, section Read path into the slope
   * - read registers clocked 0.7 ns early, flop skew 0.85 ns
     - ``pimc``
     - GDS
     - +0.492 (sign-off)
     - 0
     - +0.062
     - 0
     - 0
     - 0.41
     - *Clock trees*, section Read path into the slope
   * - read registers 0.3 ns early, setup in the last repair
     - ``pimc_branch``
     - GDS
     - +0.300 (sign-off)
     - 0
     - +0.070
     - 0
     - 0
     - 0.61
     - *Routing and finish*, section Results
   * - read registers 0.3 ns early, setup in the last repair
     - ``pimc``
     - GDS
     - +0.565 (sign-off)
     - 0
     - +0.081
     - 0
     - 0
     - 0.41
     - *Routing and finish*, section Results
   * - placement with the kit's via resistance
     - ``pimc_branch``
     - detailed placement
     - -0.005
     - -0.00
     - -0.203
     -
     -
     - 0.59
     - *Clock trees*, section Read path into the slope
   * - placement with the planned clock offsets as ideal latency
     - ``pimc_branch``
     - detailed placement
     - +0.279
     - 0
     - -0.103
     -
     -
     - 0.59
     - *Clock trees*, section Read path into the slope
   * - placement with the planned clock offsets as ideal latency
     - ``pimc``
     - detailed placement
     - +0.262
     - 0
     - -0.127
     -
     -
     - 0.38
     - *Clock trees*, section Read path into the slope
   * - final run, clock offsets planned from placement on
     - ``pimc_branch``
     - GDS
     - +0.297 (sign-off)
     - 0
     - +0.060
     - 0
     - 0
     - 0.60
     - *Routing and finish*, section Results
   * - final run, clock offsets planned from placement on
     - ``pimc``
     - GDS
     - +0.349 (sign-off)
     - 0
     - +0.112
     - 0
     - 0
     - 0.41
     - *Routing and finish*, section Results
   * - whole sign-off, partition
     - ``pimc_branch``
     - GDS
     - +0.297 (sign-off)
     - 0
     - +0.060
     - 0
     - 0
     - 0.60
     - *Sign-off*
   * - tap fetches held while a stop gate closes, whole sign-off
     - ``pimc``
     - GDS
     - +0.568 (sign-off)
     - 0
     - +0.087
     - 0
     - 0
     - 0.41
     - *Sign-off*
   * - outline from the finished layouts' growth, no arm floor, whole sign-off
     - ``pimc_branch``
     - GDS
     - +0.303 (sign-off)
     - 0
     - +0.078
     - 0
     - 0
     - 0.60
     - *Closure at the derived outline*
   * - outline from the finished layouts' growth, no arm floor, whole sign-off
     - ``pimc``
     - GDS
     - +0.648 (sign-off)
     - 0
     - +0.090
     - 0
     - 0
     - 0.41
     - *Closure at the derived outline*
   * - placement setup repair, top grown by its repaired ratio, release run
     - ``pimc_branch``
     - GDS
     - +0.303 (sign-off)
     - 0
     - +0.078
     - 0
     - 0
     - 0.603
     - *Closure at the derived outline*, *Release 1.0*
   * - placement setup repair, top grown by its repaired ratio, release run
     - ``pimc``
     - GDS
     - +0.590 (sign-off)
     - 0
     - +0.092
     - 0
     - 0
     - 0.411
     - *Closure at the derived outline*, *Release 1.0*
   * - clock gates on the register banks, a gate for each FIFO entry; whole sign-off failed ``gatesim`` from random starts
     - ``pimc_branch``
     - GDS; sign-off of timing and power, 28.3 mW
     - +0.297 (sign-off)
     - 0
     - +0.077
     - 0
     - 0
     -
     - *Power recovery by clock gating*
   * - gates of banks with a reset open in reset, entries as registers of their own
     - ``pimc_branch``
     - sign-off (failed ``rtl``; equivalence with release 1.0 undecided)
     - +0.282 (sign-off)
     - 0
     - +0.056
     - 0
     - 0
     - 0.582
     - *Power recovery by clock gating*
   * - FIFO and skid entries behind one gate each, final layout
     - ``pimc_branch``
     - GDS, sign-off passed, 28.1 mW
     - +0.284 (sign-off)
     - 0
     - +0.042
     - 0
     - 0
     - 0.589
     - *Power recovery by clock gating*
   * - FIFO and skid entries behind one gate each, final layout
     - ``pimc``
     - GDS, sign-off failed ``crossings`` on renamed FIFO words, 140.1 mW
     - +0.878 (sign-off)
     - 0
     - +0.114
     - 0
     - 0
     - 0.391
     - *Power recovery by clock gating*
   * - outline of the gated netlists, repair against the PDK's cell Liberty
     - ``pimc_branch``
     - GDS, sign-off passed, 28.2 mW
     - +0.436 (sign-off)
     - 0
     - +0.093
     - 0
     - 0
     - 0.600
     - *Closure at the derived outline*, section Release 1.2; *Timing with the PDK's cell Liberty*
   * - outline of the gated netlists, repair against the PDK's cell Liberty
     - ``pimc``
     - GDS, sign-off passed, 140.2 mW
     - +0.810 (sign-off)
     - 0
     - +0.105
     - 0
     - 0
     - 0.386
     - *Closure at the derived outline*, section Release 1.2; *Timing with the PDK's cell Liberty*
   * - memory channels of two rows, release 1.2's growths
     - ``pimc_branch``
     - detailed placement (failed: a read register overlaps the memory below)
     -
     -
     -
     -
     -
     -
     - *Closure at the derived outline*, section Release 1.2.1
   * - memory channels of three rows, release 1.2's growths
     - ``pimc_branch``
     - GDS, 9 gcell edges short of tracks at global route
     - +0.003 (flow, 0.1.4)
     - 0
     - +0.044
     - 486
     - 0
     - 0.600
     - *Closure at the derived outline*, section Release 1.2.1
   * - four-row channels, die at the step nearest the top's target, one round of the last repair
     - ``pimc_branch``
     - GDS, sign-off failed ``electrical`` (one slew at 0.73 ns against 0.6)
     - +0.415 (sign-off)
     - 0
     - +0.075
     - 287
     - 0
     - 0.597
     - *Closure at the derived outline*, section Release 1.2.1
   * - four-row channels, last repair repeated until clean
     - ``pimc_branch``
     - GDS, sign-off passed, 28.3 mW
     - +0.415 (sign-off)
     - 0
     - +0.075
     - 287
     - 0
     - 0.597
     - *Closure at the derived outline*, section Release 1.2.1
   * - four-row channels, last repair repeated until clean, built over an earlier top's folder
     - ``pimc``
     - GDS, sign-off passed, 141.0 mW, die 6,557,993 um2; a clean build differs
     - +0.890 (sign-off)
     - 0
     - +0.115
     - 5777
     - 0
     - 0.398
     - *Closure at the derived outline*, section Release 1.2.1
   * - four-row channels, last repair repeated until clean, clean build
     - ``pimc``
     - GDS, sign-off passed, 141.0 mW, die 6,557,993 um2
     - +0.645 (sign-off)
     - 0
     - +0.103
     - 5983
     - 0
     - 0.395
     - *Closure at the derived outline*, section Release 1.2.1
   * - ``c4683c2`` built over the folder of ``5566143``, before the signature fix
     - ``pimc``
     - GDS; floorplan to routing kept from the earlier folder, final DEF differs from the clean build
     - +0.561 (flow)
     - 0
     - +0.084
     - 5777
     - 0
     - 0.398
     - *Reproducible builds*
   * - signature fix, built over the folder of ``5566143``
     - ``pimc``
     - GDS; every stage redone, final DEF equal to the clean build
     - +0.492 (flow)
     - 0
     - +0.062
     - 5983
     - 0
     - 0.395
     - *Reproducible builds*
   * - top's gated banks brought to their group's latest by buffers ahead of the gates
     - ``pimc``
     - GDS, sign-off's slack, clocks and electrical passed, ``clk_core`` skew 0.456 ns
     - +0.608 (sign-off)
     - 0
     - +0.100
     - 5821
     - 0
     - 0.396
     - *Clock trees*, section Release 1.3
   * - release 1.3, testbench with the register port skew and the second soft reset, whole sign-off with ``--record``
     - ``pimc_branch``
     - GDS, sign-off passed (29 checks), 28.3 mW; layout unchanged from release 1.2.1
     - +0.415 (sign-off)
     - 0
     - +0.075
     - 287
     - 0
     - 0.597
     - *Releases*, section Release 1.3
   * - release 1.3, balanced gated banks, whole sign-off with ``--record``
     - ``pimc``
     - GDS, sign-off passed (30 checks), 141.2 mW, die 6,557,993 um2
     - +0.608 (sign-off)
     - 0
     - +0.100
     - 5821
     - 0
     - 0.396
     - *Releases*, section Release 1.3
   * - soft reset ECO, partition with its bench on the patched top, whole sign-off
     - ``pimc_branch``
     - sign-off passed (30 checks), layout of release 1.3
     - +0.415 (sign-off)
     - 0
     - +0.075
     -
     - 0
     - 0.597
     - *Soft reset ECO*, section Sign-off
   * - soft reset ECO, 28 cells on release 1.3's finished top, whole sign-off
     - ``pimc``
     - GDS, sign-off failed on fanout (six state flops at 9 and 10 loads), stopped
     - +0.583 (flow)
     - 0
     - +0.099
     -
     - 0
     - 0.396
     - *Soft reset ECO*, section Sign-off
   * - release 1.4, ``make signoff`` on a clean clone of ``5cf9e1c``, partition
     - ``pimc_branch``
     - GDS, sign-off ``--release`` passed (31 checks), 28.3 mW, layout of release 1.3
     - +0.415 (sign-off)
     - 0
     - +0.075
     -
     - 0
     - 0.597
     - *Releases*, section Release 1.4
   * - release 1.4, ``make signoff`` on a clean clone of ``5cf9e1c``, the ECO's top
     - ``pimc``
     - GDS, sign-off ``--release`` passed (32 checks), 141.2 mW, 34 cells added
     - +0.606 (sign-off)
     - 0
     - +0.100
     -
     - 0
     - 0.396
     - *Releases*, section Release 1.4
