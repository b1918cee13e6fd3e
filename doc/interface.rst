Nzega-PIMC interface
====================

This manual gives what is seen at the ports and registers of the top level
``pimc`` and of the receive-branch partition ``pimc_branch``. The arithmetic
behind the samples is defined in the specification (*Nzega-PIMC plan*,
section Function). Every number that verification needs is given here or
there, once.

Top-level ports
---------------

Samples of the four branches share each stream. A stream carries at most one
sample a cycle of its clock, and the branch field names the branch. With
every cycle valid, each branch gets a quarter of the clock rate (30.72 MSPS at
122.88 MHz).

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk_core``
     - in
     - 1
     -
     - main clock, 155 MHz
   * - ``clk_tx``
     - in
     - 1
     -
     - transmit stream clock, 122.88 MHz, asynchronous to ``clk_core``
   * - ``clk_rx``
     - in
     - 1
     -
     - receive stream clock, 122.88 MHz, asynchronous to ``clk_core``
   * - ``clk_reg``
     - in
     - 1
     -
     - register port clock, 20 MHz, asynchronous to ``clk_core``
   * - ``rst_n``
     - in
     - 1
     - async
     - chip reset, active low, asserted asynchronously
   * - ``tx_data``
     - in
     - 32
     - ``clk_tx``
     - transmit sample: I in bits 31:16, Q in bits 15:0; only the upper 12
       bits of each half are used (I = bits 31:20, Q = bits 15:4)
   * - ``tx_valid``
     - in
     - 1
     - ``clk_tx``
     - ``tx_data`` holds a sample
   * - ``tx_branch``
     - in
     - 2
     - ``clk_tx``
     - transmit stream (0 to 3) of the sample
   * - ``rx_in_data``
     - in
     - 32
     - ``clk_rx``
     - receive sample: I in bits 31:16, Q in bits 15:0, 16-bit two's
       complement each
   * - ``rx_in_valid``
     - in
     - 1
     - ``clk_rx``
     - ``rx_in_data`` holds a sample
   * - ``rx_in_branch``
     - in
     - 2
     - ``clk_rx``
     - receive branch (0 to 3) of the sample
   * - ``rx_out_data``
     - out
     - 32
     - ``clk_rx``
     - corrected or passed receive sample, same format as ``rx_in_data``
   * - ``rx_out_valid``
     - out
     - 1
     - ``clk_rx``
     - ``rx_out_data`` holds a sample
   * - ``rx_out_branch``
     - out
     - 2
     - ``clk_rx``
     - branch of the output sample
   * - ``reg_req``
     - in
     - 1
     - ``clk_reg``
     - register request (four-phase)
   * - ``reg_write``
     - in
     - 1
     - ``clk_reg``
     - 1 for a write, 0 for a read; stable while ``reg_req`` is high
   * - ``reg_addr``
     - in
     - 16
     - ``clk_reg``
     - byte address, bits 1:0 ignored; stable while ``reg_req`` is high
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - write data; stable while ``reg_req`` is high
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - acknowledge (four-phase)
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - read data, valid while ``reg_ack`` is high; 0 after a write
   * - ``br_sleep``
     - in
     - 4
     - ``clk_core``
     - branch sleep requests from the power manager, bit b for branch b
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan shift: stop gates open, every reset straight from ``rst_n``
   * - ``scan_en``
     - in
     - 1
     - shift clocks
     - scan shift enable
   * - ``scan_in``
     - in
     - 23
     - shift clocks
     - scan chain inputs
   * - ``scan_out``
     - out
     - 23
     - shift clocks
     - scan chain outputs

The scan chains are numbered as follows. Chains 4b to 4b+3 run through
partition ``u_branch<b>``. Chains 16 to 19 hold the top's ``clk_core``
registers, chain 20 the ``clk_tx`` registers, chain 21 the ``clk_rx``
registers and chain 22 the ``clk_reg`` registers. The RTL ties the top's own
scan outputs low; the chains are stitched in the layout.

Stream timing
-------------

Once its port is open (section Resets), each stream waits until its valid
has been low for at least one cycle of its clock. The first valid sample
after that with branch field 0 starts the stream, and every branch of it
counts its samples from 0. Samples that arrive before the stream starts are
dropped and counted in ``TX_DROPPED`` or ``RX_DROPPED``.

