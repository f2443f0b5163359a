# ----------------------------------------------------------------
# umtata_rpi.shift.sdc
# Scan shift mode constraints of umtata_rpi
# ----------------------------------------------------------------

# Times in ps, loads in fF

# ================================================================
# Clocks
# ================================================================

set scan_period 10000

# The tester drives both clock ports with one shift clock, so both
# trees are a single clock and a chain may pass between them.
create_clock -name clk_scan -period $scan_period [get_ports {clk_core clk_axi}]

set_clock_uncertainty -setup 33 [get_clocks clk_scan]
set_clock_uncertainty -hold  8  [get_clocks clk_scan]

# ================================================================
# Mode
# ================================================================

# Scan shift is on, which also holds every clock gate open.
set_case_analysis 1 [get_ports scan_en]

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

set scan [at_mean_arrival clk_scan]

# Scan chains
# Each chain end has a quarter of the shift period outside the block.
set scan_in_ports  [get_ports {scan_in[*]}]
set scan_out_ports [get_ports {scan_out[*]}]

set_input_delay  {*}$scan -max 2500 $scan_in_ports
set_input_delay  {*}$scan -min 0    $scan_in_ports
set_output_delay {*}$scan -max 2500 $scan_out_ports
set_output_delay {*}$scan -min 0    $scan_out_ports

# Functional links
# The tester holds the functional inputs and ignores the functional
# outputs while it shifts. They get the same budget as the chain ends,
# so that their hold checks stay in place.
set link_in  [get_ports -filter "direction == input" {gw_* tr_* md_* axi_*}]
set link_out [get_ports -filter "direction == output" {gw_* tr_* md_* axi_*}]

set_input_delay  {*}$scan -max 2500 $link_in
set_input_delay  {*}$scan -min 0    $link_in
set_output_delay {*}$scan -max 2500 $link_out
set_output_delay {*}$scan -min 0    $link_out

# ================================================================
# Resets
# ================================================================

set resets [get_ports {rst_core_n rst_axi_n}]

# rst_core_n and rst_axi_n are asynchronous and reach only the two-stage
# reset synchronizers. Their wires are bounded to one core period.
set_max_delay 1111 -ignore_clock_latency -from $resets

# The second synchronizer stage absorbs a release near the clock edge,
# so the removal check is left out.
set_false_path -hold -from $resets
