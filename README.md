# Perham-NPE slice

`npe_slice` is the number parser of a data-center analytics ingest accelerator. It takes ASCII numeric fields from the
field splitter on a 256-bit AXI4-Stream, converts each to an IEEE 754 binary64 value rounded to nearest even with
subnormals, and hands the result and its tag to the column writer on a 64-bit AXI4-Stream, at one field per core cycle.
The fast path is the Eisel-Lemire method with a 651-entry power table in three SRAM banks. Fields it cannot finish go to
an exception queue that software drains over an 8-bit register ring. The slice is one flat ASAP7 macro at 0.85 GHz;
the chip carries eight.

![Routed slice, 442.80 x 88.56 um: front end under the north input pins, the three upright table banks, the scaler and
multiplier, and the exception queue macro in the north-east corner](runs/layout.png)

The latest release is **release 1.2**, built from commit 10393ed, and the slice is **not signed off**, because the
outline goal is open. Releases are named by the commit that their `make signoff` ran in (`runs/releases.rst`).
Release 1.2 is the layout of the RTL of 6465831, which repairs three port defects of release 1.1
(`runs/port_defects.rst`), and the first with spare cells. Every figure below comes from its run: `make signoff`
in a clean clone of 10393ed with an empty build folder built every stage to the GDS in 149 minutes (final database
sha256 34113b8f..., which the picture shows). Signing that database off took changes to the sign-off
configuration, the record, the shift-mode SDC and four of the project's own checks, none of them an input of a flow
stage (`runs/release_1_2.rst`). In the same clone, fast-forwarded to them, a second `make signoff` rebuilt nothing
and ran the project's own checks (at 8988a67), and the `signoff` command with every check in both modes, the
release run and `make handoff` ran on the same database at 3510093.

The `signoff` command ended in SIGNOFF OPEN: 29 checks passed, and the only failure is the outline goal, which
stands in `signoff/pending` (`runs/excerpts/signoff_release_1_2.txt`). With `--release`, which allows nothing open, it
ended in SIGNOFF FAIL on the same database on the same goal alone (`runs/excerpts/signoff_release_run_1_2.txt`).

48 islands of 14 spare cells, each with its own tie cell, lie over the rows so that every point of them is within
34 um of an island (1.17% of the standard-cell area, over the specification's aim of 1.1%, which the specification's
Spare cells section allows when the reach islands alone take more). `flow/eco_metal.tcl` implements a gate-level
change list by reconnecting pins of placed cells only (`runs/spare_cells.rst`). On a copy of the release 1.2
database its status trial (one spare OR2 into a status register) routed to 0 violations and passed `frozen` with
the base layers kept, `crossings`, `lvs` and `slack` of the `signoff` command, but `equiv` left one register
undecided, which fails it (listed under Open).

## Targets and results

Sign-off figures are from the `signoff` command, the others from the project's scripts, all from the runs named above in
the clone of release 1.2. Release 1.1's figures are in `runs/release_1_1.rst`.

