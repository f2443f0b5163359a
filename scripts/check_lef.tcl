# ------------------------------------------------------------------
# check_lef.tcl
# LEF abstract held against floorplan, layout and interface
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------

set harness_margin  10.0
set supply_layer    M9
set signal_barred   {M8 M9}
set listed          10

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

foreach name {CHECK_LEF CHECK_DEF CHECK_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "check_lef: $name is not set"
  }
}
set lef_file  $::env(CHECK_LEF)
set def_file  $::env(CHECK_DEF)
set work      $::env(CHECK_WORK)
source flow/[expr {[info exists ::env(FLOW_BLOCK)] ? $::env(FLOW_BLOCK) : "umtata_rpi"}]/setup.tcl
set floorplan_file [expr {[info exists ::env(CHECK_FLOORPLAN)] ? $::env(CHECK_FLOORPLAN) : "$block_dir/floorplan.tcl"}]
set interface_file doc/interface.rst
set rules_file     $kit/rules.tcl
set tech_file      $kit/lef/[file tail $tech_lef]
foreach file [list $lef_file $def_file $floorplan_file $interface_file $rules_file $tech_file] {
  if {![file readable $file]} {
    error "check_lef: no readable $file"
  }
}
file mkdir $work

proc read_text {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

# Whole commands of a Tcl source, comments left out
proc commands {text} {
  set found {}
  set command ""
  foreach line [split $text "\n"] {
    append command $line "\n"
    if {[info complete $command]} {
      set command [string trim $command]
      if {$command ne "" && ![string match "#*" $command]} {
        lappend found $command
      }
      set command ""
    }
  }
  return $found
}

set failed 0

proc verdict {ok name detail offenders} {
  global failed listed
  puts [format "%-4s  %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failed
    foreach line [lrange $offenders 0 [expr {$listed - 1}]] {
      puts "        $line"
    }
    if {[llength $offenders] > $listed} {
      puts "        ... [expr {[llength $offenders] - $listed}] more"
    }
  }
}

# ------------------------------------------------------------------
# Expected pins: floorplan
# ------------------------------------------------------------------

# The pin lists and the bus proc of the floorplan script are run in a
# safe interpreter, so that only their values are taken. A pin that is
# placed again later, on a layer of its own, keeps its edge and takes
# that layer.
set floorplan [interp create -safe]
set edge_lists [dict create]
set moved_layer [dict create]
set layer_rule {}
foreach command [commands [read_text $floorplan_file]] {
  if {[regexp {^proc bus } $command] || [regexp {^set \w+_pins\s} $command]} {
    $floorplan eval $command
  } elseif {[regexp {^proc place_edge_pins } $command]} {
    if {[regexp {\$edge in \{([a-z ]+)\} \? "(\w+)" : "(\w+)"} $command -> layer_edges near_layer far_layer]} {
      set layer_rule [list $layer_edges $near_layer $far_layer]
    }
  } elseif {[regexp {^place_edge_pins\s+(west|east|north|south)\s+\$(\w+)} $command -> edge list]} {
    dict set edge_lists $edge [$floorplan eval [list set $list]]
  } elseif {[regexp {^foreach pin \{([^\}]*)\}.*\splace_pin\s.*-layer (\w+)} $command -> moved layer]} {
    foreach pin $moved {
      dict set moved_layer $pin $layer
    }
  } elseif {[regexp {^place_pin\s.*-pin_name (\S+)\s.*-layer (\w+)} $command -> pin layer]} {
    dict set moved_layer $pin $layer
  }
}
interp delete $floorplan
if {[dict size $edge_lists] != 4 || ![llength $layer_rule]} {
  error "check_lef: $floorplan_file gives [dict size $edge_lists] pin edges and [expr {[llength $layer_rule] ? "a" : "no"}] layer rule"
}
lassign $layer_rule layer_edges near_layer far_layer

set plan_edge  [dict create]
set plan_layer [dict create]
set plan_order {}
foreach edge {west east north south} {
  foreach pin [dict get $edge_lists $edge] {
    if {[dict exists $plan_edge $pin]} {
      error "check_lef: $pin is placed twice in $floorplan_file"
    }
    dict set plan_edge $pin $edge
    dict set plan_layer $pin [expr {$edge in $layer_edges ? $near_layer : $far_layer}]
    if {[dict exists $moved_layer $pin]} {
      dict set plan_layer $pin [dict get $moved_layer $pin]
    }
    lappend plan_order $pin
  }
}

