# Perham-NPE slice

`npe_slice` is the number parser of a data-center analytics ingest accelerator. It takes ASCII numeric fields from the
field splitter on a 256-bit AXI4-Stream, converts each to an IEEE 754 binary64 value rounded to nearest even with
subnormals, and hands the result and its tag to the column writer on a 64-bit AXI4-Stream, at one field per core cycle.
The fast path is the Eisel-Lemire method with a 651-entry power table in three SRAM banks. Fields it cannot finish go to
an exception queue that software drains over an 8-bit register ring. The slice is one flat ASAP7 macro at 0.85 GHz;
the chip carries eight.

![Routed slice, 442.80 x 88.56 um: front end under the north input pins, the three upright table banks, the scaler and
multiplier, and the exception queue macro in the north-east corner](runs/layout.png)

The picture is the routed database of route 2 with its hold ECO (flow of commit 2369394, RTL freeze 4931c7c).
The slice is **signed off**: the machine's `signoff` command, with every check in both modes, ended in
SIGNOFF PASS (29 checks passed, 5 not applicable) on that database. Three targets that the command does not judge
stay open in `signoff/pending`: the 25%-load power ratio (41.45% against 40%), the starting utilization (43.4%
against 52%) and the cell count (69,817 against about 50,000).

The RTL is frozen at commit 4931c7c, with the outline: die 442.80 x 88.56 um (39,214 um2), set by the upright table
banks. At the specification's 52% the placed area (15,305 um2) would give a 396.7 x 79.3 um die, whose core is lower
than a bank.

## Targets and results

Figures come from the runs named. "Final" is route 2 with its hold ECO: the stages to detailed routing of route 2
(flow c3f96b3, byte for byte the same in 2369394), then the ECO, finish and GDS of commit 2369394, on the RTL of
commit 4931c7c. Sign-off figures are from the machine's `signoff` command; the others from the project's own scripts.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| sign-off command, every check, both modes | SIGNOFF PASS | SIGNOFF PASS: 29 passed, 5 not applicable | `runs/third_route.rst`, final (2369394) |
| bench on RTL and netlist, goals | pass | 15 of 15 items, gate-level 22 of 22; 1600 fields, 311 ambiguous, 1909 cycles (excess -2) | same |
| latency after the last beat | at most 20 cycles | 20 | same |
| coverage of lines and branches | 90% | 99.46% and 98.66% | CI on 33bace6 |
| mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | CI on 33bace6; final |
| equivalence, RTL against netlist, crossings, frozen against the routed database | pass | pass | final |
| setup at SS, extracted, 5% OCV | 0 ps | +0.37 ps (func); +904 ps (shift) | final |
| hold at SS, TT and FF, extracted | 0 ps | +0.54 ps at FF on `ring_in_data[7]`; the scan input path of route 2 now has a delay cell | final |
| port budgets, skew at port registers | within 5% of the period (58.8 ps) | 21.6 ps | final |
| clock pin slew at TT | at most 60 ps | 37.8 ps | final |
| slew, capacitance, fanout | Liberty and SDC limits | pass | final |
| routing, DRC, LVS | clean | pass (DRC on the deck's sampled windows, LVS by tracing metal to the cells' pins) | final |
| static IR drop | at most 2% per rail | 0.66% (4.6 mV) | final |
| SLVT share | at most 25% of cells | 2.17% (1,517 of 69,817) | `make shares`, final |
| flops behind clock gates | at least 92% | 98.38% (9,234 of 9,386) | `make shares`, final |
| idle power, standard cells at TT | at most 15% of full load | 14.34% (3.80 of 26.53 mW) | `make power`, final |
| 25%-load power, standard cells at TT | at most 40% of full load | **41.45%** (10.99 of 26.53 mW); 37.24% on route 3, which failed clock slew | `make power`, final; route 3 (0ead3a8) |
| scan shift through every chain | pass | 8 chains, 9,386 flops | `make scan-shift`, final |
| no unknown control output after reset | pass | pass (849 core and 92 ring cycles) | `make four-state`, final |
| cells | about 50,000 | 64,850 after synthesis, 69,817 placed and routed | final |
| starting utilization | 52% | 41.4% placed, 43.4% final (the upright banks set the strip height) | `make floorplan-final`, final |
| outline | 5:1 strip | 442.80 x 88.56 um die (5.000:1) | final |
| `make signoff` | runs end to end and passes | on the working build at 28e2ed0 (flow up to date): SIGNOFF PASS with 30 checks (record compared), every project check passed or open as listed, 1,474 s; from a clean clone it ran end to end on route 3 (see below) | 28e2ed0; 0ead3a8 and 787b215 |
| CI from a clean clone | pass, about 20 minutes | 6 passed, 0 failed, 1,075 s (beside a sign-off run) | 28e2ed0 |

