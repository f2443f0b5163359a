.. ----------------------------------------------------------------
.. plan.rst
.. Block plan: function, floorplan, clocking and budgets
.. ----------------------------------------------------------------

========================
Umtata-RPI Block Plan
========================

1. Design
=========

Umtata-RPI is the retail price-improvement matching slice of the exchange
matching ASIC. The chip has 32 slices for 4,096 symbols. This slice owns 128
symbols, both sides, which makes 256 symbol-sides. Liquidity providers rest
hidden orders at eight improvement levels, $0.001 to $0.008 inside the
protected quote. A retail order sweeps the opposite side from the largest
improvement down to the least it accepts, in time priority, fills each
resting order whose minimum execution size its remaining quantity meets, and
skips the others. After ``SWEEP_DEPTH`` resting orders have been examined, the
rest of the retail order is cancelled. The block republishes a symbol-side's
liquidity indicator whenever a message changes it.

The block is one flat level, ``umtata_rpi``, in ASAP7 at 900 MHz. It holds
about 48,000 standard cells and ten ``fakeram_256x64`` macros (256 words of 64
bits, one read/write port, one cycle of read latency). The ports, messages,
registers and reset behaviour are specified in the Umtata-RPI Interface
Specification. This plan gives the structure, the floorplan, the clocking and
the budgets behind them.

2. Clocks, Resets and Modes
===========================

The block has two functional clocks and one test clock, as listed below.

============ ===================== ====== ============= =========================================
SDC clock    Port                  Mode   Period        Origin
============ ===================== ====== ============= =========================================
clk_core     clk_core              func   1.111 ns      chip core clock, 900 MHz
clk_axi      clk_axi               func   2.222 ns      core clock divided by two at chip level
clk_scan     clk_core and clk_axi  shift  10 ns         tester, 100 MHz
============ ===================== ====== ============= =========================================

``clk_axi`` rises on every other ``clk_core`` rise, and the two are timed as
synchronous. Paths between them are single-cycle paths. All counters and all
event logic run on ``clk_core``. The AXI4-Lite block keeps only its channel
state and register file on ``clk_axi``. Control registers reach the core as
levels, and a counter clear reaches it as a single ``clk_core`` pulse made by
an edge detector on a ``clk_axi`` register.

Each domain has its own active-low reset. A reset is asserted asynchronously
and released through a two-stage synchronizer, and every other register resets
synchronously, since no ASAP7 scan flop has an asynchronous reset. Every clock
gate is enabled while its domain's synchronous clear is held. The minimum reset lengths, four
cycles of the domain's clock, cover the synchronizer, the gate's latch cycle
and the synchronous clear. In release 2.3 the synchronous clears take the
synchronizer's output through a second synchronizer of plain flops, so that
they assert on a clock edge (section 18).

The modes are ``func`` and ``shift``. In shift, ``scan_en`` is 1 and both clock
ports carry ``clk_scan``.

3. Units
========

The RTL is made of the units below, one module per file.

=================== ============================ ==========================================================
Unit                Module                       Content
=================== ============================ ==========================================================
Ingress decode      ingress_decode               west-edge ingress register, field decode, checks, gw_ready
Level tables        level_table (8)              one SRAM each, one word per symbol-side
Order pool          order_pool                   two SRAM banks, free-slot vector and allocator,
                                                 previous-link array, indicator flags
Sweep engine        sweep_engine                 message sequencer, walk, fill decisions, write-back
Builders            fill_builder, ack_builder,   word formats
                    indicator_builder
Output queues       output_queue (2)             east-edge queues with credit counters
Control             axi_regs                     AXI4-Lite slave, enables, halts, counters
Wrappers            sram_256x64, clock_gate,     SRAM macro, ICG cell, reset synchronizer
                    reset_sync
=================== ============================ ==========================================================

The memories hold the words below. A level word is addressed by (symbol,
side) in the SRAM of its level. A pool record is addressed by slot, with slot
bit 0 selecting the bank.

=================== ========== ===================================================================
Memory              Word       Fields
=================== ========== ===================================================================
Level table, 8      53 of 64   head slot 9, tail slot 9, count 10, aggregate size 25
Order pool, 2       64         next slot 9, quantity 16, minimum size 16, provider 8, symbol 7,
                               side 1, level 3, check tag 4
=================== ========== ===================================================================

Three structures are held in flops: the 512-bit free-slot vector with its
allocator, the previous-link array (a 9-bit predecessor and a head flag for
each slot), and 2,048 indicator flags, one for each list. A level word whose
flag is clear counts as empty whatever it holds, so no SRAM needs
initializing after reset.

4. Engine Operation
===================

The engine takes one message at a time in gateway order. A retail order holds
it for ``2 x SWEEP_DEPTH + 4`` cycles and any other message for 4. The retail
pipeline runs as below, in ``clk_core`` cycles from the gateway handshake
(``D`` is ``SWEEP_DEPTH``).

========== ==============================================================================
Cycle      Retail order
========== ==============================================================================
0          word taken into the ingress register at the west edge
1          decoded order in the engine; flags of the opposite symbol-side give the walk
           plan; all eight level SRAMs are read (512 bits)
2          first head selected and presented to the pool
3 to D+2   one pool record read a cycle; the next address is the record's next slot,
           or the head of the next non-empty level at the current level's tail
4 to D+3   fill decision registered one cycle after its record
6 to D+5   FILL words leave the east output register
D+6        RETAIL_DONE leaves
to 2D+4    records, level words, previous links, free bits and flags written back;
           the indicator queued
========== ==============================================================================

