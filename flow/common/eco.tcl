source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(COMMON_FLOW)/routed_load.tcl
source $::env(COMMON_FLOW)/report_util.tcl

# a master's footprint, which its flavours share, so that a Vt swap keeps
# every pin shape and is not taken as a change. Run t11's ECO counted its
# 1,179 Vt swaps as changed cells, left them free to move and destroyed the
# wires of all their nets (4,588), and the detailed route stood at 6,024
# violations after its first iteration.
proc eco_footprint { master } {
  regsub {_ASAP7_75t_(R|L|SL)$} [$master getName] {} footprint
  return $footprint
}

# each instance's footprint and place, by name
proc eco_cell_places { block } {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [eco_footprint [$inst getMaster]] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# each signal net's pins with their instances' places, by net name
proc eco_net_pins { block places } {
  set nets [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [[$iterm getInst] getName]
      lappend pins [list $inst [[$iterm getMTerm] getName] [dict get $places $inst]]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# locks and returns the cells whose footprint and place are unchanged
proc eco_lock_unchanged { block before } {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [$inst isFixed] || ![dict exists $before $name] } {
      continue
    }
    set now [list [eco_footprint [$inst getMaster]] {*}[$inst getLocation] [$inst getOrient]]
    if { $now == [dict get $before $name] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

# destroys the wires of the nets that are new or whose pins changed or moved
proc eco_unroute_changed { block before } {
  set count 0
  dict for {name pins} [eco_net_pins $block [eco_cell_places $block]] {
    if { [dict exists $before $name] && [dict get $before $name] == $pins } {
      continue
    }
    set net [$block findNet $name]
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
    incr count
  }
  return $count
}

# destroys the wires of signal nets with at least pins pins, clock nets aside
proc eco_unroute_fanout { block pins } {
  set count 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] != "SIGNAL" || [$net getITermCount] < $pins } {
      continue
    }
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# detaches the wires of every signal net, kept for eco_reattach_wires
proc eco_detach_wires { block } {
  set wires [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" } {
      continue
    }
    set wire [$net getWire]
    if { $wire != "NULL" } {
      $wire detach
      dict set wires [$net getName] $wire
    }
  }
  return $wires
}

# gives each net whose pins neither changed nor moved its detached wire back,
# and destroys the others' wires
proc eco_reattach_wires { block wires before } {
  set now [eco_net_pins $block [eco_cell_places $block]]
  set restored 0
  dict for {name wire} $wires {
    set net [$block findNet $name]
    if { $net != "NULL" && [dict exists $now $name] && [dict get $now $name] == [dict get $before $name] } {
      $wire attach $net
      incr restored
    } else {
      odb::dbWire_destroy $wire
    }
  }
  return $restored
}

# the pins that a failed detailed route names in DRT-1231 (no access point)
proc eco_pins_without_access { log } {
  set pins {}
  foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

# the router escapes the brackets of an instance's name and the database may
# not, so both spellings are looked up
proc eco_find_iterm { block pin } {
  set split [string last / $pin]
  set term [string range $pin [expr { $split + 1 }] end]
  set inst_name [string range $pin 0 [expr { $split - 1 }]]
  foreach name [list $inst_name [string map {\\ {}} $inst_name]] {
    set inst [$block findInst $name]
    if { $inst != "NULL" } {
      return [$inst findITerm $term]
    }
  }
  utl::error FLW 931 "eco: no instance for the pin $pin that the router named"
}

# destroys the wires of the nets on the named pins and returns their names
proc eco_unroute_pins { block pins } {
  set names {}
  foreach pin $pins {
    set net [[eco_find_iterm $block $pin] getNet]
    if { $net == "NULL" } {
      continue
    }
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
    lappend names [$net getName]
  }
  return $names
}

# the signal nets that the router's report names in its violations, their
# wires destroyed. Run p20e2's route ended on 7 M2 spacing violations of 4
# new nets against u_tile_r0c2's edge, unchanged over its last 20 iterations.
proc eco_unroute_violations { block report } {
  set in [open $report]
  set text [read $in]
  close $in
  set names {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if { $net == "NULL" || [$net isSpecial] } {
      continue
    }
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
    lappend names $name
  }
  return [lsort -unique $names]
}

# on a routed block the router can stop with DRT-1231 on a pin whose net the
# repair never touched (run t8's second ECO, u_region/edge_a3_flip[60] SE, ten
# minutes in). The wires of those nets are destroyed and the route is run
# again, up to tries times, as are the nets of violations that a finished
# route leaves. Any other error, or DRT-1231 on the last try, stops the stage.
proc eco_detailed_route { block tries } {
  for { set try 1 } { $try <= $tries } { incr try } {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if { !$failed } {
      if { [detailed_route_num_drvs] == 0 || $try == $tries } {
        return
      }
      set nets [eco_unroute_violations $block $::env(REPORTS_DIR)/eco_route_drc.rpt]
      utl::info FLW 933 "eco: route try $try left [detailed_route_num_drvs] violations;\
        wires of [llength $nets] nets destroyed: [join $nets {, }]"
      continue
    }
    set pins [eco_pins_without_access $log]
    if { [llength $pins] == 0 || $try == $tries } {
      error $message
    }
    set nets [eco_unroute_pins $block $pins]
    utl::info FLW 932 "eco: route try $try stopped on [llength $pins] pins without access;\
      wires of [llength $nets] nets destroyed: [join $nets {, }]"
  }
}

# hard placement blockages in a band of keepout_um around each block
# instance, for the legalizations of the ECO's cells: runs p20e2 and p20e3
# ended their routes on 7 M2 spacing violations between the wires of new
# cells legalized at a row's end and the edge of u_tile_r0c2, 1.1 um away
proc eco_block_bands { block keepout_um } {
  set keep [ord::microns_to_dbu $keepout_um]
  set bands {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    lappend bands [odb::dbBlockage_create $block [expr { $x0 - $keep }] [expr { $y0 - $keep }] \
      $x0 [expr { $y1 + $keep }]]
    lappend bands [odb::dbBlockage_create $block $x1 [expr { $y0 - $keep }] \
      [expr { $x1 + $keep }] [expr { $y1 + $keep }]]
    lappend bands [odb::dbBlockage_create $block $x0 [expr { $y0 - $keep }] $x1 $y0]
    lappend bands [odb::dbBlockage_create $block $x0 $y1 $x1 [expr { $y1 + $keep }]]
  }
  return $bands
}

# unchanged cells locked, the others legalized outside the bands; the bands
# go before the check, which counts a locked cell in one as out of its row
proc eco_legalize { block places_before } {
  set locked [eco_lock_unchanged $block $places_before]
  set bands {}
  if { [env_var_exists_and_non_empty ECO_BLOCK_KEEPOUT_UM] } {
    set bands [eco_block_bands $block $::env(ECO_BLOCK_KEEPOUT_UM)]
  }
  detailed_placement
  foreach band $bands {
    odb::dbBlockage_destroy $band
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return $locked
}

# signal obstructions on M2 and M3 from each block instance's west and east
# edges out to the centre of every M3 track within reach_nm of the edge, for
# the ECO's detailed route. Column 2's tiles stand 27 nm east of an M3 track,
# where an M3 wire keeps its 18 nm to the tile and a V2 pad (14 nm past the
# track) does not: run p20e4's route ended on 12 M2 spacing violations of
# 13 nm there, as p20e2's on 7. A strip over the track's centre overlaps any
# wire or pad on it, as the tile overlaps the tracks 3 and 15 nm off the
# other columns, which no route took. Reach: pad half-length 14 nm plus
# spacing 18 nm.
proc eco_edge_strips { block reach_nm } {
  set tech [ord::get_db_tech]
  set reach [expr { round($reach_nm * [$block getDbUnitsPerMicron] / 1000.0) }]
  set tracks [[$block findTrackGrid [$tech findLayer M3]] getGridX]
  set strips {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    foreach x $tracks {
      if { $x < [$box xMin] && [$box xMin] - $x <= $reach } {
        set span [list $x [$box xMin]]
      } elseif { $x > [$box xMax] && $x - [$box xMax] <= $reach } {
        set span [list [$box xMax] $x]
      } else {
        continue
      }
      foreach name {M2 M3} {
        set strip [odb::dbObstruction_create $block [$tech findLayer $name] \
          [lindex $span 0] [$box yMin] [lindex $span 1] [$box yMax]]
        $strip setExceptPGNetsObstruction
        lappend strips $strip
      }
    }
  }
  utl::info FLW 852 "eco: [llength $strips] signal obstructions over M3 tracks within $reach_nm nm of block edges"
  return $strips
}

# the routes extracted and read at every corner, as sign-off reads them
proc eco_extract { } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/eco_routed.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc eco_slew_line { } {
  return [format "pins over the slew limit %d, least slew slack %.1f ps" \
    [sta::max_slew_violation_count] [expr { [sta::max_slew_check_slack] * 1e12 }]]
}

# slew on the round's own routes: the nets over the limit less SLEW_MARGIN
# repaired, and the nets that the repair changed routed again with the
# others' wires kept. Returns the count of nets routed again.
proc eco_slew_round { block report } {
  eco_extract
  puts $report "extracted: [eco_slew_line]"
  set places [eco_cell_places $block]
  set nets [eco_net_pins $block $places]
  global_route -start_incremental
  repair_design_helper
  eco_legalize $block $places
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
  set unrouted [eco_unroute_changed $block $nets]
  puts $report "nets repaired and routed again: $unrouted"
  if { $unrouted > 0 } {
    eco_detailed_route $block $::env(ECO_ROUTE_TRIES)
  }
  return $unrouted
}

# routed block and its slack
set block_odb $::env(ECO_SOURCE)/6_final.odb
load_routed $block_odb $::env(ECO_SOURCE)/6_final.spef
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

set eco_report [open $::env(ECO_REPORT) w]
puts $eco_report "[$block getName] ECO from $block_odb"
puts $eco_report "\nbefore the ECO, extracted parasitics"
puts $eco_report [report_slack_lines]

# places taken before the project's edits, so that the cells they move are
# legalized (run p20e: the 96 tie cells moved onto their loads were locked
# there, DPL-0033)
set places_before [eco_cell_places $block]
set nets_before [eco_net_pins $block $places_before]

# edits of the project's own ahead of the global route, which then routes
# their nets. Made after it, they stopped run p19e's repair_design with
# EST-0104 (inconsistent parasitics state).
remove_fillers
if { [env_var_exists_and_non_empty ECO_PRE_REPAIR_TCL] } {
  foreach script $::env(ECO_PRE_REPAIR_TCL) {
    source $script
  }
  # their cells legalized ahead of the route, since cells left where the
  # edits put them stopped run p20e2's repair_design (RSZ-0074 on a net of
  # u_bind after 444 tie copies and 235 buffer removals)
  eco_legalize $block $places_before
}

# global route afresh with the platform's layers and capacity adjustment
# (FASTROUTE_TCL), as in the flow's stage. Without the router's routes in the
# session the repair stops (RSZ-0074) or crashes in the router
# (getPinGridPositions, run t3b), and the route gives the repair its estimate
# of a changed net.
source $::env(FASTROUTE_TCL)
# the wires of the nets that the detailed route redoes whole are destroyed
# ahead of the global route, since with them in place run p20e2's
# repair_design stopped on RSZ-0074 (u_bind/net20646, route to 1 of 4 pins,
# a net that no edit touched), as p19e's did on a net of u_bind, which a
# session without wires passed
# with ECO_KEEP_WIRES, every wire is detached instead and the unchanged
# nets get theirs back before the detailed route, which then routes only
# what the repair changed. Each round that routed every net again moved
# long nets by up to 92 ps against the repair's estimate (runs p20e7t,
# p20e10t).
set keep_wires [expr { [env_var_exists_and_non_empty ECO_KEEP_WIRES] && $::env(ECO_KEEP_WIRES) }]
if { $keep_wires } {
  set detached [eco_detach_wires $block]
  set cleared 0
  utl::info FLW 853 "eco: wires of [dict size $detached] nets detached"
} else {
  set cleared [eco_unroute_fanout $block $::env(ECO_CLEAR_FANOUT)]
}
# the edge strips before pin access, which loads the router's design once
# for the session: obstructions made after it never reach the detailed route
# (runs p20e5 and p20e6 repeated p20e4's counts with their strips)
set strips {}
if { [env_var_exists_and_non_empty ECO_BLOCK_EDGE_TRACK_NM] } {
  set strips [eco_edge_strips $block $::env(ECO_BLOCK_EDGE_TRACK_NM)]
}
# pin access first, as in the flow's route stages: without it run p19e's
# repair_design stopped on its first nets (RSZ-0074, a three-pin net in one
# row found routed to one load of two)
pin_access
# congestion allowed, since this route only feeds the repair's estimate and
# a layout that an earlier round left with local overflow for its detailed
# route to resolve stopped here (run p20e2, GRT-0116)
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
estimate_parasitics -global_routing
puts $eco_report "\nbefore the ECO, global-route parasitics"
puts $eco_report [report_slack_lines]

# extraction again for every net that the repair leaves. The global route's
# parasitics ranked run t16's paths apart from it (sleep to in_ready at
# -28.2 ps against -2.6 ps extracted, 61 endpoints at -74.9 ps in all against
# -331.3 ps), and the repair stayed on that one path.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
}
puts $eco_report "\nbefore the ECO, extracted parasitics with the global route in the session"
puts $eco_report [report_slack_lines]

# repair
global_route -start_incremental
# slew is repaired with ECO_SLEW_MARGIN percent to spare, since run t8's
# sign-off found 56 pins over the 320 ps limit on extracted parasitics that
# the flow's repairs at zero margin had passed
set ::env(SLEW_MARGIN) $::env(ECO_SLEW_MARGIN)
repair_design_helper
set ::env(TNS_END_PERCENT) $::env(ECO_TNS_END_PERCENT)
set ::env(SETUP_SLACK_MARGIN) $::env(ECO_SETUP_MARGIN)
# no buffer removal, since merging two nets inside the incremental global
# route stopped run t8's ECO after 1,120 moves (GRT-0013). Its worst slack had
# not moved after the first 100 (-112.4 ps), so ECO_REPAIR_MAX_ITERATIONS
# bounds the moves.
set ::env(SKIP_BUFFER_REMOVAL) 1
repair_timing_helper -max_iterations $::env(ECO_REPAIR_MAX_ITERATIONS)

# legalization around the locked cells, whose wires stay valid
set locked [eco_legalize $block $places_before]
check_placement -verbose

# cells added and moved
set added 0
set moved 0
set farthest 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $places_before $name] } {
    incr added
    continue
  }
  lassign [dict get $places_before $name] footprint x y
  lassign [$inst getLocation] x_now y_now
  set distance [expr { abs($x_now - $x) + abs($y_now - $y) }]
  if { $distance > 0 } {
    incr moved
    set farthest [expr { max($farthest, $distance) }]
  }
}
puts $eco_report [format "\ncells added %d, cells moved %d, farthest move %.2f um" \
  $added $moved [ord::dbu_to_microns $farthest]]
