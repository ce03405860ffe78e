Integration notes
=================

The slice ``npe_slice`` is a flat hard macro. The chip places eight copies between the field splitter and the column
writer and chains their register rings. This page is what the chip team needs besides the interface document.

Views
-----

``make handoff`` writes the views of the routed database (``build/flow/6_final.odb``, or ``HANDOFF_DB``) to
``build/handoff`` (``HANDOFF_DIR``). ``make -j2 handoff`` runs the two corners side by side, and the whole target
took 2 minutes on a database of 71,000 cells.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``npe_slice.lef``
     - Abstract with every pin on its layout layer, and M1 to M9 blocked over the outline but for a 2.16 um strip along the west edge
   * - ``npe_slice_slow.lib``, ``npe_slice_fast.lib``
     - Timing model at SS (0.63 V, 100 C) and at FF
   * - ``npe_slice_slow.spef``, ``npe_slice_fast.spef``
     - Extracted parasitics of each corner's session
   * - ``npe_slice.v``, ``npe_slice_pg.v``
     - Final netlist with scan, without and with the supply connections, and without taps and fill
   * - ``npe_slice.gds``
     - Copy of the final GDS (``HANDOFF_GDS``)
   * - ``npe_slice_func.sdc``, ``npe_slice_shift.sdc``
     - The slice's functional and shift constraints, as committed
   * - ``npe_slice_power.txt``
     - Summary of ``make power``, present only when that was run after the database was written and read its SPEF
   * - ``manifest.txt``
     - Size and SHA-256 of each file, and the SHA-256 of the database

Each timing model is written in an OpenROAD session of its own with only its corner loaded, because with both
loaded the fast model takes the slow clock-to-output. The session extracts the database with the platform's OpenRCX
rules and reads the functional SDC without its ``set_driving_cell`` line. A driving cell would be counted into
every input arc, the clock's included, and the chip would then count its own driver a second time. The kit's
extraction rules have a single corner, so the two SPEF files hold the same parasitics.

The models carry the slice's clock tree (``min_clock_tree_path`` and ``max_clock_tree_path`` on both clock pins),
setup and hold values at an ideal input edge, and clock-to-output tables over the load. They hold neither the 5%
OCV derate nor the clock uncertainty, which the chip applies itself. The functional SDC holds ``scan_en`` low, so
that pin has no arcs, and the reset pins have setup arcs only. Note that each clock-to-output arc is the latest path
to its port. In the first routed database the earliest path at FF was up to 93 ps shorter (``in_tready``, and 61 ps
for ``out_tvalid``, 14 ps in the median over the outputs), so hold at the registers that the slice drives must be
checked flat, with the netlist and SPEF. OpenSTA writes VDD and VSS into the models as plain input pins without
arcs.

The SDC files take their port budgets from ``at_mean_arrival``, which the sign-off tool's ``sdc.tcl`` provides, and
name a register inside the slice as reference. They describe the slice alone and are not chip constraints.

The target checks the views on every call and fails when a view is missing or empty, when a copy differs from its
source, when a pin of the abstract is missing or on a layer other than its port's, when M1 to M7 are not blocked
over the core, when the ports of a netlist or model differ from the layout's, when a SPEF lacks a signal net, or
when a model lacks an arc of its port's clock or is not faster at FF than at SS on every clock arc.

Placement and the ring
----------------------

The macro is a strip five times as wide as tall. Text arrives on the north edge and results leave on the south edge,
so the splitter sits to the north and the writer to the south. The clock, reset, ring and scan pins are on the east
edge below the exception queue macro. Signal pins are on M4, M5 and M6. The outline, and the layer, edge and position
of every pin, are in the generated part below.

The chip places its eight slices in one column, each in R0 orientation, so that their east edges line up. The ring,
the two clocks, the resets and ``scan_en`` then run in one channel along the east side of the column, and each ring hop
is a short connection from ``ring_out_*`` of one slice down to ``ring_in_*`` of the next. Each slice still needs its
own input stream from the north and its result stream to the south, so the chip leaves a channel between neighbouring
slices for those two buses. The width of that channel is the chip's choice and is not derived here.

The ring is chained from the top of the column down:

