# ------------------------------------------------------------------
# umtata_rpi_1ghz_metal.toml
# Sign-off of the metal-only fix on the spare base
# ------------------------------------------------------------------

include = "signoff/umtata_rpi_1ghz.limits.toml"
design  = "eco/metal/design.json"

related_clocks = [["clk_core", "clk_axi"]]

# Release 2.2 is release 2.1's layout with a patch in metal, so the
# final netlist is proved against the synthesis of the patched RTL.
[files]
synth = "build/1ghz_metal/synth/umtata_rpi.v"
def   = "build/1ghz_metal/pnr/final.def"
gds   = "build/1ghz_metal/pnr/final.gds"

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
model = ["build/metal/src/models/fakeram_256x64.v"]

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
reason = "asynchronous reset ports, asserted at the port and released through two-stage reset synchronizers"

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

# make metal-views-update renews the copies from build/1ghz_metal/handoff.
[[rebuilt]]
committed = "views/umtata_rpi_1ghz_metal/umtata_rpi.lef"
built     = "build/1ghz_metal/handoff/umtata_rpi.lef"

[[rebuilt]]
committed = "views/umtata_rpi_1ghz_metal/umtata_rpi.*.lib"
built     = "build/1ghz_metal/handoff/umtata_rpi.*.lib"

[[rebuilt]]
committed = "views/umtata_rpi_1ghz_metal/umtata_rpi.spares.rpt"
built     = "build/1ghz_metal/handoff/umtata_rpi.spares.rpt"

# ------------------------------------------------------------------
# Place in the chip
# ------------------------------------------------------------------

[frozen]
start  = "build/1ghz_spare/pnr/final.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 2.2 reuses every base-layer mask of release 2.1 and its masks from V5 to M9, so only wires and vias on M1 to M5 and V1 to V4 may change; pins, pin order and outline stay those of releases 1.0 and 2.1"

# ------------------------------------------------------------------
# Faults caught by the probe testbench
# ------------------------------------------------------------------

# Both survive the mutant check, whose bench cannot see the SRAM pins.
# The probe testbench samples the macro pins, and runs here on the
# patched copy at the grade's periods.
[[fault]]
name    = "sram_ce_stuck"
patch   = "tests/faults/sram_ce_stuck.patch"
command = "make metal-probe-bench"
says    = "PROBE-BENCH FAIL: 13 of 13 runs failed"

[[fault]]
name    = "add_same_bank_stuck"
patch   = "tests/faults/add_same_bank_stuck.patch"
command = "make metal-probe-bench"
says    = "PROBE-BENCH FAIL: 13 of 13 runs failed"
