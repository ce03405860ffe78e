Faults that passed CI, and the tests that catch them
====================================================

Each row is a one-line fault in the RTL that passed every test in CI at the commit named, where it shows at the ports
of ``npe_slice``, and the test added for it. The RTL is not changed for any of them. Each fault was run in a scratch
copy of the repository (``git archive``), never in the checkout.

.. list-table::
   :header-rows: 1

   * - Fault
     - Where it shows
     - Test
     - Bench with the fault
   * - ``rtl/npe_input_stage.sv`` line 120: ``beat_valid <= 1'b0;`` in the reset branch removed (commit 96be261)
     - ``out_tvalid``, ``out_tuser``, ``out_tdata``: ``beat_valid`` holds its value through a core reset. When the
       beat taken at the last edge before the reset acts ends a field, the front end takes the beat registers' old
       beat again at the first edge after the reset, and that field comes out with a tag that the reset flushed.
     - bench ``resets``, case "core reset while one-beat fields stream at one a cycle" (b963ccc)
     - ``resets`` FAIL, 3 errors, the first "result at edge 10129 for tag 496 with no field in flight (lost,
       duplicated or never sent): status 0 data 412b92fa00000000"

Lost beat_valid reset
---------------------

The interface document (Resets) says that fields accepted in the two cycles before a core reset takes effect are lost
without results. Every core reset that the bench applied before b963ccc came with no beat at that last edge: the
driver was held, the output queue was full, or the stream was idle. Verilator, run without ``+verilator+rand+reset``, starts every variable at 0, so
``beat_valid`` was low when each of those resets began, and the fault changed nothing.

The new case streams 160 one-beat fields at one a cycle and drops ``core_rst_n`` 40 cycles in, for 20 cycles. It
fails unless the last beat before the reset was taken at the second edge after the pin fell (the last edge before the
synchronized reset acts) and ended a field, so it cannot pass without reaching that state. It then fails on any result
before a field is accepted again, on a result whose tag is not in flight, and on the counters afterwards; the rest of
the stream must go through once the enable bit is set.

With the fault, the run printed two further errors: "results came out after a core reset in a stream, before any
field was accepted again", and "118 beats were never accepted" (the stream did not resume after the reset; the cause
was not traced). With the stream given a gap of 3 cycles ahead of each field, the case failed on its own condition:
"the last beat before the core reset was taken at edge 10094 (end of a field: 1), not at edge 10096 as the last beat of
a field".

To repeat, from a clean copy of the repository::

   sed -i "120s/beat_valid <= 1'b0;/;/" rtl/npe_input_stage.sv
   tb/run_bench.sh resets

Without the fault, at b963ccc: all 12 bench runs passed (``tb/run_bench.sh``, 3.9 s), the ``resets`` run prints the
same latency figure as before the case (12 cycles), and ``signoff run signoff/npe_slice.toml --only
design,bench,coverage,mutants`` gave SIGNOFF PARTIAL with all four passing: bench 16 of 16 items, lines 99.46%,
branches 98.68%, mutants 30 of 30 and control mutants 20 of 20 caught.

The gate-level simulation of the ``signoff`` command (``--only gatesim``) on the synthesized netlist of CI's clean
clone of 6f4f600 passed all 12 runs, ``resets`` included, from three random starts and from all ones. The final
netlist was not simulated with the new case: no routed database was on the machine, and that part of the check
failed for the missing file.