.. list-table::
   :header-rows: 1

   * - Slice
     - ``ring_in_*`` comes from
     - ``ring_out_*`` goes to
     - Hop count that addresses it
   * - 0 (north)
     - the chip's ring controller
     - slice 1
     - 0x00
   * - 1 to 6
     - the slice above
     - the slice below
     - 0x01 to 0x06
   * - 7 (south)
     - slice 6
     - the ring controller's receive port
     - 0x07

Each slice decrements the hop count of a frame that is not its own, so the slices need no identity pins, and every
slice forwards a response (first byte 0xFF) unchanged. Every response therefore returns to the controller through the
last slice. A frame with a hop count of 0x08 or more passes every slice and also reaches the controller, decremented by
eight. The controller keeps at most one command outstanding on the whole ring, as the interface document states.

The abstract blocks M1 to M9 over the slice, so the chip routes nothing across it. The slice's own rows stop 2.16 um
inside the outline on every side. We ask the chip to keep its cells
3.24 um clear of the east and west edges and 1.08 um clear of the north and south edges, the same keep-out that the
slice leaves around its own macros, so that the router has room for the pin escapes. That keep-out is our
recommendation and has not been tried in a chip floorplan.

Power
-----

VDD and VSS enter on M9 straps that run north to south over the whole core height (positions in the generated part).
The chip's grid should drop onto every strap. The specification's static IR-drop limit of 2% per rail covers the drop
from the chip's supply to the slice's cells, so it is shared between the chip grid and the slice, since the two drops
add. The sign-off command measured the slice's own drop with ideal supplies at the M9 straps (generated part), and the
chip must keep the drop of its own grid down to the M9 straps within the rest of the 2%. For example, a slice drop of
0.66% on VDD leaves the chip 1.34% (9.4 mV of 0.7 V) up to the straps. The SRAM power taken for the drop analysis (1.5
mW per table bank, 0.8 mW for the queue) is an estimate from the specification, because the SRAM views are
typical-only abstracts, so the slice's drop is an estimate too.

The slice's standard-cell and SRAM power at TT is in the power report, which ``scripts/power_report.py`` writes from
the runs of ``make power``, ``make shares`` and the sign-off command on the same database.

Clocks and hold
---------------

``core_clk`` (0.85 GHz) and ``ring_clk`` (100 MHz) are unrelated. The port budgets in the SDC count from the mean clock
arrival at the slice's port registers (``at_mean_arrival``). The chip's clock tree should therefore treat each clock pin
as a sink with the slice's insertion delay, which the Liberty views carry as ``min_clock_tree_path`` and
``max_clock_tree_path``, and deliver the edge early by that much. Both figures are in the generated part, the Liberty
paths from an ideal edge at the pin and the mean register arrival with the sign-off's driver at the pin.

Sign-off drove every input, the clock pins included, from a ``BUFx2_ASAP7_75t_R`` at the pin with no wire. The chip's
edge at each clock pin must be no slower than that cell gives into the pin. At SS that is 68 ps at ``core_clk`` and 105
ps at ``ring_clk``, and at FF 30 ps at ``core_clk`` (rising edge, from one STA session on ``build/flow/6_final.odb``
with its SPEF and the functional SDC, not from a committed script).

Hold at the slice's ports must be checked flat, with the netlist and SPEF of each slice in the chip netlist, and with
the chip's real clock arrivals. The slice was signed off with input delays of 0 ps at the minimum, and its margins
there are small. In the sign-off run of ``build/flow/6_final.odb`` the worst input hold slack at FF was 0.5 ps
(``ring_in_data[7]``) and the worst output hold slack was 31 ps (``out_tuser[16]``). Each ring hop from one slice to
the next is such a path in both directions of the budget, so a skew of ``ring_clk`` between two neighbouring slices
goes straight into that margin. In the first routed database the earliest clock-to-output path at FF was also up to
93 ps shorter than the latest one that the Liberty arcs describe (``in_tready``, and 61 ps for ``out_tvalid``).

Resets
------

Both reset pins are active low and asynchronous. Each passes a two-flop synchronizer in its own domain, so it takes
effect two cycles of its clock after it falls and ends two cycles after it rises, and it may be driven from any domain.
Each pin has a ``set_max_delay`` of one period of its clock from the pin to its synchronizer, and no hold check. The
interface document gives what each reset alone does.

