# ------------------------------------------------------------------
# umtata_rpi.toml
# Sign-off configuration of the umtata_rpi block
# ------------------------------------------------------------------

include = "signoff/umtata_rpi.limits.toml"
design  = "design.json"

related_clocks = [["clk_core", "clk_axi"]]

[files]
synth = "build/synth/umtata_rpi.v"
def   = "build/pnr/final.def"
gds   = "build/pnr/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/umtata_rpi.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/umtata_rpi.shift.sdc"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]
