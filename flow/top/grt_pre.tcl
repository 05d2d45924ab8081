# the clock tree's non-default rules (double spacing) come off its nets. With
# them the router met overflow in the crossings, disabled one clock net's rule
# (GRT-0273) and started its overflow rounds again, one net after another, for
# over 40 minutes in runs p6 and p8 (3,157 clock nets). The clock routes at
# the default width and spacing, and its slew is judged at sign-off.
proc clear_clock_rules { } {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getNonDefaultRule] != "NULL" } {
      $net setNonDefaultRule "NULL"
      incr count
    }
  }
  utl::info FLW 893 "grt_pre: non-default rules taken off $count nets"
}

clear_clock_rules

# grid rebuilt for a tree database older than the grid (TOP_GRT_REGRID)
if { $::env(TOP_GRT_REGRID) } {
  source $::env(PDN_TCL)
  pdngen -ripup
  pdngen
}

# supply pins of the cells that placement repair and the tree added are on no
# net until here (21,432 instances in run p12's tree)
global_connect

set plan [exec python3 $::env(TOP_FLOW)/outline.py tcl --lef $::env(TILE_LEF) \
  --channel $::env(TILE_CHANNEL_MAX) --aspect $::env(CORE_ASPECT_RATIO)]
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# a point in a channel beside a tile, not in a crossing or the strip
proc beside_tile {plan x y} {
  lassign [dict get $plan tile] width height
  set in_row 0
  foreach row_y [dict get $plan row_y] {
    if {$y >= $row_y && $y < $row_y + $height} {
      set in_row 1
    }
  }
  if {!$in_row} {
    return 0
  }
  foreach column_x [dict get $plan column_x] {
    if {$x >= $column_x && $x < $column_x + $width} {
      return 0
    }
  }
  return 1
}

# cells of the broadcast and merge stages, by their fences
set stage_cells [dict create]
foreach group [$block getGroups] {
  if {[string match bcast_* [$group getName]] || [string match merge_* [$group getName]]} {
    foreach inst [$group getInsts] {
      dict set stage_cells [$inst getName] 1
    }
  }
}

# fences removed, because the legalizer below stops with signal 11 in its
# padding check of grouped cells and no later step legalizes against them
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}

# column hop buffers moved to the stage that drives them. Timing repair put
# them in the channels, the only rows near a hop's midpoint, which drew the
# broadcast and merge hops between crossings into the 10 um channels (most of
# the channels' vertical overflow in run p12). From the driver's crossing the
# hop runs over the tile on M7, which the tiles leave free.
set moved 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {![beside_tile $plan [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}]]} {
    continue
  }
  set input [$inst findITerm A]
  set output [$inst findITerm Y]
  if {[$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  if {[[$input getNet] getSigType] eq "CLOCK"} {
    continue
  }
  set driver [[$input getNet] getFirstOutput]
  if {$driver eq "NULL" || ![dict exists $stage_cells [[$driver getInst] getName]]} {
    continue
  }
  set staged 1
  foreach load [[$output getNet] getITerms] {
    if {$load ne $output && ![dict exists $stage_cells [[$load getInst] getName]]} {
      set staged 0
    }
  }
  if {$staged} {
    $inst setLocation {*}[[$driver getInst] getLocation]
    incr moved
  }
}
utl::info FLW 894 "grt_pre: $moved column hop buffers moved to their drivers' crossings"

# clock tree cells held where the tree put them. In run p17 the trunk's forks
# between crossings (tile_branch_y_0_2, clock_grid_y_0_2 and those of rows 2
# and 3) ended 76 um away at the next crossing, which left rows 0 and 3 a
# 155 um unbuffered wire and made them 30 to 40 ps late at global route
# against rows 1 and 2 (hold -25.6 ps from the merge stages of row 1 into
# row 0).
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set register [expr {[$master isSequential] && ![string match ICG* [$master getName]]}]
    if {[$inst getPlacementStatus] eq "PLACED" && !$register} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
}
utl::info FLW 896 "grt_pre: [llength $held] clock cells held through the spread"

# cells spread along their rows by two sites of padding a side, then the
# padding taken off. The merge stages' tile buffers packed to about 64% at
# the channel ends of their crossings, next to the tile's coverage pins, and
# the router took their local nets over the tile edges on M6 (334 of the 979
# overflow on M6 in run p12, most at crossing 2 of column 2).
set_placement_padding -global -left 2 -right 2
detailed_placement -max_displacement [list $::env(TOP_REACH) $::env(TOP_REACH)]
set_placement_padding -global -left 0 -right 0
check_placement -verbose
foreach inst $held {
  $inst setPlacementStatus PLACED
}