The radio must start both streams together, each with a sample of branch 0,
within half a sample period. Each group of four cycles from the start of the
stream carries each branch at most once, in any order. The lag lambda of
branch b is the time, in sample periods, by which its receive sample n
follows transmit sample n of stream ``SOURCE_b`` at the pins: the offset of
the two streams plus a quarter sample for each place by which branch b comes
later in its receive group than ``SOURCE_b`` in its transmit group. Under
these rules it lies between -1.25 and 1.25. Where a stream changes the order
of its groups, the figures of ``LOOP_OFFSET_b`` apply only where they hold
for every lambda from the offset of the two streams less 0.75 to that offset
plus 0.75. The streams may pause only together, so that every lag stays
between -1.25 and 1.25; pairing then holds by index, and the figures of
``LOOP_OFFSET_b`` hold for continuous streams. If one stream pauses alone,
or a group carries a branch more than once, which may drop samples
(``FLAGS`` bit 1), the output of the branches concerned is undefined until
the next chip reset. After ``rst_n`` it must stop both streams for at least
one cycle and start them again, because a stream that runs through the reset
release is never opened. A stream that starts while the other port is still
closed is counted from an earlier sample than the other, and the pairing of
every branch is then undefined until the next chip reset, so both streams
must stay idle until both ports are open.

Receive sample n of branch b is corrected with the estimate built from the
transmit samples of stream ``SOURCE_b`` up to n - L - D. The output sample
for receive sample n leaves ``rx_out_*`` in the order in which the receive
samples arrived, whatever the branch state. The latency from ``rx_in_*`` to
``rx_out_*`` is at most 20 ``clk_rx`` cycles.

Resets
------

``rst_n`` asserts asynchronously and closes every port at once:
``reg_ack`` and ``rx_out_valid`` fall, and no sample is taken at ``tx_*`` or
``rx_in_*``. It must stay low for the minimum length of the specification
(*Nzega-PIMC plan*, section Resets). Each clock domain leaves
reset through its own two-stage synchronizer, and a port opens again only
when every domain behind it is out of reset.

.. list-table::
   :header-rows: 1

   * - port
     - domains behind it
     - until it opens
   * - transmit
     - ``clk_tx``, ``clk_core``
     - samples at the pins while ``clk_tx`` is still in reset are neither
       taken nor counted, and later ones are dropped and counted in
       ``TX_DROPPED``
   * - receive
     - ``clk_rx``, ``clk_core``
     - as the transmit port, counted in ``RX_DROPPED``; ``rx_out_valid``
       stays low until the first sample taken comes out
   * - register
     - ``clk_reg``, ``clk_core``, ``clk_tx``, ``clk_rx``
     - ``reg_ack`` stays low, and a request that is high waits and is served
       as a new one once the port opens

A stream port that has opened still waits for the idle cycle and the
branch-0 sample that start a stream (section Stream timing), so samples in
the first cycles after a reset are always dropped. A sample counts as taken
when it starts or continues a stream, and as dropped when it is counted in
``TX_DROPPED`` or ``RX_DROPPED``.

A clock that is held low through the reset keeps its domain in reset until
it runs, while the other domains leave reset as usual. The ports behind the
held domain stay closed meanwhile, and the others open and work as after any
reset. In particular, with ``clk_tx`` held the receive port passes receive
samples uncorrected, because ``CFG`` is 0 after the reset, and with
``clk_reg`` held both stream ports open while no register can be written.

Port opening
~~~~~~~~~~~~

Edges are the rising edges of the clock named, numbered from 1 after the
reference. The reference is the rise of ``rst_n``, or the start of a clock
that was held through the reset for the ports that wait for it. A stream
port that opens at edge n takes a low valid at edge n or later as its idle
cycle, so the first sample that it can take is the one at edge n + 1. For
the register port the table gives the edge at which ``reg_ack`` rises for a
read of a top register whose ``reg_req`` is high from the reference on.

