.. ----------------------------------------------------------------
.. 2026-12-25-release-2.3-reset.rst
.. Edge-asserted clears, laid out anew
.. ----------------------------------------------------------------

================================================
Run Record: Release 2.3, Edge-Asserted Clears
================================================

1. Fault and Cause
==================

In releases 1.0 to 2.2 each reset enters its domain through
``reset_sync``, whose two stages clear without a clock, so ``core_rst_n``
and ``axi_rst_n`` fall at any point of the period. Both were also the
synchronous clear of every register of their domain, in
``always @(posedge clk)`` blocks, so the fall reached the D inputs of the
register bits through a buffer tree with a different delay to each bit.
A fall close to an edge cleared some bits of CTRL, HALTn or SUSPEND on
that edge and the rest on the next, or left a bit metastable, while the
core read the three registers in every cycle. The same held for the core:
a counter or STATUS read whose address handshake met the fall could
return a mix of the old value and 0, and the engine's state, which drives
the SRAM enables, could split on the first edge. The timer does not see
it, since the reset constraints bound only the wire from the reset ports
to the synchronizers, and a zero-delay simulation does not show it.

The timed sweep of section 4 showed it on release 2.2's routed layout. At
the slow corner, falls 425 to 405 ps before a ``clk_axi`` edge gave setup
and hold violations on ``suspend[0]`` and ``suspend[1]``, 355 to 335 ps on
``ctrl[0]``, 340 to 320 ps on ``suspend[8]`` and 305 to 230 ps on the
channel registers, and near the message's edge the engine copied split
values of SUSPEND (0x003, 0x00X, 0xX03). The clear reaches ``suspend[8]``
about 80 ps before ``suspend[1:0]`` on this layout, so the split that the
engine can take is 0x003, which acts as 0; the 0x102 of the failing case
that was worked on paper does not occur here, and the sweep fails on the
violations and unknowns.

2. Change
=========