Bring-up
--------

The table is undefined at power-up. Software loads all 651 entries over the ring (command 0x01), waiting for each
response, and then sets the enable bit (command 0x05). Only one ring command may be outstanding on the whole chain.
The entries are the 128 leading bits of 5 to the power q for q from -342 to 308, truncated for q of 0 and above and
rounded up for q below 0. ``model/make_cases.py`` writes them as ``tests/cases/power_table.memh``.

Idle input
----------

The input stage loads its beat registers on every transfer, an empty beat included (no kept byte, neither first nor
last bit), because the OR over ``in_tkeep`` did not fit into the input budget of the gate's enable. Such beats are
ignored, but each one clocks about 290 flops. An idle splitter should therefore hold ``in_tvalid`` low rather than
send empty beats. The idle power figure is measured with ``in_tvalid`` low.

Results and the writer
----------------------

Results leave in the order their fields finish, within 20 cycles of each field's last beat when the output is not held.
The writer's 20-deep reorder window therefore sees every tag in time. Status 1 means the value is in the exception
queue, to be drained over the ring. Status 3 means the field must be parsed again by software from its own copy. Fields
longer than 24 characters always get status 3 in this build.

Scan
----

There are eight chains, 0 to 6 on ``core_clk`` and 7 on ``ring_clk``, each from ``scan_in[i]`` to ``scan_out[i]``. Chain
lengths and clocks are in the generated part. Shift runs at 100 MHz on both clocks with ``scan_en`` high and both
resets held inactive, so loading the longest chain takes its length in cycles (about 12.8 us for 1,278 flops). The
scan flops have only an inverted output, so a pattern is inverted once per flop along a chain. ``scan_en`` holds every
clock gate open.

``scan_en`` is held constant by case analysis in both modes (low in the functional SDC, high in the shift SDC), so
no path from it is timed. The tester must therefore change ``scan_en`` only while both clocks are stopped and let it
settle before the next edge. Each chain ends on a flop with a synchronous reset, so every ``scan_out`` is known once
the resets have been applied. ``build/flow/scan_chains.txt`` lists each chain's flops in shift order.

Figures that follow the layout
------------------------------

The database will be rebuilt with a new clock tree. The part between the two markers below is then written again by

.. code-block:: sh

   openroad -no_init -exit scripts/pin_table.tcl

after ``make handoff`` and ``make signoff`` on the new database. The script refuses views and reports of another
database, because it matches their SHA-256 with the database's. These figures stand in the text above and must be
updated by hand:

.. list-table::
   :header-rows: 1

   * - Figure
     - Where
     - Source
   * - clock edge at the pins with the sign-off driver (68, 105 and 30 ps)
     - Clocks and hold
     - an STA session on the database with its SPEF and ``constraints/func.sdc``, reporting the clock path with slews
   * - worst input and output hold slack at FF (0.5 ps, 31 ps)
     - Clocks and hold
     - items ``hold/func/FF`` and ``output_hold/func/FF`` of the sign-off report
   * - IR-drop example (0.66%, 1.34%, 9.4 mV)
     - Power
     - the generated IR-drop table
   * - scan load time (12.8 us)
     - Scan
     - the longest chain in the generated table
   * - earliest clock-to-output paths (93 ps, 61 ps)
     - Clocks and hold
     - the first routed database, not measured again

Layout figures
--------------

.. pin_table.tcl begins

This part is generated by ``scripts/pin_table.tcl`` from ``build/flow/6_final.odb``
(sha256 ``e1e4fa8beee05aa6...``), its hand-off views in ``build/handoff`` and the sign-off report
``build/signoff-full/npe_slice/report.json``. Rerun the script after a rebuild rather than editing it.

Outline
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Box
     - Width (um)
     - Height (um)
     - Lower left (um)
   * - Die
     - 442.80
     - 88.56
     - (0.00, 0.00)
   * - Core
     - 438.48
     - 84.24
     - (2.16, 2.16)

