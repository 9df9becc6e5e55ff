=============
Design review
=============

Two reviews of the plan worked concrete cases through it before design work. Every case below
held for the plan as it stood, and the design specification carries the fix.
Bench runs are named in the testbench, and sign-off groups are those of the sign-off command.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 34 10 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Root clock gates closed a cycle after the last flit, so its status, trigger, mirror
       write and compare waited for the next flit, possibly for days. A capture read on an idle
       link never got a clock and was never acknowledged.
     - serious
     - Gate enable is flit activity a cycle ahead, a drain of 16 cycles after the last beat, a
       register access to the direction, or the core reset.
     - ``events`` (trigger on the last flit before a long idle), ``registers`` (reads on an
       idle link), ``idle``
   * - 2
     - In the standard format with the header at the end, the sequence number arrives in beat
       3, two cycles too late to address beat 0 in the mirror.
     - serious
     - The mirror acts on each beat 6 cycles after the deskew, and the delay line doubles as
       transport.
     - ``replay`` (back-to-back replays in every format)
   * - 3
     - Classifying replays by the previous flit's CRC dropped 101 to 103 after a bad 100 and
       stored the replays as new, an error seen only by the monitor stopped storage for good,
       and implied numbers failed every compare.
     - serious
     - Numbers come from good explicit headers or count on from them. A good flit beyond the
       highest stored is an original whatever came before, and replays compare only against a
       good original with the same number.
     - replay model (``make model``), its cases in ``replay``
   * - 4
     - An rx reset alone cleared five Gray bits at once, the core sampled a mixed pointer, read
       stale words and reported false CRC errors, and the module then waited for a marker that
       only retraining would bring.
     - serious
     - Each rx reset reaches the core as a synchronous hold, the pointer clear is delayed, and
       every marker realigns. The specification gives the out-of-service rule and the lengths.
     - ``reset_alone`` (each rx reset in mid-traffic, then new markers), ``reset_min``
   * - 5
     - South band and macro columns needed 230 um against a core of 225 to 231 um.
     - serious
     - Band cut to 50 um (stack 222 um). The first synthesis confirms the height before macros
       are placed.
     - floorplan run, floorplan check in CI
   * - 6
     - The drop analysis adds the stated macro power to the Liberty's own 1.345 pJ per clock
       edge, so the grid would be judged at about three times the planned 88 mW.
     - serious
     - The grid is designed for the sum (about 290 mW of macros), densest over the south band,
       with feed points at the chip grid's pitch.
     - sign-off layout group (drop)
   * - 7
     - The logic budget left out OCV and skew, leaving 420 to 480 ps instead of 529 ps, and a
       one-stage 1024-bit CRC did not fit.
     - moderate
     - Budgets restated. The CRC takes the beat from the deskew register in two stages,
       keeping ``evt_valid`` at cycle 4.
     - sign-off timing group, placed timing in the run records
   * - 8
     - A legal 16-word skew could read as 18 through the synchronizers and be reported.
     - moderate
     - 16 words always accepted, only readings over 18 reported, overrun margin sized for 18.
     - ``skew`` (16 words at many phases without error, 19 always reported)
   * - 9
     - 32-bit counters wrap in 17 s, and two reads across a carry were 2^32 off.
     - moderate
     - 48-bit counters, and a low-word read latches the upper bits.
     - ``registers`` (read across a carry)
   * - 10
     - At the PHY's rate a flit comes every 5.9 core cycles, so the goal of 4.0 could not be
       measured.
     - moderate
     - The throughput run clocks the PHYs 2 ps faster than the core (676 ps at 678 ps, 623 ps
       at 625 ps) for a bounded number of flits.
     - ``throughput`` (``FIGURE core_cycles_per_flit``)
   * - 11
     - With ``evt_ready`` low, simultaneous triggers in both directions showed at cycle 6.
     - moderate
     - Triggers have strict priority, and the limit is stated with ``evt_ready`` high.
     - ``events`` (simultaneous triggers)
   * - 12
     - Regfile pins are all on one edge, so four macros side by side turned three pin edges to
       a neighbour's back.
     - moderate
     - Two face-to-face pairs per module with an 8 um channel.
     - floorplan run and picture, floorplan check in CI
   * - 13
     - The cell ceiling of 168,000 is above the 110,000 cells that this machine fits in one
       level, and hold buffers add to the count.
     - moderate
     - Ceiling kept, since settings alone move the count by half. Hold buffers are counted, and
       ``MATCH_ENTRIES`` comes down first if synthesis exceeds 110,000.
     - first synthesis record in runs/

