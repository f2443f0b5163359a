# Umtata-RPI

Umtata-RPI is the retail price-improvement matching slice of an equities
exchange matching ASIC. It keeps the hidden liquidity of 128 symbols, both
sides, at eight sub-penny improvement levels, and sweeps each retail order
against it in price and time priority, honouring each provider's minimum
execution size, with a fixed latency of 14 cycles. Since release 1.1 the
exchange can suspend one liquidity provider at a time: the provider's adds
are rejected and retail orders skip its resting orders, which stay in the
book. It is one flat block, `umtata_rpi`, in ASAP7, with ten 256x64 SRAM
macros, in six releases. Release 1.0 closes at 900 MHz, release 1.1 is
the suspension ECO on release 1.0's routed layout, release 2.0 is release
1.1's function at 1 GHz, laid out anew from synthesis, release 2.1 is
release 2.0 laid out again with a base of spare cells, release 2.2 is a
fix made in metal alone on release 2.1's routed layout (STALL_COUNT gated
by ENABLE, a FULL_SEEN flag in STATUS and ID revision 3), and release 2.3
is release 2.2's function with the synchronous clears of both clock
domains taken from a copy of each reset that asserts on a clock edge,
laid out anew with release 2.1's settings and spare base. Releases 2.0 to
2.3 each take the place of the one before in the chip. Release 2.3 has
46,901 synthesized cells and 55,372 placed standard cells (59,212 with
taps), 1,224 of them spare cells.

![Routed layout of release 2.3](doc/images/layout_1ghz_reset.png)

The picture is the routed block of release 2.3 from run E2 (Run Record:
Release 2.3, Edge-Asserted Clears), drawn by `scripts/layout_picture.tcl`
and scaled down by `make rst-doc-picture`. Wires and fill cells are hidden,
the ten macros are outlined in yellow with their names from the plan's
macro table (L0 to L7 for the level tables, P0 and P1 for the pool banks),
the three placement regions of the floorplan in blue and the spare
clusters in magenta. The pool's flop arrays fill the west region, the walk
logic and fill decisions stand in the band between the macro rows, the
output queues fill the east region and the AXI4-Lite block the north one
(Umtata-RPI Block Plan, section 6). Releases 2.0 to 2.3 keep release 1.0's
outline, macro rows and pins.

## Release 2.3

Release 2.3 repairs how releases 1.0 to 2.2 entered a reset (Umtata-RPI
Block Plan, section 18; Interface Specification, sections 7.3, 8 and 9).
Each reset's two-stage synchronizer clears without a clock, and its output
was also the synchronous clear of every register, so a reset that fell
close to a clock edge cleared some bits of a register on that edge and the
rest on the next, or left a bit metastable: a gateway message could use a
SUSPEND value that was never written, and a counter read could return a
mix of the old value and 0. In release 2.3 the synchronizers only mask the
port handshakes, and a second two-stage synchronizer of plain flops in
each domain (`reset_edge_sync`) drives every synchronous clear, so all
registers of a domain clear on one clock edge, the third after the fall.
The readies now first rise on the fifth edge after a reset rises, where
they rose on the third, and the minimum reset lengths are unchanged. The
RTL change is a patch over release 2.2's, in `eco/reset/`, with its own
design description. The testbench, model and run list have a patch of
their own with a test of the new edges, `reset_edges`, which each of three
fault patches fails (`make rst-bench-faults`), and a timed simulation of
the routed netlist (`make rst-timing-sim`) lets `rst_axi_n` fall at 5 ps
steps around a gateway message taken with SUSPEND at 0x103. On release
2.2's layout (`make metal-timing-sim`) 250 of its 3,202 offsets fail at SS
and 86 at FF, on timing violations of the SUSPEND, CTRL and channel
registers and split copies of SUSPEND. On release 2.3's no offset fails,
and the engine takes SUSPEND as 0x103 or 0, both seen.

Release 2.3 is synthesized from its own RTL at the grade's periods and
laid out anew with release 2.1's settings and a spare-cell base of its own
(72 clusters, 1,224 cells), in `build/1ghz_reset/`, with the settings of
`flow/umtata_rpi_1ghz_reset/`. Global placement moves the first stage of
each new synchronizer beside its second. The configuration
`signoff/umtata_rpi_1ghz_reset.toml` includes the grade's limits
unchanged, runs the patched testbench and run list at the grade's periods,
proves the final netlist against its own synthesis and the patched RTL,
keeps release 1.0's pins, pin order and outline in its frozen table, and
plants the two probe testbench faults. It takes release 2.2's place in the
chip, with release 1.0's abstract.