.. list-table::
   :header-rows: 1

   * - clock held
     - transmit port, ``clk_tx`` edge
     - receive port, ``clk_rx`` edge
     - ``reg_ack``, ``clk_reg`` edge
   * - none
     - 4 to 6
     - 4 to 6
     - 8 to 9
   * - ``clk_tx``
     - 4 from its start
     - 4 to 6
     - 6 to 7 from the ``clk_tx`` start
   * - ``clk_rx``
     - 4 to 6
     - 4 from its start
     - 6 to 7 from the ``clk_rx`` start
   * - ``clk_reg``
     - 4 to 6
     - 4 to 6
     - 8 from its start
   * - ``clk_core``
     - 3 to 5 from the ``clk_core`` start
     - 3 to 5 from the ``clk_core`` start
     - 6 to 7 from the ``clk_core`` start
   * - ``clk_tx`` and ``clk_rx``
     - 4 from the ``clk_tx`` start
     - 4 from the ``clk_rx`` start
     - 6 to 7 from the later start
   * - ``clk_tx`` and ``clk_core``
     - 4 to 5 from the start
     - 3 to 5 from the ``clk_core`` start
     - 6 to 7 from the later start
   * - ``clk_rx`` and ``clk_core``
     - 3 to 5 from the ``clk_core`` start
     - 4 to 5 from the start
     - 6 to 7 from the later start
   * - ``clk_reg`` and ``clk_tx``
     - 4 from the ``clk_tx`` start
     - 4 to 6
     - 8 from the ``clk_reg`` start, or 6 to 7 from a later ``clk_tx`` start
   * - ``clk_reg`` and ``clk_rx``
     - 4 to 6
     - 4 from the ``clk_rx`` start
     - 8 from the ``clk_reg`` start, or 6 to 7 from a later ``clk_rx`` start
   * - ``clk_reg`` and ``clk_core``
     - 3 to 5 from the ``clk_core`` start
     - 3 to 5 from the ``clk_core`` start
     - 8 from the ``clk_reg`` start, or 6 to 7 from a later ``clk_core`` start
   * - every clock
     - 4 to 5 from the start
     - 4 to 5 from the start
     - 8 from the start

With several clocks held, each port counts from the start of the last clock
behind it. Where two clocks start together, "the start" is theirs. A stream
port whose own clock starts with ``clk_core`` opens at edge 4 or 5, because its
flag synchronizer runs from its own edge 3 while the ``clk_core`` flag rises
at the third ``clk_core`` edge, 12.9 ns to 19.4 ns after the start, and meets
the stream clock's edge 3 or 4. A flag rises at most 24.4 ns after its clock
starts, and the register port's flag synchronizer runs from its own edge 3,
more than 100 ns after the ``clk_reg`` start. Where the other clock starts no
later than 75 ns after ``clk_reg``, ``reg_ack`` therefore rises at edge 8 from
the ``clk_reg`` start. Where it starts 150 ns or more after ``clk_reg``, the
register port counts from that clock's start as if it had been held alone,
and in between either count can apply.

The figures hold at the clock periods of the specification (``clk_core``
6.451 ns, ``clk_tx`` and ``clk_rx`` 8.138 ns, ``clk_reg`` 50 ns), for any
phase between the clocks and the release, and for a held clock that starts
after the other ports have opened. They follow from the synchronizers. A
domain's synchronizer takes the release at its first edge, or at its second
when the release falls within the first one's recovery window, and the
domain leaves reset one edge later. The domain then raises its alive flag at
the next edge. Each other domain that waits for the flag takes it through a
two-stage synchronizer at its first edge after the flag rises, or at its
second, and passes it on one edge later. The transmit port therefore opens
one ``clk_tx`` edge after the later of the edge that follows its own
release and the edge that takes the ``clk_core`` flag. The register port
takes a request one ``clk_reg`` edge after it holds all three flags, and the
request and its acknowledge then cross to ``clk_core`` and back in 3 more
edges. A clock that starts after the release meets no release within a
recovery window, so its own count is exact.

Soft reset
~~~~~~~~~~

A soft reset of branch b (``SOFT_RESET`` bit b) closes no port. While it is
in progress, which ``BRANCH_STATE`` bit 8 + b shows:

* configuration accesses to branch b complete at the top with read data 0
  and set ``ERROR`` bit 0, and the partition sees none of them;
* receive samples of branch b are handled as in a stop (*Nzega-PIMC plan*,
  section Branch stop and restart): those whose estimates the partition
  already holds are still corrected, and later ones leave ``rx_out_*``
  unchanged, in arrival order and within the receive latency;
* transmit samples are still counted at the top, so the pairing of branch b
  holds;
* the other branches, the top registers and the tap tables are served as
  usual.

A write with several bits set starts the soft reset of each of those branches
in the same cycle, and each branch then runs its own sequence and ends it on
its own. A chip reset during a soft reset ends it at once, and the block is
then as after any other chip reset.

From the first ``clk_core`` cycle in which branch b reads as running
(``BRANCH_STATE`` bit b), configuration accesses reach the partition and
read the reset values. Receive samples from index R + L on go to the
partition, R being the first transmit index after the restart, and pass
uncorrected until ``CFG`` enables correction again. A branch that was
asleep reads as stopped (bit 4 + b) instead and stays so until it wakes.

