Perham-NPE slice specification
==============================

Perham-NPE is the number parser of a data-center analytics ingest accelerator. Each slice takes ASCII numeric fields
from the field splitter, converts each to an IEEE 754 binary64 value rounded to nearest even with subnormals, and hands
the result to the column writer. The chip carries eight identical slices, each a flat ASAP7 macro ``npe_slice`` with a
core clock of 0.85 GHz, about 65,000 cells and four SRAMs. What the ports show is specified in the interface document
(Perham-NPE slice interface).

Method
------

We use the Eisel-Lemire method. A field with at most 19 significant digits is an integer w below 2^64 times 10^q. We
normalize w to wn (leading zeros lz), look up the 128 leading bits of 5^q in a table of 651 entries (q from -342 to
308), and multiply wn by the high half. The top 55 bits of the 128-bit product give the mantissa and the rounding bit.
When the nine bits below them are all ones, the product might sit just below a rounding boundary and we cannot tell
which side it falls on. We then multiply wn by the low half as well and add the top of that product into the low word
of the first. This second pass settles every case that the table can settle. The table entries are truncated for q of
0 and above and rounded up (floor plus one) for q below 0, and a halfway test for q from -4 to 23 detects exact ties,
which the method needs to round them to even.

A second pass is skipped when the entry's low half is zero (q from 0 to 27), since it cannot change the product.
Fields the fast path cannot finish go to the exception queue, and software finishes them.

An exact binary fraction such as 2.5 or 0.75 is always ambiguous on its first pass. Its value has few bits, and the
rounded-up entry puts the product just under an exact boundary, so the nine bits read as all ones. Columns of such
fractions are common in real data, so the slice predicts them early (see flow control).

Pipeline
--------

Edge n is counted from the clock edge that accepts a field's last beat (n = 0).

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Unit
     - Work
   * - 0
     - IN
     - input stage
     - port flops under the north pins, with the prefix counts of ``in_tkeep`` computed ahead of them
   * - 1
     - ALN
     - field aligner
     - compacts kept bytes into the ``SLOT_CHARS`` slot at the current fill, marks over-length and lost-start fields
   * - 2
     - LOC
     - locator
     - classifies characters, prefix scans for sign, digits, point, exponent and malformed text
   * - 3
     - EXT
     - digit extractor
     - up to 19 significant digits in BCD, exponent digits, counts, q and the table index; text escalations
   * - 4, 5
     - RED
     - digit reducer
     - BCD to binary by a carry-save compressor tree, then a prefix adder; table address at edge 4, entry at edge 5
   * - 6
     - NRM
     - scaler
     - leading-zero count and shift; issue register or issue queue; divisibility test for the exact-fraction prediction
   * - 7 to 9
     - MUL
     - scaler
     - 64 x 64 radix-4 Booth multiplier in three stages, with a sideband
   * - 10
     - RND
     - scaler
     - ambiguity check, second-pass grant and correction
   * - 11
     - PACK
     - round stage
     - subnormal shift, round to nearest even, exponent, overflow, packing; value-entry escalation
   * - 12
     - OUT
     - output queue
     - result on ``out_tvalid``

A field that needs no second pass leaves at edge 12. One that does takes the multiplier again at edge 10, its second
product reaches RND at edge 13, and it leaves at edge 16. Fields that need no multiply (zero, infinity, malformed,
escalated at EXT, unfinished) still take a multiplier slot, with the operands left at the last scaled field's values
and the product ignored, so that every field has the same latency and the issue logic sees one kind of traffic.

The one-cycle loop is RND's decision. From the registered first product it checks the nine bits and whether the entry's
low half is zero, applies the grant rule and selects what the issue register takes next: the second pass, the oldest
waiting field or the field from NRM. The 64-bit correction add and the second ambiguity check only feed PACK, so they
stay off the loop. RND, the issue mux and the issue register are placed together.

The multiplier's sideband carries wn, the low half and the field's tag, sign, q, lz and wait count on a first pass, and
the first product on a second pass, so back-to-back ambiguous fields need no extra storage in RND.