The record run E3 (`signoff run signoff/umtata_rpi_1ghz_reset.toml
--record` on the layout of run E2) gave SIGNOFF PASS with 31 checks passed,
and recorded release 2.3 alone: the rows of releases 1.0 to 2.2 in
`runs/signoff.csv` were not recorded again. Every own check of release
2.3 passed on that layout (`make rst-checks`, 15 checks: the probe
testbench, the fault patches, the four-state reset and scan shift
simulations, SLVT share, floorplan check, cell breakdown, hand-off checks,
abstract, insertion, spare report and its probe, the checks seen failing on
a spare flop with a functional D, unit margin and the timed sweep). Release 2.3 is commit 60f193c. The release run R15 was `make signoff
SIGNOFF_JOBS=10` in a clean clone of 60f193c beside the checkout, with an
empty HOME, in 1 h 35 min (5,680 s). It rebuilt the four layouts, the ECO
and the four hand-offs, and compared the lock and the recorded figures of
each configuration. The `signoff` command gave SIGNOFF PASS for releases
1.0, 1.1, 2.0, 2.1 and 2.3, release 2.3 with 32 checks passed, and every
own check of the five databases and hand-offs passed (release 2.3's 15).
The final DEFs of releases 1.0, 1.1, 2.0, 2.1 and 2.3 were byte for byte
those of the checkout. Release 2.3 is signed off, and the table below is
that of E3 on the checkout's layout, which R15 built again unchanged.

Release 2.2's fix in metal, which release 2.3 replaces in the chip, is no
longer built by `make signoff` or CI. Its scripts, patches and
configuration stay in the tree (`flow/metal.mk`, `flow/metal_checks.mk`,
`flow/metal_report.mk`, `flow/mask_compare.mk`, `flow/lib/metal_*`,
`flow/umtata_rpi_1ghz_metal/`, `signoff/umtata_rpi_1ghz_metal.toml`), and
they run at commit a7fa071, the declaration of release 2.2 (release commit
d44c7fd, release run R14). Release 2.2's RTL and testbench patches in
`eco/metal/` are part of release 2.3's source.

The table gives each target against the figure of E3, with the run or
check that gave it.

| Target | Required | Release 2.3 | From |
|---|---|---|---|
| Clock | 1,000 MHz at SS, 0.63 V, 100 C with OCV | setup +43 ps (SS), hold +8 ps (FF) | E3 `slack` |
| Port budgets | gw 500, tr 445, md 555, axi 1,100 ps | held by sign-off | E3 `sdc`, `slack` |
| Retail throughput | one order every 20 cycles (20 ns) | 20 cycles, also with a provider suspended | E3 `bench` |
| Add and cancel throughput | one every 4 cycles | 4 cycles | E3 `bench` |
| Retail latency | equal for every order, at most 14 | 14 in every run, spread 0 | E3 `goals` |
| The change | every register of a domain clears on one edge; Interface Specification, section 9 | every bench run passes; `reset_edges` fails on each of three fault patches; timed sweep passes, and fails on release 2.2 | E3 `bench`, `make rst-bench-faults`, `make rst-timing-sim` |
| Equivalence | final netlist against its synthesis and the patched RTL | pass | E3 `equiv`, `rtl` |
| Coverage and mutants | | 100% of lines, 99.7% of branches; 29 of 30 and 18 of 20 mutants caught | E3 `coverage`, `mutants` |
| Outline and pins | release 1.0's | 222.1 x 125.3 um, 27,825 um2; 0 changes of pins, order and outline | E3 `frozen`, `goals` |
| LEF abstract | equal to release 1.0's | equal in outline, 375 pins and obstructions on 13 layers; no implant layer added | `make rst-abstract` |
| Clock insertion at the port registers | release 1.0's within 10 ps at SS | `clk_core` -7.7 ps, `clk_axi` +1.8 ps at SS (TT and FF in the integration notes) | `make rst-insertion` |
| Port skew | at most 50 ps (`clk_core`), 100 ps (`clk_axi`) at SS | `clk_core` 28.8 ps, `clk_axi` 3.8 ps | E3 `clocks` |
| SLVT share | at most 32% of cells | 0% | `make rst-slvt-share` |
| Static IR drop | 2% per rail, 1.5 mW per SRAM | 1.80% VDD, 1.64% VSS (estimate) | E3 `ir` |
| Power on the workload | | 54.1 mW at TT (estimate) | E3 `power` |
| Rule report | trunks on M6 and M7, reserved tracks free, padding | pass: 0 runs off M6-M7 on 143 trunk nets, 0 of 45,365 shapes on reserved tracks, 30,197 cells padded | `make rst-handoff` |
| Scan | eight chains within one flop | 1,452 to 1,453 flops, 11,617 scan flops; the ten synchronizer flops and 144 spare flops on no chain | `make rst-scan-sim`, `make rst-check-floorplan` |
| Spare base | as release 2.1's | 72 clusters, 1,224 cells (2.21%); every reach figure within 15 um | `make rst-report` |
| DRC and LVS | no error beyond a stock block's | pass (60 sampled windows of 299, seed 0) | E3 `drc`, `lvs` |
| Timing models | within 15 ps of the block | 736 port checks at each of SS, TT and FF within the check's window | hand-off Liberty check |

What is open or rests on less than a full check for release 2.3 is listed
below.

- Hold at FF is +8.0 ps, 2 ps below release 2.2's, and `clk_core` port
  skew at SS 28.8 ps; the flow fix for the skew of finding W7 was tried in
  stage 3_1 runs only and is not in the flow.
- Only the AXI4-Lite reset is swept with the layout's delays. That a core
  reset clears every core register on one edge rests on the RTL, the
  equivalence proofs and the zero-delay testbench.
- The zero-delay testbench never meets the case in which a synchronizer's
  first stage resolves an edge later, so the later edges that the
  Interface Specification allows are accepted but never seen.
- Between a reset's fall and its clear the block can take a gateway word or
  an AXI4-Lite write that the sender sees as refused (Interface
  Specification, section 9), and ID still reads revision 3, so software
  cannot tell releases 2.2 and 2.3 apart by it.
- Coverage is 100% of lines and 99.7% of branches. The mutant survivors are
  the SRAM `ce` and `add_same_bank`, which the probe testbench faults
  catch, and `step[1]`, equivalent in every reachable state.
- DRC is sampled, LVS extracts no device and takes the SRAMs as black
  boxes, and power, drop and the SRAM paths rest on the typical-only SRAM
  view (estimates).
- The open weaknesses of release 1.1's testbench, listed under release
  1.1, hold for release 2.3, whose testbench adds to it.


## Release 2.2

Release 2.2 changes three registers of release 2.1 by metal alone, on
release 2.1's routed layout (Umtata-RPI Block Plan, section 17; Interface
Specification, sections 7.1 to 7.3). STALL_COUNT counts a stalled cycle
only with CTRL.ENABLE at 1, judged with the ENABLE value that `gw_ready` of
that cycle follows. STATUS bit 16, FULL_SEEN, is set by every add answered
POOL_FULL on the edge on which REJECT_COUNT counts it and is cleared with
the counters. ID reads revision 3. The RTL change is a second patch over
release 1.1's, in `eco/metal/`, with its own design description, and the
testbench, model and run list have a second patch with a test for each
change, each seen to fail on a fault patch of its own (`make
metal-bench-faults`).

The fix is a small change to release 2.1's netlist, built by query on its
final database (`flow/lib/metal_patch.tcl`) and mapped onto the nearest
unused spares: 14 logic gates, 3 hold pads (a buffer and an inverter pair on
the `clk_axi` to `clk_core` path of CTRL.ENABLE) and 3 spare flops on
`clk_core`, which joined scan chains 6 and 7 by metal. Every cell and fill
cell keeps its name, master and place. The 31 nets whose pins changed have
no wire on V5 or above, and were routed again with the 20 new nets on M2 to
M5, in a scratch copy in which every other wire is special, and spliced
into release 2.1's layout. Only M2 to M5 and V1 to V4 changed in the GDS.
The fix has its own flow folder, `flow/umtata_rpi_1ghz_metal/`, build
folder, `build/1ghz_metal/`, and configuration,
`signoff/umtata_rpi_1ghz_metal.toml`, which includes the grade's limits
unchanged, proves the final netlist against the synthesis of the patched
RTL and the patched RTL, runs the patched testbench and run list at the
grade's periods, plants the two probe testbench faults, and keeps in its
frozen table the base layers, pins, pin order and outline against release
2.1's final layout, with V5, M6, V6, M7, V7, M8, V8 and M9 held.

