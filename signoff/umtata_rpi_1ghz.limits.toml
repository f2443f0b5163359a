# ------------------------------------------------------------------
# umtata_rpi_1ghz.limits.toml
# Sign-off limits of the Umtata-RPI 1 GHz speed grade
# ------------------------------------------------------------------

kind = "block"
kit  = "asap7"
cells = 96000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 1.5

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = "clk_axi"
modes          = ["func"]
period_ns      = 2.000
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 1.000
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = "clk_scan"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.033]

# ------------------------------------------------------------------
# Port budgets, in ps as at 900 MHz: the neighbours keep their timing
# ------------------------------------------------------------------

[[timing.port]]
name      = "gw_*"
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "tr_*"
modes     = ["func"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "md_*"
modes     = ["func"]
input_ns  = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "axi_*"
modes     = ["func"]
input_ns  = [0.0, 1.100]
output_ns = [0.0, 1.100]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# ------------------------------------------------------------------
# Throughput and latency
# ------------------------------------------------------------------

[[goal]]
figure = "bench_retail_interval_cycles"
max    = 20

[[goal]]
figure = "bench_add_interval_cycles"
max    = 4

[[goal]]
figure = "bench_max_retail_latency_max_cycles"
max    = 14

[[goal]]
figure = "retail_latency_spread_cycles"
value  = "bench_max_retail_latency_max_cycles - bench_min_retail_latency_min_cycles"
max    = 0

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# Die of release 1.0, 222.102 x 125.280 um: the grade drops into the same place
[[goal]]
figure = "die_area_um2"
max    = 27830