Register port
-------------

A transfer is four-phase. The host raises ``reg_req`` with ``reg_write``,
``reg_addr`` and ``reg_wdata`` stable. The block raises ``reg_ack`` when the
access has completed, with ``reg_rdata`` valid. The host then lowers
``reg_req``, and the block lowers ``reg_ack``. A new request may be raised
once ``reg_ack`` is low.

Addresses that no register decodes read 0, ignore writes and set ``ERROR``
bit 1. That includes ``BASIS_SHIFT_t`` for t of ``NTERMS`` or more and
offsets 0x400 to 0xFFF of each branch. An undefined address sets only bit
1, whatever the state of the branch. Writes to read-only registers are
ignored without an error. Reserved bits read 0. At the clock periods of the
specification, ``reg_ack`` rises at the third rising ``clk_reg`` edge after
the edge that takes the request (the second after ``reg_req`` rises) for a
top register or an undefined address, at the third or fourth for a branch
register and at the fourth for a tap-table word, and falls at most six
``clk_reg`` edges after ``reg_req`` falls.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x0000
     - ``ID``
     - RO
     - 0x50494D43
     - identification
   * - 0x0004
     - ``BRANCH_RUN``
     - RW
     - 0xF
     - bit b: run bit of branch b; a branch runs when its run bit is 1 and
       its ``br_sleep`` pin is 0
   * - 0x0008
     - ``SOFT_RESET``
     - WO
     - 0
     - writing 1 to bit b requests a soft reset of branch b; reads 0
   * - 0x000C
     - ``BRANCH_STATE``
     - RO
     - see text
     - bits 3:0 running, bits 7:4 stopped (gate closed), bits 11:8 a stop,
       restart or soft reset in progress
   * - 0x0010
     - ``ERROR``
     - W1C
     - 0
     - bit 0 configuration access to a branch that was not running, bit 1
       undefined address
   * - 0x0014
     - ``TX_DROPPED``
     - RO
     - 0
     - transmit samples dropped before the stream started, 16 bits,
       saturating
   * - 0x0018
     - ``RX_DROPPED``
     - RO
     - 0
     - receive samples dropped before the stream started, 16 bits,
       saturating
   * - 0x0020 + 4b
     - ``LOOP_OFFSET_b``
     - RW
     - 10
     - bits 5:0, loop offset L of branch b, in samples; at most 24. An
       estimate waits in the 8-entry correction FIFO about L + lambda - 4.4
       samples, lambda being the lag of branch b (section Stream timing).
       With continuous streams every sample is corrected while L + lambda is
       from 5 to 12, so at every lag at the reset value; below 5 estimates
       may come too late and above 12 the FIFO may overflow, and some or all
       samples then pass uncorrected. From 21 on no sample is corrected,
       apart from at most 8 of the receive samples R + L + D + 5 to
       R + L + 15 after a chip reset or a restart of the branch, R being the
       first transmit index after it (section Soft reset): estimates that
       reach the FIFO before its first lookup are kept, and the tag of every
       later one is 16 or more ahead of the index looked up next, so it is
       dropped as older. With L + lambda from 5 to 12, a pause of both
       streams longer than 12 - (L + lambda) samples leaves up to L estimates
       waiting in the FIFO, so up to L - 8 samples of each branch after it
       may pass uncorrected
   * - 0x0030 + 4b
     - ``SOURCE_b``
     - RW
     - b
     - bits 1:0, transmit stream that feeds branch b
   * - 0x0040 + 4t
     - ``BASIS_SHIFT_t``
     - RW
     - 0
     - bits 2:0, right shift s of basis term t (t < ``NTERMS``)
   * - 0x0050 + 4b
     - ``CORRECTED_b``
     - RO
     - 0
     - corrected output samples of branch b, 32 bits, wrapping; cleared
       only by ``rst_n``
   * - 0x1000 + 8p + 4h
     - ``INTERP_TAPS``
     - RW
     - none
     - interpolator taps of phase p (0 to 63); h = 0 holds h1 (31:16) and
       h0 (15:0), h = 1 holds h3 and h2
   * - 0x1200 + 8p + 4h
     - ``DERIV_TAPS``
     - RW
     - none
     - derivative taps of phase p, same layout