Flow control
------------

Everything from IN to NRM runs without stalls. Two elastic points absorb the rest: the issue queue in front of the
multiplier and the output queue after PACK.

Every second pass takes a multiplier slot that a new field would otherwise have used, so the input repays it with one
cycle in which no last beat is accepted. The slot must reach the multiplier soon after the second pass took it, or the
fields behind would wait too long.

For exact binary fractions we predict the second pass. The extractor marks a field as a candidate when it has 1 to 17
significant digits and q is from -27 to -1. With at most 17 digits the quotient w / 5^-q has at most 55 bits, so the
first product is always ambiguous when w is a multiple of 5^-q, and the model confirms it for every such q. The scaler
tests that on w by the modular inverse: w is a multiple of 5^n when w times the inverse of 5^n modulo 2^57 is at most
(2^57 - 1) / 5^n. The test takes edges 5 and 6, and its result clears the ``in_tready`` flop at edge 7, so the beat at
edge 8 is always refused. A predicted field always gets this hole of its own. We first let any idle input cycle repay
a predicted slot as well, but the cycle model (``model/schedule.py``) showed deadline escalations at 75% and 90% load:
an idle cycle's empty slot can reach the multiplier when no field is waiting, and the slot the second pass took is
then never given back in time. That refused slot reaches the multiplier at edge 14, four cycles after the second pass
took one at edge 10. In a column of exact fractions every field therefore waits four cycles in the issue queue and
leaves at edge 20 at the latest. A field without significant digits is never a candidate, because its product is zero.

