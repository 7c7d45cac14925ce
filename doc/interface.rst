Interface of edch_sic
=====================

This manual defines what is seen at the ports of ``edch_sic`` and what the
block does with it, closely enough that a testbench and a reference model can
be written from it alone. The plan (the specification, with the schedule,
floorplan and clocking) derives the sizes and margins that are only quoted
here.

All numbers are decimal unless written as ``0x`` hexadecimal. Bit ``[0]`` is
the least significant bit. Signed fields are two's complement. ``a >> n`` on a
signed value is an arithmetic shift (rounding towards minus infinity), and
``x mod m`` is always in ``0 .. m-1``.

Ports
-----

Every input is captured in a flip-flop at the block edge, and every output is
driven from a flip-flop, so each port costs one cycle of latency on its clock.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk``
     - in
     - 1
     - 
     - south
     - core clock, 115.2 MHz (30 times the chip rate)
   * - ``clk_smp``
     - in
     - 1
     - 
     - south
     - sample clock, 30.72 MHz, from the reference to which ``clk`` is
       frequency-locked (``clk`` is exactly 3.75 times its frequency on
       average), at no fixed phase to ``clk`` (integration notes, *Clocks and
       timing*)
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - reset, active low, asserted asynchronously, released through a
       synchronizer in each clock domain
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - 1 in every test mode; holds the internal resets inactive
   * - ``scan_en``
     - in
     - 1
     - static
     - south
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 8
     - ``clk``, ``clk_smp``
     - south
     - scan chain inputs; chain 7 is the ``clk_smp`` domain
   * - ``scan_out``
     - out
     - 8
     - ``clk``, ``clk_smp``
     - south
     - scan chain outputs
   * - ``llr_valid``, ``llr_first``, ``llr_data``
     - in
     - 1, 1, 32
     - ``clk``
     - north
     - LLR burst stream from the turbo decoder
   * - ``llr_ready``
     - out
     - 1
     - ``clk``
     - north
     - LLR stream ready
   * - ``hb_valid``, ``hb_first``, ``hb_data``
     - in
     - 1, 1, 32
     - ``clk``
     - north
     - re-encoded hard-bit stream from the turbo decoder
   * - ``hb_ready``
     - out
     - 1
     - ``clk``
     - north
     - hard-bit stream ready
   * - ``est_valid``, ``est_first``, ``est_data``
     - in
     - 1, 1, 32
     - ``clk``
     - west
     - configuration and channel-estimate packet stream from the DSP
   * - ``est_ready``
     - out
     - 1
     - ``clk``
     - west
     - packet stream ready
   * - ``stat_aligned``, ``stat_late``, ``stat_ring_err``, ``stat_pkt_err``
     - out
     - 1 each
     - ``clk``
     - west
     - status flags
   * - ``smp_valid``, ``smp_ant``, ``smp_sync``, ``smp_data``
     - in
     - 1, 1, 1, 32
     - ``clk_smp``
     - south
     - antenna samples from the fronthaul
   * - ``res_valid``, ``res_ant``, ``res_sync``, ``res_data``
     - out
     - 1, 1, 1, 32
     - ``clk``
     - east
     - residual samples to the second-stage despreaders

A complex sample or residual word holds the in-phase part in ``[15:0]`` and
the quadrature part in ``[31:16]``, each a signed 16-bit value.

Stream handshake
~~~~~~~~~~~~~~~~

The LLR, hard-bit and estimate streams use one rule. A word is transferred in
every ``clk`` cycle in which ``*_valid`` and ``*_ready`` are both 1.
``*_ready`` is a registered output and may fall at any time, also while valid
is 1. The sender must hold ``*_data`` and ``*_first`` while valid is 1 and
ready is 0. ``*_first`` is 1 on the first word (the header) of each packet or
burst and 0 on every other word.

The ready outputs are 0 while ``clk``'s reset is asserted and for the cycles
of its release (see Reset). ``llr_ready`` and ``hb_ready`` are also 0 while
the time base is not aligned (``stat_aligned`` = 0). ``est_ready`` does not
depend on the alignment, so the users can be configured before samples flow.

Each stream enters an input buffer of three words (the port capture and a
two-entry skid), from which its unit takes the words in order, and its ready
falls when the buffer is full. Outside reset, ``est_ready`` is 0 only while a
commit waits or writes and the buffer is full. While aligned, ``llr_ready`` is
0 only while a burst's context and hard-bit set are read and its budget
loaded, the burst before is processed, a burst waits for the write-back of an earlier burst of
its user or for a commit of its user, a dropped burst ends its hard-bit
lookup, an early burst is held, or the period is about to end, and
``hb_ready`` only while a set is written or an early set is held. In cycles
1896 to 1911 of a period the symbol unit takes a word only when the burst in
process still needs it or when the unit is idle and no commit waits or
writes, and from cycle 1895 on a commit that has not begun its writes gives
way to an in-time header of its user in the LLR input buffer (When
configuration takes effect), so that every burst whose last word is
transferred by cycle 1911 is staged.

The table gives the longest time for which each cause holds its ready at 0
while the sender has words waiting, at ``NUM_TAPS`` 3 and 5. The figures are
upper bounds derived from the RTL. They include the cycles that the runs
take on the context RAM, which has priority over the symbol unit and the
decoder: a run reads at most 11 words (13 at ``NUM_TAPS`` = 5) in its
preload and writes 6, and at most 7 (9) of these come in consecutive
cycles. They also include a hard-bit lookup that waits for the six writes of
a set of its user and tag parity whose last word came just before the header,
after which the six hard-bit words are read. Causes can follow each other. The ready rises for at least one
cycle between two of them, except when a burst waits for a write-back and
then for a commit of its user, which the table gives as one row.

