# ------------------------------------------------------------------
# umtata_rpi_1ghz_reset.toml
# Sign-off of the grade with edge-asserted clears
# ------------------------------------------------------------------

include = "signoff/umtata_rpi_1ghz.limits.toml"
design  = "eco/reset/design.json"

related_clocks = [["clk_core", "clk_axi"]]

# Release 2.3 lays out the synthesis of its own RTL, so the final
# netlist with its spare cells is proved against that netlist.
[files]
synth = "build/1ghz_reset/synth/umtata_rpi.v"
def   = "build/1ghz_reset/pnr/final.def"
gds   = "build/1ghz_reset/pnr/final.gds"

# The constraints take the grade's periods, in ps, from these variables.
[[mode]]
name = "func"
sdc  = ["constraints/umtata_rpi.func.sdc"]
vars = { CLK_CORE_PERIOD_PS = "1000", CLK_AXI_PERIOD_PS = "2000" }

[[mode]]
name = "shift"
sdc  = ["constraints/umtata_rpi.shift.sdc"]

[[macro]]
name  = "fakeram_256x64"
model = ["build/reset/src/models/fakeram_256x64.v"]

# ------------------------------------------------------------------
# Ports the specification's limits leave open
# ------------------------------------------------------------------

# Scan ends, timed to clk_core in functional mode like the indicator link
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# Clocks and resets keep the driver of every other port
[[timing.port]]
name   = "clk_*"
modes  = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "rst_*"
modes  = ["func"]
driver = "BUFx2_ASAP7_75t_R"

# Shift mode: every port at a quarter of the 10 ns tester period
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# ------------------------------------------------------------------
# Scan and test structures
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flops become scan flops and the chains are stitched after placement, so the synthesized netlist has the scan ports tied off"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from the clk_core tree to the clk_axi tree"

# ------------------------------------------------------------------
# Reset crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_axi_n"]
modes  = ["func"]
reason = "asynchronous reset ports, asserted at the port and released through two-stage reset synchronizers, whose outputs reach the synchronous clears only through a second two-stage synchronizer that asserts on a clock edge"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_axi_n"]
modes  = ["shift"]
reason = "the reset synchronizers stay out of the scan chains, so shift mode sees the same reset paths"

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

[power]
workload = "test=workload"

# ------------------------------------------------------------------
# Committed hand-off views
# ------------------------------------------------------------------

# make rst-views-update renews the copies from build/1ghz_reset/handoff.
[[rebuilt]]
committed = "views/umtata_rpi_1ghz_reset/umtata_rpi.lef"
built     = "build/1ghz_reset/handoff/umtata_rpi.lef"

[[rebuilt]]
committed = "views/umtata_rpi_1ghz_reset/umtata_rpi.*.lib"
built     = "build/1ghz_reset/handoff/umtata_rpi.*.lib"

[[rebuilt]]
committed = "views/umtata_rpi_1ghz_reset/umtata_rpi.spares.rpt"
built     = "build/1ghz_reset/handoff/umtata_rpi.spares.rpt"

# ------------------------------------------------------------------
# Place in the chip
# ------------------------------------------------------------------

[frozen]
start  = "build/pnr/final.def"
keep   = ["pins", "pin_order", "outline"]
reason = "release 2.3 takes the place of release 2.2, and so of release 1.0, in the chip, so it keeps release 1.0's pins, pin order and outline; its cells are placed anew"

# ------------------------------------------------------------------
# Faults caught by the probe testbench
# ------------------------------------------------------------------

# Both survive the mutant check, whose bench cannot see the SRAM pins.
# The probe testbench of release 1.1 samples the macro pins, and runs
# here at the grade's periods on this release's source.
[[fault]]
name    = "sram_ce_stuck"
patch   = "tests/faults/sram_ce_stuck.patch"
command = "make rst-probe-bench"
says    = "PROBE-BENCH FAIL: 13 of 13 runs failed"

[[fault]]
name    = "add_same_bank_stuck"
patch   = "tests/faults/add_same_bank_stuck.patch"
command = "make rst-probe-bench"
says    = "PROBE-BENCH FAIL: 13 of 13 runs failed"