Second review
=============

The last column names the bench run or model that covers the case. All the named runs pass in
sign-off run m1 (commit 3f2cd5c).

.. list-table::
   :header-rows: 1
   :widths: 4 30 10 34 22

   * - #
     - Failing case
     - Severity
     - How the design handles it now
     - Covered by
   * - 1
     - After a retraining without reset, a new marker returned drained pointers from 124 to 0,
       the deskew saw 4 words and released a flit from 64 words earlier with a good CRC, and
       Gray bits changed several at once.
     - serious
     - Write pointers never jump, and each marker's address crosses as held data with a toggle
       from which the deskew restarts both read pointers.
     - ``registers`` (retraining without a reset after the buffers drained), ``skew``
   * - 2
     - The event unit's clock stopped with records waiting, so the recorder took one record
       on every edge, and a missing-marker report on an idle link could be lost.
     - serious
     - The event unit runs on the free-running core clock, so its queue always advances.
     - ``events`` (records waiting while traffic stops), ``skew`` (marker on one module only)
   * - 3
     - A core reset on an idle link gave no clock edge to gated units, so the capture and the
       mirror kept their state through it.
     - serious
     - The synchronized core reset is ORed into every root gate's enable.
     - ``idle`` (core reset on an idle link after traffic), ``reset_min``
   * - 4
     - After 150 flits, a bad flit 150 and good 151 and 152, the replayed 150 found slot 22
       holding 22 and was reported outside the window.
     - serious
     - An original clears the valid bits of every slot that ``top`` skips, so the replay finds
       its slot empty and is stored, and a second replay is compared.
     - ``replay`` (replay of an error whose slot holds an older flit, twice), pipeline model
   * - 5
     - A reset asserting asynchronously reached synchronous logic in a running core, so
       some flops of one cycle took the reset and others their next state.
     - serious
     - Every reset synchronizer ends in two plain flops, so logic sees each reset on an edge,
       and the rx Gray pointer and marker record clear 8 rx cycles after the core holds that
       module.
     - ``reset_alone``, ``reset_min`` (rx and core resets stepped across a pointer transfer),
       ``reset_handshake``
   * - 6
     - A bit error turned flit 150's number into 182, and an implied flit 151 with a good CRC
       became 183, so the next 32 originals looked like replays.
     - moderate
     - A bad flit gets no number, and implied flits after it stay unnumbered until a good
       explicit flit restores the numbering.
     - ``replay`` (a corrupted explicit number followed by an implied one), link model

Model checking
==============

Each counterexample of the Murphi models (Replay rule model) is a finding of the same kind,
with the trace in that document.

.. list-table::
   :header-rows: 1
   :widths: 4 30 10 34 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A bad flit was numbered as the previous number plus one, so after a replay that failed
       again the next implied flit was stored in the wrong slot.
     - serious
     - A bad flit gets no number, and neither does an implied flit after it.
     - link model, ``replay`` (an error that only the monitor saw)
   * - M2
     - A slot whose later flits were all missed still held the flit of one lap earlier, and a
       replay was compared with it.
     - serious
     - When ``top`` moves, the slots that it skips are cleared.
     - link and pipeline models, ``replay`` (slot holding an older flit)
   * - M3
     - After many missed originals the next good number lay half the number space ahead of
       ``top`` and was reported outside the window.
     - moderate
     - The mirror empties after 256 counted flits without an original.
     - link and pipeline models, ``replay`` (top left behind by 256 non-raw flits)
   * - M4
     - A transmitter that takes an Ack during a replay skips ahead with an implied number,
       which the monitor cannot place.
     - moderate
     - None in the block. The link must send an explicit number after any skip, as the
       Integration notes require.
     - link model (as an assumption)
   * - M5
     - The first good implied flit after reset was taken as an original with a stale number,
       because the mirror accepted every good non-raw flit.
     - serious
     - The mirror qualifies its decision with ``pre_numbered`` from the lookup cycle.
     - pipeline model, ``replay`` (an implied flit first after realignment), ``idle`` (a good
       implied flit after a core reset gets no number)

