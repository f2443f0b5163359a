# ------------------------------------------------------------------
# join_regions.tcl
# New buffers join the region of their neighbours
# ------------------------------------------------------------------

# The port buffers, the scan enable tree and the first repair add cells
# that belong to no region, and the legalizer keeps every such cell out
# of every region. Left so, the port buffers of the gateway stood 30
# um east of their pins, beyond the west region. Before the legal
# placement a new cell joins the region in which it stands if one of
# its neighbours (the drivers of its inputs and the loads of its
# outputs) is in that region. A cell that stands outside every region
# joins one when more than half of its neighbours, ports left out, are
# in it. Rounds repeat until no cell joins, so a buffer chain follows
# the registers that it serves. Cells kept as they are stay where
# their script placed them.
proc region_at {block x y} {
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return $region
      }
    }
  }
  return NULL
}

proc join_regions {} {
  set block  [ord::get_db_block]
  set joined 0
  for {set round 0} {$round < 20} {incr round} {
    set count 0
    foreach inst [$block getInsts] {
      if {[$inst getRegion] ne "NULL" || [$inst isFixed] || [$inst isDoNotTouch]
          || [[$inst getMaster] isBlock]} {
        continue
      }
      set neighbours 0
      set votes [dict create]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        foreach other [$net getITerms] {
          if {[$other getInst] eq $inst} {
            continue
          }
          if {([$iterm isInputSignal] && [$other isOutputSignal])
              || ([$iterm isOutputSignal] && [$other isInputSignal])} {
            incr neighbours
            set region [[$other getInst] getRegion]
            if {$region ne "NULL"} {
              dict incr votes [$region getName]
            }
          }
        }
      }
      set box  [$inst getBBox]
      set here [region_at $block [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {$here ne "NULL" && [dict exists $votes [$here getName]]} {
        $here addInst $inst
        incr count
        continue
      }
      dict for {name votes_for} $votes {
        if {2 * $votes_for > $neighbours} {
          [$block findRegion $name] addInst $inst
          incr count
          break
        }
      }
    }
    incr joined $count
    if {$count == 0} {
      break
    }
  }
  puts "join regions: $joined cells joined a region"
}
