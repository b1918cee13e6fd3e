Nzega-PIMC plan
===============

Nzega-PIMC cancels passive intermodulation (PIM) in the four receive
branches of an FDD 4T4R radio. The top level ``pimc`` turns each transmit
stream into odd-order basis terms. Four copies of one hardened partition
``pimc_branch`` (instances ``u_branch0`` to ``u_branch3``) delay,
interpolate and filter those terms, subtract the estimate from their receive
samples and adapt delay and coefficients by block LMS. The process is IHP
SG13G2 at 155 MHz, and each branch clock can be stopped and restarted on its
own.

The ports and registers are given in *Nzega-PIMC interface*. This document
is the specification of the function, the clocking and the layout.

Sizing
------

The sizing parameter ``NTERMS`` is the number of basis terms per branch
(accepted range 2 to 5). Term t (t = 0 to ``NTERMS`` - 1) is
x|x|^(2t+2). A basis sample is 12-bit I and 12-bit Q, 24 bits a term, so
one 48-bit memory word holds two terms. Two history and two snapshot
memories per partition hold up to four terms, so the 22 memories of the
design stand for ``NTERMS`` of 3 or 4. ``NTERMS`` is 3, the one of the two
that comes nearer the estimate of the requirements: the first synthesis gave
37,159 logic cells a partition at 3 and 43,971 at 4 (*Nzega-PIMC run
records*, section First synthesis). The basis terms are then x|x|^2,
x|x|^4 and x|x|^6, and the upper half of the second history and snapshot
memories is written but never read.

Complex products use three real multipliers, and every multiplier is
shared over the 5-cycle slot.

The planned size is the synthesized size of the frozen RTL: 37,520 logic
cells a partition and 16,807 at the top, 166,887 with the four partitions,
and 22 memories. Logic cells are all standard cells except buffers and tie
cells. They are counted by unit from both levels' synthesized netlists
(``make synth-counts``, RTL of commit 38f205b). Scan flops, clock trees and
the buffers of repair come on top in the layout.

=================  ===========  =====
partition unit     logic cells  flops
=================  ===========  =====
``u_fir``               13,510    573
``u_slope``              9,289    491
``u_interp``             6,816    292
``u_update``             1,993    251
``u_branch_regs``        1,582    376
``u_slot_engine``        1,109    357
``u_corr_fifo``          1,083    320
edge registers             981    295
``u_subtract``             667    192
``u_snapshot``             395    149
``u_gradient``              92     26
``u_reset_sync``             3      2
total                   37,520  3,324
=================  ===========  =====

=================  ===========  =====
top unit           logic cells  flops
=================  ===========  =====
``u_basis_gen``          8,755    815
``u_rx_egress``          1,788    506
``u_rx_ingress``         1,553    496
``u_tx_ingress``         1,153    376
``u_branch_ctrl``          940    208
``u_reg_file``             820     93
``u_rx_dispatch``          495    266
``u_reg_bridge``           417    139
``u_tap_tables``           383    224
``u_basis_route``          280    126
top-level cells            194      0
``u_reset_ctrl``            29     21
total                   16,807  3,270
=================  ===========  =====

The requirements estimate 26,000 cells a partition and 24,000 at the top.
The partition lies 44% above that estimate and the top 30% below it. The
multipliers and their accumulators set the size. ``u_fir``, ``u_slope`` and
``u_interp``, which hold the partition's multipliers, have 29,615 logic
cells (79% of the partition), and ``u_basis_gen``, which holds the top's,
has 52% of the top. The kit has no full-adder or half-adder cell, so every
adder bit is built from two-input XOR, XNOR and and-or-invert cells
(``u_fir`` alone has 1,716 XOR and XNOR cells). No run has counted a single
multiplier apart from its accumulator and pipeline registers.

Function
--------

All arithmetic is on two's complement integers. ``>>>`` is an arithmetic
shift right (rounding toward minus infinity), ``sat_w`` clamps to the range
of a w-bit signed number, and every sum is exact before the stated rounding.

Basis generation
~~~~~~~~~~~~~~~~

A transmit sample gives I = ``tx_data[31:20]`` and Q = ``tx_data[15:4]``.

.. code-block:: text

   p  = I*I + Q*Q                    (unsigned, at most 2^23)
   m1 = p >> 11                      (at most 4096)
   m2 = (m1*m1) >> 11
   m3 = (m2*m1) >> 11
   m4 = (m2*m2) >> 11
   term t uses m(t+1); with s = BASIS_SHIFT_t:
   T_I = sat_12((I*m + 2^(10+s)) >>> (11+s))
   T_Q = sat_12((Q*m + 2^(10+s)) >>> (11+s))

x|x|^8 at the corner of the I/Q square is 22 times full scale, so the
shift and the saturation are needed. The basis generator handles one sample
a ``clk_core`` cycle for all four streams.

Interpolated basis
~~~~~~~~~~~~~~~~~~

Each branch writes every basis sample x_t(j) into its history at address
j mod 256. The taps are 0 after reset until the first write to ``DELAY``
or ``RELOAD``, each of which fetches the taps of the phase that ``DELAY``
holds. A ``DELAY`` write is clamped to 252 x 2^14 + 63 x 2^8. With delay word W (register ``DELAY``), the integer delay is
D = W >> 14 and the phase p = (W >> 8) & 63. The interpolator taps h_0(p)
to h_3(p) and the derivative taps g_0(p) to g_3(p) are 16-bit signed words
from the tap tables.

.. code-block:: text

   b_t(j)  = sat_12((sum over u = 0..3 of h_u(p) * x_t(j - D - u) + 2^13) >>> 14)
   bd_t(j) = sat_12((sum over u = 0..3 of g_u(p) * x_t(j - D - u) + 2^13) >>> 14)

each for I and Q apart. D is at most 252, so the oldest read j - 255 is
still in the 256-word history.

Estimate and subtraction
~~~~~~~~~~~~~~~~~~~~~~~~

c[t][m] (m = 0 to 2) are complex 16-bit coefficients. The estimate for
transmit index j, which serves receive sample n = j + L, is

.. code-block:: text

   a(j)    = sum over t, m of c[t][m] * b_t(j - m)      (complex, exact)
   yhat(j) = sat_16((a(j) + 2^10) >>> 11)
   s(j)    = sat_16((sum over t, m of c[t][m] * bd_t(j - m) + 2^10) >>> 11)

with the complex product (bI + i bQ)(cI + i cQ). A receive sample y gives
y_I = ``rx_in_data[31:16]`` and y_Q = ``rx_in_data[15:0]``. When it is
corrected, the output is e = sat_16(y - yhat(n - L)) in each part. Otherwise
the output is y unchanged.

The estimate yhat(j) is written into the correction FIFO only when the
history holds every sample that it reads, that is when at least D + 5
basis samples were written before x(j) since the partition last left reset
or restarted (D as it stands at the start of the slot of j). The history
count saturates at 511. The receive sample is corrected when correction is enabled and
the FIFO holds the entry for its index. The FIFO fills and drains whether or
not correction is enabled.

Sample pairing
~~~~~~~~~~~~~~

The top counts the samples of each transmit stream and of each receive
branch from the start of the stream (*Nzega-PIMC interface*, section Stream
timing). Transmit counts are kept per stream, ahead of the source select,
so a branch takes the indices of its source stream. Receive sample n of
branch b is corrected with yhat(n - L), where L is ``LOOP_OFFSET_b`` (reset
value 10).

The estimate for n is computed when transmit sample n - L arrives. With
the transmit-to-estimate latency below L sample periods it is in the FIFO
before receive sample n arrives, and L + 1.5 sample periods is the
smallest loop that can be modelled (the 1.5 centres the interpolator). At
L = 10 that is 374 ns, inside the radio's shortest loop of about 400 ns, and
the estimate is ready 325 ns ahead against a latency of at most 48
``clk_core`` cycles (310 ns).

The partition gets the transmit index modulo 1,024 (``basis_index``), and
(n - L) modulo 32 with each receive sample (``rx_index``). Every FIFO entry
carries the low 5 bits of its j. For each receive sample the subtractor
compares the index with all valid entries at once: entries older than the
receive index are dropped, a matching entry is used and dropped, and a
newer head stays. With no match the sample passes uncorrected and, if
correction is enabled, the underrun flag is set. A fault therefore never
shifts the pairing. Entries are older when (tag - index) mod 32 is 16 or
more.

Block LMS
~~~~~~~~~

Adaptation runs in blocks of B = 1,024 transmit indices. A block boundary
is a basis sample whose index j is a multiple of B, while coefficient or
delay adaptation is enabled and at least D + 5 history samples were
written before it. After reset or restart the first boundary is therefore
the first multiple of B at least D + 5 samples after the restart index.
Turning both adaptation bits off drops a capture, gradient or update in
progress.

At a boundary U:

#. If an update is pending, it is applied. yhat(j) for j >= U uses the new
   coefficients, and b_t(j) and bd_t(j) for j >= U use the new delay and
   taps. yhat(U) and yhat(U + 1) still take b_t(U - 1) and b_t(U - 2) from
   before the update.
#. A capture starts. For j = U + 3 to U + 258 the snapshot memories take
   b_t(j) at address a = j - U - 3, and the error memory takes e(j + L) at
   the same address. The delay gradient accumulates over every fourth
   address

   .. code-block:: text

      G_d = sum over a = 0, 4, 8, ..., 252 of (e_I * s_I + e_Q * s_Q)

   with s = s(j) and e = e(j + L) for j = U + 3 + a. Using one sample in
   four keeps the slope path to a few shared multipliers, and 64 products
   give a delay gradient of ample accuracy for one update a block.

#. The capture is valid only if all 256 receive samples j + L were
   corrected. It is judged when the FIFO entry of address 255 is used or
   dropped, or at the next boundary if that entry never arrives. A capture
   that is not valid drops the block and sets the block-skipped flag.
#. After the last sample of a valid capture the gradient is computed from
   the snapshot memories:

   .. code-block:: text

      G[t][m] = sum over a = m..255 of conj(b_t[a - m]) * e[a]

#. The update is computed. With step shift k, rnd(v, k) = v for k = 0 and
   (v + 2^(k-1)) >>> k otherwise. If coefficient adaptation is enabled,
   c'[t][m] = sat_16(c[t][m] + rnd(G[t][m], STEP[4:0])) in each part. If
   delay adaptation is enabled, W' = clamp(W + rnd(G_d, STEP[12:8]), 0,
   252 x 2^14 + 63 x 2^8).
#. If delay adaptation is enabled, the taps of the new phase are fetched.
   The update is pending for the next boundary U + B. The update counter
   ``BLOCKS`` counts every update applied.

Capture, receive lag, gradient and fetch end well inside B (the figures
are in the run records). If they have not ended at U + B, the update is dropped and the
update-late flag is set; a testbench assertion reports it as a fault.

A restart or reset discards a capture in progress and a pending gradient or
update, and the schedule starts again by the rule above. Because estimates
rest on D + 5 written samples at that boundary, no capture pairs
uncorrected receive samples with stale history.

Partition data path
-------------------

The partition runs a 5-cycle slot for each transmit sample: one history
write of x(j), then four history reads of j - D - u (u = 0 to 3), one a
cycle. A skid buffer of two basis samples absorbs the jitter of the
transmit crossing. The interpolator multiplies and accumulates as the four
reads return, 2 x ``NTERMS`` real multipliers, and the FIR computes the 3
``NTERMS`` complex products of yhat over the next slot on three complex
multipliers. During a capture the slope path computes bd and s for every fourth
sample on a few multipliers of its own, which compute the coefficient
gradient from the snapshot memories outside the capture.

