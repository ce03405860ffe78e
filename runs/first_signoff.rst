First sign-off run
==================

The sign-off command ran with every check on the database of route 1 (commit a2d6720, ``first_route.rst``), in
both modes, as ``signoff run signoff/npe_slice.toml -D flow=build/flow/run1 -j 6``. It took 24 minutes and ended in
SIGNOFF FAIL, with 23 checks passed and six failed. The whole output is in ``excerpts/signoff_route1.txt``.

What passed
-----------

Size, placement, structure, grid, design, LVS (metal and vias traced to the cells' pins, since the kit has no LVS
deck), parasitics, corners, macros, equivalence with the synthesized netlist, the bench on RTL and on the gate-level
netlist, coverage, mutants, constraints, exceptions, SDC, static IR drop, DRC on 81 of the 405 windows (42,247
markers in 16 rules that stock blocks also break, which the command does not judge) and the three goals.

What failed, and the fix
------------------------

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
     - fix
   * - slack
     - setup -66.4 ps at SS, 98 endpoints; hold -7.5 ps at FF, 2 endpoints; output hold -3.6 ps at FF, 16 outputs
     - the RND correction path ran through a ripple add of the low word's carry into the high word, and the rounding
       increments in PACK were ripple chains; hold buffers on the input stream paths cost setup
     - explicit prefix trees (commit 6886aec); a balanced clock tree, below
   * - clocks
     - port registers up to 152 ps from the mean at SS (limit 58.8 ps); clock pin slew 138 ps at TT (limit 60 ps)
       on 409 pins
     - the tree balanced the clock gates, not the registers behind them, and each gate drove a tree of its own
       over up to a few hundred registers
     - the gates are cloned so that each drives at most 16 registers directly, and the tree is built on the clock
       nets alone
   * - electrical
     - 13 pins over the 320 ps slew limit, worst 394 ps on a scan input
     - long scan steps and the ``scan_en`` tree, repaired with global-route estimates
     - repair after global routing with 20% slew and capacitance margins
   * - crossings
     - 404 crossings with no entry
     - the configuration listed none
     - entries for the ring handshake, the held command and response words, and the two resets
   * - rtl
     - read_slang failed
     - the RTL was edited while the run read it, so a new module was missing from the file list of that moment
     - none needed; the next run reads a stable tree
   * - record
     - no row in ``runs/signoff.csv``
     - the first run
     - the next full run is recorded

The four-state simulation (``make four-state``) of the same netlist also failed, because every ``scan_out`` showed a
data register without a reset. The scan stage now ends each chain on a free flop with a synchronous reset. The scan
shift simulation passed on all eight chains.
