# ----------------------------------------------------------------
# synth.tcl
# Synthesis of umtata_rpi at the slow corner
# ----------------------------------------------------------------

# Usage: gatesyn tools/synth.tcl OUT_DIR SDC VT_LIST RTL_FILES..
lassign $argv out_dir sdc_file vt_list
set rtl_files [lrange $argv 3 end]

set_thread_count 4

# ================================================================
# Libraries
# ================================================================

set platform $::env(FLOW_HOME)/platforms/asap7

# The standard cells come first because the first library sets the
# time unit (ps). The SRAM view, in ns, is read last.
set cell_libs {}
foreach vt $vt_list {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        lappend cell_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
    }
}
read_liberty $cell_libs
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

set tags [dict create RVT R LVT L SLVT SL]
set cell_lefs {}
foreach vt $vt_list {
    lappend cell_lefs $platform/lef/asap7sc7p5t_28_[dict get $tags $vt]_1x_220121a.lef
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $cell_lefs
read_lef $platform/lef/fakeram_256x64.lef

# ================================================================
# Cells
# ================================================================

# Weak drives are barred as in the platform. Scan flops are left to
# the layout, which swaps each flop for SDFH, so flops without that
# twin (DFFHQx4, DFFLQx4) are barred too.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}

# ================================================================
# Registers
# ================================================================

# Every register of the RTL keeps its name and stored polarity, so
# that the register-level checks against the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ================================================================
# Design and constraints
# ================================================================

read_rtl -top umtata_rpi {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# ================================================================
# Synthesis
# ================================================================

# Paths between registers get 5% beyond the sign-off derate, as room
# for what placement and the clock tree will lose. The port budgets
# count from the mean clock arrival at the registers, so the tree adds
# no latency at the ports (only the depth behind clock gates stays).
set_layout_estimate -figures {derate 0.05 latency 0}

synthesize -stages $out_dir/stages -removed $out_dir/removed_registers.txt

# ================================================================
# Reports and netlist
# ================================================================

report_results                   > $out_dir/results.rpt
report_estimate -path_count 4    > $out_dir/estimate.rpt
report_checks -path_count 20     > $out_dir/paths.rpt
report_cell_usage -flat          > $out_dir/cells.rpt
report_self_check                > $out_dir/self_check.rpt

write_netlist $out_dir/umtata_rpi.v