The receive path has a fixed latency of 5 ``clk_br`` cycles from the
partition's input edge register to ``out_valid``, so the top's bypass delay
line keeps the order of samples that go round a stopped branch.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - access
   * - interpolator taps
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 1 (top)
     - 64 phases of 4 x 16 bits; register writes in 32-bit halves through
       A_BM, branch fetches
   * - derivative taps
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 1 (top)
     - same layout
   * - basis history
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 2 per partition
     - terms 0 and 1 in one, 2 and 3 in the other; 1 write and 4 reads a
       slot
   * - basis snapshot
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 2 per partition
     - 1 write a sample while capturing, reads while the gradient runs
   * - error snapshot
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 1 per partition
     - as the basis snapshot

Each memory stands behind a wrapper (``sram_sp_*``) that ties A_DLY high,
the BIST pins low and A_BM high, except in the tap tables, where A_BM
selects a 32-bit half. Clock to A_DOUT is 5.26 ns at the slow corner, so
every read lands in a register at the macro's pin edge with no logic in
between. Input hold at the slow corner is up to 1.06 ns on A_DIN and 0.85 ns
on A_ADDR, against about 0.32 ns of flop clock-to-output, so each memory
clock is tapped about 0.9 ns ahead of the register leaves of its tree. That
leaves about 0.1 ns of hold at both corners, more than 4 ns of write setup
and about 1.3 ns on the read. Delay cells in the macro's channel take any
remainder.

Branch stop and restart
-----------------------

A branch stops when its ``br_sleep`` pin is high or its run bit is 0.
``branch_ctrl`` then

#. takes S, the index of the next transmit sample of the branch not yet
   forwarded, and forwards no transmit sample from S on;
#. stops granting configuration accesses to the branch (later ones end with
   the error response);
#. forwards receive samples up to S + L - 1, whose estimates are in the
   FIFO, and sends later ones to the bypass, which passes them unchanged
   with the partition's latency;
#. lowers the gate enable once receive sample S + L - 1 has been
   dispatched, the partition's receive latency and its registered ``idle``
   have had time to show it (7 cycles without a strobe to the partition),
   the partition reports ``idle`` and no configuration access or tap fetch
   is in flight. If no receive sample of the branch has been dispatched for
   64 ``clk_core`` cycles, the receive condition is waived, so a stop
   without receive traffic ends.

   From the cycle in which this condition holds until the gate opens
   again, the tap tables grant the branch no fetch, so no answer can reach
   a stopped partition. A fetch that the partition raises in the cycles
   that its registered ``idle`` takes to show it stays pending through the
   stop and is served after the gate opens; the restart has by then
   dropped the update that it belonged to, so its answer is not applied.

The gradient engine freezes where it is, and delay and coefficients hold.
On a restart request the gate opens and the partition gets ``restart``,
which empties the correction FIFO, the skid buffer and the slot and filter
pipelines, clears the history count and drops a capture, gradient or
pending update in progress. Forwarding then resumes at the next transmit
sample of the branch (index R, read from the stream's count, so that a
restart with the stream idle ends at once and the branch reads as
running). Receive samples with n - L below R go to the bypass, and those
from R + L on to the partition. A restart request
that comes before the gate has closed cancels the stop in the same way
without closing the gate. After a chip reset every branch runs this
restart sequence once, so receive samples with n below L pass through the
bypass.

The first corrected sample after a restart is R + L + D + 5, at most
R + 267 at L = 10 and D = 252. R is the first transmit index after the
restart request, so correction resumes within 268 receive samples of the
request plus the few samples of the transmit path, inside the 272 of the
requirement. The other branches never see the stop.

Resets
------

``rst_n`` asserts asynchronously and clears every register that holds
control state at once, synchronizer stages included, so no clock has to run
while it is low. Each domain (``clk_core``, ``clk_tx``, ``clk_rx``,
``clk_reg``) leaves reset through its own two-stage synchronizer in
``reset_ctrl``. One edge after its release each domain raises an alive flag,
and ``reset_ctrl`` passes the flags on through two-stage synchronizers: the
``clk_core`` flag into ``clk_tx`` and ``clk_rx``, and the ``clk_core``,
``clk_tx`` and ``clk_rx`` flags into ``clk_reg``. The stream gates of
``tx_ingress`` and ``rx_ingress`` take no sample before the ``clk_core``
flag has reached their domain, and ``reg_bridge`` takes no request before
every flag has reached ``clk_reg``.
No port therefore accepts a transfer while a domain behind it is in reset.
The latency from the release to the opening of each port is given in
*Nzega-PIMC interface*, section Resets.

A chip reset returns every register to its reset value, empties every FIFO
and closes the ports until the streams start again. Datapath registers that
are qualified by a valid carry no reset, and neither do the memories. No
output and no register read depends on what these registers or the history
and snapshot memories held before a chip reset or a soft reset. The tap
tables keep their contents through every reset. The reset release inside a
partition reaches its flops through a buffered tree that is timed for
recovery and removal.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what sets it
   * - chip reset (``rst_n`` low)
     - 100 ns
     - Every control register clears asynchronously, so no edge of any clock
       is needed while ``rst_n`` is low. 100 ns is two ``clk_reg`` periods.
   * - one domain, its clock held through ``rst_n``
     - until the second edge of that clock after it starts
     - the domain's own synchronizer
   * - soft reset of one branch
     - 4 ``clk_core`` cycles, applied by ``branch_ctrl``
     - The stop sequence before it has ended every access and tap fetch
       between the top and the partition, and the partition clears
       asynchronously. Its synchronizer then releases it at the second
       ``clk_br`` edge.

Reset of one clock domain
~~~~~~~~~~~~~~~~~~~~~~~~~

A clock that is held low while ``rst_n`` is low keeps its own domain in
reset after the release, until the clock runs. The other domains leave reset
as usual.

.. list-table::
   :header-rows: 1

   * - clock held
     - while it is held
     - once it runs
   * - ``clk_tx``
     - The transmit port is closed. The receive port opens, and its samples
       leave ``rx_out`` uncorrected and in order, because ``CFG`` is 0 after
       the reset. ``reg_ack`` stays low and a request waits, since the
       ``clk_tx`` flag is missing.
     - The transmit domain leaves reset, the transmit port opens and the
       waiting register request is served.
   * - ``clk_rx``
     - The receive port is closed and ``rx_out_valid`` is low. The transmit
       port opens and takes samples, which no receive sample uses.
       ``reg_ack`` stays low and a request waits.
     - The receive domain leaves reset, the receive port opens and the
       waiting register request is served.
   * - ``clk_reg``
     - The register port is closed and ``reg_ack`` is low. Both stream ports
       open, and receive samples pass uncorrected, since no register can be
       written.
     - The register port opens and serves a request that is high as a new
       one.
   * - ``clk_core``
     - Every port is closed. The branch clocks stop with ``clk_core``, and
       the partitions stay in reset.
     - The ports open, and each branch runs its restart sequence as after
       any chip reset.
   * - ``clk_tx`` and ``clk_rx``
     - Both stream ports are closed and ``rx_out_valid`` is low. ``reg_ack``
       stays low and a request waits.
     - Each stream port opens as with its own clock held alone. The waiting
       request is served once the flag of the later clock has reached
       ``clk_reg``.
   * - ``clk_reg`` and ``clk_tx`` or ``clk_rx``
     - The register port and the stream port of the other clock are closed.
       The third port opens as with that clock held alone.
     - The stream port opens as with its own clock held alone. The register
       port serves a request that is high as a new one, counted from the
       later of the two starts.
   * - ``clk_core`` and any others
     - Every port is closed, and the partitions stay in reset.
     - Each port opens once the last clock behind it runs, and each branch
       runs its restart sequence as after any chip reset.
   * - every clock
     - Every port is closed.
     - As after a chip reset, counted from the start of the clocks.

The streams are paired from their first samples after the ports open, so the
radio must keep both streams idle until both ports are open (*Nzega-PIMC
interface*, section Stream timing).

Soft reset
~~~~~~~~~~

Each partition's ``rst_n`` comes from ``branch_ctrl``, asserted by the chip
reset or by the branch's soft reset, and is synchronized to ``clk_br``
inside. A soft reset

#. runs the stop sequence if the branch is running;
#. opens the gate and asserts the partition's reset for its minimum length
   (table above);
#. releases it and waits until the partition reports ``idle``, which shows
   that its synchronizer has released;
#. restarts the branch, or closes the gate again if the branch should be
   stopped.

A ``SOFT_RESET`` write is taken at the second rising edge of ``clk_reg``
after ``reg_req`` rises. Each branch whose bit is set enters step 1 at the
fifth ``clk_core`` edge after that edge: two edges for the request's
synchronizer, one for the access, one for the register write and one for the
branch sequencer. The steps then take these ``clk_core`` cycles.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - stop sequence
     - as in section Branch stop and restart, 2 when no receive sample of the
       branch has been dispatched for 64 cycles
   * - partition in reset
     - 4
   * - wait for idle
     - 5, for the partition's synchronizer, its registered ``idle`` and the
       sequencer's register of ``idle``
   * - restart
     - 2, after which the branch reads as running

With the streams idle, the soft reset of a running branch thus spans edges 5
to 18 after the edge that takes the write. A request for the same branch in
any of these steps is dropped. Every branch of a write with several bits set
runs its own sequence. A chip reset in any step ends the soft reset, and the
block is then as after any other chip reset.

It returns the partition's registers to their reset values and leaves the
top's registers (``BRANCH_RUN``, ``SOURCE_b``, ``LOOP_OFFSET_b``) as they
are. The top's stream counters and the other branches are not touched, so
the pairing holds. No port closes. While the soft reset is in progress,
configuration accesses to the branch end at the top with the error response,
and the branch's receive samples after those whose estimates the partition
already holds pass through the bypass unchanged. From the first cycle in
which the branch runs again, accesses reach its registers at their reset
values, and its receive samples go to the partition and pass uncorrected
until ``CFG`` is written (*Nzega-PIMC interface*, section Soft reset).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - notes
   * - ``clk_core``
     - port ``clk_core``
     - 6.451 ns
     - root shared with the neighbours, insertion at most 5.1 ns
   * - ``clk_br0`` to ``clk_br3``
     - stop gate ``u_branch_ctrl/u_gate<b>``
     - 6.451 ns
     - generated from ``clk_core`` by one sg13g2_slgcp_1 each, partition
       port ``clk_br``
   * - ``clk_tx``
     - port ``clk_tx``
     - 8.138 ns
     - asynchronous, insertion at most 2.7 ns
   * - ``clk_rx``
     - port ``clk_rx``
     - 8.138 ns
     - asynchronous, insertion at most 2.7 ns
   * - ``clk_reg``
     - port ``clk_reg``
     - 50 ns
     - asynchronous

Setup uncertainty is 3% of each period and hold uncertainty 50 ps. The
modes are ``func`` and ``shift``. In ``shift`` every clock port runs at
40 ns from the tester, ``test_mode`` and ``scan_en`` are 1, and the stop
gates are held open through their test enable. With ``test_mode`` high,
every reset that reaches a flop, each partition's ``rst_n`` included, comes
from the ``rst_n`` pin through a mux after the synchronizers and the
soft-reset logic, so no scanned flop can reset another. Chains do not mix
clock domains.

Crossings between ``clk_tx``, ``clk_rx``, ``clk_reg`` and ``clk_core`` carry
no clock groups. Every Gray pointer and held word is bounded by
set_max_delay -ignore_clock_latency of one ``clk_core`` period with
set_false_path -hold.

Insertion budget at the slow corner for ``clk_core``: 1.6 ns from the pin to
the stop gate inputs at the centre, 0.4 ns through the gate to the partition
pin and 2.0 ns inside the partition. Partition flops then sit near 4.0 ns,
and the top tree pads its own flops to 3.6 to 4.2 ns, inside 0.8 ns of the
partitions and 0.6 ns among themselves.