After RTL freeze
================

Two cases that the bench could not see were found after RTL freeze. Each is closed by
assertions in ``flm``, which synthesis passes over, and a fault in the sign-off configuration
shows each assertion failing the bench.

.. list-table::
   :header-rows: 1
   :widths: 4 30 10 34 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - The bench bounded a trigger record only from the PHY pins (3 PHY cycles plus 17 core
       cycles), so a record 6 or 7 core cycles after its flit's last deskewed beat, over the
       limit of 5, still passed.
     - moderate
     - Assertions ``trigger_latency0`` and ``trigger_latency1`` measure that interval on every
       record shown with ``evt_ready`` high and fail above 5 cycles. ``trigger_beat0`` and
       ``trigger_beat1`` fail on a record with no matching beat. The pin-level bound stays.
     - fault ``trigger_extra_stage`` (caught by ``idle``), judged in ``workload``, ``replay``,
       ``idle``, ``capture`` and ``reset_min``
   * - A2
     - With the core reset term of the direction 1 root gate enable held at 1 (surviving
       mutant 17), those gates never shut on an idle link. No port shows it, only idle power.
     - moderate
     - Assertions ``root_gate_idle0`` and ``root_gate_idle1`` require the enable low once a
       direction has had no read, beat or realignment for 18 cycles, no register access and no
       core reset.
     - fault ``root_gate_held_open`` (every run fails, ``idle`` among them). The mutant runs
       drop assertions, so mutant 17 still survives there.

Layout closure and hand-off
===========================

A read of the layout that first passed sign-off (commit b73033f), as a block owner taking
it over, found the cases below. None of them failed the sign-off command.