The record run N4 (`signoff run signoff/umtata_rpi_1ghz_metal.toml
--record` on the layout of run N3) gave SIGNOFF PASS with 31 checks
passed, and recorded release 2.2 alone: the rows of releases 1.0 to 2.1 in
`runs/signoff.csv` were not recorded again. Every own check of release 2.2
passed beside it (`make metal-checks`, 16 checks). The frozen check found
no change of the base layers, pins, pin order and outline, and none on V5
to M9, and the mask comparison of the two GDS files found only M2 to M5 and
V1 to V4 changed.

Release 2.2 is commit d44c7fd. The release run R14 was `make signoff
SIGNOFF_JOBS=10` in a clean clone of d44c7fd beside the checkout, with an
empty HOME, in 3 h 43 min (13,352 s). It rebuilt the four layouts, the ECO,
the fix in metal and the five hand-offs, and compared the lock and the
recorded figures of each configuration. The `signoff` command gave SIGNOFF
PASS for releases 1.0, 1.1, 2.0, 2.1 and 2.2, release 2.2 with 32 checks
passed, and every own check of the five databases and hand-offs passed
(release 2.2's 16). The final DEFs of releases 1.0, 1.1, 2.0, 2.1 and 2.2
were byte for byte those of the checkout. The release run before it, R13
on 610592f, had failed release 2.2's `rebuilt` check on a committed spare
report older than the report script, renewed in f2fc04b. Release 2.2 is
signed off. The table below is that of N4 on the checkout's layout, which
R14 built again unchanged.

The table gives each target against the figure of N4, with the run or
check that gave it.

| Target | Required | Release 2.2 | From |
|---|---|---|---|
| Clock | 1,000 MHz at SS, 0.63 V, 100 C with OCV | setup +48 ps (SS), hold +10 ps (FF) | N4 `slack` |
| Port budgets | gw 500, tr 445, md 555, axi 1,100 ps | held by sign-off | N4 `sdc`, `slack` |
| Retail throughput | one order every 20 cycles (20 ns) | 20 cycles, also with a provider suspended | N4 `bench` |
| Add and cancel throughput | one every 4 cycles | 4 cycles | N4 `bench` |
| Retail latency | equal for every order, at most 14 | 14 in every run, spread 0 | N4 `goals` |
| The change | STALL_COUNT gated by ENABLE, FULL_SEEN, ID revision 3 | every bench run passes; each new test fails on its fault patch | N4 `bench`, `make metal-bench-faults` |
| Equivalence | final netlist against the synthesis of the patched RTL and the patched RTL | pass, 11,623 registers | N4 `equiv`, `rtl` |
| Metal only | cells, fill, base layers and V5 to M9 of release 2.1 | 0 cells added, removed, moved or resized; 0 changes of base layers and of V5 to M9; 51 nets rerouted | N4 `frozen` |
| Masks | base layers and V5 to M9 unchanged | unchanged; M2 to M5 and V1 to V4 changed | `make metal-mask-compare` |
| Outline and pins | release 1.0's | 222.1 x 125.3 um, 27,825 um2; 0 changes of pins, order and outline | N4 `frozen`, `goals` |
| LEF abstract | equal to release 1.0's | equal line for line; no implant layer added | `make metal-abstract` |
| Clock insertion | release 2.1's, trees untouched | within 0.1 ps of release 2.1's at SS, TT and FF; `clk_core` -6.1 ps, `clk_axi` +0.4 ps against release 1.0's at SS | `make metal-insertion` |
| SLVT share | at most 32% of cells | 0% | `make metal-slvt-share` |
| Static IR drop | 2% per rail, 1.5 mW per SRAM | 1.80% VDD, 1.64% VSS (estimate) | N4 `ir` |
| Power on the workload | | 54.1 mW at TT (estimate) | N4 `power` |
| Rule report | trunks on M6 and M7, reserved tracks free, padding | pass: 0 runs off M6-M7 on 148 trunk nets, 0 of 47,036 shapes on reserved tracks, 30,171 cells padded | `make metal-handoff` |
| Scan | eight chains within one flop, used spare flops on their chains | 1,452 to 1,453 flops, 3 used spare flops in chains 6 and 7 | `make metal-scan-sim`, `make metal-check-floorplan` |
| Spares | used ones listed, the rest pure | 20 used (3 flops, 14 gates, 3 hold pads), 1,204 left; 4 north registers beyond 15 um of a spare flop left, at most 19.2 um | `make metal-report` |
| DRC and LVS | no error beyond a stock block's | pass (60 sampled windows of 299, seed 0) | N4 `drc`, `lvs` |
| Timing models | within 15 ps of the block | 736 port checks at each of SS, TT and FF within the check's window (6 ps above, 15 ps below the block) | hand-off Liberty check |

What is open or rests on less than a full check for release 2.2 is listed
below.

- The port skew of release 2.1 at SS on `clk_core` (36.6 ps, limit 50 ps)
  stays, since its layout is the base. Its cause, the spare flops as sinks
  when the tree is built, is traced in the run record of release 2.2
  (section 6), with a fix of the flow that was tried in stage 3_1 runs
  only and is not in the flow.
- The changed nets were routed again whole on M2 to M5, since none had a
  wire on V5 or above, not only at their ends.
- The flow's own equivalence check gave no answer on the patched netlist
  (`tools/README.rst`), so release 2.2's proof rests on the sign-off run.
- Coverage and mutants repeat release 2.1's figures and survivors: 100% of
  lines, 99.7% of branches, 28 of 30 and 18 of 20 mutants caught, with no
  mutant in the new logic.
- DRC is sampled, LVS extracts no device and takes the SRAMs as black
  boxes, and power, drop and the SRAM paths rest on the typical-only SRAM
  view (estimates).
- The open weaknesses of release 1.1's testbench, listed under release
  1.1, hold for release 2.2, whose testbench adds to it.

## Release 2.1

Release 2.1 is release 2.0 with a base of spare cells, laid out anew from
the grade's synthesized netlist with the grade's flow and the settings of
`flow/umtata_rpi_1ghz_spare/`, in `build/1ghz_spare/` (Umtata-RPI Block
Plan, section 16). Its RTL, testbench, run list, clocks, port budgets and
limits are release 2.0's, and it takes release 2.0's place in the chip. The
spares are created after global placement by `flow/lib/spares.tcl`, which
finds the rows, regions, tap cells and clock ports by query, so the clock
trees, the repairs and the router see them from the start. Release 2.0's
final layout comes out byte for byte as before. The configuration
`signoff/umtata_rpi_1ghz_spare.toml` includes the specification's limits of
the grade unchanged, runs the patched testbench and release 1.1's run list
at the grade's periods, proves the final netlist with its spares against
the grade's synthesized netlist and the patched RTL, holds release 1.0's
pins, pin order and outline in its frozen table, and plants the two probe
testbench faults.

The base has 72 clusters of 15 LVT cells and two tie cells each, 1,224
cells, 2.19% of the placed standard cells. Each cluster has two SDFH flops,
two inverters, a buffer, two NAND2, two NOR2, an AND2, an OR2, an AOI22,
an OAI22, an XOR2 and an XNOR2, every input tied and every output open.
The flops hold 0, are on no scan chain and hang on leaves of the ungated
trees, one of each clock in the six clusters of the AXI block's region and
both on `clk_core` elsewhere. Every functional cell lies within 14.5 um of
a spare of each gate kind and every functional register within 13.0 um of
a spare flop on its clock. The inventory and reach are handed off in
`views/umtata_rpi_1ghz_spare/umtata_rpi.spares.rpt`, and a fix in metal
is made as the integration notes give (Umtata-RPI Integration Notes,
section 11).

Release 2.1 is commit 7425fc4. The record run Q5 (`signoff run
signoff/umtata_rpi_1ghz_spare.toml --record` on the layout of run Q4)
recorded release 2.1 alone, and the rows of releases 1.0, 1.1 and 2.0 in
`runs/signoff.csv` were not recorded again. The release run R12 was `make
signoff SIGNOFF_JOBS=10` in a clean clone of 7425fc4 beside the checkout,
with an empty HOME, in 3 h 10 min. It rebuilt the four layouts, the ECO and the
four hand-offs, and compared the lock and the recorded figures of each
configuration. The `signoff` command gave SIGNOFF PASS for releases 1.0,
1.1, 2.0 and 2.1, and every own check of the four databases and hand-offs
passed (`make spare-checks` with 13 checks for release 2.1). The final DEFs
of releases 1.0, 2.0 and 2.1 in R12 were byte for byte those of the
checkout, so release 2.1's figures are those of Q5. Release 2.1 is signed
off.

The table gives each target against the figure of the record run Q5 on
the layout of run Q4, with the run or check that gave it.

| Target | Required | Release 2.1 | From |
|---|---|---|---|
| Clock | 1,000 MHz at SS, 0.63 V, 100 C with OCV | setup +50 ps (SS), hold +11 ps (FF) | Q5 `slack` |
| Port budgets | gw 500, tr 445, md 555, axi 1,100 ps | held by sign-off | Q5 `sdc`, `slack` |
| Retail throughput | one order every 20 cycles (20 ns) | 20 cycles, also with a provider suspended | Q5 `bench` |
| Add and cancel throughput | one every 4 cycles | 4 cycles | Q5 `bench` |
| Retail latency | equal for every order, at most 14 | 14 in every run, spread 0 | Q5 `goals` |
| Outline and pins | release 1.0's, die at most 27,830 um2 | 222.1 x 125.3 um, 27,825 um2; 0 changes of pins, order and outline | Q5 `frozen`, `goals` |
| LEF abstract | equal to release 1.0's | equal line for line; no implant layer added | `make spare-abstract` |
| Clock insertion at the port registers | release 1.0's within 10 ps at SS, spare flops in the trees | `clk_core` -6.1 ps, `clk_axi` +0.3 ps at SS (TT and FF in the integration notes) | `make spare-insertion`, Q4 |
| SLVT share | at most 32% of cells | 0% | `make spare-slvt-share` |
| Static IR drop | 2% per rail, 1.5 mW per SRAM | 1.80% VDD, 1.64% VSS (estimate) | Q5 `ir` |
| Power on the workload | | 54.1 mW at TT (estimate) | Q5 `power` |
| Rule report | trunks on M6 and M7, reserved tracks free, padding, spares included | pass: 0 runs off M6-M7 on 148 trunk nets, 0 of 47,036 shapes on reserved tracks, 30,171 cells padded | `make spare-handoff` |
| Scan | eight chains within one flop, spare flops off the chains | 1,451 to 1,452 flops, 144 spare flops tied low | `make spare-scan-sim`, `make spare-check-floorplan` |
| Spare base | about 2% of placed cells, LVT, every functional cell and register within 15 um of a spare of each kind and clock | 72 clusters, 1,224 cells (2.19%); reach at most 14.5 um (gates), 13.0 um (flops) | `make spare-report` |
| DRC and LVS | no error beyond a stock block's | pass (60 sampled windows of 299, seed 0) | Q5 `drc`, `lvs` |
| Equivalence | final netlist with its spares against the grade's synthesized netlist and the RTL | pass | Q5 `equiv`, `rtl` |
| Timing models | within 15 ps of the block | within 6 ps below the block at SS, TT and FF | hand-off Liberty check |

What is open or rests on less than a full check for release 2.1 is listed
below.

- Coverage and the mutant check repeat release 2.0's: 100% of lines,
  99.7% of branches, 28 of 30 and 18 of 20 mutants caught, with release
  1.0's four survivors. Two are caught by the probe testbench faults, which
  the configuration plants, and two change no behaviour that the
  specification defines (the reset value of `rresp` and an idle step bit).
- The port skew at SS on `clk_core` is 36.6 ps (limit 50 ps), against
  21.8 ps in release 2.0, and its cause was not traced.
- DRC is sampled (60 of 299 windows, seed 0, 41,196 markers in 15 rules
  that stock blocks break too). LVS extracts no device and takes the SRAMs
  as black boxes. Power, drop and the paths through the SRAMs rest on the
  typical-only SRAM view and are estimates.
- The cover of review finding H1 (the frozen check of M6 to M9 in a fix) is
  the frozen check of the first metal-only fix, and no fix has been made.
- Reach is the distance between instance centres, not a routed length, and
  no fix was timed on the base. The setup margin per unit (run record,
  section 5) is the flow's figure.
- The own checks find spares by their name prefix and take any net driven
  by a TIELO cell as a tie-low net.
- The open weaknesses of release 1.1's testbench, listed under release 1.1,
  hold for release 2.1, which runs the same testbench.

## Release 2.0

The routed block of release 2.0 (run K6) is drawn in
`doc/images/layout_1ghz.png` by `make grade-doc-picture`.

Release 2.0 is release 1.1's RTL, as the build makes it from release 1.0's
RTL and the patch of release 1.1, at `clk_core` 1,000 MHz and `clk_axi`
500 MHz. It is synthesized afresh at 1,000 ps and laid out anew with the
block's scripts and the settings of `flow/umtata_rpi_1ghz/`, in
`build/1ghz/` (Umtata-RPI Block Plan, section 15). It keeps release 1.0's
outline, pins, pin order, pin layers, reserved tracks and supply pins, and
its LEF abstract is equal to release 1.0's, so it drops into the place of
releases 1.0 and 1.1 in the chip. Its timing models differ and are
committed in `views/umtata_rpi_1ghz/` (Umtata-RPI Integration Notes,
section 10). The configuration `signoff/umtata_rpi_1ghz.toml` includes the
specification's limits of the grade, runs release 1.1's testbench and run
list at the grade's periods, proves the final netlist against the grade's
synthesized netlist and the patched RTL, and holds release 1.0's pins, pin
order and outline in its frozen table.

The grade met 1,000 ps at its first layout with RVT and LVT cells alone,
and no RTL change was needed. The work went into the clock trees: the
chip's tree is balanced to release 1.0's insertion, so the grade holds
its mean insertion at the port registers within 10 ps of release 1.0's,
keeps the SRAM clocks about 25 ps ahead of the registers, and keeps every
trunk net on M6 and M7 (Run Record: Release 2.0 at 1 GHz, section 2).

Release 2.0 is commit b86a573. The record run K7 (`signoff run
signoff/umtata_rpi_1ghz.toml --record` on the layout of run K6) recorded
the grade alone, and release 1.0's and 1.1's rows of `runs/signoff.csv`
were not recorded again. The release run R11 was `make signoff` in a
clean clone of b86a573 beside the checkout, with an empty HOME, in
2 h 36 min. It rebuilt the three layouts, the ECO and the three hand-offs,
and compared the lock and the recorded figures of each configuration. The
`signoff` command gave SIGNOFF PASS for release 1.0, release 1.1 and
release 2.0 (31, 31 and 32 checks passed, the grade's record included), and every own check of the three
databases and hand-offs passed. The grade's layout in R11 was byte for byte
that of K6, and its figures repeat those of K7 (setup +46 ps,
hold +10 ps, 53.9 mW). Release 2.0 is signed off.

The table gives each target against the figure of the record run K7 on
the layout of run K6, with the run or check that gave it.

| Target | Required | Release 2.0 | From |
|---|---|---|---|
| Clock | 1,000 MHz at SS, 0.63 V, 100 C with OCV | setup +46 ps (SS), hold +10 ps (FF) | K7 `slack` |
| Port budgets | gw 500, tr 445, md 555, axi 1,100 ps | held by sign-off | K7 `sdc`, `slack` |
| Retail throughput | one order every 20 cycles (20 ns) | 20 cycles, also with a provider suspended | K7 `bench` |
| Add and cancel throughput | one every 4 cycles | 4 cycles | K7 `bench` |
| Retail latency | equal for every order, at most 14 | 14 in every run | K7 `goals` |
| Outline and pins | release 1.0's, die at most 27,830 um2 | 222.1 x 125.3 um, 27,825 um2; 0 changes of pins, order and outline | K7 `frozen`, `goals` |
| LEF abstract | pins, outline, metal obstructions and supply pins of release 1.0 | equal to release 1.0's line for line; no implant layer added | `make grade-abstract` |
| Clock insertion at the port registers | release 1.0's within 10 ps at SS | `clk_core` +5.3 ps, `clk_axi` -0.9 ps at SS (TT and FF in the integration notes) | `make grade-insertion`, K6 |
| SLVT share | at most 32% of cells | 0% (5.0% LVT) | `make slvt-share` |
| Static IR drop | 2% per rail, 1.5 mW per SRAM | 1.80% VDD, 1.64% VSS (estimate) | K7 `ir` |
| Power on the workload | | 53.9 mW at TT (estimate) | K7 `power` |
| Rule report | trunks on M6 and M7, reserved tracks free, padding | pass: 0 runs off M6-M7 on 160 trunk nets, 0 shapes on reserved tracks, 29,873 cells padded | `make grade-handoff` |
| Scan | eight chains within one flop, one lockup latch | 1,451 to 1,452 flops | `make scan-sim` |
| Start utilization | 52% | 52.2% in release 1.0's core | floorplan check |
| DRC and LVS | no error beyond a stock block's | pass (60 sampled windows of 299, seed 0) | K7 `drc`, `lvs` |
| Timing models | within 15 ps below the block | within 1.5 ps at SS, TT and FF | hand-off Liberty check |


## Release 1.1

Release 1.1 is commit 27f456c. It adds the SUSPEND register at 0x040, with
PROVIDER in bits [7:0] and ENABLE in bit 8, and the ID register gives
revision 2 (Interface Specification, sections 6.9 and 7). The RTL,
testbench and scripts of release 1.0 stay as released, and `make` still
rebuilds release 1.0's database from them. The RTL and testbench change is
a patch in `eco/`, which make applies to a copy under `build/eco/src`. The
ECO, `flow/umtata_rpi/eco.tcl`, runs on the routed release 1.0 database
(`make eco-layout`): it copies the changed logic cone by cone from the
patched netlist, places the new cells in free sites beside the logic they
join, puts the new registers on the nearest leaf clock nets, cuts the scan
chains again within one flop, repairs only the touched paths, and routes
only the touched nets (Umtata-RPI Block Plan, section 14).

The release 1.1 configuration `signoff/umtata_rpi_suspend.toml` includes
the same limits as release 1.0, runs the patched testbench and model,
proves the final netlist against the patched netlist and the patched RTL,
and keeps the pins, pin order, outline and placement of release 1.0 in its
frozen table. The release run R6 was `make signoff` in a clean clone of
27f456c beside the project's own checkout, so the lock and the recorded
figures of both releases were compared. The `signoff` command gave SIGNOFF
PASS for release 1.0 and for release 1.1 (31 checks passed in each), every
own check of both databases passed, and the hand-off of release 1.1 was
built and checked from its ECO database, with a LEF abstract equal to
release 1.0's. Release 1.1 is signed off, with the limits listed below.

The testbench of release 1.1 was tightened after the release, with no
change to the RTL or the layout (72c347f and 2dc156a). Its model ends the
either-value window of an AXI4-Lite reset at the rise of ``rst_axi_n``, as
the specification gives, for CTRL, HALT0 to HALT3 and SUSPEND. The new run
``test=ordering`` writes SUSPEND and CTRL, and SUSPEND and HALT3, back to
back in both orders at every offset from 0 to 12 cycles, and
``test=suspend`` judges retail orders on both edges of a SUSPEND write.
Each new check was seen to fail on a faulty copy, no check failed on the
design, coverage is unchanged, and the mutant check (28 or 29 of 30,
with the draw, and 18 of 20) leaves no survivor that release 1.0 did not
have (Run Record: Release 1.1 Testbench and CI Time).

In 832b7ec each test of that testbench starts in a process of its own,
which cut its compile from 552 s to 84 s and changed no printed line. The
release run R10 was `make signoff` in a clean clone of 832b7ec beside the
checkout, with the lock and the recorded figures of both configurations
compared. The `signoff` command gave SIGNOFF PASS for release 1.0 and for
release 1.1 (31 checks passed in each, the faults check of release 1.1
included), and every own check of both databases and both hand-offs
passed. Release 1.1 keeps its layout, RTL and figures of 27f456c, and its
testbench is held at 832b7ec from here on.

The table gives each target against the figure measured on release 1.1 in
the record run R5, with release 1.0's figure of the same run beside it.

| Target | Required | Release 1.0 | Release 1.1 |
|---|---|---|---|
| Clock | 900 MHz at SS, 0.63 V, 100 C with OCV | setup +62 ps (SS), hold +16 ps (FF) | setup +27 ps (SS), hold +16 ps (FF) |
| Port budgets | gw 500, tr 445, md 555, axi 1,100 ps | held by sign-off | held by sign-off |
| Retail throughput | one order every 20 cycles | 20 cycles | 20 cycles, also with a provider suspended |
| Add and cancel throughput | one every 4 cycles | 4 cycles | 4 cycles, also with a provider suspended |
| Retail latency | equal for every order, at most 14 | 14 in every run | 14 in every run |
| SLVT share | at most 32% of cells | 0% | 0% |
| Static IR drop | 2% per rail, 1.5 mW per SRAM | 1.68% (estimate) | 1.69% (estimate) |
| Rule report | trunks on M6 and M7, reserved tracks free, padding | pass | pass |
| DRC and LVS | no error beyond a stock block's | pass (sampled DRC, see below) | pass (sampled DRC, see below) |
| Scan | eight chains within one flop, one lockup latch | 1,449 to 1,450 flops | 1,451 to 1,452 flops |
| Pins and outline | frozen for the ECO | 222.1 x 125.3 um | same; LEF abstract equal to release 1.0's |

The ECO's own figures are below, from the frozen check and the reports of
the same run.

| ECO figure | Value |
|---|---|
| cells of the patch | 505 logic cells and 19 registers (10 `clk_axi`, 9 `clk_core`) |
| cells added in all | 600 (goal at most 629), 0 removed, 0 moved, 0 resized |
| nets rerouted | 1,375 |
| fill cells given way | 2,149 of 342,039 |
| setup slack, before and after | +62 ps, +27 ps at SS; on the 204 touched endpoints +89 ps, +15 ps (flow timer, run X5) |
| hold slack, before and after | +16 ps, +16 ps at FF; on the touched endpoints +28 ps, +30 ps (flow timer, run X5) |
| power | 50.0 mW, 50.1 mW (TT workload, estimate) |

The fill decision of the sweep lost about 75 ps to the provider compare and
is the block's worst path in release 1.1. Power, static drop and the paths
through an SRAM rest on the typical-only SRAM view and are estimates. Both
probe testbench faults are planted in release 1.1's configuration and its
faults check shows the patched probe testbench catching both. Release
1.0's probe testbench samples the SRAM wrapper ports and misses the SRAM
enable tied at the macro pin, so release 1.0's configuration plants only
the same-bank fault; release 1.0's claim that the probe testbench caught
both survivors held for that fault alone (Run Record: Checks for Release
1.1, section 2).

What is not signed off, or rests on less than a full check, is listed
below.

- DRC is sampled: 121 of the 299 windows of release 1.1 over three seeds,
  135 of release 1.0 over four, with no marker outside the rules that stock
  blocks break too. LVS extracts no device and takes the SRAMs as black
  boxes. The chip must run both in full on the merged GDS.
- The testbench reaches each of the four retail edge cases of a SUSPEND
  write once in its run, writes HALT3 alone in the back-to-back pairs, and
  sees few messages taken inside an AXI4-Lite reset (10 and 4 in its two
  runs), since the gateway takes messages only while CTRL.ENABLE is 1.
- Up to release 2.0 the timing models of the hand-off could lie up to 25
  ps below the block's own port slack (20.3 ps on ``axi_awvalid`` hold at
  the slow corner in release 1.1). Since release 2.0 they are written with
  the router timer's joint switching of tied inputs turned off, and the
  models of all three releases lie within 1.5 ps of the block, held to 15
  ps (Run Record: Release 2.0 at 1 GHz, section 4).

## Release 1.0

Release 1.0 is commit b7eb482. Each release is named by its commit, and the
repository holds no release tags. The commits after b7eb482 change no RTL or
layout result of release 1.0. They add releases 1.1, 2.0 and 2.1 beside
it and let the own checks read their databases. The functional constraints
take the periods of a speed grade from the environment and read as before
without them, and every layout script changed for releases 2.0 and 2.1 was run on
release 1.0's inputs and gave its final DEF byte for byte. Release 1.0's
timing models in `views/` were written again in release 2.0's work, with
the router timer's joint switching of tied inputs turned off, and now lie
within 1.3 ps of the block's port slack where they lay up to 13.7 ps below
it; its abstract is unchanged. The release run R4 was
`make signoff SIGNOFF_ARGS=--release` in a clean clone of b7eb482 beside the
project's own checkout, so the lock and the recorded figures were compared.
The `signoff` command gave SIGNOFF PASS in both modes at every corner, every
own check passed (the rule report included), and `make handoff` built and
checked every view from the routed database of that run. The block is
signed off. `signoff/pending` holds no open item. Figures that rest on the
typical-only SRAM view (power, static drop, and the timing of paths through
an SRAM) are estimates.

## Targets and results

The table gives each target of the requirements against the figure measured
in the release run R4. Runs are listed in `runs/runs.rst`.

| Target | Required | Measured in R4 |
|---|---|---|
| Clock | 900 MHz at SS, 0.63 V, 100 C with OCV | setup slack +62 ps (SS), hold slack +16 ps (FF) |
| Setup and hold uncertainty | 33 ps and 8 ps | in the constraints, held by sign-off |
| Port budgets | gw 500, tr 445, md 555, axi 1,100 ps | in the constraints, held by sign-off |
| Standard cells | about 48,000 | 46,626 synthesized, 53,363 placed (plan, section 5) |
| SRAM macros | ten 256x64 | ten `fakeram_256x64` |
| Retail throughput | one order every 20 cycles | 20 cycles (bench `test=workload`) |
| Add and cancel throughput | one every 4 cycles | 4 cycles (bench `test=workload`) |
| Retail latency | equal for every order, at most 14 | 14 minimum, 14 maximum, every bench run |
| Outline | about 1.8:1, long east-west | core 219.4 x 121.0 um (1.81:1), die 222.1 x 125.3 um |
| Starting utilization | 52% | 52.0% at the floorplan, 58.0% routed |
| SLVT share | at most 32% of cells | 0% |
| Signal layers | M1 to M7, M8 and M9 for power | no signal wire on M8 or M9 |
| Static IR drop | 2% per rail, 1.5 mW per SRAM | 1.68% (estimate) |
| Clock trunks on M6 and M7 | no trunk wire below M6 beyond stubs | 0 runs off M6 and M7 on 157 trunk nets (rule report) |
| Reserved M6 and M7 tracks | no block shape | 0 of 44,228 shapes (rule report) |
| Padding | every qualifying cell | 29,748 of 29,748 (rule report) |
| DRC and LVS | no error beyond a stock block's | DRC: 0 markers outside the stock rules in the 60 sampled windows of 299; LVS pass on wiring and pins, no device extraction, SRAMs as black boxes |

The clock trees reach the registers at 393 ps at SS, with 55 ps of skew at
the registers, 26 ps at the port registers and 27 ps of clock slew at TT.
Power on the sign-off workload is 50.0 mW at TT, 40.5 mW of it in the
SRAMs (estimate). Coverage is 100% of lines and 99.7% of branches, and the
sign-off mutant check catches 28 of 30 and 18 of 20 mutants. Two of its
survivors are caught by the probe testbench, which the sign-off bench
cannot hold, and two change no behaviour that the specification defines
(Umtata-RPI Closure of the Clock Trunk Rule, section 9). The probe
testbench of release 1.0 catches only the same-bank survivor, which its
configuration now plants as a fault.

The DRC and LVS of the `signoff` command cover less than a foundry sign-off.
DRC runs the flow's KLayout deck on 60 of the die's 299 windows of about
10 um in each run, and counts without judging the markers in the rules that
stock blocks break too (40,391 markers in 14 rules in R4). Three more draws
on the same layout (runs D1 to D3) also found no marker outside those rules,
and with R4's draw they cover 135 of the 299 windows (Run Record: Checks for
Release 1.1, section 1). The release 1.1 database was checked on the draws
of seeds 0 to 2, seed 0 in R5 and seeds 1 and 2 on the database of run X5,
which has R5's inputs. They cover 121 of its 299 windows, also with no
marker outside those rules (Run Record: Release 1.1 Suspension ECO,
section 9). LVS traces the GDS's metal and vias to the pins of every cell
and holds each cell to its library's layout, but extracts no device, and
it takes the ten SRAMs as black boxes whose pins alone are compared. The
chip must run full DRC and LVS on the merged GDS (Umtata-RPI Integration
Notes, section 9).

