.. ----------------------------------------------------------------
.. integration.rst
.. What the chip must give and keep around umtata_rpi
.. ----------------------------------------------------------------

=============================
Umtata-RPI Integration Notes
=============================

1. Block
========

``umtata_rpi`` is one flat hard block of 222.102 x 125.280 um. Its signal
pins are on M4 (west and east edges), M5 (north and south edges) and M7 (the
two clock pins), and its supply pins are the M9 straps of its mesh. Its
ports, words, registers and resets are given in the Umtata-RPI Interface
Specification, and its floorplan and budgets in the Umtata-RPI Block Plan.
The hand-off views are built by ``make handoff`` and listed in section 8.

2. Clocks
=========

The chip must deliver the clocks below at the block's ports.

============ ============== ===============================================
Port         Frequency      Requirement at the port
============ ============== ===============================================
clk_core     900 MHz        functional clock
clk_axi      450 MHz        clk_core divided by two, each rising edge with
                            every other rising edge of clk_core
both         100 MHz        clk_scan from the tester in shift mode, the same
                            edge at both ports
============ ============== ===============================================

The skew between the ``clk_core`` and ``clk_axi`` ports must stay within
25 ps at every corner. The divider branch shares no buffer with the core
branch, so with 300 ps of unshared branch each, the 5% derate alone gives
about 30 ps. The chip must therefore balance the two branches or share most of
their length. The block's constraints add the 25 ps to the setup and hold
uncertainty of every path between the two clocks, so a skew within the bound
is covered by the block's own sign-off.

Inside the block both trees reach their registers about 390 ps after the
port at the slow corner, 280 ps at the typical corner and 210 ps at the
fast corner (run S6). The timing models of section 8 carry these delays in
their arcs, so the chip balances its own trees to the block's clock pins
and not to its registers.

3. Resets
=========

``rst_core_n`` and ``rst_axi_n`` are asynchronous and active low, and each
enters a two-stage synchronizer in its own domain. Each must be held low for
the time below. Neither reset needs the other, and they may be asserted and
released in any order, alone or together. In shift mode both must be held
high.

=========== ================================= =========================
Reset       Minimum low time                  Domain
=========== ================================= =========================
rst_core_n  4 ``clk_core`` cycles             core
rst_axi_n   4 ``clk_axi`` cycles              AXI4-Lite
=========== ================================= =========================

What a reset of one domain alone does is given in section 9 of the Interface
Specification. Release 2.3 clears its registers on a clock edge, which
moves the edges given in section 13.

An AXI4-Lite reset returns CTRL, HALT0 to HALT3 and SUSPEND to 0, so it lifts
a provider suspension at once, and messages taken while ``rst_axi_n`` is low
may already trade with that provider. Software that must hold a suspension
across an AXI4-Lite reset stops the gateway first. After the reset, software
writes SUSPEND and HALT0 to HALT3, waits for their write responses, and
writes CTRL last. Messages see the writes in the order of their write
handshakes (Interface Specification, section 8), so no message is taken with
CTRL.ENABLE at 1 before the suspension holds again.

4. Scan
=======

The block has full scan in eight chains, shifted by ``clk_scan`` at 100 MHz
on both clock ports with ``scan_en`` at 1. Each chain inverts, because the
kit's scan flop has only an inverted output.

============ ============= ============= ======================================
Chain        Flops, 1.0    Flops, 1.1    Ends
============ ============= ============= ======================================
0 to 2       1,450         1,452         ``scan_in[n]`` to ``scan_out[n]``
3 to 5       1,449         1,452         ``scan_in[n]`` to ``scan_out[n]``
6            1,449         1,451         ``scan_in[6]`` to ``scan_out[6]``
7            1,449         1,451         ``scan_in[7]`` to ``scan_out[7]``,
                                         passing from the ``clk_core`` tree to
                                         the ``clk_axi`` tree once, through one
                                         lockup latch
============ ============= ============= ======================================

The chains hold 11,595 scan flops in release 1.0 and 11,614 in release 1.1,
whose 19 new registers are 10 ``clk_axi`` registers in chain 7's ``clk_axi``
segment and 9 ``clk_core`` registers beside their nearest scan flop. Release
1.1 cuts the stitch order of release 1.0 again into equal parts, so flops at
the ends of chains moved to the next chain by a change of their scan
connections alone. The six reset synchronizer flops are not in any chain. The shift timing is signed off with every port at a
quarter of the tester period (2.5 ns) for input and output delay.

