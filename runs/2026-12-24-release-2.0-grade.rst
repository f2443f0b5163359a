.. ----------------------------------------------------------------
.. 2026-12-24-release-2.0-grade.rst
.. The 1 GHz grade of release 1.1, laid out anew
.. ----------------------------------------------------------------

=================================
Run Record: Release 2.0 at 1 GHz
=================================

1. Start
========

Release 2.0 is release 1.1's RTL at ``clk_core`` 1,000 MHz and ``clk_axi``
500 MHz, laid out anew from synthesis (Umtata-RPI Block Plan, section 15).
Its layout runs with the block's scripts and the settings of
``flow/umtata_rpi_1ghz/``, pinned to CPUs 8 to 14 with 6 threads, in
``build/1ghz``. Release 1.1's netlist was expected to miss 1,000 ps by about
84 ps, since it had +27 ps at 1,111 ps.

Synthesis mapped the patched RTL with RVT and LVT cells at 1,000 ps. By its
own estimate of the layout it met the clock with 2 ps to spare, with 11,620
registers and 13,707.1 um2 of cells and SRAMs.

The netlist has 47,105 standard cells and the ten SRAMs, against 46,626
standard cells in release 1.0 at 1,111 ps. Its cells are 95.0% RVT and 5.0%
LVT, with no SLVT. With release 1.0's core and west region held,
the floorplan gave a starting utilization of 52.2% (release 1.0: 52.0%,
window of the floorplan check 50% to 54%). The macro rows, channels and
pins came out where release 1.0 has them, and the region densities rose
a little: the east region grew from 17.87 to 17.98 um wide and the north
region from 12.69 to 13.23 um deep.

2. Runs K1 to K6
================

Each run changed what the one before showed. Slacks are those of the flow's
own timer, at SS for setup and FF for hold. Insertion is the mean clock
arrival at the port registers at SS, routed, against release 1.0's 386.0 ps
(``clk_core``) and 376.7 ps (``clk_axi``), from ``make grade-insertion``.

=== ======================================================= ====== ======= ============= ===============
Run Change                                                  Placed Final   Insertion     Rule report
=== ======================================================= ====== ======= ============= ===============
K1  release 1.0's scripts, settings and clock tree          +0.001 +0.049  +15.0 / +21.4 not run
K2  trunk root on the LVT twin, clk_axi chain to the figure +0.001 +0.031  +5.8 / -9.4   1 run off M6-M7
K3  a trunk net below M6 moved out of its routing cell      +0.001 +0.031  +5.8 / -9.4   pass
K4  SRAM clocks one BUFx4f stage later                      +0.001 +0.038  +5.4 / -13.0  not run
K5  clk_axi chain past the figure, trimmed on extracted RC  +0.001 stopped --            --
K6  stale overflow markers cleared before the route gate    +0.001 +0.041  +5.3 / -0.9   pass
=== ======================================================= ====== ======= ============= ===============

The first placed paths (K1) were met with 1 ps at placement. The worst were
``u_axi_regs.rresp[1]`` to ``scan_out[7]`` (+1 ps), the indicator queue's
credit count from the engine's level count (+8 ps) and ``gw_valid`` to an
AXI event strobe (+29 ps); the pool's read data to the engine's quantity
had +41 ps. None is a path across the band, and the clock tree and repair
closed all of them (+36 ps after the tree, +56 ps at global route). No
macro or region was moved, and the SLVT cells were not needed.

K1 met timing but failed review finding G1 by 15.0 ps on ``clk_core`` and
21.4 ps on ``clk_axi``. Under the same trunk the tree builder grew one
level more (10 against 9) and balanced to a later sink, as its reports of
the ``clk_core`` tree show.

=========== ================ ======== ======
Run         Latency          Skew     Levels
=========== ================ ======== ======
release 1.0 379.9 - 417.4 ps 37.5 ps  9
K1          396.5 - 423.4 ps 26.9 ps  10
=========== ================ ======== ======

Leaf cluster sizes of 20, 28 and 32 and skew bounds of 25 and 60 ps, each
tried at the tree stage alone, moved the mean by -6.5 to +29.7 ps, and
every one of them whose depth was read kept the tenth level. K2 keeps the tree and takes the
LVT twin of the trunk buffer on as many trunk levels, from the root down, as
bring the mean nearer release 1.0's figure at that stage (392.1 ps by the
placement estimate). The root alone took it from 406.9 to 397.4 ps. Level 0
as well would have given 386.1 ps, farther off, so it stayed on RVT.

