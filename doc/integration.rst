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

Placement
---------

The macro is a strip of 442.80 by 88.56 um. Text arrives on the north edge (x from 10 to 190 um) and results leave on
the south edge (x from 305 to 360 um), so the splitter sits to the north and the writer to the south. The clock,
reset, ring and scan pins are on the east edge below the exception queue macro, so the ring runs down the east side of
a column of slices. Signal pins are on M4, M5 and M6, and nothing but the slice's own grid uses M8 and M9 inside it.

Power
-----

VDD and VSS enter on M9 straps with a 21.6 um pitch. The chip's grid should drop onto those straps. The static IR-drop
limit of 2% per rail is shared between the chip grid and the slice, since the two drops add, so the chip must leave
the slice its own share. The SRAM power taken for the drop analysis (1.5 mW per table bank, 0.8 mW for the queue) is an
estimate from the specification, since the SRAM views are typical-only abstracts.

Clocks and resets
-----------------

``core_clk`` (0.85 GHz) and ``ring_clk`` (100 MHz) are unrelated. Each reset pin is synchronized inside the slice, so
it may be driven from any domain. Port budgets count from the mean clock arrival at the slice's port registers, as the
SDC states through ``at_mean_arrival``. The chip's clock tree should deliver ``core_clk`` to the east pin with the
latency that the LEF and Liberty views assume.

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

Eight chains, 0 to 6 on ``core_clk`` and 7 on ``ring_clk``, run from ``scan_in[i]`` to ``scan_out[i]``. The scan flops
have only an inverted output, so a pattern is inverted once per flop along a chain. ``scan_en`` holds every clock gate
open. Shift runs at 100 MHz with both resets held inactive. Each chain ends on a flop with a synchronous reset, so
every ``scan_out`` is known once the resets have been applied, and ``build/flow/scan_chains.txt`` lists each chain's
flops in shift order.