Clock gating
~~~~~~~~~~~~

Release 1.0 had no clock gates but the four stop gates, so every register
bank that loads under an enable was clocked at 155 MHz and held its value
through a feedback mux. The power report of its sign-off run put 21.7 mW of
a partition's 40.2 mW into flops and 8.6 mW into the clock tree, and each
flop took 6.0 to 7.7 uW whatever its data did. Release 1.1 gates those
banks, for at most 30.0 mW a partition and 150.0 mW for the block on the
same workload and corner. A partition must therefore save 10.2 mW of its
30.3 mW in flops and tree, and the top 4.0 mW of its 34.0 mW.

A bank is a set of flops that share one load enable in the RTL of release
1.0, where the enable is the whole condition under which the bank loads,
synchronous clears included. A bank gets a gate when it pays for it: at
least 8 bits, and an enable that is high at no more than half of the rising
edges of its clock on the workload. Each gate is an instance of the wrapper
``clock_gate`` (sg13g2_slgcp_1), written by hand in the RTL, one for each
enable, and named ``u_gate_<bank>``. The bank's flops then load on every
edge of the gated clock, without the feedback mux. Registers keep their
names and asynchronous resets. An array stays written by one process,
because writes into one array from several processes read as a memory: the
correction FIFO's entries and the skid buffer's share one gate whose enable
is the union of their loads, and keep the choice of the entry inside, while
the top's counters and FIFO words, written one entry a gate, are registers
of their own that the array gathers. Every term that can change a bank, a
synchronous clear such as ``restart`` included, is a term of its enable, and
a bank with an asynchronous reset also opens its gate while the reset is
asserted, so that a simulation that sees the reset only at its edge clears
it too. A register with no enable keeps its clock, so the multiplier
products, the accumulators that load every cycle and the partition's edge
registers for samples and register accesses stay ungated. Synchronizers,
Gray pointers, the words that cross into ``clk_core`` from another clock,
the memories' read registers and the stop gates' control are never gated. A
register that drives a memory input may be gated (the interpolated sample of
``interp``, which the basis snapshot writes, is one). Its hold at the memory
rests on the memory clock's advance of 0.9 ns over the register mean, and
the gated flops' mean is brought to that of the ungated ones (below).

Each enable is a register or short logic after registers, at most a compare
or a few gates, because the gate's latch is timed against a clock that
arrives ahead of its bank's flops (below). Every term of an enable is a flop
with a reset, or is qualified by one that resets to 0, so that no enable is
unknown after a reset. Its test enable is ``scan_en``, so that shift clocks
every flop and the chains keep their flops and lengths. In capture the
functional enable holds, as in ``func``, so the enable logic is tested too.

The first two tables give each gate of the partition and of the top with its
bank, width and enable. The gated banks hold 1,589 of a partition's 3,324
flops behind 27 gates, and 1,072 of the top's 3,266 behind 45 gates. Of the
top's gates, 29 stand in ``clk_core``, and 8 each in ``clk_rx`` and
``clk_tx``, one for each entry of the receive and transmit ingress FIFOs.

.. list-table:: Gated banks of ``pimc_branch``
   :header-rows: 1
   :widths: 18 30 10 42

   * - unit
     - bank
     - bits
     - enable
   * - edge registers
     - ``tap_data_q``
     - 128
     - ``tap_req && tap_valid``
   * - ``u_branch_regs``
     - ``step_coefficients``, ``step_delay``
     - 10
     - a write to the step register
   * - ``u_branch_regs``
     - ``coefficients[k][m]``, 9 words
     - 9 x 32
     - a write to the word's address, or the apply load of its term and tap
   * - ``u_corr_fifo``
     - ``tag``, ``estimate``, ``capture``, ``last``, 8 entries
     - 8 x 39
     - ``push`` (each entry loads on ``slot[i]``)
   * - ``u_fir``
     - ``delayed1``, ``delayed2``
     - 144
     - ``sample_load``
   * - ``u_fir``
     - ``slope_re``, ``slope_im``
     - 68
     - ``product_slope``
   * - ``u_fir``
     - ``estimate_context``
     - 10
     - ``product_estimate && product_last``
   * - ``u_interp``
     - ``sample``, ``sample_context``
     - 83
     - ``sample_load``
   * - ``u_interp``
     - ``context_hold``
     - 11
     - ``return_valid && return_tap == 1``
   * - ``u_slope``
     - ``bd``
     - 72
     - ``bd_pending``
   * - ``u_slope``
     - ``queue[k]``, 3 entries
     - 3 x 32
     - ``slope_valid && queue_write == k``
   * - ``u_slope``
     - ``error_hold``
     - 32
     - ``error_valid``
   * - ``u_slot_engine``
     - ``skid_index``, ``skid_data``, 2 entries
     - 2 x 82
     - ``pop_skid || accept`` (each entry loads as before)
   * - ``u_slot_engine``
     - ``history_count``
     - 9
     - ``restart || (pop && history_count != COUNT_MAX)``
   * - ``u_slot_engine``
     - ``slot_context``
     - 12
     - ``pop``
   * - ``u_update``
     - ``taps_active``
     - 128
     - the tap apply, a restart while applying, or a fetch that lands
   * - ``u_update``
     - ``delay_pending``
     - 22
     - ``shift_valid && shift_delay``

.. list-table:: Gated banks of ``pimc``
   :header-rows: 1
   :widths: 22 26 10 42

   * - unit
     - bank
     - bits
     - enable
   * - ``u_reg_file``
     - ``access_rdata``
     - 32
     - the read data load of the access sequencer
   * - ``u_rx_ingress``
     - ``value`` of ``g_count[b]``, 4 branches
     - 4 x 10
     - a receive sample of branch b
   * - ``u_rx_egress``
     - ``value`` of ``g_count[b]``, 4 branches
     - 4 x 32
     - a corrected output of branch b
   * - ``u_basis_route``
     - ``value`` of ``g_count[s]``, 4 streams
     - 4 x 10
     - a transmit sample of stream s
   * - ``u_branch_ctrl`` sequencers
     - ``rx_start``, ``rx_stop``, 4 branches
     - 8 x 10
     - the resume state; the stop state at the capture of the stop
   * - ``u_rx_egress/u_fifo``
     - ``word`` of ``g_word[k]``, 8 entries (``clk_core``)
     - 8 x 34
     - a push into entry k with the FIFO not full
   * - ``u_rx_ingress/u_fifo``
     - ``word`` of ``g_word[k]``, 8 entries (``clk_rx``)
     - 8 x 34
     - a push into entry k with the FIFO not full
   * - ``u_tx_ingress/u_fifo``
     - ``word`` of ``g_word[k]``, 8 entries (``clk_tx``)
     - 8 x 26
     - a push into entry k with the FIFO not full

Banks that were not gated, with their reasons: ``delay_word`` (22 bits),
``blocks`` (16), ``delay_gradient`` (41) and the gradient's ``count`` (8)
load at a block boundary, whose condition comes through the history count's
adder and compare, too deep for a gate's early clock. The configuration
flags, ``flags``, the top's ``offset``, ``shift`` and ``source_reg`` words
and the sequencers' small registers are under 8 bits each. The multiplier
products, lane sums, the slope accumulators, the filter sums, the subtractor
pipeline, the memory write data and addresses, the basis generator's
pipeline and the dispatch pipeline load every cycle. The read sides of the
FIFOs (``sample_*`` in ``clk_core``, ``rx_out_*`` in ``clk_rx``) load
whenever the FIFO is not empty, at about 79% and nearly 100% of the edges
from the stream rates. The register bridge's capture of the held access
word, which crosses from ``clk_reg``, keeps its mux, and ``clk_reg`` has no
gates.

The activity tables come from simulation of the workload run of the
testbench on the RTL (``make bank-activity``). The first two give each bank
of release 1.0 with its width and the share of cycles in which its contents
changed, which is a lower bound of its enable's share, since a load can
write the value a bank already holds. The last gives each gate of this
release with the share of its clock's rising edges at which its enable was
high, which is the share of the bank's loads in release 1.0 (``make
equiv-release`` proves the two releases equal).

.. include:: banks_release_1_0_pimc_branch.inc

.. include:: banks_release_1_0_pimc.inc

.. include:: gate_activity.inc

The functional gates hang below each partition's stop gate and below the
``clk_core`` root at the top, in the same domain as their banks. Stop gates
and functional gates are the same cell, so the flow tells them apart by the
partition clock pin that a stop gate drives. A gate is placed like any cell,
and since before the tree it drives its bank's flops directly, the placer
puts it among them. The tree builder then builds a tree of its own below
each gate, eight loads at most on a net, so a gate drives up to 8 flops
directly, 9 to 64 through one level of buffers and 65 to 512 through two.
Each level adds about 0.2 ns at the slow corner, and one group for every gate
would spread the gated flops over about 0.4 ns on top of the 0.37 ns skew of
a partition's flops in release 1.0. The gates are therefore grouped by that
depth, and each group's clock pins get a tree of their own, fed from the
delay line at the root (``clock_gates_<depth>`` in the partition,
``clock_core_gates_<depth>`` at the top) at the point where the mean arrival
of that group's gated flops comes nearest to that of the ungated flops.
Depth counts flops, not their spread. At the top each word of a FIFO is a
bank that spans the whole FIFO, and the trees below the gates of one group
differ by up to 0.4 ns, so there every bank that lands earlier than its
group's latest gets buffers ahead of its gate before the group is tapped.

The advance of a gate over its flops is the gate's delay and the depth of
the tree below it. The gate's clock-to-output is 0.36 ns at the slow corner
and 0.17 ns at the fast one (rising, 0.039 pF, clock slew 0.17 ns), so the
advance is about 0.36 to 0.8 ns at slow and 0.17 to 0.35 ns at fast.

In ``clk_tx`` and ``clk_rx`` the gates' clock pins and the ungated flops hang
on roots of their own at the port, and the ungated flops' root is fed from a
delay line that brings them to the gated flops' mean, as in ``clk_core``.
Their insertion rises by about 0.5 ns, to about 1.6 ns against the limit of
2.7 ns. The data words of the asynchronous FIFOs may be gated. Their bound of
one ``clk_core`` period leaves out the gate's delay, which stays well inside
the synchronizers' second period.

The clock budget keeps its figures. The partition's flops sit 2.0 ns behind
``clk_br`` with or without a gate above them, so their insertion from the
``clk_core`` pin stays near 4.0 ns against the limit of 5.1 ns. Skew within a
level stays at most 0.6 ns and top to partition at most 0.8 ns, gated flops
included.

The early clock at the gate costs the enable path that advance. With the
deepest group's advance of 0.8 ns, the setup uncertainty of 0.194 ns, the
latch's setup of at most 0.25 ns (slews up to 0.5 ns) and a flop's
clock-to-output of about 0.45 ns, about 4.8 ns of the 6.451 ns period
remain for the enable logic at the slow corner. The same advance is hold
margin at the gate. At the fast corner the launching flop's clock comes at
least 0.17 ns after the gate's, and with its clock-to-output of about
0.17 ns that covers the latch's hold of at most 0.09 ns and the hold
uncertainty. Before the tree is built the gates are timed with an ideal
clock, like their flops, so placement sees the enable paths 0.36 to 0.8 ns
looser than the tree will make them, which the 4.8 ns above covers. Hold between gated and
ungated flops, and between the banks of two gates, is repaired as between
any two flops of the tree in both modes. The common point of such a pair is
the delay line, so 5% OCV also counts on the gates' tree, the gate and the
tree below it (about 0.02 ns at the fast corner).

