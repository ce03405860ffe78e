Two-level clock gating and route 4
==================================

Route 2 met every sign-off check but left the 25%-load power at 41.45% of full load, against 40%. Its 1,388 gate
copies of at most 16 registers each switch on every cycle whatever the load, and with the clock tree they draw about
3.8 mW at any load. Route 3 had copies of at most 32 registers within 40 um (651 gates) and met both power ratios
(37.24% and 8.76%), but a copy of 32 registers driving them directly reached 79.4 ps of clock pin slew at TT on 258
register pins, against 60 ps (``third_route.rst``). This record covers the structure that keeps route 3's gate count
and puts a leaf buffer between each copy and its registers, the trials that led to it, and route 4 on it.

Structure
---------

``flow/clock_gates.tcl`` clones each gate until every copy clocks at most 32 registers within 40 um, as in route 3.
Each copy then drives one BUFx6f leaf for every 16 of its registers within 20 um, placed among them, so no driver
behind a gate has more load than a route 2 copy had. The leaves switch only in enabled cycles. Every gated register
is one copy and one leaf below the tree.

A copy with a single light leaf reaches its registers earlier than a copy with six leaves, and free registers have
neither stage. ``flow/cts.tcl`` therefore adds buffers ahead of each early group, a BUFx4f ahead of a copy's clock
pin and a BUFx6f ahead of a group of free registers, until the group's mean arrival at SS is within 12 ps of the
clock's mean register arrival.

Judging before routing
----------------------

Placement wires read clock pin slew low: on route 2 and route 3 the placement estimate was 32.5 and 59.3 ps against
sign-off's 37.8 and 79.4 ps. The estimate used here routes the clocked database globally, estimates the wires from
those routes, and reads the slew at every register clock pin with the TT libraries, as sign-off measures it. It read
37.1 ps on route 2 and 71.8 ps on route 3, within 8 ps of sign-off and on the low side. The script was a scratch
session in the build folder and is not committed, so the global-route slew estimates in this record cannot be
reproduced from this checkout. Power at the tree stage is ``make power`` on the clocked database, with placement
wires. On route 3 that read about 0.7 points below the routed figure.

.. list-table::
   :header-rows: 1

   * - trial
     - copies
     - buffers ahead of copies
     - setup, hold at the tree (ps)
     - hold buffers
     - register clock slew at TT, global-route estimate (ps)
     - 25%-load and idle power at the tree
   * - route 3 (copies of 32, no leaves)
     - 651
     - none
     - -4.7, +2.3
     - 564
     - 71.8 (sign-off 79.4)
     - 37.24%, 8.76% (routed)
   * - leaves, free chains ending in BUFx4f, no copy balancing
     - 651
     - none
     - -8.1, -0.7
     - 795
     - 55.1 at a BUFx4f free chain end driving 16 to 22 registers
     - 36.16%, 7.45%
   * - as above, balancing with the mean taken again each round
     - 651
     - 533
     - stopped
     - 
     - 
     - 
   * - leaves, copy balancing against one mean, free chains ending in BUFx6f (route 4)
     - 651
     - 223
     - -5.8, +0.4
     - 928
     - 43.9 (ring free chain end, BUFx6f with 17 registers)
     - 37.18%, 8.93%

Without balancing, copies with one leaf were about 12 ps early and copies with six about 15 ps late, and the tree stage
needed 795 hold buffers. The first balancing version took the mean again in each round. Each round of buffers moved
the mean later, so the next round found more groups early, and the run was stopped at 533 buffers. With the mean
taken once before the first round, one round added 223 buffers and the next none. Those buffers switch on every
cycle, which cost about one point of the 25%-load ratio. The gate and SRAM clock pins, which sign-off's clock pin
slew check does not count, read up to 79 ps in the same estimate, on tree leaves that drive eight to ten gate clock
pins.

Route 4
-------

``make signoff`` ran in a clean clone of commit f701baa with an empty build folder, at 4 threads and 8 for detailed
routing and the ECO's router.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - clock tree
     - 547 copies of 104 gates, 1,388 leaves, 223 buffers ahead of copies and 24 ahead of free groups; 928 hold
       buffers; setup -5.8 ps, hold +0.4 ps
   * - global route
     - no overflow; before repair setup -95.4 ps and hold -35.6 ps, after repair setup -28.4 ps (TNS -409 ps), hold
       +9.9 ps, 388 hold buffers
   * - detailed route
     - 22,162, 2,542, 1,727, 50, 7, 7, then 0 violations, 39.5 minutes, peak 28.1 GB
   * - ECO
     - setup -12.4 ps (TNS -127 ps) on the routed wires; 167 SLVT swaps to +1.6 ps; 9 delay cells at hold misses of
       -0.8 to +4.7 ps