.. list-table::
   :header-rows: 1
   :widths: 4 30 10 34 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The floorplan sized the outline from the netlist at every run, so a change after RTL
       freeze would have moved the die and every macro.
     - moderate
     - The outline is fixed at the RTL-freeze die, 6,757 sites by 838 rows (369.20 x 230.58
       um). The locked limits hold a die-area goal of 85,300 um2.
     - sign-off ``goals``, ``make check_outline``
   * - L2
     - In scan shift one clock reaches every register through six trees, but the clock tree
       check judged each tree alone. Over all of them the spread was 62.6 ps at SS, over the
       60 ps limit.
     - serious
     - The check judges the shift clock as one domain. The shift feeds start from the core
       root, each tree's span is centred on the core span, and early macros get weaker
       clock buffers.
     - ``make check_clock_trees`` (fails on b73033f), run record 7
   * - L3
     - Core insertion (376.1 ps) and skew (58.8 ps) at SS were within 4 ps and 1 ps of their
       limits, with one extraction corner for all three.
     - moderate
     - The core_clk pin's net drives the root alone, and the macro clock floor holds the
       macros within 47 ps of the latest register.
     - ``make check_clock_trees``, run record 7
   * - L4
     - 5,552 hold cells stood unexplained against the plan's size estimate.
     - minor
     - Hold cells are counted by endpoint class. The scan reorder walks towards earlier
       leaves, and the centred shift feeds removed most crossing cells.
     - ``make closure_report`` (two bad inputs), run records 7 and 8
   * - L5
     - The clock stage wrote its scan order back into the file that it reads, so a rerun of
       that stage gave a layout that no clean build makes, and make judged stages by date.
     - serious
     - The clock stage writes its own order file. Each stage reruns on a change of its
       inputs' content, through a signature chained to the stage before.
     - run record 9
   * - V1
     - The hand-off constraints sourced the sign-off command's helper from its install path.
     - moderate
     - Plain hand-off SDCs for each mode and corner, with every port delay a number.
     - ``make check_handoff_sdc``
   * - V2
     - The timing model covered the functional mode only, and it was written without wire
       delays.
     - serious
     - Six models, one for each mode and corner, written from extracted parasitics.
     - ``make check_models``
   * - V3
     - Nothing compared the abstract with the layout.
     - moderate
     - The outline, every pin and the obstructions are compared with the final DEF.
     - ``make check_abstract``
   * - V4
     - The released views were not in the repository, so nothing showed that they belong to
       the signed-off layout.
     - moderate
     - ``views/`` holds the LEF, the models and the hand-off SDCs, and the sign-off
       configuration lists them as rebuilt views.
     - sign-off ``rebuilt``
   * - V5
     - A clean build of the first release candidate (b90f25e) gave hand-off SDCs that
       differed from ``views/`` in four of six files, in the order of the macro derate
       lines alone, so the sign-off's rebuilt check would have failed on an unchanged
       layout.
     - minor
     - The hand-off SDC writer lists those lines sorted by macro (7423120).
     - sign-off ``rebuilt`` in the release build, run record 11
   * - R1
     - The 1.0 layout has no spare cells, so a fix after tape-out would have to change every
       layer.
     - serious
     - 54 fixed groups of 18 spare cells each (NAND2, NOR2, inverters, a buffer, AOI21,
       OAI21, AOI22, OAI22, XOR2, two flip-flops and their tie cell), no row point farther
       than 32.4 um from a group. The gates are dont_touch and stay out of scan and the trees.
     - ``make check_floorplan`` (bad case: a group removed), run record 12
   * - R2
     - The ID register's revision was fixed in the base layers, so a metal-only revision
       would still read 0x01.
     - moderate
     - Each revision bit has its own TIEHI and TIELO cell, both kept, and is wired to one in
       metal (RTL change after freeze for this finding).
     - ``make check_revision`` (bad case: a bit rewired), ``make metal_trial``, run record 13
   * - R3
     - Hold cells went to pins that met hold on extracted wires (run record 8), and the
       regfile write clocks came after the registers that write them.
     - moderate
     - Hold repair before routing only where the miss is certain, the margin kept on
       extracted wires after routing, only the slowest delay cells. The write clocks one
       level up broke the clock skew limits and were taken out. The hold cell count rose
       from 5,116 to 5,524, and the target of 3,800 is not met.
     - ``make closure_report``, run record 12 (open)
   * - R4
     - Mutant 17 (the core reset held in direction 1's root gate enable) survives the bench,
       and nothing showed whether it changes an output.
     - moderate
     - A miter of the direction-1 scope from reset shows that it does: a MIRROR_STATUS read
       that races a realignment returns the old ``top`` for one more cycle in the RTL. The
       bench has no such read (listed in ``tb/README.rst``).
     - ``make prove_mutant17`` (bad case: a patch that changes nothing)
   * - R5
     - No bench run reaches a carry out of bit 31 of the 48-bit counters or EVT_DROPPED.
     - moderate
     - SBY proves every counter against a 48-bit model by induction: the carry, the upper
       bits held on a low-word read, the clears and the wrap at the top.
     - ``make prove_counters`` (bad case: the carry never reaches the upper bits)

Revision 0x02
=============

Before the RTL patch of revision 0x02 (CAP_STATUS[25], trigger taken), a review that saw only
the specification, the register description and the planned change worked the cases where
requests meet through it. It found no wrong value and no hang, and the four cases below in
the description, which is now mended. The bench patch of the revision checks each case in both
directions.

.. list-table::
   :header-rows: 1
   :widths: 4 34 10 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A stop that meets a fire in post-trigger, done or idle keeps a bit of 1 and the taken
       trigger index, but the outcome table gave 0 for every stop with a fire, and the stop
       text said that the index stays at the start's 0.
     - moderate
     - The table row splits a stop of a running capture (bit stays 0) from a stop in
       post-trigger, done or idle (bit and index kept), and the stop text names the running
       case.
     - revision 0x02 bench, stop-and-fire cases
   * - E2
     - A CAP_STATUS read in the cycle in which the bit sets was said to return "the old
       trigger index", and the next read was said to return state 2 or 3, which a stop, start
       or core reset in between breaks.
     - minor
     - The read returns state 1, bit 0 and index 0, and a later read returns the taken fire
       unless a stop, start or reset came between.
     - revision 0x02 bench, read in the setting cycle
   * - E3
     - A second stop while idle after a stopped run with a trigger keeps the bit at 1, but the
       text tied the bit to "the stopped run".
     - minor
     - In idle the bit belongs to the last run since the core reset, 0 if there was none.
     - revision 0x02 bench, stop after a stopped run
   * - E4
     - The text left three outcomes for the bench to guess: a fire whose flit was not captured
       whole, a fire in idle, post-trigger or done, and whether a read can meet a CAP_CTRL
       write.
     - minor
     - One paragraph states all three (the port serves one transfer at a time).
     - revision 0x02 bench, incomplete trigger flit and fire in done


Release 1.3
===========

Before the base-layer respin of release 1.3, a review that saw the specification, the plan, the
interface description and the planned changes (the shift-mode hold exception on the Gray
crossings, pins held to the 1.2 abstract, the trigger-taken flip-flops in the RTL and in the
chains, a clock-path transition limit) reported the ten faults below, each with its failing
case. Rows R1 to R10 give the fix and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 10 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With shift hold unchecked from the Gray sources, a first stage may take the source's new
       value at the last shift edge. A capture cycle then loads it into the second stage, so a
       pattern tool that predicts non-scan flops from the load would expect the wrong bit.
     - moderate
     - The integration notes tell pattern generation to treat every first stage as an unknown
       non-scan cell and to mask what its second stage captures. No capture cycle is simulated.
     - integration notes, Test mode and scan (text only, no run)
   * - R2
     - The clock slew check followed the trees from the clock muxes down only, so a slow edge on
       a mux input or on the shift clock's feed to it passed unseen.
     - moderate
     - The check also reads every net from each mux input back to its port, and fails where a
       mux has other than two fed inputs.
     - ``checks_clock_feed.tcl`` (551.8 ps on the loaded feed fails)
   * - R3
     - The 1.2 layout's worst clock pin, 149 ps at SS, was a macro clock buffer on the rx_clk2
       mux's AO22x2 output, which a 100 ps limit fails. The clock stage checked only the macro
       buffers' own outputs.
     - major
     - A mux or clock gate never drives a macro buffer, and tree drivers are upsized where the
       macro buffers push an estimated edge over 80 ps. The check reads every tree pin.
     - clock tree check at SS, TT and FF in both modes on the release layout
   * - R4
     - The 100 ps limit did not follow from the derivation, since neither characterized range
       (5 to 320 ps, 9 to 227 ps) gives it, and no document said what edge the chip must
       deliver at the clock pins.
     - minor
     - The plan derives the limit from the period (15%, and the clock-to-output it costs) and
       keeps the ranges as a bound. The integration notes name the driver that the constraints
       assume at the clock pins.
     - plan, Clock slew; integration notes, Clocks and port budgets
   * - R5
     - A new layout changes every chain's contents and the lengths of chains 0 and 10, so the
       1.2 chain table and patterns no longer hold.
     - moderate
     - The chain table is written again from the release layout's scan report.
     - integration notes, Test mode and scan
   * - R6
     - The shift constraints claimed a random drive of the first stages that the scan shift check
       did not yet make.
     - minor
     - The check and its bad case landed in the same commit as the exception.
     - ``checks_scan_enable.sed`` (136 bits wrong)
   * - R7
     - The port table gave ``scan_en`` a 2 ns shift budget, though both modes hold it constant and
       no run times a change of it.
     - minor
     - ``scan_en`` is static in the port table, changed only with the shift clock stopped.
     - interface, Ports (text)
   * - R8
     - "Same outline and pins" could be read as the same views, but the models, parasitics and
       hand-off constraints of a new layout differ.
     - minor
     - The integration notes say that every view except the abstract's pins is new.
     - integration notes, Hand-off views
   * - R9
     - The plan gave a core width of 364.82 um and a die of 369.14 um, where the floorplan fixes
       364.878 and 369.198 um.
     - minor
     - The plan gives 364.88 and 369.20 um.
     - outline check
   * - R10
     - The abstract check read each pin's use from the assignment but never compared it, so a
       clock pin's use could change unseen.
     - minor
     - The check compares direction, use, layer and rectangle.
     - ``views_abstract_clock_use.py``

Release 1.4
===========

Before the 1.6 GHz grade was closed, a review that saw the specification, the plan with its
Speed grade section, the interface description and the planned changes (625 ps constraints, a
94 ps clock-path limit, no RTL change, lower setup repair margins) reported the nine faults
below, each with its failing case. Rows R11 to R19 give the fix and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 10 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11
     - The plan gave the event port 240 ps from pin to register. By its own setup figure that is
       230 ps, and on the 1.3 layout the worst ``evt_ready`` capture register was clocked 50 ps
       before the mean arrival that the input delay counts from, which left about 190 ps.
     - serious
     - The plan gives 266 ps from the mean arrival to the pin, less the register's setup and
       however early it is clocked, and the 1.3 figure of about 190 ps. The capture registers
       are not moved to the mean arrival.
     - sign-off setup on ``evt_ready`` paths; event port class of ``make speed_budget``
   * - R12
     - With the routed hold margin at the grade's 10 ps, sign-off read hold +9.35 ps at FF on a
       scan hop from an upsized event output register, and the sign-off command's slack check
       passes anything at or over 0.
     - serious
     - The routed hold margin is 13 ps, and the sign-off configuration holds goals of 10 ps for
       setup and hold slack and of 254.8 mW for power.
     - sign-off goals; run record 24
   * - R13
     - The setup repair on the global routes is taken back as a whole because it costs hold
       slack, so the hold repair that follows does not see the paths as they will stay, and
       2,215 hold cells go in at that stage.
     - serious
     - Not mended. Release 1.3 showed the same, and setup is repaired on the extracted wires
       after routing. The route stage's comment says so, and the hold cells are counted by
       cause against 1.3's.
     - run record 24 (hold cells by cause)
   * - R14
     - The routed repair's ``-all_gains`` was given for hold ends that a round without it
       mends anyway, and after a narrow setup miss it may move the clocks of late registers,
       the event port's among them.
     - moderate
     - Its reason is restated (the second round that lifted hold was otherwise undone), and the
       stage reports' clock buffer count is read before and after the stage.
     - stage reports (961 clock buffers after both stages); clock tree check at six
       mode-corners
   * - R15
     - The pointer loop was budgeted as a register-to-register path, but its endpoints are the
       mirror SRAMs' address and enables, with 55 ps of setup and the hold cells that the
       SRAMs' 50 ps of hold brings.
     - moderate
     - The plan budgets it as a macro input, about 250 ps.
     - pointer loop class of ``make speed_budget``
   * - R16
     - The project's own checks kept the 1.475 GHz grade's bars (Gray spread 120 ps, idle share
       15%), no bar held the power target, and the shift skew aim of 55 ps was only printed.
     - moderate
     - The Gray check holds 40 ps and the idle check 12%, and the sign-off configuration's goal
       holds 254.8 mW. The shift skew aim stays an aim, reported beside the 60 ps limit.
     - ``make targets`` with the existing bad cases; sign-off goals
   * - R17
     - Both grades read ID 0x464C4D03, so software cannot tell from the block that a part may run
       at 1.6 GHz.
     - moderate
     - Not changed, since the grade keeps revision 0x03 and its ID. The integration notes say
       that the grade is a property of the part that the chip must record.
     - integration notes, Speed grades
   * - R18
     - Several statements still held at 678 ps only: the bridge's 63-cycle settle was "over
       four cfg_clk cycles" (39.4 ns at 625 ps), the register answer time 7.5 ns, the flit
       period 5.9 core cycles, the routed repair's 40 ps, and the clock edge's cost was against
       a sharp edge where the figure is against a 40 ps one.
     - minor
     - Each is restated. The settle needs about 21 ns (two ``cfg_clk`` edges and two core
       cycles), so 39.4 ns still holds.
     - plan, interface, the bridge's RTL comment, tools README; the bench at 0.625 ns
   * - R19
     - The plan's grade figures rested on a run record and scripts that had not landed.
     - minor
     - Run record 22 and the budget script landed before the grade's layout work.
     - run record 22


Power recovery review
=====================

Before release 1.5 was designed, a review that saw the specification and the plan's power
recovery section worked ordinary operation, mode changes and resets, and the budgets through it,
and reported rows 14 to 17. Rows R20 to R24 were found while the change was built and checked.

.. list-table::
   :header-rows: 1
   :widths: 4 30 10 34 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - A new gate whose enable register powers up set keeps its group clocked at idle, where
       no root gate stands in front of the buffer ports, so one read port runs at 17.2 mW.
     - serious
     - Every new gate's enable comes from registers that its domain's reset clears, so the gate
       is closed from the first reset edge on. The root gates already open during the core
       reset.
     - the bench's reset runs from a random start state; ``idle_clocks`` (no macro clock edge
       in the netlist's idle window) with its bad case of a gate held open
   * - 15
     - The expected figure rested on standard-cell power that two checks gave as 20.2 and
       96.85 mW, and the write gates save nothing at link rate.
     - moderate
     - The figures were reconciled before any RTL change (the sign-off averages the whole
       workload, in which the link is busy 8.6% of the time), and the write gates are stated
       to save power at idle and between bursts only.
     - run record 27
   * - 16
     - A goal of 180 mW is not a cut of a quarter (237.7 x 0.75 = 178.3 mW).
     - moderate
     - The goal is 178 mW.
     - sign-off goal ``power_mw`` in the grade's limits; run record 28
   * - 17
     - An exact mirror bank enable is known only from the pointer loop, a cycle ahead, and
       would become a second endpoint of that loop, timed at the gate's early clock pin.
     - moderate
     - The bank gates open on every beat of a numbered flit in their bank, from a register
       loaded a cycle ahead from the delay line and the flit's number. The macros' chip
       enable stays exact.
     - the mirror's bank assertion in every bench run; the planted fault
       ``mirror_bank_gate_late``; setup at SS in sign-off
   * - R20
     - A gate left on its tree like a register is clocked with the registers, and its macros
       a gate and a buffer later: the first trial clocked the mirror banks 73 ps and the write
       ports 100 ps after the latest register of their clock.
     - serious
     - The mirror and capture gates take ``core_clk`` beside the root gate. The clock stage
       takes each gate off its tree and hangs it back where its macros' edge comes nearest the
       latest register, through a feed chain of its own.
     - ``clock_trees`` at six mode-corners; run record 28
   * - R21
     - The gate's output net stayed a signal net, so repair put a buffer on it and clocked the
       macros 40 ps later.
     - moderate
     - The clock stage makes it a clock net.
     - ``clock_trees``; the clock stage's report of macro arrivals
   * - R22
     - The idle power check counts standard cells only, so a macro clock left running at idle
       would pass it.
     - moderate
     - The ``idle_clocks`` check counts the edges on all 56 macro clock pins in the idle window.
     - ``idle_clocks`` and its bad case; it also fails on the release 1.4.1 netlist
   * - R23
     - The bank assertion first read the enable register, not the gate's own enable, so a
       gate whose enable was delayed on its way passed the assertion.
     - minor
     - The assertion reads the enable that the gate gets. The bench's compare events caught the
       late gate as well.
     - the planted fault ``mirror_bank_gate_late``
   * - R24
     - The clock stage's repair made one Gray source flop an SDFHx3, whose output came 27 ps
       after its six neighbours', and the bus's spread went to 41.7 ps against the grade's
       40 ps.
     - moderate
     - The Gray sources and first stages keep their size from the clock stage on.
     - ``gray_buses`` (18.6 ps on the release layout)


Compact derivative review
=========================

Before the compact derivative was laid out, a review that saw the specification and the plan's
compact derivative section worked the area and pins against both draft outlines, the channel
density, the timing spans, the clocks, the Gray buses and the drop through it, and reported rows
18 and 19. Rows R25 and R26 were found while the derivative was built and checked.

.. list-table::
   :header-rows: 1
   :widths: 4 30 10 34 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 18
     - Fakeram channels narrowed to 14 um leave 11.84 um to place in, 12,242 um² over six
       channels against the grade's 18,445 um², so the match and compare logic, which needs
       more than 60% of the grade's channel area, would need about 90% density there.
     - serious
     - Each channel is sized from release 1.5's placed cells in it at no more than 70% density,
       17.5 um from macro to macro, and the area comes from the centre strip and the south
       band, set at 41.5 um (41.04 um on the macro grid).
     - run record 29: each channel's, band slice's and strip's density from the placed layout
       against the grade's (``make region_density``), with the global route and worst paths
   * - 19
     - Neither draft outline kept the specification's 1.6:1 rectangle (1.41:1 at 73%, 0.73:1 at
       78%), and 62% of 53,014 um² needs more core than the whole 76,000 um² die, so the
       floorplan check would fail on ``flm_compact`` or check nothing.
     - moderate
     - The derivative keeps 1.6:1 (348.62 x 217.89 um) and gives way on the starting
       utilization only, 70% as its own figure, which the floorplan check holds it to.
     - the floorplan check on both configurations, each failing on the other's settings
       (``compact_outline_bad_case`` and ``floorplan_outline_bad_case`` in CI)
   * - R25
     - The routed repair left five event queue ends of ``evt_ready`` under the 13 ps hold
       margin in the compact layout, the worst at +4.8 ps, because a hold cell at the end's
       pin costs about three times at SS what it gives at FF.
     - serious
     - A scripted ECO in the repair stage mends each such end further up its hold path, by a
       slower threshold, a weaker drive or a BUFx2 on a branch, keeping 15 ps of setup.
     - sign-off ``slack`` and the hold goal on both configurations; run record 29
   * - R26
     - One Gray source's scan hop stood 15 um away in the compact layout, which loaded the
       pointer bit and spread its bus to 42.6 ps at SS against the project's 40 ps aim.
     - moderate
     - A scan hop from a Gray source further than 8 um gets a buffer beside the source.
     - ``gray_buses`` on both configurations


