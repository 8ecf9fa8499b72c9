Bosten-MF interface specification
=================================

Bosten-MF takes a byte stream of up to four bytes a cycle, looks up each 4-byte window in a 2,048-bucket
hash table, inserts it, and returns for every byte a record of up to two candidate match distances. Records
leave through a 128-row candidate buffer under a (64,57) SEC-DED code. This note gives everything that can
be seen at the ports of ``bosten_mf`` and in its registers, exactly enough to predict every record of the
candidate stream from the input stream, the feedback stream and the register accesses. The plan (the
Bosten-MF plan) gives the structure behind it.

All times are counted in rising edges of ``clk`` unless a ring edge (``ring_clk``) is named. Either clock
may run slower than its nominal frequency, and nothing that the ring does depends on the ratio of the two
clocks. "Edge n" of a
transfer is the edge at which both valid and ready are high.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 28 8 10 54

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - in, out
     - clk
     - input stream handshake
   * - ``s_axis_tdata[31:0]``
     - in
     - clk
     - four bytes, byte j in bits ``[8j+7:8j]``
   * - ``s_axis_tkeep[3:0]``
     - in
     - clk
     - byte j is present when bit j is set
   * - ``s_axis_tlast``
     - in
     - clk
     - last beat of a frame
   * - ``m_axis_tvalid``, ``m_axis_tready``
     - out, in
     - clk
     - candidate stream handshake
   * - ``m_axis_tdata[127:0]``
     - out
     - clk
     - two codewords, lanes 0 and 1 in ``[63:0]``, lanes 2 and 3 in ``[127:64]``
   * - ``fb_valid``, ``fb_ready``
     - in, out
     - clk
     - feedback handshake
   * - ``fb_data[31:0]``
     - in
     - clk
     - feedback word
   * - ``ring_clk``
     - in
     -
     - control ring clock, 250 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - async
     - ring reset, active low
   * - ``ring_in_valid``, ``ring_in_data[15:0]``
     - in
     - ring_clk
     - ring words from the host
   * - ``ring_out_valid``, ``ring_out_data[15:0]``
     - out
     - ring_clk
     - ring words to the host
   * - ``scan_en``, ``test_mode``
     - in
     - static
     - both low in functional mode
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - in, out
     - clk or ring_clk
     - scan chains, used only in test mode

Input stream
------------

A beat is accepted at each edge with ``s_axis_tvalid`` and ``s_axis_tready`` high. ``s_axis_tkeep`` is
contiguous from byte 0. It is ``4'b1111`` on every beat but a last one, where it may also be ``4'b0111``,
``4'b0011``, ``4'b0001`` or ``4'b0000``. Other values are not allowed.

Positions
~~~~~~~~~

- A 16-bit position counter counts accepted bytes (present bytes only) and wraps. A core reset sets it to
  zero.
- Byte j of a beat has position ``base + j``, where ``base`` is the counter before the beat.
- A frame starts with the first beat after a core reset or after a beat with ``s_axis_tlast``. The frame
  offset of a byte is the number of present bytes of its frame ahead of it. It is a true count, not a
  16-bit value.

Windows and lookups
~~~~~~~~~~~~~~~~~~~

- The window of the byte at position p is the four bytes of the same frame at p-3 to p, as the 32-bit
  value ``W = b[p-3] | b[p-2] << 8 | b[p-1] << 16 | b[p] << 24``.
- A byte makes a lookup when it is present and its frame offset is 3 or more. The first three bytes of a
  frame and absent bytes make no lookup and no insert.
