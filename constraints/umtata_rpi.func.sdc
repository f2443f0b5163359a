# ----------------------------------------------------------------
# umtata_rpi.func.sdc
# Functional mode constraints of umtata_rpi
# ----------------------------------------------------------------

# Times in ps, loads in fF

# ================================================================
# Clocks
# ================================================================

# A speed grade sets its own periods in the environment. Without
# them the constraints are those of the 900 MHz releases.
set core_period 1111
set axi_period  2222
if {[info exists ::env(CLK_CORE_PERIOD_PS)]} {
    set core_period $::env(CLK_CORE_PERIOD_PS)
    set axi_period  $::env(CLK_AXI_PERIOD_PS)
}

create_clock -name clk_core -period $core_period [get_ports clk_core]

# clk_axi is clk_core divided by two at chip level and rises with every
# other clk_core edge. It is declared on its own port in phase with
# clk_core, so paths between the two are timed as single-cycle paths.
create_clock -name clk_axi -period $axi_period \
    -waveform [list 0 [expr {$axi_period / 2}]] [get_ports clk_axi]

set_clock_uncertainty -setup 33 [get_clocks {clk_core clk_axi}]
set_clock_uncertainty -hold  8  [get_clocks {clk_core clk_axi}]

# The clk_axi divider branch shares no buffer with the clk_core branch,
# and chip integration allows 25 ps of skew between the two ports. That
# skew is added to the uncertainty of every path between the two clocks.
set_clock_uncertainty -setup 58 -from [get_clocks clk_core] -to [get_clocks clk_axi]
set_clock_uncertainty -setup 58 -from [get_clocks clk_axi]  -to [get_clocks clk_core]
set_clock_uncertainty -hold  33 -from [get_clocks clk_core] -to [get_clocks clk_axi]
set_clock_uncertainty -hold  33 -from [get_clocks clk_axi]  -to [get_clocks clk_core]

# ================================================================
# Mode
# ================================================================

# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]

# ================================================================
# Derates
# ================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macro has a typical view only, so it carries twice the
# derate of the standard cells at the slow and fast corners.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ================================================================
# Drivers and loads
# ================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ================================================================
# Port budgets
# ================================================================

source /opt/signoff/sdc.tcl

set core [at_mean_arrival clk_core]
set axi  [at_mean_arrival clk_axi]

# Gateway link (west)
set gateway_in  [get_ports {gw_valid gw_data[*]}]
set gateway_out [get_ports gw_ready]

set_input_delay  {*}$core -max 500 $gateway_in
set_input_delay  {*}$core -min 0   $gateway_in
set_output_delay {*}$core -max 500 $gateway_out
set_output_delay {*}$core -min 0   $gateway_out

# Trade-reporting link (east)
set trade_in  [get_ports tr_ready]
set trade_out [get_ports {tr_valid tr_data[*]}]

set_input_delay  {*}$core -max 445 $trade_in
set_input_delay  {*}$core -min 0   $trade_in
set_output_delay {*}$core -max 445 $trade_out
set_output_delay {*}$core -min 0   $trade_out

# Market-data link (east)
set market_in  [get_ports md_ready]
set market_out [get_ports {md_valid md_data[*]}]

set_input_delay  {*}$core -max 555 $market_in
set_input_delay  {*}$core -min 0   $market_in
set_output_delay {*}$core -max 555 $market_out
set_output_delay {*}$core -min 0   $market_out

# AXI4-Lite slave (north)
set control_in  [get_ports -filter "direction == input"  axi_*]
set control_out [get_ports -filter "direction == output" axi_*]

set_input_delay  {*}$axi -max 1100 $control_in
set_input_delay  {*}$axi -min 0    $control_in
set_output_delay {*}$axi -max 1100 $control_out
set_output_delay {*}$axi -min 0    $control_out

# Scan ports (south)
# The chains carry no data in functional operation. Their ends are
# still timed to clk_core, at half its period, so that the stitched
# chains leave no port unconstrained.
set scan_in_ports  [get_ports {scan_in[*]}]
set scan_out_ports [get_ports {scan_out[*]}]

set_input_delay  {*}$core -max 555 $scan_in_ports
set_input_delay  {*}$core -min 0   $scan_in_ports
set_output_delay {*}$core -max 555 $scan_out_ports
set_output_delay {*}$core -min 0   $scan_out_ports

# ================================================================
# Resets
# ================================================================

set resets [get_ports {rst_core_n rst_axi_n}]

# rst_core_n and rst_axi_n are asynchronous and reach only the two-stage
# reset synchronizers. Their wires are bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from $resets

# The second synchronizer stage absorbs a release near the clock edge,
# so the removal check is left out.
set_false_path -hold -from $resets