# ------------------------------------------------------------------
# Expected pins: interface specification
# ------------------------------------------------------------------

# Rows of the port table in section 2: name, width, direction. Each
# interface (the name up to its first underscore) keeps the table's
# order, with bits from 0 up.
set section ""
set doc_direction [dict create]
set doc_interfaces [dict create]
foreach line [split [read_text $interface_file] "\n"] {
  if {[regexp {^([0-9]+)\. } $line -> number]} {
    set section $number
    continue
  }
  if {$section ne "2" || ![regexp {^([a-z][a-z0-9_]*)\s+([0-9]+)\s+(in|out)\s} $line -> name width direction]} {
    continue
  }
  set bits [list $name]
  if {$width > 1} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend bits "$name\[$bit\]"
    }
  }
  foreach bit $bits {
    dict set doc_direction $bit [expr {$direction eq "in" ? "INPUT" : "OUTPUT"}]
    dict lappend doc_interfaces [lindex [split $name _] 0] $bit
  }
}
if {![dict size $doc_direction]} {
  error "check_lef: no port table found in section 2 of $interface_file"
}

# ------------------------------------------------------------------
# Expected pins: final DEF
# ------------------------------------------------------------------

set def_text [read_text $def_file]
if {![regexp {UNITS DISTANCE MICRONS ([0-9]+) ;} $def_text -> def_dbu]
    || ![regexp {DIEAREA \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \) ;} $def_text -> die_x0 die_y0 die_x1 die_y1]} {
  error "check_lef: no units or die area in $def_file"
}
set pins_start [string first "\nPINS " $def_text]
set pins_end   [string first "\nEND PINS" $def_text]
if {$pins_start < 0 || $pins_end < $pins_start} {
  error "check_lef: no PINS section in $def_file"
}

# Each pin's shapes in microns, {layer x0 y0 x1 y1}, after its
# placement. Only the north orientation is written by the layout.
set def_shapes [dict create]
set pending    {}
set pin        ""
foreach line [split [string range $def_text $pins_start $pins_end] "\n"] {
  if {[regexp {^\s*- (\S+) } $line -> pin]} {
    set pin [string map {\\ {}} $pin]
    dict set def_shapes $pin {}
  } elseif {[regexp {\+ LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)} $line -> layer x0 y0 x1 y1]} {
    lappend pending [list $layer $x0 $y0 $x1 $y1]
  } elseif {[regexp {\+ (?:PLACED|FIXED|COVER) \( (-?[0-9]+) (-?[0-9]+) \) (\S+)} $line -> x y orient]} {
    if {$orient ne "N"} {
      error "check_lef: pin $pin of $def_file is placed $orient, which this check does not turn"
    }
    foreach shape $pending {
      lassign $shape layer x0 y0 x1 y1
      dict lappend def_shapes $pin [list $layer \
        [expr {($x + $x0) / double($def_dbu)}] [expr {($y + $y0) / double($def_dbu)}] \
        [expr {($x + $x1) / double($def_dbu)}] [expr {($y + $y1) / double($def_dbu)}]]
    }
    set pending {}
  }
}

# ------------------------------------------------------------------
# Abstract in the router
# ------------------------------------------------------------------

