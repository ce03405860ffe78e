Power ratios and shares on place 4
==================================

The project's scripts measured the power targets on the placed database of place 4 (commit a2d6720), because no
routed database exists yet. ``make power POWER_DESIGN=build/flow/3_place.odb`` simulates the testbench's workload,
idle and load25 runs on the netlist written from that database, dumps each run's activity over the window the run
prints, and reads it in OpenSTA at TT with placement wire estimates. ``make shares SHARES_DB=build/flow/3_place.odb``
counts the gated flops and the SLVT cells.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Measured
   * - idle standard-cell power
     - at most 15% of full load
     - 0.2141 mW against 18.1284 mW, 1.18%
   * - 25%-load standard-cell power
     - at most 40% of full load
     - 7.1214 mW against 18.1284 mW, 39.28%
   * - flops behind clock gates
     - at least 92%
     - 9,014 of 9,166, 98.34%
   * - SLVT cells
     - at most 25%
     - 0 of 64,021, 0%

Every pin of the netlist was annotated from the simulation (100%). The SRAM power in the same runs, about 9.67 mW in
each, is an estimate from the macros' typical-only Liberty and is left out of the ratios, which cover standard cells
only. The 25%-load ratio is close to its limit: the clock tree, which the placed database does not have yet, adds
power that scales little with load, so the ratio must be measured again on the routed database.

Each script was seen to fail on a bad input: the power self-test feeds the full-load activity as idle (100%, fails
the 15% limit), and the shares self-test moves every gated flop onto the free clock and every cell to SLVT (0% gated,
100% SLVT, both fail).

Place 5
-------

Operand isolation forced the multiplier's inputs to zero between fields, so every field of a sparse stream switched
the array twice, and the 25%-load run spent a third more energy per field than the full-load run. Commit 06d76ff
leaves the operands in their issue registers instead. ``make power POWER_DESIGN=build/flow/3_place.odb`` on place 5
(RTL freeze, commit 4931c7c, placement wires, no clock tree) then gave::

   PASS idle_power_ratio: standard cells 0.3025 mW against 18.3447 mW at full load, 1.65% (at most 15%)
   PASS load25_power_ratio: standard cells 6.3455 mW against 18.3447 mW at full load, 34.59% (at most 40%)

