# Perham-NPE slice

`npe_slice` is the number parser of a data-center analytics ingest accelerator. It takes ASCII numeric fields from the
field splitter on a 256-bit AXI4-Stream, converts each to an IEEE 754 binary64 value rounded to nearest even with
subnormals, and hands the result and its tag to the column writer on a 64-bit AXI4-Stream, at one field per core cycle.
The fast path is the Eisel-Lemire method with a 651-entry power table in three SRAM banks. Fields it cannot finish go to
an exception queue that software drains over an 8-bit register ring. The slice is one flat ASAP7 macro at 0.85 GHz;
the chip carries eight.

![Placed slice, 442.80 x 88.56 um: front end under the north input pins, the three upright table banks, the scaler and
multiplier, and the exception queue macro in the north-east corner](runs/layout.png)

The picture is the placement of run place 4 (commit a2d6720). The slice is **not signed off**: the flow has not yet
produced a routed database, and the open items are listed below and in `signoff/pending`.

## Targets and results

Figures come from the runs named, on the commit given. Sign-off figures are from the machine's `signoff` command;
the others from the project's own scripts.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| bench, every run on the RTL | pass | 11 of 11 pass, 8.7 s | `runs/signoff_front.rst` (26dcc8b) |
| sustained throughput | one field per cycle, one more per ambiguous field | 1600 fields, 311 ambiguous, 1909 cycles (excess -2) | same |
| latency after the last beat | at most 20 cycles | 20 | same |
| coverage of lines and branches | 90% | 99.45% and 98.65% | same |
| mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | `runs/signoff_front.rst` (86ee43e) |
| constraints, early sign-off | pass | lock, taps, constrained, exceptions, sdc pass | `signoff --early` on place 4 (880ac66) |
| setup at SS, placed, ideal clocks | 0 ps (aim -59 ps at placement) | WNS -4.6 ps, TNS -58 ps | place 4 (a2d6720) |
| setup and hold after the clock tree | 0 ps | -58.4 ps setup, -7.3 ps hold | route 1 (a2d6720) |
| setup and hold at global route, after repair | 0 ps | -64.9 ps setup, +1.0 ps hold, no overflow | route 1 (a2d6720) |
| cells | about 50,000 | 60,083 after synthesis (`SLOT_CHARS` = 24) | `runs/slot_chars.rst` (eb5f03c) |
| starting utilization | 52% | 41% (upright banks set the strip height) | place 4 |
| outline | 5:1 | 442.80 x 88.56 um die | place 4 |
| routing, DRC, LVS, antennas | clean | not reached | |
| setup and hold at SS and FF, extracted | 0 ps | not reached | |
| static IR drop | at most 2% per rail | not reached | |
| SLVT share | at most 25% of cells | 0 of 64,021 cells | `runs/power.rst`, place 4 (a2d6720) |
| flops behind clock gates | at least 92% | 98.34% (9,014 of 9,166) | `runs/power.rst`, place 4 (a2d6720) |
| idle and 25%-load power, standard cells at TT | at most 15% and 40% of full load | 1.18% and 39.28%, placement wires, no clock tree yet | `runs/power.rst`, place 4 (a2d6720) |

## What is closed and what is open

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`), the review table (`doc/design_review.rst`), the
reference model with its table and vectors, the full RTL at `SLOT_CHARS` = 24, the self-checking testbench, unit
benches for every unit, the function checks of the sign-off command (lock, design, bench, coverage, mutants), the
constraints for both modes with the early sign-off passing, and the flow through placement with WNS within the aim.

Open:

- Routing. The first pass reached global routing with no overflow (after giving M6 its full capacity, since the
  upright banks block M1 to M4 across the whole strip) and -64.9 ps of setup slack after repair, and detailed routing
  had started when the session ended (`runs/first_route.rst`). The clock tree left 381 ps of insertion spread on
  `core_clk` between gated and free branches, which cost 3,265 hold buffers; that is the next fix. GDS, DRC, LVS,
  extraction, power, IR drop and the full sign-off run follow routing and have not run.
- Utilization is 41% against the starting 52%, because turned banks have no pin access (`runs/r5_pin_access.rst`).
- The cell count is about 20% over the estimate at the smallest slot width (`runs/slot_chars.rst`).
- The power ratios and shares were measured on the placed database only; the 25%-load ratio (39.28%) is close to its
  limit and must be measured again with the clock tree. The scan shift simulation through every chain, the four-state
  reset simulation and the hand-off views (LEF, Liberty, SPEF) are not built yet.
- RTL freeze is not declared.

## Building and testing

Tools: the installed OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
Verilator, Python 3, and the machine's `signoff` command, which is the project's sign-off and is required.

| Command | What it does |
|---|---|
| `make ci` | the test command: model checks, unit benches, sign-off lock, design, bench and mutants, the flow to global placement, `signoff --early` and the floorplan and scan check, side by side; prints `N passed, N failed` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | the flow stages into `build/flow`, each rerun when the content of its inputs changes |
| `make power`, `make shares` | the power ratios from the testbench's activity, and the gated-flop and SLVT shares |
| `tb/run_bench.sh` | the slice testbench on the RTL |
| `python3 model/check_model.py`, `python3 model/make_cases.py` | the reference model's checks, and the table and vectors |

`build/` is scratch and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, `npe_pkg.sv` first |
| `tb/` | the slice testbench, the project's SRAM models and a clock-gate model for local simulation |
| `tests/` | generated vectors (`cases/`) and the unit benches (`unit/`) |
| `model/` | the reference model, vector generator and the cycle model of the issue rule |
| `constraints/` | SDC by mode |
| `flow/` | ORFS synthesis settings and the Tcl stages from floorplan to finish, and the floorplan check |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | the run table and records, with the layout picture |
