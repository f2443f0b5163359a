.. ----------------------------------------------------------------
.. 2026-12-23-closure.rst
.. Closure of the clock trunk rule and sign-off
.. ----------------------------------------------------------------

==========================================
Umtata-RPI Closure of the Clock Trunk Rule
==========================================

The release run R1 of the first full pass gave SIGNOFF PASS from the
``signoff`` command, but the project's rule report failed its trunk rule on
the routed database. This record covers the runs that removed the cause, the
gate on global routing overflow, the moves in the clock figures, and the
sign-off runs that followed, then the surviving mutants, the wrap tests and
the release run R3 of release 1.0. The trial runs T1 to T6 ran the flow from the
floorplan or the clock tree stage into a separate results folder, with 8
threads, on the synthesized netlist of the RTL freeze.

1. The Failing Report
=====================

The rule report of R1 listed five pieces of trunk wire below M6::

    FAIL  trunk_layers     150 trunk nets of 1158 clock nets, 932 pin stubs, 5 runs off M6-M7
            _012269_: 3.917 um on M1,M2,M3,M4,M5 at (60.215 17.472), 3 pins
            clk_core: 2.634 um on M1,M2,M3,M4,M5 at (111.813 0.048), 2 pins
            _012245_: 1.356 um on M1,M2,M3,M4,M5 at (60.432 70.815), 1 pin
            _012297_: 0.456 um on M5 at (59.040 49.503), away from every pin
            _012574_: 0.200 um on M5 at (58.608 86.239), away from every pin

The four numbered nets are the outputs of clock gates of the pool's flop
arrays, each driving four or five tree buffers. All of those buffers stood
at x = 59.6 to 60.6 um, on the east edge of the west region, while the clock
gates and the registers behind them stood 25 to 50 um further west. Of the
785 tree buffers of R1, 547 stood on the west region's edge and 106 on the
east region's edge. Buffers in adjacent rows were joined by the router on M1
to M5 within the pin-access guides, which the global router gives every
layer at each pin.

The cause was the placement regions. The tree builder legalizes its buffers
as it places them, and a region keeps out every cell that is not its
member, so each leaf buffer that belonged inside a region was pushed to the
region's edge. The port buffers and a part of the repair buffers were
pushed out in the same way (92 of 166 input buffers and 174 of 196 output
buffers stood on a region edge).

The fifth piece was the run from the ``clk_core`` pin on M5 at the die edge
to the root buffer in the first row, 2.6 um on the lower layers.

2. Trial Runs
=============

Each trial changed what the previous one showed. The runs off M6 to M7 are
those of the rule report on the routed database of the trial.

===== ========================================================= ===============
Run   Change                                                    Runs off M6-M7
===== ========================================================= ===============
T1    new cells join the region of their neighbours before        9
      each legalization; clock pins on M7 at the die edge
T2    clock pins 2.43 um long over the first row; a cell joins    6
      the region it stands in
T3    regions end before the tree is built                        1
T4    clk_axi delay chain grows away from its pin                 1
T5    clk_axi tree root moved above the chain                     0
T6    SRAM clocks from the nearest trunk tap                      0
===== ========================================================= ===============

In T1 the tree builder had already pushed the buffers out of the regions
before the stage could add them, and the level-three buffers under the taps
formed pieces of up to 12.6 um between adjacent buffers. The ``clk_core``
pin on M7 at the die edge was reached from the root buffer by 2.3 um of M3.
In T2 the longer pins cured the ``clk_core`` piece. T3 removed the regions
before the tree, and the tree builder then placed every buffer beside its
loads. Its report of the ``clk_core`` tree changed as below.

==== ================ ======== ============================ ========
Run  Latency          Skew     Largest slew at a register   Wire
==== ================ ======== ============================ ========
T2   377.6 - 440.0 ps 62.3 ps  87.9 ps                      32.5 mm
T3   379.9 - 417.4 ps 37.5 ps  37.4 ps                      15.7 mm
==== ================ ======== ============================ ========

The one piece left in T3 was the ``clk_axi`` port net. Each delay buffer of
the ``clk_axi`` chain had gone in at the port, so the first buffer from the
port stood nine rows above the pin. In T4 the chain grows from the pin
upward, and the piece moved to the net from the last delay buffer back down
to the tree's root buffer, which the tree builder had put at the pin (2.7
um). In T5 the root buffer stands in the row above the last delay buffer,
and the report passed::

    PASS  trunk_layers     157 trunk nets of 1228 clock nets, 1008 pin stubs, 0 runs off M6-M7
    PASS  reserved_tracks  0 of 44936 shapes on M6 and M7 on reserved tracks (wire 0, via 0, strap 0, pin 0, fill 0, cell 0)
    PASS  padding          29743 cells with five or more signal pins, 0 without a free site on each side