- Hash: ``h = (W * 32'h9E37_79B1) mod 2**32``. The bucket is ``h[31:21]`` and the tag is ``h[20:9]``.
- The bucket selects partition ``bucket[10:9]``, sub-bank ``bucket[8:7]`` and row ``bucket[6:0]``. The
  16 sub-banks are numbered ``g = 4 * partition + sub-bank``.

Slots
-----

Each sub-bank does one read-modify-write of one row per cycle, called a slot. Slots are numbered by the
edge that feeds them. Slot 0 is the first edge after a core reset at which ``s_axis_tready`` is high, and
slot n is the n-th edge after it, whether a beat is accepted there or not. A beat accepted at edge n uses
slot n of every sub-bank that it addresses.

In each slot a sub-bank does exactly one of these, in this order of priority:

#. a lookup, when a lane of the slot's beat won the sub-bank,
#. a scrub, when the slot is reserved for the sub-bank,
#. a feedback update, when an update is waiting and eligible,
#. nothing.

Slot n is reserved for sub-bank g when ``n mod 64 = 4 * g``. Every sub-bank therefore has one reserved
slot in 64, and no two sub-banks share one.

Collisions
~~~~~~~~~~

In one slot, the lanes that make a lookup are taken in lane order. The lowest lane that addresses a
sub-bank wins it. A higher lane that addresses the same sub-bank, and every lane that addresses a sub-bank
whose slot is reserved, becomes a literal: it makes no lookup and no insert, and its record is zero.

Hash table
----------

Each bucket holds ``WAYS`` ways (4 in this build). A way is 32 bits: ``position[15:0]``, ``tag[11:0]``, a
valid bit and ``count[2:0]``. Ways are kept in insertion order, way 0 the newest. After a core reset every
way of every bucket is zero (invalid).

Liveness
~~~~~~~~

Every slot has a reference position P and a limit L:

- For a lookup, P is the byte's position and L is the smaller of 16,383 and the byte's frame offset.
- For a scrub or a feedback update, P is the stream position of the slot (the position counter after edge
  n, that is the position that the next accepted byte will get) and L is 16,383.

The distance of a way is ``d = (P - position) mod 2**16``. A way is live when it is valid and
``1 <= d <= L``, otherwise dead. Ways of an earlier frame are dead to every lookup of the current frame.

Lookup result
~~~~~~~~~~~~~

The result is taken from the row as it stands before the slot's own insert. The candidates are the live
ways whose tag equals the byte's tag. They are ranked by count, highest first, and equal counts by way
index, lowest (newest) first. ``dist0`` is the distance of the first candidate and ``dist1`` that of the
second. Each is 14 bits, and 0 where there is no such candidate.

Insert
~~~~~~

Every lookup then inserts its own window as a new way ``{position = P, tag, valid = 1, count = 0}``.

- The victim is the dead way with the lowest index. If every way is live, it is the way with the lowest
  count, and among equal counts the one with the highest index (the oldest).
- The new way goes into way 0, ways 0 to victim-1 move down by one, and the victim is lost. Ways after the
  victim keep their place.

Scrub
~~~~~

Each sub-bank keeps a scrub row, zero after a core reset. In each of its reserved slots it sets to zero
every way of that row that is valid and has ``d > 16,447`` (16,383 plus a margin of 64, with P the stream
position), and then advances the scrub row by one, modulo 128. A row is therefore checked every 8,192
slots, so no stored position can alias. Lookups never depend on the scrub for their own results, since a
scrubbed way is already dead to them.

Feedback
--------

``fb_ready`` is high whenever the block is out of reset and initialized (see Resets). It does not depend
on the load: every word offered is accepted.

.. list-table:: Feedback word
   :header-rows: 1

   * - bits
     - field
   * - ``[31:30]``
     - reserved, ignored
   * - ``[29:27]``
     - count
   * - ``[26:11]``
     - position
   * - ``[10:0]``
     - bucket

A word accepted at edge f goes to the sub-bank of its bucket, which keeps a queue of two words. In slot
order, each slot first takes its action, and then the word accepted at edge n+2 (if any) joins the queue,
so a word accepted at edge f is eligible from slot f-1 on. The edges before slot 0 are free slots with no
beat and no reservation, so a word accepted at edge 0 is served in slot -1. A word that finds two words waiting is dropped
and counted in ``FB_DROPPED``. The queue is served in order, one word in each slot that has no lookup and
is not reserved.

An update matches the live way of its row whose position equals the word's position (with P the stream
position of its slot and L = 16,383). If several match, the lowest index is taken. If none matches,
nothing changes and the word is counted in ``FB_UNMATCHED``. An update never moves or inserts a way.