SRAM power (about 9.7 mW in every run) is an estimate from the macros' typical-only views and is left out of the
ratios.

## What is closed and what is open

Closed: the specification and interface (`doc/`), the review table with the cases of the plan and of the changes
after the first route, the reference model and vectors, the frozen RTL, the testbench and unit benches, the
constraints of both modes, the flow from synthesis through the ECO stage (threshold-voltage swaps, then delay cells
placed and routed at hold misses) to the GDS, the hand-off views (`make handoff`), the netlist simulations, the power
and share scripts, `make signoff`, CI with coverage, and sign-off: SIGNOFF PASS on the final database.

Open:

- 25%-load power (41.45% against 40%). The clock tree and the 1,388 cloned gates cost about 3.8 mW at any load,
  which also puts idle at 14.34%. Route 3 cloned the gates to at most 32 registers within 40 um and met both power
  targets (37.24%), but broke the clock pin slew limit (79.4 ps on 258 pins), so the flow went back to route 2's
  groups (`runs/third_route.rst`). A buffer after each large copy, or a stronger gate, are the candidates.
- Utilization is 43.4% against the starting 52%, because turned banks have no pin access (`runs/r5_pin_access.rst`).
- The cell count is about 40% over the estimate.
- `make signoff` ran end to end from a clean clone of 0ead3a8, but on route 3: it rebuilt synthesis to routing byte
  for byte as route 2 up to placement, was stopped in the ECO stage, and reran from the ECO stage in the same clone
  at 787b215. Its command and power checks failed there (clock slew, an ECO net left open, and the pending rows of
  route 2), which led to commit 2369394. The final database was built by `make gds` in the working build folder,
  where only the ECO stage onward had new inputs; the whole chain has not run from a clean checkout at 2369394.

## Building and testing

Tools: the installed OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3, and the machine's `signoff` command, which is the project's sign-off and
is required.

| Command | What it does |
|---|---|
| `make ci` | the test command: model checks, unit benches, sign-off lock, design, bench, coverage and mutants, the flow to global placement, `signoff --early` and the floorplan and scan check, side by side; prints `N passed, N failed` |
| `make signoff` | rebuilds the flow to the GDS where inputs changed (from a clean checkout, everything), then runs the `signoff` command and the project's own checks below, each even when an earlier one failed |
| `make synth` ... `make route`, `make eco`, `make finish`, `make gds` | the flow stages into `build/flow`, each rerun when the content of its inputs changes |
| `make scan-shift`, `make four-state` | the scan shift simulation through every chain and the four-state reset simulation of the final netlist |
| `make floorplan-final` | the floorplan and scan targets (utilization, outline, keep-outs, pins, macros, chains, layers) on the final database |
| `make power`, `make shares` | the power ratios from the testbench's activity, and the gated-flop and SLVT shares |
| `make handoff` | the hand-off views in `build/handoff`: GDS, LEF, netlists, Liberty and SPEF for each corner, SDC, a manifest |
| `tb/run_bench.sh` | the slice testbench on the RTL |
| `python3 model/check_model.py`, `python3 model/make_cases.py` | the reference model's checks, and the table and vectors |

Each of the project's own checks runs a self-test that damages its input and must see it fail. `build/` is scratch and
is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, `npe_pkg.sv` first |
| `tb/` | the slice testbench, the netlist simulations, the project's SRAM models and a clock-gate model for local simulation |
| `tests/` | generated vectors (`cases/`) and the unit benches (`unit/`) |
| `model/` | the reference model, vector generator and the cycle model of the issue rule |
| `constraints/` | SDC by mode |
| `flow/` | ORFS synthesis settings, the Tcl stages from floorplan to ECO and finish, the hand-off views and the floorplan check |
| `scripts/` | the power, share, scan-shift and four-state scripts |
| `mk/` | make fragments for the checks, CI, sign-off, power, hand-off and netlist simulations |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, review table, integration notes, power |
| `runs/` | the run table and records, with the layout picture and report excerpts |
