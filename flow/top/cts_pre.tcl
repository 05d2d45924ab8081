source $::env(COMMON_FLOW)/cts_pre.tcl

# fences made inclusive, since placement is done and a fence need only keep
# its own members. The crossings hold the stages' fences and the channel nets'
# repair buffers. After placement in run p6, crossing 0 held 8,801 cells and
# crossings 1 and 2 about 7,800 each in 4,870 um2 of rows apiece, and the
# tree's buffers and dummy loads found no free site there within the
# legalizer's default reach of 27 um (DPL-0036 on 730 of them).
proc open_fences { } {
  set count 0
  foreach region [[ord::get_db_block] getRegions] {
    $region setRegionType INCLUSIVE
    incr count
  }
  utl::info FLW 891 "cts_pre: $count fences opened to other cells"
}

# each cell new in this stage that stands in a fence joins its group before
# legalization, because the legalizer keeps every cell outside a group out of
# the fences, inclusive or not. A clock buffer put in an empty part of
# crossing 1 went 73 um along it to the next column channel. Older cells stay
# out, since a lock-up latch on a gate fence's edge that joined it found no
# site (DPL-0017). The gate fences are 4 um wide and hold only a tile's gate
# and lock-up latches, so a cell on one joins the fence beside it. A cell in
# a column channel stays out of the fences: one within 3 um of a beat copy's
# fence that joined it found no site from outside the fence (DPL-0017).
proc join_fences { } {
  set boxes {}
  set gate_boxes {}
  foreach region [[ord::get_db_block] getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
      if { [string match icg_* [$region getName]] } {
        lappend gate_boxes $entry
      } else {
        lappend boxes $entry
      }
    }
  }
  set side [expr { 3 * [[ord::get_db_block] getDbUnitsPerMicron] }]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst getGroup] != "NULL" || [$inst getPlacementStatus] != "PLACED" \
      || [info exists ::placed_before([$inst getName])] } {
      continue
    }
    set bbox [$inst getBBox]
    set x [expr { ([$bbox xMin] + [$bbox xMax]) / 2 }]
    set y [expr { ([$bbox yMin] + [$bbox yMax]) / 2 }]
    set group [join_fence_at $boxes $x $y]
    if { $group == "" && [join_fence_at $gate_boxes $x $y] != "" } {
      set group [join_fence_at $boxes [expr { $x - $side }] $y]
      if { $group == "" } {
        set group [join_fence_at $boxes [expr { $x + $side }] $y]
      }
    }
    if { $group != "" } {
      $group addInst $inst
      incr count
    }
  }
  return $count
}

proc join_fence_at { boxes x y } {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1 group
    if { $y >= $y0 && $y < $y1 && $x >= $x0 && $x < $x1 } {
      return $group
    }
  }
  return ""
}

# a fence's members that stand partly outside it are moved to the nearest
# site and row inside before legalization. The legalizer searches for a
# member's site only inside its fence, and from a start outside it found none
# (DPL-0017 on a clock buffer half over the edge of a broadcast fence).
proc move_into_fences { } {
  set block [ord::get_db_block]
  set row [lindex [$block getRows] 0]
  lassign [$row getOrigin] x_origin y_origin
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set count 0
  foreach region [$block getRegions] {
    set boxes [$region getBoundaries]
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        if { [$inst getPlacementStatus] != "PLACED" } {
          continue
        }
        set bbox [$inst getBBox]
        set best ""
        set best_distance -1
        foreach box $boxes {
          if { [$bbox xMin] >= [$box xMin] && [$bbox xMax] <= [$box xMax] \
            && [$bbox yMin] >= [$box yMin] && [$bbox yMax] <= [$box yMax] } {
            set best ""
            break
          }
          set x_low [grid_up [$box xMin] $x_origin $site_width]
          set x_high [grid_down [expr { [$box xMax] - [$bbox getDX] }] $x_origin $site_width]
          set y_low [grid_up [$box yMin] $y_origin $row_height]
          set y_high [grid_down [expr { [$box yMax] - [$bbox getDY] }] $y_origin $row_height]
          if { $x_high < $x_low || $y_high < $y_low } {
            continue
          }
          set x [expr { max($x_low, min([$bbox xMin], $x_high)) }]
          set y [expr { max($y_low, min([$bbox yMin], $y_high)) }]
          set distance [expr { abs($x - [$bbox xMin]) + abs($y - [$bbox yMin]) }]
          if { $best_distance < 0 || $distance < $best_distance } {
            set best_distance $distance
            set best [list $x $y]
          }
        }
        if { $best != "" } {
          $inst setLocation {*}$best
          incr count
        }
      }
    }
  }
  return $count
}

proc grid_up { value origin pitch } {
  return [expr { $origin + int(ceil(($value - $origin) / double($pitch))) * $pitch }]
}

proc grid_down { value origin pitch } {
  return [expr { $origin + int(floor(($value - $origin) / double($pitch))) * $pitch }]
}

# the stock clock step calls detailed_placement without arguments, and the
# flow clears DETAIL_PLACEMENT_ARGS outside placement. The command is wrapped
# so that the clock step's legalization joins the fences and reaches as far
# as placement's (TOP_REACH) instead of the default 27 um.
proc legalize_with_reach { } {
  if { [info commands ::stock_detailed_placement] != "" } {
    return
  }
  rename ::detailed_placement ::stock_detailed_placement
  proc ::detailed_placement { args } {
    set joined [join_fences]
    utl::info FLW 893 "cts_pre: $joined new cells join the fence they stand in"
    set moved [move_into_fences]
    utl::info FLW 993 "cts_pre: $moved fence members moved inside their fence"
    set reach $::env(TOP_REACH)
    ::stock_detailed_placement -max_displacement [list $reach $reach] {*}$args
  }
  utl::info FLW 892 "cts_pre: detailed_placement reaches $::env(TOP_REACH) um"
}

# with a tile clock branch (TOP_TILE_CLOCK_BRANCH, built after the tree) the
# gates leave the clock now, so that the tree builder neither hangs them on
# its leaves nor counts the tiles' insertion into the top's register tree
proc detach_tile_gates { } {
  set count 0
  foreach tile [tc_tiles [ord::get_db_block]] {
    set clk [[tc_tile_gate $tile] findITerm CLK]
    if { [$clk getNet] != "NULL" } {
      $clk disconnect
      incr count
    }
  }
  utl::info FLW 954 "cts_pre: $count tile clock gates detached from the clock until the branch"
}

# cells placed before the tree
foreach inst [[ord::get_db_block] getInsts] {
  set ::placed_before([$inst getName]) 1
}

open_fences
legalize_with_reach

# drawn trunk or tile branch
if { $::env(TOP_CLOCK_TRUNK) } {
  source $::env(TOP_FLOW)/tile_clocks.tcl
  source $::env(TOP_FLOW)/clock_trunk.tcl
  build_clock_trunk $::env(REPORTS_DIR)/4_clock_trunk.txt
} elseif { $::env(TOP_TILE_CLOCK_BRANCH) } {
  source $::env(TOP_FLOW)/tile_clocks.tcl
  detach_tile_gates
}