The pool address loop is one cycle. Read data passes only the bank select and
the head-or-next select before it returns to the SRAM address, and both
selects are driven from registered state. The add and cancel sequences use
four engine cycles (E1 to E4), which are cycles 0 to 3 of section 4.1, as
below. Every write lands before the next message reads.

===== ==================================================== ===========================================
Cycle Add                                                  Cancel
===== ==================================================== ===========================================
E1    read the level word and the new slot's old record    read the record, the eight level words, the
                                                           previous link and the free bit
E2    a list that is not empty reads its old tail          check the record against the cancel
E3    write the old tail's next slot, and the new record   read the predecessor record, unless the
      if its bank differs or the list was empty            order is the head
E4    write the level word, and the new record if it       write the predecessor's next slot and the
      shares the old tail's bank                           level word; update the links, free bit and
                                                           flag
===== ==================================================== ===========================================

Each output queue has a credit counter. A message is taken only when it can
reserve the most it may emit (``D + 1`` trade-reporting words for a retail
order, one for any other, and one indicator), and unused credits return when it
ends. Backpressure thus delays whole messages at their start and never stalls
a walk.

4.1 SRAM Enables
----------------

An SRAM is enabled only in the cycles of the table below, so that an idle
SRAM draws no read power. Cycle n of a message is the ``clk_core`` cycle
that begins n edges after the edge on which its gateway word passes. An SRAM
enabled in cycle n acts on the edge that ends the cycle, and read data comes
out in cycle n + 1. The write enable is high only with the chip enable. The
level SRAMs are addressed by the symbol-side of the message, the opposite
one for a retail order, and a bank by the upper eight bits of the slot.

========================= ============================== ==============================================
Message and cycle         Level SRAMs                    Pool banks
========================= ============================== ==============================================
retail order, 0           all eight read                 --
retail order, 2 to k + 1  --                             the k records of the walk read, one a cycle
retail order, D + 4       written where an order was     --
                          filled
retail order, D + 4 + j   --                             record j of the walk written if it changed
add, 0                    level L read                   record of the slot to be given read
add, 1                    --                             old tail read
add, 2                    --                             old tail written, and the new record if its
                                                         bank differs or the list was empty
add, 3                    level L written                new record written if it shares the old
                                                         tail's bank
cancel, 0                 all eight read                 record of the named slot read
cancel, 2                 --                             predecessor read, unless the order is the head
cancel, 3                 level of the order written     predecessor written, unless the order is the
                                                         head
rejected, after 0         --                             --
unknown opcode            --                             --
idle                      --                             --
========================= ============================== ==============================================

The reads of cycle 0 are made before the status is known, so a message that
fails its checks, and a cancel answered NOT_FOUND, makes them and nothing
else. The walk reads k records, the lesser of ``D`` and the orders resting at
the levels accepted, even after the retail order has nothing left to fill.
Record j is the one read in cycle j + 2. It changes when it is partly filled,
or when it stays on its level and the record after it there is filled out,
which gives it a new next slot.

Two reads name a slot that nothing uses. In cycle 1 an add to an empty list
reads the tail of the stale level word, and in cycle 0 an add to a full pool
reads the last candidate of the allocator. Each is at most one read, of
either bank. The stale tail can come from a previous link that was never
written, and a four-state simulation then shows it unknown and reads neither
bank.

No SRAM is enabled in any other cycle, between messages, or from the edge on
which a core reset clears the engine until the next message. That edge is
given in the Interface Specification, section 9.

5. Sizing
=========

``SWEEP_DEPTH`` is the sizing parameter, planned at 8 and accepted from 6 to
12. The retail cadence of ``2 x D + 4`` cycles and the latency of ``D + 6``
cycles meet their targets of 20 and 14 only for a depth of 8 or less, so the
useful range is 6 to 8.

The first full synthesis at depth 8 gave the counts below (synthesis run of
the trial netlist, runs/2026-12-23-trial-netlist.rst).

================================= ============
Figure                            Value
================================= ============
standard cells                    46,005
registers                         11,571
clock gates                       336
standard-cell area                6,750 um2
macro area (ten SRAMs)            7,022 um2
================================= ============

The count lies within 5% of the planned 48,000, and depth 8 is the depth in
that range nearest the plan, so the depth stays at 8 and no logic is added.
The pool's flop arrays, not the depth, set most of the size: the free-slot
vector, the previous links and the flags hold about 7,700 of the registers.
The sign-off ceiling of 96,000 cells is twice the plan.

The layout adds the cells below to the synthesized netlist. The figures are
those of the routed database of run S6 (runs/2026-12-23-closure.rst),
counted by ``make cell-breakdown`` against the synthesized netlist.

================================== ==========
Origin                             Instances
================================== ==========
synthesized standard cells         46,626
removed or merged by repair        -426
scripted clock trunk               16
clock tree buffers                 855
SRAM clock buffers                 10
``clk_axi`` delay chain            9
hold buffers                       2,390
setup and slew repair              2,915
port buffers                       366
scan enable tree                   509
lockup latch                       1
tie cells                          92
placed standard cells              53,363
taps and end caps                  3,840
placed instances with taps         57,203
================================== ==========

Scan replacement swaps 11,595 flops for their scan twins and adds no
instance. The planned size of about 48,000 cells is therefore corrected to
the measured size: 46,600 synthesized standard cells, 53,400 placed
standard cells and 57,200 placed instances with taps and end caps. The
depth stays at 8, which the eight resting orders of the function and the 20
and 14 cycle targets fix, and no logic is added or cut to meet the estimate.

6. Floorplan
============

6.1 Outline
-----------

