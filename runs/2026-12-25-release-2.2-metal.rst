.. ----------------------------------------------------------------
.. 2026-12-25-release-2.2-metal.rst
.. Metal-only fix on release 2.1's spare base
.. ----------------------------------------------------------------

==============================================
Run Record: Release 2.2, Metal-Only Fix
==============================================

1. Change and Patch
===================

Release 2.2 makes three register-level changes on release 2.1's routed
layout by changing metal alone (Umtata-RPI Block Plan, section 17): the
ENABLE gating of STALL_COUNT, STATUS bit 16 FULL_SEEN and ID revision 3,
as the Interface Specification gives them in sections 7.1 to 7.3. The RTL
change is ``eco/metal/rtl.patch`` over release 1.1's patched copy. It adds
three registers to the AXI block, all on ``clk_core``: ``stall_enable``
(CTRL.ENABLE sampled with ``gw_ready``'s register), ``full_strobe`` (the
POOL_FULL add event beside the event strobes) and ``full_seen``. The
synthesis of the patched RTL has 47,292 cells against release 2.1's
47,105 and serves the proofs only.

The patch script (``flow/lib/metal_patch.tcl``) ran on release 2.1's final
database, which make rebuilt first from committed files, byte for byte
equal to the database of release run R12. The table gives every spare that
it used, in the order taken, with its distance from the anchor (the pin or
register that it joins), centre to centre.

================== ====== ======= ========= ====================================
Instance           Kind   Cluster Anchor um Role
================== ====== ======= ========= ====================================
spare_051_flop_0   flop   051     9.34      ``u_axi_regs.stall_enable``
spare_051_inv_1    inv    051     6.64      CTRL.ENABLE from its QN
spare_051_buf_0    buf    051     1.86      hold pad
spare_051_inv_0    inv    051     1.35      hold pad
spare_052_inv_0    inv    052     16.31     hold pad
spare_052_inv_1    inv    052     16.58     ``stall_enable`` from its QN
spare_051_and2_0   and2   051     8.51      stall strobe gate
spare_031_or2_0    or2    031     12.55     m_status[2] or not m_add
spare_031_nand2_0  nand2  031     10.99     m_status[1] or m_status[0]
spare_031_nor2_0   nor2   031     11.26     m_add and m_status == POOL_FULL
spare_052_and2_0   and2   052     7.21      with ack_valid, to ``full_strobe``
spare_052_flop_0   flop   052     5.99      ``u_axi_regs.full_strobe``
spare_062_flop_0   flop   062     13.39     ``u_axi_regs.full_seen``
spare_051_oai22_0  oai22  051     5.54      ``full_seen`` hold term
spare_062_and2_0   and2   062     0.94      core reset on ``full_seen``
spare_062_inv_0    inv    062     0.97      ``full_seen`` from its QN
spare_057_and2_0   and2   057     2.29      STATUS select and ``full_seen``
spare_057_or2_0    or2    057     2.56      into bit 16's read data
spare_065_and2_0   and2   065     14.92     ID select and read load enable
spare_062_or2_0    or2    062     8.09      into bit 0's D input
================== ====== ======= ========= ====================================

The 20 spares are 3 flops, 14 logic gates and 3 hold pads, all in the
north region but the three gates of cluster 031 in the band, beside the
engine's m_status and m_add registers. The three flops joined scan chain 7
(``stall_enable`` ahead of ``fill_step[11]``, ``full_seen`` ahead of
``counter[7].count[1]``) and chain 6 (``full_strobe`` ahead of
``m_reference[14]``), 2.2 to 7.3 um from the flop they precede, so the
chains went from 1,451 to 1,452 flops to 1,452 to 1,453. Every tap was
checked against the list of 3,078 nets of release 2.1 with a wire or via on
V5 or above, and none is on it. 31 nets of release 2.1 changed pins and 20
nets are new. The stall event keeps its net and wiring from the ingress,
since the gate stands on the strobe's D input after the gate that forms the
event.

2. Routing Runs N1 to N3
========================

Each changed net lost its wire and was routed again whole, on M2 to M5, in
a scratch session in which the other 55,540 routed nets were special, with
1,059,538 special boxes. The spliced layout was then checked with the
flow's checker.