5. Pins
=======

The pins are placed along their edges as section 6.4 of the Block Plan
gives, with bit 0 of each bus at the lower coordinate and each valid and
ready beside its data. The LEF abstract lists them in the same order.

======= ====== ===== ===============================================
Edge    Layer  Pins  Interfaces
======= ====== ===== ===============================================
west    M4     98    ``gw_``
east    M4     148   ``tr_``, then ``md_``, from the south
north   M5     106   ``axi_``
south   M5     19    ``scan_``, ``rst_core_n``, ``rst_axi_n``
south   M7     2     ``clk_core``, ``clk_axi``
======= ====== ===== ===============================================

The two clock pins are 2.43 um long and reach across the core margin from the
south edge, so that the first buffer of each clock climbs straight up to its
pin. The chip's clock wires must arrive on M7.

6. Port Timing
==============

Every port is budgeted against a BUFx2_ASAP7_75t_R driver and a 5 fF load,
counted from the mean clock arrival at the block's port registers. The chip
side owns the rest of each cycle. The sign-off configuration gives the clock
and reset ports the same driver.

========== ======= ============ =============================================
Interface  Edge    Budget       Chip side
========== ======= ============ =============================================
``gw_``    west    500 ps       gateway register to pin, both directions
``tr_``    east    445 ps       pin to trade-reporting register, both ways
``md_``    east    555 ps       pin to market-data register, both ways
``axi_``   north   1,100 ps     AXI4-Lite master, on clk_axi, both ways
``scan_``  south   555 ps       functional mode, as the indicator link
========== ======= ============ =============================================

7. Routing Over the Block and Power
===================================

Every fourth M6 and M7 track over the block is left free for chip routing:
M6 at y = 0.016 + n x 0.256 um and M7 at x = 0.016 + n x 0.256 um, in the
block's coordinates. The block draws no shape on those tracks (490 on M6
and 868 on M7 inside the die), and the LEF abstract leaves them open in its
obstructions. M8 and M9 carry only the block's supply mesh, and the M9
straps (21 in all) are its supply pins, VDD and VSS. The chip grid must
reach every M9 strap.

The block's own static drop is 1.68% of the supply (11.8 mV) on the worst
rail, with every M9 strap held at the supply and 1.5 mW taken for each SRAM
(run S6). This figure is an estimate, because the SRAM has a typical view
only. The block's limit is 2%, and the chip's own grid down to the M9
straps adds its drop on top of the block's, so the chip budget must hold
both within the chip's limit.

The block's power on the sign-off workload is 50.0 mW at the typical
corner, of which 40.5 mW is the SRAMs' by their typical view (run S6), also
an estimate.

8. Hand-off Views
=================

The views below are delivered together and come from one routed database,
that of the release run named in the README. ``make handoff`` builds them
into ``build/handoff`` and stops, building no view, while the rule report
fails. The LEF abstract and the three timing models are also committed in
``views/``, and every sign-off run proves the committed copies equal to the
views of its layout.

=========================== ===================================================
View                        Content
=========================== ===================================================
GDS                         the block, merged with the kit's cell layouts
logical netlist             final Verilog without fill and tap cells
physical netlist            final Verilog with fill, tap cells and supplies
SPEF                        the final extraction
constraints                 functional and shift-mode SDC written by the timer
                            from the routed netlist, with the reference
                            register of each port budget named, so that they
                            read without the block's helper script
LEF abstract                outline, pins in the order of section 5, M9 supply
                            pins, obstructions on M1 to M9 with the reserved M6
                            and M7 tracks open
Liberty                     slow (SS, 0.63 V, 100 C), typical and fast timing
                            models, each written with one corner loaded
rule report                 manufacturability rules on the routed database
clock report                insertion and skew of both trees, slow and fast
=========================== ===================================================

