Lowari-EDC interface
====================

This note gives what is seen at the ports and registers of both levels, fully enough to build a testbench from.
Times are in cycles of the named clock. Every functional clock runs at 1.125 GHz (0.888 ns) in the 9 GBd grade and at 1.0 GHz in the 8 GBd grade, and everything here holds for both.

Symbols and words
-----------------

A symbol is 2 bits. Its PAM4 level is ``x = 2*s - 3``, so codes 0 to 3 give -3, -1, +1 and +3.
A word is 8 symbols, 16 bits, one lane cycle of one channel.
Symbol position ``p`` (0 to 7) sits in bits ``[2p+1:2p]``, and position 0 is the earliest symbol.

Top ports (``lowari_edc``)
--------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Description
   * - ``core_clk``
     - in
     -
     - Core clock from the chip PLL
   * - ``core_rst_n``
     - in
     - asynchronous
     - Core reset, active low, synchronized at the top
   * - ``cfg_in_valid``, ``cfg_in_data[31:0]``
     - in
     - core_clk
     - Configuration request stream
   * - ``cfg_in_ready``
     - out
     - core_clk
     - Request stream ready, registered
   * - ``cfg_out_valid``, ``cfg_out_data[31:0]``
     - out
     - core_clk
     - Response stream, registered
   * - ``cfg_out_ready``
     - in
     - core_clk
     - Response stream ready
   * - ``lane_clk0`` to ``lane_clk3``
     - in
     -
     - Lane clock from serializer N
   * - ``lane_rst_n0`` to ``lane_rst_n3``
     - in
     - asynchronous
     - Lane reset, active low
   * - ``ser_data0`` to ``ser_data3[79:0]``
     - out
     - lane_clkN
     - Serializer word of lane N
   * - ``scan_clk``
     - in
     -
     - Scan shift clock, 100 MHz
   * - ``scan_mode``, ``scan_en``
     - in
     - static
     - Scan mode select and shift enable, 0 in functional mode
   * - ``scan_in[7:0]``
     - in
     - scan_clk
     - Scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - scan_clk
     - Scan chain outputs, 0 in the RTL until the chains are stitched

A transfer on a valid/ready stream takes place at a rising edge of core_clk at which both valid and ready are high.

Lane ports (``edc_lane``)
-------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Description
   * - ``core_clk``
     - in
     -
     - Write-side clock
   * - ``wr_rst_n``
     - in
     - core_clk
     - Write-side reset, active low, driven from a register of the top
   * - ``wr_valid``
     - in
     - core_clk
     - A word is offered
   * - ``wr_symbols[15:0]``
     - in
     - core_clk
     - The offered word
   * - ``wr_cfg_valid``, ``wr_cfg_addr[7:0]``, ``wr_cfg_data[23:0]``
     - in
     - core_clk
     - Configuration word travelling with the offered word
   * - ``wr_ready``
     - out
     - core_clk
     - Registered. High only while both halves of the lane are out of reset
   * - ``stat_overflow``
     - out
     - core_clk
     - Sticky FIFO overflow flag
   * - ``stat_underflow``
     - out
     - core_clk
     - Sticky FIFO underflow flag, synchronized from lane_clk
   * - ``stat_table_drop``
     - out
     - core_clk
     - Sticky flag of a dropped table write, synchronized from lane_clk
   * - ``lane_clk``
     - in
     -
     - Read-side clock
   * - ``lane_rst_n``
     - in
     - asynchronous
     - Lane reset, active low
   * - ``ser_data[79:0]``
     - out
     - lane_clk
     - Corrected word, registered
   * - ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in[7:0]``
     - in
     -
     - As at the top
   * - ``scan_out[7:0]``
     - out
     - scan_clk
     - As at the top

The lane accepts the offered word at a core_clk edge at which ``wr_valid`` and ``wr_ready`` are both high.
``wr_ready`` is a status level and not flow control, because both clocks have one frequency.
The top offers a word in every cycle once it is out of reset.

