.. ----------------------------------------------------------------
.. 2026-12-24-release-2.1-spares.rst
.. Spare-cell base of the 1 GHz grade, laid out anew
.. ----------------------------------------------------------------

=============================================
Run Record: Release 2.1, Spare-Cell Base
=============================================

1. Start
========

Release 2.1 is release 2.0 with spare cells in its base layers, laid out
anew from the grade's synthesized netlist with the grade's flow and the
settings of ``flow/umtata_rpi_1ghz_spare/`` (Umtata-RPI Block Plan,
section 16). Its layout runs pinned to CPUs 8 to 14 with 6 threads, in
``build/1ghz_spare``, and shares the grade's synthesis. Up to global
placement it is the grade's layout: the floorplan, the scan swap, the
global placement and the scan stitching give the same database, so the
chains are release 2.0's.

The spare stage (``flow/lib/spares.tcl``) then read 50,455 placed cells
and 16,590 open-row samples (every fourth row, each micron) and placed the
clusters below.

=============== ======== ====================================================
Step            Clusters Where
=============== ======== ====================================================
grid            54       triangular grid of 13.5 um reach over the core
fill            11       channel ends, core corners and macro sides
density         7        west 4, band 1, east 1, north 1
total           72       1,224 cells, 2.43% of the cells placed then
=============== ======== ====================================================

Each cluster has 15 LVT cells and its two tie cells. Each of the six
clusters in the north region has one ``clk_core`` and one ``clk_axi``
flop. They reach every ``clk_axi`` register, the two reset synchronizer
flops of ``clk_axi`` at (188, 107) included, so no other cluster needed a
``clk_axi`` flop. On the final layout the base is 2.19% of the 55,805
placed standard cells.

2. Runs Q1 to Q4
================

Each run changed what the one before showed. Slacks are the flow's own, at
SS for setup and FF for hold, in ns.

=== ====================================================== ====== ====== ====== ================
Run Change                                                 Placed Global Final  Spare flops
=== ====================================================== ====== ====== ====== ================
Q1  spares after global placement, release 2.0's flow      +0.001 --     +0.044 RVT after repair
Q2  held placement around the trunk-load move (W6)         +0.001 --     +0.044 RVT after repair
Q3  spare flops kept out of repair once their leaves stand +0.001 +0.059 +0.071 LVT
Q4  clk_axi chain 20 ps past the figure, trimmed           +0.001 +0.032 +0.051 LVT
=== ====================================================== ====== ====== ====== ================

The placed timing of Q1 equals release 2.0's at placement (+1 ps, the same
worst path from ``u_axi_regs.rresp[1]`` to ``scan_out[7]``), so the spares
cost the logic nothing there. The spare report of Q2 failed its flavour
check::

    FAIL  spare_flavour    144 spares not on LVT cells: spare_000_flop_0 (SDFHx1_ASAP7_75t_R), ...
    spare_report: FAIL, spare_flavour

The spare flops were created on ``SDFHx1_ASAP7_75t_L`` and left free for
the tree builder, as a fixed flop stops it. They have no timing path (D
tied low, QN open), and the repair after the tree took every one to its
RVT twin. A fix in metal could not take them back to LVT. In Q3 the clock
tree stage marks every spare cell that is not yet kept as it stands, right
after the tree builder has placed the leaves. The flops then keep their
LVT twin, and the report passes.

Q3's own checks then failed on the clock insertion at the port registers
against release 1.0's (review finding G1)::

    slow     clk_axi        376.7    364.3    -12.4  86/87  FAIL
    compare_insertion: FAIL, clk_axi at slow moved -12.4 ps