read_lef $tech_file
read_lef $lef_file
set db     [ord::get_db]
set tech   [ord::get_db_tech]
set dbu    [$tech getDbUnitsPerMicron]
set master ""
foreach lib [$db getLibs] {
  if {[set found [$lib findMaster $design]] ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  error "check_lef: $lef_file has no macro $design"
}
set width  [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

# The harness is an empty die with the block placed as a macro, a
# margin in from its corner.
set harness_def $work/harness.def
set margin [expr {round($harness_margin * $dbu)}]
set handle [open $harness_def w]
puts $handle "VERSION 5.8 ;"
puts $handle "DIVIDERCHAR \"/\" ;"
puts $handle "BUSBITCHARS \"\[\]\" ;"
puts $handle "DESIGN harness ;"
puts $handle "UNITS DISTANCE MICRONS $dbu ;"
puts $handle "DIEAREA ( 0 0 ) ( [expr {[$master getWidth] + 2 * $margin}] [expr {[$master getHeight] + 2 * $margin}] ) ;"
puts $handle "COMPONENTS 1 ;"
puts $handle "    - u_block $design + FIXED ( $margin $margin ) N ;"
puts $handle "END COMPONENTS"
puts $handle "END DESIGN"
close $handle
read_def $harness_def

set block [ord::get_db_block]
set inst  [$block findInst u_block]
if {$inst eq "NULL"} {
  error "check_lef: the harness holds no block"
}
set box [$inst getBBox]
set placed [list [$box xMin] [$box yMin] [expr {[$box xMax] - [$box xMin]}] [expr {[$box yMax] - [$box yMin]}]]
verdict [expr {$placed eq [list $margin $margin [$master getWidth] [$master getHeight]]}] harness \
  [format "%s placed as a macro, %.3f x %.3f um, in a die of %.3f x %.3f um" $design $width $height \
    [expr {$width + 2 * $harness_margin}] [expr {$height + 2 * $harness_margin}]] \
  [list "instance box [$box xMin] [$box yMin] [$box xMax] [$box yMax]"]

# Shapes in block microns, from the placed instance
proc block_um {value origin} {
  global dbu
  return [expr {($value - $origin) / double($dbu)}]
}

set lef_shapes [dict create]
set lef_use    [dict create]
set lef_dir    [dict create]
set transform  [$inst getTransform]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  dict set lef_use $name [$mterm getSigType]
  dict set lef_dir $name [$mterm getIoType]
  dict set lef_shapes $name {}
  foreach mpin [$mterm getMPins] {
    foreach geometry [$mpin getGeometry] {
      set rect [$geometry getBox]
      $transform apply $rect
      dict lappend lef_shapes $name [list [[$geometry getTechLayer] getName] \
        [block_um [$rect xMin] $margin] [block_um [$rect yMin] $margin] \
        [block_um [$rect xMax] $margin] [block_um [$rect yMax] $margin]]
    }
  }
}

# The order of the PIN statements in the file
set file_order {}
foreach line [split [read_text $lef_file] "\n"] {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    lappend file_order $name
  }
}

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

set signal_pins {}
set supply_pins {}
foreach name $file_order {
  if {[dict exists $lef_use $name] && [dict get $lef_use $name] in {POWER GROUND}} {
    lappend supply_pins $name
  } else {
    lappend signal_pins $name
  }
}

# Count and names
set missing [lmap pin $plan_order {expr {$pin in $signal_pins ? [continue] : $pin}}]
set extra   [lmap pin $signal_pins {expr {[dict exists $plan_edge $pin] ? [continue] : $pin}}]
verdict [expr {![llength $missing] && ![llength $extra] && [llength $file_order] == [dict size $lef_use]}] count \
  "[llength $signal_pins] signal pins in the abstract, [llength $plan_order] in the floorplan, [dict size $lef_use] read by the router" \
  [concat [lmap pin $missing {format "%s missing" $pin}] [lmap pin $extra {format "%s not in the floorplan" $pin}]]

# Directions and names against the interface specification
set offenders {}
foreach pin [dict keys $doc_direction] {
  if {![dict exists $lef_dir $pin]} {
    lappend offenders "$pin of the specification is missing"
  } elseif {[dict get $lef_dir $pin] ne [dict get $doc_direction $pin]} {
    lappend offenders "$pin is [dict get $lef_dir $pin], the specification says [dict get $doc_direction $pin]"
  }
}
foreach pin $signal_pins {
  if {![dict exists $doc_direction $pin]} {
    lappend offenders "$pin is not in the specification"
  }
}
verdict [expr {![llength $offenders]}] direction "[dict size $doc_direction] ports of the specification, names and directions" $offenders

