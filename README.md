# Perham-NPE slice

`npe_slice` is the number parser of a data-center analytics ingest accelerator. It takes ASCII numeric fields from the
field splitter on a 256-bit AXI4-Stream, converts each to an IEEE 754 binary64 value rounded to nearest even with
subnormals, and hands the result and its tag to the column writer on a 64-bit AXI4-Stream, at one field per core cycle.
The fast path is the Eisel-Lemire method with a 651-entry power table in three SRAM banks. Fields it cannot finish go to
an exception queue that software drains over an 8-bit register ring. The slice is one flat ASAP7 macro at 0.85 GHz;
the chip carries eight.

![Routed slice, 442.80 x 88.56 um: front end under the north input pins, the three upright table banks, the scaler and
multiplier, and the exception queue macro in the north-east corner](runs/layout.png)

The latest release is **release 1.1**, built from commit 35cee59, and the slice is **not signed off**, because the
outline goal is open. Releases are named by the commit that their `make signoff` ran in (`runs/releases.rst`). Every
figure below comes from release 1.1's run: `make signoff` in a clean clone of 35cee59 with an empty build folder,
fast-forwarded to e220a8d during detailed routing by commits that changed only records and this file. It rebuilt every
stage to the GDS, ran the `signoff` command with every check in both modes, the project's own checks and
`make handoff`, and ended with exit status 0 after 295 minutes (`runs/release_1_1.rst`), which the picture shows. A
clean clone of 981d157, whose flow inputs are those of 35cee59, rebuilt the same database to the byte in 172 minutes.

The `signoff` command ended in SIGNOFF OPEN: 29 checks passed, and the only failure is the outline goal, which
stands in `signoff/pending` (`runs/excerpts/signoff_release_1_1.txt`). With `--release`, which allows nothing open, it
ended in SIGNOFF FAIL on the same database on the same goal alone, with 29 checks passed
(`runs/excerpts/signoff_release_run_1_1.txt`).

Since 6b68efc the flow puts spare cells into the layout and has a metal-only ECO stage, so the current commit no longer
builds the release 1.1 database. 45 islands of 14 spare cells, each with its own tie cell, lie along each unit's logic
(1.09% of the standard-cell area), and `flow/eco_metal.tcl` implements a gate-level change list by reconnecting pins
of placed cells only (`runs/spare_cells.rst`). Release 1.2, the first layout with them, is **not cut yet**.
`make signoff` in a clean clone of 6b68efc routed the layout with 0 violations and its timing ECO reached +3.9 ps of
setup at SS in its own session, but the ECO stage could not place four hold cells at table bank 1's write-data pins,
and the run stopped there. On its routed database a repeater of global routing lay 41.0 um from the nearest spare
XOR2, over the 40 um reach, so the current flow (e1619ef) spreads the islands over every point of the rows; only its
spare stage has run. The metal-only ECO stage stopped on its first trial in the detailed router (no access point for
a pin far from the change), and stopped as it must on its second, a spare out of reach (`runs/spare_cells.rst`).

## Targets and results

Sign-off figures are from the `signoff` command, the others from the project's scripts, all from `make signoff` in
the clean clone of 35cee59 (release 1.1), whose layout has no spare cells. Release 1.0's figures are in `runs/release_1_0.rst`.

| Target | Specification | Measured |
|---|---|---|
| sign-off command, every check, both modes | SIGNOFF PASS | SIGNOFF OPEN: 29 passed, outline goal open |
| setup at SS, extracted, 5% OCV | 0 ps | +1.7 ps |
| hold at SS, TT and FF | 0 ps | +5.1 ps at FF |
| port skew at SS, each clock | at most 58.8 ps | 43.4 ps core_clk, 44.4 ps ring_clk (the sign-off command gives the larger) |
| clock pin slew at TT, at the registers | at most 60 ps | 24.3 ps |
| static IR drop | at most 2% per rail | 0.66% VDD, 0.61% VSS |
| idle power, standard cells at TT | at most 15% of full load | 9.78% (2.52 of 25.77 mW) |
| 25%-load power, standard cells at TT | at most 40% of full load | 37.24% (9.60 of 25.77 mW) |
| flops behind clock gates | at least 92% | 98.37% |
| SLVT share | at most 25% | 1.84% |
| latency after a field's last beat (sign-off bench) | at most 20 core cycles | 20 cycles |
| throughput (sign-off bench) | one field a cycle, one more per ambiguous field | 1,909 cycles for 1,600 fields with 311 ambiguous, against 1,911 allowed |
| scan shift, four-state reset, floorplan | pass | pass, but utilization **43.1%** against 52% (open) |
| outline goal | die at most 31,470 um2 | **39,214 um2** (open, upright banks) |
| hand-off views and SDC read-back | pass | pass in both modes, with no unconstrained endpoint in OpenSTA at SS and FF |
| cells | about 50,000 (estimate) | 64,951 after synthesis, 70,474 routed (see the specification, Size) |
| CI from a clean clone | pass, about 20 minutes | 6 passed, 0 failed, 17.3 minutes at a0edf19 (the spare stage now runs in CI) |