The constraints of each mode are checked against the block's own: they give
the same worst setup and hold slack at the slow corner and the same slack at
every port, and read without a warning. The timing models are checked
against the routed block: in a harness with the block's port budgets, each
model's port slacks lie within 6 ps above and 15 ps below the block's own,
and every budget is met. The models are written with the inputs of a gate
that share one net timed from the Liberty tables one by one, as the
sign-off timer times them. Written otherwise, the AO32 cells with A2 and A3
tied read up to 17 ps faster, and the hold slack of ``axi_awvalid`` lay 13.7
ps (release 1.0) and 20.3 ps (release 1.1) below the block's. The models of
every release now lie within 1.5 ps of the block at every corner. Arcs that
touch an SRAM rest on its typical view and are estimates.

9. Layout Checks
================

The block's DRC and LVS are those of the ``signoff`` command, and cover
less than a foundry sign-off of the merged chip. The chip must run its own
full DRC and LVS over the merged GDS, with the SRAM layouts in place.

DRC runs the flow's KLayout deck for ASAP7, since the kit has no sign-off
deck. The die is cut into 299 windows of about 10 um, and each run checks
60 of them, drawn by the run's seed with the windows that hold more signal
wire drawn more often. The markers in the rules that stock blocks break
too are counted and not judged. These are the rules of the kit's cells and
their abutment, the wire spacing rules that the technology LEF does not
give the router, and the via arrays of the supply grid. The runs on the
two release layouts are given in the table below.

======= ============ ====================== ============= ===================================
Release Run          Windows checked        Other rules   Stock markers
======= ============ ====================== ============= ===================================
1.0     R4           60 (seed 0)            0             40,391 in 14 rules
1.0     D1 to D3     60 each (seeds 1 to 3) 0             39,614 to 40,087 in 12 to 14 rules
1.0     all four     135 of 299             0             not summed
1.1     R5           60 (seed 0)            0             41,024 in 15 rules
1.1     X5 database  60 each (seeds 1, 2)   0             40,079 to 40,464 in 13 to 14 rules
1.1     all three    121 of 299             0             not summed
======= ============ ====================== ============= ===================================

LVS traces the GDS's metal and vias to every pin of every cell, supply pins
included, and finds opens, shorts and ports without their label. Each
n-well must reach a tap. It holds each cell's layout equal to its library's
and extracts no device, so the transistors of the kit's cells are not
compared. The ten SRAMs have no layout in the block's GDS and are black
boxes: only their pins are compared, with the spacing and shorts of the
block's metal to those pins.

10. Release 2.0
===============

Release 2.0 is the 1 GHz grade of release 1.1. It takes the place of
release 1.0 or 1.1 in the chip: its outline, pins, pin order, pin layers,
reserved tracks and supply pins are release 1.0's, and its LEF abstract,
``views/umtata_rpi_1ghz/umtata_rpi.lef``, is equal to release 1.0's line for
line. The grade uses no SLVT cell (0% of its cells), so its abstract adds
no SLVTN or SLVTP obstruction. Its timing models,
``views/umtata_rpi_1ghz/umtata_rpi.*.lib``, differ from release 1.0's and
must replace them.

The chip must deliver the clocks below. The skew between the two clock
ports must stay within 25 ps, as in section 2.

============ ============== ===============================================
Port         Frequency      Requirement at the port
============ ============== ===============================================
clk_core     1,000 MHz      functional clock
clk_axi      500 MHz        clk_core divided by two, each rising edge with
                            every other rising edge of clk_core
both         100 MHz        clk_scan from the tester in shift mode
============ ============== ===============================================

The port budgets of section 6 stand in picoseconds, so the neighbours keep
their timing: 500 ps on ``gw_``, 445 ps on ``tr_``, 555 ps on ``md_`` and
1,100 ps on ``axi_``, counted from the mean clock arrival at the port
registers. The chip's tree is balanced to release 1.0's insertion, which
the grade holds within 10 ps at SS. The mean insertion at the port
registers of both releases is given below (run K6, ``make
grade-insertion``).

======== ========= =========== =========== ========
Corner   Clock     Release 1.0 Release 2.0 Change
======== ========= =========== =========== ========
SS       clk_core  386.0 ps    391.3 ps    +5.3 ps
SS       clk_axi   376.7 ps    375.8 ps    -0.9 ps
TT       clk_core  270.8 ps    276.2 ps    +5.4 ps
TT       clk_axi   267.3 ps    272.4 ps    +5.1 ps
FF       clk_core  205.0 ps    210.5 ps    +5.5 ps
FF       clk_axi   203.4 ps    211.1 ps    +7.7 ps
======== ========= =========== =========== ========

