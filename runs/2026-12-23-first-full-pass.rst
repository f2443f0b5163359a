.. ----------------------------------------------------------------
.. 2026-12-23-first-full-pass.rst
.. Clock trees, routing, GDS and the whole sign-off runs
.. ----------------------------------------------------------------

=======================================
Run Record: First Full Pass to Sign-off
=======================================

1. Flow
=======

The layout was taken from placement to GDS by the committed flow, on 8
threads. Flow figures time both corners in one session, with placement
estimates up to global routing and extracted wires from the final stage on.
Sign-off figures are those of the whole sign-off run.

=============================== ======== ========= ========= ======= ======== ========== ======= =====
Stage                           Time     Memory    Setup WNS TNS     Hold WNS Overflow   DRC     Util.
=============================== ======== ========= ========= ======= ======== ========== ======= =====
clock tree                      10.1 s   1.0 GB    --        --      --       --         --      --
post-tree repair                15.8 s   1.4 GB    +79 ps    0       +15 ps   --         --      58.5%
shift-mode hold                 4.4 s    1.0 GB    --        --      +20 ps   --         --      --
global route                    10.4 s   1.5 GB    +44 ps    0       +16 ps   0          --      59.1%
detailed route                  19.5 s   1.8 GB    --        --      --       --         0       --
fill                            4.0 s    1.2 GB    --        --      --       --         --      --
final, extracted                5.7 s    1.3 GB    +55 ps    0       +14 ps   --         0       59.1%
GDS merge                       52 s     0.5 GB    --        --      --       --         --      --
=============================== ======== ========= ========= ======= ======== ========== ======= =====

The flow from floorplan to GDS takes about three minutes. Hold repair added
2,230 buffers after the tree, 1,398 in the shift-mode pass and 476 at global
routing. No SLVT cell is used.

2. Clock Trunk
==============

Three tree builds were compared on the placed design at the slow corner, with
the clock wires estimated on M5.

======================================================= ==================== ============== ==============
Build                                                   clk_core latency     Builder skew   Timer skew
======================================================= ==================== ============== ==============
tree builder from the port, no trunk                    320 to 376 ps        56 ps          112 ps
scripted trunk, builder on the eight tap nets and the   80 to 300 ps         per net only   318 ps
336 gated nets
scripted trunk held, builder from the port              375 to 441 ps        67 ps          125 ps
======================================================= ==================== ============== ==============

Given the tap nets, the builder grew a separate tree under every clock gate
and balanced none of them against the others. With the 16 trunk buffers held
and no net list, it kept the trunk and grew the leaf clusters under the eight
taps, with the gated branches balanced. That build is the flow's. The trunk
adds about 55 ps over the builder's own tree. ``clk_axi`` (219 registers)
came out at 195 ps against 395 ps for ``clk_core``. Nine buffers at its port,
added one at a time while the mean arrival was measured, brought it to
403 ps.

In the first routed layout one trunk net ran 58 um on M4 and M5, although its
global route was on M7. It carried the tree builder's double-spacing rule,
which found no room on M7 beside the straps and the reserved tracks. The tree
is now built without that rule.

3. Global Route Adjustments
===========================

The layer adjustments were set from the congestion at the mouths of the
channels under the north macro row, near (50 to 57, 75) um.

===== ===== ======= ============================== ================
M2    M3    M4-M7   Overflow after the first route After repair
===== ===== ======= ============================== ================
0.50  0.30  0.15    50 edges                       24 edges
0.45  0.30  0.10    6 edges                        2 edges
0.40  0.30  0.10    0                              0
0.35  0.30  0.05    0                              0
===== ===== ======= ============================== ================

Each overflow left was one track over the adjusted capacity with free tracks
beside it, and detailed routing ended with no violation in every case. The
last row is the flow's setting.

4. Sign-off Runs
================

Four whole sign-off runs were made, both modes, at the slow, typical and fast
corners. The misses of each, their causes and the fixes are below.