The core is sized for 52% starting utilization of the synthesized cells and
the macros, at an aspect ratio of 1.8 with the long side east-west. The core
height is rounded to a multiple of eight rows (2.16 um) so that both macro
rows sit on the M4 track grid, and the width to a whole site.

=========================== ===================== =============================
Quantity                    Value                 Derivation
=========================== ===================== =============================
standard-cell area          6,784.5 um2           synthesized netlist
macro area                  7,022.4 um2           10 x 16.72 x 42.00 um
core area                   26,552 um2            (6,784.5 + 7,022.4) / 0.52
core height                 120.96 um             sqrt(26,552 / 1.8), 56 x 2.16
core width                  219.51 um             26,552 / 120.96
aspect ratio                1.815                 219.51 / 120.96
die                         222.21 x 125.28 um    core plus 1.35 um and 2.16 um
=========================== ===================== =============================

The figures are those of the placement run of the trial netlist
(runs/2026-12-23-trial-netlist.rst). After scan, taps and placement repair
the utilization is 56.8%.

6.2 Macros
----------

The ten macros stand in two rows flush with the south and north core edges, so
that no short row is left without taps. Each macro is 16.72 um wide and 42 um
tall, with all signal pins on its west edge in R0 and on its east edge in MY.
The macros keep R0 or MY, because a turned macro puts its M4 pins off the
track grid. Each pin edge faces a channel 12 um wide that opens onto the engine
band, and the edges without pins meet back to back 1.08 um apart. The channels
carry soft placement blockages, so the placer leaves them to the macro pin
routes and the repair buffers.

===== ======================================== ==================================
Row   Order from west to east                  Lower-left x of each macro (um)
===== ======================================== ==================================
south L0 R0, L1 MY, P0 R0, L2 MY, L3 R0        71.67, 89.47, 118.19, 135.99, 164.71
north L4 R0, L5 MY, P1 R0, L6 MY, L7 R0        71.67, 89.47, 118.19, 135.99, 164.71
===== ======================================== ==================================

The pool banks P0 and P1 take the middle of their rows, so both stand beside
the walk logic, with the band of 36.96 um between them (y from 44.16 to 81.12
um). The band holds only the walk, the fill decisions and the two address
selects, at about 50% density.

6.3 Regions
-----------

The placement uses three regions, which follow the data flow from west to
east. Each region holds its registers and the read and write logic pulled in
by connectivity.

======= =========================== =================================================
Region  Box (um)                    Content
======= =========================== =================================================
west    58.3 x 121.0, full height   ingress register, free-slot vector, previous links,
                                    indicator flags
east    17.9 x 108.3                builders and output queues
north   39.4 x 12.7, north-east     AXI4-Lite block, under its pins
======= =========================== =================================================

The regions hold through global and legal placement and end before the
clock tree is built. The port buffers, the scan enable tree and the first
repair add cells that belong to no region, and the legalizer keeps such
cells out of every region. Before the legal placement each of them joins
the region in which it stands when one of its neighbours is in that region,
or the region that holds more than half of its neighbours. The tree builder
legalizes its buffers as it places them, so with the regions still in force
the leaf buffers of the west and east registers stood in a line along the
region edges. The later stages therefore place their buffers beside the
cells that they serve, without regions.

6.4 Pins
--------

Pins follow bit order along their edge, with valid and ready beside their
data. Bit 0 of each bus lies at the lower coordinate, so at the south end of
the west and east edges and at the west end of the north and south edges.
From the south end of the east edge the ``tr_`` pins come first, then the
``md_`` pins. The AXI4-Lite pins run from west to east by channel (write
address, write data, write response, read address, read data), each with
its valid and ready first. The south edge runs ``scan_in[0]`` to
``scan_in[7]``, ``scan_en``, ``rst_core_n``, ``clk_core``, ``clk_axi``,
``rst_axi_n`` and ``scan_out[0]`` to ``scan_out[7]`` from west to east. The
LEF abstract lists the pins edge by edge (west, east, north, south) in this
order, and the supply pins last.

======================= ====== ====== =========================================
Interface               Edge   Layer  Pitch
======================= ====== ====== =========================================
``gw_``                 west   M4     0.960 um, centred on the edge
``tr_``, ``md_``        east   M4     0.768 um, centred on the edge
``axi_``                north  M5     0.480 um, above the control region
resets, scan            south  M5     0.960 um, clk_core at the middle of the edge
``clk_core``,           south  M7     in the south order, moved to the nearest
``clk_axi``                           free M7 track three tracks or more from
                                      an M7 strap
======================= ====== ====== =========================================

The clock pins are on M7 because the clock trunks route on M6 and M7 only.
Each clock pin is 2.43 um long and reaches across the core margin over the
first row, where the first buffer of its clock stands, so the buffer's input
climbs straight up to the pin. With a pin at the die edge alone, the router
ran the 2.3 um to that buffer on M3.

7. Timing Budgets
=================

7.1 Corners and margins
-----------------------

Setup is signed off at the slow corner (SS, 0.63 V, 100 C) with maximum RC,
and hold at the slow and fast (FF) corners. Every path carries 5% derates,
early and late, on cells and nets, and the SRAM, which has a typical view
only, carries 10%. The clock uncertainty is 33 ps for setup and 8 ps for hold.
Paths between ``clk_core`` and ``clk_axi`` carry 25 ps more of each, for the
skew that chip integration allows between the two clock ports (section 9 of the
integration notes), so 58 ps for setup and 33 ps for hold.

7.2 Port budgets
----------------

Each budget counts from the mean clock arrival at the port registers and
applies to both directions of its link. The time left inside the block is
the period less the uncertainty and the budget.

