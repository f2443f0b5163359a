.. ----------------------------------------------------------------
.. 2026-12-24-release-1.1-bench.rst
.. Tightened release 1.1 testbench, CI time and release run
.. ----------------------------------------------------------------

=============================================
Run Record: Release 1.1 Testbench and CI Time
=============================================

1. Change
=========

The testbench of release 1.1 (``eco/bench.patch``) left three gaps, listed
in the README at 9ea71b8. Its model accepted the old value or 0 of CTRL,
HALT0 to HALT3 and SUSPEND for 16 ``clk_core`` cycles from the fall of
``rst_axi_n``, no directed test wrote two of these registers back to back
(review finding C3), and the edges on each side of a SUSPEND write were
counted for adds only. The model and the tests were written again from the
Interface Specification, sections 8 and 9, by an author other than the
RTL's, in commit 72c347f, and 2dc156a dropped an unused counter from it and
set the faults of the release 1.1 configuration to the 13 probe testbench
runs that the longer run list gives. No RTL changed. The ECO layout of release 1.1 is
the same, since ``eco/rtl.patch`` and every layout script are unchanged.
In 832b7ec each test of the patched testbench starts in a process of its
own, which shortens its compile and changes no printed line (section 5).

2. New Checks
=============

The model now keeps the register writes and AXI4-Lite resets in handshake
order. A write is open from the later of its address and data handshakes
to 6 ``clk_core`` cycles after its response, and a message taken there may
see it or not. A message that sees a write sees every write before it, and
once a message has surely seen a write, every later message sees it. An
AXI4-Lite reset is open from the edge after ``rst_axi_n`` falls to the last
edge before it rises. A message taken there sees each register, on its
own, at a value that it could have had or at 0, and a message taken after
the rise sees 0 in each until it is written. A message that the register
values can tell apart is held to its last word and then tried on a copy of
the book with each set of values that it may see. A message taken on the
edge of the later handshake may now see a new CTRL or HALTn value, where
the earlier model required the old one. The specification requires the old
value only before that handshake, and the model of SUSPEND allowed it
already.

The table gives the new tests and the bench run that holds each.

===== ================================================================ ===============
Gap   Test                                                             Run
===== ================================================================ ===============
T1    24 AXI4-Lite resets from random register states, every other     ``test=resets``
      one of the minimum length (4 ``clk_axi`` cycles) and the rest
      5 to 12, a message offered in every cycle, a write that may be
      in flight at the fall; after the reset CTRL at once, SUSPEND
      then CTRL, or CTRL alone after a wait
T1    ten AXI4-Lite resets of 4 to 8 ``clk_axi`` cycles with a         ``test=suspend``
      provider suspended, in random traffic
T2    SUSPEND and CTRL, and SUSPEND and HALT3, written back to back    ``test=ordering``
      in both orders, the second write offered 0 to 12 ``clk_core``
      cycles after the first response, with an add offered in every
      cycle and taken on each phase of the four-cycle add spacing;
      SUSPEND and then CTRL.ENABLE from 0 to 1 with adds waiting
T3    retail orders across SUSPEND writes that set and that clear      ``test=suspend``
      ENABLE, over a level whose head is the provider's order and
      whose next order is another provider's, with the write moved
      one ``clk_axi`` cycle at a time through the retail spacing
===== ================================================================ ===============

The AXI4-Lite handshakes fall on ``clk_axi`` edges, and the slave takes
no new write address until the response has passed, so the second write's
handshake comes 2 to 12 ``clk_core`` cycles after the first response, in
steps of two. ``test=ordering`` prints what each requested offset gave, and
fails where a handshake misses its plan::

    write pair offset 0: handshake 2 cycles after the first response, adds on phases 1111
    write pair offset 3: handshake 4 cycles after the first response, adds on phases 1111
    write pair offset 12: handshake 12 cycles after the first response, adds on phases 1111

Each run fails when a case that it must reach was not reached. The lines
below are from the function run B1 (section 4)::

    test=resets:   10 messages taken inside an AXI reset, 12 AXI resets of the minimum length and 12 longer in random states
    test=suspend:  retail orders on the edges of SUSPEND writes: 1 before and 1 after one that sets ENABLE, 1 before and 1 after one that clears it
    test=ordering: 1346 adds halted and 0 resting orders skipped by SUSPEND, 925 messages decided among register values, 44 and 52 adds next to a write's window