=== =================================================== ========= ============
Run Change                                              Route     Spliced DRC
=== =================================================== ========= ============
N1  OpenROAD's detailed router on the held DEF          9 min     30 faults
N2  the flow's router on the held DEF, round 1          13 s      2 faults
N3  round 2, the two places of N2 kept clear on M2      11 s      0
=== =================================================== ========= ============

N1's router reported no violation, and the spliced layout broke end-of-line
and corner spacing in 30 places, each between a wire of the fix and a held
wire (16 corner spacing, 13 end-of-line, 1 spacing). That router does not
hold those rules against special wiring. A run of it with a double spacing
rule on the fix's nets was stopped after four iterations at 522 violations
of the wider rule, each iteration taking over a minute. N2 used the flow's
router on the same DEF and left 2 faults on M2, both between
``_015185_`` (the STATUS decode) and ``_015566_``. N3 kept those two
boxes, grown by 36 nm, clear as obstructions on M2, and its splice had no
fault. The route stage keeps the rounds, up to three, and fails if a
fault is left.

The wiring of the 51 routed nets is given per layer below, from
``scripts/net_wires.py`` on the final DEFs of releases 2.1 and 2.2. Before
is the wiring of the 31 changed nets in release 2.1; after adds the 20 new
nets.

===== ============ ============ =========== ==========
Layer Before (um)  After (um)   Vias before Vias after
===== ============ ============ =========== ==========
M2    63.1         113.3        276 (V1)    296 (V1)
M3    83.6         176.6        266 (V2)    371 (V2)
M4    67.8         297.4        76 (V3)     186 (V3)
M5    27.3         98.1         23 (V4)     78 (V4)
M6-M9 0            0            0           0
===== ============ ============ =========== ==========

The changed nets grew from 241.9 to 378.6 um, and the new nets are 306.8
um. The longest is the new POOL_FULL decode net (``metal_full_add``,
116.1 um), from cluster 031 in the band to cluster 052 beside the reject
strobe. The largest change to an existing net is the core reset leaf
``net3247``, from 12.6 to 27.9 um.

3. Timing
=========

The first patch padded nothing on the CTRL.ENABLE path into
``stall_enable``, a ``clk_axi`` register read by a ``clk_core`` flop on the
same edge, and its hold at FF missed by 17 ps on the flow's extraction. A
spare buffer and an inverter pair were added, and the flow then read +51
ps of setup at SS and +13 ps of hold at FF on the whole block. The table
gives the flow's slack (worst of the slow and fast corners, extracted
wires, functional constraints) at the fix's endpoints, beside release 2.1's at
the same pins (``make metal-paths``).

=================================== ========= ========= ========= =========
Endpoint                            2.1 setup 2.1 hold  2.2 setup 2.2 hold
=================================== ========= ========= ========= =========
``event_strobe[6]`` D               +166.9    +56.7     +144.1    +59.7
``rdata[16]`` D                     +277.6    +47.2     +242.4    +53.9
``rdata[0]`` D                      +321.9    +34.7     +280.8    +52.5
``stall_enable`` D                  tied      tied      +653.4    +17.1
``full_strobe`` D                   tied      tied      +475.6    +97.1
``full_seen`` D                     tied      tied      +411.2    +50.3
used flops' SI, worst               tied      tied      +825.3    +18.2
next flops' SI, worst               +828.9    +22.0     +825.9    +24.2
=================================== ========= ========= ========= =========

The fix takes at most 41 ps from a path that had at least +167 ps, and
every changed path keeps at least +144 ps, against the block's worst setup
path, which stays the gateway input to ``u_ingress.word_q[85]``. The margin per unit of
release 2.1's run record (section 5) was not drawn on, since no changed
path is on the fill decision path or in the engine's aggregate logic.

4. Mask Comparison
==================

``make metal-mask-compare`` XORed every layer of release 2.1's and release
2.2's GDS in KLayout (44 layers, 108 s). Every base layer and every layer
from V5 to M9 is unchanged, as are the black-box placements of the ten
SRAMs. The layers that changed are below.