## Use

The test command is

    bash .ci/run

It runs the testbench with coverage and mutants through `signoff`, runs the
probe testbench, does the same for the patched copy of release 1.1,
synthesizes and places the full design, proves the placed netlist equal to
the RTL, runs the early sign-off on the placed layout, and runs the
project's own floorplan, reset, scan and SLVT checks. For release 2.0 it
compares the committed design description with a fresh one from its
generator, runs the lock, design and bench checks of its configuration
(the bench at 1 GHz), and synthesizes, places, proves and early-checks the
grade with its own flow. For release 2.1 it places the grade's synthesized
netlist with the spare cells, runs the floorplan check on that placement
(spares included) and runs the early sign-off of release 2.1's
configuration on it. For release 2.3 it makes the patched copy, runs the
lock, design and bench checks of its configuration (the patched testbench
and its 12 runs at 1 GHz), and synthesizes, places, proves, floorplan-checks
and early-checks release 2.3 with its own synthesis. Release 2.2's fix in
metal is no longer run. The steps run in five lanes side by side, and the
grade's placement, release 2.1's placement and release 2.3's bench and
placement run side by side within the grade's lane. From a clean clone of f1e1213, the declaration of release 2.3, with an
empty HOME, on an otherwise idle machine, it passed all 29 steps in 7
minutes 27 seconds (run C10, 447 s). The longest lane was release 1.0's
function checks, 447 s, and release 2.3's bench took 115 s and its
placement 50 s. Run C9, of ef61d5e beside the record run E3, took 680 s. On an otherwise idle machine the
release 2.2 commit d44c7fd took 17 minutes 59 seconds for its 24 steps
(run C8).