K2's rule report found one trunk net with 2.988 um of M1 to M3::

    FAIL  trunk_layers     149 trunk nets of 1207 clock nets, 981 pin stubs, 1 runs off M6-M7
            clknet_2_0__f_clk_core_trunk_3_0: 2.988 um on M1,M2,M3 at (7.740 22.050), 2 pins

Its driver and its one load, a leaf buffer, stood 1.6 um apart in x and
1.9 um in y, close enough for the router to join the two pins on lower
metal. (This record first said that they stood inside one global routing
cell. The router's cells are 0.57 um square, so the two stood three cells
apart; see the run record of release 2.1, run W6.) K3 finds such nets after
detailed routing by their wire below M6 beyond 1 um a pin, moves their
loads 80 sites away from the driver, and routes the touched nets again.
Moving that one buffer by 4.32 um gave 0 runs off M6 and M7. Release 1.0's
route has no such net and comes out unchanged.

In K3 the SRAM clocks led the registers by 46.5 ps, where release 1.0's
lead by 26.7 ps, since the SRAMs hang on the trunk taps and the registers
sit one tree level deeper. K4 puts delay stages in front of each SRAM's own
clock buffer for as long as they bring the lead nearer release 1.0's by the
same estimate (31.5 ps, late arrivals with placement wires). A trunk
buffer stage took 31 ps off the lead and a BUFx4f stage 20 ps, so one
BUFx4f stage was kept. The routed lead is 27.9 ps in K6.

In K4 the ``clk_axi`` mean moved to 13.0 ps below release 1.0's. The chain
was ended at the buffer whose estimate lay nearest the figure, but the
estimate of the ``clk_axi`` wires reads 1 to 22 ps above the routed tree
(22 ps in release 1.0, 1.4 ps in K1, 9 ps in K2 and 12.6 ps in K4), since
its root net runs from the south pin to the north region. From K5 the chain
is built to the first buffer past the figure, and a stage after the final
one swaps chain buffers from the port onwards to their LVT twin, which has
the same footprint, for as long as each brings the extracted mean nearer
the figure. Each swap takes 5.5 ps. In K6 four swaps took ``clk_axi`` from
397.8 to 375.8 ps.

K5 stopped at global routing::

    global route: 1 gcell edges over capacity after repair

The first route had ended with one track over on one M4 edge. The route
after repair left no overflow of its own, but the router wrote the first
route's marker, still kept in the database, into the repaired route's
report, which the gate reads. A full route of the repaired netlist, tried
in a scratch folder, also ended at 0. K6 clears the first route's markers
before repair, and its gate passed with 0 edges over capacity.

The insertion of K6 at each corner is given below, against release 1.0's
on its routed database, from ``make grade-insertion``.

======== ========= =========== ========= ========
Corner   Clock     Release 1.0 K6        Change
======== ========= =========== ========= ========
SS       clk_core  386.0 ps    391.3 ps  +5.3 ps
SS       clk_axi   376.7 ps    375.8 ps  -0.9 ps
TT       clk_core  270.8 ps    276.2 ps  +5.4 ps
TT       clk_axi   267.3 ps    272.4 ps  +5.1 ps
FF       clk_core  205.0 ps    210.5 ps  +5.5 ps
FF       clk_axi   203.4 ps    211.1 ps  +7.7 ps
======== ========= =========== ========= ========

Every shared script that changed for the grade (the floorplan's held core,
the trunk and SRAM clock settings, the chain rule, the trunk net moves, the
overflow markers and the trim stage) was run on release 1.0's inputs, and
its final DEF came out byte for byte equal to the DEF of the release run.

3. Power and Drop
=================

Review finding G3 asks for the drop to be judged by sign-off on the first
routed layout. ``signoff run signoff/umtata_rpi_1ghz.toml --only power,ir``
ran on K3's layout, the first that passed the rule report::

    PASS  power        4 of 4 items passed, 794 s
    PASS  ir           2 of 2 items passed, 1147 s
    figures: power_mw=53.888