========== ========= ========== ========== =====================================
Interface  Clock     Period     Budget     Left inside the block
========== ========= ========== ========== =====================================
``gw_``    clk_core  1,111 ps   500 ps     578 ps, pin to ingress register
``tr_``    clk_core  1,111 ps   445 ps     633 ps, output register to pin
``md_``    clk_core  1,111 ps   555 ps     523 ps, output register to pin
``axi_``   clk_axi   2,222 ps   1,100 ps   1,089 ps each way
========== ========= ========== ========== =====================================

Every link is registered at its own edge of the die, so the time left covers
one register's clock-to-output or setup, a port buffer and a wire of a few
microns.

7.3 Retail pipeline across the die
----------------------------------

The fixed latency of ``D + 6`` cycles leaves no spare stage for the crossing
from the west edge to the east edge (about 220 um). Each overhead stage
therefore has its own place in the floorplan, and no stage crosses more than
about a third of the die.

===== ============================================== ===========================
Cycle Stage                                          From, to
===== ============================================== ===========================
0     ingress register                               west pins to west region
1     decode, flag read, level SRAM addresses         west region to band
2     level words, walk plan, first head             macro pins to band
3..   pool record read, next address                 band, beside P0 and P1
4..   fill decision                                  band
5..   fill builder, queue write                      band to east region
6..   east output register                           east region to east pins
===== ============================================== ===========================

7.4 Pool address loop
---------------------

The loop from a pool SRAM's read data to its address is one cycle. The budget
below uses the Liberty figures with the 10% derate on the SRAM.

=================================== ==========
Item                                Time
=================================== ==========
SRAM clock to read data, x 1.10     240 ps
bank select and head-or-next select about 100 ps
wire, band to macro pins and back   about 60 ps
SRAM address setup, x 1.10          55 ps
uncertainty                         33 ps
total                               about 490 ps
=================================== ==========

About 620 ps of the 1,111 ps period are left, so the loop is not the critical
path. The placed design bears this out: its worst paths are the 512-way
previous-link read and the aggregate updates, not the loop.

7.5 Hold on crossings
---------------------

The two clock trees share no buffer. Balanced to one nominal insertion delay,
they still differ by about a tenth of that delay under the 5% derate, or about
30 ps on a 300 ps tree. Hold repair pads each crossing path for that skew plus
the 33 ps of hold uncertainty between the clocks, about 63 ps in all.

8. Power Grid
=============

The grid is built from the layers below. Every fourth M6 and M7 track is
reserved for chip routing, so the straps on those layers are single tracks of
minimum width, midway between two reserved tracks: wider metal there needs
72 nm of space, which a reserved track does not leave.

====== ============== ======================================================
Layer  Width          Use
====== ============== ======================================================
M1, M2 0.018 um       rails along the rows
M5     0.120 um       straps every 2.688 um, across every macro to its M4
                      supply pins
M6, M7 0.032 um       straps every 5.376 um, off the reserved tracks
M8, M9 1.600 um       mesh every 21.5 um; the M9 straps are the supply pins
====== ============== ======================================================

The M5 straps were first laid every 5.376 um, which reached each SRAM's M4
supply pins only three times a net, and the drop at the SRAM pins was 2.07%
(run S2 of the first full pass). Straps at half that pitch double the
landings.

The static drop is held to 2% of the supply on each rail, with 1.5 mW taken
for each SRAM. Of the 51.1 mW of the workload (run S4), 40.5 mW is the
SRAMs', and the worst drop is 1.68% (11.7 mV). Both figures rest on the
SRAM's typical-only Liberty and are estimates. The chip's grid down to the M9
straps adds its own drop, so the 2% is the block's share of the chip budget.

9. Clock Trees
==============

The ``clk_core`` root enters on M7 at the middle of the south edge, in the
channel beside pool bank P0. The tree builder's root buffer stands in the
first row under the pin, and a scripted trunk splits the sinks in halves,
across the longer side of their box, three times, with a BUFx12 at the
weighted centre of each part. Each of the eight last buffers is a tap, and
the tree builder grows leaf clusters of up to 24 sinks under the taps. A
clock gate weighs as much as the registers behind it, so the pool's gated
flop arrays do not all land on one tap. The trunk, the tree builder's upper
levels and every other clock net that reaches no register are held to M6
and M7.

The SRAM clock pins are taken off before the tree is built, so that the tree
builder makes no separate macro tree. Each SRAM then gets its own BUFx12
from the nearest trunk tap. The SRAMs are so clocked about 25 ps ahead of the
registers' mean, because their read data start the longest paths of the
block. ``clk_axi`` (219 registers) is balanced to the ``clk_core`` insertion
delay by a chain of BUFx2 between its port and its tree, added one at a time
while the mean arrival is measured. The chain and the tree's root buffer
stand in one column under the ``clk_axi`` pin.

The figures of the sign-off command for run S6 are below, beside those of
R1, the release run of the first full pass. Insertion and skew are at the
slow corner, and the clock slew at the typical corner.

============================== =========== ===========
Figure                         R1          S6
============================== =========== ===========
clk_core insertion             391 ps      393 ps
skew at the registers          72 ps       55 ps
port-register skew             33 ps       26 ps
clock slew                     56 ps       27 ps
============================== =========== ===========

10. Manufacturability Rules
===========================

The product's rules are applied by a build-time script to a run-time copy of
the kit. The script writes the track grid, the routing layer ranges and the
padding list that every stage reads.

