.. ----------------------------------------------------------------
.. design_review.rst
.. Review findings on the plan and their cover
.. ----------------------------------------------------------------

==========================
Umtata-RPI Design Review
==========================

1. Scope
========

The plan was reviewed twice, each time against the requirements and the plan
alone. The provider suspension of release 1.1 was reviewed once more, against
the requirements, the specification with the change and the plan, by a
reviewer with no part in the change, the 1 GHz speed grade of release 2.0
once, against the requirements and the plan's section on the grade, and the
spare-cell base of release 2.1 once, against the requirements, the plan with
its section on the base and the project as released. The metal-only fix of
release 2.2 and the edge-asserted clears of release 2.3 were reviewed once
each in the same way. Each finding below was
shown by a concrete case. The table gives the
case, its severity, the fix now in the specification, and the test or run that
covers it. Runs are named as in the run table.

2. Findings
===========

The findings of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - A list is emptied by a fill, its last slot is reused on another list, and
       a new add to the first list follows the stale tail in the level word, so
       two lists merge.
     - serious
     - Every reader masks a level word with its indicator flag. An add to an
       empty list writes head, tail, count and aggregate afresh.
     - bench run ``test=corners`` (case R1); gate simulation from random starts
   * - R2
     - Clock gates on the flag array stay closed during the synchronous reset,
       so the flags keep their power-up values.
     - serious
     - Every clock gate is enabled while its domain is in reset. Each minimum
       reset length counts the gate's latch cycle.
     - bench run ``test=corners`` (case R2); four-state reset simulation
   * - R3
     - A cancel sent before its sender saw a full fill removes another
       provider's order that reused the slot.
     - serious
     - A cancel names slot, tag, provider, symbol and side, and all must match
       a slot in use. The tag counts reuses. The allocator gives the next free
       slot after the last one given.
     - bench run ``test=corners`` (case R3)
   * - R4
     - An add already in flight fills the trade-reporting queue while a retail
       order is admitted on a stale room check, so a fill is lost.
     - serious
     - Each output queue has a credit counter, and a message reserves its worst
       case before it is taken.
     - bench run ``test=stalls`` (ready held low from every cycle
       offset of each message kind)
   * - R5
     - A skid buffer takes a retail order while an add holds the engine, and
       its latency grows from 14 to 17 cycles.
     - serious
     - No skid buffer. ``gw_ready`` is a register output, set only when the
       engine will be free and the credits are held.
     - latency figures of every bench run with retail orders (minimum and
       maximum equal to 14)
   * - R6
     - Counters on ``clk_axi`` miss fill strobes of odd core cycles, and a
       counter clear acts twice.
     - serious
     - Counters and event logic run on ``clk_core``. A clear reaches the core
       as one ``clk_core`` pulse.
     - bench run ``test=corners`` (case R6, clear in each ``clk_core`` phase)
   * - R7
     - The band between the macro rows cannot hold the engine and the pool's
       flop arrays (106% before routing).
     - serious
     - The band holds only the walk, the fill decisions and the address
       selects. The flop arrays stand west of the rows.
     - placement run record and layout picture; floorplan check; sign-off
       timing of the release run R4
   * - R8
     - The outline of the first plan gave 55% utilization.
     - serious
     - The outline is derived from the synthesized cell area (plan section 7).
     - floorplan check (utilization and aspect ratio of the placed design)
   * - R9
     - Sizing the sweep depth to reach the planned cell count broke the
       throughput and latency targets.
     - serious
     - SWEEP_DEPTH stays within 6 to 8. The planned size follows the measured
       count.
     - sign-off goals on the interval and latency figures; synthesis run record
   * - R10
     - The two clock trees cannot be balanced within the hold margin, so an
       enable written on ``clk_axi`` fails hold in the core.
     - minor
     - Trees balanced to one nominal insertion delay, and hold repair pads each
       crossing.
     - hold at the fast corner in the release run R4 (+16 ps worst); clock
       report of both trees
   * - R11
     - An add wrote both pool records to one bank in one cycle.
     - minor
     - The new record is written one cycle later when it shares the old tail's
       bank.
     - bench run ``test=corners`` (case R11, same and different banks); the
       probe testbench, which checks in every run that the new record is
       written in E3 or E4 as the Block Plan gives