The drop was 1.80% (12.6 mV) on the worst rail and 1.64% (11.5 mV) on the
other, against 1.69% in release 1.1 and about 1.82% expected. The grid
needed no change. Both figures rest on the typical-only SRAM view and are
estimates.

4. Timing Models
================

Review item W2 of release 1.1 widened the model check from 15 to 25 ps for
the ``axi_awvalid`` hold path through AO32 cells. The models were rebuilt
from release 1.0's routed database of this session (equal to the release
run's) with the old and the new script, and both timers were read on the
worst path.

The cause was not the conditional arcs. Both timers pick the same ``when``
arc of the AO32 cell, with the same table value (42.634 and 42.639 ps). The
router's timer then takes inputs that share one net (A2 and A3 are tied on
10,079 of the netlist's 10,532 AO32x1 cells, and 14,705 cells tie inputs in
all) as one joint switch, and takes 17.29 ps off the arc for hold. Late arcs
come out up to 6 ps slower. The sign-off timer and the check's timer read
the tables as they are. The model writer runs in the router's tool, so the
models carried the joint-switch arcs. With that correction turned off for
the model (``tools/timing_model.tcl``), the same path reads 40.50 ps against
40.51 ps in the check's timer. OpenSTA's own model writer was tried as well
and gave models up to 44 ps optimistic on input setup and 197 ps on output
hold, so the writer stays.

The check's bound is now 15 ps for every configuration. The table gives the
worst model-minus-block port slack at each corner, in ps.

============== ======== =============================== ===============================
Model          Corner   Before                          After
============== ======== =============================== ===============================
release 1.0    SS       -13.66 (``axi_awvalid`` hold)   -1.08 (``tr_valid`` setup)
release 1.0    TT       -9.60 (``axi_awvalid`` hold)    -1.24 (``scan_in[1]`` setup)
release 1.0    FF       -7.26 (``axi_awvalid`` hold)    -1.15 (``scan_in[7]`` setup)
release 1.1    SS       -20.3 (release run R5)          -1.38 (``scan_out[5]`` setup)
release 1.1    TT       --                              -1.24 (``scan_in[1]`` setup)
release 1.1    FF       --                              -1.16 (``scan_in[7]`` setup)
release 2.0    SS       --                              -0.98 (``scan_in[1]`` setup)
release 2.0    TT       --                              -1.49 (``scan_in[1]`` setup)
release 2.0    FF       --                              -1.38 (``scan_in[1]`` setup)
============== ======== =============================== ===============================

The worst optimistic difference is +1.5 ps, within the 6 ps allowed. A copy
of release 1.0's slow model with the ``axi_awvalid`` hold arc made 20 ps
more pessimistic failed the check at 15 ps (``1 of 736 port checks ...
outside +6.0/-15.0 ps``) and passed at 25 ps. Release 1.0's committed
models were renewed from the rebuilt ones (7,450, 7,104 and 5,968 changed
lines at SS, TT and FF); its abstract is unchanged. The 12.3 ps of release
1.0's record could not be reproduced: the committed models, rebuilt byte
for byte, read -13.66 ps.

5. Sign-off Run K7
==================

K7 was ``signoff run signoff/umtata_rpi_1ghz.toml --record`` on K6's
layout, in the checkout. It took 45 minutes, 22 of them with CI run C5
beside it, and wrote the grade's 21 figures to ``runs/signoff.csv``.
Release 1.0's and 1.1's rows were not touched (review finding G4)::

    PASS  frozen       3 of 3 items passed, 382 s
    PASS  slack        42 of 42 items passed, 697 s
    PASS  faults       2 of 2 items passed, 183 s
    SIGNOFF PASS umtata_rpi_1ghz: 31 passed; not applicable: antenna, levels, record

The frozen check found 0 changes of pins, pin order and outline against
release 1.0's final layout. The table gives the main figures beside release
1.0's and 1.1's of release run R10.

========================= ============= ============= =============
Figure                    Release 1.0   Release 1.1   Release 2.0
========================= ============= ============= =============
period                    1.111 ns      1.111 ns      1.000 ns
setup slack, SS           +0.062 ns     +0.027 ns     +0.046 ns
hold slack, FF            +0.016 ns     +0.016 ns     +0.010 ns
cell area                 8,256.6 um2   8,323.3 um2   8,385.2 um2
synthesized cells         46,626        --            47,105
power, TT (estimate)      50.0 mW       50.1 mW       53.9 mW
static drop, worst rail   1.68%         1.69%         1.80%
retail latency            14 to 14      14 to 14      14 to 14
========================= ============= ============= =============

