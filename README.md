# Umtata-RPI

Umtata-RPI is the retail price-improvement matching slice of an equities
exchange matching ASIC. It keeps the hidden liquidity of 128 symbols, both
sides, at eight sub-penny improvement levels, and sweeps each retail order
against it in price and time priority, honouring each provider's minimum
execution size, with a fixed latency of 14 cycles. It is one flat block,
`umtata_rpi`, in ASAP7 at 900 MHz, with about 46,600 standard cells and ten
256x64 SRAM macros.

![Placed layout](doc/images/placed.png)

The picture is the placed design of run P2 (`runs/runs.rst`), drawn by
`scripts/layout_picture.tcl` and scaled down. Pool flop arrays stand west of
the macro rows, the walk logic in the band between them, and the output
queues east.

## Targets and results

The table gives each target of the requirements against the latest measured
figure and the run that gave it.

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock | 900 MHz, slow corner, OCV | placed setup WNS +0.026 ns, ideal clocks | P2 |
| Standard cells | about 48,000 | 46,615 synthesized, 53,859 placed with scan, taps and repair | P2 |
| SRAM macros | ten 256x64 | ten `fakeram_256x64` | P2 |
| Retail throughput | one order every 20 cycles | 20 cycles | bench `test=workload` |
| Add and cancel throughput | one every 4 cycles | 4 cycles | bench `test=workload` |
| Retail latency | equal for every order, at most 14 | 14 minimum, 14 maximum | every bench run |
| Starting utilization | 52% | 52.0% | P2 |
| Aspect ratio | about 1.8:1, long east-west | 1.815:1 | P2 |
| SLVT share | at most 32% of cells | 0% | P2 |
| Setup and hold uncertainty | 33 ps and 8 ps | in the constraints | |
| Port budgets | gw 500, tr 445, md 555, axi 1,100 ps | in the constraints, early sign-off passes | CI |
| Signal layers | M1 to M7, M8 and M9 power only | set by the kit rules | P2 |
| Static IR drop | 2% per rail, 1.5 mW per SRAM | not yet run | |

## Status

The specification, RTL, testbench, constraints and the flow through
placement are in place, and the placed design meets the clock with ideal
clocks. The clock trees, routing, GDS and a whole sign-off run are not done
yet, so the block is not signed off. Open items stand in `signoff/pending`.

## Use

The test command is

    bash .ci/run

It runs the testbench with coverage and mutants through `signoff`,
synthesizes and places the full design, proves the placed netlist equal to
the RTL, runs the early sign-off on the placed layout, and runs the project's
own checks. It takes about six minutes with 8 threads.

The main make targets are below.

| Target | Result |
|---|---|
| `make synth` | synthesized netlist in `build/synth/` |
| `make place` | floorplan, scan, placement in `build/pnr/` |
| `make equiv EQUIV_NETLIST=F` | equivalence of a netlist with the RTL |
| `make check-floorplan` | floorplan and scan target check |
| `make reset-sim`, `make scan-sim`, `make slvt-share` | own checks |
| `make signoff` | the whole sign-off run |

## Tools

The project needs the `signoff` command, which is its sign-off, and the
design tools listed with their versions and steps in `tools/README.rst`,
together with OpenROAD, Verilator, Yosys and KLayout. The ASAP7 platform is
taken from `$FLOW_HOME/platforms/asap7`.

## Documents

- `doc/interface.rst`: ports, messages, registers, timing and resets.
- `doc/plan.rst`: the block plan with its floorplan, clocking and budgets.
- `doc/integration.rst`: what the chip must give and keep.
- `doc/design_review.rst`: review findings and their cover.
- `runs/`: the table of runs and a record of each.