``stat_underflow`` and ``stat_table_drop`` rise at the third core_clk edge after the lane_clk edge that sets the lane's own flag.
That is the edge of the underflow, or edge t+2 of the word whose table write was dropped, where t is the edge that read it.

``ser_data`` carries position ``p`` in bits ``[10p+9:10p]``: the symbol in ``[10p+9:10p+8]`` and its 8-bit fine-delay code in ``[10p+7:10p]``.
The idle word has symbol 0 and code 128 at every position.

Configuration stream
--------------------

Requests arrive on ``cfg_in`` as packets of 32-bit words: a header, then the data words that its opcode needs.

.. list-table:: Request header
   :header-rows: 1

   * - Bits
     - Field
   * - ``[31:28]``
     - Opcode
   * - ``[27:26]``
     - Lane, for lane words
   * - ``[25:16]``
     - Reserved, written 0 and ignored
   * - ``[15:0]``
     - Address

.. list-table:: Opcodes
   :header-rows: 1

   * - Opcode
     - Name
     - Data words
     - Action
   * - 1
     - ``REG_WRITE``
     - 1
     - Write top register ``address[7:0]``
   * - 2
     - ``REG_READ``
     - 0
     - Read top register ``address[7:0]``
   * - 3
     - ``PAT_WRITE``
     - 2 (bits 31:0, then 63:32)
     - Write pattern word ``address[10:0]``
   * - 4
     - ``PAT_READ``
     - 0
     - Read pattern word ``address[10:0]``
   * - 5
     - ``LANE_WRITE``
     - 1 (bits 23:0 used)
     - Send a configuration word to lane ``[27:26]`` at lane address ``address[7:0]``

Any other opcode is answered with status ``BAD`` and takes no data words, so the words that follow are read as headers.

Every request gets exactly one status word on ``cfg_out``, in request order.
Requests take effect in order, so a read returns the state left by the requests before it and never a change made by a later one.
A ``REG_READ`` answered ``OK`` is followed by one data word, and a ``PAT_READ`` answered ``OK`` by two (bits 31:0, then 63:32).
An error status has no data words.

.. list-table:: Status word
   :header-rows: 1

   * - Bits
     - Field
   * - ``[31:28]``
     - Opcode of the request
   * - ``[27:26]``
     - Lane field of the request
   * - ``[25:24]``
     - Status: 0 ``OK``, 1 ``BUSY``, 2 ``LANE_RESET``, 3 ``BAD``
   * - ``[23:16]``
     - 0
   * - ``[15:0]``
     - Address of the request

The decoder never waits on a target:

* ``PAT_WRITE`` or ``PAT_READ`` while the sequencer runs is dropped and answered ``BUSY``, and sets ``busy_drop``.
* ``LANE_WRITE`` is presented to its lane for exactly one core cycle, together with that cycle's word.
  It is accepted when ``wr_ready`` is high at the edge that ends the cycle.
  Otherwise it is dropped and answered ``LANE_RESET``, and ``lane_drop`` is set.
* ``REG_WRITE`` or ``REG_READ`` of an address that is not in the map below, a write to ``STATUS``, and a read of ``CLEAR`` are answered ``BAD``.
* Every ``BAD`` answer, an unknown opcode included, sets ``bad_packet``.

``cfg_in_ready`` and ``cfg_out_valid`` are registered outputs.
Responses wait in an 8-word queue.
A request reserves its status word, and the data words of a read, when its header is decoded.
A ``PAT_READ`` answered ``BUSY`` and a ``REG_READ`` answered ``BAD`` reserve their status word only.
``cfg_in_ready`` is high in a cycle when the top is out of reset and the entries in use, plus the most that the word taken at the edge that began the cycle can still reserve, are at most 4.
The entries in use are the words reserved and not yet taken from ``cfg_out``, the one on ``cfg_out`` included, counted after the edge that begins the cycle.
That word can reserve 3 entries if it is a ``PAT_READ`` header, 2 for a ``REG_READ`` header, 1 for any other header and none for a data word.
So ``cfg_in_ready`` falls only in reset and while responses wait, either for ``cfg_out_ready`` or behind the data words of a read.
With ``cfg_out_ready`` held high and no reads, it stays high, and the decoder takes one word in every cycle.
No request or response is lost or reordered under back-pressure.

