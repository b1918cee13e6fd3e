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

Review of the clock gating
--------------------------

The functional clock gates of release 1.1 were worked through the clocking,
stop, reset and test rules of the plan, with the gate cell's figures taken
from the kit's Liberty (sg13g2_slgcp_1 at 1.08 V and 125 C, and at 1.32 V and
-40 C). Rows that hold are kept short.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - G1
     - none
     - The gating check holds. An enable launched at the flops' mean (about
       0.45 ns clock-to-output at slow) meets a latch setup of 0.09 to
       0.25 ns at a gate clocked up to 0.8 ns early, which leaves about
       4.8 ns of logic in 6.451 ns after the setup uncertainty. At the fast
       corner the gate is at least 0.17 ns early, and with 0.17 ns of
       clock-to-output that covers a latch hold of at most 0.09 ns and the
       50 ps of uncertainty.
     - The plan gives the advance and the margins at both corners. Before
       the tree the gates are timed with an ideal clock, which leaves the
       enable paths up to 0.8 ns looser than the tree will, inside the
       4.8 ns of margin.
     - sign-off ``slack`` (setup at slow, hold at fast, ``func`` and
       ``shift``)
   * - G2
     - low
     - A stop gate closing above a functional gate holds ``clk_br`` low, so
       the gate's latch (transparent while its clock is low) stays open for
       the whole stop and follows its enable. The plan said that it keeps
       the value of the last low phase. The outcome holds, because the
       enables come from flops and edge registers that no clock reaches
       while stopped. A bank whose enable was high after the last edge (a
       gradient stopped in mid-block) loads at the first edge after the
       restart, as the feedback mux of release 1.0 did, and ``restart_q``
       reaches the enables one edge later.
     - Plan text corrected (section Clock gating).
     - ``test=stop_pin``, ``test=stop_gradient`` and ``test=stop_fetch``
       bit for bit on the gated RTL, sign-off ``gatesim``
   * - G3
     - medium
     - Resets clear the flops without a clock, ``restart`` is an enable
       term, and reset values read back as before. But an enable that
       compares a register without a reset (the index of a FIFO entry, say)
       is unknown after a chip reset. The latch then holds X, the gated
       clock goes from 0 to X, and the RTL's ``posedge`` loads the bank,
       so the four-state simulation shows a load that the chip may or may
       not make, and the netlist simulation can leave a control register
       unknown.
     - Every enable term is a flop with a reset or is qualified by one that
       resets to 0. Plan text changed. The wrapper carries no assertion,
       since it has no reset to hold one off before the release; the
       four-state reset simulation shows an unknown load as an unknown
       control output.
     - ``make reset-x`` and ``make reset-x-bad``, sign-off ``gatesim``,
       ``test=softreset`` and ``test=regmap`` for the reset values
   * - G4
     - none
     - Shift and capture hold. ``scan_en`` on the gates' test enable opens
       every functional gate in shift, so the chains keep their flops and
       lengths wherever they cross gated and ungated flops. The flow leaves
       ``scan_en`` free, so the scan stitches between them get hold repair.
       In capture (``scan_en`` 0, ``test_mode`` 1) the stop gates stay
       open and the functional enables act, so their logic is tested.
     - None.
     - ``make scan-shift`` on both final netlists, sign-off ``slack`` in
       ``shift``
   * - G5
     - high
     - One group of gate clock pins fed from one tap of the delay line
       sets only the mean of all gated flops. A gate that drives 8 flops
       puts them 0.36 ns behind its clock pin at slow, while a 72-bit bank
       (``u_interp`` sample) sits two buffer levels, about 0.4 ns, further
       down. Added to the 0.37 ns skew of a partition's flops in
       release 1.0, the partition reaches about 0.75 ns against 0.6 ns, and
       top to partition about 0.85 ns against 0.8 ns.
     - Gates are grouped by the depth of the tree below them (none, one or
       two buffer levels), and each group is fed from its own tap of the
       delay line, where its gated flops' mean meets the ungated flops'.
       Plan text changed.
     - sign-off ``clocks`` (skew within each level and top to partition),
       ``make check-hierarchy``, the flow's clock report for each group
   * - G6
     - high
     - The ``u_interp`` sample (72 bits at ``NTERMS`` = 3, loaded once a
       5-cycle slot, so 20% of edges) qualifies for a gate and drives
       A_DIN of the basis snapshot memories. Their hold (up to 1.06 ns at
       slow) rests on a memory clock 0.9 ns ahead of the register mean,
       with about 0.1 ns to spare (+0.060 ns at the fast corner at sign-off
       of release 1.0). A gated bank that lands 0.1 ns before the mean
       fails hold on every bit it writes.
     - Not taken as proposed. The sample stays gated: its group's tap
       brings its flops to the ungated mean (G5), and hold repair at the
       fast corner keeps its margin of 0.1 ns at the memory inputs. The
       first gated layout of the partition met hold at sign-off with
       +0.077 ns at the fast corner. Plan text changed.
     - sign-off ``slack`` (hold into A_DIN and A_ADDR at slow and fast)
   * - G7
     - none
     - Hold between gated and ungated flops and between two gated banks
       holds at the fast corner, given the groups of G5 and hold repair
       in both modes. Their common point moves up to the delay line, so
       5% OCV also counts on the gates' tree, the gate and the tree below
       it, about 0.02 ns at fast. Paths such as an input register into a
       FIFO word get delay cells.
     - The plan states it. None beyond G5.
     - sign-off ``slack`` (hold at fast, ``func`` and ``shift``),
       ``make check-hierarchy``
   * - G8
     - none
     - Enables that depend on their bank's output hold. A counter enabled
       by ``count != 0`` closes its gate in the low phase after it reaches
       0 and reopens only through another term. A flag that a write clears
       and an event sets has both in its enable, and so has a FIFO entry's
       valid bit (push, pop, flush). Such an enable is launched through its
       own gate, so its setup is as in G1.
     - The plan requires every term that can change a bank, clears
       included, in its enable.
     - ``test=workload``, ``test=corners`` and ``test=faults`` bit for bit
       on the gated RTL, ``make equiv-release`` (G12)
   * - G9
     - medium
     - Gates left in the stock trees of ``clk_tx`` and ``clk_rx`` put their
       banks 0.36 to 0.8 ns behind the domain's other flops (0.05 ns of
       skew in release 1.0), at or past the limit of 0.6 ns. The gates'
       clock pins then sit level with the flops that launch their enables,
       so hold at the gate rests on clock-to-output alone (about 0.03 ns at
       fast), and every path from the input registers into the FIFO words
       needs delay cells.
     - As in ``clk_core``, the ungated flops of each domain hang behind a
       delay line at the port that brings them to the gated flops' mean
       (about 0.5 ns more, 1.6 ns against 2.7 ns). Plan text changed.
     - sign-off ``clocks`` (insertion and skew of ``clk_tx`` and
       ``clk_rx``), sign-off ``slack`` (hold at fast) and ``crossings``
   * - G10
     - medium
     - The top's clock script of release 1.0 takes every sg13g2_slgcp_1 as
       a stop gate, centres the trunk on all of them and hangs them at its
       end, ahead of the delay line. A functional gate at the top would
       then clock its bank at 1.5 to 1.9 ns against 2.8 to 3.2 ns for the
       top's other flops, which breaks skew and hold on every path in or
       out of the bank.
     - The flow tells a stop gate by the partition clock pin it drives and
       fails where it finds no stop gate. Plan text changed.
     - the flow's clock report (stop and functional gates counted),
       sign-off ``clocks`` at the top
   * - G11
     - medium
     - "Clearly fewer than half" is not a figure, and the change share is
       only a lower bound of the enable share, so a bank that loads its own
       value every cycle looks fit. Banks grouped by register name miss the
       rule too: ``u_branch_regs/coefficients`` (288 bits) loads as 9 words
       of 32 bits under their own enables. The goals of 30.0 mW a partition
       and 150.0 mW for the block were not derived, and the top must come
       from 34.0 mW to 30.0 mW with its multipliers and edge registers
       ungated.
     - A bank needs at least 8 bits and an enable (its whole load
       condition) high at no more than half of the edges. The tables give
       each release 1.0 bank's change share and each gate's enable share
       on the workload, and each gated bank is listed with its enable.
       Plan text changed.
     - ``make bank-activity`` (the tables, read against the rule, which
       the target does not judge), sign-off power goal ``power_mw``
   * - G12
     - medium
     - Sign-off ``equiv`` compares the netlist with release 1.1's RTL only.
       Only the testbench shows that the gated RTL keeps release 1.0's
       function, and it misses an enable term that matters only in a state
       it never reaches (a restart at one phase of the slot, say).
     - ``make equiv-release`` compares the two releases' RTL from reset
       with the gate cell's model and passes only on a proof. Until it
       does, the documents say that the function rests on the testbench.
       Plan text changed.
     - ``make equiv-release``, the testbench's runs bit for bit