SRAM power is an estimate from the macros' typical-only views and is left out of the ratios.

## What is closed and what is open

Closed:

- The two-level clock gating (copies of 32 registers with BUFx6f leaves) meets the power ratios and the clock slew
  limit.
- The energy-per-field causes that `runs/power.rst` names are fixed in the RTL (b4cf6a3): the 25%-load ratio fell
  from 37.84% to 37.24% and idle from 9.94% to 9.78% on the routed database.
- The port-register skew miss of the first layout of that RTL (59.8 ps against 58.8, `runs/route6.rst`) is fixed
  by the ECO stage's clock buffers: 43.4 ps.
- Every sign-off check passes but the outline goal.
- `make signoff` rebuilds every result and the hand-off views from a clean clone.
- The hand-off views include generated SDC, read back in OpenSTA with every endpoint constrained in both modes, and
  a short power report.
- The review table holds the cases of the clock structure.
- A clean clone of the tag rebuilds the release database to the byte on a second machine, and `make signoff` there
  (at 4ff92ca) gave the release run's verdict, items and figures, with the hand-off views equal but for their dates
  and the commit that the power report names.
- DRC covers the whole die. The drc check runs the deck on a draw of 81 of the 405 windows. On the GDS of the
  second rebuild, which equals the release GDS but for its date, 138 draws passed (the default, seeds 1 to 119 and
  18 further seeds chosen for the windows left) and together checked all 405 windows (`runs/release_1_1.rst`). The
  script that chose those seeds copied the drc check's own draw and is removed; further draws take seeds in order.
- Every layout figure of the integration notes is generated from the final database and its hand-off steps
  (`scripts/pin_table.tcl`), the clock edges at the clock pins, the clock-to-output spread at FF, the port slack, the
  IR-drop share left to the chip and the scan load time among them, and the text quotes none by hand.
- The hand-off timing views are written one corner a session, from the SDC without its driving cell, and the view
  check fails when a fast model is not faster than the slow one on every clock arc. Its self-test gives it the slow
  model as the fast one and sees it fail on 105 arcs (`runs/release_1_1.rst`, Timing views at each corner).

Open:

- Release 1.2. The timing ECO stage cannot place four hold cells beside table bank 1 in the layout with spare cells,
  the spare layout of e1619ef has not been routed, and the metal-only ECO stage has not yet routed a change, so no
  trial has been judged by the `signoff` command (`frozen`, `equiv`, `crossings`, `drc`, `lvs`, `slack`).

- The outline goal (39,214 against 31,470 um2) and the starting utilization (43.1% against 52%) are both set by the
  upright table banks (`runs/r5_pin_access.rst`). The release run fails on the goal.
- The setup margin is thinner than release 1.0's (+1.7 against +4.5 ps at SS), on the path from the digit reducer's
  held power flop into the exact-fraction predictor, which the RTL of b4cf6a3 made the flop drive directly.

What the `signoff` command leaves unchecked, by its own notes (`runs/excerpts/signoff_release_1_1.txt`):

- Equivalence of the netlist with the RTL is compared with `scan_en` low only, and the scan outputs are not compared.
  The scan shift simulation covers the chains.
- 7 of the 29,779 compare points rest on 20,000 random cycles rather than a proof.
- The crossing search skips the shift mode.
- The drc check of one run covers 81 of the 405 windows of the die. The further draws listed under Closed cover the
  rest.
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