A stop of the branch closes the stop gate at a sample boundary, above the
functional gates. The stop gate holds ``clk_br`` low, so every functional
gate's latch stays transparent through the stop and follows its enable,
while its output stays low. The enables come from the partition's flops and
the edge registers of its inputs, which no clock reaches during the stop, so
they change only if a reset clears those flops. The first edge through the
stop gate on the restart therefore loads exactly the banks whose enables
were high after the last edge before the stop, as the feedback muxes of
release 1.0 did, and ``restart`` reaches the enables one edge later through
its edge register. A chip reset or a soft reset acts on the flops
asynchronously, with no clock needed, whether their gates are open or
closed. The gates themselves hold no reset. While a gate's clock is low its
latch follows its enable, which the reset has made 0, so from the first low
phase of the clock during the reset every latch holds a known value and no
bank loads at the release.

The equivalence check of sign-off compares each netlist with the RTL of this
release. That the gated RTL keeps the function of release 1.0 is shown by
``make equiv-release``, a comparison from reset of the two releases' RTL
with the gate cell's model, which passes only on a proof, and by the
testbench's runs bit for bit against the model.

Latency budgets
---------------

.. list-table::
   :header-rows: 1

   * - path
     - bound
     - plan
   * - transmit pin to subtractor, D = 0
     - 48 ``clk_core``
     - ingress 4, basis 10, edge registers 2, slot wait 4, slot and
       interpolator 8, FIR 4, FIFO 1: 33
   * - receive in to out
     - 20 ``clk_rx``
     - ingress 1 ``clk_rx`` and 3 ``clk_core``, dispatch 2, partition 5,
       merge 1, egress 1 ``clk_core`` and 3 ``clk_rx``, output 1 ``clk_rx``:
       about 14 ``clk_rx``
   * - restart to correction
     - 272 receive samples
     - 1 to reach R, L = 10, D + 5 = 257: 268 at the receive pins
   * - partition slot
     - 5 ``clk_core``
     - 155 MHz / 5 = 31.0 MSPS against 30.72

Floorplan
---------

The die is a 1.4:1 rectangle of 3,030.72 by 2,163.84 um (6.56 mm2). The four
partitions, 1,424.64 by 991.20 um each, sit at the corners of the core
(10.08 um in from the west and east edges, 11.34 um from the south edge and
13.02 um from the north edge, where the 566 rows of 3.78 um end), placed R0 at the north-west, MY at the north-east, MX at the
south-west and R180 at the south-east, so the same pin edges face the
centre. The top logic and tap tables fill a central cross whose arms are
161.28 um (vertical) and 157.08 um (horizontal) across. Transmit pins and
``tx_ingress`` are at the west end of the cross, receive pins,
``rx_ingress`` and ``rx_egress`` at the east end, and the register port,
sleep pins, clocks, reset and the test pins (``test_mode``, ``scan_en``,
``scan_in``, ``scan_out``) at the north end. The two tap tables lie R0 along
the north side of the horizontal arm either side of the centre, pins south.
``basis_gen`` fills the west arm, and ``rx_dispatch``, ``basis_route`` and
the stop gates are at the centre. All partition pins lie within 300 um of
the partition's inner corner on its two inner edges.

Inside a partition (R0 frame, inner corner at the south-east) the memories
form an L along the outer edges: the two history memories in a row along
the north edge, and the two basis snapshot memories and the error snapshot
stacked under the west one along the west edge. Every macro keeps R0 or MX,
with its pin edge toward the logic and a channel beside it that holds its
interface registers. The channel is four cell rows between the halos
(25.12 um). The 48 read registers of a 256x48 memory fill one row and part
of the next, and the rest of the channel carries the memory's pins out to
the logic. Stacked memories stand 28.64 um apart, since the macros stay on
the row grid. With three rows the mouths of these channels ran short of
routing tracks. ``interp`` and ``fir`` lie under the history row,
``gradient`` beside the snapshot column, and ``subtract`` and ``corr_fifo``
at the inner corner.

Utilization is standard-cell area over core area less macros and their
channels. The targets, 62% in the partitions and 64% in the top logic, hold
for the finished layout, with scan flops, clock trees, repair, hold buffers
and antenna diodes, and a finished layout must lie within two points of its
target (``make check-floorplan FLOORPLAN_STAGE=6_final``). Plain channels outside the cross are at most 40 um.

The outline is derived by ``flow/floorplan/outline.py`` as follows.

#. The blocked area of each macro is the macro, a 5 um halo on three sides
   and the 25.12 um channel on its pin side, clipped to the core. In the
   top, each partition is blocked with a 5 um halo all round, and each tap
   table (784.48 by 64.36 um) with its halo and channel. The tables stand
   with their inner ends 310 um (the 300 um pin reach and two halos) from
   the vertical arm, so the partitions' pin zones stay clear of them. The
   free cross is the top's core less these areas.
#. The synthesized cell area is grown to the finished layout's by the ratio
   that the last finished layouts showed. Those of release 1.2 held
   600,307 um2 of cells in a partition against 482,444 um2 synthesized
   and 385,624 against 276,447 um2 in the top logic, taken as growths of
   24.43% and 39.49%. Scan
   flops (64 against 49 um2 each) and repair make most of it, the clock
   trees, tie cells and hold buffers the rest.
#. A partition of 482,444 um2 synthesized grows to 600,304 um2 and needs
   968,233 um2 of free core at 62%. With five memories (332,888 um2) and
   their halos and channels, the solver's partition is 1,423.25 by
   990.36 um. The top's 276,447 um2 grow to 385,616 um2, which need
   602,526 um2 free at 64%. The horizontal arm must hold a tap table
   (64.36 um), its channel, two halos and a 40 um band of logic, so at
   least 139.48 um. At equal arms of 163.58 um the cross meets 64%.
#. Each partition side is rounded up to 3.36 um (a step on both the
   0.48 um and the 0.42 um track grids, so mirrored copies land on the
   top's tracks), which gives 1,424.64 by 991.20 um and 974,744 um2 free
   (61.6%).
#. The die height is taken on the same 3.36 um steps and the width is 1.4
   times it, rounded up. Of these dies the one whose cross comes nearest
   64% is taken. A die of 3,030.72 by 2,163.84 um leaves arms of 161.28 and
   157.08 um and 594,078 um2 of free cross (64.9%), and the next step up,
   3,034.08 by 2,167.20 um, would leave 62.9%.

No floor is set under either arm. The finished layouts at this outline
hold 596,544 um2 of cells in a partition (61.2%) and 386,480 um2 in the top
logic (65.1%), both within two points of their targets, and detailed routing
left no violation (``make check-floorplan FLOORPLAN_STAGE=6_final`` and
``make check-routes``). Global routing ended with no gcell edge short of
physical tracks at either level (*Closure at the derived outline*, section
Release 1.2.1). This outline is frozen with the RTL.

Changes made as an ECO
----------------------

A change to a released design is made as an ECO on its routed databases.
The frozen RTL and scripts stay as they are, so that ``make`` still
rebuilds the release. The RTL change is a patch in ``eco/``, which ``make
eco-rtl`` applies to a copy under ``build/eco/rtl``. A scripted stage on the
routed database adds and changes only the cells that the patch needs, with
every other cell locked, and routes again only the nets whose pins changed.
The ECO has its own sign-off configurations, which include the same locked
limits, hold the layout to the released database by a ``[frozen]`` table
and set its own targets (cells added, removed, resized and moved). The
equivalence checker proves the ECO's final netlist equal to the patched
RTL, and ``make signoff`` builds the release, then the ECO, and signs off
the ECO's configurations.

The first ECO, on release 1.3, mends the soft reset request that
``branch_seq`` kept in the restart of a soft reset (section Resets
together). ``soft_active`` is now cleared in ``RESUME``, or when the wait
for idle ends into ``HALT``, so every request in the two restart cycles is
dropped as section Soft reset requires. The stage adds seven cells to each
of the four sequencers, beside the old next-state logic of ``soft_active``,
and six buffers where a state flop would pass the fanout limit, and moves
no cell of the release (``runs/eco.rst``). The partition is
unchanged, and its sign-off for the release runs the testbench on the
patched top.

Power
-----

Partitions route Metal1 to Metal5. Their rails are fed from TopMetal1
straps (2.2 um every 50.16 um, the partition's supply pins) through stacked
vias, and Metal5 straps cross every memory's Metal4 supply pins (VDD!,
VDDARRAY!, VSS!) and join TopMetal1. Metal5 carries no straps over the
standard-cell rows: it runs horizontally in this kit, parallel to the
Metal1 rails, so a strap over a rail would join it by a via stack along its
whole length and wall off Metal2 to Metal4 across the row boundary, and one
between rails would join nothing but TopMetal1. The top routes to TopMetal1
and is powered on horizontal TopMetal2 straps (6 um every 60 um across the
die), joined to the partitions' TopMetal1 pins by a macro grid. TopMetal2
is the kit's top layer, so the chip's grid joins these straps where they
meet the die's west and east edges, and those ends are the top's feed
points for the IR-drop analysis. The static IR-drop limit of 3% is split as
2% at the top and 1% in a partition, fed from its pins.

Verification
------------

The Python reference model (``model/``) is bit exact at the sample level,
with the block schedule and pairing above, and writes the stimulus and the
expected outputs into ``tests/cases/``. The testbench checks every branch
bit for bit. Inside a stop window the stopped branch passes its samples
unchanged or corrects them with the held delay and coefficients, and
correction resumes within 272 receive samples. A capacity run drives
``clk_tx`` and ``clk_rx`` at exactly 5/4 of the testbench's ``clk_core``
period and prints ``FIGURE branch_msps``, the slowest branch's rate of
corrected outputs that match the model. The workload run keeps the
signed-off periods for power.

Most runs load both tap tables in full before their first segment, which
takes 256 register writes. ``test=reset``, ``test=regmap``,
``test=corners``, ``test=faults`` and ``test=stop_access`` write only the
words of the phases that their segments and their ``DELAY`` writes fetch,
to keep the sign-off bench short. Every word of both tables is still written
by the runs that load them in full.

The testbench drives ``reg_req`` and its address and data at the falling
edge of ``clk_reg`` and samples ``reg_ack`` and ``reg_rdata`` there too,
half a period from the rising edge at which the block samples the request and
updates the acknowledge. Both simulators then take the same number of
``clk_reg`` cycles for a transfer (5.9 on average in ``test=workload``, which
ends at 341.883 us in both). The testbench of release 1.2 read ``reg_ack``
at the rising edge, and its workload run ended at 370.507 us in the
project's simulator (6.9 cycles a transfer) and at 341.907 us in Verilator
(5.9).

Branch clock checks
~~~~~~~~~~~~~~~~~~~