.. list-table::
   :header-rows: 1

   * - ready
     - 0 while
     - longest, ``NUM_TAPS`` = 3
     - longest, ``NUM_TAPS`` = 5
   * - ``est_ready``
     - a commit waits for a burst of its user, then writes
     - until the burst's last word is transferred, then 41 cycles, or 54
       after the header of a burst without data words
     - as for 3, with 55 and 69 cycles
   * - ``est_ready``
     - a commit gives way to an in-time header of its user in the LLR input
       buffer from cycle 1895 on, then waits for that burst and writes
     - until the period ends, then 54 cycles
     - until the period ends, then 69 cycles
   * - ``est_ready``
     - a commit waits for a preload of its user, then writes
     - 150 cycles, or 170 when a burst of the user goes ahead of it in
       cycles 1792 to 1919
     - 156 cycles, or 184
   * - ``llr_ready``
     - the burst's context and, with ``crc`` = 1, its hard-bit set are read
       and its budget loaded, from its header to its first data word
     - 16 cycles
     - 18 cycles
   * - ``llr_ready``
     - the burst before is processed, at most from the header of a burst
       without data words to the next header
     - 17 cycles
     - 19 cycles
   * - ``llr_ready``
     - a burst waits for the write-back of an earlier burst of its user
     - 15 cycles
     - 17 cycles
   * - ``llr_ready``
     - a burst waits for a commit of its user
     - 14 cycles while the commit writes, 22 after such a write-back, and
       150 when the commit first waits for a preload of the user that ends
       by cycle 1792
     - 19, 29 and 156 cycles
   * - ``llr_ready``
     - a burst dropped at the period start or cut short ends its hard-bit
       lookup
     - 16 cycles
     - 16 cycles
   * - ``llr_ready``
     - an early burst is held
     - until the period in which its ``r`` becomes 0, at most three periods
     - as for 3
   * - ``llr_ready``
     - the period is about to end
     - until cycle 1912
     - until cycle 1912
   * - ``hb_ready``
     - a set is written
     - 20 cycles
     - 20 cycles
   * - ``hb_ready``
     - an early set is held
     - until the period in which its ``r`` becomes 1, at most two periods
     - as for 3

After a reset, and after any fault that ends a packet or burst early, a
stream's words are dropped until a word with ``*_first`` = 1, so a reset in
mid-packet never turns payload into a header. Words dropped after a reset
before the first header set no status flag, because a sender that was
interrupted by the reset may still be finishing its packet.

Sample stream
~~~~~~~~~~~~~

The sample stream has no ready. A sample is taken in every ``clk_smp`` cycle
with ``smp_valid`` = 1. Per sample position the fronthaul sends antenna 0 and
then antenna 1 (``smp_ant``), two samples per chip and antenna, so in steady
state ``smp_valid`` is 1 in every second cycle of ``clk_smp``. The sample
FIFO holds eight samples, so the fronthaul may send up to four samples in
consecutive cycles of ``clk_smp`` beyond the average rate. ``smp_sync`` is
1 with antenna 0's first sample of each slot (2560 chips, 5120 sample
positions) and 0 otherwise.

Residual stream
~~~~~~~~~~~~~~~

The residual stream is push-only. Each segment (128 sample positions) is sent
as 256 words in sample order, antenna 0 before antenna 1 at each position,
with ``res_sync`` = 1 on the segment's first word. The words of one segment
are evenly spaced: within each period of 1920 cycles, the two words of sample
position ``k`` are sent in cycles ``15k + c0`` and ``15k + c0 + 7`` for a fixed
offset ``c0``. The despreader must accept every word.

Time base
---------

A chip lasts 30 cycles of ``clk``. A segment is 64 chips (128 sample
positions), a slot 40 segments, an HS-DPCCH subframe 120 segments and a frame
600 segments. A period is 1920 cycles of ``clk``, the time in which one
segment arrives.

After reset the time base is not aligned. It aligns on the first sample with
``smp_sync`` = 1 and ``smp_ant`` = 0; a sync on antenna 1 is ignored while the
time base is not aligned. That sample starts segment 0 of the block frame
(frame segment ``fs`` = 0). Period 0 begins 70 cycles after the sample leaves
the sample FIFO. Depending on the phase of the two clocks and the
synchronizers, that is 70 to 84 cycles of ``clk`` after the sample was
captured at the port. Period ``p`` then begins ``1920 p`` cycles after period
0, and the segment with frame segment ``fs(p) = (fs0 + p) mod 600`` is the one
whose first sample arrives just before period ``p`` begins (``fs0`` is the
frame segment of the aligning sync). The cycles of a period are numbered 0 to
1919. ``stat_aligned`` reads 1 from cycle 1 of period 0 on, so cycle 0 of
period 0 is the cycle before it first reads 1.

Each later sync must fall at antenna 0's first sample of a segment whose frame
segment is a multiple of 40. A sync elsewhere, or on antenna 1, is a ring
error (see Status).
A missing sync is tolerated, because the counters go on.