The first try of T4 moved the drivers of the chain's nets along with their
loads and stopped in repair on a net with two drivers. Only the
loads move now.

3. SRAM Clocks
==============

``signoff run --only slack,clocks`` on T5 gave a setup slack of +63 ps at
SS, against +98 ps in R1. The worst paths started at pool bank P1, whose
clock buffer hung on the input net of the nearest leaf. With the leaves now
beside their registers, the nearest leaf to P1 was 48 um away under a deep
branch, and the SRAM was clocked 120 ps after the registers that take its
read data::

    0.4795 ^ u_pool.u_bank1.u_macro_clock_buffer/Y (BUFx4f_ASAP7_75t_R)
    0.3621 ^ u_engine.d_quantity[12]$_DFFE_PP_/CLK   (capture edge less the period)

In T6 each SRAM gets a BUFx12 from the nearest tap of the scripted trunk.
The SRAM clock pins then arrive 16 to 34 ps ahead of the registers' mean at
SS, and the SRAM paths left the top of the list. The worst path is now
between engine registers under two taps (launch 61 ps after capture), at
+62 ps. Hold at FF is +15.7 ps.

4. Global Route Overflow
========================

R1 left five gcell edges one track over the adjusted capacity after the
repair at global route. From T3 on, the global route ended each time with
no overflow after repair. The router writes a congestion report only where
overflow is left, and the stage used to leave the report of an earlier run
in place, so the stage now deletes both reports first, counts the edges of
the report after repair, prints the count and stops before detailed
routing when it is not zero::

    global route: 0 gcell edges over capacity after repair

The gate was seen to fail on a bad input: with the M4 to M7 adjustment at
0.75 and overflow allowed, the stage printed
``global route: 10097 gcell edges over capacity after repair`` and stopped.

5. Clock Figures
================

The clock report at the slow corner with extracted wires, before and after,
is below. The spread is the largest minus the smallest insertion delay at
the registers, and the port-register skew is the largest distance of a
port register from the mean.

=============================== ========= =========
Figure                          R1        T6
=============================== ========= =========
clk_core mean insertion         395.5 ps  385.4 ps
register spread, clk_core       70.4 ps   51.3 ps
port-register skew, clk_core    25.3 ps   23.9 ps
SRAM clock pins, mean           420.5 ps  358.7 ps
clk_axi mean minus clk_core     +30.2 ps  -8.8 ps
tree wire (tree builder)        32.5 mm   15.7 mm
=============================== ========= =========

6. Sign-off Run S6
==================