The final stage read setup +1.6 ps at SS and hold +5.1 ps at FF; 70,370 cells, 2.2% SLVT. The ``signoff`` command
ran on that database with every check in both modes, from ``make signoff``::

   SIGNOFF FAIL npe_slice (not signed off): 25 passed; failed: slack, clocks, record; open: goals

* clocks: clock pin slew at TT was 31.4 ps (route 2: 37.8 ps, route 3: 79.4 ps), so the leaves did what they were
  for. Port skew at SS failed: ``u_front_end.u_input_stage.field_open`` was clocked 71.8 ps before the mean of
  352 ps, against 58.8 ps allowed, and 5 of 375 port registers were over. All five, and the next six (46 to 55 ps
  early), are free registers, the valid and ready flags of the stream. The tree stage had put every free group
  within 12 ps of the mean on placement wires, which read a gated branch's copy and leaf stages too fast.
* slack: hold at FF of -2.0 ps from ``ring_in_data[6]`` to ``u_ring_node.held_entry[6]``, 5 endpoints from
  ``ring_in_data`` by 6.8 ps in all. The flow's own session read the same path at +7.4 ps, so the ECO stage's 5 ps
  margin did not reach it.
* record: power and timed endpoints moved from route 2's recorded figures, as expected for a new tree.

The project's scripts on the same database: scan shift, four state and floorplan passed (utilization 43.2%, open in
``signoff/pending``).

Route 5: free groups balanced on global-route wires
---------------------------------------------------

Two changes followed, both from the sign-off reports of route 4 (commit 175a724). The global-route stage measures
every free register group again on global-route wires, after routing and before repair, and puts a BUFx6f ahead of
each group whose mean arrival at SS is more than 12 ps before the clock's mean. It found 22 of the 24 groups early,
by 13 to 79 ps (``field_open``'s group among them, as sign-off had shown), and one round brought all within 12 ps. The
first try of this stage stopped with signal 8 inside ``insert_buffer``, because the detailed placer it calls to
legalize the new cell had not been set up in that session; a ``detailed_placement`` ahead of the edits cured it. The
ECO stage now also gives every endpoint of an input-port path below 15 ps of hold a delay cell sized for 22 ps,
since sign-off read those paths up to 9.4 ps worse than the flow's session did.

``make signoff`` ran again in the same clone at 175a724. Only the global-route stage and those after it had new
inputs, so synthesis, placement and the clock tree are route 4's, from the clean checkout. It took 125 minutes.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - global route
     - 22 buffers ahead of free groups; after repair setup -25.2 ps, hold +9.9 ps, 390 hold buffers
   * - detailed route
     - 21,790, 2,704, 1,865, 36, 7, 6, 6, then 0 violations, 35.4 minutes at 8 threads, peak 28.6 GB
   * - ECO
     - setup -7.7 ps on the routed wires; 141 SLVT swaps to +4.5 ps; 64 delay cells (55 on input-port paths);
       128 nets routed again, 0 violations
   * - final
     - setup +4.5 ps at SS, hold +5.0 ps at FF; 70,447 cells, 2.2% SLVT

The ``signoff`` command, every check, both modes (``excerpts/signoff_route5.txt``)::

   SIGNOFF FAIL npe_slice (not signed off): 27 passed; failed: record; open: goals

Every check passed but the record, whose figures were route 2's (power 21.95 against 22.98 mW, timed endpoints
40,122 against 41,596), and the outline goal, which is open in ``signoff/pending``. A run with ``--record`` then
wrote the new figures and ended in SIGNOFF OPEN with 28 checks passed and the outline goal open
(``excerpts/signoff_route5_record.txt``). The release rebuild is in ``release.rst``.

.. list-table::
   :header-rows: 1

   * - figure
     - route 2 (final before)
     - route 4
     - route 5
   * - setup at SS
     - +0.37 ps
     - +1.6 ps
     - +4.5 ps
   * - hold, worst over SS, TT and FF
     - +0.54 ps
     - -2.0 ps
     - +3.4 ps (FF, ``ring_in_data[7]``)
   * - port skew, core_clk at SS (limit 58.8 ps)
     - 21.6 ps
     - 71.8 ps
     - 57.6 ps
   * - clock pin slew at TT (limit 60 ps)
     - 37.8 ps
     - 31.4 ps
     - 35.6 ps
   * - IR drop, VDD and VSS
     - 0.66%, 0.57%
     - 
     - 1.04%, 0.73%
   * - idle and 25%-load power ratios
     - 14.34%, 41.45%
     - 9.74%, 37.70%
     - 9.94%, 37.84%
   * - full-load standard-cell power at TT
     - 26.53 mW
     - 26.44 mW
     - 26.50 mW

Port skew passes with 1.2 ps to spare, so it is the figure to watch in any change to the tree. The scan shift,
four-state, floorplan, power, share and hand-off checks all passed on route 5 (utilization 43.2% and the hand-off
shift SDC open as listed).