The ring holds eight segments per antenna. Ring slot ``fs mod 8`` holds the
segment with frame segment ``fs``. In period ``p``:

* segment ``p`` arrives and is written into the ring;
* the runs of period ``p`` process the windows of segment ``p-6``, which lie in
  segments ``p-6`` to ``p-1``;
* segment ``p-7`` is streamed out on the residual port.

Segment ``s`` is therefore complete after the runs of period ``s+6``, and
streamed out in period ``s+7``. After alignment the first segment streamed
is the one of period 0, in period 7. Segments whose windows started before
period 0 only receive the runs made from period 0 on.

Users and windows
-----------------

The block serves up to 15 users, indexed 0 to 14. Each user has:

* a frame offset ``tau`` (0 to 149) in units of 256 chips, which is four
  segments;
* a sample offset ``D`` (0 to 639 samples), which carries the round-trip
  delay beyond that;
* an HS-DPCCH offset ``hs_off`` (0 to 29) in units of 256 chips.

The user's window for segment ``s`` covers the 128 sample positions that
start ``D`` samples after the first sample of segment ``s``. Chip ``j`` of
the window (0 to 63) is the user's chip ``64 fp + j`` of its frame, where the
frame position of the window is ``fp = (fs(s) - 4 tau) mod 600``. From it:

* slot in frame ``slot = fp div 40`` (0 to 14), first window of a slot when
  ``fp mod 40 = 0``;
* HS-DPCCH subframe position ``sp = (fp - 4 hs_off) mod 120``, first window
  of a subframe when ``sp = 0``.

A user is active when it has been enabled by a USER_CONFIG packet and has
received at least one CHANNEL packet since reset.

Estimate and packet stream
--------------------------

Every packet starts with a header word:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[3:0]``
     - type
   * - ``[7:4]``
     - user (0 to 14; ignored by STATUS_CLEAR)
   * - ``[31:8]``
     - 0

A packet takes effect at its commit, which is the last of the decoder's
context writes for it, and for a STATUS_CLEAR the cycle in which the decoder
takes it. Packets commit in stream order, at the earliest the number of cycles
after the transfer of their last word that the table below gives. A commit
comes later while it or a packet before it waits for a burst or a preload of
its user (see When configuration takes effect), and while the symbol unit or a
run uses the context RAM. The decoder takes no word while a commit waits or
writes, so at most two words after the last word of the waiting packet are
transferred before ``est_ready`` falls.

A packet cut short by a new first word, a packet of an unknown type, a packet
for user 15 and a CHANNEL packet with ``D`` above 639 are dropped whole and
set ``stat_pkt_err``. Words after the end of a packet and before the next
first word are dropped and set ``stat_pkt_err``.

.. list-table::
   :header-rows: 1

   * - type
     - name
     - payload words
     - earliest commit, cycles after the last word
   * - 1
     - USER_CONFIG
     - 4
     - 4, or 6 with restart = 1
   * - 2
     - GAINS
     - 1
     - 4
   * - 3
     - CHANNEL
     - 12
     - ``NUM_TAPS`` + 4
   * - 4
     - STATUS_CLEAR
     - 0
     - 1

USER_CONFIG payload:

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - ``[4:0]``
     - reliability threshold ``thr``
   * - 0
     - ``[20:5]``
     - per-slot energy budget ``budget``
   * - 0
     - ``[25:21]``
     - ``hs_off`` (0 to 29)
   * - 0
     - ``[26]``
     - ``ack_scale`` in revision 2 (see ACK/NACK half-slot budget); reserved
       in revision 1, where it is stored in the context RAM and unused, and
       should be written 0 by software that may meet either revision
   * - 1
     - ``[0]``
     - enable
   * - 1
     - ``[1]``
     - restart
   * - 2
     - ``[23:0]``
     - long scrambling code number ``n``
   * - 2
     - ``[31:24]``
     - ``tau`` (0 to 149)
   * - 3
     - ``[19:0]``
     - gain set (``g1`` at ``[4:0]``, ``g2`` at ``[9:5]``, ``g3`` at
       ``[14:10]``, ``g4`` at ``[19:15]``)

At commit, ``thr``, ``budget``, ``hs_off`` and bit ``[26]`` are always
taken, and so is the enable bit. With restart = 1 the scrambling code,
``tau`` and the gain set are taken as well: the gain set becomes the set in
force, any pending gain set is cancelled, the stored budget state is marked
invalid, and the user's scrambling state and delay-line tail are marked
invalid. With restart = 0 those fields are ignored. Enable = 0 disables the
user and also marks its scrambling state and tail invalid. The first
USER_CONFIG for a user after reset must have restart = 1, because the
context RAM is not cleared.

GAINS payload word 0, ``[19:0]``: the next gain set, in the layout above. It
becomes the set in force with the user's first staged burst in a later
subframe (see Gain sets).

CHANNEL payload:

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - ``[9:0]``
     - sample offset ``D`` (0 to 639)
   * - 1
     - ``[5t+4:5t]``
     - path delay ``d_t`` of tap ``t`` (0 to 31 samples), ``t`` = 0 to 4
   * - ``2 + 2t + a``
     - ``[11:0]``
     - in-phase channel estimate ``hI`` of antenna ``a``, tap ``t``
   * - ``2 + 2t + a``
     - ``[27:16]``
     - quadrature channel estimate ``hQ`` of antenna ``a``, tap ``t``

