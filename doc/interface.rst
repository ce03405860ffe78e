Perham-NPE slice interface
==========================

The slice ``npe_slice`` turns ASCII numeric fields into IEEE 754 binary64 values, rounded to nearest even with
subnormals. Text arrives on an AXI4-Stream from the field splitter, results leave on an AXI4-Stream to the column writer,
and software loads the power table, reads counters and drains the exception queue over an 8-bit register ring.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 0.85 GHz (1176 ps)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``in_tdata``
     - in
     - 256
     - core_clk
     - text bytes, byte k in bits 8k+7..8k, byte 0 first
   * - ``in_tkeep``
     - in
     - 32
     - core_clk
     - byte k belongs to the field
   * - ``in_tuser``
     - in
     - 18
     - core_clk
     - bit 0 last beat of a field, bits 16..1 tag (on the last beat), bit 17 first beat of a field
   * - ``in_tvalid``, ``in_tready``
     - in, out
     - 1 each
     - core_clk
     - handshake; ``in_tready`` is a flop gated low by the core reset
   * - ``out_tdata``
     - out
     - 64
     - core_clk
     - binary64 result
   * - ``out_tuser``
     - out
     - 18
     - core_clk
     - bits 15..0 tag, bits 17..16 status
   * - ``out_tvalid``, ``out_tready``
     - out, in
     - 1 each
     - core_clk
     - handshake
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 100 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``ring_in_data``, ``ring_in_valid``
     - in
     - 8, 1
     - ring_clk
     - ring from the previous slice
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - 8, 1
     - ring_clk
     - ring to the next slice
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also holds every clock gate open
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - see scan
     - chains 0 to 6 on ``core_clk``, chain 7 on ``ring_clk``

Input stream
------------

A beat is accepted at a rising edge of ``core_clk`` when ``in_tvalid`` and ``in_tready`` are both high. A beat belongs
to exactly one field, so every field starts on a new beat. The first beat of a field has ``in_tuser[17]`` set and the
last has ``in_tuser[0]`` set (a one-beat field has both). The field's text is the kept bytes of its beats, in order.
Bytes with ``in_tkeep`` clear are not part of the text and may sit anywhere in a beat. The tag is taken from the last
beat. A beat with no kept byte and neither bit 0 nor bit 17 set is ignored.

A beat with bit 17 set always starts a new field. If a field was still open (its last beat never came), the open part
is dropped without a result, since it had no tag yet. A beat without bit 17 while no field is open belongs to a field
whose start the slice did not see, which happens only after a core reset. Such a field gets status 3 at its last beat.

``in_tready`` is low in these cases:

* while the core is in reset, and afterwards until software sets the enable bit over the ring;
* while the enable bit is clear;
* when the output queue could not take a result for every field already accepted;
* at the eighth edge after the last beat of a predicted exact binary fraction (see throughput below);
* at the edge after a slot becomes owed to an unpredicted second pass or a table write from the ring, and at every
  later edge while a slot is still owed (see throughput below).

Field text and results
----------------------

The accepted text is an optional ``+`` or ``-``, a mantissa of digits with at most one ``.`` and at least one digit,
and optionally an exponent: ``e`` or ``E``, an optional sign and at least one digit. Any other text is malformed,
including the empty field, spaces, NUL bytes and a lone point. Leading zeros are allowed everywhere. Examples of good
text: ``5``, ``-5.``, ``.5``, ``+0012.50e-003``, ``1E308``.

The significant digits are the mantissa's digits without their leading zeros (trailing zeros count). Let w be these
digits as an integer, F the number of mantissa digits after the point, E the exponent (0 when absent), and q = E - F, so
that the value is w times 10 to the power q. The exponent's significant digits are its digits without leading zeros.
Each field gets one result, decided in this order:

.. list-table::
   :header-rows: 1

   * - Case
     - Status
     - Data
   * - more than ``SLOT_CHARS`` characters (24 in this build), or its first beat was not seen
     - 3
     - 0
   * - malformed
     - 2
     - 0
   * - no significant digit (the value is zero)
     - 0
     - signed zero
   * - more than 19 significant digits (reason 1), or more than 3 significant exponent digits (reason 2) (reason 1 when
       both hold)
     - 1, or 3 with no queue room
     - 0
   * - q below -342
     - 0
     - signed zero
   * - q above 308
     - 0
     - signed infinity
   * - otherwise, fast path
     - 0, or 1 with reason 3 or 4, or 3 with no queue room
     - correctly rounded binary64

Status codes are 0 for a valid result, 1 for an escalated field that has exactly one entry in the exception queue, 2 for
malformed text and 3 for a field that was not finished and not recorded. Software re-parses a status 3 field from its
own copy, found by tag. A result other than status 0 carries a data word of zero.