3. Checks Seen to Fail
======================

Each new check was run once on a faulty copy. The RTL faults are patches
in ``tests/faults/`` applied to the patched copy of release 1.1, and the
testbench fault is a patch of the patched testbench. The failing lines are
given below.

========================================= ==================================================================
Fault                                     First failing line
========================================= ==================================================================
``ctrl_clear_late`` (CTRL clears on the   ``test=resets``: gw_ready high while CTRL.ENABLE is 0 (cycle 6727);
sixth ``clk_axi`` edge of a reset)        also ``test=minreset``, ``test=registers``, ``test=suspend``
``suspend_eight_cycles_late`` (SUSPEND    ``test=ordering``: message taken at 997 fits none of the register
reaches the core 8 cycles late)           values it may see
``sweep_suspend_late`` (the sweep takes   ``test=suspend``: trade-reporting word ... provider=6(want 1)
SUSPEND 12 cycles late)                   (retail order on the edge after a SUSPEND write that sets ENABLE)
``suspend_level_read`` (the sweep reads   ``test=suspend``: trade-reporting word ... provider=1(want 6)
SUSPEND at each resting order)            (retail order on the edge before a SUSPEND write that sets ENABLE)
``write_ready_late`` (write channels      ``test=ordering``: second write 4 cycles after the first response
ready a cycle after the response)         for offset 0, planned 2
``bench_sweeps_halved`` (testbench:       ``test=suspend``: retail orders on the edges of SUSPEND writes:
half the edge sweep and the phases)       1 before and 1 after one that sets ENABLE, 0 before and 0 after one
                                          that clears it; want all four. ``test=ordering``: write pair
                                          offset 0 ran with adds on phases 1001 of 4
========================================= ==================================================================

The testbench of 9ea71b8 passes every run on ``ctrl_clear_late``, since
its 16-cycle window from the fall covers a CTRL that clears at the sixth
``clk_axi`` edge. The eight-cycle copy stays inside every write window and
passes ``test=suspend``; only the order rule of ``test=ordering`` catches
it. A copy that loads SUSPEND into the core one ``clk_core`` cycle late
(``suspend_one_cycle_late``) passes all 12 runs of the new testbench, and
no check drawn from the specification can fail it. The design loads a
register 2 cycles after the later of its handshakes and responds at least
2 cycles after that, and the specification allows either value until 6
cycles after the response, so a write has at least 8 cycles of slack. The
second write of a pair is taken at least 6 cycles after the first, so
one more cycle cannot reverse their order either. A delay of about 7
cycles breaks the order rule, and one of 9 or more a write window.

The unchanged testbench of 9ea71b8 was also run on the mutated netlist of
B1 (section 4) and missed the same two mutants, ``rresp`` and ``step[1]``,
in all 11 of its runs.

Every fault was run again on the testbench of 832b7ec, one process per
test, with the 12 bench runs built and run outside the ``signoff``
command as before. Each fault failed the same runs with the same first
failing lines as in the table, ``suspend_one_cycle_late`` passed all 12
runs, and the unpatched copy passed all 12.

4. Function Checks
==================

B1 was ``signoff run signoff/umtata_rpi_suspend.toml --only
lock,design,bench,coverage,mutants -j 4`` on 72c347f in the checkout. The
same checks ran in each CI run, on 9ea71b8 in C0 and on 72c347f in C2
(section 5). The table gives the figures before and after.

=================== ================== ================== ================== ==================
Figure              9ea71b8 (C0)       72c347f (B1)       72c347f (C2)       832b7ec (C4)
=================== ================== ================== ================== ==================
bench runs          11, all pass       12, all pass       12, all pass       12, all pass
line coverage       100% (510 of 510)  100% (510 of 510)  100% (510 of 510)  100% (510 of 510)
branch coverage     99.7% (315 of 316) 99.7% (315 of 316) 99.7% (315 of 316) 99.7% (315 of 316)
mutants, all        29 of 30           28 of 30           28 of 30           29 of 30
mutants, control    18 of 20           18 of 20           18 of 20           18 of 20
=================== ================== ================== ================== ==================