A stopped branch has no input to act on, so the outputs alone cannot show
whether its clock stopped. A top of its own above the testbench
(``pimc_clock_tb``) therefore watches each partition's ports (``u_branch0``
to ``u_branch3``), which the hierarchical netlists keep: ``clk_br``,
``idle``, ``tap_req``, ``tap_valid``, ``basis_valid``, ``rx_valid``,
``cfg_req`` and ``cfg_ack``. It judges them in the middle of each
``clk_core`` cycle, away from every edge. ``make branch-clocks`` runs every
run of the testbench under it on the RTL, and ``make branch-clocks-netlists``
runs them all in four states on the synthesized netlists of both levels
together and of each level beside the other's RTL, in about four minutes
with four runs at a time. ``make branch-clocks-layout`` runs them on both
levels' netlists of the finished layouts, scan chains, tie cells and
antenna diodes included (2 minutes with four at a time). Sign-off runs the
testbench without it, because a sign-off bench may not reach inside the
design and the mutant runs simulate a flattened
netlist, in which the partitions' ports no longer exist. The testbench
itself keeps the run bits that the host has written and, at the end of each
run, the closings that its script expects. A closing is a rising edge of
``clk_core`` without a rising edge of ``clk_br``, and the reopening is the
next rising edge of ``clk_br``. Missing edges from the assertion of
``rst_n`` until the clock first runs after its release belong to the reset
and are not closings.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - rule
   * - edges
     - Every rising and falling edge of ``clk_br`` falls at an edge of
       ``clk_core`` in the same direction, and every high and low phase is
       at least as long as that of ``clk_core``, across closings and
       reopenings.
   * - closed low
     - At a closing ``clk_br`` is low, and it has no edge until the
       reopening.
   * - stop requested
     - A closing comes only while the branch's ``br_sleep`` pin is high or
       its run bit is 0, or within 2 ``clk_core`` cycles of the request
       that ends such a stop. A run bit counts as cleared from the rise of
       the request that clears it and as set from its acknowledge.
   * - sample boundary
     - The last 7 values that the partition's inputs held at its edges
       before the closing, the one at the missed edge included, carry no
       ``basis_valid``, ``rx_valid`` or ``cfg_req``. Every receive sample
       is then out, since its output follows 5 ``clk_br`` cycles after it.
       ``idle`` was high after the third-last edge, since the registered
       idle takes the other 2 cycles to show work. Every ``cfg_req`` has
       had its ``cfg_ack``.
   * - fetch landed
     - At a closing ``tap_req`` was not high after each of the last three
       edges, because only a fetch raised in the 2 cycles that the
       registered idle takes may stay pending through a stop, and
       ``tap_valid`` is not waiting at the missed edge.
   * - running again
     - Once the stop request has ended, a closed clock runs again within
       16 ``clk_core`` cycles, and within 64 after a chip reset.
   * - closings
     - At the end of each run the closings of each branch equal those of the
       script's stops, which the case generator counts: one for each stop
       that is not cancelled, none for a soft reset of a running branch,
       whose gate stays open, and one more for a soft reset of a stopped
       branch, which opens the gate and closes it again.

.. list-table:: Gate closings that the scripts give
   :header-rows: 1
   :widths: 22 12 12 12 12 30

   * - run
     - branch 0
     - branch 1
     - branch 2
     - branch 3
     - stops
   * - ``test=stop_pin``
     - 1
     - 1
     - 1
     - 1
     - ``br_sleep`` of every branch once, and a stop of branch 0 cancelled
   * - ``test=stop_reg``
     - 1
     - 1
     - 2
     - 1
     - ``BRANCH_RUN`` writes, pin and run bit together on branch 1, a
       ``br_sleep`` stop of branch 2 during its restart
   * - ``test=stop_access``
     - 18
     - 0
     - 18
     - 0
     - ``br_sleep`` of branches 0 and 2 in turn
   * - ``test=stop_gradient``
     - 1
     - 1
     - 1
     - 1
     - branch 0 before the streams start, a cancelled stop of branch 1
   * - ``test=stop_fetch``
     - 4
     - 5
     - 4
     - 4
     - ``br_sleep`` of every branch in 4 blocks, and of branch 1 once more
       in the cycle in which it raises a tap fetch
   * - ``test=softreset``
     - 1
     - 2
     - 0
     - 2
     - soft resets of branches 1 and 3 while asleep
   * - ``test=regmap``
     - 1
     - 0
     - 0
     - 0
     - ``BRANCH_RUN`` = 0xE
   * - ``test=corners``
     - 1
     - 1
     - 0
     - 0
     - ``br_sleep`` = 0x3
   * - other runs
     - 0
     - 0
     - 0
     - 0
     - none

Each check was seen to fail once on a change made by hand in a scratch copy
of the RTL, outside the repository, with every run under the checks. ``make
branch-clocks-bad`` repeats the first on every landing, with the gate's
enable tied to 1 in the top's synthesized netlist.

.. list-table:: Checks seen to fail
   :header-rows: 1
   :widths: 18 34 48

   * - check
     - change
     - first message
   * - closings
     - stop gate of branch 2 held open (top mutant 16)
     - branch 2 clock closed 0 times where the script's stops close it 1
       times (``test=stop_pin``; 2 in ``test=stop_reg``, 4 in
       ``test=stop_fetch``)
   * - edges
     - gate of branch 1 replaced by a plain AND of clock and enable
     - clk_br of branch 1 high for only 0.000 ns
   * - closed low
     - gate of branch 3 held high while closed
     - stopped in state 1, not low
   * - stop requested
     - gate of branch 0 also closed by branch 2's ``br_sleep``
     - clk_br of branch 0 stopped with no stop requested
   * - sample boundary
     - the same change
     - 1 cycles after a strobe into the partition, not at a sample boundary
   * - running again
     - the same change
     - clk_br of branch 0 does not run 17 clk_core cycles after its restart
       request
   * - sample boundary, idle
     - stop sequence closing without the partition's ``idle``
     - clk_br of branch 0 stopped while the partition did not report idle
   * - fetch landed
     - ``fetch_issued`` stuck at 1 in ``busy`` of branch 1's ``update``
       (top mutant 107), ``test=stop_fetch`` alone
     - clk_br of branch 1 stopped at 424719487 while a tap fetch raised 3
       edges before was outstanding

Two parts were never seen to fail: a configuration access in flight and a
tap answer waiting at the port. Taking the sequencer's access condition,
its fetch condition or either together with its idle condition out of the
RTL produced no such closing, because the other conditions still held the
gate open. The fetch part failed once the stop of ``test=stop_fetch`` was
placed in the cycle of the fetch (section Accesses at the end of a reset).

The checks leave out:

* the time of a closing within the stop sequence, which only the sample
  boundary bounds, and the cycle in which ``BRANCH_STATE`` shows it;
* a fetch raised at one of the last two edges, which may stay pending, so a
  gate that closes one cycle early with such a fetch passes;
* glitches shorter than the simulation's time step, and the clock tree's
  delays, since the netlists are simulated without delays;
* whether the gate stays open through a soft reset of a running branch
  other than by the closing count;
* the restart bound of 16 cycles, which the specification does not give
  (``test=stop_pin`` reopens within 3 ``clk_core`` cycles, on the RTL and
  on the netlists);
* starts from random values in two states.

Reset runs
~~~~~~~~~~

Every reset in these runs holds ``rst_n`` low for its minimum length of
100 ns.

.. list-table::
   :header-rows: 1

   * - run
     - resets
     - checks
   * - ``test=reset``, segments
     - the power-on reset, from random register contents; 8 chip resets in
       mid-traffic, each 0 to 7 ``clk_reg`` cycles into a register write,
       one of them during a soft reset
     - the write has landed or reads its reset value; a write request
       still high at the release is served as a new one; samples driven
       through the release are dropped; the next segment, with the streams
       restarted half a sample apart, bit for bit
   * - ``test=reset``, port opening
     - 26 chip resets in mid-traffic: 3 with every clock running, 2 each with
       ``clk_tx`` and ``clk_rx`` held, 1 each with ``clk_reg`` and
       ``clk_core`` held, each clock held from before the reset until
       800 ns after the release, and 17 with two clocks or all four held
       (section Resets together)
     - the first sample taken at each stream port and the edge at which
       ``reg_ack`` rises for a read raised in the first ``clk_reg`` cycle
       after the release, against *Nzega-PIMC interface*, section Port
       opening; ``reg_ack`` low while a domain behind it is held; samples
       at the pins while their domain is in reset neither taken nor
       counted; receive samples taken meanwhile out unchanged, in order and
       within 20 ``clk_rx`` cycles
   * - ``test=reset``, flag resets
     - 43 port-opening resets with every clock running, each falling 0.5 to
       257 ns after the release of another chip reset
     - as the port-opening resets, with the edges counted from the later
       release, and ``reg_ack`` low between the two resets
   * - ``test=reset``, crossing resets
     - 46 chip resets in mid-traffic, moved over a tap-table write, the last
       stream words taken and a change of the sleep pins
     - section Resets in each cycle of a crossing
   * - ``test=reset``, test mode
     - chip resets with ``test_mode`` high, then low
     - reset values read back, every branch running
   * - ``test=softreset``
     - soft resets of branch 0 in mid-traffic, of branch 1 asleep, of
       branch 3 during a stop, and of branch 2 with a second request while
       the first is in progress; soft resets of two branches and of all
       four, a chip reset in each step of a soft reset, and second requests
       while the partition is held in reset and while it restarts (section
       Resets together); after a chip reset, 19 soft resets of
       branch 2 with a read placed in one ``clk_core`` cycle of each (section
       Accesses at the end of a reset); after another, a soft reset of each
       branch asleep with a second request placed in its wait for idle
       (section Resets together)
     - every output sample against the model; a sleeping branch closes its
       gate again; reset values read as soon as ``BRANCH_STATE`` shows the
       branch running; a ``STEP`` write to branch 2 after the second
       request completes without ``ERROR`` bit 0 and still reads back at
       the end of the run, so the second request was dropped, and the same
       for each sleeping branch; the outcome of each placed read (section
       Accesses at the end of a reset)
   * - ``test=stop_gradient``
     - a soft reset before the streams start
     - the soft reset ends without receive traffic

Each port-opening reset starts each stream around a window of edges: the
stream idles at the edge before the window and at its last edge, with
branch-0 samples between. The sample that the port takes first shows
whether it opened before the window, inside it or after it. One reset
bounds an opening to a window of two edges or more, so an exact edge takes
two resets whose windows overlap on it. In RTL simulation no release falls
within a recovery window, so the upper end of a range that only such a
release reaches (``reg_ack`` at edge 9, for instance) is checked as a bound
but never met.

Two register transfers take about 550 ns, while a soft reset of a running
branch at L = 10 ends about 470 ns after its request, so the second request
to branch 2 in ``test=softreset`` needs a longer soft reset. Branch 2 runs
with L = 24, and its stop sequence waits for receive sample S + 23. In the
simulation of the run on the RTL, the second request reaches the block
548 ns after the first, and branch 2 runs again 832 ns after the first,
284 ns after the second. A second soft reset, had the request been kept,
would follow at once and wait for 64 ``clk_core`` cycles without receive
samples, because the streams end a few samples after S + 23, so the
``STEP`` write that follows the requests would meet it. With the RTL changed
to keep such a request and apply it afterwards, the run fails with
``ERROR`` bit 0 set after the write and ``STEP`` reading 0. At L = 24 the correction FIFO overflows (*Nzega-PIMC
interface*, section Top registers), so branch 2 has ``CFG`` = 0 in that
segment and its samples are checked as uncorrected.

These parts of the reset requirements are not covered:

* accesses are placed in one ``clk_core`` cycle only against the end of a
  soft reset of a running branch, with the streams locked to 5/4 of the
  ``clk_core`` period. The first running cycle after a restart from a stop
  or after a chip reset, and the closing of the gate at the end of a soft
  reset of a sleeping branch, are met only by the stream samples;
* only branch 2 at L = 24 is placed against, because a soft reset at
  L = 10 ends about 470 ns after its request, before a second register
  transfer can follow (about 550 ns);
* the cycle and step in which each placed read and each second request in
  a wait for idle was decided were read from the sequencer's state by a
  monitor outside the repository, and the testbench checks only their
  outcome;
* ``br_sleep`` changes made at the rising edge of ``clk_core`` reach the
  sequencer one cycle apart in the two simulators, so the ``clk_core``
  offsets of the stops in ``test=stop_access`` and the other stop runs are
  not the same cycle in both;
* only the power-on resets and the soft resets start from random states,
  and only in the project's own runs. The chip resets in mid-traffic and the
  port-opening resets of ``test=reset`` meet the state that the traffic
  left. Section Resets from random states lists what else those runs leave
  out;
