.. ----------------------------------------------------------------
.. 2026-12-23-trial-netlist.rst
.. First synthesis and placement of the full design
.. ----------------------------------------------------------------

======================================
Run Record: Trial Netlist to Placement
======================================

1. Synthesis
============

The full RTL at ``SWEEP_DEPTH`` 8 was synthesized at the slow corner with the
functional constraints, RVT and LVT cells, and the SRAM view last. The first
count set the sizing of the Block Plan.

================================ ==========================
Figure                           Value
================================ ==========================
standard cells                   46,005 (first), 46,615 (with
                                 the level size in the acks)
registers                        11,571, of which 6 reset
                                 synchronizer flops
clock gates                      336 ICG cells
standard-cell area               6,750 um2
SLVT share                       0% (RVT 96.3%, LVT 3.7%)
slack, layout estimate           +8 ps
================================ ==========================

The count lies 4% under the planned 48,000, so the depth stays at 8. The
slow paths of the estimate were the retail aggregate update
(``u_engine.d_quantity`` to ``u_engine.lw_aggregate``, a 25-bit subtract and
the write-back select) and ``gw_valid`` to the sequence counter, which drives
about 250 loads. An earlier RTL had two failing paths, the walk slot into the
pool SRAM address (-61 ps) and ``tr_ready`` into the trade-reporting queue
(-81 ps). Neither is among the slow paths of the RTL that followed.

2. Equivalence
==============

The placed, scan-stitched netlist was proved equal to the RTL with
``scan_en`` held at 0 and the scan outputs taken off both sides, in 9 s and
1.2 GB. A copy of the netlist with one AND2 turned into an OR2 was found not
equal, with the changed gate named.

3. Placement
============

The core was sized for 52.0% starting utilization at 1.815:1 (219.51 x 120.96
um). Scan flops were swapped after the floorplan and eight chains of 1,448 to
1,449 flops stitched by location after global placement, with one lockup
latch where chain 7 passes from the ``clk_core`` tree to the ``clk_axi`` tree.

The first placement (P1) put only the pool's registers into the west region.
The placer treats a region as closed to every other cell, so the read
multiplexers and write decoders of the flop arrays were placed outside it and
every array bit crossed the region edge. A global route estimate gave 927,000
tracks of overflow and 1.73 m of wire. The second placement (P2) pulls into
each region the combinational logic that connects only to its registers,
found by tracing the netlist. The overflow dropped to 2 tracks.

======================= ============== =============
Figure                  P1             P2
======================= ============== =============
global route overflow   927,000        2
setup WNS, ideal clocks --             +0.026 ns
setup TNS               --             0.000 ns
hold WNS, ideal clocks  --             +0.019 ns
utilization after place --             56.8%
cells, taps included    --             53,859
======================= ============== =============

The ten worst ends of P2 are the previous-link read, from the slot field of
the ingress register through the 512-way select into ``u_pool.prev_read_q``
(17 cells, +26 to +69 ps). The next is ``u_engine.lw_count`` into the
indicator queue's credits (+71 ps). The target of this stage, setup within
5% of the period (-56 ps), is met. No clock tree is built yet, so the
figures use ideal clocks, and the previous-link read keeps little margin for
the tree.

4. Run Times
============

Each stage ran on 8 threads.

================== ========== ============
Stage              Time       Peak memory
================== ========== ============
floorplan          4.0 s      310 MB
scan swap          0.5 s      280 MB
global placement   6.7 s      706 MB
repair             1.8 s      509 MB
detailed placement 1.3 s      447 MB
================== ========== ============

5. Not Checked
==============

Hold at the fast corner, shift-mode timing, the clock trees, routing and the
drop on the supply grid were not run at this stage.