The table gives what CI runs for each release and what only `make signoff`
runs.

| Release | CI (`bash .ci/run`) | Only `make signoff` |
|---|---|---|
| 1.0 | lock, design, bench, coverage, mutants, probe testbench; synthesis, placement, equivalence of the placed netlist, early sign-off; floorplan, reset, scan and SLVT checks | routing, GDS, hand-off, the whole sign-off run, and the rule, clock, cell breakdown and hand-off checks |
| 1.1 | lock, design, bench, coverage, mutants, probe testbench of the patched copy | the ECO, its hand-off, sign-off run and own checks |
| 2.0 | design description, lock, design and bench at 1 GHz; synthesis, placement, equivalence, early sign-off | routing, hand-off, sign-off run and own checks |
| 2.1 | placement with spares, floorplan check with spares, early sign-off | routing, hand-off with the spare report, sign-off run and own checks (spare report and its probe, the checks seen failing on a spare flop with a functional D, unit margin) |
| 2.2 | nothing (replaced by release 2.3; its steps run at commit a7fa071) | nothing |
| 2.3 | the patched copy, lock, design and bench of its configuration (the patched testbench and its 12 runs at 1 GHz, with `reset_edges`); its synthesis, placement, equivalence of the placed netlist, floorplan check and early sign-off | routing, hand-off with the spare report, sign-off run and own checks (fault patches of the change, the timed reset sweep, spare report and its probe, the checks seen failing on a spare flop with a functional D, insertion, unit margin) |