Signal pins
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pins
     - Direction
     - Layer
     - Edge
     - Position of the pin centres (um)
     - Count
   * - ``in_tdata[255:0]``
     - input
     - M5
     - north
     - x = 10.28 to 177.42
     - 256
   * - ``in_tkeep[31:0]``
     - input
     - M5
     - north
     - x = 14.99 to 178.00
     - 32
   * - ``in_tuser[17:0]``
     - input
     - M5
     - north
     - x = 178.62 to 188.56
     - 18
   * - ``in_tvalid``
     - input
     - M5
     - north
     - x = 189.13
     - 1
   * - ``in_tready``
     - output
     - M5
     - north
     - x = 189.71
     - 1
   * - ``out_tdata[63:0]``
     - output
     - M5
     - south
     - x = 305.34 to 346.57
     - 64
   * - ``out_tuser[17:0]``
     - output
     - M5
     - south
     - x = 347.24 to 358.38
     - 18
   * - ``out_tvalid``
     - output
     - M5
     - south
     - x = 359.00
     - 1
   * - ``out_tready``
     - input
     - M5
     - south
     - x = 359.68
     - 1
   * - ``scan_in[7:0]``
     - input
     - M4
     - east
     - y = 4.57 to 10.14
     - 8
   * - ``scan_out[7:0]``
     - output
     - M4
     - east
     - y = 10.91 to 16.48
     - 8
   * - ``scan_en``
     - input
     - M4
     - east
     - y = 17.29
     - 1
   * - ``ring_out_valid``
     - output
     - M4
     - east
     - y = 18.11
     - 1
   * - ``ring_out_data[7:0]``
     - output
     - M4
     - east
     - y = 18.88 to 24.44
     - 8
   * - ``ring_in_valid``
     - input
     - M4
     - east
     - y = 25.26
     - 1
   * - ``ring_in_data[7:0]``
     - input
     - M4
     - east
     - y = 26.03 to 31.60
     - 8
   * - ``ring_rst_n``
     - input
     - M4
     - east
     - y = 32.41
     - 1
   * - ``core_rst_n``
     - input
     - M4
     - east
     - y = 33.18
     - 1
   * - ``ring_clk``
     - input
     - M6
     - east
     - y = 34.58
     - 1
   * - ``core_clk``
     - input
     - M6
     - east
     - y = 36.62
     - 1

Supply pins
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Width (um)
     - Centres, x (um)
     - Pitch (um)
     - Extent, y (um)
   * - VDD
     - M9
     - 20
     - 1.60
     - 9.36 to 419.76
     - 21.6
     - 2.15 to 86.41
   * - VSS
     - M9
     - 21
     - 1.60
     - 6.16 to 438.16
     - 21.6
     - 2.15 to 86.41

Clock pins
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Corner
     - Pin capacitance (fF)
     - Clock tree path, earliest to latest (ps)
     - Mean register arrival (ps)
   * - ``core_clk``
     - SS
     - 8.3
     - 258 to 438
     - 349
   * - ``core_clk``
     - FF
     - 8.6
     - 164 to 329
     - 216
   * - ``ring_clk``
     - SS
     - 12.9
     - 112 to 168
     - 197
   * - ``ring_clk``
     - FF
     - 13.4
     - 72 to 112
     - 110

Scan chains
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Clock
     - Pins
   * - 0
     - 1277
     - ``core_clk``
     - ``scan_in[0]`` to ``scan_out[0]``
   * - 1
     - 1277
     - ``core_clk``
     - ``scan_in[1]`` to ``scan_out[1]``
   * - 2
     - 1277
     - ``core_clk``
     - ``scan_in[2]`` to ``scan_out[2]``
   * - 3
     - 1277
     - ``core_clk``
     - ``scan_in[3]`` to ``scan_out[3]``
   * - 4
     - 1277
     - ``core_clk``
     - ``scan_in[4]`` to ``scan_out[4]``
   * - 5
     - 1277
     - ``core_clk``
     - ``scan_in[5]`` to ``scan_out[5]``
   * - 6
     - 1278
     - ``core_clk``
     - ``scan_in[6]`` to ``scan_out[6]``
   * - 7
     - 446
     - ``ring_clk``
     - ``scan_in[7]`` to ``scan_out[7]``

Static IR drop
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Limit
   * - VDD
     - 0.66% (4.61 mV)
     - 2% for the slice and the chip together
   * - VSS
     - 0.57% (4.01 mV)
     - 2% for the slice and the chip together

.. pin_table.tcl ends