* the release of a chip reset never falls inside the transfer of a stream
  word, a bridge request or a sleep pin change (section Resets in each cycle
  of a crossing);
* a transmit word that a chip reset meets is seen only through the pairing
  of the segment after it, and the stream of the branch that sleeps in that
  segment is not corrected there;
* a stream FIFO whose pointer synchronizer lacks a stage passes, because the
  receive latency is bounded only from above;
* the flag resets are followed by the raw check of the port-opening resets,
  and the next corrected segment comes only after the last of them;
* a tap-table write that waits behind a branch fetch is not met by a chip
  reset;
* the resets that start two held clocks together cannot show a missing
  flag of a clock that starts with the other, and those that start them one
  after the other cover 4 of the 12 orders of two clocks;
* a chip reset meets the partition's reset, the wait for idle and the
  restart of a soft reset only with the streams idle, because in mid-traffic
  the place of these steps follows S, which the testbench cannot see to
  within their 4, 5 and 2 cycles;
* a second request meets the wait for idle only in the soft resets of
  sleeping branches that wake inside it. None is placed in the wait of a
  running branch's soft reset, or of a branch that stays asleep, where a
  kept request would show only in ``BRANCH_STATE`` for 9 cycles;
* no soft reset request meets the restart after a chip reset, since none
  can reach it (section Accesses at the end of a reset);
* the chip resets in the steps and the second requests are placed by counts
  of ``clk_core`` edges and ``clk_reg`` cycles that rest on the pipeline of
  section Soft reset and on the simulation of the RTL. A design that moved a
  step by a cycle could move a reset or a request out of its step, and only
  the check that ``reg_ack`` is still low at the reset would notice;
* ``rtl/`` keeps the fault of the second request in the restart (section
  Resets together), since it must still build release 1.3, so the
  testbench's own runs and sign-off of release 1.4 simulate the patched
  copy of section Changes made as an ECO, and ``test=softreset`` fails on
  ``rtl/`` as it stands.

Resets in each cycle of a crossing
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The testbench computes the time of every edge of the clocks that it drives,
so it places ``rst_n`` at a chosen time against them. Each fall and rise of
``rst_n`` is then moved at least 50 ps away from every clock edge, so that no
outcome depends on the order of events within one time step. For each reset
``test=reset`` prints the cycle of the destination clock in which the fall
and the rise landed. Cycle n is the time after the n-th rising edge of that
clock, counted from the event that starts the transfer, so cycle 0 lies
before the first edge and cycle -1 before the event.

The 46 crossing resets each fall in a short segment in which both streams
run and every running branch corrects on one coefficient. In each segment
the host raises a write to a tap-table word that no segment reads (the low
half of phase 63 of ``DERIV_TAPS``). ``rst_n`` falls 6 ns before the
``clk_reg`` edge at which the bridge takes the request at the first reset,
and 5.5 ns later at each following one, so the last falls 242 ns after it,
once the host has seen ``reg_ack``. The host lowers the request in the
reset. The tap tables carry no reset, so the word read back afterwards shows
whether the write was made. The transmit and receive words counted at reset
k are the last ones taken at least 3.3 k ns before the fall (0 to 148.5 ns).
The sleep pins change 1.0 to 25.8 ns before the fall. The pin of branch
k mod 4 rises before reset k and falls again before reset k + 1. The streams
run on through the reset. Every reset is followed by a segment that
configures the branches again and is checked bit for bit against the model,
in which only the branch with its pin high passes its samples uncorrected.

The 43 flag resets each pair a first chip reset with a port-opening reset
of the runs above (no clock held). The release of the first starts the
transfer of the alive flags, and the second falls 0.5 to 256.7 ns later, in
steps of 6.1 ns at one phase of ``clk_tx``, with a read of ``ID`` raised at
the first release.

The table gives the cycles that the run met, from the lines that
``test=reset`` printed in Verilator on the RTL in the sign-off bench. The
project's simulator prints the same lines on the RTL. The run in its
present length passed on the synthesized netlists and the ECO's netlists
in the release run of release 1.4 (``make branch-clocks-netlists``), whose
printed lines were not compared with these. The
transfer of a stream word into
``clk_core`` takes its first 5 ``clk_core`` cycles. A receive word then
takes about 4 ``clk_rx`` cycles through the output FIFO, and ``rx_out``
carries it from the 13th ``clk_rx`` edge, so the receiver takes it at the
14th. The bridge request crosses in ``clk_core`` cycles 0 to 2 and the write
is made at edge 7. The acknowledge is raised in ``clk_reg`` cycle 1 and
``reg_ack`` rises at edge 4. The flags cross into ``clk_tx`` and ``clk_rx``
by about edge 6 and into ``clk_reg`` by edge 5.

.. list-table:: Cycles met by the crossing and flag resets
   :header-rows: 1
   :widths: 26 22 12 20 20

   * - crossing
     - counted from
     - clock
     - fall
     - rise
   * - transmit FIFO (``u_tx_ingress``)
     - ``clk_tx`` edge that takes the word
     - ``clk_core``
     - 0 to 4, 6 to 23
     - 15 to 20, 22 to 23, 25 to 29, 31 to 39
   * - receive FIFO in (``u_rx_ingress``)
     - ``clk_rx`` edge that takes the word
     - ``clk_core``
     - 0 to 17, 19, 21 to 23
     - 15 to 23, 25 to 29, 31 to 32, 34 to 39
   * - receive FIFO out (``u_rx_egress``)
     - ``clk_rx`` edge that takes the word
     - ``clk_rx``
     - 0 to 18
     - 12 to 30
   * - bridge request (``u_reg_bridge``)
     - ``clk_reg`` edge that takes the request
     - ``clk_core``
     - -1 to 37
     - 14 to 42, 44 to 53
   * - bridge acknowledge and read data
     - ``clk_reg`` edge that takes the request
     - ``clk_reg``
     - -1 to 4
     - 1 to 6
   * - sleep pins (``br_sleep``)
     - the change of the pins
     - ``clk_core``
     - 0 to 4
     - 15 to 20
   * - ``clk_core`` flag into ``clk_tx`` (``u_reset_ctrl``)
     - the first release
     - ``clk_tx``
     - 0 to 32
     - 12 to 44
   * - ``clk_core`` flag into ``clk_rx``
     - the first release
     - ``clk_rx``
     - 0 to 32
     - 12 to 44
   * - the three flags into ``clk_reg``
     - the first release
     - ``clk_reg``
     - 0 to 5
     - 2 to 7

A reset of the minimum length outlasts the transfer of a stream word, a
bridge request or a sleep pin change, and no port takes a word while
``rst_n`` is low or before it opens. The release of these resets therefore
lands 14 or more ``clk_core`` cycles after the event, once the transfer has
been cleared, and never inside one. The rises inside the acknowledge's
transfer and inside that of the flags into ``clk_reg`` come from resets
whose fall lay in the same transfer.

Each crossing reset checks the outcomes of *Nzega-PIMC interface*, section
Requests that can meet:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - check
     - rule
   * - tap word
     - The word read back after the reset is the new one if ``rst_n`` fell
       after the seventh ``clk_core`` edge that follows the request's
       ``clk_reg`` edge, and the word before it otherwise.
   * - ``reg_ack``
     - Low at every falling ``clk_reg`` edge from the fall of ``rst_n`` until
       the read back, so the dropped request is never acknowledged. Where
       the host saw ``reg_ack`` before the fall, it rose at the fourth
       ``clk_reg`` edge and the write was made.
   * - receive words
     - Every output before the fall matches the model in order, and none
       leaves between the fall and the next segment.
   * - dropped counts
     - ``TX_DROPPED`` and ``RX_DROPPED``, read once the next segment runs,
       count the samples driven after the release less at most 6, so
       samples at the pins in the reset are neither taken nor counted.
   * - sleep pins
     - Before the next segment starts, ``BRANCH_STATE`` shows the branch
       with its pin high stopped and every other branch running.
   * - next segment
     - Every output bit for bit against the model.

The run met these outcomes:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - crossing
     - outcome in ``test=reset``
   * - bridge
     - The write was not made when ``rst_n`` fell in ``clk_core`` cycles -1
       to 6 (resets 0 to 9) and was made from cycle 7 on (resets 10 to 45).
       In resets 42 to 45 the host had seen ``reg_ack``, which rose at the
       fourth ``clk_reg`` edge. No dropped request was acknowledged.
   * - receive FIFOs
     - The receive word was dropped when ``rst_n`` fell in ``clk_rx`` cycles
       0 to 13 (resets 0 to 32) and had left ``rx_out``, once and bit for bit,
       from cycle 14 on (resets 33 to 45). No output left between a fall and
       the next segment, and every next segment matched the model.
   * - sleep pins
     - In every one of the 46 reads the branch with its pin high was
       stopped and every other branch running.
   * - alive flags
     - After each of the 43 second releases the transmit and receive ports
       opened at ``clk_tx`` and ``clk_rx`` edge 4 to 6 and ``reg_ack`` rose at
       ``clk_reg`` edge 8, counted from that release.

Each new check was seen to fail once, in a scratch copy outside the
repository, on a change of the RTL or, where no change of the RTL was
found, of the script. The messages are the first that ``test=reset`` gave in
the crossing or flag resets; where the run failed earlier too, that is
noted.

.. list-table:: Checks seen to fail
   :header-rows: 1
   :widths: 34 14 52

   * - change
     - check
     - first message in ``test=reset``
   * - request synchronizer of ``u_reg_bridge`` with one stage
     - tap word
     - tap word 13f8 after a reset in clk_core cycle 6 of its request:
       expected bf060aa9, got c508ec07 (resets 8 and 9)
   * - read pointer of ``u_tx_ingress.u_fifo`` (``read_bin``, ``read_gray``)
       not cleared by its reset
     - flag resets, next segment
     - transmit port was not open at clk_tx edge 6 (6 samples dropped), in
       the flag resets, and branch 3 sample 19 (corrected): expected
       e9fcfed5, got e27e0941, input ce9205a5, in the segment after crossing
       reset 0. The run fails from its first segment on, because the
       power-on reset starts from random contents.
   * - ``clk_core`` flag into ``clk_tx`` through one stage, so the transmit
       port opens one edge early
     - flag resets
     - transmit port opened before clk_tx edge 4 (0 samples dropped), in 39
       of the 43 flag resets. The port-opening resets fail too.
   * - synchronizer of the three flags into ``clk_reg`` without reset
     - flag resets
     - reg_ack rose at clk_reg edge 7, outside 8 to 9, in all 43. The
       port-opening resets fail too.
   * - ``reg_ack`` without reset
     - ``reg_ack``
     - reg_ack 1 while rst_n is low, in the resets after the host has seen
       the acknowledge. The run fails from its first register transfers on.
   * - acknowledge synchronizer of ``u_reg_bridge`` with one stage
     - ``reg_ack``
     - reg_ack of a tap write seen 3 clk_reg edges after its request, not
       4. The port-opening and flag resets fail too.
   * - script: the pin of the branch after the one expected rises
     - sleep pins
     - read 000c: expected 0000001e (mask 00000fff), got 0000002d
   * - script: flag resets up to 677 ns apart
     - flag resets, ``reg_ack`` between the resets
     - reg_ack 1 386.000 ns after a release, before the ports open

Two checks were seen to fail only on a changed script. After a chip reset
the sequencer samples the pins again at every ``clk_core`` edge, so only a
fault that carries a pin value across the reset would change the branch
state, and none of that kind was found. ``reg_ack`` cannot rise within
257 ns of a release unless the port opens three ``clk_reg`` edges early,
and the changes above move it by one edge.