Defects found after release 1.6
===============================

Rows R27 to R30 are defects of the RTL found against the interface document and the plan after
release 1.6. Revision 0x04 mends them.

.. list-table::
   :header-rows: 1
   :widths: 4 30 10 34 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R27
     - After a core reset a direction restored its alignment from any two held markers, so a
       lone marker reported missing, or one left after a module's reset, was paired with a
       marker of another flit, and every flit after the restart joined two flits' halves.
     - serious
     - A flag that the core reset leaves alone allows the restore only from the marker pair of
       the last alignment, and clears on a module reset, on every new marker, also during the
       core reset, and on a skew error.
     - bench runs ``reset_alone`` (lone marker, with and without a module reset, and a
       marker during the core reset, both directions)
   * - R28
     - With markers 16 rx cycles apart and 16 words of skew, the leading module's next marker
       replaced the waiting one's address before its partner came, so the direction joined
       flit k+4 with flit k and then stopped.
     - serious
     - Each module keeps two waiting marker addresses, and an alignment pairs the oldest of
       each.
     - bench run ``skew`` (bursts at the limits of spacing and skew, both signs)
   * - R29
     - An honest replay with a regenerated sequence field and CRC was counted as a mismatch,
       because the mirror compared all 512 bits.
     - serious
     - The compare leaves out H[10:0] and the CRC fields of the replay's format.
     - bench run ``replay`` (formats 1 to 3, and a one-bit change outside those fields)
   * - R30
     - ``reg_rdata`` carried read data for one cycle with ``reg_ack`` low when a cfg reset took
       effect in the acknowledge cycle.
     - minor
     - The read data register clears with the acknowledge pulse on a reset edge.
     - bench run ``reset_handshake`` (cfg reset stepped across a read)