The ``clk_axi`` chain is built until the placement estimate of its
insertion passes release 1.0's figure, and the final stage can only take
it back by LVT twins. In release 2.0 the estimate read 22.8 ps past the
figure, and the routed tree was trimmed to it. In Q3 the chain stopped at
377.5 ps by the estimate, 0.8 ps past, and the routed tree read 13.4 ps
less. Q4 builds release 2.1's chain until the estimate is 20 ps past the
figure (``clock_axi_margin_ps`` in its own settings, so release 2.0's chain
is built as before). The chain took one more buffer (400.7 ps by the
estimate), the routed tree read 382.5 ps, and the final stage put one
chain buffer on its LVT twin, to 376.8 ps.

Q3's final slack is +71 ps at SS against +41 ps for release 2.0's flow. The
worst paths moved from the engine's aggregate updates to the indicator
queue's ``md_ready`` inputs and back (``u_engine.lw_aggregate[192]`` at +71
ps). Q4's is +51 ps, on ``gw_valid`` to the ingress register and on the
aggregate updates. In Q3 and Q4 global routing ended with no gcell edge
over capacity, and the detailed route had no marker.

The mean insertion at the port registers of Q4, against release 1.0's,
from ``make spare-insertion``, is given below.

======== ========= =========== =========== =========== ========
Corner   Clock     Release 1.0 Release 2.0 Release 2.1 Change
======== ========= =========== =========== =========== ========
SS       clk_core  386.0 ps    391.3 ps    379.9 ps    -6.1 ps
SS       clk_axi   376.7 ps    375.8 ps    377.0 ps    +0.3 ps
TT       clk_core  270.8 ps    276.2 ps    269.6 ps    -1.2 ps
TT       clk_axi   267.3 ps    272.4 ps    269.0 ps    +1.7 ps
FF       clk_core  205.0 ps    210.5 ps    206.4 ps    +1.4 ps
FF       clk_axi   203.4 ps    211.1 ps    205.6 ps    +2.2 ps
======== ========= =========== =========== =========== ========

The ``clk_core`` trunk took the LVT twin on its root and on level 0, one
level more than release 2.0's. By the placement estimate (target 392.1 ps)
the root brought it to 400.2 ps and level 0 to 387.4 ps, nearer the
target, while level 1 would have given 376.4 ps and was taken back. In
release 2.0 level 0 gave 386.1 ps, farther than 397.4 ps after the root
alone, so it stayed on RVT. Routed, ``clk_core`` reads
6.1 ps under release 1.0's at SS, within the 10 ps of finding G1, with the
138 spare flops on ``clk_core`` among its sinks.

3. Spare Base and Reach
=======================

The spare report (``make spare-report``, handed off as
``views/umtata_rpi_1ghz_spare/umtata_rpi.spares.rpt``) reads Q4's final
DEF. Its inventory gives 72 clusters and 1,224 cells, 2.19% of the 55,805
placed standard cells. Every spare is on its LVT twin, every spare flop
hangs on the ungated tree of its clock, and every functional register is
traced to its clock (11,392 on ``clk_core``, 229 on ``clk_axi``).

The table gives the reach, the largest distance from a functional cell to
the nearest spare of each kind, in um, between instance centres. For the
flops it is taken from the functional registers of the same clock.

============== ====== ====== ====== ====== ========
Kind           West   East   North  Band   Channels
============== ====== ====== ====== ====== ========
flop clk_core  12.87  12.19  11.12  12.97  11.88
flop clk_axi   --     --     9.35   --     6.67
inv            13.87  12.52  9.74   13.52  13.60
buf            14.08  12.65  9.72   13.48  13.51
nand2          13.50  12.27  10.93  13.19  14.30
nor2           13.45  12.35  10.88  13.29  14.06
and2           13.51  12.61  10.62  13.48  14.17
or2            13.50  12.66  10.57  13.57  13.92
aoi22          13.51  12.57  11.41  13.59  14.51
oai22          13.51  12.48  11.36  13.48  14.27
xor2           13.66  12.61  10.17  13.53  13.99
xnor2          13.62  12.49  10.11  13.56  13.74
============== ====== ====== ====== ====== ========

