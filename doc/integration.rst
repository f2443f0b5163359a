.. ----------------------------------------------------------------
.. integration.rst
.. What the chip must give and keep around umtata_rpi
.. ----------------------------------------------------------------

=============================
Umtata-RPI Integration Notes
=============================

1. Block
========

``umtata_rpi`` is one flat hard block with signal pins on M4 and M5 and supply
pins on M9. Its ports, words, registers and resets are given in the Umtata-RPI
Interface Specification, and its floorplan and budgets in the Umtata-RPI Block
Plan. The hand-off views are built by ``make handoff`` and listed in section 6.

2. Clocks
=========

The chip must deliver the clocks below at the block's ports.

============ ============== ===============================================
Port         Frequency      Requirement at the port
============ ============== ===============================================
clk_core     900 MHz        functional clock
clk_axi      450 MHz        clk_core divided by two, rising with every other
                            clk_core rise
both         100 MHz        clk_scan from the tester in shift mode
============ ============== ===============================================

The skew between the ``clk_core`` and ``clk_axi`` ports must stay within
25 ps at every corner. The divider branch shares no buffer with the core
branch, so with 300 ps of unshared branch each, the 5% derate alone gives
about 30 ps. The chip must therefore balance the two branches or share most of
their length. The block's constraints add the 25 ps to the setup and hold
uncertainty of every path between the two clocks, so a skew within the bound
is covered by the block's own sign-off.

3. Resets
=========

``rst_core_n`` and ``rst_axi_n`` are asynchronous, active low, and each enters
a two-stage synchronizer in its own domain. Each must be held low for at least
four cycles of its domain's clock. In shift mode both must be held high.

4. Port Timing
==============

Every port is budgeted against a BUFx2_ASAP7_75t_R driver and a 5 fF load,
counted from the mean clock arrival at the block's port registers. The chip
side owns the rest of each cycle.

========== ======= ============ =============================================
Interface  Edge    Budget       Chip side
========== ======= ============ =============================================
``gw_``    west    500 ps       gateway register to pin, both directions
``tr_``    east    445 ps       pin to trade-reporting register, both ways
``md_``    east    555 ps       pin to market-data register, both ways
``axi_``   north   1,100 ps     AXI4-Lite master, on clk_axi, both ways
========== ======= ============ =============================================

5. Routing Over the Block and Power
===================================

Every fourth M6 and M7 track over the block is left free for chip routing.
The block draws no shape on those tracks, and the LEF abstract shows them as
free. M8 and M9 carry only the block's supply mesh, and the M9 straps are its
supply pins (VDD and VSS). The chip grid must reach every M9 strap.

The block's static drop is held to 2% of the supply on each rail with 1.5 mW
taken for each SRAM. That 2% is the block's share only. The chip's own grid
down to the M9 straps adds its drop on top, and the chip budget must leave
room for both.

6. Hand-off Views
=================

The views below are delivered together and come from one routed database.

=========================== ===================================================
View                        Content
=========================== ===================================================
GDS                         the block with its cells as instances
netlist                     final Verilog, with and without fill and tap cells
constraints                 functional and shift-mode SDC
LEF abstract                outline, pins in the order of the Block Plan,
                            obstructions, free M6 and M7 tracks
Liberty                     slow, typical and fast timing views
rule report                 manufacturability rules on the routed database
=========================== ===================================================