The second review added the findings below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - The skew between the ``clk_core`` and ``clk_axi`` ports was not bounded.
       With 300 ps of unshared chip branch on each, a 5% derate gives 30 ps of
       skew, and a crossing that just passes block sign-off misses hold on the
       chip by about 22 ps.
     - serious
     - The integration notes bound the port skew to 25 ps, and the constraints
       add it to the setup and hold uncertainty of every path between the two
       clocks.
     - constraints check in every early sign-off run; hold at the fast
       corner in the release run R4
   * - S2
     - An add with all 512 slots in use had no outcome, and either overwrote a
       live order or stalled the gateway for good.
     - serious
     - The add is taken, changes nothing and is acknowledged with POOL_FULL.
       ``gw_ready`` does not depend on free slots.
     - bench run ``test=limits`` (513th add, then a cancel, then an add)

3. Release 1.1 Findings
=======================

The review of the provider suspension gave the findings C1 to C9 below. E1 to
E3 were found in the change request itself. Runs are named as in the run
table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - C1
     - The plan gave no place for the SUSPEND value in the engine. Read as a
       level, it lets one sweep fill a provider's order at cycle 4 and skip
       another of the same provider at cycle 6 after a write in between. An
       add checked after cycle 0 would also read the old tail of a HALTED add.
     - serious
     - The engine loads a copy of PROVIDER and ENABLE with the message's
       fields when the message is taken, and every fill decision of the sweep
       uses that copy. The add check sits in ingress decode on the ingress
       register, with the other status checks. The Block Plan, section 14,
       states both.
     - bench run ``test=suspend`` (writes on each side of the window) and the
       random runs with SUSPEND written at random; probe testbench (no SRAM
       access after a HALTED add)
   * - C2
     - The cycle whose SUSPEND value a message uses was given twice, and "the
       cycle after the message is taken" could be read as cycle 1, which
       contradicts the old-value bound of the meeting table.
     - moderate
     - Section 8 of the specification gives the rule once: a message uses the
       register values of its cycle 0. Section 6.9 refers to it.
     - bench run ``test=suspend``; model check of the window in every run
   * - C3
     - After an AXI4-Lite reset software writes SUSPEND and then CTRL, and
       nothing said that a message admitted by the new CTRL.ENABLE also sees
       the new SUSPEND.
     - moderate
     - Section 8 states that messages see writes to CTRL, HALTn and SUSPEND in
       the order of their write handshakes, which the design gives because
       each register loads on its handshake and a message reads all of them in
       its cycle 0. The integration notes give the restore sequence.
     - bench run ``test=ordering`` (SUSPEND and CTRL, and SUSPEND and HALT3,
       written back to back in both orders, the second write offered 0 to 12
       ``clk_core`` cycles after the first response, with an add offered in
       every cycle and taken on each phase of the four-cycle add spacing,
       and SUSPEND followed by CTRL.ENABLE from 0 to 1 with adds waiting); bench runs ``test=suspend`` and
       ``test=resets`` (SUSPEND and CTRL written after AXI4-Lite resets)
   * - C4
     - Appending the new ``clk_axi`` flops to chain 7 leaves it up to 9 flops
       longer than the others, against the rule of one.
     - moderate
     - The ECO cuts the release stitch order again into equal parts after
       inserting each new flop beside its nearest scan flop of the same clock,
       which moves flops at chain ends by their scan connections alone.
     - floorplan check (chains) and scan shift simulation on the ECO database
   * - C5
     - A new cell legalized against a padded neighbour leaves that neighbour
       without its free site, and the rule report fails.
     - moderate
     - Only the new cells move, legalized with the padding of the kit rules,
       and the fill cells are removed before and placed again after routing.
     - rule report on the ECO database
   * - C6
     - The AXI4-Lite reset window of 16 cycles overlapped the first write
       after a minimum-length reset, so two rows of the meeting table gave
       different outcomes for one add.
     - minor
     - The window ends when ``rst_axi_n`` rises. The registers clear on one
       ``clk_axi`` edge of the reset, the third after the fall of
       ``rst_axi_n`` (the first, bit by bit, in releases 1.0 to 2.2), within
       its minimum length.
     - bench run ``test=suspend`` (SUSPEND across an AXI4-Lite reset)
   * - C7
     - A retail order admitted by the old CTRL.ENABLE at the edge where an
       AXI4-Lite reset clears the registers sees SUSPEND at 0 and can trade
       with the suspended provider.
     - minor
     - No design change. An AXI4-Lite reset is a recovery step that lifts
       every halt and the suspension at once. The specification allows each
       register old or 0, and the integration notes tell software to stop the
       gateway first where a suspension must hold across the reset.
     - bench runs ``test=resets`` and ``test=suspend`` (AXI4-Lite resets of
       the minimum length and of 5 to 12 ``clk_axi`` cycles from random
       register states, in random traffic with a message offered in every
       cycle, judged by the model's window, which ends at the rise of
       ``rst_axi_n`` as the specification gives)
   * - C8
     - Several facts of the change were stated twice, and the example used a
       depth of eight instead of ``D``.
     - minor
     - The sampling rule and the reset window stand once, in section 8, and
       the example is given in ``D``.
     - none (document)
   * - C9
     - The fill decision path had no written budget. The provider compare is
       about four gate levels from registered fields and fits only as an early
       input to the decision.
     - minor
     - The compare joins the fill decision beside the minimum-size compare,
       as one more input of its final gate. The Block Plan, section 14, gives
       the path's slack from the ECO sign-off run.
     - setup of the ECO sign-off run
   * - E1
     - Fill cells listed under ``except`` in the frozen table match no change,
       since the frozen check compares only cells with signal pins, and a
       name under ``except`` that matches nothing fails.
     - serious
     - The frozen table keeps pins, pin order, outline and placement with no
       ``except``. The ECO moves and removes no start cell, and the run record
       lists the fill cells that gave way.
     - the ECO configuration's ``frozen`` check
   * - E2
     - New ``clk_axi`` flops appended to chain 7 make it 1,459 flops long,
       and new ``clk_core`` flops spread over the chains add tree crossings
       without lockup latches.
     - serious
     - As C4. Each new flop joins a chain beside a flop of its own clock, so
       chain 7 keeps its one crossing and its latch.
     - floorplan check (chains) and scan shift simulation on the ECO database
   * - E3
     - CI left coverage of the patched RTL to ``make signoff``, so a bench
       that missed a branch of the change passed CI.
     - serious
     - CI runs lock, design, bench, coverage and mutants on the ECO
       configuration, as on release 1.0.
     - CI's function step on the ECO configuration

