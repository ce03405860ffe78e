Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and saw only the requirements and the
plan. They worked concrete cases through it and reported the faults they could show. A second review of the plan
added the cases N1 to N4. The changes made after the first routed run (operand isolation by the held operand
registers, the high part's increment carried with a second pass, the beat gate open on every transfer, and the cloned
clock gates with the chain ends) were reviewed the same way and gave the cases C1 to C4. The two-level gated clock
(gate copies of up to 32 registers, each with its leaf buffers) was reviewed on its placed and clocked database and
gave the cases C5 to C14, whose figures are estimates on global-route wires at TT unless a row says otherwise. The
spare cells and the metal-only ECO stage were reviewed on their code, the spare stage's run and the synthesized
netlist, before any later stage had run with spares, and gave the cases S1 to S16. The metal-only ECO stage has
not yet routed its trial, so the cases that rest on the trial's sign-off are not yet covered. Each
row gives the failing case, its severity, the fix now in the specification or the flow, and the test or run that
covers it. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A column of exact binary fractions ("2.5", "0.75", "12.25", one per cycle) needs a second pass for every field.
       The slot that repaid a second pass reached the multiplier 7 cycles later while a field could wait only 4, so the
       fifth field of a burst escalated, and a sustained column filled the queue in about 200 cycles.
     - high
     - Exact fractions are predicted and their slot is repaid early. The deadline rule allows the second-pass field 4
       cycles of waiting and other fields 8. A second pass is skipped when the entry's low half is zero.
     - bench ``fractions`` (columns, 50% and 25% mixes), ``burst`` (unpredicted bursts), ``workload`` (excess cycles
       goal); ``model/check_model.py`` (the prediction never marks an unambiguous field); ``model/schedule.py``
   * - R2
     - "4503599627370497.5" is 2^52 + 1.5 and must give 0x4330000000000002. With every entry truncated it gave
       0x4330000000000001, and "9007199254740995.0" failed the same way.
     - high
     - Entries are truncated for q of 0 and above and rounded up for q below 0. PACK tests exact halfway values for q
       from -4 to 23. The table is generated from the reference model.
     - bench ``corner`` (halfway set); ``model/check_model.py``
   * - R3
     - Deadline escalations at RND in the same cycles as text escalations at EXT overflowed EXT's holding register, and a
       field left with status 1 and no entry.
     - high
     - Every escalation reserves a queue entry and a write-buffer place when it is decided, or gets status 3.
     - bench ``escalations`` (both in one cycle, full queue)
   * - R4
     - A ring reset 10 ns after a table-write request cleared the held data before the core used it, so a zero entry was
       written. A node leaving reset in mid-frame took a data byte as a hop count.
     - high
     - The core copies a request in its first cycle. The node ignores bytes after reset until ``ring_in_valid`` has been
       low, drops short frames, and a queue read never removes the entry.
     - bench ``resets``; unit test ``tests/unit/run_ring.sh``
   * - R5
     - Turned ``fakeram_256x128`` banks have their M4 pins on a horizontal edge under a full M4 obstruction, so the router
       may not reach them.
     - high
     - Pin access is tried in a scratch floorplan before the floorplan is built on it, with upright banks as the fallback.
     - run record ``runs/r5_pin_access.rst``; routing check of the first full pass
   * - R6
     - With 32 characters, "0.00000000000000000000000000001234" (34 characters) kept only its first 32, so its entry read
       as zero.
     - medium
     - A field longer than the slot gets status 3 and no entry.
     - bench ``escalations`` (fields of ``SLOT_CHARS`` and one more, a field over three beats)
   * - R7
     - The kit's 256x128 model ORs new data into old, so a rewritten entry read as old OR new, and unloaded bits read
       as X.
     - medium
     - The project has its own behavioural models of both macros.
     - bench ``rewrite``
   * - R8
     - At SS the scan flop's clock to output and setup, 5% OCV and 25 ps of skew leave about 900 ps per stage, not 1,030.
       The aligner as first planned needed about 1,000 ps.
     - medium
     - The budget is restated, and the prefix counts of ``in_tkeep`` are computed ahead of the IN register.
     - placed timing at SS, worst path per stage (run records in ``runs/``)
   * - N1
     - A column of 0.03125 (q = -5) is ambiguous in every field, but only q from -4 to -1 was predicted. Three fields in
       every eleven escalated on the deadline and the queue filled in about 400 cycles.
     - high
     - Prediction covers q from -27 to -1 by a divisibility test on w, and lowers ``in_tready`` early enough that at
       the latest the beat at edge 8 is refused.
     - bench ``fractions`` (column of 0.03125 and every q from -27 to -1)
   * - N2
     - A core reset after the first beat of a two-beat field "123456" made the slice take "456" as a new field and return
       456.0 with status 0.
     - high
     - ``in_tuser[17]`` marks a field's first beat. A field whose first beat was not seen gets status 3.
     - bench ``resets`` (core reset inside a multi-beat field)
   * - N3
     - A column of "0.00" was marked as exact fractions, so every field cost an extra cycle that no second pass used,
       and the slice ran at half rate.
     - medium
     - Only fields with at least one significant digit are candidates.
     - bench ``workload`` (full-rate column of zeros in the sustained window)
   * - N4
     - A queue read to slice 0 followed at once by one to slice 1 lost bytes, since a response and a forwarded frame met
       on the ring, and later slices could take a response as a command.
     - medium
     - Every command is answered, only one command may be outstanding on the ring, and responses start with 0xFF,
       which every slice forwards unchanged.
     - bench ``ring``; unit test ``tests/unit/run_ring.sh``
   * - C1
     - A field of 25 to 32 characters, such as "0.000000000000000000000000125", gets status 3 and data 0 from the RTL,
       whose slot is 24 characters, while the interface document still gave the slot as 32 and so promised its value.
     - medium
     - The interface document gives 24 characters, as the package and the integration notes do.
     - bench ``corner`` (fields over the slot width)
   * - C2
     - "1.5" followed by the malformed "abc": the specification said the operands of a field without a multiply are held
       at zero, but they keep the values of 1.5's second pass. No result differs, because PACK ignores the product.
     - low
     - The specification describes the operands as left at the last scaled field's values.
     - scaler unit test (the operands change only at an edge that issues to the multiplier)
   * - C3
     - A splitter that holds ``in_tvalid`` high with no kept byte between fields now clocks the 290 beat flops on every
       such beat, which the idle power run, with ``in_tvalid`` low, does not measure.
     - low
     - No RTL change, since the OR over ``in_tkeep`` missed the gate's input budget by 180 ps. The integration notes
       ask for ``in_tvalid`` low while idle.
     - bench ``workload`` and ``burst`` (empty filler beats inside and between fields)
   * - C4
     - The interface document said ``in_tready`` comes straight from a flop, but the flop's output is gated low by the
       core reset.
     - low
     - The interface document says so.
     - bench ``resets`` (``in_tready`` low during each core reset)
   * - C5
     - A gated register's enable now loses a copy and a leaf buffer against its clock, 66.9 ps on average at SS and up
       to 95 ps on the slowest branch, where one level of copies lost about 50 ps. The tightest enable paths into the
       copies had 2.7 ps (setup) and 1.4 ps (hold) to spare at the tree.
     - medium
     - None in the RTL. The specification gives the loss, and the enable paths stay in the timing runs.
     - sign-off ``slack`` in both modes on the final database
   * - C6
     - A copy whose registers all fit one leaf reaches them about 12 ps before the mean, while one with six leaves
       reaches them 15 ps after it, so neighbouring gated groups see 27 ps of skew and need more hold buffers.
     - medium
     - The tree stage buffers every copy whose registers arrive more than 12 ps before the mean ahead of its clock pin,
       against a mean taken once.
     - clock tree stage log (buffers ahead of copy groups), sign-off ``slack`` and ``clocks`` (port skew)
   * - C7
     - The SRAM clock pins hang on free leaves and are clocked 46 to 54 ps before the register mean.
     - low
     - None. The early SRAM clock eases hold into the SRAMs and setup out of them, both of which bind at the SRAM pins.
     - sign-off ``slack`` (SRAM pin paths at SS and FF)
   * - C8
     - The last buffer of a free chain, a BUFx4f, drove 16 to 22 registers and reached about 55 ps of clock slew at TT
       against the 60 ps limit.
     - medium
     - Free chains end in a BUFx6f, as the leaves do.
     - sign-off ``clocks`` (clock pin slew at TT)
   * - C9
     - Between copies of one gate, hold read -0.7 ps after the tree and +8.8 ps at global route.
     - low
     - None beyond the hold repair and the scripted ECO stage.
     - sign-off ``slack`` (hold at SS, TT and FF in both modes)
   * - C10
     - A copy whose SE pin lost ``scan_en`` in cloning would stop its registers' chains in shift mode. The review
       found every copy's SE pin on ``scan_en``, so no fault was shown.
     - none shown
     - None.
     - ``make scan-shift``; sign-off ``slack`` in shift mode
   * - C11
     - Skew between port registers, gated and free, was estimated at 36.6 ps.
     - low
     - None needed, the limit is 58.8 ps.
     - sign-off ``clocks`` (port skew)
   * - C12
     - The ECO stage could undo the balancing if it resized clock cells. It swaps only cells on failing data paths to
       their SLVT twins and skips the gates, and its hold cells go on data pins, so no fault was shown.
     - none shown
     - None.
     - sign-off ``slack`` and ``clocks`` (port skew, clock pin slew) on the ECO database
   * - C13
     - A copy that lost its gate's ENA net would leave its registers clocked on every cycle. Every copy takes its
       gate's ENA and SE nets, and the gated share stayed at 98.38%, so no fault was shown.
     - none shown
     - None.
     - ``make shares``
   * - C14
     - The specification still described one level of copies of 16 registers.
     - low
     - The clock tree section describes the copies and leaf buffers.
     - the specification, section Clock tree
   * - S1
     - The reach trial's change list (``tests/eco/trial_reach.eco``) was missing, so ``make eco-trial-reach`` would
       fail on the file rather than on the spare out of reach.
     - high
     - The change list is added.
     - ``make eco-trial-reach``
   * - S2
     - ``make signoff`` does not run the ECO trials, and the trial inputs are kept in ``tests/eco/`` rather than
       beside the flow.
     - note
     - None. The trials run on a copy of the release database after its sign-off, with ``make eco-trial``, and
       ``tests/`` holds every test input.
     - ``make eco-trial``
   * - S3
     - The trial change list was derived anew from the RTL and the synthesized netlist. D of ``reply_status[1]`` is
       NOT ``copy_response``, D of ``reply_status[0]`` is ``copy_response`` AND ``response_status[0]``, and their OR
       is the patched function, so no fault was shown.
     - none shown
     - None.
     - sign-off ``equiv`` of the trial against the patched RTL's synthesis
   * - S4
     - Synthesis of the patched RTL names bit 0 ``reply_status[0]$_SDFF_PN1_`` while the layout keeps
       ``$_SDFF_PN0_``, so equivalence rests on the check's matching of renamed registers.
     - low
     - None.
     - sign-off ``equiv`` of the trial
   * - S5
     - The spare flops have their clock tied low, so they are unclocked registers with no counterpart in the
       synthesized netlist, which a timing or equivalence check could reject.
     - medium
     - None needed if the checks accept them.
     - ``signoff --early`` on the clocked database (constrained, sdc, exceptions); sign-off ``structure``, ``equiv``,
       ``rtl``, ``clocks`` and ``slack`` on the release database
   * - S6
     - Reach was measured only on the placed database, before the clock tree, repair and legalization moved cells.
     - medium
     - The floorplan check measures the distance from every logic cell to the nearest free spare of each kind on the
       database it is given, and fails over 40 um.
     - ``make floorplan-final`` on the release database
   * - S7
     - The 40 um is a distance between cell centres to the cell that a change list names, not a routed length, and a
       kind is in reach only for the first fix in an island.
     - low
     - None. The stage reports the paths through every changed net, and the trial's ``slack`` judges them.
     - ``make eco-trial`` (``reports/eco_paths.rpt``, sign-off ``slack``)
   * - S8
     - The specification said the reach held for any kind rather than each, placed the locator under the north pins,
       named the flow's tie cell wrongly and gave a gated-flop share with spares that no script prints.
     - low
     - The Spare cells section is corrected.
     - the specification, section Spare cells
   * - S9
     - A used spare keeps its ``spare_*`` name, so the floorplan check would call its connected output a fault and
       the cell counts would still count it as a spare.
     - medium
     - The floorplan check counts a spare whose output drives a net as in use. The other counts still go by name,
       which only an ECO database would show.
     - the floorplan check on the trial's ECO database
   * - S10
     - The tie cell of a used spare keeps driving a net with no load, and its wire is removed.
     - low
     - None.
     - sign-off ``lvs`` and ``structure`` of the trial
   * - S11
     - The detailed router runs on the whole design and may touch nets beyond the changed ones, and the stage ran at
       a thread count other than the flow's.
     - low
     - The stage runs at 8 threads, as the flow's routing does.
     - sign-off ``frozen`` of the trial (base layers; its figure of rerouted nets)
   * - S12
     - A net name with an escaped bus index could be missed in the timing session, and the path report would then
       fail after the database was written.
     - low
     - The stage looks the changed nets up with ``get_nets`` and stops on any it cannot find.
     - ``make eco-trial-status``
   * - S13
     - The changed register ends the listed ring crossing, which the trial's sign-off left out.
     - medium
     - The trial's sign-off runs ``crossings`` too.
     - sign-off ``crossings`` of the trial
   * - S14
     - The trial takes whatever database the build folder holds, which could be rebuilt from a later commit.
     - low
     - The stage logs the sha256 of its start database, which the run record compares with the release database.
     - the trial's ``eco.log``
   * - S15
     - The self-test picked its damaged spares by a name pattern that also matches their tie cells.
     - low
     - The pattern leaves tie cells out.
     - the floorplan check's self-test
   * - S16
     - No spare floats, toggles, sits in a scan chain or on a clock tree, or is sized, buffered or moved: every input
       is on its tie, outputs are open, and the cells are FIRM and dont-touch, so no fault was shown.
     - none shown
     - None.
     - the floorplan check (``floorplan_spares``, ``floorplan_scan_chains``); ``make scan-shift``