S1 (17 minutes)::

    ERROR rtl/structure/crossings/equiv/power/ir/gatesim  Cannot add cell `\clk_axi_delay_0'
          because a signal with the same name was already created
    FAIL  electrical   139 ports meet logic with no buffer or pad between
    FAIL  slack        hold/shift/FF: -0.014348 ns, axi_wdata[8] to u_axi_regs.write_data[8]
    FAIL  clocks       slew/func/TT: 128.09 ps (at most 60), 96 pins over
    FAIL  drc          rule/V7.M7.EN.1: 6

=================== ========================================== ==========================================
Miss                Cause                                      Fix
=================== ========================================== ==========================================
netlist unreadable  520 tree and enable buffers were named     buffers take a suffix; the final stage
                    like their own output nets                 fails on any net named like an instance
port buffers        no buffer on the ports                     ports buffered before placement repair
shift hold          shift mode times every port against the    a shift-mode hold stage after the
                    mean of both trees                         post-tree repair, margin 20 ps
clock slew          four SRAMs hung on leaves up to 51 um      each SRAM gets its own buffer from the
                    away                                       nearest leaf
V7.M7.EN.1          M7 straps ended flush with the last V7     M7 straps run to the die edge
=================== ========================================== ==========================================

A shift-mode hold margin of 40 ps was tried once. It padded 12,724 scan-in
ends with 11,428 buffers (6.1% more cell area), so the margin stays at 20 ps
(1,390 buffers).

S2 (29 minutes)::

    FAIL  ir      drop/VDD: 2.0686 % (at most 2), 14.5 mV at level_slice[6].u_table.u_sram.u_macro
    FAIL  rtl     922 of 11592 registers' next states differ from the RTL

The rtl miss was a layout older than the RTL. The drop sat at the SRAM supply
pins: each SRAM's M4 supply pins were reached only where an M5 strap crossed,
three times a net. A second set of M5 straps midway between the first doubled
the landings. The flow's own grid analysis of the same layout went from
8.87 mV to 6.73 mV worst drop.

S3 (27 minutes)::

    FAIL  electrical  slew/func/SS: 14 pins over; worst scan_en_tree_1_21_buffer/A 0.345 ns (at most 0.32)

A buffer of the scan enable tree drove 16 others over the east half of the
die on 60 fF. The flow never saw it, because the enable is held by case
analysis in both modes and a constant net gets no slew. The global route
stage now lifts the case analysis around its design repair, which added 9
buffers.

S4 (18 minutes)::

    PASS  28 checks
    ERROR record  runs/signoff.csv has no row for umtata_rpi

The record check of S4 failed only because the pending list named it while
no figures had been recorded yet. The project's floorplan check then found
supply pin shapes on M7: the M7 straps run to the die edge had become pins
there. The grid now takes those shapes off again, and S5 ran on that layout.

S5 (whole run, verdict OPEN on the record alone)::

    PASS  28 checks
    OPEN  record

======================= ========= ========= ========= ========= =========
Figure                  S1        S2        S3        S4        S5
======================= ========= ========= ========= ========= =========
setup slack             +92 ps    +107 ps   +82 ps    +78 ps    +98 ps
hold slack              -14 ps    +10 ps    +10 ps    +14 ps    +13 ps
power                   --        51.1 mW   51.1 mW   51.1 mW   51.2 mW
cell area               8,519 um2 8,558 um2 8,549 um2 8,549 um2 8,556 um2
checks failed           13        3         2         1         0
======================= ========= ========= ========= ========= =========

5. Rule Report
==============

The rule report on the S4 layout found no shape on a reserved M6 or M7 track
(0 of 69,274 shapes) and every one of 29,687 qualifying cells padded. Its
trunk rule failed on 8 short pieces of trunk wire below M6, the longest the
2.6 um from the ``clk_core`` port to the root buffer::

    FAIL  trunk_layers     150 trunk nets of 1158 clock nets, 933 pin stubs, 8 runs off M6-M7
    PASS  reserved_tracks  0 of 69274 shapes on M6 and M7 on reserved tracks
    PASS  padding          29687 cells with five or more signal pins, 0 without a free site on each side

The report counts as trunk every clock net whose loads are all repeaters,
which takes in the tree builder's upper levels below the scripted trunk,
while the flow holds only the scripted trunk nets to M6 and M7.

On the S5 layout the trunk rule finds 5 pieces, from 0.20 to 3.92 um. The
router treats the trunk layer range as a preference where it reaches pins,
so short pieces remain below M6. The item stays open in the pending list.

6. Release Run
==============

``make signoff SIGNOFF_ARGS=--record`` was run from a clean checkout of the
commit that follows the RTL freeze (run R1). It synthesized the design, built
the layout to GDS, ran the whole sign-off and then the project's own checks,
in 1,084 s with a peak of 9.6 GB on 8 threads. Its figures equal those of S5,
and they are the ones in ``runs/signoff.csv``. The sign-off lines were::

    PASS  slack        42 of 42 items passed
    PASS  clocks       13 of 13 items passed
    PASS  electrical   13 of 13 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS umtata_rpi: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check had nothing to compare in that checkout, and the record check
wrote the figures rather than comparing them. The own checks gave::

    RESET-SIM PASS: 4 runs (rtl synth_umtata_rpi), control outputs known after reset and through traffic
    SCAN-SIM PASS: 8 chains flushed, 1449 to 1450 flops, each equal to its stitched length
    SLVT-SHARE PASS: 0.0% of 55295 cells are SLVT, within the 32% limit
    PASS  start_utilization      52.0 % (50.0 to 54.0)
    PASS  aspect_ratio           1.814, core 219.40 x 120.96 um
    PASS  scan_chains            8 chains of 1449 to 1450 flops, 11595 scan flops
    FAIL  trunk_layers     150 trunk nets of 1158 clock nets, 932 pin stubs, 5 runs off M6-M7
    PASS  reserved_tracks  0 of 66284 shapes on M6 and M7 on reserved tracks
    PASS  padding          29687 cells with five or more signal pins, 0 without a free site on each side

The clock report passed. The main figures are below.

============================== ======================
Figure                         Value
============================== ======================
setup slack, SS                +98 ps
hold slack, FF                 +13 ps
clock insertion, clk_core      391 ps
clock skew at the registers    72 ps
port-register skew             33 ps
clock slew, typical corner     56 ps
power of the workload          51.2 mW, SRAMs 40.5 mW
static drop                    1.68% (11.7 mV), estimate
cell area                      8,556 um2
placed cells                   55,295
utilization, routed            59.1%
wire length                    436,484 um
============================== ======================

The drop and the power rest on the SRAM's typical-only Liberty and the
1.5 mW taken for each SRAM, so both are estimates. The block is not signed
off while the rule report fails.

7. Own Checks Seen to Fail
==========================

Each of the project's own checks was run once on a damaged copy of its input,
in a scratch folder, and failed with a non-zero exit as below.

=================== ====================================================== ==========================================
Check               Bad input                                              Result
=================== ====================================================== ==========================================
floorplan check     placed DEF with pool bank P0 turned to R90             3 failures (orientation, channels,
                                                                           keep-outs)
floorplan check     missing DEF, truncated DEF                             error
reset simulation    netlist whose flag clock gates ignore the reset        md_valid, then gw_ready, unknown
reset simulation    RTL without the output queue's valid reset             tr_valid and md_valid unknown
scan simulation     netlist with one scan input of chain 3 tied to 0       chain never carries a 1; 937 flops on no
                                                                           chain
scan simulation     netlist with one flop skipped in chain 6               1,435 flops flushed against 1,436 stitched
scan simulation     DEF with one scan enable pin removed                   scan_out unknown
SLVT share          netlist with 40% SLVT cells                            fails at 40.0%
SLVT share          missing, truncated or empty netlist                    error
rule report         M6 wire added on a reserved track                      reserved_tracks fails
rule report         supply strap moved onto a reserved track               reserved_tracks fails
rule report         a 12.7 um M7 trunk segment moved to M4                 trunk_layers names it
rule report         two padded scan flops pushed together                  padding fails, 3 cells
clock report        placed database without a tree; missing input          no tree; error
equivalence         netlist with one AND2 turned into an OR2               not equivalent, gate named
=================== ====================================================== ==========================================

8. Surviving Mutants and Known Weaknesses
=========================================

Four mutants of the draw survive the testbench. For each, every output port
was compared cycle by cycle with and without the mutant over all runs, and no
difference was found in any cycle that the specification defines.

================================================ =====================================================
Mutant                                           Why no test shows it
================================================ =====================================================
level-table SRAM ``ce`` stuck at 1               the extra reads are never used; it costs power only
``axi_rresp`` register reset value               it changes ``axi_rresp`` only while ``axi_rvalid`` is
                                                 0, where the specification defines no value
engine ``step[1]`` stuck at 0 while idle         the idle step count reaches no output
``add_same_bank`` stuck at 1                     the new record is then always written in E4, which
                                                 every later read follows; it shows only in the tag of
                                                 a slot whose tag the specification leaves undefined
================================================ =====================================================

The weaknesses below are known and not yet answered.

- The trunk rule of the rule report fails on 5 short pieces below M6 (run R1).
- The sequence-number wrap at 2^22 and the counter wrap at 2^32 are not
  reached by any run of the testbench.
- The equivalence proof between the netlists before and after the last RTL
  change was inconclusive for the 9 registers added and 3 removed, so that
  change rests on the testbench and on the proof of the new netlist against
  the new RTL.
- The SRAM has a typical view only, so every figure of the SRAM's timing,
  power and drop is an estimate.