S6 was ``make signoff`` in a clean clone of bf622aa placed beside the
project's own checkout, so that the lock was compared. It rebuilt the
design from synthesis to GDS (flow stages 1 to 5 in 1 minute on 8 threads,
GDS merge 39 s) and ran the ``signoff`` command and the own checks in
1,124 s, with a peak of 8.8 GB. Every check of the command passed but the
record, whose figures were those of R1::

    FAIL  record       17 of 21 items passed, 0 s
            fail cell_area_um2: 8256.6, recorded as 8555.6 (within 171)
            fail power_mw: 49.996, recorded as 51.153 (within 1.02)
            fail setup_slack_ns: 0.061877, recorded as 0.098038 (within 0.0222)
            fail wire_length_um: 3.8599e+05, recorded as 4.3648e+05 (within 8.73e+03)
    SIGNOFF FAIL umtata_rpi (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed, the rule report included::

    PASS  trunk_layers     157 trunk nets of 1228 clock nets, 1008 pin stubs, 0 runs off M6-M7
    PASS  reserved_tracks  0 of 44228 shapes on M6 and M7 on reserved tracks (wire 0, via 0, strap 0, pin 0, fill 0, cell 0)
    PASS  padding          29748 cells with five or more signal pins, 0 without a free site on each side
    rule_report: PASS

The main figures of the command moved as below. Each move comes from the
tree and port buffers that now stand beside their loads.

============================ =========== ===========
Figure                       R1          S6
============================ =========== ===========
setup slack, SS              +98 ps      +62 ps
hold slack, FF               +13 ps      +16 ps
standard-cell area           8,556 um2   8,257 um2
wire length                  436 mm      386 mm
power (workload, TT)         51.2 mW     50.0 mW
static drop, worst rail      1.68%       1.68%
clock skew at the registers  72 ps       55 ps
port-register skew           33 ps       26 ps
clock slew, TT               56 ps       27 ps
============================ =========== ===========

The power and the drop rest on the typical-only SRAM view and are
estimates. The setup slack fell by 36 ps. Its worst path now runs between
two engine registers in the band that hang on different trunk taps, and the
launch is clocked 61 ps after the capture. The tree builder's skew target
is 40 ps before derates, and the 5% derate on the unshared part of the two
branches adds the rest. The path still meets with 62 ps to spare.

7. Size
=======

``make cell-breakdown`` counts the instances of the routed database by
origin against the synthesized netlist. For S6 it gave 53,363 placed
standard cells (46,626 synthesized, less 426 removed by repair, plus 7,163
added by the layout) and 3,840 taps and end caps. The Block Plan, section
5, gives the table and states the planned size as measured. The script was
seen to fail on a bad input: a DEF in which one hold buffer was renamed
ended with ``cell_breakdown: FAIL, 1 instances of no known origin``.

8. Own Checks Changed and Seen to Fail
======================================

================================= =============================================
Check                             Bad input and result
================================= =============================================
global route overflow gate        M4 to M7 adjustment of 0.75 with overflow
                                  allowed: 10,097 edges over, stage stopped
floorplan check, pin sides        now read from the edge that a pin touches;
                                  ``clk_core`` lifted 0.085 um off the south
                                  edge: ``FAIL pin_sides``
cell breakdown                    a renamed hold buffer: instance of no known
                                  origin, exit 1
================================= =============================================

The view checks of the hand-off (LEF abstract and timing models) are new in
this pass. Each was seen to fail on bad inputs: the abstract without the
design-rule width on its reserved-layer strips (1,358 tracks blocked), two
gateway pins swapped, a pin on M8, an M7 obstruction 1 um wide, a clock pin
on a reserved track, the slow model read as the fast one (727 of 736 port
checks failed), one hold arc made 20 ps shorter, and a netlist and SPEF of
different layouts.

9. Mutants and Wraps
====================

The four mutants that survived the bench in R1 were taken up again. The
Block Plan now states, in section 4.1, in which cycles each SRAM is enabled
for each message kind, and the probe testbench (``make probe-bench``) judges
the enables of the ten SRAM wrappers against that table in every cycle of
every bench run, idle and reset cycles included. The probe bench is a top
of its own around the testbench, because the sign-off bench may not reach
inside the design and is rerun on flat netlists. Its first build as an
``[[extra_bench]]`` of the sign-off configuration stopped the mutant check
with ``Can't find definition of 'level_slice' in dotted scope/variable``.

Each mutant was applied by hand to a scratch copy of the RTL and run in the
probe bench, with the results below. The sign-off mutant check does not run
the probe bench, so its figures stay at 28 of 30 and 18 of 20, with the same
four survivors listed in its notes.

================================== ============================================
Mutant                             Result
================================== ============================================
level-table SRAM ``ce`` stuck at 1 killed in 11 of 11 probe runs, in the first
                                   judged cycle
``add_same_bank`` stuck at 1       killed in 10 of 10 probe runs: the new record
                                   is written in E4 where section 4.1 gives E3
``axi_rresp`` reset value          survives; equivalent in every defined cycle
engine ``step[1]`` stuck at 0      survives; equivalent in every reachable state
while idle
================================== ============================================

The evidence for the two that remain is a cycle-by-cycle comparison of
every output port, with and without the mutant, from a zeroed start state,
over the ten bench runs and the wraps run (322,883 cycles).

- ``axi_rresp`` differs in 82,828 cycles, and ``axi_rvalid`` is 0 in every
  one of them. The Interface Specification defines ``axi_rresp`` only as the
  response of a read, and the register is loaded on the edge that raises
  ``axi_rvalid``, so it holds the current read's response whenever
  ``axi_rvalid`` is 1.
- No port differs for ``step[1]``. The step count is read only through terms
  gated by the busy flag, and every message sets it to 1 before use. While
  idle it can be only 0, 4 or 20, whose bit 1 is 0, so the mutant never
  changes the register in a reachable state.

The sequence-number wrap at 2^22 and the wrap of each 32-bit counter at
2^32 are crossed by the probe bench's wraps run. It preloads the sequence
number at 2^22 - 6 and each counter 1 to 64 events short of 2^32 in an idle
cycle, gives the reference model the same values, and drives adds, fills, a
cancel, a rejected retail order and an unknown opcode across every wrap,
with counter reads in traffic and when idle. A second preload puts every
counter at 2^32 - 1 and the sequence number at 2^22 - 1, and a counter
clear and a core reset follow a third. The sequence numbers ran 0x3ffffa to
0x3fffff and then 0x0 onwards, and the model agreed with every output word
and all 144 register reads. The run was seen to fail with a sequence number
that wraps to 1, with saturating counters and with a fill-quantity counter
that stops short.

Coverage stayed at 100% of lines and 99.7% of branches.

10. Record Run R2 and Release Run R3
====================================

R2 was ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of a47a687
beside the project's own checkout. It gave SIGNOFF PASS, with the record
check not applicable while recording, in 1,385 s and 7.8 GB, and every own
check passed. Its figures were committed as ``runs/signoff.csv`` (1123e98).

R3 was the first release run: ``make signoff
SIGNOFF_ARGS=--release`` in a clean clone of 1123e98 beside the project's own
checkout, on 8 threads. It rebuilt the design from synthesis to GDS (flow
stages 101 s), built and checked the hand-off views, and ran the ``signoff``
command and every own check, in 1,349 s in all, with a peak of 9.5 GB. The
command's verdict, with the lock compared and the record compared with
R2's figures::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  slack        42 of 42 items passed, 583 s
    PASS  drc          3 of 3 items passed, 875 s
    PASS  lvs          7 of 7 items passed, 213 s
    PASS  ir           2 of 2 items passed, 855 s
    PASS  clocks       13 of 13 items passed, 944 s
    PASS  mutants      2 of 2 items passed, 985 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... cell_area_um2=8256.6 wire_length_um=3.8599e+05 power_mw=49.996 period_ns=1.111
             setup_slack_ns=0.061877 hold_slack_ns=0.015653 ...
    SIGNOFF PASS umtata_rpi: 30 passed; not applicable: frozen, antenna, levels, faults

The rule report of its routed database::

    rule_report: build/pnr/final.odb, 399252 instances, routed
    PASS  trunk_layers     157 trunk nets of 1228 clock nets, 1008 pin stubs, 0 runs off M6-M7
    PASS  reserved_tracks  0 of 44228 shapes on M6 and M7 on reserved tracks (wire 0, via 0, strap 0, pin 0, fill 0, cell 0)
    PASS  padding          29748 cells with five or more signal pins, 0 without a free site on each side
    rule_report: PASS

The hand-off of R3 and its checks::

    check_lef: PASS on build/handoff/umtata_rpi.lef
    check_liberty: PASS at slow, 736 port checks within +6.0/-15.0 ps of the block and met
    check_liberty: PASS at typical, 736 port checks within +6.0/-15.0 ps of the block and met
    check_liberty: PASS at fast, 736 port checks within +6.0/-15.0 ps of the block and met

The own checks of R3 printed ``PROBE-BENCH PASS`` (11 runs), ``RESET-SIM
PASS`` (4 runs), ``SCAN-SIM PASS`` (8 chains of 1,449 to 1,450 flops),
``SLVT-SHARE PASS`` (0.0% on the synthesized and the final netlist), 12 of 12
floorplan checks on the floorplan and on the placement, the cell breakdown
of section 7 and the clock report of section 5, unchanged from S6.

11. Not Checked
===============

- The probe testbench runs in Verilator only. It was run once in the
  four-state simulator by hand (11 of 11 runs passed), and that run is not
  part of any make target.
- No chip wire was routed over the block to prove the reserved tracks in
  use; the LEF check proves them free of every obstruction.
- The probe runner's time-out path was not exercised.
- The SRAM has a typical view only, so the power, the drop and the timing of
  paths through an SRAM are estimates.

12. Release Run R4
==================

After R3 the hand-off constraints were changed: each mode's SDC is now
written by the timer from the routed netlist with the reference register of
every port budget named, so that the chip reads it without the block's
helper script, and ``check_sdc`` proves that it times the routed block as
the block's own constraints do. It was seen to fail on a copy with one
gateway budget at 480 ps and on one that sources a missing script.

R4 is the release run of release 1.0: ``make signoff SIGNOFF_ARGS=--release``
in a clean clone of b7eb482 beside the project's own checkout, 1,650 s and
8.8 GB. It gave the same figures as R3::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS umtata_rpi: 30 passed; not applicable: frozen, antenna, levels, faults
    rule_report: PASS
    check_sdc: PASS in func mode, setup 0.0555 hold 0.0487 and 370 port slacks equal to the block's
    check_sdc: PASS in shift mode, setup 0.9014 hold 0.0487 and 360 port slacks equal to the block's

Every own check passed. CI on a clean clone of b7eb482 gave 10 passed, 0
failed, in 573 s of steps.