=========== ====== ========= =======
Layer       GDS    XOR um2   Shapes
=========== ====== ========= =======
M2          20/0   1.857     273
V1          21/0   0.058     178
V2          25/0   0.150     463
M3          30/0   3.716     298
V3          35/0   0.104     240
M4          40/0   7.864     153
V4          45/0   0.058     101
M5          50/0   3.063     48
=========== ====== ========= =======

M1, whose shapes in this GDS are the cells' own, did not change. ``make
metal-mask-probe`` moves one V5 cut by one M5 pitch in a copy of release
2.2's GDS, and the comparison then fails on V5 (55/0).

5. Spare Report
===============

The spare report of release 2.2 lists the 20 spares used and the 1,204
left. With the AND2 of five north clusters used, the reach of the AND2
left from the north region's cells is 33.5 um, and the north ``clk_core``
spare flops left reach its registers within 19.2 um. Four north
``clk_core`` registers are now beyond 15 um of a spare flop left on their
clock (``fill_step[14]`` at 19.2 um, ``stall_enable`` at 18.6 um,
``fill_step[11]`` at 15.7 um and ``clear_seen`` at 15.3 um). The 15 um bar
was release 2.1's and is not a bar here (review finding J5).

6. Finding W7: Port Skew of Release 2.1
=======================================

Release 2.1's ``clk_core`` port skew at SS was 36.6 ps against 21.8 ps in
release 2.0, with ``u_ingress.word_q[25]`` 36.5 ps ahead of the mean. The
cause is the 144 spare flops, which are wired to the clock port nets in
stage 2_2_spares and are ordinary sinks when stage 3_1 builds the trunk
and the leaf trees. The trunk split counted 4,698 sinks for release 2.0's
4,560, and four clock gates moved to other taps. Tap
``clk_core_trunk_3_0``, which in release 2.0 drove 7 inner buffers with 35
ps of slew, drove 20 clock gates and 6 leaf buffers directly in release
2.1, over 153 um of wire with 99.7 ps of slew. The ungated ``word_q[0..8]``,
``[13]``, ``[15]``, ``[25]``, ``[34]`` and ``[37]`` then sit one buffer below
the tap and arrive 28 to 35 ps ahead of the mean, while the ``gw_`` registers
under tap 3_5 lag by 17 to 26 ps (10 to 12 ps in release 2.0). 111 of the
347 port registers share a leaf with spare flops. No tree buffer moved.

Stage 3_1 alone was run again on copies of release 2.1's placement, with
port skew read by ``scripts/clock_report.tcl`` on the placement estimate at
SS.

=============================================== ========= =========
Stage 3_1 run                                   Tree skew Port skew
=============================================== ========= =========
release 2.0                                     26.9 ps   18.7 ps
release 2.1 as built                            42.7 ps   32.2 ps
spare flops off the clock                       22.4 ps   22.2 ps
then each spare on its nearest leaf             --        28.6 ps
then on the nearest leaf with no port register  --        21.9 ps
=============================================== ========= =========

The skew costs the ``gw_`` inputs nothing that fails. On the flow's extraction
the worst ``gw_`` setup at SS is +46.4 ps (release 2.0: +41.7 ps), and the
worst hold at FF +15.3 ps (release 2.0: +19.7 ps). The setup lost falls on
registers with at least +65 ps left (``word_q[25]`` loses 34.8 ps and keeps
+101 ps), and the hold lost on the late registers of tap 3_5 (``valid_q``
loses 17 ps at FF and keeps +40 ps). Without the skew the worst ``gw_`` setup
would be about +25 ps, so a layout that removes it must check ``gw_`` setup at
SS and ``gw_data`` hold at FF again.

It is a fault of the flow. The fix for a later layout, tried in the
stage 3_1 runs above and not taken into ``flow/lib/clock_tree.tcl``, takes
the spare flops' clock pins off before the trees are built, as the SRAM
clocks do, and hangs each spare flop after the tree on an ungated leaf that
clocks no port register, within a bound set in the spare base's settings. Release 2.1's layout is the base of
release 2.2 and was not laid out again, so release 2.2 keeps the skew.

7. Sign-off Run N4
==================