============================== ==================================================
Rule                           How it is applied
============================== ==================================================
clock trunks on M6 and M7      the clock layer range of the router is M6 to M7
                               for every clock net that reaches no register,
                               latch, clock gate or SRAM clock pin; the clock
                               pins are on M7 over the first buffer of each
                               clock, and tree buffers stand beside their loads
one site of padding each side  the script counts the signal pins of every kit
of cells with five or more     cell and pads the 273 masters with five or more
signal pins
every fourth M6 and M7 track   the M6 and M7 track grids are three interleaved
reserved                       patterns at four times the pitch, so the reserved
                               tracks carry no routing, and the straps keep off
                               them
============================== ==================================================

The rule report checks the routed database: no trunk wire below M6 beyond
vias and pin-access stubs (at most 1.0 um of wire a pin, enough to climb from
M1 and pass the taken M6 tracks beside a pin), no block shape on a reserved
track, and every qualifying instance with a free site on each side. Fill,
tap and decap cells count as free space, since they have no signal pins.

11. Test
========

Full scan uses eight chains balanced within one flop, stitched by location
after global placement. Every flop but the reset synchronizer flops (six, and
ten in release 2.3) is swapped for its SDFH twin after the floorplan. SDFH has only an inverted
output, so each chain inverts. Chain 7 passes from the ``clk_core`` tree to
the ``clk_axi`` tree once, through one lockup latch. No chain ends on a
synchronizer. The 336 clock gates have their test enable on ``scan_en``, and
``scan_en`` drives a buffer tree of at most 24 loads a buffer. The shift-mode
hold of the scan paths is repaired with a margin of 20 ps.

12. Verification and Sign-off
=============================

The specification and the reference model of the testbench came before the
RTL, and the testbench was written from the specification by another author
than the RTL's. Its ten runs take about 4.3 s in all, and the workload run
prints the figures below.

============================== ===================================== =======
Figure                         Meaning                               Limit
============================== ===================================== =======
retail_interval_cycles         mean cycles between retail            20
                               completions in a sustained stream
add_interval_cycles            mean cycles between acknowledgments   4
                               in a sustained add and cancel stream
retail_latency_max_cycles,     acceptance to completion over the     14,
retail_latency_min_cycles      retail orders without backpressure    equal
============================== ===================================== =======

Sign-off is the ``signoff`` command on the block's configuration, which
includes the specification's limits. The project's own scripts cover the scan
shift simulation, the four-state reset simulation, the rule report, the
floorplan and scan target check, the SLVT share, and clock skew and insertion
delay.

13. RTL Freeze
==============

The RTL is frozen at commit 91f2398, the last change to the RTL files, after
the whole sign-off run S4 of the first full pass. From then on an RTL change
needs a reason from a report, a review or a failing test. The layout of that
run has the outline below.

============ ====================== ===========
Outline      Width x height         Area
============ ====================== ===========
die          222.102 x 125.280 um   27,825 um2
core         219.402 x 120.960 um   26,539 um2
============ ====================== ===========

14. Release 1.1: Provider Suspension
====================================

Release 1.1 adds provider suspension (Interface Specification, section 6.9)
as a functional ECO on the routed database of release 1.0. The RTL,
testbench and scripts of release 1.0 stay as they are, and the change is a
patch that the build applies to a copy of them.

14.1 Logic
----------

SUSPEND is a ``clk_axi`` register of 9 bits beside CTRL and HALT0 to HALT3,
and the write index of the register file grows by one bit to reach 0x040. A
message uses the values of its cycle 0, like the halt bits.

* Ingress decode compares the provider field of the ingress register with
  SUSPEND.PROVIDER in cycle 0. The result overrides the settled status checks
  in one gate, so that a suspended add is HALTED unless a field check failed
  first, and a HALTED add makes no SRAM access after cycle 0.
* The engine loads a copy of PROVIDER and ENABLE (9 ``clk_core`` registers)
  with the message's other fields at the end of cycle 0. Every fill decision
  of the sweep uses that copy, so one sweep sees one value.
* The fill decision takes the provider compare of each record as one more
  input beside the minimum-size compare. A suspended record is skipped as an
  unmet minimum is, and counts among the ``D`` records examined.

The change adds 19 registers, 10 in ``clk_axi`` and 9 in ``clk_core``. The
crossing from SUSPEND to the engine is a single-cycle path between the two
synchronous clocks, timed with the uncertainty of section 7 and repaired for
hold like the other crossings.

14.2 ECO
--------

The ECO runs on the routed database in the steps below. No start cell moves,
and every step stops if one has moved.

============ ==================================================================
Step         Work
============ ==================================================================
patch        the patched RTL is synthesized with the block's script; every
             register input, clock gate enable, SRAM input and output port
             whose function changed is found by random simulation and formal
             proof; its new cone is copied from the new netlist, down to the
             placed nets that a proof shows equal; the fill cells are removed
patch        each new cell goes to the mean place of the placed cells on its
             nets and is legalized with the padding of the kit rules, while
             every start cell is locked
patch        new registers take the leaf clock net and the scan enable net of
             the nearest scan flop on the same ungated tree
patch        each new register joins the stitch order beside its nearest scan
             flop of the same clock, and the order is cut again into eight
             chains within one flop, which rewires only scan pins
patch        setup, hold, slew and load repair of the touched nets, with every
             start cell and every untouched net held; incremental global route
shift        shift-mode hold repair of the touched nets, rewired scan nets
             included, with a margin of 20 ps
route        detailed route of the nets without wires; every other wire stays
timing       the touched paths are timed on extracted wires, repaired once
             more and routed again in place
fill, final  fill cells are placed again, and the database, netlist, SPEF and
             GDS are written by the flow's own final stages
