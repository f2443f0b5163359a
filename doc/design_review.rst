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
alone. Each finding below was shown by a concrete case. The table gives the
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