| Target | Specification | Measured |
|---|---|---|
| sign-off command, every check, both modes | SIGNOFF PASS | SIGNOFF OPEN: 29 passed, outline goal open |
| setup at SS, extracted, 5% OCV | 0 ps | +0.6 ps |
| hold at SS, TT and FF | 0 ps | +5.3 ps at FF |
| port skew at SS, each clock | at most 58.8 ps | 43.6 ps (the larger of the two clocks) |
| clock pin slew at TT, at the registers | at most 60 ps | 30.4 ps |
| static IR drop | at most 2% per rail | 0.44% VDD, 0.47% VSS |
| idle power, standard cells at TT | at most 15% of full load | 9.73% (2.50 of 25.70 mW) |
| 25%-load power, standard cells at TT | at most 40% of full load | 37.25% (9.57 of 25.70 mW) |
| flops behind clock gates | at least 92% | 98.39% |
| SLVT share | at most 25% | 1.72% (1.69% with the spare cells) |
| latency after a field's last beat (sign-off bench) | at most 20 core cycles | 20 cycles |
| throughput (sign-off bench) | one field a cycle, one more per ambiguous field | 1,909 cycles for 1,600 fields with 311 ambiguous, against 1,911 allowed |
| spare cells | about 1.1% of the standard-cell area, every kind within 40 um | 1.17%, every logic cell within 34.7 um of each kind |
| scan shift, four-state reset, floorplan | pass | pass, but utilization **43.0%** against 52% (open) |
| outline goal | die at most 31,470 um2 | **39,214 um2** (open, upright banks) |
| hand-off views and SDC read-back | pass | pass in both modes, with no unconstrained endpoint in OpenSTA at SS and FF |
| cells | about 50,000 (estimate) | 64,681 after synthesis, 69,810 routed without the 1,344 spare cells and ties (see the specification, Size) |
| CI from a clean clone | pass, about 20 minutes | 6 passed, 0 failed, 7.1 minutes at 6f4f600 (424 s), with an empty HOME |

SRAM power is an estimate from the macros' typical-only views and is left out of the ratios. The worst setup path
through the port repair's new path, from the product register through RND's grant into the input control, has
+208.0 ps at SS (`make grant-path`, `runs/port_defects.rst`).

## What is closed and what is open

Closed:

- The three port defects of release 1.1 (owed-slot timing, output-queue credit at 23 results, the first ring cycle
  after a ring reset) are repaired in the RTL, each with a directed test in the slice testbench that failed before
  and passes after, and laid out in release 1.2 (`runs/port_defects.rst`).
- A one-line fault that passed CI at 96be261, the input stage's `beat_valid` left out of the core reset, now fails
  the bench's `resets` run, in a case that resets the core while one-beat fields stream (`runs/fault_tests.rst`). No
  RTL changed for it.
- Spare cells are in the layout, each kind within 34.7 um of every logic cell, and the floorplan check judges their
  ties, open outputs, placement status and reach on the final database.
- The timing ECO stage's routing runs again in a fresh session, with the net freed, when the router stops on a pin
  without an access point (DRT-1231); release 1.2 needed two such rounds.
- The two-level clock gating meets the power ratios and the clock slew limit.
- Every sign-off check passes but the outline goal.
- `make signoff` rebuilds every result and the hand-off views from a clean clone.
- The hand-off views include generated SDC, read back in OpenSTA with every endpoint constrained in both modes, and
  a short power report. They are written one corner a session, from the SDC without its driving cell.
- Every layout figure of the integration notes is generated from the final database and its hand-off steps
  (`scripts/pin_table.tcl`).

Open:

- The outline goal (39,214 against 31,470 um2) and the starting utilization (43.0% against 52%) are both set by the
  upright table banks (`runs/r5_pin_access.rst`). The release run fails on the goal.
- The setup margin is thin: +0.6 ps at SS (release 1.1: +1.7 ps).
- DRC of release 1.2 covers 187 of the 405 windows: the default draw and seeds 1 to 3 of the drc check passed, and
  the other 218 windows, most of the west strip, the east end and the bank columns, were checked in no run
  (`runs/release_1_2.rst`). Release 1.1 needed 138 draws to cover every window.
- The spare area is 1.17% of the standard-cell area, over the aim of 1.1%.
- The timing ECO stage's placement of a macro pin's hold cell beyond the macro's halo (6465831) has not run: no hold
  endpoint at a macro pin needed a cell in release 1.2.
- The metal-only ECO trial is not passed: `equiv` against the patched RTL's synthesis could not decide
  `u_scaler.u_exact_predictor.sum_row[56]`, a register far from the change and one of the 7 points that the rtl
  check also leaves to random cycles; its `drc` result is in `runs/spare_cells.rst`.
- The rtl check's proof on release 1.2 lists the ring node's receive state as moved, since synthesis recodes it
  one-hot and the check failed on it without the entry (`runs/release_1_2.rst`).

