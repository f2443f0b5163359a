.. ----------------------------------------------------------------
.. runs.rst
.. Table of layout and sign-off runs
.. ----------------------------------------------------------------

=================
Umtata-RPI Runs
=================

Each row is one run of the flow that decided something. Slacks are at the
slow corner for setup and the fast corner for hold, in ns. Overflow is the
global router's, in tracks. Area is the standard-cell area without the
macros. A dash marks a figure that the stage does not give.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - P1
     - placement, regions holding registers only
     - --
     - --
     - --
     - 927,000
     - --
     - --
     - trial netlist, section 3
   * - P2
     - placement, read and write logic pulled into the regions
     - +0.026
     - 0.000
     - +0.019 (ideal clocks, slow corner)
     - 2
     - --
     - 8,049
     - trial netlist, section 3
   * - S1
     - sign-off, first routed layout
     - +0.092
     - 0.000
     - -0.014 (shift, FF)
     - 0
     - 6
     - 8,519
     - first full pass, section 4
   * - S2
     - sign-off
     - +0.107
     - 0.000
     - +0.010
     - 0
     - 0
     - 8,558
     - first full pass, section 4
   * - S3
     - sign-off
     - +0.082
     - 0.000
     - +0.010
     - 0
     - 0
     - 8,549
     - first full pass, section 4
   * - S4
     - sign-off, every check but the record
     - +0.078
     - 0.000
     - +0.014
     - 0
     - 0
     - 8,549
     - first full pass, section 4
   * - S5
     - sign-off, supply pins on M9 alone; open on the record only
     - +0.098
     - 0.000
     - +0.013
     - 0
     - 0
     - 8,556
     - first full pass, section 4
   * - R1
     - release: make signoff from a clean checkout, SIGNOFF PASS
     - +0.098
     - 0.000
     - +0.013
     - 0
     - 0
     - 8,556
     - first full pass, section 6
   * - T1 to T5
     - trial layouts to detailed routing, rule report only
     - --
     - --
     - --
     - 1 in T1, then 0
     - --
     - --
     - closure, section 2
   * - T6
     - trial layout, sign-off slack and clocks only
     - +0.062
     - 0.000
     - +0.016
     - 0
     - 0
     - 8,257
     - closure, sections 2 and 3
   * - S6
     - sign-off from a clean clone, every check but the record
     - +0.062
     - 0.000
     - +0.016
     - 0
     - 0
     - 8,257
     - closure, section 6
   * - R2
     - record run: make signoff --record from a clean clone, SIGNOFF PASS
     - +0.062
     - 0.000
     - +0.016
     - 0
     - 0
     - 8,257
     - closure, section 10
   * - R3
     - make signoff --release from a clean clone beside the checkout,
       SIGNOFF PASS; the hand-off constraints changed after it
     - +0.062
     - 0.000
     - +0.016
     - 0
     - 0
     - 8,257
     - closure, section 10
   * - R4
     - release 1.0: make signoff --release from a clean clone of b7eb482
       beside the checkout, SIGNOFF PASS, hand-off built and checked
     - +0.062
     - 0.000
     - +0.016
     - 0
     - 0
     - 8,257
     - closure, section 10
   * - D0
     - DRC alone on the release 1.0 layout, seed 0, the draw of R4, 60 of 299
       windows
     - --
     - --
     - --
     - --
     - 0
     - --
     - release 1.1 checks, section 1
   * - D1
     - DRC alone on the release 1.0 layout, seed 1, 60 of 299
       windows, 37 of them new
     - --
     - --
     - --
     - --
     - 0
     - --
     - release 1.1 checks, section 1
   * - D2
     - DRC alone on the release 1.0 layout, seed 2, 60 of 299
       windows, 25 of them new
     - --
     - --
     - --
     - --
     - 0
     - --
     - release 1.1 checks, section 1
   * - D3
     - DRC alone on the release 1.0 layout, seed 3, 60 of 299
       windows, 13 of them new, 135 in D0 to D3
     - --
     - --
     - --
     - --
     - 0
     - --
     - release 1.1 checks, section 1
   * - X1
     - release 1.1 ECO to GDS, first complete run
     - -0.013 (flow extraction)
     - -0.013
     - +0.009
     - 0
     - 0
     - 8,438
     - release 1.1 ECO, section 4
   * - X2
     - release 1.1 ECO to GDS, suspension as a last gate of the status
     - +0.016 (flow extraction)
     - 0.000
     - +0.017
     - 0
     - 0
     - --
     - release 1.1 ECO, section 4
   * - X3
     - sign-off of X2, logic, timing, layout and decks groups
     - --
     - --
     - --
     - --
     - 0
     - --
     - release 1.1 ECO, section 5
   * - X4
     - ECO to GDS with locked start cells and port-side scan rewires, and
       its sign-off of the logic, timing and layout groups
     - +0.023
     - 0.000
     - +0.016
     - 0
     - 0
     - 8,323
     - release 1.1 ECO, section 5
   * - X5
     - ECO to GDS with the start cells' own status restored and ports read
       behind their hold buffers; own checks of the ECO database
     - +0.015 (flow extraction)
     - 0.000
     - +0.017
     - 0
     - 0
     - --
     - release 1.1 ECO, section 5
   * - R5
     - record run, ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of
       245b2ac: SIGNOFF PASS for release 1.0 and release 1.1, every own
       check passed
     - +0.062 / +0.027
     - 0.000
     - +0.016 / +0.016
     - 0
     - 0
     - 8,257 / 8,323
     - release 1.1 ECO, section 8
   * - R6
     - release run, ``make signoff`` in a clean clone of 27f456c beside the
       checkout: SIGNOFF PASS for release 1.0 and release 1.1 with lock and
       record compared, every own check of both databases passed
     - +0.062 / +0.027
     - 0.000
     - +0.016 / +0.016
     - 0
     - 0
     - 8,257 / 8,323
     - release 1.1 ECO, section 10
   * - C0
     - CI, ``.ci/run`` in a clean clone of 9ea71b8 with an empty HOME on an
       otherwise idle machine, steps in sequence: 13 passed in 35 min
     - --
     - --
     - --
     - --
     - --
     - --
     - release 1.1 testbench, section 5
   * - B1
     - function checks of release 1.1 on the tightened testbench of 72c347f:
       12 bench runs pass, coverage 100% and 99.7%, mutants 28 of 30 and 18
       of 20 with release 1.0's survivors
     - --
     - --
     - --
     - --
     - --
     - --
     - release 1.1 testbench, section 4
   * - R7
     - ``make signoff`` in a clean clone of 9ea71b8 beside the checkout on the
       replaced machine: SIGNOFF PASS for release 1.0 with lock and record
       compared; stopped during the ECO sign-off
     - +0.062
     - 0.000
     - +0.016
     - 0
     - 0
     - 8,257
     - release 1.1 testbench, section 7
   * - R8
     - ``make signoff`` in a clean clone of 72c347f beside the checkout:
       SIGNOFF PASS for release 1.0 with lock and record compared; release
       1.1 stopped after 24 passed checks, its faults line stale
     - +0.062 / --
     - 0.000
     - +0.016 / --
     - 0
     - 0
     - 8,257
     - release 1.1 testbench, section 7
   * - F9
     - faults check of release 1.1 alone in a clean clone of 2dc156a: both
       probe testbench faults fail 13 of 13 runs, as configured
     - --
     - --
     - --
     - --
     - --
     - --
     - release 1.1 testbench, section 7
   * - C3
     - CI, ``.ci/run`` in four lanes in a clean clone of 2dc156a with an
       empty HOME on an otherwise idle machine: 13 passed in 27 min 55 s
     - --
     - --
     - --
     - --
     - --
     - --
     - release 1.1 testbench, section 5
   * - B2
     - function checks of release 1.1 on 832b7ec in the checkout, each
       test of the testbench in a process of its own: 12 runs pass, 28 of
       30 and 18 of 20 mutants, release 1.0's four survivors
     - --
     - --
     - --
     - --
     - --
     - --
     - release 1.1 testbench, section 4
   * - C4
     - CI, ``.ci/run`` in four lanes in a clean clone of 832b7ec with an
       empty HOME on an otherwise idle machine: 13 passed in 14 min 11 s
     - --
     - --
     - --
     - --
     - --
     - --
     - release 1.1 testbench, section 5
   * - R9
     - ``make signoff`` in a clean clone of dfc85f7: stopped after 12
       passed checks of release 1.0, when the testbench of release 1.1
       changed
     - --
     - --
     - --
     - --
     - --
     - --
     - release 1.1 testbench, section 7
   * - R10
     - ``make signoff`` in a clean clone of 832b7ec beside the checkout:
       SIGNOFF PASS for release 1.0 and release 1.1 with lock and record
       compared, every own check passed; figures of release 1.0 / 1.1
     - +0.062 / +0.027
     - 0.000
     - +0.016 / +0.016
     - 0
     - 0
     - 8,257 / 8,323
     - release 1.1 testbench, section 7
   * - K1
     - release 2.0, first layout at 1 GHz with release 1.0's
       scripts: timing met, clock insertion 15 and 21 ps over
       release 1.0's
     - +0.049
     - 0.000
     - +0.017
     - 0
     - --
     - 8,503
     - release 2.0 at 1 GHz, section 2
   * - K2
     - release 2.0, trunk root on LVT and clk_axi chain to the
       figure: one trunk run off M6-M7 in the rule report
     - +0.031
     - 0.000
     - +0.016
     - 0
     - --
     - 8,507
     - release 2.0 at 1 GHz, section 2
   * - K3
     - release 2.0, trunk net moved out of its routing cell:
       rule report pass; sign-off power and drop
     - +0.031
     - 0.000
     - +0.016
     - 0
     - --
     - 8,507
     - release 2.0 at 1 GHz, sections 2 and 3
   * - K4
     - release 2.0, SRAM clocks one BUFx4f stage later:
       clk_axi 13 ps under release 1.0's
     - +0.038
     - 0.000
     - +0.016
     - 0
     - --
     - --
     - release 2.0 at 1 GHz, section 2
   * - K5
     - release 2.0, clk_axi chain past the figure: stopped by
       the overflow gate on a stale marker
     - --
     - --
     - --
     - 1 (stale)
     - --
     - --
     - release 2.0 at 1 GHz, section 2
   * - K6
     - release 2.0, stale markers cleared: insertion +5.3 and
       -0.9 ps, SRAM lead 28 ps
     - +0.041
     - 0.000
     - +0.013
     - 0
     - 0
     - 8,497
     - release 2.0 at 1 GHz, section 2
   * - K7
     - sign-off of K6 with ``--record``: SIGNOFF PASS for
       release 2.0, 31 passed
     - +0.046
     - 0.000
     - +0.010
     - 0
     - 0
     - 8,385
     - release 2.0 at 1 GHz, section 5
   * - W1
     - hand-off of release 1.0's database with the models'
       joint switching off: models within 1.3 ps
     - --
     - --
     - --
     - --
     - --
     - --
     - release 2.0 at 1 GHz, section 4
   * - C5
     - CI, ``.ci/run`` in five lanes in a clean clone of
       e4538d8 beside K7: 19 passed in 22 min 22 s
     - --
     - --
     - --
     - --
     - --
     - --
     - release 2.0 at 1 GHz, section 6
   * - R11
     - ``make signoff`` in a clean clone of b86a573 beside the checkout:
       SIGNOFF PASS for releases 1.0, 1.1 and 2.0 with lock and record
       compared, every own check passed; figures of release 2.0
     - +0.046
     - 0.000
     - +0.010
     - 0
     - 0
     - 8,385
     - release 2.0 at 1 GHz, section 7
   * - Q1
     - release 2.1: spares after global placement, to GDS with the
       grade's flow; spare flops taken to RVT by repair
     - +0.044
     - 0.000
     - +0.013
     - --
     - 0
     - --
     - release 2.1 spare base, section 2
   * - Q2
     - Q1 with every other cell held around the trunk-load move
     - +0.044
     - 0.000
     - +0.013
     - --
     - 0
     - --
     - release 2.1 spare base, section 2
   * - W6
     - Q2's detailed route stage on a copy with one held neighbour
       shifted by one site: the stage fails
     - --
     - --
     - --
     - --
     - --
     - --
     - release 2.1 spare base, section 4
   * - Q3
     - spare flops kept out of repair once their leaves stand: LVT
       kept; ``clk_axi`` insertion 12.4 ps under release 1.0's at SS
     - +0.071
     - 0.000
     - +0.014
     - 0
     - 0
     - 8,680
     - release 2.1 spare base, section 2
   * - Q4
     - ``clk_axi`` chain built 20 ps past release 1.0's insertion and
       trimmed on extracted wires: +0.3 ps at SS
     - +0.051
     - 0.000
     - +0.013
     - 0
     - 0
     - 8,635
     - release 2.1 spare base, section 2
   * - Q5
     - sign-off of Q4 with ``--record``: SIGNOFF PASS for
       release 2.1, 31 passed; own checks of release 2.1 passed
     - +0.050
     - 0.000
     - +0.011
     - 0
     - 0
     - 8,523
     - release 2.1 spare base, section 6
   * - C6
     - CI, ``.ci/run`` in a clean clone of 7425fc4 beside R12: 22 passed
       in 18 min 23 s
     - --
     - --
     - --
     - --
     - --
     - --
     - release 2.1 spare base, section 7
   * - R12
     - ``make signoff`` in a clean clone of 7425fc4 beside the checkout:
       SIGNOFF PASS for releases 1.0, 1.1, 2.0 and 2.1 with lock and record
       compared, every own check passed; figures of release 2.1
     - +0.050
     - 0.000
     - +0.011
     - 0
     - 0
     - 8,523
     - release 2.1 spare base, section 8
   * - N1
     - release 2.2, the fix's nets routed by OpenROAD's detailed router with
       every other wire special, spliced: 30 spacing faults beside held wires
     - --
     - --
     - --
     - 0
     - 30
     - 8,523
     - release 2.2 metal-only fix, section 2
   * - N2
     - release 2.2, the same routed by the flow's router, round 1, spliced
     - --
     - --
     - --
     - 0
     - 2
     - 8,523
     - release 2.2 metal-only fix, section 2
   * - N3
     - release 2.2, round 2 with N2's two places kept clear, spliced, final
       stage and hand-off (flow's extraction)
     - +0.051
     - 0.000
     - +0.013
     - 0
     - 0
     - 8,523
     - release 2.2 metal-only fix, sections 2 and 3
   * - N4
     - ``signoff run signoff/umtata_rpi_1ghz_metal.toml --record`` on N3:
       SIGNOFF PASS (31), frozen base layers and V5 to M9 unchanged, every
       own check of release 2.2 passed
     - +0.048
     - 0.000
     - +0.010
     - 0
     - 0
     - 8,523
     - release 2.2 metal-only fix, section 7
   * - C7
     - CI, ``.ci/run`` in a clean clone of 610592f beside R13: 24 passed in
       16 min 2 s, release 2.2's bench 302 s
     - --
     - --
     - --
     - --
     - --
     - --
     - release 2.2 metal-only fix, section 8
   * - R13
     - ``make signoff`` in a clean clone of 610592f beside the checkout:
       SIGNOFF PASS for releases 1.0, 1.1, 2.0 and 2.1, SIGNOFF FAIL for
       release 2.2 on its rebuilt spare report alone (31 passed); every own
       check passed
     - +0.048
     - 0.000
     - +0.010
     - 0
     - 0
     - 8,523
     - release 2.2 metal-only fix, section 9
   * - R14
     - ``make signoff`` in a clean clone of d44c7fd beside the checkout:
       SIGNOFF PASS for releases 1.0, 1.1, 2.0, 2.1 and 2.2 (32 passed),
       every own check passed, final DEFs the checkout's; release 2.2
       declared
     - +0.048
     - 0.000
     - +0.010
     - 0
     - 0
     - 8,523
     - release 2.2 metal-only fix, section 10
   * - C8
     - CI, ``.ci/run`` in a clean clone of d44c7fd on an otherwise idle
       machine: 24 passed in 17 min 59 s
     - --
     - --
     - --
     - --
     - --
     - --
     - release 2.2 metal-only fix, section 11
   * - E1
     - release 2.3, first layout of its own synthesis with release 2.1's
       settings to the final stage; sign-off without the testbench checks:
       21 passed, the core synchronizer's stages 180 um apart
     - +0.056
     - 0.000
     - +0.009
     - 0
     - 0
     - 8,553
     - release 2.3 edge-asserted clears, section 3
   * - E2
     - release 2.3 with each new synchronizer's first stage placed beside
       its second; sign-off: 31 passed, record failed on the missing row
     - +0.043
     - 0.000
     - +0.008
     - 0
     - 0
     - 8,497
     - release 2.3 edge-asserted clears, section 3
   * - E3
     - ``signoff run signoff/umtata_rpi_1ghz_reset.toml --record`` on E2:
       SIGNOFF PASS (31), every own check of release 2.3 passed
     - +0.043
     - 0.000
     - +0.008
     - 0
     - 0
     - 8,497
     - release 2.3 edge-asserted clears, section 6
   * - C9
     - CI, ``.ci/run`` in a clean clone of ef61d5e beside E3: 29 passed in
       11 min 20 s, release 2.3's bench 224 s
     - --
     - --
     - --
     - --
     - --
     - --
     - release 2.3 edge-asserted clears, section 6
   * - R15
     - ``make signoff`` in a clean clone of 60f193c beside the checkout:
       SIGNOFF PASS for releases 1.0, 1.1, 2.0, 2.1 and 2.3 (32 passed),
       every own check passed, final DEFs the checkout's; release 2.3
       declared
     - +0.043
     - 0.000
     - +0.008
     - 0
     - 0
     - 8,497
     - release 2.3 edge-asserted clears, section 7
   * - C10
     - CI, ``.ci/run`` in a clean clone of f1e1213 on an otherwise idle
       machine: 29 passed in 7 min 27 s
     - --
     - --
     - --
     - --
     - --
     - --
     - release 2.3 edge-asserted clears, section 7