The count that an update leaves in the matching way depends on the release.

.. list-table:: Count after an update
   :header-rows: 1

   * - release
     - count of the matching way
   * - 1.0 and 1.1
     - the word's count
   * - 1.2
     - the larger of the stored count and the word's count

From release 1.2 on, a shorter match reported after a longer one therefore leaves the row unchanged. The
stored count is the one that the row holds after every earlier slot, as for any two slots on one row
(section Cases on one resource). A word whose count is not larger still counts as matched, so it is not
counted in ``FB_UNMATCHED``, and ``FB_DROPPED`` is unchanged. Ports, registers, the order of slots, the
ranking, the victim choice and the scrub are the same in all releases.

Records and the candidate buffer
--------------------------------

Every accepted beat gives one row of four 28-bit records, in beat order, on ``m_axis``.

- The record of a lane is ``{dist1, dist0}`` when the lane made a lookup, and zero otherwise (absent byte,
  first three bytes of a frame, literal).
- Each half of the row is a (64,57) SEC-DED codeword of the 57 data bits ``{last, record of lane 2k+1,
  record of lane 2k}``, where ``last`` is the beat's ``s_axis_tlast``. ``m_axis_tdata[63:0]`` carries
  k = 0 and ``m_axis_tdata[127:64]`` carries k = 1.

Codeword
~~~~~~~~

The code is the Hamming code of the reference ``hamming_enc`` entity (generic ``data_width`` = 57, 63-bit
codeword) plus an overall parity bit. In a codeword ``c[63:0]``:

- ``c[63 - k]`` holds Hamming position k, for k = 1 to 63. Position 1 is ``c[62]`` and position 63 is
  ``c[0]``, as the reference entity lays out its codeword vector.
- The data bits fill the positions that are not powers of two, in ascending order, starting with the most
  significant data bit: ``d[56]`` goes to position 3, ``d[55]`` to position 5, and ``d[0]`` to position 63.
- The check bit at position ``2**m`` is the XOR of the data bits at the positions k whose bit m is set.
- ``c[63]`` is the XOR of ``c[62:0]``.

On its way out the block decodes each codeword. The syndrome s is the XOR of the position numbers k of
the set bits among positions 1 to 63, and the parity e is the XOR of all 64 bits.

.. list-table::
   :header-rows: 1

   * - s
     - e
     - outcome
   * - 0
     - 0
     - no error, passed as it is
   * - any
     - 1
     - single error, corrected (position s, or ``c[63]`` when s = 0), counted in ``CORRECTED``
   * - not 0
     - 0
     - double error, passed unchanged, counted in ``UNCORRECTABLE``

``m_axis_tdata`` carries the corrected codewords, so the consumer keeps the protection.

Flow control and latency
~~~~~~~~~~~~~~~~~~~~~~~~

- ``m_axis`` follows AXI4-Stream: ``m_axis_tdata`` is held while ``m_axis_tvalid`` is high and
  ``m_axis_tready`` low.
- The buffer holds 128 rows. ``s_axis_tready`` falls before a further beat could overflow it, counting
  the rows stored, the beats in flight and the two output registers. With
  ``m_axis_tready`` held high, ``s_axis_tready`` stays high once it has risen after reset, and the block
  takes four bytes every cycle that a beat is offered. From an empty block with ``m_axis_tready`` held
  low, at least 128 beats are accepted before ``s_axis_tready`` falls.
- A beat accepted at edge a appears on ``m_axis`` from edge a+14 when every earlier row has left by edge
  a+14: ``m_axis_tvalid`` is high for its row from edge a+14, and with ``m_axis_tready`` high at edge a+15
  the handshake is at edge a+15. That latency is the same for every lane, sub-bank and partition.

Control ring
------------