C0 and C2 ran in clean clones with the sources at the same paths and the
same RTL, yet the mutant draw changed with the testbench change from the
20th mutant on. C0's 29 of 30 and the 28 of 30 of B1 and C2 are therefore
rates of different sets, while B1 and C2 drew the same set. Every survivor
of B1 and C2 is one of the four survivors of release 1.0 (Umtata-RPI
Closure of the Clock Trunk Rule, section 9): the SRAM enable tied at the
macro pin and ``add_same_bank`` stuck at 1, both caught by the probe
testbench, and the reset value of ``rresp`` and an idle step bit of the
engine, neither observable at the ports in any defined cycle. No new
survivor appeared. The testbench of 832b7ec drew another set again in C4,
from the 30th mutant on, and its three survivors (the SRAM enable, the
idle step bit and ``add_same_bank``) are again among those four. The
same checks on 832b7ec in the checkout (B2), where the patched copy is
read under another path, gave B1's figures, 28 of 30 and 18 of 20, with
the same four survivors. The draw thus also follows the path of the
sources, and each rate stands for its own set. The branch left uncovered is the same ``else`` of
``order_pool.v``. ``make eco-probe-bench`` passed its 13 runs (12 bench
runs and the wraps run) in every CI run.

5. CI Time
==========

The CI steps were run side by side in four lanes from 37178b0 on: the
function checks of each configuration, the two probe testbenches, and
synthesis, placement and the checks that read the placed layout. Each run
below was ``.ci/run`` from a clean clone with an empty HOME.

===== ========= ========================================= =========== ===========
Run   Commit    Machine                                   Steps       Wall time
===== ========= ========================================= =========== ===========
C0    9ea71b8   nothing else running, steps in sequence   13 passed   35 min 3 s
C1    37178b0   shared with a release run and bench runs  13 passed   19 min 16 s
C2    72c347f   shared with the ECO steps of R8           13 passed   22 min 36 s
C3    2dc156a   nothing else running                      13 passed   27 min 55 s
C4    832b7ec   nothing else running                      13 passed   14 min 11 s
===== ========= ========================================= =========== ===========

In C0 the function checks of release 1.1 took 833 s and those of release
1.0 537 s, the two probe testbenches 474 s, and synthesis, placement,
equivalence and the early sign-off 230 s. The function checks spend most
of their time compiling the testbench, which runs on one core, so the
lanes share the cores well. The longest lane is the function checks of
release 1.1, whose testbench grew by the new tests: in C2 its compile took
10 minutes and the mutant check 22.5 minutes, while the patch proof, the
ECO layout and the ECO sign-off of R8 ran beside it. On the idle machine
of C3 that lane took 1,674 s, longer than in C2, and the release 1.0
function checks 913 s against 537 s in sequence, so the lanes slow one
another.

The logs of C3 showed where the release 1.1 lane spent its time. The
testbench compile ran from 09:01 to 09:13, and the 12 runs then took 12 s.
The mutant check compiled the testbench again, with the mutated RTL, from
09:12 to 09:24. One C++ file of the compiled testbench held 111,000 lines
in a single function: the process that chose the test by its name and
called it, with every task inlined into it. The simulator splits large
functions, but not one that waits on a clock. Compiled with the
command of the ``signoff`` bench check and four jobs, beside one release
run, the testbench took 552 s.

In 832b7ec the patched testbench starts each test in a process of its
own, which waits until the run's settings are read and runs the test only
if the name matches. Each test then compiles as a separate function, and
the same compile took 84 s. The 12 runs printed the same lines as before, apart
from the source line of the ``$finish``. The testbench of release 1.0 is
held by the lock, so its compile is unchanged.

=============================== ============= =============
Step                            C3 (2dc156a)  C4 (832b7ec)
=============================== ============= =============
function checks, release 1.1    1,674 s       522 s
function checks, release 1.0    913 s         850 s
probe testbench, release 1.0    328 s         277 s
probe testbench, release 1.1    695 s         205 s
early sign-off                  283 s         259 s
whole run                       27 min 55 s   14 min 11 s
=============================== ============= =============