The main make targets are below.

| Target | Result |
|---|---|
| `make synth` | synthesized netlist in `build/synth/` |
| `make place` | floorplan, scan and placement in `build/pnr/` |
| `make layout` | clock trees, routing, fill and GDS in `build/pnr/` |
| `make equiv EQUIV_NETLIST=F` | equivalence of a netlist with the RTL |
| `make signoff` | the layouts, hand-offs, sign-off runs and own checks of releases 1.0, 1.1, 2.0, 2.1 and 2.3 |
| `make handoff` | GDS, netlists, SPEF, SDC, LEF abstract, Liberty, rule and clock reports in `build/handoff/`, with the view checks |
| `make views-update` | the hand-off, then its LEF and Liberty copied to `views/` |
| `make check-floorplan`, `make rule-report`, `make clock-report`, `make cell-breakdown` | own layout checks |
| `make probe-bench`, `make reset-sim`, `make scan-sim`, `make slvt-share` | own simulation and netlist checks |
| `make doc-pictures` | the pictures of the documents from the layout |
| `make eco-source` | the patched copy of the RTL, testbench and SRAM model in `build/eco/src/` |
| `make eco-layout` | the patched synthesis, the patch and the ECO on the routed release 1.0 database, to GDS in `build/eco/pnr/` |
| `make eco-checks` | the own checks and the hand-off of release 1.1 on the ECO database |
| `make eco-paths` | slack of the ECO's touched endpoints before and after |
| `make grade-design`, `make grade-design-check` | the design description of release 2.0 from release 1.1's, or its comparison with the committed one |
| `make grade-synth`, `make grade-place`, `make grade-layout` | synthesis, placement and the whole layout of release 2.0 in `build/1ghz/` |
| `make grade-equiv`, `make grade-early` | equivalence of the grade's placed netlist and its early sign-off |
| `make grade-handoff`, `make grade-views-update` | the hand-off of release 2.0 in `build/1ghz/handoff/`, and its LEF and Liberty copied to `views/umtata_rpi_1ghz/` |
| `make grade-checks` | the own checks of release 2.0, with `grade-abstract` (abstract against release 1.0's) and `grade-insertion` (insertion against release 1.0's at SS, TT and FF) |
| `make spare-place`, `make spare-layout` | placement with spares and the whole layout of release 2.1 in `build/1ghz_spare/`, on the grade's synthesis |
| `make spare-early`, `make spare-check-placement` | release 2.1's early sign-off and floorplan check on its placement |
| `make spare-handoff`, `make spare-views-update` | the hand-off of release 2.1 with its spare report, and its LEF, Liberty and spare report copied to `views/umtata_rpi_1ghz_spare/` |
| `make spare-report`, `make spare-report-probe` | spare inventory and reach from the final layout, and the report seen to fail on a copy without the west region's clusters |
| `make spare-fault-checks` | the floorplan check, scan simulation and cell breakdown seen to fail on a copy with one spare flop's D on a functional net |
| `make spare-margin` | setup margin at SS per unit and region, for a fix in metal |
| `make spare-checks` | every own check of release 2.1 |
| `make metal-source`, `make metal-synth` | the copy of release 1.1's source with release 2.2's patches in `build/metal/src/`, and its synthesis for the proofs |
| `make metal-layout` | release 2.1's layout, then the fix in metal on it, to GDS and picture in `build/1ghz_metal/pnr/` |
| `make metal-handoff`, `make metal-views-update` | the hand-off of release 2.2 with its spare report, and its LEF, Liberty and spare report copied to `views/umtata_rpi_1ghz_metal/` |
| `make metal-mask-compare`, `make metal-mask-probe` | XOR of release 2.1's and 2.2's GDS per layer, and the comparison seen to fail on a copy with one V5 cut moved |
| `make metal-report`, `make metal-report-probe` | spares used and left with the reach of those left, and the report seen to fail with one used spare left off the list |
| `make metal-fault-checks`, `make metal-bench-faults` | the three checks that read the used spares seen to fail on an unlisted spare with a live input, and the four fault patches of the change each failing its test |
| `make metal-paths` | setup and hold at the fix's endpoints in releases 2.1 and 2.2 |
| `make metal-checks` | every own check of release 2.2 |
| `make rst-source`, `make rst-synth` | the copy of release 2.2's source with release 2.3's patches in `build/reset/src/`, and its synthesis in `build/1ghz_reset/synth/` |
| `make rst-place`, `make rst-layout`, `make rst-equiv`, `make rst-early`, `make rst-check-placement` | placement with spares and the whole layout of release 2.3 in `build/1ghz_reset/`, the equivalence of its placed netlist, its early sign-off and floorplan check |
| `make rst-handoff`, `make rst-views-update` | the hand-off of release 2.3 with its spare report, and its LEF, Liberty and spare report copied to `views/umtata_rpi_1ghz_reset/` |
| `make rst-bench-faults` | the three fault patches of the change, each failing `reset_edges` |
| `make rst-timing-sim`, `make metal-timing-sim` | the timed reset sweep on release 2.3's routed netlist, and on release 2.2's, where it fails |
| `make rst-checks` | every own check of release 2.3 |

