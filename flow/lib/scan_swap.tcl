# ------------------------------------------------------------------
# scan_swap.tcl
# Stage 2_1: every flop becomes its scan twin
# ------------------------------------------------------------------

source flow/$::env(FLOW_BLOCK)/setup.tcl
set previous_stage 1_floorplan
source flow/lib/open_stage.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------

# DFFHQNxN becomes SDFHxN of the same flavour. Both have only QN, so
# the data path keeps its polarity and every chain inverts. Flops with
# an asynchronous reset (the reset synchronizers) have no scan twin
# and stay out.
set enable [$block findNet $scan_enable]
set swapped 0
set kept    {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $name -> drive flavour]} {
    if {[regexp {^(DFF|ASYNC|SDF)} $name]} {
      lappend kept [$inst getName]
    }
    continue
  }
  if {[string match $synchronizer_pattern [$inst getName]]} {
    lappend kept [$inst getName]
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    error "scan swap: no scan twin for [$inst getName] ($name)"
  }

  # The twin has two more pins, so the instance is made anew under its
  # own name, in its own region, on its own nets.
  set flop   [$inst getName]
  set region [$inst getRegion]
  set nets   {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $flop]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $enable
  if {$region ne "NULL"} {
    $region addInst $inst
  }
  incr swapped
}
global_connect
puts "scan swap: $swapped flops swapped, [llength $kept] kept out"
foreach name $kept {
  puts "scan swap: kept out $name"
}

write_db $results/2_1_scan.odb