# the incremental route may leave local overflow where the repair added
# cells (run t3b's third try stopped here with GRT-0116). The detailed route
# resolves it, and its violations stop the stage below.
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

puts $eco_report "\nafter the repair, extracted parasitics but on the nets it changed"
puts $eco_report [report_slack_lines]
close $eco_report

# changed nets unrouted
set unrouted [eco_unroute_changed $block $nets_before]
# every net of ECO_CLEAR_FANOUT pins or more is unrouted as well. With only
# the changed nets unrouted, run t16's ECO stopped in every try on a pin
# without an access point (DRT-1231) of a net that the repair never touched
# and the router had ripped up for a violation nearby. These were first the
# SE pins of scan enable nets of 33 to 80 pins and then the SI pin of a
# two-pin hold buffer net. An unrouted net is routed from the start with its
# pins' access, as in the route stage.
if { $keep_wires } {
  set restored [eco_reattach_wires $block $detached $nets_before]
  utl::info FLW 854 "eco: wires of $restored unchanged nets attached again"
} else {
  incr cleared [eco_unroute_fanout $block $::env(ECO_CLEAR_FANOUT)]
  utl::info FLW 851 "eco: wires of $cleared more nets of $::env(ECO_CLEAR_FANOUT) pins or more destroyed"
}
utl::info FLW 850 "eco: [llength $locked] cells kept in place, wires of $unrouted nets destroyed"

