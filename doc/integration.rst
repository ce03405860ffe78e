Integration notes
=================

The slice ``npe_slice`` is a flat hard macro. The chip places eight copies between the field splitter and the column
writer and chains their register rings. This page is what the chip team needs besides the interface document.

Views
-----

The hand-off views are the GDS, an abstract LEF, a timing model in Liberty at SS and at FF (each written in its own
session with one corner loaded), the final netlist with scan, SPEF at each corner, and the two SDC files
``constraints/func.sdc`` and ``constraints/shift.sdc``. In this release only the SDC files exist: the flow stops
before a routed database, so the other views are not built yet (see the README for what is open).

Placement
---------

The macro is a strip of 442.80 by 88.56 um. Text arrives on the north edge (x from 10 to 190 um) and results leave on
the south edge (x from 305 to 360 um), so the splitter sits to the north and the writer to the south. The clock,
reset, ring and scan pins are on the east edge below the exception queue macro, so the ring runs down the east side of
a column of slices. Signal pins are on M4 to M7, and nothing but the slice's own grid uses M8 and M9 inside it.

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
open. Shift runs at 100 MHz with both resets held inactive.