A branch is running when its transmit forwarding is on, and stopped when
its gate is closed. Every other state, including the start after a chip
reset, reads as in progress. ``BRANCH_STATE`` after reset, with every sleep
pin low, reads 0x00F once the branches have left reset.

Branch registers
~~~~~~~~~~~~~~~~

Branch b decodes addresses 0x8000 + 0x1000 b to 0x83FF + 0x1000 b. The top
sends the word offset (address bits 11:2) over the configuration bus.
Accesses are completed by the partition only while the branch is running.
Word offsets 0x000 to 0x005 and 0x040 to 0x040 + 3 ``NTERMS`` - 1 decode.
The top decodes the same offsets, so any other offset is undefined and
never reaches the partition.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - description
   * - 0x000
     - ``CFG``
     - RW
     - 0
     - bit 0 correction enable, bit 1 coefficient adaptation, bit 2 delay
       adaptation
   * - 0x004
     - ``DELAY``
     - RW
     - 0
     - bits 21:0, delay in units of 2^-14 sample (D in 21:14, phase p in
       13:8, fraction in 7:0); a write ignores bits 31:22 and clamps bits
       21:0 to 252 x 2^14 + 63 x 2^8, and also fetches the taps of the new
       phase
   * - 0x008
     - ``STEP``
     - RW
     - 0
     - bits 4:0 coefficient step shift, bits 12:8 delay step shift
   * - 0x00C
     - ``FLAGS``
     - W1C
     - 0
     - bit 0 underrun, bit 1 overflow, bit 2 block skipped, bit 3 update late
   * - 0x010
     - ``BLOCKS``
     - RO
     - 0
     - bits 15:0, updates applied, wrapping
   * - 0x014
     - ``RELOAD``
     - WO
     - 0
     - any write fetches the taps of the current phase
   * - 0x100 + 4(3k + m)
     - ``COEF_k_m``
     - RW
     - 0
     - coefficient c[k][m] (k < ``NTERMS``, m < 3), I in 31:16 and Q in 15:0

Writes to ``DELAY``, ``STEP``, ``CFG`` and ``COEF_k_m`` take effect at a
transmit sample that is not specified. The output is defined sample for
sample only for traffic that starts after the last such write, or that
resumes after a restart.

Partition ports
---------------

Every input is registered at the partition edge on ``clk_br``, and every
output is driven from a register.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk_br``
     - in
     - 1
     - branch clock from the stop gate
   * - ``rst_n``
     - in
     - 1
     - branch reset, active low, asynchronous assert; synchronized inside
   * - ``basis_valid``
     - in
     - 1
     - basis sample strobe
   * - ``basis_index``
     - in
     - 10
     - transmit index j of the sample, modulo 1,024
   * - ``basis_data``
     - in
     - 24 ``NTERMS``
     - term t in bits 24t+23:24t, I in the upper 12 bits, Q in the lower 12
   * - ``rx_valid``
     - in
     - 1
     - receive sample strobe
   * - ``rx_index``
     - in
     - 5
     - (n - L) modulo 32 for receive sample n
   * - ``rx_data``
     - in
     - 32
     - receive sample
   * - ``out_valid``
     - out
     - 1
     - output strobe, exactly 5 ``clk_br`` cycles after ``rx_valid``
   * - ``out_data``
     - out
     - 32
     - output sample
   * - ``out_corrected``
     - out
     - 1
     - the output sample was corrected
   * - ``cfg_req``
     - in
     - 1
     - configuration strobe, one cycle
   * - ``cfg_write``
     - in
     - 1
     - write when 1
   * - ``cfg_addr``
     - in
     - 10
     - word offset in the branch registers
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - completion strobe, one cycle, at most 8 cycles after ``cfg_req``;
       the top holds one access outstanding
   * - ``cfg_rdata``
     - out
     - 32
     - read data, valid with ``cfg_ack``
   * - ``tap_req``
     - out
     - 1
     - tap fetch request, held until ``tap_valid`` and low for at least one
       cycle after it
   * - ``tap_phase``
     - out
     - 6
     - phase to fetch, stable while ``tap_req`` is high
   * - ``tap_valid``
     - in
     - 1
     - fetch completion strobe, one cycle
   * - ``tap_data``
     - in
     - 128
     - derivative taps in 127:64, interpolator taps in 63:0
   * - ``restart``
     - in
     - 1
     - one-cycle strobe after the gate opens for a restart
   * - ``idle``
     - out
     - 1
     - registered; out of reset, with no basis sample, receive sample, tap
       fetch or configuration access in flight and no port strobe in the
       cycle before
   * - ``test_mode``
     - in
     - 1
     - test mode
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 4
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - scan chain outputs

