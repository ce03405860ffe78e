Clock tree with cloned gates
============================

Route 1 left 381 ps of insertion spread on ``core_clk`` (127 to 509 ps at SS), 3,265 hold buffers, registers on port
paths up to 152 ps from the mean (the limit is 58.8 ps) and clock pins up to 138 ps of slew at TT (the limit is 60 ps).
Synthesis gives each enable one gate, so 104 gates clock 9,014 registers, and the large groups (the multiplier's
stages, the issue queue's operands, the output queue's entries) spread over much of the strip. The tree builder hung
a tree of two to four levels under each gate, and with ``-no_insertion_delay`` the free registers sat at the top of
the tree, 250 ps ahead of the gated ones.

Trials
------

All trials started from the placed database of the RTL they name and stopped before timing repair unless noted.
Spread is the arrival of every register relative to the mean at SS, with placement wires and the clock on M5.

.. list-table::
   :header-rows: 1

   * - trial
     - gates
     - spread at SS (ps)
     - clock pins over 60 ps at TT
     - note
   * - route 1, tree under every gate
     - 104
     - -250 to +130
     - 409 (sign-off)
     - 3,265 hold buffers
   * - copies of at most 20 registers, tree builder balancing the gates
     - 671
     - free registers 100 ps late
     - not measured
     - ten delay buffers ahead of the free registers
   * - copies of at most 20, tree on the clock nets only
     - 671
     - -50 to +60
     - 522
     - copies drove up to 20 registers over wide spans
   * - at most 14 within a 16 um span, ICGx5
     - 1,769
     - -30 to +110
     - 17
     - one BUFx2 ahead of each free group was too slow
   * - at most 16 within 20 um, ICGx5
     - 1,340
     - -40 to +60
     - 2 (62 and 64 ps)
     - free registers 50 ps late
   * - as above, gates clustered like registers and balanced at their pins
     - 1,365
     - -60 to +30
     - not measured
     - free registers 60 ps early
   * - as above, buffers added to each free group until it is within 12 ps of the mean, with repair
     - 1,365
     - -40 to +30 (FF: -20 to +30)
     - not measured
     - 55 buffers ahead of 152 free registers in 29 groups, 64 hold buffers

The last row is what ``flow/cts.tcl`` now does, with ``flow/clock_gates.tcl`` cloning the gates. On the netlist of
commit 8821f57 it ended the clock-tree stage at -30.2 ps setup (the input stream paths, which SLVT repair closes at
placement) and +3.0 ps hold::

   clock: round 0, 29 buffers ahead of free registers
   clock: round 1, 20 buffers ahead of free registers
   clock: round 2, 6 buffers ahead of free registers
   clock: round 3, 0 buffers ahead of free registers
   [INFO RSZ-0032] Inserted 64 hold buffers.
   worst slack max -30.2
   worst slack min 3.0

Costs
-----

The copies add about 1,260 gates (400 um2) and load the tree with about 3 pF of gate clock pins. Each gate's enable
now fans out to all its copies, and repair buffers those nets, so an enable arrives later than before, but it is
checked against the gate's clock pin at the tree's leaf level instead of 150 ps or more ahead of its registers. What
the copies cost in clock power is measured by the power scripts on the routed database (``power.rst``).

Not checked here: clock pin slew at TT with extracted parasitics, which sign-off measures on the routed database.

Fewer copies for power
----------------------

On route 2 the 25%-load power ratio came out at 41.45% against its 40% limit (``power.rst``). Each gate copy's clock
pin is 2.19 fF in every size of ICG, and it switches every cycle whatever the load, so 1,388 gates put about 3 pF of
pin capacitance alone on the ungated tree. Counted on the placed database of route 2 (``flow/clock_gates.tcl``'s
splitting, no tree), the span limit, not the register count, set the number of copies:

.. list-table::
   :header-rows: 1

   * - registers per copy, span
     - gates
   * - 16, 20 um (route 2)
     - 1,388
   * - 16, 40 um
     - 921
   * - 24, 40 um
     - 744
   * - 32, 40 um
     - 651
   * - 32, 60 um
     - 469
   * - 64, 80 um
     - 277

The clock-tree stage was run again on the placed database of route 2 with copies of at most 32 registers within
40 um, and ``make power POWER_DESIGN=.../4_cts.odb`` measured both trees with placement wires, from the same
testbench runs:

.. list-table::
   :header-rows: 1

   * - tree
     - gates
     - idle
     - 25% load
     - full load (mW)
     - spread at SS (ps, 10 ps bins)
     - clock pins over 60 ps at TT (placement wires)
     - stage slack setup / hold (ps)
   * - 16 within 20 um (route 2)
     - 1,388
     - 3.29 mW, 13.16%
     - 10.18 mW, 40.67%
     - 25.03
     - -50 to +40
     - 2
     - -0.8 / +4.5
   * - 32 within 40 um
     - 651
     - 1.80 mW, 7.79%
     - 8.46 mW, 36.59%
     - 23.13
     - -50 to +70
     - 18
     - -4.7 / +2.3

The wider copies cost 10 to 20 ps of spread (17 registers, 15 of them the digit extractor's extracted digits, sit 45
to 70 ps after the mean) and more clock pins over 60 ps with placement wires (18 against 2). They save 1.5 mW at idle
and 1.7 mW at 25% load. Route 3 took them to the GDS (``third_route.rst``): the power targets passed there (idle
8.76%, 25% load 37.24%), but sign-off read 79.4 ps of clock pin slew at TT on 258 register pins, against 60 ps, so the
flow went back to copies of at most 16 registers within 20 um. Route 4 then kept the copies of 32 and put BUFx6f
leaf buffers of 16 registers behind each copy (``fourth_route.rst``).