Coverage was 100% of lines and 99.7% of branches (the ``else`` at
``order_pool.v`` line 308 unreached, as in release 1.1), and the mutant
check caught 28 of 30 and 18 of 20. Its four survivors are release 1.0's
(SRAM ``ce`` stuck at 1, the reset value of ``rresp``, ``step[1]`` stuck at
0 and ``add_same_bank`` stuck at 1). Both probe testbench faults were
caught in all 13 runs at the grade's periods. The port skew at SS was 21 ps
on ``clk_core`` (limit 50 ps) and 0.8 ps on ``clk_axi``, and the clock slew
at TT 26 ps (limit 60 ps). DRC ran on 60 of the 299 windows (seed 0) with
no marker outside the rules that stock blocks break (41,335 markers in 15
such rules), and LVS found no open, short or missing label. The drop was
1.80% on VDD and 1.64% on VSS.

The grade's own checks (``make grade-checks``) ran on the same layout.
They failed only the cell breakdown, on the ten SRAM clock delay stages,
which it did not know. With e4538d8, which names them, the cell breakdown
passed on the same layout. Every other check passed in that run: the probe
testbench (13 runs), the reset simulation (RTL, synthesized and final
netlists), the scan shift simulation (8 chains of 1,451 to 1,452 flops),
the SLVT share (0%), the floorplan check on the floorplan, placement and
final DEFs, the rule report, the hand-off with its LEF, Liberty and SDC
read-back checks, the abstract against release 1.0's and the insertion
against release 1.0's.

6. Design Description and CI
============================

The grade's design description, ``designs/umtata_rpi_1ghz.json``, is
written by ``scripts/grade_design.py`` from release 1.1's and differs from
it only in the two clock periods and targets, the flow entries and a key
that names the generator. CI compares the committed copy with a fresh one
(``make grade-design-check``). A copy with ``clk_core`` set back to 1.111
ns failed it::

    grade_design: FAIL, /tmp/stale.json differs from its generation from eco/design.json:
    -      "period_ns": 1.111,
    +      "period_ns": 1.0,

CI run C5 was ``.ci/run`` in a clean clone of e4538d8 with an empty HOME,
while K7 ran on the same machine. All 19 steps passed in 1,342 s. The
steps of the grade's lane took the times below.

======================== ========
Step                     Time
======================== ========
design description       (first step, under 1 s)
lock, design and bench   232 s
synthesis                29 s
placement                119 s
equivalence              66 s
early sign-off           540 s
======================== ========

The lane took 986 s in all. The longest lane was release 1.0's function
checks, 1,341 s, against 850 s on an idle machine in C4, so the grade's
lane stays inside the time of the others, and CI stays near 20 minutes.
No CI run of this commit on an idle machine was made.

7. Release Run R11
==================

R11 was ``make signoff SIGNOFF_JOBS=10`` in a clean clone of b86a573
beside the checkout, with an empty HOME, in 2 h 36 min. It laid out release
1.0 and the grade side by side, built the ECO and the grade's hand-off
while release 1.0 was signed off, and ran the own checks of each
configuration beside the next one's sign-off::

    SIGNOFF PASS umtata_rpi: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS umtata_rpi_suspend: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS umtata_rpi_1ghz: 32 passed; not applicable: antenna, levels

The record checks of release 1.0 (21 items) and release 1.1 (23 items)
passed against the rows as they stood, so no shared change moved their
figures (review finding G4), and the grade's passed against K7's rows. The
final DEFs of release 1.0 and of the grade were byte for byte those of the
checkout. Every own check of the three databases passed, the hand-offs of
release 1.1 and 2.0 included, with every timing model within 15 ps.

8. Not Checked
==============

- DRC is sampled as in every run of the ``signoff`` command, and LVS
  extracts no device and takes the SRAMs as black boxes.
- The insertion of the chip's own tree against the grade was not timed
  flat; the grade keeps release 1.0's within 10 ps at SS, as review finding
  G1 asks.
- Paths through an SRAM, power and drop rest on the typical-only SRAM view.