What the `signoff` command leaves unchecked, by its own notes (`runs/excerpts/signoff_release_1_2.txt`):

- Equivalence of the netlist with the RTL is compared with `scan_en` low only, and the scan outputs are not compared.
  The scan shift simulation covers the chains.
- 7 of the 28,930 compare points rest on 20,000 random cycles rather than a proof.
- The crossing search skips the shift mode.
- The drc check of one run covers 81 of the 405 windows of the die.
- The kit has no LVS deck, so the GDS's metal and vias are traced to the cells' pins and no device is extracted. The
  SRAMs are black boxes in LVS and DRC.
- The activity comes from a simulation without cell delays, so glitch power is left out. SRAM power, IR drop and
  the timing of paths through the SRAMs rest on typical-only views and are estimates.
- One set of RC rules serves the slow and the fast corner.

## Building and testing

Tools: the installed OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3, and the machine's `signoff` command, which is the project's sign-off and
is required.

| Command | What it does |
|---|---|
| `make ci` | the test command: model checks, unit benches, sign-off lock, design, bench, coverage and mutants, the flow to global placement (not timing-driven), `signoff --early` and the floorplan and scan check, side by side; prints `N passed, N failed` |
| `make signoff` | rebuilds the flow to the GDS where inputs changed (from a clean checkout, everything), then runs the `signoff` command and the project's own checks below, each even when an earlier one failed |
| `make synth`, `make floorplan`, `make place`, `make spares`, `make cts` ... `make route`, `make eco`, `make finish`, `make gds` | the flow stages into `build/flow`, each rerun when the content of its inputs changes |
| `make scan-shift`, `make four-state` | the scan shift simulation through every chain and the four-state reset simulation of the final netlist |
| `make floorplan-final` | the floorplan and scan targets (utilization, outline, keep-outs, pins, macros, chains, layers) on the final database |
| `make grant-path` | the worst SS setup path from the product register through RND's grant into the input control's ready and owed registers, on the final database |
| `make power`, `make shares` | the power ratios from the testbench's activity, and the gated-flop and SLVT shares |
| `make handoff` | the hand-off views in `build/handoff`: GDS, LEF, netlists, Liberty and SPEF for each corner, SDC, a manifest; the SDC read-back, the clock edges at the clock pins and the clock-to-output spread |
| `tb/run_bench.sh` | the slice testbench on the RTL |
| `python3 model/check_model.py`, `python3 model/make_cases.py` | the reference model's checks, and the table and vectors |
| `make eco-trial` | the metal-only ECO stage's two trials on a copy of the final database in `build/eco`: a changed status code, judged by the `signoff` command (`signoff/npe_slice_eco.toml`), and a change that must stop on a spare out of reach |
| `$PYTHON_EXE scripts/drc_windows.py`, `$PYTHON_EXE scripts/gds_dates.py` | which windows of the die the drc draws checked, and whether a GDS equals one known by its sha256 but for its dates of streaming |

Each of the project's own checks runs a self-test that damages its input and must see it fail. `build/` is scratch and
is never committed. `make picture` draws `runs/layout.png` (needs ImageMagick).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, `npe_pkg.sv` first |
| `tb/` | the slice testbench, the netlist simulations, the project's SRAM models and a clock-gate model for local simulation |
| `tests/` | generated vectors (`cases/`), the unit benches (`unit/`) and the metal-only ECO trials (`eco/`) |
| `model/` | the reference model, vector generator and the cycle model of the issue rule |
| `constraints/` | SDC by mode |
| `flow/` | ORFS synthesis settings, the Tcl stages from floorplan to ECO and finish, the spare cells, the metal-only ECO stage, the hand-off views and the floorplan check |
| `scripts/` | the power, share, scan-shift and four-state scripts |
| `mk/` | make fragments for the checks, CI, sign-off, power, hand-off and netlist simulations |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, review table, integration notes, power |
| `runs/` | the run table and records, with the layout picture and report excerpts |