The block's power on the sign-off workload is 53.9 mW at the typical
corner (release 1.0: 50.0 mW), and its static drop is 1.80% of the supply
on VDD and 1.64% on VSS, with every M9 strap held at the supply and 1.5 mW
taken for each SRAM (run K7). Both figures rest on the typical-only SRAM
view and are estimates. The grid is release 1.0's, so the chip's budget of
section 7 applies with the block's 1.80%.

The scan chains of release 2.0 are given below. The chains are stitched
afresh by location, so their ends differ from release 1.0's.

============ ============= ======================================
Chain        Flops         Ends
============ ============= ======================================
0 to 5       1,452         ``scan_in[n]`` to ``scan_out[n]``
6            1,451         ``scan_in[6]`` to ``scan_out[6]``
7            1,451         ``scan_in[7]`` to ``scan_out[7]``,
                           passing from the ``clk_core`` tree to
                           the ``clk_axi`` tree once, through one
                           lockup latch
============ ============= ======================================

The chains hold 11,614 scan flops, and the six reset synchronizer flops are
not in any chain. Resets, scan timing in shift mode, routing over the block
and the hand-off views are as in sections 3, 4, 7 and 8.

11. Release 2.1
===============

Release 2.1 is release 2.0 with a spare-cell base, so that a fix after
the masks are made needs new metal masks only. It takes the place of
release 2.0 in the chip, with the same clocks (section 10), port budgets,
outline, pins, pin order, pin layers, reserved tracks and supply pins. Its
LEF abstract, ``views/umtata_rpi_1ghz_spare/umtata_rpi.lef``, is equal to
release 1.0's and release 2.0's line for line, since the spares add no pin
and no metal above the cells' own. Its timing models,
``views/umtata_rpi_1ghz_spare/umtata_rpi.*.lib``, replace release 2.0's.

11.1 Spare Inventory
--------------------

The inventory, ``views/umtata_rpi_1ghz_spare/umtata_rpi.spares.rpt``, is
written by ``make spare-report`` from the final database and handed off
with the views. It lists every spare by instance name, kind, master, clock
and region, and gives the reach of each kind in each region. The base has
72 clusters of 17 cells, 1,224 cells in all (2.19% of the placed standard
cells), as summed below.

========== ======= ======== ======== ======== ======== ======== =======
Kind       Master  West     East     North    Band     Channels Total
========== ======= ======== ======== ======== ======== ======== =======
flop       SDFHx1  52       12       12       34       34       144
inv        INVx1   52       12       12       34       34       144
buf        BUFx3   26       6        6        17       17       72
nand2      NAND2x1 52       12       12       34       34       144
nor2       NOR2x1  52       12       12       34       34       144
and2       AND2x2  26       6        6        17       17       72
or2        OR2x2   26       6        6        17       17       72
aoi22      AOI22x1 26       6        6        17       17       72
oai22      OAI22x1 26       6        6        17       17       72
xor2       XOR2x2  26       6        6        17       17       72
xnor2      XNOR2x2 26       6        6        17       17       72
tielo      TIELOx1 26       6        6        17       17       72
tiehi      TIEHIx1 26       6        6        17       17       72
========== ======= ======== ======== ======== ======== ======== =======

Every master is the LVT twin (``_ASAP7_75t_L``). The six spare flops on
``clk_axi`` stand in the north region, one in each of its clusters, and
every other spare flop is on ``clk_core``. Each spare flop hangs on a leaf
of the ungated tree of its clock. Its D, SI and SE are on its cluster's
tie-low net, its QN is open, and it is on no scan chain. Every spare gate
input is on its cluster's tie net (``spare_NNN_low`` or ``spare_NNN_high``)
and every spare output is open. Every functional cell lies within 15 um of
a spare of each gate kind (at most 14.5 um), and every functional register
within 15 um of a spare flop on its own clock (at most 13.0 um).

11.2 A Fix in Metal
-------------------

A fix on release 2.1 keeps every cell and fill cell where it stands and
changes wires and vias on M1 to M5 only, so the base layers and the masks
of M6 to M9 and their vias are reused. It is made as follows.