Other second passes (fields with 18 or 19 digits, values near a halfway point) are found only at RND. Their slot is
owed from the edge at which the second pass is granted and is repaid by the next edge without an accepted last beat
(other than a prediction's hole), or by holding ``in_tready`` low. It reaches the multiplier about six cycles later.
Table writes from the ring owe a slot in the same way. The issue queue absorbs
the difference under this rule: the second pass of field X is granted only if X waited at most 4 cycles (16 + 4 = 20)
and no waiting field has waited 8 cycles (12 + 8 = 20). Otherwise X escalates with reason deadline. The oldest field
never waits more than 8 cycles and at most one field arrives per cycle, so the queue needs at most 9 entries plus the
NRM register.

The output queue has 24 entries. ``in_tready`` falls when its free entries no longer cover every field in flight, so a
result never finds it full. With ``out_tready`` high at most 20 fields are in flight, so full throughput needs no more.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Use
   * - table bank 0, 1, 2
     - ``fakeram_256x128``
     - index q + 342 from 0 to 255, 256 to 511 and 512 to 650 (139 rows used in bank 2)
   * - exception queue
     - ``fakeram7_64x256``
     - 64 entries of 256 bits

Only the bank that holds a field's entry is enabled. A table write from the ring waits for a cycle without a lookup and
asks the input control for one free slot. Every macro sits behind a wrapper module. We simulate both with our own
behavioural models, because the kit's model of the 256x128 macro ORs new data into old and the kit ships no model of
the 64x256 macro.

An escalation reserves an exception queue entry and a place in a 4-place write buffer when it is decided, at EXT for
text and at PACK for values. If either is missing the field gets status 3, so status 1 always has its entry. PACK is
served before EXT in the same cycle because its field is older. The single SRAM port writes the buffer first and
serves ring reads after.

Clocks, resets and modes
------------------------

There are two clocks. ``core_clk`` runs the whole datapath and every SRAM. ``ring_clk`` runs only the ring node, which
receives, forwards and answers frames. The node and the core's ring agent talk by a four-phase request and acknowledge
handshake with held data. The request and acknowledge levels each pass a two-flop synchronizer, and the held data is
copied only when the synchronized handshake says it is stable. The core copies a request in the first cycle it sees it,
well inside the ring period for which the node holds it.

Each reset pin passes a two-flop synchronizer in its own domain, and every internal reset is synchronous, because the
kit's scan flops have no asynchronous reset. The interface document gives what each reset alone does.

The shift mode runs both clocks at 100 MHz with ``scan_en`` high and both resets inactive. ``scan_en`` drives the test
enable of every clock gate. Flops are the kit's SDFH scan flops, stitched by location into seven chains on ``core_clk``
and one on ``ring_clk``. No chain ends on a synchronizer's first stage.

Timing budgets
--------------

The core period is 1176 ps. At SS a scan flop takes 95 ps (LVT) to 126 ps (RVT) from clock to output and needs 24 to
31 ps of setup. With 28 ps of setup uncertainty, 5% on-chip variation on the data and clock paths (about 50 ps) and
about 25 ps of skew, about 900 ps per stage remain for logic and wire.

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - stage logic and wire
     - about 900 ps
   * - input stream
     - 440 ps input delay, so about 650 ps from the pins to the IN flops
   * - ``in_tready``
     - 540 ps output delay, so it leaves a flop next to its pin with about 500 ps to spare
   * - output stream
     - 500 ps output delay on ``out_*``, and 610 ps input delay on ``out_tready``, which feeds only the output register's
       load and the read pointer
   * - ring ports
     - 4.0 ns of the 10 ns ring period
   * - SRAM read
     - 218 ps clock to output plus the 10% derate of a typical-only view, the run east along the bank row and the bank
       mux, into the entry register at edge 5
   * - latency
     - 12 cycles, 16 with a second product, plus at most 4 cycles of waiting for a second-pass field and 8 for any other
   * - crossings
     - one core period of ``set_max_delay`` on the held data and handshake levels between the clocks

Size
----

The plan estimated about 50,000 cells. With ``SLOT_CHARS`` at 24, the setting nearest that estimate, the frozen RTL
(commit 4931c7c) synthesizes to 64,846 cells in the release rebuild of commit 0dde4e1 (``runs/release.rst``), so the
planned size of the slice is about 65,000 cells after synthesis and about 70,000 once scan, the clock tree and timing
repair are in. The 64 x 64 Booth multiplier with its three stages of sideband (about 21,000 cells) and the
exact-fraction predictor (about 7,000) account for the difference. Both serve the function, so neither is cut, and
nothing is added to reach the estimate.

Floorplan
---------

The slice is a strip five times as wide as tall, between the splitter to the north and the writer to the south. The
plan assumed 8,000 um2 of cells and 5,770 um2 of macros at 52% utilization, a core of about 365 by 73 um, with the table
banks turned 90 degrees along the south edge. The pin-access trial (``runs/r5_pin_access.rst``) showed that the router
cannot reach the pins of a turned ``fakeram_256x128``: each M4 pin then lies across the M4 direction inside the macro's
M4 obstruction, and the router found no access point for any of them. So the banks stand upright, and the strip must
be at least one bank (84 um) tall.

.. list-table::
   :header-rows: 1

   * - Outline
     - Die (um)
     - Core (um)
     - Utilization
   * - 52% of the placed area at 5:1 (15,305 um2 of cells and macros, place 5)
     - 396.7 x 79.3 (31,470 um2)
     - 392.4 x 75.0 (29,433 um2)
     - 52%
   * - as built, set by the upright banks
     - 442.80 x 88.56 (39,214 um2)
     - 438.48 x 84.24 (36,938 um2)
     - 41.4% after placement

The RTL is frozen at commit 4931c7c, and the outline with it: the second row. The first row's core is 75 um tall, less
than an upright bank, so the banks set the height and the 5:1 strip sets the width. The core is 2.16 um inside the die
and its height is a whole number of 2.16 um row groups, which puts a macro that is flush with the top edge on the M4
tracks. The utilization misses the specification's 52% because of the bank height, and the miss is listed in
``signoff/pending``.

The text enters on the north edge over x from 10 to 190 um, and the wide front end sits under those pins. The data
narrows as it moves east through the reducer and the scaler, to RND, PACK and the output queue, whose results leave
on the south edge over x from 305 to 360 um. The three banks stand on the south edge at x = 152, 202 and 252 um,
mirrored so that their pins face east toward the scaler, between the front end and the multiplier. Their address comes
from the extractor to the west and their data goes east to NRM. The exception queue macro stands flush in the
north-east corner with its pin edge facing west, and the clock, ring and scan pins are on the east edge below it.
Macros are flush with the core edge, and rows stop 3.24 um beside and 1.08 um above and below each macro, which leaves
room for the M4 escapes of the pins.

Signals use M1 to M7. M8 and M9 carry power only, and the supply pins are M9 straps. The grid has M1 and M2 rails, M5
and M6 straps for the cells, and M7 to M9 straps for the supply, and each macro gets M5 straps that meet its M4 supply
bars.

Spare cells
~~~~~~~~~~~

A logic fix found after the base layers are made must be possible with metal and via changes alone, so the layout
carries spare cells. The mix follows the cell use of the synthesized netlist, whose commonest functions are
flip-flops (9,387), AO21 (7,532), XNOR2 (6,769), inverters (5,747), buffers (5,287), MAJ (3,270), NAND2 (3,267), AOI21
(2,927), AND2 (2,659), XOR2 (1,683), NOR2 (1,406) and OR2 (1,294). A late fix in this design is most likely a changed
condition or constant in a control path (a status code, a state's next-state term, a flag), which needs inverters and
two-input gates, sometimes an AND-OR term, or a bit of datapath, which needs an XOR. Each island therefore holds:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``INVx2_ASAP7_75t_R``
     - 2
     - polarity of any fix; an inverter pair for a delay
   * - ``NAND2x1_ASAP7_75t_R``
     - 2
     - any function, with the inverters
   * - ``NOR2x1_ASAP7_75t_R``, ``AND2x2_ASAP7_75t_R``, ``OR2x2_ASAP7_75t_R``
     - 1 each
     - gating or forcing one signal by another
   * - ``XOR2x1_ASAP7_75t_R``, ``XNOR2x1_ASAP7_75t_R``
     - 1 each
     - a flipped or compared datapath bit
   * - ``AO21x1_ASAP7_75t_R``, ``AOI21x1_ASAP7_75t_R``, ``OAI21x1_ASAP7_75t_R``
     - 1 each
     - an added term of a condition, the netlist's commonest complex gates
   * - ``BUFx2_ASAP7_75t_R``
     - 1
     - a repeater or a hold delay on a rewired net
   * - ``SDFHx1_ASAP7_75t_L``
     - 1
     - a register of the design's own scan flavour, for a missing pipeline or state bit

MAJ, though common, sits only in the multiplier's compressor trees, where a fix would not be a single gate. Each
spare has a tie cell of its own (``TIELOx1_ASAP7_75t_R``) that holds every input low, as every constant input of the
netlist has its own tie cell, and its outputs are open, so no spare toggles or loads a net. A spare flop thus has clock, D, SI and
SE low: it is on no clock tree and in no scan chain. An island is 14 spares and 14 ties, 2.27 um2.

The spare stage (``flow/spares.tcl``) runs on the placed database. It takes the units, the RTL's instances one or two
levels below the top, from the placed cells that keep a unit's name (registers, clock gates), and gives each unit
islands in proportion to its named cells, at least one for a unit of 100 named cells or more, placed by k-means over
those cells' places. So the islands follow each unit's own registers wherever placement put them: the input stage,
aligner, locator, extractor and reducer of the front end, the multiplier, issue queue, predictor and round decision of
the scaler, the table, the output queue, the exception queue, the ring agent and ring node, and the counters.
Wherever a point of the rows is still more than 34 um from every island, the farthest one gets an island of its own,
so that the cells that later stages add, repeaters and hold buffers among them, are in reach too. The units' share
shrinks until all islands together are within 10% of 1% of the standard-cell area, or to one island for each unit if
the reach islands alone take more. Reach comes first, so on this netlist the layout has 48 islands, 1.17% of the
standard-cell area at placement. The islands' cells are legalized to the nearest free sites
with every other cell held, then fixed (FIRM) and marked dont-touch with their tie nets, so that sizing, buffering,
timing repair and the ECO stage's swaps leave them alone; the scan, clock gate and clock tree steps skip every
``spare_*`` cell by name. The stage fails if any logic cell is more than 40 um, by Manhattan distance between cell
centres, from the nearest spare of each kind, and the floorplan check measures the same on the final database.

The spares stay in the sign-off netlist. They count towards neither the utilization of the floorplan check nor the
gated-flop and SLVT shares, and the utilization and the SLVT share are also given with them. The power ratios count
their leakage, and give the ratios without them beside it. A spare that an ECO has used keeps its name, and the
floorplan check counts it as in use rather than free. ``flow/eco_metal.tcl`` uses them: see the integration notes,
Metal-only ECO.

Clock tree
----------

The clocks enter from the east. Synthesis gives each register group one clock gate, and some groups (a multiplier
stage, an issue queue entry's operands) spread over much of the strip. Before the tree is built, every gate is cloned
until each copy clocks at most 32 registers within a span of 40 um, and each copy is placed among its registers. A
copy drives one leaf buffer (BUFx6f) for every 16 of its registers within 20 um, placed among them, so every gated
register sits exactly one copy and one leaf buffer below the tree. The tree is then built on the two clock nets to
the copies' clock pins and the free registers. A copy with one light leaf reaches its registers earlier than one with
six, and the free registers, with no copy and leaf ahead of them, earlier still. So each copy whose registers arrive
more than 12 ps before the clock's mean register arrival gets buffers ahead of its clock pin, and each group of free
registers a chain of buffers ending in a BUFx6f, until its mean arrival is within 12 ps of the clock's mean. The SRAM
clock pins hang on the leaves of the register tree rather than on a separate macro tree.

So every register is clocked within a few tens of picoseconds of the mean, which is where the port budgets count
from. A gate's enable loses the copy's and the leaf buffer's delay against its registers, about 67 ps at SS on
average and up to 95 ps on the slowest branch. The sizes come from two figures. Each copy's clock pin (2.19 fF at TT
on ``ICGx5_ASAP7_75t_R``, the cell of every copy) switches on every cycle whatever the load, so the number of copies
sets the power floor: 1,388 copies of 16 registers kept the 25%-load power at 41% of full load, and 651 copies of 32
met it at 37%. A copy of 32 that drove its registers directly reached 79 ps of clock pin slew at TT against the 60 ps
limit, while 16 registers within 20 um on one driver of that strength stayed at 38 ps. The leaf buffers take that
load behind the gate, where they switch only in enabled cycles.

Power
-----

Numeric columns are a fraction of ingest traffic, so an idle slice must cost little. Every register group (a stage's
data, a queue entry, a counter) sits behind a clock gate whose enable is the group's valid or write enable, and the
target is that 92% of flops are gated. The multiplier's operands are isolated by their own registers, which load only
for fields that use the multiplier, so the array is still between such fields. Forcing the operands to zero between
fields, as a first version did, made every field of a sparse stream switch the array twice, and it hung the issue
valid on over 600 gates at the multiplier's first stage. For the same reason the exact-fraction predictor masks its
product array's operand with the field's candidate bit as the digit reducer's output register holds it, not with the
field's valid, and the table keeps its bank address and read select from the last lookup until the next lookup or ring
write, so that neither falls to zero and back around an isolated field. Cells are LVT and RVT, and SLVT is allowed in
repair up to 25% of cells. For the static IR-drop check each table macro is taken at 1.5 mW and the queue macro at
0.8 mW, and the drop must stay within 2% per rail.

Verification
------------

The reference model (``model/npe_model.py``) computes the correctly rounded value by exact rational arithmetic and,
separately, the fast path as specified, from which it predicts second passes and escalations and generates the table
and the test vectors. The self-checking testbench drives the slice at its ports only, from the interface document, and
the sign-off command judges it with the rest of the design.
