# ------------------------------------------------------------------
# setup.tcl
# Layout settings of the umtata_rpi block
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Design and inputs
# ------------------------------------------------------------------

set design        umtata_rpi
set block_dir     [file dirname [info script]]
set netlist       [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "build/synth/umtata_rpi.v"}]
set sdc_file      [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/umtata_rpi.func.sdc"}]
set results       [expr {[info exists ::env(FLOW_RESULTS)] ? $::env(FLOW_RESULTS) : "build/pnr"}]
set reports       $results/reports
set kit           [expr {[info exists ::env(FLOW_KIT)] ? $::env(FLOW_KIT) : "build/kit"}]
set threads       [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# ------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------

set platform      $::env(FLOW_HOME)/platforms/asap7
set tech_lef      $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs     [list \
                    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_master  fakeram_256x64
set macro_lef     $platform/lef/$macro_master.lef
set macro_lib     $platform/lib/NLDM/$macro_master.lib
set site          asap7sc7p5t
set tap_master    TAPCELL_ASAP7_75t_R

# Slow corner, every threshold flavour that synthesis may pick
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                 OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib} {
    lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
lappend slow_libs $macro_lib

# ------------------------------------------------------------------
# Floorplan targets
# ------------------------------------------------------------------

set start_utilization  0.52
set aspect_ratio       1.8
set core_margin        {1.35 2.16}
set channel_width      12.0
set macro_halo         2.0
set region_density     0.70

# ------------------------------------------------------------------
# Instance queries
# ------------------------------------------------------------------

# Macros by hierarchy: pool banks first, the rest are level tables
# named by the first index in their path.
set pool_macro_pattern  {pool.*bank.?([01])}
set level_macro_pattern {level[^0-9]*([0-7])}

# Register groups held to the regions of the floorplan, with the read
# registers of the pool arrays beside their multiplexers
set west_registers  {u_pool.prev_group* u_pool.flag_group* u_pool.used_group* u_pool.*_read_q* u_ingress.*}
set east_registers  {u_tr_queue.* u_md_queue.*}
set north_registers {u_axi_regs.*}

# Reset synchronizers stay out of the scan chains
set synchronizer_pattern {*_reset.*_stage*}

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

set scan_chains      8
set scan_enable      scan_en
set scan_in_port     scan_in
set scan_out_port    scan_out
set scan_clocks      {clk_core clk_axi}
set lockup_master    DLLx1_ASAP7_75t_R

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

# Repairs add no SLVT cells, so the SLVT share stays as synthesis left it.
set place_density    0.62
set dont_use_cells   {*x1p*_ASAP7* *xp*_ASAP7* *_SL}