============ ==================================================================

The 19 new registers bring the scan flops to 11,614, in six chains of 1,452
and two of 1,451, against 1,449 and 1,450 in release 1.0. Chain 7 still
passes from the ``clk_core`` tree to the ``clk_axi`` tree once, through its
one lockup latch, and holds the ten new ``clk_axi`` registers in its
``clk_axi`` segment.

14.3 Results
------------

The ECO's figures are those of the release run of release 1.1, given in the
run record of the release 1.1 ECO and in the README.

15. Release 2.0: 1 GHz Speed Grade
==================================

Release 2.0 is a faster grade of release 1.1. Its RTL is release 1.1's, as
the build makes it from the RTL of release 1.0 and the patch of release 1.1,
and it is laid out anew from synthesis at the periods below. It takes the
place of releases 1.0 and 1.1 in the chip, so its outline, pins, pin order,
pin layers, reserved tracks and supply pins are release 1.0's.

15.1 Clocks and Budgets
-----------------------

The periods are set in the environment of every step that reads the
functional constraints (``CLK_CORE_PERIOD_PS`` and ``CLK_AXI_PERIOD_PS``),
and the constraints of release 1.0 and 1.1 read as before without them. The
port budgets stay in picoseconds, since the chip's neighbours keep their
timing. The time left inside the block for each link is given below.

========== ========== ================ ================
Interface  Budget     Inside, 900 MHz  Inside, 1 GHz
========== ========== ================ ================
``gw_``    500 ps     578 ps           467 ps
``tr_``    445 ps     633 ps           522 ps
``md_``    555 ps     523 ps           412 ps
``axi_``   1,100 ps   1,089 ps         867 ps
========== ========== ================ ================

Uncertainty, derates, corners, the crossing allowance between the two
clocks and the shift mode are those of section 7. The cycle counts of the
retail pipeline are unchanged, so a retail order takes 14 ns and the block
takes one every 20 ns.

15.2 Synthesis and Floorplan
----------------------------

Synthesis maps with RVT and LVT cells at 1,000 ps, with the script and
settings of release 1.0. SLVT is used only where LVT does not close a path.
The floorplan script of release 1.0 runs with release 1.0's core (219.402 x
120.960 um) and the width of its west region (58.266 um) held, so that the
macro rows, channels, regions and pins fall where they were. The region
densities follow the grade's own cells. The grade's settings stand in
``flow/umtata_rpi_1ghz/``, which sources the block's files and changes only
what is named there.

15.3 Clock Trees
----------------

The trees keep the structure of section 9: the scripted ``clk_core`` trunk
of BUFx12 buffers on M6 and M7, leaf clusters under its eight taps, the
SRAM clocks from the nearest tap, and the ``clk_axi`` tree behind a chain of
buffers at its port. The chip balances its tree to release 1.0's insertion,
so the grade holds the mean insertion at its port registers within 10 ps of
release 1.0's at SS. After the tree is built, the trunk takes the LVT twin
of its buffer one level at a time from the root, as long as each level
brings the mean ``clk_core`` insertion nearer release 1.0's. The
``clk_axi`` chain ends at the buffer that brings that tree nearest release
1.0's ``clk_axi`` insertion at its port registers.

15.4 Results
------------

The grade's figures are those of its release run, given in the run record
of the 1 GHz grade and in the README.

16. Release 2.1: Spare-Cell Base of the 1 GHz Grade
===================================================

Release 2.1 is release 2.0 with spare cells in its base layers, so that a
fix after the masks are made can be done by changing metal alone. Its RTL,
testbench, run list, clocks, port budgets and limits are release 2.0's, and
it takes release 2.0's place in the chip. It is laid out anew from the
grade's synthesized netlist with the grade's flow. The spares are created
after global placement, so the clock trees, the repairs and the router see
them from the start. The settings stand in ``flow/umtata_rpi_1ghz_spare/``,
which sources the grade's files, and release 2.0 builds as before with its
final layout unchanged.

16.1 Spare Clusters
-------------------

Each cluster holds the cells that the likely fixes need: a gating term on
a valid or ready, a compare bit, a select, a register bit and a polarity
change. The cells below stand in two abutting rows, with the two flops one
row above and one row below.

=========== ======= =========================== ======================
Kind        Cells   Master                      Inputs
=========== ======= =========================== ======================
flop        2       SDFHx1_ASAP7_75t_L          D, SI, SE tied low
inv         2       INVx1_ASAP7_75t_L           tied low
buf         1       BUFx3_ASAP7_75t_L           tied low
nand2       2       NAND2x1_ASAP7_75t_L         tied high
nor2        2       NOR2x1_ASAP7_75t_L          tied low
and2        1       AND2x2_ASAP7_75t_L          tied high
or2         1       OR2x2_ASAP7_75t_L           tied low
aoi22       1       AOI22x1_ASAP7_75t_L         tied high
oai22       1       OAI22x1_ASAP7_75t_L         tied low
xor2        1       XOR2x2_ASAP7_75t_L          tied high
xnor2       1       XNOR2x2_ASAP7_75t_L         tied low
tielo       1       TIELOx1_ASAP7_75t_L         net ``spare_NNN_low``
tiehi       1       TIEHIx1_ASAP7_75t_L         net ``spare_NNN_high``
=========== ======= =========================== ======================

Every spare takes the LVT twin of the drive strength that the block uses
most for its function when the spares are created, because a metal-only
fix can neither resize a cell nor change its threshold voltage. No cell of
the dont-use list is taken. Every spare input is tied to its own cluster's
tie cells and every spare output is left open. The flops hold 0 in both
modes and are on no scan chain. A fix that uses one stitches it into its
chain by metal, within one flop of the others. Every spare cell and tie
net is named ``spare_NNN_`` with NNN the cluster's number.

