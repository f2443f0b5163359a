.. ----------------------------------------------------------------
.. 2026-12-23-release-1.1.rst
.. Checks on the release 1.0 layout for release 1.1
.. ----------------------------------------------------------------

=====================================
Run Record: Checks for Release 1.1
=====================================

1. Sampled DRC of the Release 1.0 Layout
========================================

The DRC of the ``signoff`` command cuts the die into 299 windows of about
10 um (23 columns and 13 rows) and runs the flow's KLayout deck on 60 of
them, drawn by the run's seed with the windows that hold more signal wire
drawn more often. Markers in the rules that stock blocks break too are
counted and not judged. The release run R4 checked the 60 windows of the
default seed (0) alone, so further seeds were drawn on the same layout.

Each run was ``signoff run signoff/umtata_rpi.toml --only drc --seed N -j 2``
with its own output folder, on the routed database that ``make layout`` had
just rebuilt from the current commit. D0 and D1 ran side by side on four
cores, then D2 and D3. No RTL, constraint or layout script has changed
since b7eb482. D0 repeats the default draw of R4 and gave the same count as
R4::

    PASS  drc          3 of 3 items passed, 1207 s
            note: the deck ran on 60 of the die's 299 windows; --seed draws others
            note: 40391 markers lie in 14 rules that stock blocks break too, and are not judged

The check writes a cut layout of each window it runs. The cut keeps whole
every shape that touches the window or its halo, so rails and straps reach
across the die. The window of each cut was taken by ``scripts/drc_windows.py``
as the grid cell that all its shapes touch, bar one small cell of 31 shapes
that some cuts keep away from the window. A window is new when no run
before it in the order D0 to D3 checked it. The script was seen to fail on
an empty folder::

    drc_windows: FAIL /tmp/drcw_empty holds no drc/window*.gds

The table below gives each run, with its wall time and peak memory.

===== ===== ======= =========== ============ ================= ======= ========
Run   Seed  Windows New windows Markers,     Markers, stock    Time    Peak
                                other rules  rules                     memory
===== ===== ======= =========== ============ ================= ======= ========
D0    0     60      60          0            40,391 in 14      1,208 s 2.5 GB
D1    1     60      37          0            40,087 in 13      1,202 s 2.5 GB
D2    2     60      25          0            39,614 in 14      1,258 s 2.5 GB
D3    3     60      13          0            39,915 in 12      1,263 s 2.5 GB
===== ===== ======= =========== ============ ================= ======= ========

Together the four draws checked 135 of the 299 windows. No marker lay
outside the stock rules in any of them. The stock markers fall in 15 rules
over the four draws, since GATE.S.1 appears in D1 and D2 alone and V1.S.4
in D0 alone. They lie in the kit's cells and their abutment, in the M4 and
M5 spacing rules that the technology LEF does not give the router, and in
the via arrays of the supply grid. Each new seed adds fewer new windows,
because the draw keeps returning to the windows with the most signal wire.

2. Faults of the Probe Testbench
================================

Two survivors of the sign-off mutant check, the SRAM enable tied to 1 at
the macro pin and ``add_same_bank`` tied to 1, were named in release 1.0 as
caught by the probe testbench. Each is now a ``[[fault]]``, a patch applied
to the copy that the ``signoff`` command makes, with the probe testbench as
its command.

Release 1.0's probe testbench samples the SRAM wrapper ports, and the
enable fault ties the enable behind them, at the macro pin. With that patch
applied to a scratch copy, release 1.0's probe testbench passed all 11 of
its runs, so the claim of release 1.0 held for the same-bank fault alone.
The probe testbench is held by the lock, so it stays as released. The
testbench patch of release 1.1 samples the enable, write enable and address
at the pins of the ten macros, and with the enable patch applied to a
scratch copy of the patched source every one of its runs fails in the first
judged cycle::

    BENCH FAIL SRAM use in cycle 5, idle: level ce 11111111 we 00000000 ... (test workload, cycle 6)
    PROBE-BENCH FAIL: 12 of 12 runs failed

The faults are therefore planted as below.

============================ ============================== =========================================
Fault                        Configuration                  Command and the line it must print
============================ ============================== =========================================
``add_same_bank_stuck``      release 1.0 and release 1.1    ``make probe-bench``,
                                                            ``PROBE-BENCH FAIL: 11 of 11 runs failed``
                                                            (release 1.0); ``make eco-probe-bench``,
                                                            ``PROBE-BENCH FAIL: 12 of 12 runs failed``
                                                            (release 1.1)
``sram_ce_stuck``            release 1.1                    ``make eco-probe-bench``,
                                                            ``PROBE-BENCH FAIL: 12 of 12 runs failed``
============================ ============================== =========================================

The same-bank fault fails in the add's cycle 2, where the plan writes the
new record::

    BENCH FAIL SRAM use in cycle 33, cycle 2 of the message taken at 31: ... banks read 00 write 01 ... (test workload, cycle 36)

The faults check of each configuration runs in the record run R5 and the
release run R6, whose lines are given in the README.

3. Not Checked
==============

- 164 of the 299 windows have not been checked by DRC on this layout.
  The draw favours windows with more signal wire, so those left out tend to
  hold less of it. More seeds were not run, for time.
- The LVS of the command extracts no device and takes the SRAMs as black
  boxes. Nothing here widens it.
- The enable fault ties all ten SRAMs, where the mutant tied one. The probe
  testbench judges each SRAM's enable on its own, so one tied enable fails
  in the same cycle, but that case was not run.