A stream FIFO with one stage removed from its pointer synchronizer was
tried on the write pointer of ``u_rx_egress`` and passed. ``rx_out`` then
carries the receive word from the 12th ``clk_rx`` edge after its take
instead of the 13th, which the run prints but holds to no bound, since the
interface bounds the receive latency only from above (20 ``clk_rx``
cycles). The
bridge's request synchronizer, whose depth sets the cycle in which a tap
write is made, is the synchronizer whose missing stage the run finds.

Resets together
^^^^^^^^^^^^^^^

Seventeen of the port-opening resets of ``test=reset`` hold two clocks or
all four, each reset at 100 ns in mid-traffic. Ten start the held clocks
together 800 ns after the release, and seven start one clock another 800 ns
later. Their windows are those of *Nzega-PIMC interface*, section Port
opening, which were worked out from the synchronizer depths before the runs.
In the simulation of the run on the RTL every stream port opened inside its
window, ``reg_ack`` stayed low while any clock behind it was held, and it
rose at these edges.

.. list-table::
   :header-rows: 1

   * - clocks held
     - resets
     - ``reg_ack`` window
     - ``reg_ack`` edge
   * - ``clk_tx`` and ``clk_rx``
     - 2
     - 6 to 7
     - 7
   * - ``clk_tx`` and ``clk_reg``
     - 2
     - 8
     - 8
   * - ``clk_tx`` and ``clk_core``
     - 1
     - 6 to 7
     - 7
   * - ``clk_rx`` and ``clk_reg``
     - 2
     - 8
     - 8
   * - ``clk_rx`` and ``clk_core``
     - 1
     - 6 to 7
     - 7
   * - ``clk_reg`` and ``clk_core``
     - 1
     - 8
     - 8
   * - every clock
     - 1
     - 8
     - 8
   * - ``clk_tx``, then ``clk_reg``
     - 2
     - 8
     - 8
   * - ``clk_reg``, then ``clk_tx``
     - 2
     - 6 to 7
     - 7
   * - ``clk_rx``, then ``clk_core``
     - 1
     - 6 to 7
     - 7
   * - ``clk_core``, then ``clk_rx``
     - 2
     - 6 to 7
     - 7

After its first segment ``test=softreset`` applies a chip reset and runs a
segment of 820 samples per branch, in which every branch corrects at L = 10.
``SOFT_RESET`` is written with 0x5 at transmit index 120 and with 0xF at
index 380. Every output sample is checked against the model, and ``CFG``,
``DELAY`` and ``COEF_0_0`` of each branch read 0 once ``BRANCH_STATE`` shows
the branch running. Branch 2 corrects 510 samples in the run, where it
corrected none before.

For a chip reset in a step of a soft reset, the testbench lowers ``rst_n`` a
counted number of ``clk_core`` edges, plus 2 ns, after the ``clk_reg`` edge
that takes a ``SOFT_RESET`` write, and prints the step that the count falls
in by the table of section Soft reset. The host drops its request with the
reset, so the write is not served again after the release, and ``reg_ack``
must still be low at the reset. Each reset is followed by the reset values
of the top and of the branches that were hit, ``BRANCH_STATE`` = 0x00F and a
segment whose every sample is checked.

.. list-table::
   :header-rows: 1

   * - step
     - branches
     - streams
     - ``rst_n`` low after edge
     - edges of the step
   * - stop sequence
     - 1
     - running, L = 10
     - 13
     - from 5 until receive sample S + 9 is through, about edge 50
   * - partition in reset
     - 1
     - idle
     - 8
     - 7 to 11
   * - wait for idle
     - 3
     - idle
     - 13
     - 11 to 16
   * - restart
     - 0 and 3
     - idle
     - 16
     - 16 to 18

In the simulation of the run on the RTL each reset fell in its step, which a
top outside the repository showed by printing the sequencer's state.

Two segments with branch 2 at L = 23 and ``CFG`` = 0 give it a second
request. Its stop sequence then waits for receive sample S + 22, so the
first soft reset outlasts the register transfer and the second request
reaches the branch about 750 ns after the first. The place of the
partition's reset within that time follows S, so the position of the first
request and the gap were found by trying them one ``clk_reg`` cycle apart in
the simulation. Had the second request been kept, a soft reset would follow
the first at once and still be in its stop sequence when the run's ``STEP``
write lands, so ``ERROR`` bit 0 would be set and ``STEP`` would read 0.

.. list-table::
   :header-rows: 1

   * - step
     - first request
     - second request after it
     - place in the simulation
     - result
   * - partition in reset
     - branch 2, index 101, then 2 ``clk_reg`` cycles
     - 750 ns, after a gap of 4 cycles
     - third of the 4 reset cycles
     - dropped, the run passes
   * - restart
     - branch 2, index 100, then 1 ``clk_reg`` cycle
     - 800 ns, after a gap of 5 cycles
     - second of the 2 restart cycles
     - kept, the run fails

The RTL keeps a request that reaches the branch in the restart.
``branch_seq`` clears its soft-reset flag when the wait for idle ends, so a
request in the two restart cycles is held and starts a second soft reset as
soon as the branch runs. Section Soft reset drops it, and ``BRANCH_STATE``
shows the soft reset in progress in those cycles. ``test=softreset``
therefore fails on the RTL of release 1.3, in Verilator, and in the project's
simulator on the RTL and on the synthesized netlists of both levels:

.. code-block:: text

   ERROR softreset: read 0010: expected 00000000 (mask 00000001), got 00000001
   ERROR softreset: read a008: expected 00000101 (mask ffffffff), got 00000000

With the flag cleared in the last restart cycle instead, the whole run
passes. That change is the block's first functional ECO (section Changes
made as an ECO). ``rtl/`` keeps the fault, and the run still fails on it.

The last segment of ``test=softreset`` places a second request in the wait
for idle of a sleeping branch's soft reset. It follows a chip reset, with
the streams locked as in section Accesses at the end of a reset and every
branch at L = 24 with ``CFG`` = 0, so no sample is corrected. Branches 3,
0, 1 and 2 are tried in turn, 120 samples apart. At the first transmit
sample of a trial, ``br_sleep`` of its branch rises and a ``SOFT_RESET``
write follows at once. The write reaches the sequencer in the stop
sequence, which waits for receive sample S + 23, so the soft reset is held
until the gate closes at ``clk_core`` edge H after that sample. The soft
reset then opens the gate, holds the partition in reset and waits for idle
in the 5 cycles after edges H + 5 to H + 9. The pin falls so that the
sequencer sees the branch running from the third of these cycles, and a
second write, raised from a placed ``clk_reg`` edge, reaches it in the
fourth. The branch restarts at the end of the wait and must drop the
request. A ``STEP`` write of 0x0101 follows, after which ``ERROR`` bit 0
must read 0 and ``STEP`` must read back. Had the request been kept, a soft
reset would start as soon as the branch runs, and its stop sequence would
still be waiting for S + 23 when the ``STEP`` write lands, about 470 ns
after the request.

.. list-table:: Sleeping branches in ``test=softreset``
   :header-rows: 1

   * - branch
     - first transmit sample of the trial
     - gate closed, edge H
   * - 3
     - 60
     - 119
   * - 0
     - 180
     - 121
   * - 1
     - 300
     - 122
   * - 2
     - 420
     - 118

The edges H differ because S + 23 falls at a different place in the
receive stream for each branch. They were read in the simulation of the run
on the RTL, where a top outside the repository printed the sequencer's
state and showed every pin change and second request in its cycle. Scratch
runs with the placements moved showed that the check holds for a second
request in any of cycles 2 to 5 of the wait or in the two restart cycles,
and for a branch seen running from any of cycles 2 to 5. The change of top
mutant 90 clears the flag at the end of the first cycle, so a request in
that cycle, or a branch running from it, would not show it. A branch that
stays asleep is not used, because a kept request would then start a soft
reset of 9 cycles from the closed gate, which shows only in
``BRANCH_STATE`` and ends long before the next register access can be
decided.

The segment lengthens ``test=softreset`` from 483 us to 511 us of simulated
time. Its Verilator run took 2.62 s before and 2.81 s after, the best of
eight runs of the sign-off build, one at a time on a loaded machine. The
run also passes in the project's simulator under the branch clock checks,
which count the one gate closing of each trial, with the same writes
printed. The changes of top mutant 90 were run in Verilator only.

Each new check was seen to fail on a change made by hand in a scratch copy
of the RTL, outside the repository.

.. list-table:: Checks seen to fail
   :header-rows: 1
   :widths: 24 36 40

   * - check
     - change
     - first message
   * - held clocks, one after the other
     - ``reg_ack`` opens without the ``clk_rx`` flag
     - reg_ack 1 while clk_rx holds its domain in reset (``clk_core``, then
       ``clk_rx``, and ``clk_rx`` alone). The resets that start the clocks
       together pass.
   * - second request in the partition's reset
     - ``branch_seq`` keeps a request while the partition is held in reset
     - read 0010: expected 00000000 (mask 00000001), got 00000001. The
       second request in the stop sequence passes.
   * - both second requests
     - ``branch_seq`` keeps every request
     - the same message, for the request in the stop sequence first
   * - second request in the wait for idle of a sleeping branch
     - ``branch_seq`` clears its soft-reset flag in each cycle of the wait
       for idle in which the branch is not running (top mutant 90), in one
       branch at a time
     - read 0010: expected 00000000 (mask 00000001), got 00000001, in the
       trial of the changed branch, for each of the four

The chip resets in the steps use the checks of the other reset runs and were
not failed on a change of their own, and the check that ``reg_ack`` is still
low at such a reset never fired.

The new parts lengthen two runs of the sign-off bench. The times below are
the best of three runs of its Verilator build, one at a time on a loaded
machine, because ``test=softreset`` now stops at its error before Verilator
prints its own walltime.

.. list-table::
   :header-rows: 1

   * - run
     - simulated before
     - simulated after
     - time before
     - time after
   * - ``test=reset``
     - 315.0 us
     - 371.0 us
     - 1.42 s
     - 1.85 s
   * - ``test=softreset``
     - 254.3 us
     - 404.1 us
     - 1.05 s
     - 1.74 s

Accesses at the end of a reset
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A register request reaches ``clk_core`` through the two-stage synchronizer
of ``reg_bridge``, so the ``clk_core`` cycle in which ``reg_file`` decides an
access follows from the phase of ``clk_reg`` against ``clk_core``, not from
the ``clk_reg`` edge alone. A request moved by less than one ``clk_core``
period is decided at most one cycle later. The testbench therefore places a
request by moving a rising edge of ``clk_reg``. Each move stretches one low
phase, and the period stays 50 ns before and after it.

The last segment of ``test=softreset`` follows a chip reset. Both streams
then run at exactly 5/4 of the ``clk_core`` period, with their rising edges
1.3 ns (``clk_tx``) and 2.1 ns (``clk_rx``) after those of ``clk_core``, so
that every sample of a branch meets ``clk_core`` at the same phase. Branch 2
runs at L = 24 with ``CFG`` = 0, so its soft reset waits for receive sample
S + 23 and lasts about 860 ns, and none of its samples is corrected. A trial
starts at a transmit sample of branch 0, 100 samples after the one before.
It writes 0x0101 to ``STEP`` of branch 2, raises the ``SOFT_RESET`` request
from a ``clk_reg`` edge 80 ns after the start and raises a read of ``STEP``
a set delay later. A read of ``ERROR`` then tells the error response (bit 0
set, read data 0) from an access that reached the partition (bit 0 clear,
``STEP`` at its reset value 0), and a write clears the bit. Every trial meets
the soft reset at the same ``clk_core`` edges after its start, so only the
read moves.

