# Umtata-RPI

Umtata-RPI is the retail price-improvement matching slice of an equities
exchange matching ASIC. It keeps the hidden liquidity of 128 symbols, both
sides, at eight sub-penny improvement levels, and sweeps each retail order
against it in price and time priority, honouring each provider's minimum
execution size, with a fixed latency of 14 cycles. It is one flat block,
`umtata_rpi`, in ASAP7 at 900 MHz, with 46,600 synthesized standard cells
(53,400 placed with scan, clock trees, repair and port buffers, 57,200 with
taps and end caps) and ten 256x64 SRAM macros.

![Routed layout](doc/images/layout.png)

The picture is the routed block of the release run R4 (`runs/runs.rst`),
drawn by `scripts/layout_picture.tcl` and scaled down by
`make doc-pictures`. The pool's flop arrays stand west of the two macro
rows, the walk logic in the band between the rows, and the output queues
and the AXI4-Lite block east.

## Release 1.0

Release 1.0 is commit b7eb482. Each release is named by its commit, and the
repository holds no release tags. The commits after b7eb482 change no RTL,
constraint or layout script of the block. The release run R4 was
`make signoff SIGNOFF_ARGS=--release` in a clean clone of b7eb482 beside the
project's own checkout, so the lock and the recorded figures were compared. The `signoff` command gave SIGNOFF PASS in
both modes at every corner, every own check passed (the rule report
included), and `make handoff` built and checked every view from the routed
database of that run. The block is signed off. `signoff/pending` holds no
open item. Figures that rest on the typical-only SRAM view (power, static
drop, and the timing of paths through an SRAM) are estimates.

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
(`runs/2026-12-23-closure.rst`, section 9).

The DRC and LVS of the `signoff` command cover less than a foundry sign-off.
DRC runs the flow's KLayout deck on 60 of the die's 299 windows of about
10 um in each run, and counts without judging the markers in the rules that
stock blocks break too (40,391 markers in 14 rules in R4). Three more draws
on the same layout (runs D1 to D3) also found no marker outside those rules,
and with R4's draw they cover 135 of the 299 windows
(`runs/2026-12-23-release-1.1.rst`, section 1). LVS traces the GDS's metal
and vias to the pins of every cell and holds each cell to its library's
layout, but extracts no device, and it takes the ten SRAMs as black boxes
whose pins alone are compared. The chip must run full DRC and LVS on the
merged GDS (`doc/integration.rst`, section 9).

## Use

The test command is

    bash .ci/run

It runs the testbench with coverage and mutants through `signoff`, runs the
probe testbench, synthesizes and places the full design, proves the placed
netlist equal to the RTL, runs the early sign-off on the placed layout, and
runs the project's own floorplan, reset, scan and SLVT checks. It took 10
minutes on a clean clone with 8 threads.

The main make targets are below.

| Target | Result |
|---|---|
| `make synth` | synthesized netlist in `build/synth/` |
| `make place` | floorplan, scan and placement in `build/pnr/` |
| `make layout` | clock trees, routing, fill and GDS in `build/pnr/` |
| `make equiv EQUIV_NETLIST=F` | equivalence of a netlist with the RTL |
| `make signoff` | the whole layout, the hand-off, the sign-off run and the own checks |
| `make handoff` | GDS, netlists, SPEF, SDC, LEF abstract, Liberty, rule and clock reports in `build/handoff/`, with the view checks |
| `make views-update` | the hand-off, then its LEF and Liberty copied to `views/` |
| `make check-floorplan`, `make rule-report`, `make clock-report`, `make cell-breakdown` | own layout checks |
| `make probe-bench`, `make reset-sim`, `make scan-sim`, `make slvt-share` | own simulation and netlist checks |
| `make doc-pictures` | the pictures of the documents from the layout |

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
- `views/`: the committed LEF abstract and timing models.
- `runs/`: the table of runs and a record of each.
