Power
=====

The slice waits for numeric fields most of the time, so its standard-cell power must fall with the traffic. At TT,
the enabled but idle slice may draw at most 15% of the full-load standard-cell power, and at one field in four cycles
at most 40%. At least 92% of the flops sit behind clock gates and at most 25% of the cells are SLVT.

Measurement
-----------

Activity comes from the netlist running the testbench's own runs. ``scripts/power_ratios.sh`` writes the netlist from
the database, builds cell models from the TT Liberty and simulates with Verilator under ``scripts/power_dump_top.sv``,
which starts the dump at the window each run prints, because the testbench writes no files. The dump is cut at the
window's end. OpenSTA then reads the netlist, the LVT, RVT and SLVT TT Liberty, ``constraints/func.sdc`` and the dump. A
routed database brings its SPEF and a placed one gets placement estimates.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Window
   * - full load
     - ``+test=workload``
     - 1600 fields in 1909 cycles
   * - idle
     - ``+test=idle``
     - 3000 cycles, enabled and quiet
   * - 25% load
     - ``+test=load25``
     - 800 fields in about 3200 cycles

The ratios count standard cells only. The SRAM macros are reported apart, and their figures are estimates, because
their Liberty is a typical-only abstract whose power does not follow activity. A run fails when the netlist does not
pass the testbench, when fewer than 95% of the pins get activity, or when a cell has no TT view. The self-test feeds
the full-load activity in place of the idle run's, and the idle ratio must fail.

``scripts/check_shares.tcl`` follows each flop's clock pin back through buffers and inverters, and counts the flop as
gated when that path ends on a clock gate's output. Its self-test clocks every gated flop from the free clock and swaps
every cell to SLVT, and both checks must fail.

Run ``make power`` and ``make shares``. The figures are in ``runs/power.rst``.

On the first placed database the 25%-load ratio was 39.28%, within a point of its limit, and per field the 25%-load
run spent about a third more energy than the full-load run (33.8 against 25.4 pJ). Operand isolation then forced the
multiplier's inputs to zero between fields, so every field of a sparse stream switched the array from zero and back.
The operands are now held in their issue registers instead, and the next placed database measured 34.59%.