Top registers
-------------

Addresses are ``address[7:0]`` of ``REG_WRITE`` and ``REG_READ``.
Bits that the table does not name read 0 and are ignored on write.
Every register resets to 0 apart from the PRBS state.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x00
     - ``SEQ_CTRL``
     - RW
     - ``[0]`` run, ``[1]`` wrap
   * - 0x01
     - ``SEQ_LAST``
     - RW
     - ``[4:0]`` index of the last segment played
   * - 0x02
     - ``SOURCE``
     - RW
     - ``[2k+1:2k]`` source of lane k: 0 pattern, 1 PRBS, 2 and 3 idle
   * - 0x03
     - ``IDLE``
     - RW
     - ``[1:0]`` idle symbol
   * - 0x04 + k
     - ``PRBS_CFG`` k
     - RW
     - ``[2:0]`` order: 0 PRBS7, 1 PRBS9, 2 PRBS11, 3 PRBS15, 4 PRBS23, 5 to 7 PRBS31. ``[3]`` invert
   * - 0x08 + k
     - ``PRBS_SEED`` k
     - RW
     - ``[30:0]`` seed, loaded into the generator state when written. Reads return the last value written
   * - 0x10
     - ``STATUS``
     - R
     - See below
   * - 0x11
     - ``CLEAR``
     - W
     - A 1 clears the sticky ``STATUS`` bit in the same position
   * - 0x40 + i
     - ``SEG_START`` i
     - RW
     - ``[10:0]`` first pattern address of segment i (i = 0 to 31)
   * - 0x60 + i
     - ``SEG_LENGTH`` i
     - RW
     - ``[10:0]`` length of segment i in words, minus 1
   * - 0x80 + i
     - ``SEG_LOOPS`` i
     - RW
     - ``[15:0]`` plays of segment i, minus 1. From release 1.2, 0xFFFF makes segment i endless

.. list-table:: STATUS
   :header-rows: 1

   * - Bits
     - Name
     - Kind
   * - ``[0]``
     - running
     - live
   * - ``[1]``
     - busy_drop
     - sticky
   * - ``[2]``
     - lane_drop
     - sticky
   * - ``[3]``
     - bad_packet
     - sticky
   * - ``[7:4]``
     - ``wr_ready`` of lanes 3 to 0 (bit 4 is lane 0)
     - live
   * - ``[11:8]``
     - ``stat_overflow`` of lanes 3 to 0
     - the lane's own sticky flag
   * - ``[15:12]``
     - ``stat_underflow`` of lanes 3 to 0
     - the lane's own sticky flag
   * - ``[19:16]``
     - ``stat_table_drop`` of lanes 3 to 0
     - the lane's own sticky flag
   * - ``[23:20]``
     - lane_reset_seen of lanes 3 to 0
     - sticky, set from that lane's ``wr_ready`` bit whenever it reads 0 (Timing at the top)
   * - ``[24]``
     - seq_done (from release 2.1; release 2.0 reads 0)
     - sticky, set when playback ends on its own

A sticky bit set by an event in the same cycle as a ``CLEAR`` of it stays set.
busy_drop, lane_drop and bad_packet are set in request order, so a ``REG_READ`` of ``STATUS`` never shows one set by a later request.
The lane flags are cleared only by a reset of that lane.
lane_reset_seen reads 1 after power-up, so the host clears it once the lanes are out of reset.
When it is found set later, the lane has been reset: its settings are back at their reset values, and table writes and settings sent shortly before the reset may be lost, so the host reloads the tables and settings.

From release 2.1, seq_done tells the host that a playback ended on its own, which running alone cannot: a playback that the host stopped also reads running 0, and a short playback can start and end between two polls.