Each flop is clocked from the start by a leaf of the tree that serves its
place, on the ungated tree of its clock, so a fix never touches a trunk or
the tree's balance. Both flops of a cluster are on ``clk_core``, except in
the AXI block's region (north), whose registers are of both clocks, where
the second flop is on ``clk_axi``. A cluster elsewhere that is the nearest
to a ``clk_axi`` register out of reach of every ``clk_axi`` spare flop
also takes a ``clk_axi`` flop. The spare flops count in the trees' sinks,
skew and insertion. The trees are built as in section 15.3, except that
the ``clk_axi`` chain is built until its estimated insertion is 20 ps past
release 1.0's figure, so that the final stage can always trim it back on
the extracted wires.

16.2 Spread
-----------

Every functional cell must lie within 15 um of a spare of each gate kind,
and every functional register within 15 um of a spare flop on its own
clock. The cells of a cluster lie within 1.5 um of its centre, so the
cluster centres are spread to reach every open row within 13.5 um.

1. A triangular grid of 13.5 um reach (23.4 um between points, 20.3 um
   between rows) is laid over the core. Each grid point moves to the
   nearest legal place beside the nearest open-row sample, and a point with
   no open row within half a spacing lies over a macro and is dropped.
2. Open-row samples still beyond 13.5 um of every cluster, at the channel
   ends beside the macro pins, the rows east of the macro rows and the core
   edges, get clusters of their own, each where it reaches the most of them.
3. A tenth more clusters go where the logic is dense, shared among the
   regions in proportion to their placed cells, each to the place of its
   region with the most placed cells within reach for each cluster already
   there.

A legal place is two free rows, clear of tap cells and of the columns
above the clock pins where the clock root and the ``clk_axi`` chain stand,
with a free row above and below for the flops. A cluster stands wholly
inside one placement region or wholly outside all of them.

16.3 Placement Status
---------------------

Each spare cell joins the placement region that it stands in when it is
created, so the legalizer keeps it there. The spare gates and tie cells
are placed and fixed at once, and are kept out of repair (no sizing,
buffering or removal), as are their tie nets. The spare flops are left
free for the tree builder, which cannot take a fixed flop. Once their
leaves stand they are kept out of repair as well, since repair took every
free spare flop, which has no timing path, to its RVT twin. Padding and
the rule report apply to spares as to any cell. Each gate with five or more
signal pins stands inside its cluster's row with a free site on each side.

16.4 Fixes in Metal
-------------------

A metal-only fix keeps every cell and fill cell where it stands and
changes wires and vias on M1 to M5 only. M6 to M9 (clock trunks, reserved
tracks, straps and mesh) and the vias between them are held, so their masks
are reused. The router moves neighbouring wires and trunks when it routes
incrementally, so a fix routes only its changed nets, from a scratch copy
of the final DEF in which every other net is made special with its shapes
as special wires, and splices their wiring into the layout. The fix's
sign-off configuration keeps in its frozen table the base layers, pins, pin
order and outline against release 2.1's final layout, and lists M6 to M9
and their vias as held layers.

The fill decision path (pool SRAM read data to the engine's remaining
quantity) has no stage to spare, so a fix on it has only release 2.1's
setup slack at SS for the spare gates and their detour wiring. The margin
that a fix may use in each unit and region is given in the run record of
release 2.1.

16.5 Results
------------

The figures of release 2.1 are those of its sign-off runs, given in the run
record of the spare-cell base and in the README.

17. Release 2.2: Metal-Only Fix on the Spare Base
=================================================

Release 2.2 is release 2.1 with three register-level changes made by
changing metal alone, on release 2.1's routed layout, so that every
base-layer mask and the masks of V5 to M9 are reused. It takes release
2.1's place in the chip. Its sign-off configuration is
``umtata_rpi_1ghz_metal``, with the grade's limits, and its clocks, modes,
port prefixes and spare names are release 2.1's.

17.1 Change
-----------

The changes are those of the Interface Specification, sections 7.2 and 7.3,
and the ID revision 3.

- STALL_COUNT counts a stalled cycle only with CTRL.ENABLE at 1. A new
  ``clk_core`` register, ``stall_enable``, samples ENABLE on the edge on
  which ``gw_ready``'s register does, and gates the stall strobe.
- FULL_SEEN, STATUS bit 16. A new register, ``full_strobe``, takes the
  POOL_FULL add event beside the counters' event strobes, and
  ``full_seen`` is set by it and cleared by the counter clear like a
  counter, so that it sees an add in the same cycle as REJECT_COUNT (review
  finding J1).
- ID revision 3, so ID bit 0 reads 1.

The RTL change is a second patch over release 1.1's (``eco/metal/``), with
its own design description. The testbench, model and run list have a
second patch of their own, and each change has a test that was seen to fail
on a fault patch (``tests/faults/``).

17.2 Patch
----------

The fix is a small change to release 2.1's netlist, not the cones of a
new synthesis, whose gate and net names share nothing with it (J2). A
script builds it by query on release 2.1's final database
(``flow/lib/metal_patch.tcl``) and maps each gate onto the nearest unused
spare of its kind, and each new register onto the nearest unused spare
flop on ``clk_core``. It taps release 2.1's nets only where the net has no
wire on V5 or above.