4. Release 2.0 Findings
=======================

The 1 GHz speed grade was reviewed against the requirements and the plan's
section on the grade. The review did not check the slack of single port paths
or of the SUSPEND and HALTn crossings at 1,000 ps, area growth against the
floorplan check's utilization window, or the SRAM's own timing at the slow
corner. Those are covered by the grade's sign-off run and floorplan check.
Its findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - G1
     - The port budgets count from the mean clock arrival at the port
       registers, and the chip's tree is balanced to release 1.0's 385 ps at
       SS. LVT clock buffers give about 300 ps, so the gateway's 500 ps
       shrinks to about 410 ps at the chip, and the ``tr_`` and ``md_``
       outputs switch 45 ps early at FF against their minimum of 0.
     - serious
     - The mean insertion at the port registers stays within 10 ps of release
       1.0's at SS. The grade keeps the tree's buffers, takes the LVT twin only
       on as many trunk levels as bring ``clk_core`` nearest release 1.0's
       figure, and ends the ``clk_axi`` delay chain at the buffer nearest
       release 1.0's ``clk_axi`` figure. The insertion is given at SS, TT and
       FF beside release 1.0's.
     - ``make grade-insertion`` (clock reports of both releases at three
       corners), in the grade's own checks
   * - G2
     - The abstract covers every used layer, so one SLVT cell adds SLVTN and
       SLVTP obstructions. A check of equality with release 1.0's LEF then
       fails, and one LEF cannot serve both releases.
     - moderate
     - Release 2.0 commits its own views under ``views/umtata_rpi_1ghz/``.
       Pins, outline, metal obstructions and supply pins are compared equal to
       release 1.0's, and any added implant layer is named by the check and in
       the integration notes.
     - ``make grade-abstract``, in the grade's own checks
   * - G3
     - The flow's drop analysis read 8.87 mV where sign-off read 14.5 mV on
       release 1.0, so a gate at placement passes a failing grid. The drop
       expected at 1 GHz is about 1.82%. A grid change on M8 or M9 would move
       the supply pins.
     - moderate
     - The drop is judged by the sign-off power and IR checks on the first
       routed layout of the grade. A grid change, if one were needed, stays on
       M5 and below.
     - ``power`` and ``ir`` of the grade's first routed sign-off run, in its
       run record
   * - G4
     - Recording every configuration at once rewrites release 1.0's and 1.1's
       rows, so a shared flow change that moved release 1.0's setup slack from
       +62 to +30 ps would become the new record unseen.
     - moderate
     - Release 2.0 is recorded alone. Release 1.0's and 1.1's rows stay as
       they are and their record checks must pass. The grade's settings stand
       in files of their own, and a shared script changed for the grade is
       shown to leave release 1.0's layout unchanged.
     - ``record`` of release 1.0 and 1.1 in the release run of release 2.0