## Tools

The project needs the `signoff` command, which is its sign-off, and the
design tools that `tools/README.rst` lists with their versions and steps,
together with OpenROAD, Verilator, Yosys and KLayout. The ASAP7 platform is
taken from `$FLOW_HOME/platforms/asap7`; a run-time copy of its LEF goes to
`build/kit/`.

## Documents

- `doc/interface.rst`: ports, messages, registers, timing and resets.
- `doc/plan.rst`: the block plan with its floorplan, clocking and budgets.
- `doc/integration.rst`: what the chip must give and keep.
- `doc/design_review.rst`: review findings and their cover.
- `eco/`: the RTL and testbench change of release 1.1, as patches on the released files.
- `designs/`: the design description of release 2.0, written by `scripts/grade_design.py`.
- `flow/umtata_rpi_1ghz/`: the layout settings of release 2.0, on top of the block's.
- `flow/umtata_rpi_1ghz_spare/`: the layout settings of release 2.1 with its spare cells, on top of the grade's.
- `eco/metal/`: the RTL, testbench and run list change of release 2.2, as patches over release 1.1's, with its design description.
- `flow/umtata_rpi_1ghz_metal/`: the settings of release 2.2's fix in metal, on top of release 2.1's.
- `eco/reset/`: the RTL, testbench and run list change of release 2.3, as patches over release 2.2's, with its design description.
- `flow/umtata_rpi_1ghz_reset/`: the layout settings of release 2.3, on top of release 2.1's.
- `views/`: the committed LEF abstract and timing models of release 1.0, of release 2.0 in `views/umtata_rpi_1ghz/`, of release 2.1 with its spare inventory in `views/umtata_rpi_1ghz_spare/`, of release 2.2 with its spares used and left in `views/umtata_rpi_1ghz_metal/`, and of release 2.3 with its spare inventory in `views/umtata_rpi_1ghz_reset/`.
- `runs/`: the table of runs and a record of each.