Every figure is within 15 um. The smallest margins lie at the north end of
the channel between L6 and L7, where the clock buffer of L7's SRAM stands
14.5 um from the nearest AOI22, and at the west core edge (14.1 um to a
buffer). The only ``clk_axi`` registers outside the north region are the
two reset synchronizer flops at (188, 107), 6.7 um from a north cluster.

The report was seen to fail twice. On Q1's layout it failed the flavour
check (section 2). ``make spare-report-probe`` removes the 26 clusters of
the west region from a copy of the final DEF, and the report then fails on
the west region alone::

    FAIL  west      flop clk_core    7345     63.78  u_pool.prev_group\[12\].links\[57\]$_DFFE_PP_ ...
    spare_report: FAIL, 11 of 57 reach figures above 15.0 um in west

The floorplan check, the scan shift simulation and the cell breakdown name
the spares on lines of their own::

    PASS  spare_cells   1224 in 72 clusters (144 flop, 144 inv, 72 buf, ...), 144 flops tied low
    scan-sim spare flops 144 on tie-low nets and on no chain

``make spare-fault-checks`` moves the D pin of ``spare_000_flop_0`` onto
the D net of the nearest functional flop in a copy of the final DEF and
netlist, and each of the three checks fails on it::

    check_floorplan fails as expected, exit 1: FAIL  spare_cells  spare_000_flop_0 D not on a tie-low net
    scan_sim fails as expected, exit 2: scan-sim error: spare flop spare_000_flop_0 has D on _027991_, not a tie-low net
    cell_breakdown fails as expected, exit 1: cell_breakdown: FAIL, 1 spare flops with pins on no tie-low net, for example spare_000_flop_0 (D)

4. Trunk-Load Move (W6)
=======================

In every layout of the grade and its base, the detailed route finds one
trunk net with wire below M6 and moves its loads 80 sites away from the
driver. In release 2.1 it was ``clknet_3_1__f_clk_core_trunk_3_5`` with
three leaf buffers::

    detail route: 1 trunk nets with wire below the trunk layers
    detail route: clknet_3_1__f_clk_core_trunk_3_5 load clkbuf_leaf_16_clk_core_trunk_3_5 moved by -4.320 um
    detail route: 3 loads legalized, 54758 other cells held in place
    detail route: 0 trunk nets with wire below the trunk layers after the moves

The stage called the legalizer on the whole placement and routed again
only the nets of the moved cells, and nothing showed that no other cell had
moved. It now locks every other placed cell around the legalizer, and fails
if any cell but the moved loads stands elsewhere afterwards. Run W6 was the
stage on Q2's global route with one held neighbour shifted by one site
after the legalizer, a copy of the stage made for the run::

    Error: detail_route_fault.tcl, 179 detail route: 1 cells besides the moved loads changed place, first _047678_

With the lock in place, release 2.0's and release 1.0's final DEFs came out
byte for byte those of release 2.0's sign-off, so the legalizer had moved
no other cell there.