Requests that can meet
----------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - configuration access to a branch that is stopping, stopped,
       restarting or in soft reset
     - completed at the top with read data 0; ``ERROR`` bit 0 is set and the
       partition sees nothing
   * - configuration access granted before a stop request
     - completes in the partition before the gate can close, because
       ``idle`` stays low while it is in flight
   * - tap-table write and branch fetch of the same phase
     - the arbiter serves one memory access a cycle, round robin over the
       four branches and the register port; a fetch returns the word as it
       stands at its grant, so a fetch between the two half writes sees one
       new and one old half. Tap tables must be written only while no
       branch has delay adaptation enabled or a ``DELAY`` or ``RELOAD``
       write outstanding
   * - sleep pin and run bit change together
     - the branch runs when the run bit is 1 and the pin is 0; each change
       of that condition is one request, taken at the next cycle
   * - restart request during a stop, before the gate closes
     - cancels the stop: forwarding resumes at the next transmit index R and
       the partition gets ``restart`` with the gate still open
   * - stop request during a restart
     - waits until the restart has ended, then runs as a new stop
   * - stop request that reaches the branch in the cycle in which its
       partition raises a tap fetch
     - the tap tables hold the fetch in that cycle and grant it in the
       next. The gate closes only once the answer has arrived and 7
       cycles without a strobe to the partition have followed, and
       ``BRANCH_STATE`` shows the stop in progress until then
   * - restart while the transmit stream is idle
     - R is the index that the stream's next sample will carry, read from
       the stream's count, so the restart needs no transmit sample: the
       branch reads as running three ``clk_core`` cycles after the gate
       opens and serves configuration accesses from then on
   * - soft reset during a stop or a restart that is not part of a soft reset
     - held until the sequence in progress ends, then applied
   * - two soft resets of one branch
     - a request during a soft reset of the same branch is dropped, in every
       step up to the cycle in which the branch reads as running or stopped,
       the restart included
   * - soft reset of several branches in one write
     - each branch starts its soft reset in the same cycle and runs its own
       sequence
   * - chip reset during a soft reset
     - ends the soft reset in any step; the block is as after any chip reset
   * - transfer in the first cycle after a reset ends
     - a register request raised in the first ``clk_reg`` cycle after the
       release is served once the port opens; samples in the first cycles
       after the release are dropped (section Resets)
   * - chip reset while a register access is in flight
     - ``reg_ack`` falls with ``rst_n`` and stays low until the port opens
       again. A request that the host still holds then is served as a new
       one. A request that the host lowers while ``rst_n`` is low is dropped
       and never acknowledged. Of a dropped write, a tap-table word has been
       written if ``rst_n`` fell after the seventh rising ``clk_core`` edge
       that follows the ``clk_reg`` edge at which the bridge took the request
       (the second rising ``clk_reg`` edge after ``reg_req`` rose), provided
       that no branch fetch was waiting, and every other register returns to
       its reset value. Such a tap-table write is acknowledged at the fourth
       rising ``clk_reg`` edge after the one that took it
   * - chip reset while stream samples cross
     - a receive sample leaves ``rx_out_*`` before ``rst_n`` falls, or never,
       and no sample taken before the reset is counted or paired after it
   * - sleep pin change in the cycles before a chip reset
     - after the reset each branch runs if its pin is low and stops if it is
       high, as for a pin that was stable through the reset
   * - chip reset while the alive flags of the release before cross
     - every port opens as after the later release alone (section Port
       opening)
   * - register access to a top register during a branch stop
     - served normally
   * - write to ``SOURCE_b`` or ``LOOP_OFFSET_b`` while branch b runs
     - takes effect at once; the pairing of branch b is then undefined
       until the streams restart. Write these only with the streams idle
       or the branch stopped

Flags
-----

``FLAGS`` bit 0 is set when a receive sample passes uncorrected while
correction is enabled. Bit 1 is set when a basis sample or an estimate is
dropped because the skid buffer or the correction FIFO is full. Note that
at the end of a stream the last L estimates are never used, so with L = 10
the FIFO of 8 entries overflows and bit 1 is set whenever both streams
stop. Bit 2 is set
when a block is dropped because one of its 256 captured receive samples was
not corrected. Bit 3 is set when a gradient or tap fetch has not finished by
its update index; that update is dropped.