1. The changed logic is mapped onto spares within reach of the cells that
   it joins. A spare gate input is lifted from its tie net, and a spare flop
   is stitched into its chain by metal, within one flop of the others.
2. In a scratch session from the final DEF, every net but the changed ones
   is made special, with its shapes as special wires, so the router keeps
   them. Only the changed nets are routed, and their wiring is spliced into
   the layout. An incremental route of the whole layout would also move
   neighbouring wires and the clock trunks.
3. The fix's sign-off configuration holds in its frozen table the base
   layers, pins, pin order and outline against release 2.1's final layout,
   and lists M6 to M9 and their vias as held layers.

A fix on the fill decision path (pool SRAM read data to the engine's
remaining quantity) has no stage to spare, so its spare gates and detour
wiring must fit in that path's setup slack at SS. The margin of each unit
and region is given in the run record of release 2.1, section 5.

11.3 Clocks, Power and Scan
---------------------------

The chip's tree stays balanced to release 1.0's insertion. The mean
insertion at the port registers of release 2.1, with its spare flops among
the sinks, is given below against release 1.0's (run Q4, ``make
spare-insertion``).

======== ========= =========== =========== ========
Corner   Clock     Release 1.0 Release 2.1 Change
======== ========= =========== =========== ========
SS       clk_core  386.0 ps    379.9 ps    -6.1 ps
SS       clk_axi   376.7 ps    377.0 ps    +0.3 ps
TT       clk_core  270.8 ps    269.6 ps    -1.2 ps
TT       clk_axi   267.3 ps    269.0 ps    +1.7 ps
FF       clk_core  205.0 ps    206.4 ps    +1.4 ps
FF       clk_axi   203.4 ps    205.6 ps    +2.2 ps
======== ========= =========== =========== ========

The block's power on the sign-off workload is 54.1 mW at the typical
corner, and its static drop is 1.80% of the supply on VDD and 1.64% on
VSS, with every M9 strap held at the supply and 1.5 mW taken for each SRAM
(run Q5). Both figures rest on the typical-only SRAM view and are
estimates. Release 2.0 drew 53.9 mW with the same drop.

The scan chains are release 2.0's (section 10): the chains are stitched
after global placement, before the spares are created, and hold the same
11,614 scan flops in the same order. The 144 spare flops are on no chain.

12. Release 2.2
===============

Release 2.2 is release 2.1 with three register-level changes made in
metal alone, and it takes release 2.1's place in the chip. Every
base-layer mask of release 2.1 and its masks of V5 to M9 are reused, so a
wafer held after the base layers of release 2.1 can be finished as release
2.2 with new masks for M1 to M5 and V1 to V4. Clocks, port budgets,
outline, pins, pin order, pin layers, reserved tracks and supply pins are
release 2.1's. The LEF abstract, ``views/umtata_rpi_1ghz_metal/umtata_rpi.lef``,
is equal to release 1.0's, and the timing models,
``views/umtata_rpi_1ghz_metal/umtata_rpi.*.lib``, replace release 2.1's.

12.1 What Software Sees
-----------------------

The register changes are given in the Interface Specification, sections 7,
7.2 and 7.3, and are summed up below.

=========== =============================== =================================
Register    Release 2.1                     Release 2.2
=========== =============================== =================================
ID          0x5250_0802 (revision 2)        0x5250_0803 (revision 3)
STATUS      [9:0] resting orders            [9:0] resting orders, [16]
                                            FULL_SEEN
STALL_COUNT every cycle with ``gw_valid``   only cycles with CTRL.ENABLE at 1
            high and ``gw_ready`` low
=========== =============================== =================================

Driver software can tell the releases apart by the ID revision. A driver
that read STALL_COUNT as gateway backpressure plus disabled time must take
the disabled time from its own record of CTRL writes.

12.2 Spares Used
----------------

The fix uses 20 of release 2.1's 1,224 spare cells, listed with their role
in ``views/umtata_rpi_1ghz_metal/umtata_rpi.spares.rpt``. The three spare
flops that became registers (``stall_enable``, ``full_strobe`` and
``full_seen``) are on ``clk_core`` and joined scan chains 6 and 7 by
metal, so the chains hold 1,452 to 1,453 flops. A later fix must start from
release 2.2's layout and its list of spares left.