# Edge and layer of each signal pin: every shape on the floorplan's
# layer, and touching the floorplan's edge of the die
set offenders {}
set on_edge [dict create west {} east {} north {} south {}]
foreach pin $signal_pins {
  if {![dict exists $plan_edge $pin]} {
    continue
  }
  set edge  [dict get $plan_edge $pin]
  set layer [dict get $plan_layer $pin]
  set shapes [dict get $lef_shapes $pin]
  if {![llength $shapes]} {
    lappend offenders "$pin has no shape"
    continue
  }
  set touching 0
  foreach shape $shapes {
    lassign $shape shape_layer x0 y0 x1 y1
    if {$shape_layer ne $layer} {
      lappend offenders "$pin has a shape on $shape_layer, the floorplan puts it on $layer"
    }
    switch $edge {
      west  { set touching [expr {$touching || abs($x0) < 1e-6}] }
      east  { set touching [expr {$touching || abs($x1 - $width) < 1e-6}] }
      south { set touching [expr {$touching || abs($y0) < 1e-6}] }
      north { set touching [expr {$touching || abs($y1 - $height) < 1e-6}] }
    }
  }
  if {!$touching} {
    lappend offenders "$pin does not reach the $edge edge"
  }
  lassign [lindex $shapes 0] shape_layer x0 y0 x1 y1
  dict lappend on_edge $edge [list [expr {$edge in {west east} ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}] $pin]
}
set counts [lmap edge {west east north south} {format "%d %s" [llength [dict get $edge_lists $edge]] $edge}]
set moved  [lmap {pin layer} $moved_layer {format "%s on %s" $pin $layer}]
verdict [expr {![llength $offenders]}] sides \
  "[join $counts {, }], each on its edge, [join $layer_edges { and }] on $near_layer, the others on $far_layer[expr {[llength $moved] ? ", but [join $moved {, }]" : ""}]" \
  $offenders

# Order along each edge, from the low end, and in the file
set offenders {}
foreach edge {west east north south} {
  set along [lmap item [lsort -real -index 0 [dict get $on_edge $edge]] {lindex $item 1}]
  set expected [dict get $edge_lists $edge]
  if {$along ne $expected} {
    for {set i 0} {$i < [llength $expected]} {incr i} {
      if {[lindex $along $i] ne [lindex $expected $i]} {
        lappend offenders "$edge edge: pin $i is [lindex $along $i], the floorplan has [lindex $expected $i]"
        break
      }
    }
  }
}
if {$signal_pins ne $plan_order} {
  for {set i 0} {$i < [llength $plan_order]} {incr i} {
    if {[lindex $signal_pins $i] ne [lindex $plan_order $i]} {
      lappend offenders "file: PIN $i is [lindex $signal_pins $i], the floorplan's order has [lindex $plan_order $i]"
      break
    }
  }
}
if {[lrange $file_order [llength $signal_pins] end] ne $supply_pins} {
  lappend offenders "file: the supply pins do not close the list"
}
dict for {interface bits} $doc_interfaces {
  set listed_order [lmap pin $signal_pins {expr {$pin in $bits ? $pin : [continue]}}]
  if {$interface in {gw tr md axi} && $listed_order ne $bits} {
    lappend offenders "file: the $interface interface is not in the specification's order, valid and ready first and bits from 0"
  }
}
verdict [expr {![llength $offenders]}] order \
  "along each edge and in the file as the floorplan lists them, gw, tr, md and axi as the specification lists them" $offenders

# Positions against the final layout
set offenders {}
set compared 0
foreach pin $file_order {
  if {![dict exists $def_shapes $pin]} {
    lappend offenders "$pin is not a pin of the layout"
    continue
  }
  set lef_set [lsort [lmap shape [dict get $lef_shapes $pin] {format "%s %.3f %.3f %.3f %.3f" {*}$shape}]]
  set def_set [lsort [lmap shape [dict get $def_shapes $pin] {format "%s %.3f %.3f %.3f %.3f" {*}$shape}]]
  if {$lef_set ne $def_set} {
    lappend offenders "$pin: abstract [lindex $lef_set 0], layout [lindex $def_set 0]"
  }
  incr compared
}
foreach pin [dict keys $def_shapes] {
  if {$pin ni $file_order} {
    lappend offenders "$pin of the layout is missing"
  }
}
set die_ok [expr {abs($width - ($die_x1 - $die_x0) / double($def_dbu)) < 1e-6
                  && abs($height - ($die_y1 - $die_y0) / double($def_dbu)) < 1e-6}]
