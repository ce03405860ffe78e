R5 pin access to the table banks
================================

The plan turned the three ``fakeram_256x128`` banks 90 degrees to lay them along the south edge of a 73 um strip.
Their 269 pins are 24 nm squares on M4 at x = 0, inside an M4 obstruction that covers the whole macro. We tried
whether the router can reach them before building the floorplan on that choice.

What was run
------------

A scratch floorplan (core 200 x 73.44 um, ASAP7, OpenROAD 26Q2) held one bank turned with its pin edge facing north
onto the logic, and the ``fakeram7_64x256`` queue upright in the north-east corner with its pin edge facing west. A
generated netlist drove every macro input from a flop and captured every output in a flop (786 flops). The block got
M1 and M2 rails, M5 and M6 straps and a macro grid on each macro, and then ``global_route`` and ``detailed_route`` on
M2 to M7. A second floorplan (core 200 x 99.36 um) held the same bank upright, once with its pins facing west (R0)
and once facing east (MY), the orientation of the flow. Reach was counted as the macro signal pins whose rectangle
is touched by routed metal of their own net on their own layer.

Results
-------

.. list-table::
   :header-rows: 1

   * - bank orientation
     - global route
     - pin access
     - detailed route
     - pins reached
   * - R270, pin centres 4 nm off the M4 tracks
     - 0 overflow
     - ``[ERROR DRT-0073] No access point for u_ram0/rd_out[0] (fakeram_256x128).``
     - not run
     - 0 of 267
   * - R270, moved up 8 nm onto the M4 tracks
     - 0 overflow
     - DRT-0073, as above
     - not run
     - 0 of 267
   * - MYR90, on the M4 tracks
     - 0 overflow
     - DRT-0073, as above
     - not run
     - 0 of 267
   * - R0 (upright, pins west)
     - 0 overflow
     - ``#macroValidPlanarAp = 1309``, ``#macroNoAp = 0``
     - 376, 26, 26, 0 violations by iteration
     - 267 of 267
   * - MY (upright, pins east)
     - 0 overflow
     - ``#macroValidPlanarAp = 1309``, ``#macroNoAp = 0``
     - 371, 27, 29, 1, 0 violations by iteration
     - 267 of 267

The queue macro (``fakeram7_64x256``, R0, pin edge west) was reached on all 521 signal pins in the upright runs, with
no DRC marker left. ``pin_access -via_in_pin_bottom_layer M4 -via_in_pin_top_layer M5`` did not change the turned
result. The global router does not model pin access, so its clean result says nothing here.

The cause is in the kit's rules. Upright, each pin is met by an M4 wire running in M4's own direction (a planar
access point). Turned, the pin edge is horizontal and M4 still runs horizontally, so a pin could only be met by a V4
via from M5, whose M4 enclosure (46 x 24 nm) reaches into the obstruction on both sides of the 24 nm pin, or by a
wrong-way M4 stub, which the router does not generate on this layer (M4 carries ``RECTONLY`` and
``RIGHTWAYONGRIDONLY``).

Decision
--------

The banks stand upright on the south edge with their pin edges facing the logic, mirrored (MY) so that the read data
leaves east towards the scaler. The queue stays in the north-east corner at R0. An upright bank is 84 um tall, so
the core is 84.24 um (39 groups of eight rows) instead of 73 um, and the die stays five times as wide as tall.

.. list-table::
   :header-rows: 1

   * - outline
     - die (um)
     - core (um)
     - utilization at the floorplan
   * - planned, turned banks
     - about 369 x 77
     - 365 x 73
     - 52%
   * - upright banks, flat synthesis with scan flops
     - 442.80 x 88.56
     - 438.48 x 84.24
     - 39.5%

The synthesized slice with its scan flops holds 8,828 um2 of cells and 5,770 um2 of macros, for which 52% would need
a core 73.22 um tall, as planned. The upright banks set the height instead, so the utilization misses the planned
52%, with this trial as its cause.

Not checked here: the M7 to M9 part of the grid, which the trial did not build, and routing at the full design's
density, which the first routed run of the slice will show.