Found by the testbench and sign-off
----------------------------------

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
   * - T2
     - high
     - Sign-off's netlist simulation of the clock-gated partition, from
       random start values, failed every run with seeds 1 and 3. A flop
       model sees an asynchronous reset only at its falling edge. Where
       the synchronized reset came up already low, the gated banks with a
       reset (the corrected-sample counters, the coefficients, the active
       taps) saw neither that edge nor a clock, since their gates were
       closed, and kept their start values through the reset. The RTL run
       with Verilator's random start values failed in the same way.
     - Each gate of a bank with an asynchronous reset also opens while
       that reset is asserted, so the bank takes the clear at a clock edge
       in simulation as well. In the layout the reset clears the bank
       either way.
     - sign-off ``gatesim`` (synthesized and final netlists, three random
       starts and all ones), every testbench run with random start values
   * - T3
     - medium
     - No run observed a branch clock. A stop gate whose enable is stuck at
       1 (top mutant 16), a gate that closes off a sample boundary or
       glitches, or a clock that does not run again after a restart passed
       every run, because a stopped partition has no input to act on and
       the restart discards what it did.
     - A top above the testbench watches ``clk_br`` and the handshakes at
       each partition's ports: edges only with ``clk_core`` and no shorter
       phases, closings only under a stop request with seven quiet cycles,
       idle reported and no fetch raised earlier than the last two edges
       outstanding, the clock running again within 16 cycles of a restart,
       and as many closings as the script's stops give. Sign-off's runs
       leave it out, since its benches may not reach inside the design.
     - ``make branch-clocks`` and ``make branch-clocks-netlists`` (every
       run on the RTL and the synthesized netlists; branch 2 closes 0 times
       against 1, 2 and 4 with mutant 16), ``make branch-clocks-bad``
   * - T4
     - low
     - The interface manual allowed a loop offset up to 15 without
       overflow of the 8-entry correction FIFO. With ``LOOP_OFFSET_2`` at
       13 to 15, branch 2 passed samples uncorrected in steady state
       (L = 13: sample 41, then every ninth), and an estimate was seen to
       wait about L - 5 samples in the FIFO.
     - The manual now gives the bound as built (*Nzega-PIMC interface*,
       section Top registers, row ``LOOP_OFFSET_b``). The RTL is unchanged.
     - scratch cases of ``test=softreset``'s stimulus with L from 9 to 16
       at three receive phases (not kept as a run)
   * - T5
     - medium
     - A second soft reset request that reaches a branch in the two restart
       cycles of its soft reset (``RESTART``, ``RESUME``) is kept and starts
       another soft reset as soon as the branch runs, though
       ``BRANCH_STATE`` still shows the soft reset in progress and the
       specification drops a request during a soft reset. A configuration
       written just after the branch reads as running is then cleared.
       ``branch_seq`` cleared its soft reset flag when the wait for idle
       ended instead of when the branch runs.
     - The flag is cleared in ``RESUME``, or when the wait for idle ends
       into ``HALT``. Made as a functional ECO on the routed top of
       release 1.3 (``eco/``, ``runs/eco.rst``); the frozen RTL keeps the
       fault.
     - ``test=softreset`` (second request in the restart; fails on the
       RTL of release 1.3, passes on the patched RTL and the ECO's
       netlist)
   * - T6
     - medium
     - Chip resets met the crossings of the sample FIFOs only at the phases
       that the runs happened to give, so a synchronizer stage skipped, a
       FIFO pointer left out of its reset or a flag that opens a port early
       could pass.
     - 46 chip resets placed in each cycle of a tap-table write, the last
       stream words and a sleep pin change, and 43 that fall while the
       alive flags of the release before cross, each followed by checks of
       the word and the ports. No fault was found.
     - ``test=reset`` (specification, section Resets in each cycle of a
       crossing, with the changes each check failed on)
   * - T7
     - medium
     - No run held two clocks through one chip reset, no chip reset met a
       soft reset after its stop sequence, and a second soft reset request
       was met only in the stop sequence.
     - Every pair of held clocks and all four, with windows derived from
       the synchronizers; soft resets of two and of four branches; a chip
       reset in each step of a soft reset; second requests while the
       partition is held in reset and while it restarts. The last found
       T5.
     - ``test=reset``, ``test=softreset`` (section Resets together)
   * - T8
     - medium
     - No configuration access met the first running cycle after a soft
       reset, since the register port could not place a request in one
       ``clk_core`` cycle.
     - The testbench moves a ``clk_reg`` rising edge in steps under a
       ``clk_core`` period; 19 reads cross the end of a soft reset, from
       the stop sequence to the first running cycle. No fault was found.
     - ``test=softreset`` (section Accesses at the end of a reset)
   * - T9
     - low
     - Top mutant 107 (a stop of branch 1 that closes its gate with the
       update's tap fetch outstanding) survived every run.
     - A stop of branch 1 placed in the cycle in which its fetch rises and
       a ``BRANCH_STATE`` read placed in one ``clk_core`` cycle before the
       gate may close.
     - ``test=stop_fetch`` (the mutant made by hand fails it)
   * - T10
     - medium
     - Only the power-on reset of one run started from random register
       contents, so a register without its reset, or an RTL flop that
       clears only at a reset edge it never sees, could pass behind a
       one-domain reset or a soft reset.
     - Power-on cases with each clock held, and ``test=reset`` and
       ``test=softreset``, from four seeds, with each partition's
       registers and memories drawn again as its soft reset asserts. No
       fault of the design was found; the RTL simulation needs the
       synchronizer outputs set high at a random start, since its flops
       clear only at a reset edge.
     - ``make reset-random`` (28 runs), ``make reset-random-bad``
       (specification, section Resets from random states)
   * - T11
     - low
     - The top's mutant draw on the patched RTL left two mutants in the
       lines that the ECO changed: a second soft reset request in the wait
       for idle of a sleeping branch's soft reset was never placed (90),
       nor a request in the restart that follows a chip reset (7).
     - Each branch in turn sleeps with a soft reset held and wakes inside
       its wait for idle, where a second request reaches it and must be
       dropped. Mutant 7 was found unreachable from the ports: a request
       reaches the sequencer at ``clk_core`` edge 23 after a release at
       the earliest, against the restart at edges 8 to 10 (specification,
       section Surviving mutants).
     - ``test=softreset`` (mutant 90 made by hand fails it in each branch,
       and sign-off's draw catches it)
   * - T12
     - low
     - The twelve testbench runs took 41 to 45 s together in sign-off runs
       beside other work, over the 40 s that sign-off asks for, which
       slows its netlist simulations and mutants.
     - Five runs load only the tap-table phases that they fetch, and the
       stops of ``test=stop_access``, the first segment of
       ``test=corners`` and the last segment of ``test=reset`` are no
       longer than their checks need. Every check stays, and coverage and
       both mutant draws are unchanged. The release run and CI's last run
       (33.5 s and 35.8 s) noted neither level, but the runs alone on an
       idle machine took 43.4 s at the top and 44.7 s at the partition,
       and an earlier CI run 41.1 s at the top, so the item stays open.
     - sign-off's ``bench`` note; each run's time in the README

Review of release 1.1
---------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - low
     - The README named release 1.1 as the commit that adds its record,
       without its hash, so the commit that the release run built and the
       commit that records it could not both be found from the README.
     - The README's table of releases gives, for every release, the commit
       that the release run built and the commit that records it.
     - the README's table of releases
   * - R2
     - medium
     - The top logic finished at 60.8% utilization against its band of 62%
       to 66%, in release 1.0's outline, after the clock gates took most of
       the feedback muxes off the flops.
     - The outline is derived again from the gated netlists with the growth
       that their finished layouts showed, and a finished layout's
       utilization is judged on both sides of its band.
     - ``make check-floorplan FLOORPLAN_STAGE=6_final`` (63.0% and 64.4%),
       ``make check-floorplan-bad`` (the floorplanned top judged as
       finished)
   * - R3
     - high
     - With the PDK's cell Liberty (revision 0.1.4) the partition read
       -0.063 ns setup at slow and -0.031 ns hold at fast, so a chip timed
       with the PDK's revision would see the block fail.
     - The layouts are repaired against revision 0.1.4, whose wider pin
       capacitance ranges caused the loss; the views and sign-off stay on
       revision 0.1.3 (run record *Timing with the PDK's cell Liberty*).
     - ``make liberty-compare`` in ``make signoff``, with its bad case in
       CI
   * - R4
     - medium
     - Seven mutants survived release 1.1 and were not analysed.
     - Each is classified as equivalent or as a test gap with the stimulus
       and check that would catch it; the tests wait for the testbench to
       be unlocked.
     - *Nzega-PIMC plan*, section Surviving mutants

Review of the floorplan of release 1.2.1
----------------------------------------

The changed Floorplan section of the specification was read against the
requirements by a reader who had no part in it, and its derivation was
recomputed from the figures that the section gives.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - F1
     - medium
     - A finished top of 389,829 um2 of cells, 41.0% over synthesis
       against the 39.5% that the derivation took, sits at 65.6%. Derived
       again from such a layout, the nearest die step would be the next one
       up (3,034.08 by 2,167.20 um, 63.6%), which is over the die goal of
       6,560,000 um2. The section gave no band for a finished layout.
     - The band of two points, which ``make check-floorplan`` judges, is
       stated. The clean build of the top that is signed off holds
       386,480 um2 (39.8%, 65.1%), and derived again from it the die is
       3,027.36 by 2,160.48 um, under the goal.
     - ``make check-floorplan FLOORPLAN_STAGE=6_final`` (61.2% and 65.1%)
   * - F2
     - medium
     - The free cross could not be recomputed from the section: it named
       no blocked area but the tap tables' height, so a reviewer's
       recomputation put the tables against the partitions' pin zones.
     - The section lists the cross's blocked areas (partitions with their
       halos, tables of 784.48 by 64.36 um with halo and channel) and the
       tables' places, 310 um from the vertical arm.
     - *Nzega-PIMC plan*, section Floorplan
   * - F3
     - low
     - The core was given as 11.34 um from the north edge, which makes the
       horizontal arm 158.76 um, not 157.08 um.
     - The core ends at its 566th row, 13.02 um from the north edge.
     - *Nzega-PIMC plan*, section Floorplan
   * - F4
     - low
     - The grown areas (600,304 and 385,616 um2) are not the products of
       the ratios that the section gave.
     - The growths are given as the rounded ratios that the derivation
       uses, 24.43% and 39.49%.
     - ``flow/floorplan/outline.json`` (inputs)