The ring carries 16-bit words with a valid bit and no backpressure, from ``ring_in`` through five nodes to
``ring_out``: the top node (id 0), then the nodes of ``u_part0``, ``u_part2``, ``u_part3`` and ``u_part1``
(id 1 + partition). Each node passes a word on three ring edges after it arrives, so a word that no node
takes leaves ``ring_out`` 16 ring edges after it entered (one more register at the top's output).

Frames
~~~~~~

A frame is two words in consecutive ring cycles: a header, then a data word.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - command frame
     - response frame
   * - header
     - ``[15]``
     - 0
     - 1
   * -
     - ``[14]``
     - 1 for a write, 0 for a read
     - the command's bit 14
   * -
     - ``[13:11]``
     - node id
     - the responding node's id
   * -
     - ``[10:0]``
     - register address
     - ``[1:0]`` status: 0 done, 1 error, 2 busy. ``[10:2]`` zero.
   * - data
     - ``[15:0]``
     - write data, zero for a read
     - read data, zero otherwise

Node operation
~~~~~~~~~~~~~~

- A node takes a command frame with its own id off the ring. Its two words leave the node as idle words.
- An idle node starts the access. The access crosses to the core clock by a four-phase request and
  acknowledge, performs the read or write once, and returns its status and read data.
- A command that finds the node busy (an access still held, or its response not yet sent) is not
  performed and is answered busy. A node keeps one busy answer. A further command that arrives while a
  busy answer is waiting is discarded without an answer.
- A node inserts a response frame only into two consecutive idle words that do not directly follow a
  header word, replacing exactly those. A response never overwrites a passing word, and two nodes'
  responses never interleave. The response of the held access leaves before a busy answer.
- Frames for other nodes and response frames pass unchanged. A command header of the node's own id
  without a data word right behind it is discarded without an answer. Any other header without a data
  word passes unchanged.
- The host keeps at most one command outstanding at each node and leaves idle words for the responses.
  Responses of different nodes may arrive in any order.

Registers
~~~~~~~~~

Registers are 16 bits, in the core clock domain. Bits that a register's row does not list read 0, and writing
them has no effect. A write to an address that is not listed, or to a read-only register (RO), has no effect
and answers error. A write to a counter clears it and answers done. A read of an address that is not listed
answers error with data 0. Counters saturate at ``16'hFFFF``. A write of any value to a counter clears it, and
events in the cycle of the clear are not counted.

.. list-table:: Every node
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - function
   * - ``0x000``
     - ``IDENT``
     - RO
     - ``16'h4D46``
     - block identity
   * - ``0x001``
     - ``STATUS``
     - RO
     -
     - bit 0: initialized (top: all four partitions). Bits ``[6:4]``: WAYS (partition nodes, 0 at the top). Bits ``[10:8]``: node id.
   * - ``0x002``
     - ``SCRATCH``
     - RW
     - 0
     - no function, for ring tests

.. list-table:: Partition nodes (id 1 to 4), counts over the partition's four sub-banks
   :header-rows: 1

   * - address
     - name
     - access
     - function
   * - ``0x010``
     - ``FB_DROPPED``
     - RO, write clears
     - feedback words dropped because the queue was full
   * - ``0x011``
     - ``FB_UNMATCHED``
     - RO, write clears
     - feedback words that matched no live way

.. list-table:: Top node (id 0)
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - function
   * - ``0x010``
     - ``CORRECTED``
     - RO, write clears
     - 0
     - codewords with a single error, corrected
   * - ``0x011``
     - ``UNCORRECTABLE``
     - RO, write clears
     - 0
     - codewords with a double error
   * - ``0x020`` to ``0x023``
     - ``INJ_MASK0`` to ``INJ_MASK3``
     - RW
     - 0
     - error-injection mask, bits ``[16i+15:16i]`` in ``INJ_MASKi``
   * - ``0x024``
     - ``INJ_CTRL``
     - RW
     - 0
     - bit 0 arm, bit 1 codeword select (0 lanes 0 and 1, 1 lanes 2 and 3)

Error injection: while ``INJ_CTRL`` bit 0 is set, the next row written into the candidate buffer has the
mask XORed into its selected codeword, and that write clears the arm bit. The mask is written first, in
four accesses, and the arm bit last, so a row can never see a partial mask. Counters count codewords, so a
row can add two.

Resets
------

Both resets are asynchronous at the ports and active low. Each level synchronizes each reset on assertion
and on release. At the synchronized assertion the handshake outputs (``s_axis_tready``, ``fb_ready``,
``m_axis_tvalid`` for the core, ``ring_out_valid`` for the ring) fall, at the latest at the fourth edge of
their clock after the reset input falls, and the logic behind them is reset two cycles later. On release the logic leaves reset first. No port therefore completes a transfer while the
logic behind it is in reset, and a transfer at an edge where the port still shows ready or valid is
completed normally.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - first access after it
   * - ``rst_n``
     - 16 cycles of ``clk``, with ``clk`` running
     - a beat or feedback word at the first edge with ``s_axis_tready`` or ``fb_ready`` high, a register
       command that its node takes from the 8th edge of ``clk`` after ``rst_n`` rises
   * - ``ring_rst_n``
     - 8 cycles of ``ring_clk`` and 4 cycles of ``clk``, with both clocks running
     - the host may send its first word at the 8th ring edge after ``ring_rst_n`` rises
   * - both
     - 16 cycles of ``clk`` and 8 cycles of ``ring_clk`` each, with both clocks running (required at
       power-up)
     - as above

Core reset alone
~~~~~~~~~~~~~~~~

- Beats, feedback words and rows in flight are lost. Rows already delivered on ``m_axis`` stay delivered.
- The position counter, the frame state, the slot numbering, the scrub rows and the feedback queues
  restart. Every register of every node returns to its reset value (``SCRATCH``, the injection registers
  and the counters).
- Each sub-bank then writes every row of the hash table to zero, which takes 128 cycles, and reports it.
  ``s_axis_tready`` and ``fb_ready`` rise together once all four partitions have reported. Register
  accesses work normally during the clear, from the 8th cycle of ``clk`` after ``rst_n`` rises.
- The ring keeps running. A ring access whose crossing meets the core reset completes with status error
  and is not performed, unless it was performed before the reset, in which case it completes done. Either
  way it never hangs. Commands that a node takes off the ring from the 4th edge of ``clk`` after
  ``rst_n`` falls until ``rst_n`` rises are answered error and not performed, and one taken in the 8
  cycles of ``clk`` after it rises is either answered error and not performed or performed and answered
  done.

Ring reset alone
~~~~~~~~~~~~~~~~

- Every node discards the words that arrive while it is in reset, and drives idle words. Frames in flight
  and waiting responses are lost.
- An access already handed to the core side completes there (a write may take effect) but is not
  answered. It is performed once or not at all, and never after the host's next command to that node.
  The host resends after the ring reset.
- ``clk`` keeps running through a ring reset, so the core side can finish the abandoned access.
- Core registers, counters and the hash table are unchanged. The stream continues.

Cases on one resource
---------------------

.. list-table::
   :header-rows: 1

   * - meeting
     - outcome
   * - two lanes of one beat on one sub-bank
     - the lowest lane wins, the others are literals
   * - a lane on a reserved sub-bank
     - literal, the scrub takes the slot
   * - consecutive slots on one row
     - applied in slot order, each slot sees the effect of every earlier one
   * - feedback and a lookup on one row
     - applied in slot order, the lookup has the slot if both could take it
   * - feedback on a sub-bank that is hit in every slot
     - waits, two words at most, the third is dropped and counted. The scrub keeps its reserved slot.
   * - a full candidate buffer
     - ``s_axis_tready`` low, nothing is lost
   * - a command to a busy node
     - answered busy, not performed
   * - responses of two nodes
     - each whole, in any order
   * - a counter event and a clearing write in one cycle
     - the clear wins
   * - arming injection while a row is written
     - the row written at the edge of the arming write is not corrupted, the next one is

Test mode
---------

``scan_en`` and ``test_mode`` are low in functional use. ``test_mode`` changes only while both resets are
asserted. With ``test_mode`` high, the reset synchronizers
are bypassed and the resets act directly. Each partition has four scan chains and the top four of its own:
``scan_in[3:0]`` and ``scan_out[3:0]`` are the top's, and ``scan_in[4k+7:4k+4]`` and
``scan_out[4k+7:4k+4]`` those of ``u_part<k>``. A chain holds flops of one clock only.