* It is set in the cycle in which playback ends on its own, that is after the last word of the last play of segment ``SEQ_LAST`` with wrap clear (Pattern memory and sequencer).
  Playback then stops at the same core_clk edge E at which seq_done is set.
  A ``REG_READ`` samples the registers at H+3 with the values that they held before that edge, so a read with H+3 after E (H at E-2 or later) reads running 0 and seq_done 1 together, and one with H+3 at E or before reads running 1.
  The last word of the playback leaves the sequencer in the cycle before E and is on ``wr_symbols`` in the cycle from E+4, since the first word of a playback started at edge A+2 is there from A+7.
* It is not set when run is written 0, by a segment with a ``SEG_LOOPS`` of 0xFFFF, which never ends on its own, or by a wrap to segment 0.
* A write of run = 0 that takes effect at E itself, the edge of the natural end, stops nothing more: the last word was played in full, and seq_done is set.
  A write of run = 0 that takes effect before E stops playback there and leaves seq_done as it was.
* A write of run = 1 that takes effect at E finds playback running.
  It starts no new playback, a wrap written with it does not hold off the end, and seq_done is set.
* ``CLEAR`` with bit 24 set clears it. An end at the same edge as that clear leaves it set, as for the other sticky bits. It resets to 0.
* Every other bit of ``STATUS`` and every other register read and write as in release 2.0.

Pattern memory and sequencer
----------------------------

The pattern memory holds 2,048 words of 64 bits.
Bits ``[16k+15:16k]`` of a pattern word are the word of lane k.

Writing ``SEQ_CTRL`` with run = 1 while stopped starts playback at segment 0.
Segment i plays pattern addresses ``SEG_START``, ``SEG_START + 1`` and so on for ``SEG_LENGTH + 1`` words (modulo 2,048), and repeats that ``SEG_LOOPS + 1`` times.
Segments follow in order up to ``SEQ_LAST``, then start again at segment 0 if wrap is set, else playback stops and run reads 0.
No cycle is left idle between plays or segments.
Writing run = 1 while running changes only wrap.
Writing run = 0 stops playback at once.

From release 1.2, a ``SEG_LOOPS`` value of 0xFFFF makes its segment endless.
The segment repeats with no idle cycle until run is written 0, whether it is segment 0 at a start or is entered by an advance or a wrap, at every length from 1 to 2,048 words.
``SEQ_LAST`` and wrap are never reached while it plays, and writing them changes nothing until the next playback.
Every other value keeps its meaning, so 0xFFFE plays a segment 65,535 times, and ``SEG_LOOPS`` reads back as written.
Release 1.1 plays a count of 0xFFFF 65,536 times, like any other count.

While playback is stopped, a lane whose source is the pattern receives the idle symbol in every position.
The interval from the edge that takes the ``SEQ_CTRL`` data word to the first pattern word at the lanes is fixed, and the same for every lane, as is the interval from each pattern word to the next.

Timing at the top, where edge A is the core_clk edge that takes a request's last data word and H the edge that takes its header:

