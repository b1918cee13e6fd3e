Nzega-PIMC design review
========================

The plan was read against the requirements twice, each time by readers who
had no part in it. Each finding was worked through a concrete case, and the
plan was changed where the case held. The table keeps the failing case, the
fix and the test or run that covers it. The testbench runs are named by
their plusargs (``test=NAME``), the project's own checks by their make
targets, and sign-off checks by their names.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - A stop at transmit index S lets the gate close between receive
       samples while receive samples below S + L are still to come, so they
       are lost or come out stale. A restart before the stop ends pairs an
       old receive sample with a new estimate.
     - The gate closes only after receive sample S + L - 1 has left the
       partition's fixed latency, with the partition idle. A restart before
       the gate closes cancels the stop and flushes the partition.
     - ``test=stop_pin`` (sleep at each clk_core offset of a sample, a
       cancel) and ``test=stop_reg``, every ``rx_out`` sample checked
   * - R2
     - high
     - With both streams counted from the branch's start, receive n reaches
       the pins within a sample of transmit n, so the estimate is never
       ready and nothing is corrected.
     - Loop offset L (reset 10): receive n is corrected from transmit
       samples up to n - L - D. Streams are counted from their start after
       an idle cycle, started together by the radio.
     - ``test=workload`` (streams together) and ``test=reset`` (receive
       about half a sample early)
   * - R3
     - high
     - Without an index in the partition, one underrun, overflow or reset
       makes receive n + 1 take yhat(n) for good.
     - ``basis_index`` and ``rx_index`` travel with the samples, FIFO
       entries are tagged, older entries are dropped and a sample without
       its entry passes uncorrected.
     - ``test=corners`` (underrun at L = 3, overflow at L = 30, then bit for
       bit) and ``test=faults`` (skid buffer overflow)
   * - R4
     - high
     - The gradient and the arbitrated tap fetch end at a cycle set by clock
       phase and other requesters, so the update lands a sample early or
       late and branches that never stopped lose bit exactness.
     - Updates at fixed transmit indices U0 + k B, captures from U + 3,
       update-late flag and assertion.
     - ``test=workload`` (stream clocks at 8.138 ns) and ``test=capacity``
       (at 5/4 of clk_core), tap reads during gradients in
       ``test=workload``, the update-late assertion
   * - R5
     - high
     - 54 real multipliers at 650 to 850 cells each would put 35,000 cells
       in the multipliers of one partition.
     - Three-multiplier complex products, multipliers shared over the
       slot, the slope path's multipliers shared with the gradient.
     - first-synthesis count by unit (*Nzega-PIMC run records*, section
       First synthesis)
   * - R6
     - medium
     - In ``shift``, scanned soft-reset flops drive the partitions' resets,
       so shifting zeros resets a partition mid-shift.
     - With ``test_mode`` high every reset comes from the ``rst_n`` pin
       through a mux after the synchronizers and the soft-reset logic.
     - ``make scan-shift`` on both levels' final netlists, with long runs
       of zeros and every partition ``rst_n`` watched (``make
       scan-shift-bad`` undoes the fix and fails); sign-off ``crossings``
   * - R7
     - medium
     - ``NTERMS`` = 5 needs 30 memories and 2 leaves 14, neither the 22 of
       the requirements.
     - ``NTERMS`` is chosen within 3 and 4.
     - first-synthesis record
   * - R8
     - medium
     - A soft reset of a running branch loses its in-flight receive
       samples, and one of a sleeping branch never releases, since its
       synchronizer has no clock.
     - A soft reset runs the stop sequence, holds reset with the gate open
       until release is reported, then restarts or closes the gate.
     - ``test=softreset`` (in mid-traffic, asleep, twice, during a stop,
       every output against the model, reset values read once the branch
       runs) and ``test=stop_gradient`` (without receive traffic)
   * - R9
     - medium
     - The restart budget 1 + 257 + 14 = 272 has no margin.
     - L = 10 bounds the lag, and the bound is counted in receive samples at
       the receive pins: 268 at worst.
     - ``test=stop_pin`` and ``test=stop_gradient`` at D = 252 and L = 10,
       corrected again 265 samples after the request
   * - R10
     - medium
     - A_DIN hold at the slow corner is up to 1.06 ns, so a 0.4 ns memory
       clock advance leaves about -0.37 ns on some 1,200 memory inputs.
     - Memory clocks tapped about 0.9 ns early, delay cells in the macro
       channel for the rest.
     - sign-off ``slack`` on the routed partition: hold +0.060 ns at the
       fast corner with the memory clocks 0.9 ns early (*Nzega-PIMC run
       records*, sections Clock trees and Sign-off)
   * - R11
     - medium
     - A 32-bit write to a 64-bit tap word drives all 64 bits, since A_BM
       is tied high.
     - The tap-table wrapper drives A_BM per 32-bit half.
     - ``test=regmap`` (each half written alone, both read back)
   * - R12
     - medium
     - A throughput figure that counts every output cannot fail, and a
       rounded capacity period falls behind the slot.
     - Only corrected outputs that match the model count, and the stream
       clocks run at exactly 5/4 of the testbench's ``clk_core`` period.
     - ``test=capacity``
   * - R13
     - medium
     - ``basis_gen`` needs 2.6 times the room of a 160 um west arm beside its
       tap table.
     - Die of about 3,060 by 2,190 um, arms about 200 um, tap tables along
       the north side of the horizontal arm.
     - floorplan from first-synthesis areas and the floorplan check
   * - R14
     - medium
     - x|x|^8 at the corner of the I/Q square is 22 times full scale and
       wraps in 12 bits.
     - Per-term shift and saturation in ``basis_gen`` and the model.
     - ``test=corners`` and ``test=faults`` (basis, estimate and slope at
       full scale)
   * - R15
     - medium
     - A configuration access granted in the cycle the gate closes never
       completes, and ``reg_ack`` hangs.
     - Grants stop at the stop request, and ``idle`` stays low while an
       access is in flight.
     - ``test=stop_access`` (an access at every offset of the stop
       sequence) and ``test=stop_reg``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - high
     - A restart just before a block boundary (D = 252, R = U - 5) captures
       uncorrected receive samples against stale history, and a gradient
       frozen by the stop is applied about 25 cycles after restart.
     - A restart or reset discards a capture, gradient or pending update,
       and the schedule starts at the first boundary with D + 5 history
       samples written. The model follows the same rule.
     - ``test=stop_gradient`` (stopped during a gradient, restarted at
       U - 5 with D = 252, bit for bit through the next two boundaries)
   * - S2
     - high
     - A chip reset in mid-traffic can open the two ports one sample apart,
       so receive n is corrected from transmit n - L - 1 without any flag.
     - Each stream starts only after an idle cycle with a sample of branch
       0. The radio must stop and restart both streams after ``rst_n``.
     - ``test=reset``: resets in mid-traffic with the streams restarted, bit
       for bit, and resets with every clock running and with each clock
       held, in which no port may take a transfer outside the edges of
       *Nzega-PIMC interface*, section Port opening
   * - S3
     - high
     - A stop or soft reset with no receive traffic never ends, and an
       access to the stopping branch hangs the register port.
     - The receive condition of the stop is waived after 64 ``clk_core``
       cycles without a sample of the branch, and accesses to a stopping
       branch complete with the error response.
     - ``test=stop_gradient`` (a stop and a soft reset before the streams
       start, with accesses during the stop) and ``test=stop_access``
   * - S4
     - high
     - With 5 index bits the partition cannot find the next multiple of
       B = 1,024 after a stop, so its schedule leaves the model's.
     - ``basis_index`` carries 10 bits.
     - ``test=stop_gradient`` (blocks after a restart land on the model's
       indices)
   * - S5
     - medium
     - A change of transmit source in mid-rotation shifts the branch's
       transmit count by one for good.
     - Transmit samples are counted per stream ahead of the source select.
       Source changes are made only with the streams idle or the branch
       stopped.
     - ``test=workload`` (branches 2 and 3 fed from streams 3 and 2)
   * - S6
     - medium
     - A short sleep pulse makes the restart wait for the stop to finish,
       and correction resumes about 275 samples after the pin falls.
     - A restart request before the gate closes cancels the stop at the
       next transmit index, without closing the gate.
     - ``test=stop_gradient`` (a short pulse during a gradient, corrected
       again 193 samples after it)

Found by the testbench
----------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - T1
     - high
     - A tap fetch granted in the cycle a stop closes the gate is answered
       into a stopped partition. The fetch stays served, so the branch's
       next stop never ends.
     - The tap tables grant a branch no fetch from the cycle its stop may
       close the gate until the gate opens again. A fetch raised in that
       window is served after the restart, which has dropped its update.
     - ``test=stop_fetch`` (stops at eight offsets around the fetch in
       each branch, four blocks; fails at the first stop without the fix)