if {!$die_ok} {
  lappend offenders [format "outline %.3f x %.3f um, the layout's die %.3f x %.3f um" $width $height \
    [expr {($die_x1 - $die_x0) / double($def_dbu)}] [expr {($die_y1 - $die_y0) / double($def_dbu)}]]
}
verdict [expr {![llength $offenders]}] layout \
  [format "outline %.3f x %.3f um and %d pins at their places in %s" $width $height $compared [file tail $def_file]] $offenders

# Signal pins stay off the supply layers, and the supplies are on M9
set offenders {}
set straps 0
foreach pin $signal_pins {
  foreach shape [dict get $lef_shapes $pin] {
    if {[lindex $shape 0] in $signal_barred} {
      lappend offenders "$pin has a shape on [lindex $shape 0]"
    }
  }
}
foreach pin $supply_pins {
  foreach shape [dict get $lef_shapes $pin] {
    if {[lindex $shape 0] ne $supply_layer} {
      lappend offenders "supply $pin has a shape on [lindex $shape 0]"
    } else {
      incr straps
    }
  }
}
if {[lsort $supply_pins] ne {VDD VSS}} {
  lappend offenders "supply pins are [lsort $supply_pins], not VDD and VSS"
}
verdict [expr {![llength $offenders]}] layers \
  "no signal pin on [join $signal_barred { or }], [join [lsort $supply_pins] { and }] on $supply_layer in $straps straps" $offenders

# ------------------------------------------------------------------
# Obstructions
# ------------------------------------------------------------------

# The rules file is run in a safe interpreter, so that only its values
# are taken.
set rules [interp create -safe]
foreach command {set_routing_layers set_placement_padding} {
  $rules alias $command list
}
$rules eval [read_text $rules_file]
if {![$rules eval {info exists reserved_tracks}]} {
  error "check_lef: $rules_file sets no reserved_tracks"
}
array set reserved [$rules eval {set reserved_tracks}]
interp delete $rules

# Obstruction boxes of each layer in block database units: {x0 y0 x1
# y1 design-rule-width}
set obstructions [dict create]
foreach obstruction [$master getObstructions] {
  set layer [$obstruction getTechLayer]
  if {$layer eq "NULL"} {
    continue
  }
  dict lappend obstructions [$layer getName] \
    [list [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax] [$obstruction getDesignRuleWidth]]
}

# Every routing layer up to the highest one that carries wires in the
# layout is closed, over the whole die but for the reserved tracks.
set top_used 0
set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  lappend routing_layers $layer
  if {[regexp -- "(ROUTED|NEW) [$layer getName] |\\+ LAYER [$layer getName] \\(" $def_text]} {
    set top_used [llength $routing_layers]
  }
}
unset def_text

# A gap may only be the keep-out of one reserved track: the track's
# wire and the minimum spacing on either side.
set offenders {}
set closed {}
foreach layer [lrange $routing_layers 0 [expr {$top_used - 1}]] {
  set name [$layer getName]
  if {![dict exists $obstructions $name]} {
    lappend offenders "$name carries wires and has no obstruction"
    continue
  }
  set axis X
  if {[info exists reserved($name)]} {
    lassign $reserved($name) axis origin pitch
    set origin [expr {round($origin * $dbu)}]
    set pitch  [expr {round($pitch * $dbu)}]
    set half   [expr {[$layer getWidth] / 2 + [$layer getSpacing [$layer getWidth]]}]
  }
  set high [expr {$axis eq "X" ? [$master getWidth] : [$master getHeight]}]
  set span [expr {$axis eq "X" ? [$master getHeight] : [$master getWidth]}]
  set ranges {}
  foreach rect [dict get $obstructions $name] {
    lassign $rect x0 y0 x1 y1
    if {$axis eq "X" && $y0 <= 0 && $y1 >= $span} {
      lappend ranges [list $x0 $x1]
    } elseif {$axis eq "Y" && $x0 <= 0 && $x1 >= $span} {
      lappend ranges [list $y0 $y1]
    }
  }
  set gaps {}
  set reach 0
  foreach range [lsort -integer -index 0 $ranges] {
    lassign $range from to
    if {$from > $reach} {
      lappend gaps [list $reach $from]
    }
    set reach [expr {max($reach, $to)}]
  }
  if {$reach < $high} {
    lappend gaps [list $reach $high]
  }
  set open 0
  foreach gap $gaps {
    lassign $gap from to
    if {[info exists reserved($name)]} {
      set centre [expr {$origin + round((($from + $to) / 2.0 - $origin) / $pitch) * $pitch}]
      if {$from >= $centre - $half && $to <= $centre + $half} {
        incr open
        continue
      }
    }
    lappend offenders [format "%s open from %.3f to %.3f um along %s, more than a reserved track's keep-out" $name \
      [expr {$from / double($dbu)}] [expr {$to / double($dbu)}] [string tolower $axis]]
  }
  lappend closed [expr {[info exists reserved($name)] ? "$name (open at $open tracks)" : $name}]
}
verdict [expr {![llength $offenders]}] obstructions "[join $closed {, }] closed over the die" $offenders