Run N4 was ``signoff run signoff/umtata_rpi_1ghz_metal.toml --record -j
8`` on N3's layout and hand-off, with the views of N3 in
``views/umtata_rpi_1ghz_metal/``. It took 44 minutes, with the own checks
of release 2.2 (``make metal-checks``, 16 checks, all passed) beside it,
and ended::

    PASS  frozen       12 of 12 items passed, 360 s
    PASS  equiv        6 of 6 items passed, 1144 s
    PASS  routing      6 of 6 items passed, 1180 s
    PASS  rtl          6 of 6 items passed, 1725 s
    PASS  ir           2 of 2 items passed, 1934 s
    PASS  faults       2 of 2 items passed, 225 s
    SIGNOFF PASS umtata_rpi_1ghz_metal: 31 passed; not applicable: antenna, levels, record

The frozen check found 0 changes of base layers, pins, pin order and
outline, and 0 changes on each of V5, M6, V6, M7, V7, M8, V8 and M9, with
0 cells added, removed, resized or moved and 51 nets rerouted. It recorded
release 2.2 alone, and the rows of releases 1.0 to 2.1 were not recorded
again. Its figures beside those of release 2.1's record run Q5 are below.

========================= ============= =============
Figure                    Release 2.1   Release 2.2
========================= ============= =============
setup slack, SS           +50 ps        +48 ps
hold slack, FF            +11 ps        +10 ps
port skew, SS, clk_core   36.6 ps       36.6 ps
clock slew, TT            26.9 ps       26.9 ps
placed cells              55,805        55,805
cell area                 8,523 um2     8,523 um2
wire length               395,097 um    395,540 um
power, TT workload        54.1 mW       54.1 mW
static drop VDD / VSS     1.80 / 1.64%  1.80 / 1.64%
DRC stock markers         41,196        41,200
========================= ============= =============

The worst setup path is still ``gw_valid`` to ``u_ingress.word_q[85]``,
and the fix's paths are not among the worst. The wire length grew by 443
um, the fix's 685 um less the 242 um of the changed nets' old wiring. The
final netlist was proved against the synthesis of the patched RTL
(``equiv``, 11,623 registers) and the patched RTL (``rtl``), with the
three spare flops matched to ``stall_enable``, ``full_strobe`` and
``full_seen``. Coverage was 100% of 519 lines and 99.7% of 319 branches,
and the mutant check, drawn from the patched RTL, caught 28 of 30 and 18
of 20, with release 1.0's four survivors (SRAM ``ce`` stuck at 1, the reset
value of ``rresp``, ``step[1]`` stuck at 0 and ``add_same_bank`` stuck at
1); no mutant fell in the new logic. Both probe testbench faults were
caught. DRC ran on 60 of the 299 windows (seed 0) with no marker outside
the rules that stock blocks break (41,200 markers in 15 such rules), and
LVS found no fault.

The mean clock insertion at the port registers at SS, TT and FF is within
0.1 ps of release 2.1's (``make metal-insertion``), since the trees were
not touched, and so within 10 ps of release 1.0's at SS (``clk_core``
-6.1 ps, ``clk_axi`` +0.4 ps).

8. CI Run C7
============

C7 was ``bash .ci/run`` in a clean clone of 610592f with an empty HOME,
started beside the release run R13. It passed all 24 steps in 962 s. The
two new steps, the patched copy of release 2.2 and the lock, design and
bench checks of its configuration (12 runs at 1 GHz), ran in the grade's
lane beside the grade's bench and took 302 s; the longest lane was release
1.0's function checks (961 s). The machine was not idle.

9. Release Run R13
==================

R13 was ``make signoff SIGNOFF_JOBS=10`` in a clean clone of 610592f
beside the checkout, with an empty HOME, in 3 h 5 min (11,075 s), with CI
run C7 beside it in its first 16 minutes. It built release 1.0's layout on
CPUs 0 to 7, and the grade's, release 2.1's and then release 2.2's on CPUs
8 to 14, the ECO and the five hand-offs, and ran the five sign-off runs one
at a time::

    SIGNOFF PASS umtata_rpi: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS umtata_rpi_suspend: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS umtata_rpi_1ghz: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS umtata_rpi_1ghz_spare: 32 passed; not applicable: antenna, levels
    SIGNOFF FAIL umtata_rpi_1ghz_metal (not signed off): 31 passed; failed: rebuilt; not applicable: antenna, levels
    metal-checks: PASS, 16 checks on build/1ghz_metal/pnr