The fast path computes the correctly rounded value for every field it finishes. A field escalates from the fast path
with reason 3 when its product is still ambiguous after the second pass, which the reference model has never seen
happen, and with reason 4 when the issue rule below refuses its second pass. A field escalates only if an exception
queue entry and a place in the 4-place write buffer can be reserved when the decision is made; the place that the
buffer writes to the queue in that cycle counts as free. Otherwise it gets
status 3. The buffer writes one entry per cycle into the queue, so escalations at up to one per cycle always find a
place while the queue has room.

Output stream and latency
-------------------------

A result is transferred at a rising edge when ``out_tvalid`` and ``out_tready`` are both high. ``out_tdata`` holds the
binary64 value and ``out_tuser`` holds the tag and status. Results leave in the order their fields finish, which is not
always arrival order, because a field that takes a second pass finishes four cycles later. The writer reorders them by
tag.

With ``out_tready`` high, a field's result is on ``out_tvalid`` at most 20 core cycles after the edge that accepted its
last beat, unless results held back by an earlier stall still wait in the output queue at that edge: 12 cycles for a field with one pass, 16 with a second pass, plus the cycles it waited for the multiplier.
When ``out_tready`` is low the results wait in a 24-entry output queue, and ``in_tready`` falls before that queue could
overflow. No result is ever dropped.

Throughput
----------

The slice accepts one last beat per cycle. A field whose first product is ambiguous takes the multiplier a second
time, and the input repays that slot with one cycle in which no last beat is accepted.

Exact binary fractions (such as ``2.5``, ``0.75`` and ``0.03125``) are the common ambiguous case. The slice predicts
them when they have 1 to 17 significant digits, q is from -27 to -1, and w is a multiple of 5 to the power -q. For each
predicted field ``in_tready`` is low at the eighth edge after its last beat, so that edge accepts no beat. A zero is
never predicted, because its product is not ambiguous. A field that is malformed, longer than ``SLOT_CHARS`` or without
its first beat is never predicted.