# Each reserved track inside the die crosses no obstruction: a wire of
# the layer's width on the track keeps the spacing that the
# obstruction's width, or its design-rule width, asks for.
set offenders {}
set checked {}
foreach name [lsort [array names reserved]] {
  lassign $reserved($name) axis origin pitch
  set layer  [$tech findLayer $name]
  if {$layer eq "NULL"} {
    error "check_lef: reserved layer $name is not in the technology"
  }
  set origin [expr {round($origin * $dbu)}]
  set pitch  [expr {round($pitch * $dbu)}]
  set high   [expr {$axis eq "X" ? [$master getWidth] : [$master getHeight]}]
  set tracks [expr {($high - $origin) / $pitch + 1}]
  set blocked [dict create]
  foreach rect [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}] {
    lassign $rect x0 y0 x1 y1 rule_width
    set drawn [expr {min($x1 - $x0, $y1 - $y0)}]
    set spacing [$layer getSpacing [expr {$rule_width > 0 ? $rule_width : $drawn}]]
    set half [expr {[$layer getWidth] / 2 + $spacing}]
    lassign [expr {$axis eq "X" ? [list $x0 $x1] : [list $y0 $y1]}] from to
    # Tracks whose keep-out (centre +- half) overlaps the box
    set first [expr {int(floor(double($from - $half - $origin) / $pitch)) + 1}]
    set last  [expr {int(ceil(double($to + $half - $origin) / $pitch)) - 1}]
    for {set track [expr {max($first, 0)}]} {$track <= min($last, $tracks - 1)} {incr track} {
      if {![dict exists $blocked $track]} {
        dict set blocked $track [format "%s track at %s = %.3f um crosses the obstruction %.3f to %.3f um (spacing %.3f um)" \
          $name [string tolower $axis] [expr {($origin + $track * $pitch) / double($dbu)}] \
          [expr {$from / double($dbu)}] [expr {$to / double($dbu)}] [expr {$spacing / double($dbu)}]]
      }
    }
  }
  # Pin shapes on the layer keep the minimum spacing to every track.
  foreach pin $file_order {
    foreach shape [dict get $lef_shapes $pin] {
      lassign $shape shape_layer x0 y0 x1 y1
      if {$shape_layer ne $name} {
        continue
      }
      set half [expr {[$layer getWidth] / 2 + [$layer getSpacing [$layer getWidth]]}]
      lassign [expr {$axis eq "X" ? [list $x0 $x1] : [list $y0 $y1]}] from to
      set from [expr {round($from * $dbu)}]
      set to   [expr {round($to * $dbu)}]
      set first [expr {int(floor(double($from - $half - $origin) / $pitch)) + 1}]
      set last  [expr {int(ceil(double($to + $half - $origin) / $pitch)) - 1}]
      if {$first <= $last} {
        lappend offenders [format "pin %s on %s crosses the reserved track at %.3f um" $pin $name \
          [expr {($origin + max($first, 0) * $pitch) / double($dbu)}]]
      }
    }
  }
  set offenders [concat $offenders [dict values $blocked]]
  lappend checked "$tracks on $name"
}
verdict [expr {![llength $offenders]}] reserved_tracks "[join $checked { and }] inside the die, each clear of every obstruction" $offenders

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

if {$failed} {
  puts "check_lef: FAIL ($failed of the checks broken) on $lef_file"
  exit 1
}
puts "check_lef: PASS on $lef_file"
