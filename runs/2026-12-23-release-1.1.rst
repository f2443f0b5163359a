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

Two survivors of the sign-off mutant check are caught only by the probe
testbench, which the sign-off bench cannot hold. Each is now a
``[[fault]]`` of the sign-off configuration, a patch applied to the copy
that the command makes, with ``make probe-bench`` as its command.

============================ ======================================== =============
Fault                        Patch                                    Probe runs
============================ ======================================== =============
``sram_ce_stuck``            ``ce_in`` of the macro tied to 1 in the  11 of 11
                             SRAM wrapper, so in all ten SRAMs        failed
``add_same_bank_stuck``      ``add_same_bank`` tied to 1 in the       11 of 11
                             sweep engine                             failed
============================ ======================================== =============

The mutant check had tied the enable at the macro pin, behind the wrapper
port. The probe testbench then sampled the wrapper ports, and with the
patch applied to a scratch copy it passed all 11 runs. It now samples the
enable, write enable and address at the pins of the ten macros (70b4103),
and with the patch the first judged cycle fails::

    BENCH FAIL SRAM use in cycle 5, idle: level ce 11111111 we 00000000 ... (test workload, cycle 6)
    PROBE-BENCH FAIL: 11 of 11 runs failed

Without the patch it still passes all 11 runs. The same-bank fault fails in
the add's cycle 2, where the plan writes the new record::

    BENCH FAIL SRAM use in cycle 33, cycle 2 of the message taken at 31: ... banks read 00 write 01 ... (test workload, cycle 36)

The check was ``signoff run signoff/umtata_rpi.toml --only faults -j 3``,
in 563 s with a peak of 0.9 GB. It ran the probe testbench on a clean copy
first, which passed, and the report gives each fault as below::

    PASS  faults       2 of 2 items passed, 562 s
    sram_ce_stuck        pass  the command exited with 2 and printed 'PROBE-BENCH FAIL: 11 of 11 runs failed'
    add_same_bank_stuck  pass  the command exited with 2 and printed 'PROBE-BENCH FAIL: 11 of 11 runs failed'

It was seen to fail once, on a scratch configuration whose enable fault
expected ``10 of 11 runs failed``::

    FAIL  faults       0 of 1 items passed, 315 s
            fail sram_ce_stuck: the command exited with 2 and did not print 'PROBE-BENCH FAIL: 10 of 11 runs failed'

3. Not Checked
==============

- 164 of the 299 windows have not been checked by DRC on this layout.
  The draw favours windows with more signal wire, so those left out tend to
  hold less of it. More seeds were not run, for time.
- No whole sign-off run was made after these changes. The drc and faults
  checks were run alone, and the other checks stand as R4 left them.
- The LVS of the command extracts no device and takes the SRAMs as black
  boxes. Nothing here widens it.
- The enable fault ties all ten SRAMs, where the mutant tied one. The probe
  testbench judges each SRAM's enable on its own, so one tied enable fails
  in the same cycle, but that case was not run.
