# Umtata-RPI

Umtata-RPI is the retail price-improvement matching slice of an equities
exchange matching ASIC. It keeps the hidden liquidity of 128 symbols, both
sides, at eight sub-penny improvement levels, and sweeps each retail order
against it in price and time priority, honouring each provider's minimum
execution size, with a fixed latency of 14 cycles. It is one flat block,
`umtata_rpi`, in ASAP7 at 900 MHz, with 46,600 synthesized standard cells
(55,300 placed, with scan, clock tree, repair and taps) and ten 256x64 SRAM
macros.

![Routed layout](doc/images/layout.png)

The picture is the routed block of the release run (`runs/runs.rst`), drawn
by `scripts/layout_picture.tcl` and scaled down. The pool's flop arrays stand
west of the two macro rows, the walk logic in the band between the rows, and
the output queues and the AXI4-Lite block east.

## Targets and results

The table gives each target of the requirements against the measured figure
and the run that gave it. Runs are listed in `runs/runs.rst`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock | 900 MHz at SS, 0.63 V, 100 C with OCV | setup slack +98 ps (SS), hold slack +13 ps (FF) | R1 |
| Setup and hold uncertainty | 33 ps and 8 ps | in the constraints, held by sign-off | R1 |
| Port budgets | gw 500, tr 445, md 555, axi 1,100 ps | in the constraints, held by sign-off | R1 |
| Standard cells | about 48,000 | 46,626 synthesized, 55,295 placed | R1 |
| SRAM macros | ten 256x64 | ten `fakeram_256x64` | R1 |
| Retail throughput | one order every 20 cycles | 20 cycles | bench `test=workload` |
| Add and cancel throughput | one every 4 cycles | 4 cycles | bench `test=workload` |
| Retail latency | equal for every order, at most 14 | 14 minimum, 14 maximum | all bench runs |
| Outline | about 1.8:1, long east-west | core 219.4 x 121.0 um (1.81:1) | R1 |
| Starting utilization | 52% | 52.0% at the floorplan, 59.1% routed | R1 |
| SLVT share | at most 32% of cells | 0% | R1 |
| Signal layers | M1 to M7, M8 and M9 for power | no signal wire on M8 or M9 | R1 |
| Static IR drop | 2% per rail, 1.5 mW per SRAM | 1.68% (estimate, typical-only SRAM view) | R1 |
| Reserved M6 and M7 tracks | no block shape | 0 of 66,284 shapes | rule report, R1 |
| Padding | every qualifying cell | 29,687 of 29,687 | rule report, R1 |
| Clock trunks on M6 and M7 | no trunk wire below M6 beyond stubs | 5 short pieces below M6, open | rule report, R1 |

## Status

The RTL is frozen at commit 91f2398. The release run R1 rebuilt the design
from a clean checkout to GDS with `make signoff`, and the `signoff` command
gave SIGNOFF PASS in both modes at every corner. The block is still not
signed off: the project's rule report finds 5 short pieces of clock trunk
wire below M6 (0.2 to 3.9 um), which stand open in `signoff/pending`. All
other own checks pass. Coverage is 100% of lines and 99.7% of branches, and
28 of 30 and 18 of 20 mutants are caught.

## Use

The test command is

    bash .ci/run

It runs the testbench with coverage and mutants through `signoff`,
synthesizes and places the full design, proves the placed netlist equal to
the RTL, runs the early sign-off on the placed layout, and runs the project's
own floorplan, reset, scan and SLVT checks. It takes about seven minutes on 8
threads.

The main make targets are below.

| Target | Result |
|---|---|
| `make synth` | synthesized netlist in `build/synth/` |
| `make place` | floorplan, scan and placement in `build/pnr/` |
| `make layout` | clock trees, routing, fill and GDS in `build/pnr/` |
| `make equiv EQUIV_NETLIST=F` | equivalence of a netlist with the RTL |
| `make signoff` | the whole layout, the sign-off run and the own checks |
| `make handoff` | GDS, netlist, SDC, LEF abstract, Liberty and rule report in `build/handoff/` |
| `make check-floorplan`, `make rule-report`, `make clock-report` | own layout checks |
| `make reset-sim`, `make scan-sim`, `make slvt-share` | own simulation and netlist checks |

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
- `runs/`: the table of runs and a record of each.