The RTL patch (``eco/reset/rtl.patch``, over release 2.2's copy) adds
``reset_edge_sync``, two plain flops, after ``u_core_reset`` and
``u_axi_reset`` (Umtata-RPI Block Plan, section 18). Its outputs,
``core_clear_n`` and ``axi_clear_n``, drive every synchronous clear, the
clock gate enables in reset and the counter read mask. The asynchronous
outputs only mask ``gw_ready``, ``tr_valid``, ``md_valid`` and the
AXI4-Lite handshake outputs. Inside, the gateway handshake, the queues'
credit return and the stall event take the registers before their masks.
The synthesis of the patched RTL has 46,901 cells, 11,627 of them
registers, against 47,292 for release 2.2's patched RTL.

3. Layout Runs E1 and E2
========================

Release 2.3 was synthesized at the grade's periods and laid out with
release 2.1's settings, spare base included, in ``build/1ghz_reset/``.
Every stage ran in seconds to about a minute on CPUs 8 to 14 with 6
threads.

Run E1 reached the final stage with +46 ps of setup and +7 ps of hold by
the flow's estimate. Its sign-off run without the testbench checks passed
all 21 checks run, with +55.9 ps of setup at SS and +9.5 ps of hold at FF,
16.8 ps of ``clk_core`` port skew at SS and a drop of 1.80% on VDD. The
layout showed the two stages of ``u_core_edge_reset`` 180 um apart: the
first at (186.0, 8.6) um beside ``u_core_reset``, the second at (114.9,
119.6) um toward its loads, with ``rebuffer3442``, ``_081011_`` and
``rebuffer4356`` and two clock leaves between them (review finding L5).

Global placement now moves the first stage of each pair listed in
``synchronizer_pairs`` beside its second before legalization. In run E2
the core pair stands 0.5 um apart on one clock leaf, with only the
inverter of the first stage's QN between them, and the AXI4-Lite pair 2.6
um apart, with one hold buffer. Releases 1.0 and 2.1, which list no pair,
were laid out again from global placement and gave their final DEFs byte
for byte.

========================== ============== ==============
Figure                     E1             E2
========================== ============== ==============
setup at SS, flow          +46 ps         +39 ps
hold at FF, flow           +7 ps          +12 ps
setup at SS, sign-off      +55.9 ps       +42.9 ps
hold at FF, sign-off       +9.5 ps        +8.0 ps
``clk_core`` port skew, SS 16.8 ps        28.8 ps
core synchronizer stages   180 um apart   0.5 um apart
placed standard cells      --             55,372 (59,212 with taps)
========================== ============== ==============

The sign-off run of E2 (``signoff run
signoff/umtata_rpi_1ghz_reset.toml``, before the testbench's last checks)
passed 31 checks and failed only ``record``, since ``runs/signoff.csv`` had
no row for the configuration. Its mutant check caught 29 of 30 and 18 of
20 mutants; the reset value of ``rresp``, a survivor of every release
before, is now caught by the AXI4-Lite reads around resets, and the
survivors are the SRAM ``ce`` stuck at 1 and ``add_same_bank`` stuck at 1,
which the probe testbench faults of the configuration catch, and
``step[1]`` stuck at 0, equivalent in every reachable state (Run Record:
Closure of the Clock Trunk Rule).

4. Timed Reset Sweep
====================

``make rst-timing-sim`` writes an SDF of the routed layout at SS and FF,
drops the timing checks of the synchronizers' first stages, and runs the
routed netlist with the testbench of ``eco/reset/timing_bench.patch``:
CTRL = 0x001 and SUSPEND = 0x103 over an order of provider 2 at the head of
symbol 5, side 1, level 7 and one of provider 3 behind it, then a retail
order, and in a second pass an add of provider 2, on the edge E while
``rst_axi_n`` falls from 7.5 ns before to 0.5 ns after E in 5 ps steps.
Each offset must give FILL 100 of provider 2 (or an OK acknowledgment), no
unknown and no violation, and the engine's copy of SUSPEND must be 0x103 or
0. Both values must appear, which shows that the window reaches the clear.
The first window, 1.5 ns before to 0.5 ns after E, never reached release
2.3's clear on the third ``clk_axi`` edge after the fall (review finding
L2), and now fails on the missing value.

=============== ===== ====== ===== ========= =======
Layout, corner  0x103 0      not   failing   time
                             taken offsets
=============== ===== ====== ===== ========= =======
2.2, SS         164   381    1,034 250 FAIL  72 s
2.2, FF         121   392    1,079 86 FAIL   71 s
2.3, SS (E2)    901   400    300   0 PASS    70 s
2.3, FF (E2)    897   400    304   0 PASS    71 s
=============== ===== ====== ===== ========= =======

The counts are per case, of 1,601 offsets each. On release 2.3 the engine
takes 0x103 for falls from 4.0 ns before E on, 0 for falls 6.0 to 4.0 ns
before E, and earlier falls clear ENABLE before E, so the word is not
taken. A copy of the testbench that writes SUSPEND = 0x102 reported FILL of
provider 3 and HALTED for the add at every offset, which shows that the
outcome checks work.

5. Testbench and Review
=======================

The testbench patch holds every reset check to the new edges and adds the
run ``reset_edges`` (with ``minreset``, 16,836 cycles). The three fault
patches fail it (``make rst-bench-faults``): ``core_clear_async`` with
``gw_ready`` high on the fourth edge after a core reset rises,
``regfile_clear_async`` with the last message taken on the second edge
after an AXI4-Lite reset falls, and ``counter_mask_async`` with a counter
read 0 where 4 was due. Seeds 1 to 100 of the reset runs passed.

The change was reviewed against the requirements, the plan and the
specification (Umtata-RPI Design Review, section 7). Findings L1 to L6
changed the specification (CLEAR and CTRL writes whose handshake the mask
hides, the ninth edge after an AXI4-Lite reset, two slots' tags), the test
window, the placement of the synchronizer pairs and the plan's wording.

6. Sign-off Run E3
==================

Run E3 was ``signoff run signoff/umtata_rpi_1ghz_reset.toml --record -j 7``
on the layout of E2, with the testbench of the last checks, beside CI run
C9. It gave SIGNOFF PASS with 31 checks passed (antenna and levels not
applicable) and wrote release 2.3's 21 figures to ``runs/signoff.csv``,
which holds the rows of releases 1.0 to 2.2 as they stood.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 250 s
   PASS  mutants      2 of 2 items passed, 1232 s
   PASS  faults       2 of 2 items passed, 109 s
   figures: ... synth_cells=46891 power_mw=54.07 period_ns=1
            setup_slack_ns=0.042884 hold_slack_ns=0.007976 ...
   SIGNOFF PASS umtata_rpi_1ghz_reset: 31 passed; not applicable:
   antenna, levels, record

The worst setup path at SS runs from ``u_engine.d_quantity[0]`` to
``u_engine.lw_aggregate[193]``, and the worst hold at FF from ``gw_data[46]``
to ``u_ingress.word_q[46]``. The drop is 1.80% on VDD and 1.64% on VSS,
power 54.07 mW at TT (estimates), coverage 100% of lines and 99.7% of
branches, and the mutants 29 of 30 and 18 of 20. The own checks (``make
rst-checks``, 15 checks) passed on the same layout; the mean insertion at
the port registers is within 7.7 ps of release 1.0's at SS.

7. Release Run R15
==================

Run R15 was ``make signoff SIGNOFF_JOBS=10`` in a clean clone of 60f193c
beside the checkout, with an empty HOME and nothing else running, in
5,680 s (1 h 35 min). Release 2.2's fix in metal is no longer part of the
target, and each layout stage ran in seconds to about a minute.

.. code-block:: text

   SIGNOFF PASS umtata_rpi: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS umtata_rpi_suspend: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS umtata_rpi_1ghz: 32 passed; not applicable: antenna, levels
   eco-checks: PASS, 8 checks on build/eco/pnr
   SIGNOFF PASS umtata_rpi_1ghz_spare: 32 passed; not applicable: antenna, levels
   grade-checks: PASS, 9 checks on build/1ghz/pnr
   SIGNOFF PASS umtata_rpi_1ghz_reset: 32 passed; not applicable: antenna, levels
   spare-checks: PASS, 13 checks on build/1ghz_spare/pnr
   rst-checks: PASS, 15 checks on build/1ghz_reset/pnr

The record checks of the five configurations passed against the rows as
committed, and release 1.0's own checks passed beside its sign-off. The
final DEFs of releases 1.0, 1.1, 2.0, 2.1 and 2.3 were byte for byte those
of the checkout, so release 2.3's figures are those of E3. The timed sweep
of R15 gave the counts of section 4 again (0x103 at 901 and 897 offsets,
0 at 400, at SS and FF). Release 2.3 is declared at 60f193c.

CI run C10 of the declaration commit f1e1213, in a clean clone with an
empty HOME on an otherwise idle machine, passed its 29 steps in 447 s.

8. What Failed or Went Unchecked
================================

- The sweep catches release 2.2 through timing violations and unknowns;
  on this layout a split never changes a fill, since the reachable split
  of SUSPEND acts as 0.
- The late case, in which a synchronizer's first stage resolves one edge
  later, does not occur in the zero-delay testbench, so a counter read on
  the third edge after a core reset falls always returns 0 there, and the
  count is accepted but never seen.
- Only the AXI4-Lite reset is swept with delays. The core reset's single
  clear edge rests on the RTL and on the zero-delay testbench.
- Hold at FF came out at +8.0 ps in E2, 2 ps below release 2.2's.
- The port skew fix of finding W7 was not applied; E2's ``clk_core`` port
  skew at SS is 28.8 ps against the limit of 50 ps.