Every own check of the five databases passed, and the record checks of all
five configurations passed. The final DEFs of releases 1.0, 2.0, 2.1 and
2.2 were byte for byte those of the checkout. Release 2.2's rebuilt check
failed on one view::

    views/umtata_rpi_1ghz_metal/umtata_rpi.spares.rpt differs from build/1ghz_metal/handoff/umtata_rpi.spares.rpt

The committed spare report had been written before the report script named,
in its list of registers out of reach, the register that each used spare
flop became (``spare_051_flop_0 (u_axi_regs.stall_enable)``), and the
script was committed after it. The checkout's hand-off had kept the older
report, since the report is rebuilt only when its inputs change, so N4's
rebuilt check compared two old copies. The view was renewed from the
committed script in f2fc04b; it equals R13's built report. Release 2.2
was not declared on R13, and the release run of the commit with the
renewed view is R14 (section 10).

10. Release Run R14
===================

R14 was ``make signoff SIGNOFF_JOBS=10`` in a clean clone of d44c7fd, the
commit with the renewed spare report, beside the checkout, with an empty
HOME and nothing else running, in 3 h 43 min (13,352 s)::

    SIGNOFF PASS umtata_rpi: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS umtata_rpi_suspend: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS umtata_rpi_1ghz: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS umtata_rpi_1ghz_spare: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS umtata_rpi_1ghz_metal: 32 passed; not applicable: antenna, levels
    metal-checks: PASS, 16 checks on build/1ghz_metal/pnr

Every own check of the five databases and hand-offs passed (ECO 8, grade
9, spare base 13, release 2.2 16), and the record checks of all five
configurations passed. The final DEFs of releases 1.0, 1.1, 2.0, 2.1 and
2.2 were byte for byte those of the checkout. Release 2.2 is commit
d44c7fd and is signed off.

Four of the five sign-off runs took longer than in R13 on the same
commands, as the table below gives from the times of their output folders.

======================= ======== ========
Configuration           R13      R14
======================= ======== ========
umtata_rpi              32 min   49 min
umtata_rpi_suspend      29 min   37 min
umtata_rpi_1ghz         34 min   37 min
umtata_rpi_1ghz_spare   25 min   32 min
umtata_rpi_1ghz_metal   36 min   34 min
======================= ======== ========

The layouts were built byte for byte as before, and CI run C8 right after
was slower than C7 too (section 11), so the machine ran slower during R14.
The cause was not traced.

11. CI Run C8
=============

C8 was ``bash .ci/run`` in a clean clone of d44c7fd with an empty HOME,
started when R14 had ended, on an otherwise idle machine (finding W8). It
passed all 24 steps in 1,079 s (17 min 59 s). The longest lane was release
1.0's function checks, 1,078 s against 961 s in C7, and release 2.2's
bench took 273 s.

12. What Failed or Went Unchecked
=================================

- N1's router passed end-of-line and corner spacing faults beside special
  wiring (section 2). The route stage now runs in the flow's router and
  checks every splice.
- The first patch missed hold at FF by 17 ps on the CTRL.ENABLE path
  (section 3), before the hold pads were added.
- The equivalence checker of the flow, run once on the patched netlist
  against the patched RTL, gave no answer within its budget (tools notes,
  section 2). Release 2.2's proof is the sign-off run's ``equiv`` and
  ``rtl``.
- The changed nets were routed again whole on M2 to M5, not only at their
  ends, since none had a wire on V5 or above. Their wiring before and after
  is in section 2.
- DRC is sampled (60 of 299 windows, seed 0). LVS extracts no device and
  takes the SRAMs as black boxes. Power, drop and the paths through the
  SRAMs rest on the typical-only SRAM view and are estimates.
- The release run R13 failed release 2.2's rebuilt check on a stale
  committed spare report (section 9). The view was renewed, and R14 on
  that commit passed (section 10).
- The port skew of release 2.1 (W7) stays in release 2.2, and the fix of
  the flow for a later layout (section 6) was tried at stage 3_1 alone,
  with no routed figure.