# detailed route and fill
eco_detailed_route $block $::env(ECO_ROUTE_TRIES)

# slew again on the new routes, since routing every net again gives a net a
# new tree that the repair above never saw. Run t23's scan enable net26714
# (84 SE pins) read 231 ps at SS on the routes that the repair judged and
# 323 ps on those that the round gave it, and sign-off found 18 SE pins over
# 320 ps at SS and 36 at FF.
if { [env_var_exists_and_non_empty ECO_SLEW_ROUNDS] } {
  set eco_report [open $::env(ECO_REPORT) a]
  puts $eco_report "\nslew on the round's routes, ECO_SLEW_MARGIN $::env(ECO_SLEW_MARGIN)%"
  for { set round 1 } { $round <= $::env(ECO_SLEW_ROUNDS) } { incr round } {
    puts -nonewline $eco_report "slew round $round, "
    if { [eco_slew_round $block $eco_report] == 0 } {
      break
    }
  }
  if { $round > $::env(ECO_SLEW_ROUNDS) } {
    eco_extract
    puts $eco_report "after the last slew round, extracted: [eco_slew_line]"
  }
  close $eco_report
}

foreach strip $strips {
  odb::dbObstruction_destroy $strip
}
set violations [detailed_route_num_drvs]
if { $violations > 0 } {
  # kept for a look, since the stage writes no layout
  write_db $::env(RESULTS_DIR)/eco_route_failed.odb
  utl::error FLW 849 "eco: the detailed route left $violations violations"
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