The packet always carries five taps. Taps ``t >= NUM_TAPS`` are ignored, and
their delays are stored as 0.

STATUS_CLEAR clears ``stat_late``, ``stat_ring_err`` and ``stat_pkt_err`` at
its commit, and they read 0 from the next cycle. An event in the commit cycle
or later sets its flag again, and an event between the packet's transfer and
its commit may be cleared with the others (Status gives the cycle of each
event).

When configuration takes effect
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The symbol unit reads a user's configuration, gain sets and budget state
  once, at the start of each burst (see Burst timing). A commit for a user and
  a burst of the same user never overlap. A commit waits while a burst of that
  user is in the symbol unit, until the burst has been written back or
  dropped, and a burst waits while a commit of its user waits or writes.
  The exception is a commit that waits for a preload of its user in cycles
  1792 to 1919, which can last to the period's end: a burst of that user
  goes ahead of it, and the commit then also waits for the burst. From the
  period start the commit goes first again. In the same way, from cycle 1895
  to the period's end a commit that has not begun its writes gives way to
  an in-time header of its user that has been transferred and is still in
  the LLR input buffer, and then waits for that burst, so that a commit
  whose packet ends just before such a header cannot hold it past the
  deadline. A burst
  therefore sees all of a packet or none of it, and sees every packet
  committed before its header is taken. A held early burst is not in the
  symbol unit and holds no commit.
* ``D`` and the active flag are sampled in the first cycle of each period
  ``p`` and used by the runs of period ``p+1``, so they are those of the
  packets committed before that cycle. A CHANNEL packet whose last word is
  transferred in the last ``NUM_TAPS`` + 4 cycles of a period (1913 to 1919
  at ``NUM_TAPS`` = 3), or a USER_CONFIG in the last 4 cycles (6 with
  restart = 1), is therefore sampled a period later, and so is any packet
  whose commit waits past the period's end. The sampled ``D`` places the
  run's window. The path delays are stored with the ``D`` of their own
  CHANNEL packet, and a run whose window ``D`` differs from it moves every tap
  to ``d_t + D_packet - D``, so that the taps keep the alignment of the
  packet. A run in which a tap below ``NUM_TAPS`` then falls outside 0 to 31
  contributes nothing, and like any run sets ``stat_late`` only when it has
  no staged burst. It stores its scrambling state and a zero tail like a run
  without a burst. Every window is 128 samples long and starts ``D`` samples
  after its segment. When a user's ``D`` is raised by ``k``, the ``k``
  samples between two consecutive windows of the user belong to no run and
  keep the user's signal. When it is lowered by ``k``, the first ``k``
  samples of the new window were covered by the runs before, and the run
  leaves them out, so no sample is subtracted twice. The runs keep this
  record only while the scrambling state goes on from window to window, and
  a window whose run before had no valid scrambling state subtracts at every
  sample.
* A run reads ``tau``, the scrambling code, the path delays and the channel
  estimates in its preload, during the 128 cycles before it starts. A commit
  for the user waits while the preload is in progress, and the preload waits
  for a commit that has begun, so a run sees all of a packet or none of it.
  A commit has begun once it has claimed the context RAM for its writes. A
  commit that waits for a burst of its user has not begun, so a preload waits
  for at most the six writes of one commit and always ends before its run.
  Whether a packet that commits during those 128 cycles is seen by that run is
  free; it is seen by every later run.

LLR stream
----------

The turbo decoder sends one burst per user and window. The header:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[3:0]``
     - user (0 to 14)
   * - ``[6:4]``
     - target tag: frame segment of the window, modulo 8
   * - ``[7]``
     - ``crc``: the CRC has passed and the hard bits are used
   * - ``[8]``
     - ``replay``: the samples of this window already had the gated soft
       means of the same LLRs subtracted in an earlier pass
   * - ``[12:9]``
     - code mask ``M``: bit ``k-1`` enables E-DPDCH ``k``
   * - ``[31:13]``
     - 0

The E-DPDCH codes, each BPSK:

.. list-table::
   :header-rows: 1

   * - code ``k``
     - spreading factor
     - OVSF code
     - branch
     - symbols per window
     - data words
   * - 1
     - 2
     - ``C(2,1)`` = +1, -1
     - I
     - 32
     - 8
   * - 2
     - 2
     - ``C(2,1)`` = +1, -1
     - Q
     - 32
     - 8
   * - 3
     - 4
     - ``C(4,1)`` = +1, +1, -1, -1
     - I
     - 16
     - 4
   * - 4
     - 4
     - ``C(4,1)`` = +1, +1, -1, -1
     - Q
     - 16
     - 4

The header is followed by the data words of the enabled codes, in code order
(code 1 first), each code's symbols in time order. A data word holds four
6-bit signed LLRs: symbol ``4w + i`` of the code in bits ``[6i+5:6i]``, with
``[31:24]`` = 0. A burst with ``M = 0`` has no data words. A positive LLR
favours bit 0, which is the symbol +1.

Burst timing
~~~~~~~~~~~~

During period ``p`` the symbol unit fills the staging buffer for the runs of
period ``p+1``, whose windows start in segment ``p-5``. The fill tag is
``(fs(p) - 5) mod 8``. A header is judged with the fill tag of the cycle in
which the symbol unit takes it, at the earliest the cycle after its transfer.
For a burst with target tag ``T`` let ``r = (T - fill tag) mod 8``:

* ``r = 0``: the burst is in time. Its processing starts when the symbol unit
  takes its header.