The release 1.0 function checks are now the longest lane, and C4 ended
within the 20 minutes aimed at.

6. Layout Picture
=================

The README's picture hid nothing but the lower metals, so the M8 and M9
mesh covered the floorplan. ``scripts/layout_picture.tcl`` now hides every
routing and cut layer and the fill cells, and writes a drawing that
outlines each macro, named as in the plan's macro table, and each region
of the floorplan DEF, since the regions end before the clock tree is
built.

7. Runs R7 to R10 and F9
========================

R7 was ``make signoff`` in a clean clone of 9ea71b8 beside the checkout, on
a machine that had been replaced since R6. Release 1.0 gave SIGNOFF PASS
with the lock and the recorded figures compared, so the layout and its
figures repeat on the new machine. R7 was stopped during the ECO
sign-off, after the frozen, equivalence, placement and grid checks had
passed, to free the machine for R8.

R8 was ``make signoff`` in a clean clone of 72c347f beside the checkout::

    SIGNOFF PASS umtata_rpi: 31 passed; not applicable: frozen, antenna, levels

Every own check of release 1.0 passed. The ECO layout was rebuilt, and the
sign-off of release 1.1 had passed 24 checks when R8 was stopped to free
the machine for C3, among them frozen, equivalence, slack, corners,
electrical, DRC, LVS, grid, drop, bench (16 items), gate-level simulation,
coverage and mutants. The checks sdc, clocks, constrained, exceptions,
goals, faults and record had not run, nor the own checks of the ECO
database. Its faults check would have failed: the configuration of 72c347f
expected ``PROBE-BENCH FAIL: 12 of 12 runs failed``, and the probe
testbench runs 13 since ``test=ordering`` joined the run list. 2dc156a
corrects the line. F9 was ``signoff run signoff/umtata_rpi_suspend.toml
--only faults`` in a clean clone of 2dc156a::

    PASS  faults       2 of 2 items passed, 1130 s

R9 was ``make signoff`` in a clean clone of dfc85f7. It was stopped after
44 minutes, in the sign-off of release 1.0 with 12 checks passed, when
832b7ec changed the testbench of release 1.1, so that the whole run would
be made on that commit.

R10 was ``make signoff`` in a clean clone of 832b7ec beside the checkout,
with an empty HOME, in 2 h 10 min. The fault runs of section 3 ran beside
its first 20 minutes.
It rebuilt both layouts, the hand-off of each release and the ECO, and
compared the lock and the recorded figures of both configurations::

    SIGNOFF PASS umtata_rpi: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS umtata_rpi_suspend: 31 passed; not applicable: antenna, rebuilt, levels
    PASS  faults       2 of 2 items passed, 123 s
    PASS  record       23 of 23 items passed, 0 s

Every own check of both databases passed: the rule report, the floorplan
check, the reset and scan simulations, the SLVT share, and the LEF,
Liberty and SDC checks of both hand-offs. The record check held the
figures of both releases to those recorded in ``runs/signoff.csv``.

========================= =============== ===============
Figure (R10)              Release 1.0     Release 1.1
========================= =============== ===============
setup slack, SS           +0.062 ns       +0.027 ns
hold slack, FF            +0.016 ns       +0.016 ns
cell area                 8,256.6 um2     8,323.3 um2
power, TT (estimate)      50.0 mW         50.1 mW
retail latency            14 to 14        14 to 14
========================= =============== ===============

The faults check of release 1.1 took 123 s, against 1,130 s in F9, since
each of its probe testbench builds now compiles in about a tenth of the
time.

8. Not Checked
==============

Each retail edge case is reached once in ``test=suspend``. The HALTn
pairs of ``test=ordering`` write HALT3 alone. Messages taken inside an
AXI4-Lite reset are few (10 in ``test=resets``, 4 in ``test=suspend``),
because the gateway takes a message only while CTRL.ENABLE is 1. The
faults of ``tests/faults/`` other than the two probe testbench faults are
applied to the patched copy by hand and are not part of a sign-off
configuration, since they patch that copy and not ``rtl/``.