The net that routed low in release 2.0 had its driver and its load 1.6 um
and 1.9 um apart, which is three of the router's 0.57 um routing cells, not
one. At the start of global routing, the pairs of release 2.0 that did
share a routing cell (the ``clk_axi`` chain, an SRAM delay stage and one
pair of the tree builder's own buffers) all routed on M6 and M7. Keeping
trunk pairs out of one routing cell would therefore not have kept that net
off lower metal, no other placement rule for the tree builder was found
that would, and the move stays as the guarded fallback.

5. Margin for a Fix
===================

A fix in metal can spend only the setup slack of the paths that it
changes, since it can add no stage. ``make spare-margin`` gives the worst
setup slack at SS of the registers (at D), the SRAM inputs and the output
ports of each unit and region, on Q4's final database with the flow's
extracted wires and the sign-off timer's reading of tied inputs. The
figures are the flow's, and the sign-off figure of the whole block is in
section 6.

================ ========== ========= ==========================================
Unit             Region     Slack     Worst endpoint
================ ========== ========= ==========================================
fill decision    band       +82.3 ps  ``u_engine.d_quantity[0]``
u_engine         band       +51.8 ps  ``u_engine.lw_aggregate[197]``
u_engine         elsewhere  +264.6 ps ``u_engine.m_seq_number[6]`` (east)
u_ingress        west       +46.4 ps  ``u_ingress.word_q[85]`` (from ``gw_valid``)
u_pool           west       +72.9 ps  ``u_pool.above_first[0]``
u_pool           band       +111.9 ps ``u_pool.above_first[1]``
u_pool           channels   +75.9 ps  ``u_pool.resting_q[9]``
SRAM inputs      --         +75.4 ps  ``u_pool.u_bank0.u_macro/addr_in[1]``
u_tr_queue       east       +93.3 ps  ``u_tr_queue.credits_q[3]``
u_md_queue       east       +65.9 ps  ``u_md_queue.fill[2]``
u_axi_regs       north      +66.4 ps  ``u_axi_regs.counter[5].count[20]``
unnamed          all        +78.7 ps  registers whose names synthesis dropped
``tr_`` outputs  east       +172.0 ps ``tr_valid``
``md_`` outputs  east       +123.6 ps ``md_valid``
``axi_`` outputs north      +520.2 ps ``axi_bvalid``
================ ========== ========= ==========================================

The fill decision registers (``u_engine.d_*``) end the path from the pool
SRAM's read data through the provider and minimum compares. A fix there,
such as another compare term from the band's spare gates, has +82 ps for
its gates and their detour wiring, and a fix on the paths that start at
those registers and end in the level aggregates has +52 ps. Release 1.1's
8-bit provider compare cost the decision 75 ps on that path, so a change
of that size would not fit on the aggregate update and only just on the
decision. The latency leaves no stage for a new register on either path.
The delay of a given spare and its wiring was not measured here; a fix
must be timed on its own layout before it is made.

6. Sign-off Run Q4
==================

Run Q5 was ``signoff run signoff/umtata_rpi_1ghz_spare.toml --record -j
10`` on Q4's layout and hand-off, with the views of Q4 committed. It took
33 minutes, with the own checks of release 2.1 beside it, and ended::

    PASS  frozen       3 of 3 items passed, 415 s
    PASS  equiv        6 of 6 items passed, 814 s
    PASS  rtl          6 of 6 items passed, 1046 s
    PASS  ir           2 of 2 items passed, 1772 s
    PASS  faults       2 of 2 items passed, 198 s
    SIGNOFF PASS umtata_rpi_1ghz_spare: 31 passed; not applicable: antenna, levels, record

It recorded release 2.1 alone, and the rows of releases 1.0, 1.1 and 2.0
were not recorded again. Its figures beside those of release 2.0's record
run K7 are below.

========================= ============= =============
Figure                    Release 2.0   Release 2.1
========================= ============= =============
setup slack, SS           +46 ps        +50 ps
hold slack, FF            +10 ps        +11 ps
port skew, SS, clk_core   21.8 ps       36.6 ps
clock slew, TT            26.2 ps       26.9 ps
placed cells              54,662        55,805
cell area                 8,385 um2     8,523 um2
wire length               393,977 um    395,097 um
power, TT workload        53.9 mW       54.1 mW
static drop VDD / VSS     1.80 / 1.64%  1.80 / 1.64%
DRC stock markers         41,335        41,196
========================= ============= =============

The final netlist with its 1,224 spares was proved against the grade's
synthesized netlist (``equiv``) and the patched RTL (``rtl``). The spare
flops have no output and a constant D, so the proof has no register of
theirs to match. Coverage was 100% of lines and 99.7% of branches, and the
mutant check caught 28 of 30 and 18 of 20, with release 1.0's four
survivors (SRAM ``ce`` stuck at 1, the reset value of ``rresp``,
``step[1]`` stuck at 0 and ``add_same_bank`` stuck at 1). Both probe
testbench faults were caught. DRC ran on 60 of the 299 windows (seed 0)
with no marker outside the rules that stock blocks break (41,196 markers in
15 such rules), and LVS found no fault. The drop was 1.80% on VDD at L6's
SRAM and 1.64% on VSS at L2's.

The own checks of release 2.1 (``make spare-checks``) ran on the same
layout beside Q5 and all passed: probe testbench (13 runs), reset
simulation (RTL, synthesized and final netlists), scan shift simulation (8
chains of 1,451 to 1,452 flops), SLVT share (0%), floorplan check with
spares, cell breakdown with spares, hand-off checks (rule report, abstract
read-back, timing models within 6 ps, constraints), abstract against
release 1.0's (equal, no implant layer), insertion at SS, TT and FF
against release 1.0's (section 2), the spare report and its probe, the
checks seen failing on a spare flop with a functional D, and the unit
margin.

7. CI Run C6
============

CI places release 2.1 in the grade's lane: after the grade's synthesis,
the grade's placement, equivalence and early check run beside release
2.1's placement, its floorplan check with spares and its early sign-off.
Run C6 was ``bash .ci/run`` in a clean clone of 7425fc4 with an empty HOME,
beside the release run R12, and passed all 22 steps in 1,103 s.

=================== ======= ===================== =======
Step                Seconds Step                  Seconds
=================== ======= ===================== =======
grade-synthesis     14      spare-placement       121
grade-placement     104     spare-floorplan       51
grade-equivalence   55      spare-early           463
grade-early         468     grade-bench (beside)  270
=================== ======= ===================== =======

The grade's lane took 649 s and release 1.0's function lane 1,102 s, so
release 2.1's steps add nothing to the time of CI. C6 did not run on an
idle machine.

8. Release Run R12
==================

R12 was ``make signoff SIGNOFF_JOBS=10`` in a clean clone of 7425fc4
beside the checkout, with an empty HOME, in 3 h 10 min, with CI run C6 beside
it in its first 18 minutes. It built release 1.0's layout on CPUs 0 to 7,
and the grade's and then release 2.1's on CPUs 8 to 14, the ECO and the
hand-offs, and ran the four sign-off runs one at a time, each
configuration's own checks beside the next one's run::

    SIGNOFF PASS umtata_rpi: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS umtata_rpi_suspend: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS umtata_rpi_1ghz: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS umtata_rpi_1ghz_spare: 32 passed; not applicable: antenna, levels
    spare-checks: PASS, 13 checks on build/1ghz_spare/pnr

The record checks of releases 1.0, 1.1 and 2.0 passed against their rows
as they stood, and release 2.1's against the row of Q5. The final DEFs of
releases 1.0 and 2.0 were byte for byte those of their sign-off runs, and
release 2.1's that of Q4.

9. What Failed or Went Unchecked
================================

- No run of CI on an idle machine was made for the final commits.
- The cover of review finding H1 is the frozen check of the first
  metal-only fix; no fix has been made on the base.
- No fix was timed on the base. The margins of section 5 are the flow's,
  and reach is measured between instance centres, not along routes.
- The fault copy of the three checks moves only the connection of the
  spare flop's D pin and not its wiring, which those checks do not read.
  The checks find spares by their name prefix and take any net driven by a
  TIELO cell as a tie-low net.
- DRC is sampled, LVS extracts no device and takes the SRAMs as black
  boxes, and power, drop and the paths through the SRAMs rest on the
  typical-only SRAM view and are estimates.
- The port skew of ``clk_core`` at SS rose from 21.8 to 36.6 ps (limit 50
  ps). Its earliest port register is ``u_ingress.word_q[25]`` at 349.6 ps
  against a mean of 386.1 ps; the cause was not traced further.
- Q1's and Q2's cell area and global-route overflow were not kept.