* ``r`` = 1, 2 or 3: the burst is early. Its header and at most one more
  word, which may be the next burst's header, are taken, and ``llr_ready``
  stays 0 until the period in which ``r`` becomes 0. The burst's processing
  starts in the first cycle of that period, and until then it is held.
* ``r`` = 4 to 7: the burst is late. It is taken and dropped whole, and sets
  ``stat_late``.

The period in which a burst's processing starts is its period. A burst whose
last word is transferred in one of the last 8 cycles of its period (1912 to
1919), or not within its period, is dropped whole and sets ``stat_late``.
Every other burst meets this deadline, whatever its mask. A burst cut short by
a new first word is dropped and sets ``stat_pkt_err``. A burst with
``crc`` = 1 whose hard bits are not stored (see Hard-bit stream) is dropped
and sets ``stat_late``. A burst for user 15, and words after a complete burst
and before the next first word, are dropped and set ``stat_pkt_err``. The rest
of a burst dropped with ``stat_late`` (late, incomplete at its deadline or
without its hard bits) is dropped without a further flag, and a burst cut off
by a ring error is discarded without a flag. A dropped burst changes no budget
state and no gain set. A burst for a user that has had no USER_CONFIG since
reset is dropped without a flag.

A burst for the same user and window as an earlier complete burst replaces
it: the earlier burst is no longer staged from the start of the replacement's
processing on, so a replacement that is then dropped leaves the window without
a burst. A replacement keeps the gain set of the burst that it replaces and
takes no pending set. Its remaining budget starts from the state that the
replaced burst stored, so the energy accepted by the replaced burst stays
charged to the slot. A restart between a burst and its replacement applies to
the replacement, which takes the gain set in force after the restart and a
fresh budget.

The tag has three bits, so a burst sent five to eight periods after its fill
period cannot be told from an early or in-time one and would be spread with
the code of another window. The decoder must send every burst and hard-bit
set at most four periods after its fill period, where it is still seen as
late. An early burst holds the stream, so it must not be sent while bursts
for the current fill tag remain to be sent, because those would then be late.
A header that waits behind a held early burst is judged in the period in
which that burst's processing starts, so behind an early burst the decoder
sends only early bursts for the same or a later window, and it sends its late
bursts before the early one.

Hard-bit stream
---------------

After a CRC pass the decoder sends the re-encoded bits of a window as a
header and exactly three data words. The header holds the user in ``[3:0]``
and the target tag in ``[6:4]``, the rest 0. Data word 0 holds code 1's bits
(bit ``i`` for symbol ``i``), word 1 code 2's, and word 2 code 3's in
``[15:0]`` and code 4's in ``[31:16]``. Bit 0 is the symbol +63 and bit 1 the
symbol -63.

With ``r`` computed from the fill tag as for LLR bursts when the hard-bit
input takes the header, ``r`` = 0 or 1 is in time and the set is taken,
``r`` = 2 or 3 is early and the set is held, and ``r`` = 4 to 7 is late, and
the set is dropped and sets ``stat_late``. An early set is held by
``hb_ready`` = 0 until the period in which its ``r`` is 1, and is taken then.
A set that has been taken is stored when its last word has been written if
its ``r`` is still 0 or 1, and is otherwise dropped without a flag. A stored
set stays usable until the LLR burst of the same user and tag has used it or
the block stores a newer set for the same user and tag parity, and it is
discarded at the start of the first period in which its ``r`` is above 1. A
set cut short by a new first word sets ``stat_pkt_err`` and leaves the older
set of that user and parity in place. Words after a complete set and before
the next header, and a set for user 15, are dropped and set ``stat_pkt_err``.

An LLR burst with ``crc`` = 1 uses the set of the same user and tag that is
stored when its processing starts (see Burst timing), and a set whose last
word was transferred before the burst's header counts as stored. A set still
in reception does not delay the burst, which uses the stored set, and the
newer set replaces the stored one when it is complete. A burst that is dropped
has not used its set.

Symbol unit
-----------

Soft means
~~~~~~~~~~

A 6-bit LLR ``l`` gives the soft mean ``m(l) = sign(l) * S[|l|]``, with the
table ``S`` of ``round(63 tanh(a/8))``:

.. list-table::
   :header-rows: 1

   * - ``|l|``
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
     - 16
   * - ``S``
     - 0
     - 8
     - 15
     - 23
     - 29
     - 35
     - 40
     - 44
     - 48
     - 51
     - 53
     - 55
     - 57
     - 58
     - 59
     - 60
     - 61

``S`` is 61 for ``|l|`` = 17, 62 for 18 to 22, and 63 for 23 to 32.

Gain sets
~~~~~~~~~

Each user has a gain set in force (``g1`` to ``g4``, 5-bit unsigned, one per
code) and at most one pending set from a GAINS packet. The subframe of a
window is ``(fp - 4 hs_off) mod 600 div 120``, and the subframe of every
staged burst is stored with the set in force. At the start of a burst, a
pending set becomes the set in force when the burst's window has ``sp = 0``
or lies in another subframe than the user's last staged burst. After a
restart the user has no last staged burst, so until its next staged burst a
pending set waits for a window with ``sp = 0``. The pending set
stays pending until a staged burst has taken it, so a dropped burst at
``sp = 0`` defers the switch only to the next staged burst. A replacement
takes no pending set. A GAINS packet committed later is pending again. The
set in force after this step is the burst's gain set: it weights the burst's
energies and is used by the spreader for every chip formed from the burst.