Other second passes, and table writes from the ring, each owe one slot, from the edge that grants the pass or takes
the write. An owed slot is repaid by the next later edge at which no last beat is accepted, for whatever reason other
than a prediction. While a slot is still owed, ``in_tready`` is low at the next edge, so each such slot costs one edge
without a last beat (for example, a pass granted at edge 10 after a field's last beat keeps edge 11 free).

Fields wait in an issue queue in front of the multiplier when a second pass takes the slot. The second pass of a field
is granted only if that field itself waited at most 4 cycles and no waiting field has already waited 8 cycles.
Otherwise the field escalates with reason 4, and counter 6 counts it whether or not a queue entry was free. This rule
keeps every result within 20 cycles. A column of predicted exact binary fractions (up to 17 significant digits), or a
mix of them with other fields, at any load causes no such escalation. Unpredicted second passes (18 and 19 digits,
values near a halfway point) in bursts can.

Exception queue entries
-----------------------

The exception queue holds 64 entries of 256 bits in write order. Software reads the oldest entry over the ring and
removes it with a separate command, so a ring reset during a read loses nothing. Every entry starts with the same
fields.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 255..253
     - reason: 1 too many significant digits, 2 too many exponent digits, 3 ambiguous after the second pass, 4 deadline
   * - 252
     - sign
   * - 251..236
     - tag

A digit entry (reasons 1 and 2) holds the text in 4-bit character codes. Character i of the field is in bits 4i+3..4i,
coded ``0`` to ``9`` as 0 to 9, ``.`` as 0xA, ``e`` and ``E`` as 0xB, ``+`` as 0xC and ``-`` as 0xD, with 0xF past the
end of the text. Bits 235..230 hold the text length. Bits from 4 times ``SLOT_CHARS`` up to 229 are zero.

A value entry (reasons 3 and 4) holds w, not normalized, in bits 63..0 and q as an 11-bit two's complement number in
bits 74..64. Its other bits are zero.

Register ring
-------------

The ring is an 8-bit daisy chain on ``ring_clk`` with one register stage in each slice. A frame is a run of bytes with
``ring_in_valid`` high, one byte per cycle, and it ends when ``ring_in_valid`` falls. Frames are separated by at least
one cycle with valid low. The first byte is the hop count.

.. list-table::
   :header-rows: 1

   * - Byte 0
     - Meaning
     - What the slice does
   * - 0x00
     - the frame is for this slice
     - takes it, forwards nothing
   * - 0x01 to 0xFE
     - for a later slice
     - forwards every byte one cycle later, with byte 0 decremented by one
   * - 0xFF
     - a response
     - forwards every byte unchanged

Byte 1 of a command frame is the command. Values of more than one byte are sent most significant byte first.

.. list-table::
   :header-rows: 1

   * - Command
     - Name
     - Bytes after the command
     - Length
     - Action
   * - 0x01
     - write table entry
     - index (2 bytes, 0 to 650, q + 342), entry (16 bytes)
     - 20
     - writes the entry
   * - 0x02
     - read counter
     - counter number (1 byte)
     - 3
     - returns the 32-bit counter
   * - 0x03
     - read queue head
     - none
     - 2
     - returns the oldest entry without removing it
   * - 0x04
     - remove queue head
     - none
     - 2
     - removes the oldest entry
   * - 0x05
     - set enable
     - value (1 byte, bit 0)
     - 3
     - sets or clears the enable bit

Every command frame for the slice is answered with one response frame: 0xFF, the command byte, a status byte and the
payload. The response starts once the core has acted and is followed by at least one idle cycle.

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
     - Payload
   * - 0x00
     - done
     - read counter 4 bytes, read queue head 32 bytes (entry bits 255..248 first), others none
   * - 0x01
     - the queue is empty (read or remove)
     - none
   * - 0x02
     - rejected: unknown command, wrong frame length, index over 650 or unknown counter number; nothing is done
     - none

Only one command may be outstanding on the whole ring. The controller sends the next command only after the response
to the previous one has come back. Bytes that reach a slice while it sends a response or in the idle cycle after it,
and a frame for a slice whose previous command is still in progress, are dropped without a response. A frame of one
byte (the hop count alone) is answered with 0xFF, 0x00, 0x02. A response waits until a frame being forwarded has
passed. Because responses start with 0xFF, no later
slice takes a response for a command.

The table entry for q is the 128 leading bits of 5 to the power q: truncated for q of 0 and above, and rounded up
(floor plus one) for q below 0. Bits 127..64 are the high half. Fields that read an entry before a write see the old
value and later fields see the new one. The table keeps its contents through a core reset but is undefined at power-up,
so software loads it before it sets the enable bit.

.. list-table::
   :header-rows: 1

   * - Counter
     - Counts
   * - 0
     - fields accepted (last beats)
   * - 1 to 4
     - results with status 0, 1, 2 and 3, counted as each result enters the output queue
   * - 5
     - second passes issued
   * - 6
     - deadline escalations (reason 4)
   * - 7
     - exception queue entries written
   * - 8
     - exception queue occupancy now
   * - 9
     - table entries written

Counters are 32 bits wide, wrap, and are cleared by a core reset.

Resets
------

Both reset pins are asynchronous inputs that are synchronized in their own domain, so each takes effect two cycles of
its clock after it falls and ends two cycles after it rises. Every internal reset is synchronous.

A core reset alone flushes the pipeline, the issue queue, the output queue and the exception queue, clears the counters
and the enable bit, and keeps the table. Fields in flight are lost without results, including any accepted in the two
cycles before the reset took effect. ``in_tready`` and ``out_tvalid`` are low during the reset, and ``in_tready`` stays
low until the enable bit is set. The first field accepted afterwards is handled normally if its first beat has bit 17
set, and gets status 3 otherwise. A ring request that is still raised is served as a new one, 63 core cycles after the
reset ends. The wait lets the node finish copying a response whose acknowledge the reset cut short, so a response is
never a mix of old and new data.

A ring reset alone flushes the ring node and leaves the core running. A command that the core had already copied is
completed, including a table write, but its response is not sent. After the reset the node ignores bytes until
``ring_in_valid`` has been low for one cycle (a low cycle at the last edge of the reset counts, so a frame may start in
the first ring cycle after the reset ends), so a byte in the middle of a passing frame is never taken as a hop count.
``ring_out_valid`` falls at the third ring edge after the pin falls (a byte taken at the second edge is still sent)
and stays low during the reset. The first frame that starts after ``ring_in_valid`` has been low is handled
normally.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - multiplier slot
     - a second pass and a new or waiting field
     - the granted second pass wins, the other field waits in the issue queue; the oldest waiting field goes first
   * - table bank
     - a ring table write and a field's lookup
     - the lookup wins; the write waits for a cycle with no lookup and asks for one by lowering ``in_tready`` once
   * - exception queue reservation
     - an escalation at EXT (text) and one at PACK (value) in the same cycle
     - the older field at PACK is served first; each is granted while an entry and a write-buffer place remain
   * - exception queue port
     - the write buffer and a ring read or remove
     - the write buffer first; the ring command waits
   * - full exception queue
     - any escalation
     - status 3 and no entry
   * - output queue
     - results while ``out_tready`` is low
     - results wait; ``in_tready`` falls before the queue could overflow

Scan
----

In the shift mode both clocks run at 100 MHz with ``scan_en`` high and both resets inactive. ``scan_en`` also holds
every clock gate open. Chains 0 to 6 are on ``core_clk`` and chain 7 on ``ring_clk``. The flops are the kit's scan
flops, whose only output is inverted, so each chain inverts the pattern once per flop.