============================ =================================================
Change                       Gates
============================ =================================================
stall strobe gate            AND2 on the strobe's D input, INV on the register
``stall_enable``             flop, INV from CTRL.ENABLE, BUF and INV pair for
                             hold on the ``clk_axi`` to ``clk_core`` path
POOL_FULL decode             OR2, NAND2 and NOR2 beside the engine's
                             m_status and m_add registers, AND2 with
                             ack_valid beside the reject strobe
FULL_SEEN registers          ``full_strobe`` and ``full_seen`` flops, OAI22
                             and AND2 for the next state
STATUS bit 16                INV, AND2 with the STATUS decode, OR2 into the
                             read data ahead of its load select
ID bit 0                     AND2 of the ID decode and the load enable, OR2
                             on the D input
============================ =================================================

The decode of POOL_FULL runs north on one new net, about 120 um from the
engine's registers to the reject strobe. The stall event keeps its net and
its route from the ingress, since its gate stands on the strobe's D input
(J3).

17.3 Layers and Routing
-----------------------

A net whose pins change keeps its name and driver and is routed again on
M2 to M5 only, so it may have no wire on V5 or above, and the script stops
on any other. Every other net of the layout keeps its wiring. The fix's
nets are routed in a scratch session from the patched DEF, in which every
other net is made special with its shapes as special wires, and the result
is spliced into the patched DEF. The router does not hold end-of-line and
corner spacing against special wires, so the spliced layout is checked
against the technology's rules, and each fault beside a held wire is kept
clear in the next round, for up to three rounds.

Each used spare flop joins a scan chain by metal, ahead of the nearest
``clk_core`` flop on a chain that can take one more, so that the eight
chains stay within one flop of each other. Hold repair may use spare
buffers and inverter pairs only.

17.4 What Must Hold
-------------------

Every target of release 2.1 holds on release 2.2, read on the fixed
layout. The sign-off frozen check keeps the base layers, pins, pin order
and outline against release 2.1's final layout and holds V5 to M9. A mask
comparison of the two GDS files shows every base layer and every held
layer unchanged. The own checks of release 2.1 take the used spares as
functional cells and still fail an unlisted spare with a live pin (J4).
The spare report lists the spares used and those left, with the reach of
those left, and names the registers left out of 15 um of a spare flop on
their clock; the 15 um bar was release 2.1's and is not a bar here (J5).

18. Release 2.3: Edge-Asserted Clears
=====================================

Release 2.3 is release 2.2 with the synchronous clears of both domains taken
from a copy of each reset that asserts on a clock edge, laid out anew with
release 2.1's settings and spare-cell base. It takes release 2.2's place in
the chip, with release 1.0's outline, pins and pin order. Its sign-off
configuration is ``umtata_rpi_1ghz_reset``, with the grade's limits, and its
clocks, modes, port prefixes and spare names are release 2.1's.

18.1 Clears
-----------

A reset synchronizer that clears without a clock releases on a clock edge
but asserts at any time in the period. Used as a synchronous clear, its
output reaches the D inputs of the register bits through a buffer tree with
a different delay to each, so a fall close to an edge clears some bits of a
register on that edge and the rest on the next, or leaves a bit metastable.
In release 2.3 each domain keeps its synchronizers for the port masks alone,
and a second two-stage synchronizer of plain flops (``reset_edge_sync``)
takes their output to every synchronous clear.

=============================== ============== =================================
Signal                          Clock          Used by
=============================== ============== =================================
``port_rst_n``                  ``clk_core``   ``gw_ready``, ``tr_valid``,
                                               ``md_valid`` masks
``core_rst_n``                  ``clk_core``   input of ``u_core_edge_reset``
``core_clear_n``                ``clk_core``   every core clear, clock gate
                                               enables in reset, the counter
                                               read mask
``axi_rst_n``                   ``clk_axi``    AXI4-Lite handshake masks, input
                                               of ``u_axi_edge_reset``
``axi_clear_n``                 ``clk_axi``    every AXI4-Lite clear
=============================== ============== =================================

Inside the block the gateway handshake takes ``gw_ready``'s register before
its mask, the output queues return a credit when their register is taken,
and the stall event reads the register too, so that no mask, which falls
without a clock, reaches a D input. The counter read mask is a ``clk_core``
register, which the ``clk_axi`` read data samples on a timed path. The
clears now assert two edges later and release two edges later than in
release 2.2, which keeps their length, and the edges that move are given in
the Interface Specification, sections 7.3, 8 and 9. The four flops of the
new synchronizers match the synchronizer pattern of the flow, so they stay
plain flops outside the scan chains like the six of ``reset_sync``.

18.2 Layout
-----------

Every register's clear, the handshakes of the ingress and the output
queues, and four new flops beside the synchronizers change, so the change
is not made in metal on release 2.2. Release 2.3 synthesizes its own RTL
(release 2.2's patches and ``eco/reset/``) at the grade's periods and is
laid out with release 2.1's block settings, spare clusters included, so
that a later fix can again be made in metal. Its frozen check keeps release
1.0's pins, pin order and outline, and its abstract equals release 1.0's
but for SLVT implant layers.

18.3 Test
---------

A zero-delay simulation cannot show a split clear. A timed simulation of
the routed netlist, with the delays written from the layout at the slow and
fast corners and every timing check on but those of the synchronizers'
first stages, lets ``rst_axi_n`` fall at offsets 5 ps apart over the
``clk_axi`` edges before a retail order or an add taken with SUSPEND at
0x103, and checks that the message uses SUSPEND whole, with the window
reaching the edge of the clear. The testbench and run list have a patch of
their own for the new edges. Global placement moves the first stage of each
new synchronizer beside its second, so that it has the whole period to
settle.