.. list-table:: Reads of branch 2 in ``test=softreset``
   :header-rows: 1
   :widths: 30 16 34 20

   * - delay of the read request after the ``SOFT_RESET`` request
     - cycle decided, from the first running cycle
     - step of the soft reset in that cycle
     - outcome
   * - 787.938 ns
     - -12
     - stop sequence, last cycle
     - error response
   * - 794.389, 800.840, 807.291 and 813.742 ns
     - -11 to -8
     - partition reset asserted
     - error response
   * - 820.193 to 845.997 ns in steps of 6.451 ns
     - -7 to -3
     - reset released, waiting for ``idle`` (the partition's synchronizer
       and its registered ``idle``)
     - error response
   * - 850.9, 852.9 and 854.9 ns
     - -2
     - ``restart`` to the partition
     - error response
   * - 856.9, 858.9 and 860.9 ns
     - -1
     - forwarding resumed, branch not yet running
     - error response
   * - 862.9, 864.9 and 866.9 ns
     - 0
     - branch running
     - reset value

The sweep from 850.9 to 866.9 ns in steps of 2 ns crosses the end of the
soft reset. Its outcome changes between 860.9 ns and 862.9 ns, and since
each step moves the decision by at most one cycle, these two reads were
decided in adjacent cycles: the last cycle of the soft reset and the first
in which the branch runs. A scratch run in steps of 0.05 ns put the change
between 862.10 and 862.15 ns, and the generator expects the reset value from
862.15 ns on.
The reads in the cycles before cover the partition held in reset and its
restart. The Verilator run and the run in the project's simulator print the
same 19 outcomes.

The port-opening resets of ``test=reset`` already meet the first cycle of
each port after a reset of one domain. Each stream port is offered a sample
or an idle cycle at every edge and the register read is high from the
reference, so every port meets the cycle in which it opens. The opening edge
of the port of each held clock is pinned exactly, as the Verilator run of
``test=reset`` prints it:

.. list-table:: First cycle after a reset of one domain, ``test=reset``
   :header-rows: 1
   :widths: 14 20 36 30

   * - clock held
     - port
     - opening
     - resets
   * - ``clk_tx``
     - transmit
     - ``clk_tx`` edge 4 from its start
     - two, with windows of edges 3 to 4 and 4 to 5
   * - ``clk_rx``
     - receive
     - ``clk_rx`` edge 4 from its start
     - two, with windows of edges 3 to 4 and 4 to 5
   * - ``clk_reg``
     - register
     - ``reg_ack`` at ``clk_reg`` edge 8 from its start
     - one, whose read is high from the start of the clock
   * - ``clk_core``
     - none of its own
     - transmit and receive within edges 3 to 5, ``reg_ack`` at edge 7
     - one

``clk_core`` has no port of its own. Its reset keeps every port closed, and
the openings after it are bounded to the specified ranges by one reset, as
they are after a chip reset with every clock running. No probe was added.

No register access can meet the restart that every branch runs after a chip
reset. The sequencer enters it at ``clk_core`` edge 8 after the release and
runs from edge 10, while a ``SOFT_RESET`` request raised at the release
reaches it at edge 23 at the earliest, with ``clk_core`` held until the
other clocks run, and at edge 29 in the simulation (section Surviving
mutants, top mutant 7).

The same placement checks a stop against a tap fetch. The last segment of
``test=stop_fetch`` locks the streams in the same way, lets branch 1 alone
adapt its delay and ends the streams after its capture. The update raises
its tap fetch at ``clk_core`` edge 8046 of the segment, counted from its first
transmit sample, and ``br_sleep`` is driven at the falling edge of
``clk_core`` so that the sequencer leaves the running state at that edge. The
tap tables hold the fetch in the cycle after that edge and grant it in the
next, and the gate closes 13 cycles after the fetch rose. A ``BRANCH_STATE`` read
decided 8 cycles after the fetch rose must show branch 1 stopping
(0x20D). A gate that closes with the fetch outstanding reads as stopped
(top mutant 107, section Surviving mutants).

The other runs drive ``br_sleep`` at the rising edge of ``clk_core`` with a
nonblocking assignment. A monitor of ``branch_ctrl`` outside the repository
showed Verilator's run taking such a change at that same edge and the
project's simulator one edge later, so the stop above is driven at the
falling edge instead. The runs that use the rising edge pass in both
simulators, but their stops start one cycle apart between the two.

Each new check was seen to fail once on a change made by hand in a scratch
copy of the RTL, outside the repository, in the Verilator runs of
``test=softreset`` and ``test=stop_fetch``.

.. list-table:: Checks seen to fail
   :header-rows: 1
   :widths: 20 36 44

   * - check
     - change
     - first message
   * - first running cycle
     - ``branch_seq`` allows accesses one cycle before the branch runs
     - read of a008 856.900 ns after the SOFT_RESET request gave the reset
       value with data 00000000, not the error response (and 858.900,
       860.900)
   * - first running cycle
     - ``branch_seq`` allows accesses from the second running cycle on
     - read of a008 862.900 ns after the SOFT_RESET request gave the error
       response with data 00000000, not the reset value (and 864.900,
       866.900)
   * - error response
     - ``reg_file`` refuses an access without setting ``ERROR`` bit 0 while
       its branch shows a stop, restart or soft reset in progress
     - read of a008 787.938 ns after the SOFT_RESET request gave the reset
       value with data 00000000, not the error response (all 16 reads
       before the first running cycle)
   * - partition held in reset
     - ``branch_seq`` allows accesses while it asserts the partition's reset
     - no acknowledge for read of a008 (the partition answers none in reset)
   * - stop against a tap fetch
     - ``fetch_issued`` stuck at 1 in ``busy`` of branch 1's ``update``
       (top mutant 107)
     - read of 000c from clk_reg edge 51835.700 ns into the segment:
       expected 00000200 (mask 00000222), got 0000002d

Resets from random states
^^^^^^^^^^^^^^^^^^^^^^^^^

``make reset-random`` runs each kind of reset from random register and
memory contents, once for every seed in
``tests/cases/reset_random/seeds.txt`` (3, 17, 101 and 4099). The simulator
starts the whole design in two states with random values drawn from the
seed (``RANDOM_START`` in ``tools/sim.mk``). A top of its own above the
branch clock checks (``pimc_random_tb``) prints the seed and draws each
partition's registers and memories again as its soft reset asserts. The
target fails when a run fails, when a run does not print its seed, when
``test=softreset`` draws no state for a branch, and when a line of the seed
list is not a seed. The 28 runs take about 75 s at three at a time. ``make
reset-random-netlists`` runs them on the synthesized netlists of both
levels.

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - run
     - reset from a random state
     - checks
   * - ``test=power_on``
     - the power-on reset, every clock running
     - the port-opening reset of *Nzega-PIMC interface*, section Port
       opening, row none; then every register's reset value,
       ``BRANCH_STATE`` 0x00F, and after a chip reset a segment of 600
       samples on every branch, bit for bit, with the memories still
       random
   * - ``test=power_on_tx``, ``_rx``, ``_reg``, ``_core``
     - the power-on reset with that clock held from before its first edge
       until 800 ns after the release
     - as the row of that clock in the table of one-domain resets and in the
       port-opening table, then as ``test=power_on``
   * - ``test=reset``
     - the power-on reset, and the soft reset of branch 1 that a chip reset
       cuts short
     - as in the sign-off bench
   * - ``test=softreset``
     - the soft reset of each branch
     - as in the sign-off bench: the reset values read as soon as the
       branch runs, and every output sample against the model

The power-on cases are generated beside the sign-off runs but are not among
them. Script operation 40 holds the clocks before their first edge, and the
port-opening reset that follows keeps them held and starts them.

The partition's state is drawn 1 ps after its reset input falls, since the
simulator applies a draw only after the events of the time step in which it
is called. The reset input is then held high for 1 ps and released, which
gives the partition's synchronizer a new falling edge. Every register with a
reset must therefore clear, while the registers without one and the five
memories keep random values, and the run checks the reset values and the
next traffic. The draw reaches every register and memory array under the
partition instance, so no list of registers is kept. On the netlist it sets
the state of the kit's flops as well, which was seen on a single
``sg13g2_dfrbp_1`` outside the repository, but no netlist run has been seen
to fail on a drawn state.

An RTL flop with an asynchronous reset clears only at a falling edge of its
reset or at a clock edge while the reset is low, whereas the flops of a
netlist are held by the level. From a random start, a synchronizer whose
output began at 0 gave its domain no falling edge, and with the domain's
clock held its flops stayed random. With ``clk_rx`` held, ``reg_ack`` then
rose while the clock was still held (``test=power_on_rx``, seed 17), and
with ``clk_core`` held both stream ports opened before edge 3. The top
therefore sets the output stage of each synchronizer and each partition
reset of the RTL to 1 at the start, so that each falls with the power-on
reset as the level would clear it in the netlist. A draw into a partition
reset that was already low left registers random under it for the same
reason, and ``test=softreset`` got an extra branch 1 output from them (seed
17) until the new falling edge followed the draw.

.. list-table:: Results
   :header-rows: 1
   :widths: 30 15 55

   * - runs
     - result
     - notes
   * - 28 runs on the RTL
     - pass
     - ``make reset-random``, 73 s at three at a time
   * - the same 28 runs on the synthesized netlists of both levels (release
       1.3)
     - pass
     - ``make reset-random-netlists``, 64 minutes at three at a time, run
       once before the segments of sections Resets together and Accesses at
       the end of a reset were added to ``test=softreset``; kept out of CI
       and of ``make signoff`` for its length

Each check was seen to fail once on a change made by hand in a scratch copy
of the RTL, outside the repository.

.. list-table:: Changes that the random starts found
   :header-rows: 1
   :widths: 28 27 45

   * - change
     - runs that failed
     - first message
   * - ``correction_enable``, ``adapt_coefficients`` and ``adapt_delay`` of
       ``branch_regs`` without their reset
     - all 28
     - read 8000: expected 00000000 (mask ffffffff), got 00000007
       (``test=power_on``, seed 3), and in ``test=softreset`` the read of
       ``CFG`` after a soft reset
   * - ``core_alive`` of ``reset_ctrl`` without its reset
     - ``test=power_on_core`` and ``test=reset`` for every seed
     - reg_ack rose at clk_reg edge 4, outside 6 to 7, then transmit port
       opened before clk_tx edge 3 (1 samples dropped)
   * - ``flags`` of ``branch_regs`` without its reset
     - ``test=softreset`` for every seed
     - read 800c: expected 00000000 (mask ffffffff), got 0000000c (seed 3)
   * - the seed list with the letter O in one seed
     - ``make reset-random-bad``, on every landing
     - seeds.txt line 3 holds no seed: '1O1'

With ``core_alive`` unreset, ``test=reset`` fails at its clk_core-held
port-opening reset from any start, since the flag keeps its 1 from before
the reset. The change to ``flags`` also fails the four-state runs of
``test=reset`` and ``test=softreset`` under the branch clock checks, where
the register stays unknown. The draw itself was seen to reach the
registers that the checks read: the draw into a reset that was already low
(above) failed ``test=softreset``.

The random starts leave out:

* a derived reset of the RTL that starts low, which the top sets to 1
  (see above), so it is met only on the netlists;
* the top's registers and the tap tables at a soft reset, which keep the
  values of the run, since the soft reset leaves them as they are;
* values that registers with a reset take while it is held, since a draw
  into an asserted reset cannot hold in the netlist and would not be a
  state of the hardware in the RTL;
* the sign-off bench and its netlist simulations, which run none of the
  power-on cases and draw no partition state. In the RTL a power-on reset
  with a clock held needs the synchronizer outputs set by name (see above),
  which a sign-off bench may not do, so the cases stay outside the twelve
  runs, and the random starts of sign-off meet only the plain power-on reset
  of each run.

Surviving mutants
~~~~~~~~~~~~~~~~~

.. include:: mutants.inc