5. Release 2.1 Findings
=======================

The spare-cell base of the 1 GHz grade was reviewed against the
requirements, the plan with its section on the base and the project as
released. The review did not check the release run's time with a fourth
layout, clock insertion with about 130 more sinks, padding beside fixed
spares, how the equivalence proof treats spare flops, or tie-cell loads.
Those are covered by release 2.1's sign-off run, its clock report and its
rule report. Its findings are listed below, with W6, a fault of the
detailed route stage found in the review of release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - H1
     - A fix reroutes 20 nets, and the incremental router also moves nearby
       M7 signal wires and one trunk net. The rule report, base layers, pins
       and outline all pass, and the fix ships new M6 and M7 masks that were
       to be reused.
     - serious
     - The fix's frozen table also holds M6 to M9 and their vias. Only the
       changed nets are routed, with the held wiring made special, and their
       wiring is spliced into the layout (plan, section 16.4, and
       integration notes, section 11).
     - The frozen check of release 2.2, the first metal-only fix, with V5,
       M6, V6, M7, V7, M8, V8 and M9 held against release 2.1's final
       layout (run N4), and its mask comparison (section 6)
   * - H2
     - The AXI block holds 281 ``clk_core`` registers (event counters,
       strobes, counter clear) beside about 217 on ``clk_axi``. A fix that
       adds a counter-clear bit finds only ``clk_axi`` spare flops within 15
       um, the nearest ``clk_core`` spare is 24 um away, and a reach rule
       that ignores clocks passes.
     - serious
     - Each cluster in the north region has one ``clk_core`` and one
       ``clk_axi`` spare flop, and a cluster nearest to a ``clk_axi``
       register out of reach also takes one. Reach is measured per clock.
     - ``make spare-report`` (inventory and reach per clock), in release
       2.1's own checks and hand-off
   * - H3
     - About 130 spare scan flops off the chains fail the floorplan check
       ("on 0 chains") and the scan shift simulation ("scan flops on no
       chain"), and the cell breakdown fails every spare gate as of no known
       origin.
     - serious
     - The three checks name spares by their prefix and count them on lines
       of their own, and fail a spare flop whose D, SI or SE is not on a
       tie net, and a spare of no known kind.
     - ``make spare-fault-checks``: each check fails on a copy with one
       spare flop's D on a functional net, and passes on release 2.1
   * - H4
     - Functional cells also stand in the open rows east of the south macro
       row (a cell at (185, 10) is 17.8 um from the east region and 34 um
       from the band) and at the macro pins in the channels (P1's address
       buffers near (116, 120) are 39 um from the band), so spreading by
       cell share fails the reach rule.
     - serious
     - Clusters first stand on a grid that reaches every open row within
       13.5 um of a cluster's centre, channel ends and macro sides included,
       and more then go by cell share. Reach is checked per gate kind on the
       final layout.
     - ``make spare-report`` on release 2.1, and ``make spare-report-probe``
       (the report fails on a copy without the west region's clusters)
   * - H5
     - The legalizer keeps non-members out of the regions, and a spare
       flop's only neighbours are a tie cell and the clock, so it joins no
       region. A west cluster at x 20 has its flops legalized east of x
       59.6, about 58 um from the west registers.
     - serious
     - Each spare cell joins the region that it stands in when it is
       created.
     - ``make spare-report`` and the floorplan check of release 2.1
   * - H6
     - Release 1.1's 8-bit provider compare cost the fill decision 75 ps.
       Release 2.0 has +46 ps at SS, and the same compare from RVT x1 spares
       misses by at least 29 ps before detour wiring, with no stage free for
       a register.
     - moderate
     - Spare cells take LVT twins. The run record of release 2.1 gives the
       setup margin that a fix may use in each unit and region, and the plan
       states that a fix on the fill decision path has only that slack.
     - The run record of release 2.1 (margin per unit)
   * - W6
     - The detailed route stage moves the loads of a trunk net routed below
       M6 out of the driver's routing cell, calls the legalizer on the whole
       placement and routes again only the nets of the moved cells. A
       neighbour that the legalizer shifts keeps its old wires.
     - moderate
     - Every other cell is locked while the moved loads are legalized, and
       the stage fails if any cell but them changed place. The net that
       routed low in release 2.0 had its two buffers 1.6 and 1.9 um apart,
       three routing cells and not one, so no placement rule of the tree
       builder keeps such a pair apart, and the move stays as the guarded
       fallback.
     - The stage seen to fail on a copy with one held neighbour shifted by
       one site (run W6); releases 1.0 and 2.0 come out byte for byte

6. Release 2.2 Findings
=======================

The metal-only fix on the spare base was reviewed against the requirements,
the plan with its section on release 2.2 and the project as released. Its
findings are listed below, with W7 and W8, two findings of release 2.1's
sign-off. The cover of H1 (section 5) is the frozen check of release 2.2,
whose table holds V5, M6, V6, M7, V7, M8, V8 and M9 against release 2.1's
final layout, and the mask comparison of the two GDS files.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - J1
     - The counters see each event one cycle late through the event strobes.
       An add answered POOL_FULL in cycle x-1 and a counter clear in cycle x
       leave the add in REJECT_COUNT, while a FULL_SEEN set from the
       unregistered event is cleared. If the mapping adds a register only
       where the source is far, that register exists only in the layout, and
       the proof against the RTL fails or the specified cycle is one off.
     - serious
     - The RTL registers the POOL_FULL event once (``full_strobe``), in step
       with the event strobes. The Interface Specification, sections 7.1 and
       7.2, states the edge. The mapping only decides where the flop stands.
     - The testbench's ``full_seen`` test (a CLEAR write at 16 offsets
       around the add's counting edge), failing on
       ``full_seen_unregistered``; the ``equiv`` and ``rtl`` checks of
       release 2.2
   * - J2
     - The new synthesis shares no gate or net name with release 2.1's
       netlist, so a difference of the two cannot isolate the change.
       rdata[16]'s new cone is about 30 gates and rdata[0]'s as large,
       against 12 NAND2, 12 NOR2 and six of each other gate in the north
       region.
     - serious
     - The fix is a small change to release 2.1's netlist: an OR term on
       each changed read data bit, the ENABLE gate on the stall strobe and
       the new registers, 14 gates, 3 hold pads and 3 flops. It is
       proved against the patched RTL and its synthesis.
     - The mapping report of release 2.2 and its ``equiv`` and ``rtl``
       checks
   * - J3
     - ev_stall runs about 200 um from the west ingress to the AXI block,
       partly on M6 and M7. Rerouting it either replaces its M6 and M7 shapes
       or adds a second 200 um route on M2 to M5.
     - serious
     - The stall gate stands on the strobe's D input, after the gate that
       forms ev_stall, so the long nets keep their wiring. A net whose pins
       change is routed again only if it has no wire on V5 or above, and
       the patch script stops on any other.
     - The frozen check (layers V5 to M9), the mask comparison, and the
       wiring per layer of every changed net in the run record
   * - J4
     - The FULL_SEEN flop gets a functional D and joins a chain, and the
       floorplan check, the scan shift simulation and the cell breakdown fail
       any spare flop whose D, SI or SE is not on a tie net.
     - serious
     - The patch writes the list of spares it uses. The three checks take
       listed spares as functional, expect a used flop on its chain with SE
       on the scan enable, and fail an unlisted spare with a live pin.
     - ``make metal-fault-checks``: each check fails on a copy with an
       unlisted spare's input on a functional net
   * - J5
     - Whichever two north ``clk_core`` spare flops the fix takes, parts of
       the north region lie 15.3 to 23.6 um from the nearest one left, and
       release 2.1's spare report fails.
     - moderate
     - Release 2.2's spare report gives the reach of the spares left without
       the 15 um bar and names the registers left out of 15 um of a spare
       flop on their clock.
     - ``make metal-report`` (4 north registers beyond 15 um, at most
       19.2 um); ``make metal-report-probe``
   * - W7
     - The ``clk_core`` port skew at SS rose from 21.8 ps (release 2.0) to
       36.6 ps (release 2.1), with ``u_ingress.word_q[25]`` 36.5 ps ahead of
       the mean.
     - moderate
     - Traced on release 2.1's database. The 144 spare flops are clock
       sinks when the tree is built, so the trunk split counts 4,698 sinks
       for 4,560, and tap ``clk_core_trunk_3_0`` is built flat, driving 20
       clock gates and 6 leaf buffers with 99.7 ps of slew. Port registers
       under it arrive 28 to 35 ps early, and those under tap 3_5 lag by 17
       to 26 ps. No ``gw_`` path fails. The fix for a later layout, tried in
       stage 3_1 runs only and not taken into ``flow/lib/clock_tree.tcl``,
       is to take the spare flops' clock pins off before the tree and hang
       each on an ungated leaf that clocks no port register. Release 2.1 is
       not laid out again. Release 2.3, laid out anew without that fix, has
       16.8 ps of port skew at SS.
     - The run record of release 2.2 (W7)
   * - W8
     - No CI run of release 2.1's final commit was made on an idle machine.
     - minor
     - A CI run of release 2.2's final commit on an idle machine, with its
       time in the README.
     - CI run C8 of release 2.2's commit d44c7fd on an otherwise idle
       machine: 24 of 24 steps in 17 min 59 s, given in the README (run
       record of release 2.2, section 11)

7. Release 2.3 Findings
=======================

The edge-asserted clears of release 2.3 were reviewed against the
requirements, the plan with its section on release 2.3, the Interface
Specification as changed and the RTL patch, with cases worked edge by edge
and checked in small RTL simulations. Not checked: static timing of the new
clear trees, the scan shift and four-state simulations, failure rates of
the synchronizers, the late case at a reset's rise, and gate-level
behaviour.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - L1
     - A CLEAR write whose handshakes the mask hides on the first
       ``clk_axi`` edge after ``rst_axi_n`` falls is taken inside, commits
       on the second edge and clears the counters, one edge before the
       register clear. The specification said that an AXI4-Lite reset does
       not clear the counters or change FULL_SEEN.
     - moderate
     - No design change. Delaying the clear request would break the counter
       clear row of the meeting table. The Interface Specification, sections
       7.2 and 9, states which writes commit around the fall and that such a
       CLEAR clears the counters and FULL_SEEN.
     - Testbench run ``test=reset_edges`` (CLEAR writes whose last handshake
       falls before the fall and on the first and second ``clk_axi`` edges
       after it)
   * - L2
     - The timed sweep let ``rst_axi_n`` fall from 1.5 ns before to 0.5 ns
       after the message's edge E. Release 2.3's registers clear on the third
       ``clk_axi`` edge after the fall, after the message has taken SUSPEND,
       so the sweep could not fail on release 2.3.
     - moderate
     - The sweep reaches falls up to 7.5 ns before E, takes a word that is not
       taken on E as allowed, and fails unless the engine's copy of SUSPEND
       takes both whole values (0x103 and 0) among the offsets.
     - ``make rst-timing-sim`` (release 2.3, must pass) and ``make
       metal-timing-sim`` (release 2.2, must fail)
   * - L3
     - The first draft gave the last message taken after an AXI4-Lite reset
       with ENABLE at 0 as 22 ``clk_core`` cycles after the fall, a loose bound
       that a testbench cannot use. The last take is on the eighth edge.
     - minor
     - The Interface Specification, section 9, gives the ninth ``clk_core``
       edge after the fall as the first on which no message is taken.
     - Testbench runs ``test=resets`` and ``test=reset_edges``
   * - L4
     - With the clear on the fourth edge, an add in flight and an add on
       ``gw_`` at the fall, taken inside, can both write their records, so
       two tags advance, against the one that the first draft allowed.
     - minor
     - The Interface Specification, section 9, allows up to two slots.
     - The testbench model's tag rule after a core reset
   * - L5
     - In the first layout of release 2.3 the two stages of
       ``u_core_edge_reset`` stood about 180 um apart, with three cells and
       two clock leaves between them, which took settling time from the first
       stage.
     - minor
     - Global placement moves the first stage of each listed synchronizer
       beside its second (``synchronizer_pairs`` in release 2.3's settings).
     - The final layout of release 2.3 (run record, stage E2): 0.5 um and
       one clock leaf for the core pair
   * - L6
     - The plan said every clock gate is enabled while its domain is in
       reset; the gates now open from the clear edge. ID still reads
       revision 3, so software cannot tell releases 2.2 and 2.3 apart by it.
     - minor
     - The plan's wording follows the clear. No ID change, since the change
       adds no register function. The Interface Specification, section 7,
       states that release 2.3 keeps revision 3.
     - The plan, section 2; the Interface Specification, section 7