.. list-table::
   :header-rows: 1

   * - database
     - idle
     - 25% load
     - full load (mW)
   * - place 4 (a2d6720), operands forced to zero
     - 1.18%
     - 39.28%
     - 18.13
   * - place 5 (4931c7c), operands held
     - 1.65%
     - 34.59%
     - 18.34
   * - route 2 (c3f96b3), routed, with its SPEF
     - 14.34%
     - **41.45%**
     - 26.53
   * - clock tree 2 (route 2's tree), placement wires
     - 13.16%
     - **40.67%**
     - 25.03
   * - clock tree 3, copies of at most 32 registers within 40 um, placement wires
     - 7.79%
     - 36.59%
     - 23.13
   * - route 3 (0ead3a8, ECO 787b215), routed, with its SPEF
     - 8.76%
     - 37.24%
     - 24.46
   * - route 2 with its hold ECO (2369394), routed, with its SPEF
     - 14.34%
     - **41.45%**
     - 26.53
   * - route 4 (f701baa), two-level gating, routed, with its SPEF
     - 9.74%
     - 37.70%
     - 26.44
   * - route 5 and the release rebuild (175a724, 0dde4e1), routed, with its SPEF
     - 9.94%
     - 37.84%
     - 26.50

On the routed database ``make power`` gave::

   PASS idle_power_ratio: standard cells 3.8035 mW against 26.5256 mW at full load, 14.34% (at most 15%)
   FAIL load25_power_ratio: standard cells 10.9940 mW against 26.5256 mW at full load, 41.45% (at most 40%)

The clock tree and the 1,388 cloned clock gates, which the placed database did not have, draw about 3.8 mW whatever
the load, so both ratios rose by about 7 points. ``make shares`` on the same database counted 9,234 of 9,386 flops
behind clock gates (98.38%) and 1,517 of 69,814 cells SLVT (2.17%). The 25%-load miss was listed in
``signoff/pending`` until commit 175a724.

Later routed databases
----------------------

Each clock-gate copy's clock pin (2.19 fF in every ICG size but the DC cells, which are not used) switches every cycle, so the number of copies sets most
of the constant power. Route 3 cloned the gates to at most 32 registers within 40 um (651 gates instead of 1,388) and
met both power targets (idle 8.76%, 25% load 37.24%), but sign-off read 79.4 ps of clock pin slew at TT on 258
register pins against 60 ps (``third_route.rst``). Route 2 with its hold ECO keeps route 2's tree, so its ratios are
route 2's: idle 14.34% passes, and 25% load at 41.45% misses its 40% limit. Routes 4 and 5 keep route 3's 651 gates
and give each copy a BUFx6f leaf for every 16 of its registers (``fourth_route.rst``). Route 5, which the release
rebuild repeats, meets both ratios (idle 9.94%, 25% load 37.84%), and the 25%-load row is gone from
``signoff/pending``.

Energy per field at 25% load
----------------------------

On route 2 with its hold ECO (with its SPEF), the load-dependent part of the 25%-load power is 31.6% of the
full-load one, not 25%, so a sparse field seemed to cost 1.27 times as much. We counted the fields from the stream
handshakes in each run's window and read power by register group at TT, with the idle power taken off group by
group, on the runs of ``make power`` and on two control runs of a copy of the bench (outside the repository): the
25%-load field list sent back to back (dense25) and the full-load list sent with gaps of 2 to 4 cycles (sparsefull).
The power reads matched ``make power`` to the microwatt. That bench copy is not committed, so the dense25 and
sparsefull figures below cannot be reproduced from this checkout.

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - fields in
     - fields per cycle
   * - full load
     - 1,908
     - 1,599
     - 0.838
   * - 25% load
     - 3,231
     - 799
     - 0.247

Three effects multiply to the 1.27:

* field rate (1.18, measurement): the full-load run carries 0.838 fields a cycle, since 19.4% of its fields take a
  second pass, while the 25%-load run offers a field on 25% of the cycles. With full-load energy per field at the
  25% run's rate the ratio would be 39.62%.
* field mix and order (1.023, measurement): the full-load run holds its 300 zeros in three blocks of identical
  fields, and the 25%-load run interleaves 80% random values, 10% fractions and 10% zeros. Its input data bits
  toggle 41.3 times a field against 34.5, and dense25 reads the same 41.4, so this follows the sequence, not the
  rate. The ratio with it is 40.21%.
* sparse traffic (1.048, design): the rest, up to 41.45%. sparsefull measured 40.78%.

.. list-table:: Energy per field by group at TT (pJ), idle subtracted
   :header-rows: 1

   * - group
     - full load
     - 25% load
     - from sparsity
     - from the sequence
   * - exact-fraction predictor logic
     - 3.44
     - 4.22
     - +0.62
     - +0.16
   * - clock gates (1,388 copies)
     - 2.60
     - 3.05
     - +0.55
     - -0.11
   * - field aligner logic
     - 0.71
     - 0.94
     - +0.06
     - +0.17
   * - table address and select logic
     - 0.10
     - 0.28
     - +0.17
     - +0.02
   * - multiplier registers
     - 4.00
     - 3.91
     - +0.12
     - -0.21
   * - issue queue registers
     - 0.49
     - 0.36
     - -0.18
     - +0.05
   * - all standard cells
     - 31.89
     - 34.19
     - +1.56
     - +0.74

The design causes of the sparse part, with the change each would take and its estimated gain in the 25% ratio:

* The predictor's operand is the significand ANDed with the candidate bit, which includes the field's valid, so it
  goes to zero and back around every isolated field (40% of the group's toggles at 25% load). Masking with the last
  valid field's candidate bit instead would keep it, about 0.25 points.
* Each isolated field switches the clock gates' enables (the multiplier stages' valids, the issue and round gates)
  on and off, 946 enable-pin toggles a field against 132 at full load. This is the cost of gating every field, and
  it falls with the number of gate copies.
* The table's bank address returns to the held write index and its read select to zero between lookups, which
  toggles the 128-bit selected entry. Holding both between lookups would save about 0.1 points.

The RTL stays frozen at 4931c7c for this release, so the predictor and table changes are not made: together they
are worth about half a point and would need a new synthesis and verification of both units. They are listed as
open in the README. The multiplier is not a cause: its operands hold between fields, and its energy per multiply is
the same at both loads.

The predictor and table changes
-------------------------------

Commit b4cf6a3 makes both changes: the predictor masks its operand with the held candidate bit, and the table keeps
its bank address and read select between lookups (specification, Power). Both registers that the changes feed load on
the same cycles with the same values as before, so no output changes; the unit benches, the bench, coverage and
mutants passed on it, and CI passed on it in a clean clone. ``make power`` on the placed databases of the two RTL
versions, each from a flow run of the committed scripts, at TT with placement wire estimates:

.. list-table::
   :header-rows: 1

   * - placed database
     - idle (mW)
     - 25% load (mW)
     - full load (mW)
     - logic dynamic at idle, 25%, full (mW)
     - ratios
   * - release 1.0 (7b0e2a9)
     - 0.3025
     - 6.3455
     - 18.3447
     - 0.166, 5.982, 18.301
     - 1.65%, 34.59%
   * - b4cf6a3
     - 0.2262
     - 6.2642
     - 18.9710
     - 0.141, 5.968, 18.375
     - 1.19%, 33.02%

Most of the fall in the 25%-load ratio comes from the full-load figure, and most of that from leakage: the release
placement reads a logic leakage of -0.509 mW at full load, against +0.044 mW here. None of the 68,662 leakage values
in the kit's TT Liberty files is negative, so the negative sum comes from how the timer weighs the cells' state-
dependent leakage with the simulated states; its cause was not looked into further. With the release's full-load
figure, the new 25%-load figure would give 34.15%, so the design change is worth about 0.4 points at placement, as
estimated above.

On the routed database of route 6 (``route6.rst``), with its SPEF, ``make power`` gave 37.23% at 25% load and 9.77%
idle, against 37.84% and 9.94% for release 1.0, and 9.59 mW at 25% load against 10.03 mW.