A GAINS packet must commit in the subframe before the one it is meant for,
after the user's first staged burst of that subframe. A set committed before
that burst is taken by it when the window at ``sp = 0`` had no staged burst.

Gate
~~~~

The gate handles the symbols of a burst in the order in which they arrive
(code order, then time order, four per data word). With ``g`` the burst's
gain of the symbol's code, a symbol with LLR ``l`` has the energy

``e = (g * |m(l)|)^2 >> 12`` (0 to 931).

The remaining budget ``R`` (16 bits) is loaded at the start of the burst: with
``budget`` if the stored budget state is invalid or belongs to another slot in
frame, otherwise with the stored remaining budget. Then for each symbol in
order:

``accepted = (|l| >= thr) and (e <= R)``; if accepted, ``R = R - e``.

The gated soft mean is ``q = m(l)`` when accepted and 0 otherwise. At the end
of a complete burst the budget state is stored as the final ``R`` with the
window's slot in frame.

The stored state holds the slot in frame only, so a user whose bursts stop
for a whole number of frames resumes with the remaining budget of the last
burst, not a fresh one.

ACK/NACK half-slot budget (revision 2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the second revision of the block, bit ``[26]`` of USER_CONFIG word 0 is
``ack_scale``. It is taken at every commit, like ``thr``, ``budget`` and
``hs_off``, and the burst uses the value read with its other context.

The HS-DPCCH sends the HARQ-ACK field at the start of each of its subframes.
The ACK/NACK half-slot is the first 1280 chips of a subframe, which are the
user's windows with ``sp`` = 0 to 19. A window lies wholly inside or wholly
outside it, because windows and half-slots both start on segment
boundaries. With ``hs_off`` = 6, for example, the half-slots are the windows
with ``fp`` = 24 to 43, 144 to 163 and so on, so the first one covers the
last 16 windows of slot 0 and the first 4 of slot 1.

For a burst whose window lies in the ACK/NACK half-slot and whose
``ack_scale`` is 1, the remaining budget loaded at the start of the burst is
limited to three quarters of the budget:

``R0 = min(R_load, C)``, with ``C = budget - floor(budget / 4)``

where ``R_load`` is the value that the first revision loads (``budget``, or
the stored remaining budget of the same slot) and ``budget`` is the one read
with the burst. ``C`` rounds three quarters up:

.. list-table::
   :header-rows: 1

   * - ``budget``
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 1000
     - 65535
   * - ``C``
     - 0
     - 1
     - 2
     - 3
     - 3
     - 4
     - 5
     - 750
     - 49152

Everything else is as in the first revision. The final ``R`` of the burst is
stored as it is, so the part of the budget that the limit removed is not
given back later in the slot. With ``hs_off`` = 6, a budget of 1000 and 60
accepted per window, the window at ``fp`` = 40 starts from 750, the windows
at ``fp`` = 40 to 43 use 240, and the windows at ``fp`` = 44 to 79, which lie
outside the half-slot, share the 510 that is left. The limit is idempotent,
so several bursts in one half-slot never compound it, and a burst with no
data words in the half-slot still stores the limited budget. A dropped burst
changes no budget state, as before.

The second revision behaves exactly as the first for a slot in which every
burst read ``ack_scale`` = 0. A USER_CONFIG that clears the bit in the middle
of a slot leaves a limited remaining budget in place until the slot ends. A
USER_CONFIG that changes ``budget`` in the middle of a slot limits the stored
remaining budget with the new budget's ``C`` at the next burst in the
half-slot.

Staged values
~~~~~~~~~~~~~

Each symbol stages an 8-bit signed value ``v``. With ``h`` the hard symbol
(+63 for bit 0, -63 for bit 1):

.. list-table::
   :header-rows: 1

   * - ``crc``
     - ``replay``
     - ``v``
   * - 0
     - 0
     - ``q``
   * - 0
     - 1
     - 0
   * - 1
     - 0
     - ``h``
   * - 1
     - 1
     - ``h - q``

The gate runs the same way in all four cases, so the budget use and the soft
mean removed in an earlier pass are reproduced exactly, provided that the
earlier pass (the decoder's first pass, outside the block) gated the same
bursts of the slot in the same order with the same gain sets. The decoder
must therefore replay every burst of the slot in order, and a replay that is
dropped changes the budget of the bursts after it. Symbols of codes that the
burst's mask disables have ``v = 0``.

Spreader
--------

For a window the spreader forms 64 chips from the staged values of the
burst, with the burst's gain set and mask. Chip ``j`` (0 to 63):

``I = g1 v1[j >> 1] c2(j) + g3 v3[j >> 2] c4(j)``

``Q = g2 v2[j >> 1] c2(j) + g4 v4[j >> 2] c4(j)``

where ``vk[i]`` is symbol ``i`` of code ``k`` (0 for a disabled code),
``c2(j)`` is +1 for even ``j`` and -1 for odd ``j``, and ``c4(j)`` is +1 for
``j mod 4`` in 0, 1 and -1 for 2, 3.

Long scrambling code
~~~~~~~~~~~~~~~~~~~~

The user's frame chip ``i`` is scrambled by the uplink long code of number
``n``. Two 25-bit sequences are generated per chip:

* ``x(0..23)`` = bits 0 to 23 of ``n``, ``x(24) = 1``, and
  ``x(i+25) = x(i+3) xor x(i)``;
* ``y(0..24) = 1`` and ``y(i+25) = y(i+3) xor y(i+2) xor y(i+1) xor y(i)``.

``c1(i) = x(i) xor y(i)`` and
``c2(i) = x(i+4) xor x(i+7) xor x(i+18) xor y(i+4) xor y(i+6) xor y(i+17)``.
With ``s1 = (-1)^c1(i)`` and ``s2 = (-1)^i (-1)^c2(2 (i div 2))`` the
scrambled chip is

``xI = s1 (I - s2 Q)``, ``xQ = s1 (Q + s2 I)`` (each within +-15624).

The sequences restart at frame chip 0 (``fp = 0``, ``j = 0``). The state is
kept in the context RAM between a user's windows, so that it runs on over the
frame.

The user's scrambling state is valid from the first run of a window with
``fp = 0`` after the user became active (or was restarted or re-enabled)
until the next restart, disable, ring error or reset. The stored state is
used only by the window that directly follows the stored one (frame segment
one higher). A ring error makes every stored scrambling state and tail
invalid, so after it each user resumes at its next frame start. A run whose
scrambling state is not valid contributes nothing.

Delay-line tail
~~~~~~~~~~~~~~~

The combiner needs the 16 chips before a window. At the end of every run
with a valid scrambling state, the staged values of the window's last 16
chips (as used by that run: zero where the run had no burst or did not
contribute), the burst's gain set and mask, and the scrambling state at chip
48 are stored as the user's tail (context words 10 to 15), and the tail
becomes valid. It becomes invalid with the scrambling state, at a restart, a
disable, a ring error or a reset. A run without a valid scrambling state
stores nothing. Before the next run the tail chips are formed again from
them, and only the run of the window that directly follows the stored one
uses them. The chips of an invalid tail are 0. Chip ``j`` below 0 of a
window is tail chip ``j + 16``.

A user that runs in the last slot of one period and in the first slot of the
next runs two windows in a row, and the preload of the second falls in the
first. The second run then goes on with the delay line, the scrambling code,
the gain set and the mask of the first, and reads no tail from the context
RAM, which the first run stores only at its end.

In revisions 1 to 3 a run with a valid tail and no staged burst contributes
nothing, its tail chips included, so up to ``d_t`` samples at the start of
its window keep the echo of the window before. In revision 4 such a run
subtracts its tail chips and sets ``stat_late`` (see Tail-only runs
(revision 4)).

Combiner
--------

Each antenna ``a`` has ``NUM_TAPS`` taps with delay ``d_t`` and estimate
``h = hI + j hQ`` (12-bit signed each). For sample ``n`` of the window
(0 to 127) and tap ``t``, the chip ``u = (n - d_t) >> 1`` (from -16 to 63) is
taken and the antenna's contribution is

``y = sum over t of h(a,t) * x(u)`` (complex product, exact)

``c = (y + 8192) >> 14``, separately for the in-phase and quadrature parts.

The 2 x ``NUM_TAPS`` complex products are formed in every cycle, so
throughput does not depend on ``NUM_TAPS``.

Runs and residual update
------------------------

Period ``p``'s 15 run slots of 128 cycles each follow each other without
a gap. The runs of period 0 are idle, because each period's order is formed
at the start of the period before. The active users (as sampled at the start
of period ``p-1``) take the
first slots, ordered by decreasing ``D`` (sampled then too), equal ``D`` by
increasing user index; the other slots are idle. A run of user ``u`` covers
the user's window for the segment ``p-6``: sample position
``k = 128 fs(p-6) + D + n`` for ``n`` = 0 to 127, in the ring (ring word of
antenna ``a``, bank ``k mod 2``, address ``(k >> 1) mod 512``).

A run contributes when the user is active, its scrambling state is valid, a
complete burst for the window is staged and its taps lie within 0 to 31 after
the move by ``D`` (see When configuration takes effect). It then replaces each
residual ``r`` of both antennas with ``r' = sat16(r - c)``, the in-phase and
quadrature parts saturated separately to -32768 .. 32767. A run of an active
user with a valid scrambling state and no staged burst sets ``stat_late``. In
revisions 1 to 3 it contributes nothing. In revision 4 it subtracts its tail
chips when it has a valid tail (below).

Because two runs of one period may cover the same sample, the order above is
part of the function: the saturation makes it visible. A run writes each word
three cycles after reading it. Within a period the order by decreasing ``D``
keeps every read behind the previous run's writes. Across a period boundary
the next period's largest ``D`` may lie one to three samples below this
period's smallest (whatever the other values), and the first run then reads
words still being written. The residual unit compares every read with the
writes of the same cycle and the two cycles before, suppresses a read that
meets a write in its own cycle, and takes the newest matching write in place
of the read word at the subtraction, so every run sees the result of every
earlier run.

Tail-only runs (revision 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the fourth revision of the block, a run of an active user with a valid
scrambling state, a valid tail and no staged burst subtracts its tail chips
and nothing else, and sets ``stat_late`` as in the earlier revisions. A run
has a valid tail when its preload took one:

* a stored tail, formed again from the context RAM (see Delay-line tail);
* for a run that continues the user's previous run in the window directly
  before, the last 16 chips of that run, which stay in the delay line.

Without a staged burst the run's gains are 0, so its own chips (0 to 63) are
0 and ``c`` is formed from the tail chips alone. These reach only the samples
``n < d_t`` of the window, at most 31. Each of those residuals is replaced
with ``r' = sat16(r - c)`` in the run's place in the order, as for a run that
contributes, and the other samples of the window are unchanged. A stored tail
of a window that does not directly precede the run comes back as zero chips,
so such a run changes no sample. A run whose taps fall outside 0 to 31 after
the move by ``D`` subtracts nothing, as before. The tail that the run stores
is zero, because it had no burst.

Status
------

.. list-table::
   :header-rows: 1

   * - flag
     - set by
     - cleared by
   * - ``stat_aligned``
     - period 0 of an alignment
     - reset, a ring error
   * - ``stat_late``
     - a late or incomplete LLR burst, a missing hard-bit set, a late
       hard-bit burst, a run without a staged burst
     - STATUS_CLEAR, reset
   * - ``stat_ring_err``
     - a period start at which the sample writer has not begun segment ``p``
       or has passed it, a sync that does not fall on a segment whose frame
       segment is a multiple of 40, a full sample FIFO
     - STATUS_CLEAR, reset
   * - ``stat_pkt_err``
     - a dropped packet, burst or hard-bit set (cut short, unknown type, user
       15, ``D`` above 639) and stray words after a packet, burst or set
     - STATUS_CLEAR, reset

A flag reads 1 in the cycle after its event. The event of a word that is
dropped with a flag (a late header, a header for user 15 or of an unknown
type, a stray word, the first word that cuts a packet, burst or set short,
word 0 of a CHANNEL packet with ``D`` above 639) is the cycle in which the
unit that checks the word reaches it in its input buffer. That is at the
earliest the cycle after the word's transfer, and later while the word waits
behind a commit, burst or set in progress. A burst without its hard-bit set is
detected 7 cycles after its processing starts, later while its context reads
wait. A burst that misses its deadline is detected in cycle 0 of the next
period, and a run without a staged burst 9 cycles after its run slot
begins. ``stat_ring_err`` reads 1 in cycle 1 of the
period whose start finds the sample writer outside its segment, 2 cycles after
a misplaced sync leaves the sample FIFO, and 4 to 5 cycles after the
``clk_smp`` edge that finds the FIFO full. ``stat_aligned`` falls when
``stat_ring_err`` rises.

After a ring error the time base is no longer aligned. Runs stop, a segment
that is being streamed is cut off, staged bursts and hard-bit sets are
discarded, and so are a held early burst, a held early hard-bit set and every
word still in the LLR or hard-bit input buffer. The remaining words of a burst
or set cut off this way are taken as soon as their stream is ready again and
dropped without a flag. The time base aligns again at the next sample with
``smp_sync`` = 1, as after reset. A sync in the wrong place is itself the
error, so the sync after it realigns. The frame segment goes on counting,
because the period counter runs on through the error and the two clocks share
one reference. The segment that the sync starts is the one whose period on
the running count begins nearest to the new period 0, the earlier one when
the new period 0 begins midway (960 cycles after the start of a period of the
running count). The new ``fs0`` is the multiple of 40 nearest to that
segment's frame segment, modulo 600, the higher one when it lies midway (so
frame segment 20 gives 40, and 580 gives 0). A missing sync or an outage of
any length therefore resumes on the right slot, as long as the sync comes back
within 20 segments of its place in time. Configuration and channel estimates
are kept, and each user resumes at its next frame start (see Long scrambling
code).

Reset
-----

``rst_n`` low for at least four cycles of ``clk_smp`` (130 ns) resets the
whole block. It acts at once (asynchronously) in both clock domains, and is
released in each domain by its own two-stage synchronizer, so ``clk`` logic
leaves reset two or three cycles of ``clk`` after ``rst_n`` rises and
``clk_smp`` logic two or three cycles of ``clk_smp`` after it.

Reset clears every flag, counter, pointer and valid bit: the time base is
unaligned, no user is configured or active, no burst or hard-bit set is
staged, the sample FIFO is empty and every status flag is 0. The contents of
the SRAMs are not cleared. The valid bits keep every stale word out of the
output.

While ``clk``'s reset is asserted, and until the first cycle after its
release, every ready output is 0 and ``res_valid`` is 0. Samples captured
while either domain is in reset are dropped. A transfer offered in the first
cycle after release is taken in the first cycle in which ready is 1.

With ``test_mode`` = 1 the internal resets are held inactive.

Test modes
----------

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``, ``clk_smp``
     - ``test_mode``
     - ``scan_en``
   * - ``func``
     - 115.2 MHz, 30.72 MHz
     - 0
     - 0
   * - ``shift``
     - 25 MHz each
     - 1
     - 1

In ``shift`` the tester holds ``rst_n`` at 1, because the reset
synchronizers' own flip-flops are on the chains and are reset directly by
``rst_n``.

Every flip-flop that carries function is on one of eight scan chains. The
spare flip-flops of revisions 3 and 4 that no change uses are held in reset
and are on no chain. Chains 0 to 6 hold the ``clk`` flip-flops and chain 7
the ``clk_smp`` flip-flops, so no chain crosses a clock domain. In
``shift`` a bit entering ``scan_in[c]`` leaves ``scan_out[c]`` after as many
cycles of the chain's clock as the chain has flip-flops. The SRAMs are not on
the chains, and their BIST ports are tied inactive.