.. list-table::
   :header-rows: 1

   * - Event
     - Interval
   * - A register write takes effect
     - A+2
   * - First pattern word of a playback on ``wr_symbols`` (accepted by the lanes at A+8)
     - from A+7
   * - ``SOURCE``, ``IDLE`` or ``PRBS_CFG`` change
     - for the lane word registered at A+3
   * - First word from a seeded ``PRBS_SEED`` state (the load replaces that cycle's 16 steps)
     - from A+3
   * - ``LANE_WRITE`` word on ``wr_cfg_*``
     - the cycle from A+1
   * - Status word of ``REG_READ``, ``PAT_READ`` and of an unknown opcode
     - from H+1
   * - Status word of ``REG_WRITE`` and ``PAT_WRITE``
     - from A+1
   * - Status word of ``LANE_WRITE``
     - from A+3
   * - ``REG_READ`` data (registers sampled at H+3)
     - from H+4
   * - ``PAT_READ`` data
     - from H+6 and H+7

The ``STATUS`` bits of ``wr_ready`` and the lane flags sample the lane outputs in a register, so they lag the lane ports by one cycle.
lane_reset_seen is set from that register, in the cycle after ``STATUS`` first shows ``wr_ready`` low.

Requests that meet on a resource:

* Pattern access during playback: dropped with ``BUSY`` (above).
  A ``PAT_READ`` is judged at H+1 and a ``PAT_WRITE`` at A+1. Each is answered ``BUSY`` when playback is running before that edge, unless a ``SEQ_CTRL`` write of an earlier request takes effect at that edge, and then that write's run bit decides. So after a natural end at E, one judged at E or earlier is ``BUSY``.
* A write to ``SEG_*`` of the segment being played takes effect when that segment is next loaded, so its remaining plays keep the old values and an endless segment stays endless until run = 0.
  For the segment that follows it, the order is free, so its next play uses either the old or the new value. Writes to other segments take effect when their segment is next loaded.
* ``SOURCE`` or ``IDLE`` written during playback: takes effect for the lane words of one cycle, the same cycle in every lane.
* ``SEQ_LAST`` or wrap written during playback, with its data word taken at A: every segment end up to A+4 uses the old ``SEQ_LAST``, and every end from A+5 on uses the new one. Every segment end up to A+2 uses the old wrap, and every end from A+3 on uses the new one.
  A segment end is the edge that takes the next segment's first address, or at which playback stops on its own. Each end decides whether its segment is the last, and takes the segment that follows, from the same ``SEQ_LAST`` value.
  If ``SEQ_LAST`` is set below the segment being played, playback goes on to segment 31, wraps to segment 0 and ends after ``SEQ_LAST``, or goes on if wrap is set.

PRBS generators
---------------

Each lane has a generator with a 31-bit state ``S``.
For order N, with tap T from the table, one step computes ``b = S[N-1] xor S[T-1]``, shifts ``S`` left by one with ``b`` entering at bit 0, and keeps the low N bits.
The output bit of the step is ``b`` xor invert.

.. list-table::
   :header-rows: 1

   * - Order N
     - Tap T
   * - 7
     - 6
   * - 9
     - 5
   * - 11
     - 9
   * - 15
     - 14
   * - 23
     - 18
   * - 31
     - 28

The generator makes 16 steps in every core cycle after reset, whether or not its lane uses it.
Output bits ``o0`` (first) to ``o15`` form the word with symbol p equal to ``{o(2p), o(2p+1)}``, so the first bit of each pair is the symbol's upper bit.
The state resets to all ones.
Writing ``PRBS_SEED`` loads ``S`` with the seed masked to the current order, or all ones where that is 0.
A changed order takes effect at the next step, with the state masked to the new order, or all ones where that is 0.
The state is therefore never 0.

Lane configuration words
------------------------

A configuration word has an 8-bit address and 24 bits of data.
It travels through the lane FIFO in the same entry as its word. Data bits 23 to 21 name no setting and are not stored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Fields
   * - 0x00
     - ``CTRL``
     - ``[0]`` correction enable
   * - 0x01
     - ``WIDTH``
     - ``[7:0]`` minimum pulse width W, in fine-delay units
   * - 0x10 + k - 1
     - ``A`` k
     - ``[11:0]`` first-order tail coefficient, signed, k = 1 to D
   * - 0x20 + j
     - ``B`` j
     - ``[11:0]`` second-order tail coefficient, signed, j = 0 to D(D+1)/2 - 1
   * - 0x40 + i
     - ``TABLE`` i
     - ``[20:0]`` table entry i (i = 0 to 63), signed, written into all eight tables

The pairs (k, l) with k <= l take ``B`` indexes in the order (1,1), (1,2) ... (1,D), (2,2) ... (D,D).
Other addresses, and coefficient indexes beyond those of the built depth D, are ignored.
The built depth is ``TAIL_DEPTH`` = 5.

A setting applies from the word in its own FIFO entry onwards, in every stage of the lane.
A table write is applied when correction is disabled for its word, and is otherwise dropped and sets ``stat_table_drop``.
The word that carries a table write takes no value from the tables, since correction is off for it.
A lane reset returns every setting to 0 (correction off, W = 0, coefficients 0).
Table contents are kept through resets, and are unknown after power-up.

Edge correction
---------------

For each word n and position p, ``s[i]`` is symbol i of the word, where ``s[-1]`` to ``s[-8]`` are the previous word's positions 7 to 0 and ``s[8]`` is the next word's position 0.
Before the first word after a reset or restart, the previous word is all symbol 0, and after the last word before a restart the next word is all symbol 0.

Units: a table entry and a coefficient have 7 fractional bits below the fine-delay unit, which is 1/256 of a symbol.

1. Table index: ``{s[p-1], s[p], s[p+1]}``, 6 bits, with ``s[p-1]`` in the upper two.
2. Tail: with ``y_k`` the level of ``s[p-1-k]`` for k = 1 to D,
   ``T = sum of A_k * y_k + sum over k <= l of B_kl * y_k * y_l``, exactly.
3. Sum: ``v = table + T`` when correction is enabled, else ``v = 0``. No width limit applies.
4. Offset: ``o = floor((v + 64) / 128)`` limited to the range -128 to 127.
5. Target edge: ``r[p] = 256p + o``.
6. Clamp: ``e[p] = max(r[p], e[p-1] + W)`` for p = 0 to 7, with ``e[-1] = E - 2048``, where E is the previous word's ``e[7]``, and 0 before the first word after a reset or restart.
7. Code: ``code[p] = e[p] - 256p + 128``, which always lies in 0 to 255.

The lane drives ``{s[p], code[p]}`` at position p.
Each corrected edge then lies at least W units after the one before it, across word boundaries too.

Timing of the lane
------------------

The read side primes and then reads one word in every lane cycle.
An accepted word passes an input register and is written into the FIFO at the next core_clk edge, when the write pointer moves.
The write pointer reaches the read side through a two-stage synchronizer.
While priming, the read side reads its first word at the first lane_clk edge at which the write pointer, as held in the last stage of its synchronizer before that edge, is at least 6 entries ahead of the read pointer.
It then reads one word at every following edge.

Latency: a word read at lane_clk edge t (the edge that loads it into the FIFO output register) drives ``ser_data`` from edge t + 10 to edge t + 11.
This is the same in all four lanes, since they are one hardened block.
``ser_data`` is idle until the first word arrives.

FIFO errors: when a word is accepted with 16 entries in use, as the write side sees them, ``stat_overflow`` is set.
When the running read side finds the FIFO empty, ``stat_underflow`` is set.
Either error restarts both halves, so that the read side primes again and ``ser_data`` is idle until it has.
A restart keeps the lane settings.
``wr_ready`` stays high during a restart, since a restart is not a reset.
Words already read from the FIFO still leave the lane in order.
The words in the FIFO and those offered before the write side takes words again are lost, so a restart always loses at least one offered word.
A configuration word is lost with its word, though its ``LANE_WRITE`` was answered ``OK``.

A restart is a four-phase handshake between the two halves:

* The side that finds the error clears its own pointer and raises its restart request at the same edge. It holds the copy of its pointer that crosses to the other side until it sees the echo, and clears that copy at the edge at which it drops the request.
* On the rising request, the other side clears its pointer and holds it at 0 for 4 cycles. It reads the first side's pointer as 0 from the rising request up to and including the cycle in which it sees the request fall. Its echo comes from the register that is set at the edge that clears its pointer.
* The first side holds its request until it sees the echo. The echo falls once the other side sees the request fall.
* The restart ends when the request and the echo are both low again, as the first side sees them.

Neither side therefore acts on a jump of the other side's pointer before it has seen the request that announces it.
The answering side's jump crosses with its echo, which the first side waits out, and the first side's jump crosses with the falling request and has landed by the cycle after the fall, since the pointer bits and the request land within one edge of each other.

The side that raised the request takes no word until its restart has ended, so the write side writes none of the words offered and the read side does not prime.
A side is therefore never running while its own request or the echo of it is high, and it never raises a second request before its first restart has ended.
The other side takes words again after its 4 cycles.
If it finds an error of its own in the meantime, it raises its own request, and the two restarts run side by side.

With both clocks running, a restart ends at the ninth edge of the first side's clock after the edge E at which it raised its request (for an overflow, the edge that sets ``stat_overflow``):

* After an overflow at core_clk edge E, the first word kept is the one offered at edge E+9. The read side primes on the words written from edge E+10.
* After an underflow at lane_clk edge E, the write side clears its pointer at the third core_clk edge after E and keeps the words offered from the sixth core_clk edge after E. The read side primes by the rule above, at the tenth lane_clk edge after E at the earliest.

In silicon each of the four crossings of the handshake can take one cycle more, so a restart can last up to 13 cycles.

A stopped clock holds the restart until that clock runs again:

* While core_clk is stopped during a restart, the read side stays idle (not running, ``ser_data`` idle) until the restart has ended.
* While lane_clk is stopped during an underflow restart, the write side counts only the words written after its own restart, against a read pointer of 0. It sets ``stat_overflow`` when a word is accepted with 16 of them in the FIFO, and that starts an overflow restart.
  With a word offered in every core cycle and lane_clk stopped just after edge E, the sixteenth word is written at the 22nd core_clk edge after E, and ``stat_overflow`` is set at the 23rd.
  That needs a stop of 13 lane cycles or more (no lane_clk edge from E+1 to E+13). After a shorter stop, the read side ends its restart and primes before the write side sees 16 entries.

The FIFO tolerates a drift of the lane clock's phase of 4 lane cycles either way from its phase at priming without an error.

Resets
------

``core_rst_n`` is synchronized at the top, on both edges, into core_clk.
The top is in reset from the third core_clk edge after ``core_rst_n`` falls to the third after it rises, and over the same span it drives every ``wr_rst_n`` low, each from a register of its own.
Each lane then follows ``wr_rst_n`` as below.
At power-up the top's outputs are unknown until that third edge.
Inside the lane, each reset enters the other domain through a synchronizer on both edges, so every register sees reset assert and release at a clock edge of its own domain:

* the write half is in reset while ``wr_rst_n`` is low or while the lane reset, synchronized into core_clk, is asserted;
* the read half is in reset while ``lane_rst_n`` or ``wr_rst_n``, each synchronized into lane_clk, is asserted.

``wr_ready`` is low from the first core_clk edge after ``wr_rst_n`` falls, and from the third after ``lane_rst_n`` falls.
It rises only once the write half is out of reset and the read half's release has been seen in core_clk through a synchronizer, so no word is accepted while either half is in reset.
A reset of one domain alone resets both halves of the lane.
A word that the write side accepted shortly before a reset is lost, and the top's lane_reset_seen bit tells the host of every such reset.

The minimum reset length is 8 cycles of each clock that the reset reaches (7.1 ns at 1.125 GHz, 8 ns at 1.0 GHz), for ``core_rst_n`` and each ``lane_rst_n``.
It covers a two-stage synchronizer in each domain that a reset crosses (3 cycles with the sampling edge), the register that carries ``wr_rst_n``, and the FIFO restart, with a cycle to spare.

After a reset of lane N ends:

* ``wr_ready`` rises within 8 core cycles, and a word offered in the first cycle in which it is high is accepted;
* ``ser_data`` is idle from the third lane_clk edge after ``lane_rst_n`` falls, and from the third lane_clk edge after the first core_clk edge that follows a fall of ``wr_rst_n`` (the lane's register on ``wr_rst_n`` and two synchronizer stages).
  It carries the lane's words up to that edge and stays idle until the lane has primed again. In silicon a synchronizer can take one edge more;
* ``stat_*`` read 0 from the tenth core_clk edge after the reset input falls until a later error.

After ``core_rst_n`` rises, ``cfg_in_ready`` rises within 8 core cycles, and the first request word offered while it is high is taken.

Scan
----

In scan mode (``scan_mode`` = 1) a clock mux at each clock root selects ``scan_clk``, and each reset synchronizer passes its reset input straight through, so that every register is clocked and reset from the pins.
``scan_en`` = 1 shifts the chains.
Each lane has 8 chains from ``scan_in[k]`` to ``scan_out[k]`` on its north edge.
Top chain k runs from ``scan_in[k]`` through chain k of lanes 0 to 3 in turn, then through the top's own segment, to ``scan_out[k]``.