12.3 Clocks, Power and Scan
---------------------------

The clock trees are release 2.1's, untouched by the fix. The mean
insertion at the port registers is within 0.1 ps of release 2.1's at SS,
TT and FF (``make metal-insertion``), so the chip's tree stays balanced as
for release 2.1 (section 11.3). Power on the workload is 54.1 mW at TT and
the static drop 1.80% on VDD and 1.64% on VSS (estimates, run N4), as for
release 2.1. The scan ports, chains and shift timing are release 2.1's,
with chains 6 and 7 one and two flops longer.

13. Release 2.3
===============

Release 2.3 is release 2.2's function with the synchronous clears of both
clock domains taken from a copy of each reset that asserts on a clock edge,
laid out anew with release 2.1's settings and a spare-cell base of its own.
It takes release 2.2's place in the chip. Clocks, port budgets, outline,
pins, pin order, pin layers, reserved tracks and supply pins are release
2.1's. The LEF abstract, ``views/umtata_rpi_1ghz_reset/umtata_rpi.lef``, is
equal to release 1.0's, with no implant layer added, and the timing models,
``views/umtata_rpi_1ghz_reset/umtata_rpi.*.lib``, replace release 2.2's.

13.1 Resets
-----------

The minimum reset lengths of section 3 stand, and the resets may still be
asserted and released in any order. The edges that the chip sees move as
below (Interface Specification, sections 7.3 and 9), counted from the change
at the port.

=================================== ======================= =======================
Event                               Releases 1.0 to 2.2     Release 2.3
=================================== ======================= =======================
core registers clear                from the first edge     on the third edge
                                    after the fall, bit by  after the fall, all at
                                    bit                     once
``gw_ready`` can first rise         third ``clk_core`` edge fifth ``clk_core`` edge
                                    after the rise          after the rise
AXI4-Lite readies can first rise    third ``clk_axi`` edge  fifth ``clk_axi`` edge
                                    after the rise          after the rise
counter reads return 0              address handshake after address handshake on
                                    the fall                the fourth ``clk_core``
                                                            edge after the fall or
                                                            later
no message with ENABLE cleared by   16 ``clk_core`` cycles  ninth ``clk_core`` edge
an AXI4-Lite reset                  after the fall          after the fall
=================================== ======================= =======================

A word on ``gw_`` as ``rst_core_n`` falls may start inside the block and be
dropped, and an AXI4-Lite write whose last handshake is hidden by the mask on
the first ``clk_axi`` edge after ``rst_axi_n`` falls can still take effect,
a CLEAR among them. Software that must not lose the counters stops AXI4-Lite
traffic before it asserts ``rst_axi_n``. ID still reads revision 3, so
driver software cannot tell releases 2.2 and 2.3 apart by it.

13.2 Clocks, Power and Scan
---------------------------

The mean insertion at the port registers is given below against release
1.0's (``make rst-insertion``, on the layout of run E2).

======== ========= =========== =========== ========
Corner   Clock     Release 1.0 Release 2.3 Change
======== ========= =========== =========== ========
SS       clk_core  386.0 ps    378.3 ps    -7.7 ps
SS       clk_axi   376.7 ps    378.5 ps    +1.8 ps
TT       clk_core  270.8 ps    267.3 ps    -3.5 ps
TT       clk_axi   267.3 ps    269.0 ps    +1.7 ps
FF       clk_core  205.0 ps    203.9 ps    -1.1 ps
FF       clk_axi   203.4 ps    205.1 ps    +1.7 ps
======== ========= =========== =========== ========

Power on the sign-off workload is 54.1 mW at TT and the static drop 1.80% on
VDD and 1.64% on VSS, with 1.5 mW taken for each SRAM (estimates). The
eight chains hold 1,452 to 1,453 flops, 11,617 scan flops in all, stitched
anew, with one lockup latch where chain 7 passes to the ``clk_axi`` tree.
The ten reset synchronizer flops, four of them new, are in no chain. The
spare base has 72 clusters and 1,224 cells, listed with their reach in
``views/umtata_rpi_1ghz_reset/umtata_rpi.spares.rpt``, and a fix in metal
starts from release 2.3's layout as section 11.2 gives for release 2.1.

