source $::env(SCRIPTS_DIR)/load.tcl
source $::env(COMMON_FLOW)/vt_assign.tcl
source $::env(COMMON_FLOW)/vt_report.tcl

proc vtr_setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

proc vtr_require { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "vt_recover: $name is not set"
  }
  return $::env($name)
}

# setup margin at SS (ps). On the flow's estimates slack came within 25 ps of
# sign-off's extracted slack (the sign-off tool's closing notes). On the
# extraction this stage reads the SPEF as sign-off does (run t16, -13.2 ps
# setup and +3.4 ps hold in both) and a swap keeps every wire, so only the
# gap to flat timing is kept, 6 ps as for hold.
set ::vtr_extracted [expr { [vtr_setting VT_RECOVER_PARASITICS ""] in {spef extract} }]
set ::vtr_setup_margin [vtr_setting VT_RECOVER_SETUP_MARGIN_PS [expr { $::vtr_extracted ? 6.0 : 25.0 }]]
# hold margin at FF (ps), since flat timing read hold inside a block 4 to
# 6 ps worse than the block timed alone (the same notes, ASAP7 at size)
set ::vtr_hold_margin [vtr_setting VT_RECOVER_HOLD_MARGIN_PS 6.0]
# slack that one swap is taken to cost at SS (ps). LVT to RVT adds 6.6
# (NAND2x1), 9.6 (BUFx2), 10.3 (AO21x1) and 10.4 (XOR2x1) ps at the kit's
# third slew and load index. A cell moves only with this much slack above the
# margin.
set ::vtr_swap_cost 10.0
# RVT floor, percent of logic cells
set ::vtr_rvt_floor_pct 30.0
# RVT margin (points), since later stages add LVT repair and hold buffers
# that dilute the share. 2 points is 1,850 cells on the tile.
set ::vtr_rvt_margin_pct [vtr_setting VT_RECOVER_RVT_MARGIN_PCT 2.0]
# SLVT cap, percent of logic cells, at which the speed-up stops taking cells
# to SLVT
set ::vtr_slvt_cap_pct 28.0
# speed-up rounds at most
set ::vtr_speed_rounds 6
# cells a batch. Each batch costs at least one new parasitics estimate and a
# full update at two corners, about 40 s on the tile (run t3v).
set ::vtr_batch_size 4000

proc vtr_db_stem { file } {
  return [file rootname [file tail $file]]
}

proc vtr_read_parasitics { mode } {
  switch -- $mode {
    placement {
      # the clock tree stage's clock wire estimate (M5, where the trunks run)
      source $::env(COMMON_FLOW)/cts_pre.tcl
      estimate_parasitics -placement
    }
    global_route {
      estimate_parasitics -global_routing
    }
    spef {
      set spef [vtr_require VT_RECOVER_SPEF]
      # one extraction rule set on ASAP7, so one SPEF serves both corners
      read_spef -corner slow $spef
      read_spef -corner fast $spef
    }
    extract {
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $::env(RCX_RULES)
      set spef $::env(RESULTS_DIR)/[vtr_db_stem $::env(VT_RECOVER_OUT)].spef
      write_spef $spef
      read_spef -corner slow $spef
      read_spef -corner fast $spef
    }
    default {
      error "vt_recover: VT_RECOVER_PARASITICS is '$mode', expected placement, global_route, spef or extract"
    }
  }
}

# a master swap drops the parasitics of the cell's nets in the timer (on the
# installed OpenROAD, 200 swaps left 245 more drivers unannotated and hold
# read 6.8 ps low). They are estimated or read again after every set of
# swaps, before slack is read.
proc vtr_refresh { } {
  if { $::vtr_parasitics eq "extract" } {
    set spef $::env(RESULTS_DIR)/[vtr_db_stem $::env(VT_RECOVER_OUT)].spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
  } else {
    vtr_read_parasitics $::vtr_parasitics
  }
}

# worst and total slack of the check that binds at each corner
proc vtr_figures { } {
  return [dict create \
    wns [worst_slack -corner slow -max] tns [total_negative_slack -corner slow -max] \
    whs [worst_slack -corner fast -min] ths [total_negative_slack -corner fast -min] \
    slow_whs [worst_slack -corner slow -min] slow_ths [total_negative_slack -corner slow -min]]
}

# every endpoint with its setup and hold slack, worst over both corners
proc vtr_endpoint_slacks { } {
  set rows {}
  foreach pin [sta::endpoints] {
    lappend rows [list $pin [get_property $pin slack_max] [get_property $pin slack_min]]
  }
  return $rows
}

# endpoints whose setup or hold slack fell below the lower of its entry value
# and its floor (the margins unless given), as {pin check entry now} with
# check max (setup) or min (hold)
proc vtr_regressions { entry {setup_floor ""} {hold_floor ""} } {
  if { $setup_floor eq "" } {
    set setup_floor $::vtr_setup_margin
  }
  if { $hold_floor eq "" } {
    set hold_floor $::vtr_hold_margin
  }
  set regressed {}
  foreach row $entry {
    lassign $row pin entry_setup entry_hold
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if { $setup < min($entry_setup, $setup_floor) } {
      lappend regressed [list $pin max $entry_setup $setup]
    }
    if { $hold < min($entry_hold, $hold_floor) } {
      lappend regressed [list $pin min $entry_hold $hold]
    }
  }
  return $regressed
}

# names of the cells on the worst path of the check into an endpoint, of the
# cells that drive them (a slower driver's slew reaches its load's other
# arcs, so a failing path can slow without passing the swapped cell), and of
# the other loads of the path's nets. A flavour has its own pin capacitance,
# so a swapped load beside the path moves its driver. On t16 a flop's Q
# feeding a scan input lost 0.06 ps of hold that way, and the batch was
# halved three times.
proc vtr_path_neighbours { pin check } {
  set names [dict create]
  set path [lindex [find_timing_paths -to $pin -path_delay $check -group_path_count 1] 0]
  if { $path eq "" } {
    return $names
  }
  foreach point [get_property $path points] {
    set point_pin [get_property $point pin]
    if { [get_property $point_pin is_port] } {
      continue
    }
    set inst [sta::sta_to_db_inst [$point_pin instance]]
    dict set names [$inst getName] 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] eq "CLOCK" } {
        continue
      }
      if { [$iterm isInputSignal] && [$net getFirstOutput] ne "NULL" } {
        dict set names [[[$net getFirstOutput] getInst] getName] 1
      } elseif { [$iterm isOutputSignal] } {
        foreach load [$net getITerms] {
          dict set names [[$load getInst] getName] 1
        }
      }
    }
  }
  return $names
}

# the endpoint's cell of the worst path of the check into it
proc vtr_endpoint_inst { pin check } {
  set path [lindex [find_timing_paths -to $pin -path_delay $check -group_path_count 1] 0]
  if { $path eq "" } {
    return NULL
  }
  set point_pin [get_property [lindex [get_property $path points] end] pin]
  if { [get_property $point_pin is_port] } {
    set point_pin [get_property [lindex [get_property $path points] end-1] pin]
  }
  return [sta::sta_to_db_inst [$point_pin instance]]
}

# names of the cells in an endpoint's fanin cone back to the registers and
# ports, clock nets left out, which are all the cells whose slew can reach
# the endpoint
proc vtr_fanin_cone { pin check } {
  set names [dict create]
  set inst [vtr_endpoint_inst $pin $check]
  set queue [expr { $inst eq "NULL" ? {} : [list $inst] }]
  for { set next 0 } { $next < [llength $queue] } { incr next } {
    set inst [lindex $queue $next]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK" } {
        continue
      }
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" || [dict exists $names [[$driver getInst] getName]] } {
        continue
      }
      set driver_inst [$driver getInst]
      dict set names [$driver_inst getName] 1
      if { ![[$driver_inst getMaster] isSequential] } {
        lappend queue $driver_inst
      }
    }
  }
  return $names
}

# swaps of the batch near the regressed endpoints, on or beside their worst
# paths (scope path) or anywhere in their fanin cones (scope cone)
proc vtr_suspects { kept regressed scope } {
  set names [dict create]
  foreach row $regressed {
    if { $scope eq "path" } {
      set near [vtr_path_neighbours {*}[lrange $row 0 1]]
    } else {
      set near [vtr_fanin_cone {*}[lrange $row 0 1]]
    }
    set names [dict merge $names $near]
  }
  set suspects {}
  foreach row $kept {
    if { [dict exists $names [lindex $row 0]] } {
      lappend suspects $row
    }
  }
  return $suspects
}

# failing endpoints (slack below zero) of each check
proc vtr_failing { } {
  set setup 0
  set hold 0
  foreach pin [sta::endpoints] {
    if { [get_property $pin slack_max] < 0.0 } {
      incr setup
    }
    if { [get_property $pin slack_min] < 0.0 } {
      incr hold
    }
  }
  return [list $setup $hold]
}

proc vtr_clock_insts { block } {
  set insts [dict create]
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    foreach iterm [$net getITerms] {
      dict set insts [[$iterm getInst] getName] 1
    }
  }
  return $insts
}

proc vtr_next_flavour { flavour direction } {
  if { $direction eq "slower" } {
    return [dict get {SL L L R R {}} $flavour]
  }
  return [dict get {R L L SL SL {}} $flavour]
}

# the master one flavour slower (or faster), or NULL when it is not loaded at
# both corners, looked up once a master
proc vtr_slower_master { master } {
  return [vtr_next_master $master slower]
}

proc vtr_next_master { master direction } {
  set name [$master getName]
  if { ![info exists ::vtr_next_master($direction,$name)] } {
    set ::vtr_next_master($direction,$name) [vtr_find_next_master $name $direction]
  }
  return $::vtr_next_master($direction,$name)
}

proc vtr_find_next_master { name direction } {
  set flavour [vt_flavour $name]
  if { $flavour eq "" || [vtr_next_flavour $flavour $direction] eq "" } {
    return NULL
  }
  regsub {_ASAP7_75t_(R|L|SL)$} $name _ASAP7_75t_[vtr_next_flavour $flavour $direction] target
  set target_master [[ord::get_db] findMaster $target]
  set lib_cells [get_lib_cells -quiet */$target]
  if { $target_master eq "NULL" || [llength $lib_cells] < 2 } {
    return NULL
  }
  # the kit's RVT XOR, XNOR and HA views at FF split some arcs by condition
  # where SS has fewer (STA-1111). With both corners in one session the FF
  # arcs that SS lacks are never timed while sign-off loads FF alone, so such
  # a master is not taken.
  set arc_counts {}
  foreach lib_cell $lib_cells {
    lappend arc_counts [llength [$lib_cell timing_arc_sets]]
  }
  if { [llength [lsort -unique $arc_counts]] > 1 } {
    return NULL
  }
  return $target_master
}

# registers, clock gates and every cell on a clock net (tree buffers, dummy
# loads) keep their flavour (design review DR-11)
proc vtr_fixed_flavour { inst clock_insts } {
  set master [$inst getMaster]
  return [expr { [$inst isPhysicalOnly] || [$master isBlock] || [$master isSequential]
    || [string match ICG* [$master getName]] || [$inst isDoNotTouch]
    || [dict exists $clock_insts [$inst getName]] }]
}

# movable cells: name -> {dbInst, output pins in the timer}
proc vtr_movable_cells { block } {
  set clock_insts [vtr_clock_insts $block]
  set cells [dict create]
  foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if { [vtr_fixed_flavour $inst $clock_insts] } {
      continue
    }
    set name [$inst getName]
    if { [dict exists $cells $name] } {
      dict lappend cells $name $pin
    } else {
      dict set cells $name [list $inst $pin]
    }
  }
  return $cells
}

# worst setup slack through a cell, the lowest at its outputs
proc vtr_cell_slack { pins } {
  set worst 1e30
  foreach pin $pins {
    set worst [expr { min($worst, [get_property $pin slack_max]) }]
  }
  return $worst
}

# candidates as {name inst slack next_master}, most slack first
proc vtr_candidates { cells blocked } {
  set rows {}
  set floor [expr { $::vtr_setup_margin + $::vtr_swap_cost }]
  dict for {name info} $cells {
    if { [dict exists $blocked $name] } {
      continue
    }
    set inst [lindex $info 0]
    set next [vtr_slower_master [$inst getMaster]]
    if { $next eq "NULL" } {
      continue
    }
    set slack [vtr_cell_slack [lrange $info 1 end]]
    if { $slack >= $floor } {
      lappend rows [list $name $inst $slack $next]
    }
  }
  return [lsort -real -decreasing -index 2 $rows]
}

# cells of equal slack are taken to share their worst path, which affords one
# swap per swap cost
proc vtr_path_allowance { slack } {
  if { $slack >= 1e29 } {
    return $::vtr_batch_size
  }
  return [expr { max(1, int(($slack - $::vtr_setup_margin) / $::vtr_swap_cost)) }]
}

# the next batch: at most vtr_batch_size cells, at most rvt_needed of them
# going to RVT, and each worst path within its allowance
proc vtr_pick_batch { candidates rvt_needed } {
  set batch {}
  set per_slack [dict create]
  set to_rvt 0
  foreach row $candidates {
    if { [llength $batch] >= $::vtr_batch_size } {
      break
    }
    set key [format %.2f [lindex $row 2]]
    set taken [expr { [dict exists $per_slack $key] ? [dict get $per_slack $key] : 0 }]
    if { $taken >= [vtr_path_allowance [lindex $row 2]] } {
      continue
    }
    set goes_rvt [expr { [vt_flavour [[lindex $row 3] getName]] eq "R" }]
    if { $goes_rvt && $to_rvt >= $rvt_needed } {
      continue
    }
    dict set per_slack $key [expr { $taken + 1 }]
    incr to_rvt $goes_rvt
    lappend batch $row
  }
  return $batch
}

# flavours share their footprint, so a swap moves no cell and a routed
# database needs no new routing. Returns {name inst old_master slack} for each
# swap.
proc vtr_apply { batch } {
  set applied {}
  foreach row $batch {
    lassign $row name inst slack next
    lappend applied [list $name $inst [$inst getMaster] $slack]
    $inst swapMaster $next
  }
  return $applied
}

proc vtr_revert { applied blocked_var } {
  upvar 1 $blocked_var blocked
  foreach row $applied {
    lassign $row name inst old
    $inst swapMaster $old
    dict set blocked $name 1
  }
}

# reverts swaps of the batch that left their own cell below the setup margin
proc vtr_revert_below_margin { applied cells blocked_var } {
  upvar 1 $blocked_var blocked
  set kept {}
  set undone {}
  foreach row $applied {
    if { [vtr_cell_slack [lrange [dict get $cells [lindex $row 0]] 1 end]] < $::vtr_setup_margin } {
      lappend undone $row
    } else {
      lappend kept $row
    }
  }
  if { [llength $undone] > 0 } {
    vtr_revert $undone blocked
    vtr_refresh
  }
  return $kept
}

# reverts swaps until no endpoint regresses, first those on or beside the
# regressed endpoints' worst paths, then those in their fanin cones, then the
# half with least slack
proc vtr_settle { kept entry blocked_var {setup_floor ""} } {
  upvar 1 $blocked_var blocked
  set kept [lsort -real -increasing -index 3 $kept]
  set undone 0
  while { [llength [set regressed [vtr_regressions $entry $setup_floor]]] > 0 } {
    if { [llength $kept] == 0 } {
      error "vt_recover: endpoints regress with every swap of the batch undone"
    }
    set suspects [vtr_suspects $kept $regressed path]
    if { [llength $suspects] == 0 } {
      set suspects [vtr_suspects $kept $regressed cone]
    }
    if { [llength $suspects] == 0 } {
      set half [expr { ([llength $kept] + 1) / 2 }]
      set suspects [lrange $kept 0 [expr { $half - 1 }]]
    }
    vtr_note "[llength $regressed] endpoint checks regressed; [llength $suspects] of [llength $kept] swaps undone"
    foreach row [lrange $regressed 0 2] {
      lassign $row pin check was now
      vtr_note [format "    %s %s: %.3f ps on entry, %.3f ps now" [get_full_name $pin] $check $was $now]
    }
    vtr_revert $suspects blocked
    vtr_refresh
    incr undone [llength $suspects]
    set kept [vtr_without $kept $suspects]
  }
  return [list $kept $undone]
}

proc vtr_without { rows removed } {
  set gone [dict create]
  foreach row $removed {
    dict set gone [lindex $row 0] 1
  }
  set rest {}
  foreach row $rows {
    if { ![dict exists $gone [lindex $row 0]] } {
      lappend rest $row
    }
  }
  return $rest
}

proc vtr_count_rvt { block } {
  return [dict get [vt_mix $block] R]
}

proc vtr_logic_cells { block } {
  set mix [vt_mix $block]
  return [expr { [dict get $mix R] + [dict get $mix L] + [dict get $mix SL] + [dict get $mix other] }]
}

# a progress line with the seconds since the stage started
proc vtr_note { text } {
  puts $::vtr_log [format "  %5d s  %s" [expr { [clock seconds] - $::vtr_started }] $text]
  flush $::vtr_log
}

# one batch of picks, swaps, checks and reverts
proc vtr_round { cells entry rvt_needed blocked_var } {
  upvar 1 $blocked_var blocked
  set candidates [vtr_candidates $cells $blocked]
  set batch [vtr_pick_batch $candidates $rvt_needed]
  vtr_note "[llength $candidates] candidates, [llength $batch] picked"
  if { [llength $batch] == 0 } {
    return {}
  }
  set applied [vtr_apply $batch]
  vtr_refresh
  set kept [vtr_revert_below_margin $applied $cells blocked]
  set below [expr { [llength $applied] - [llength $kept] }]
  vtr_note "$below swaps under the setup margin undone"
  lassign [vtr_settle $kept $entry blocked] kept undone
  vtr_note "$undone swaps undone for endpoints"
  return [list [llength $applied] [llength $kept] $below $undone]
}

proc vtr_recover { block cells entry log } {
  set target [expr { int(ceil(($::vtr_rvt_floor_pct + $::vtr_rvt_margin_pct) / 100.0 * [vtr_logic_cells $block])) }]
  set blocked [dict create]
  set round 0
  while { [set rvt [vtr_count_rvt $block]] < $target } {
    set result [vtr_round $cells $entry [expr { $target - $rvt }] blocked]
    if { [llength $result] == 0 } {
      puts $log "round [incr round]: no cell can move; RVT $rvt of target $target"
      return stopped
    }
    lassign $result tried kept below undone
    puts $log [format "round %d: %d swaps tried, %d kept, %d under the setup margin, %d undone for endpoints; RVT %d of target %d" \
      [incr round] $tried $kept $below $undone [vtr_count_rvt $block] $target]
    flush $log
  }
  puts $log "RVT target $target reached"
  return reached
}

# endpoints under the setup margin, worst first
proc vtr_short_endpoints { } {
  set rows {}
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_max]
    if { $slack < $::vtr_setup_margin } {
      lappend rows [list $pin $slack]
    }
  }
  return [lsort -real -index 1 $rows]
}

# movable cells on the worst path of the check (max or min) into an endpoint
proc vtr_path_cells { pin check cells } {
  set names {}
  set path [lindex [find_timing_paths -to $pin -path_delay $check -group_path_count 1] 0]
  if { $path eq "" } {
    return $names
  }
  foreach point [get_property $path points] {
    set point_pin [get_property $point pin]
    if { [get_property $point_pin is_port] } {
      continue
    }
    set name [[sta::sta_to_db_inst [$point_pin instance]] getName]
    if { [dict exists $cells $name] && $name ni $names } {
      lappend names $name
    }
  }
  return $names
}

# endpoints under zero hold at either corner, worst first
proc vtr_short_hold_endpoints { } {
  set rows {}
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_min]
    if { $slack < 0.0 } {
      lappend rows [list $pin $slack]
    }
  }
  return [lsort -real -index 1 $rows]
}

# one round takes every movable cell on the short endpoints' worst paths of
# the check one flavour in the direction: faster for setup (SLVT up to its
# cap), slower for hold. Swaps are undone where an endpoint's setup falls
# below the lower of its entry slack and the setup floor, or its hold below
# the lower of its entry slack and the hold margin. Hold misses take a floor
# of zero: run p20et's one miss (cov0_credit, -5.0 ps at FF) stood behind
# hold buffers that the ECO's repair could not add to (RSZ-0064), with setup
# at +22.1 ps.
proc vtr_path_round { block cells kind blocked_var } {
  upvar 1 $blocked_var blocked
  if { $kind eq "setup" } {
    set short [vtr_short_endpoints]
    lassign {max faster ""} check direction setup_floor
  } else {
    set short [vtr_short_hold_endpoints]
    lassign {min slower 0.0} check direction setup_floor
  }
  if { [llength $short] == 0 } {
    return {}
  }
  set slvt_room [expr { int(floor($::vtr_slvt_cap_pct / 100.0 * [vtr_logic_cells $block])) \
    - [dict get [vt_mix $block] SL] }]
  set batch {}
  set taken [dict create]
  foreach row $short {
    lassign $row pin slack
    foreach name [vtr_path_cells $pin $check $cells] {
      if { [dict exists $taken $name] || [dict exists $blocked $name] } {
        continue
      }
      set inst [lindex [dict get $cells $name] 0]
      set next [vtr_next_master [$inst getMaster] $direction]
      if { $next eq "NULL" } {
        continue
      }
      if { [vt_flavour [$next getName]] eq "SL" } {
        if { $slvt_room <= 0 } {
          continue
        }
        incr slvt_room -1
      }
      dict set taken $name 1
      lappend batch [list $name $inst $slack $next]
    }
  }
  if { [llength $batch] == 0 } {
    return [list [llength $short] 0 0 0]
  }
  set entry [vtr_endpoint_slacks]
  set applied [vtr_apply $batch]
  vtr_refresh
  lassign [vtr_settle $applied $entry blocked $setup_floor] kept undone
  return [list [llength $short] [llength $applied] [llength $kept] $undone]
}

# rounds of either kind until none keeps a swap
proc vtr_path_rounds { block cells kind log } {
  set label [dict get {setup "speed-up round" hold "hold round"} $kind]
  set under [dict get {setup "under the setup margin" hold "under zero hold"} $kind]
  set blocked [dict create]
  for { set round 1 } { $round <= $::vtr_speed_rounds } { incr round } {
    set result [vtr_path_round $block $cells $kind blocked]
    if { [llength $result] == 0 } {
      puts $log "$label $round: no endpoint $under"
      return
    }
    lassign $result short tried kept undone
    puts $log [format "%s %d: %d endpoints %s, %d swaps tried, %d kept, %d undone for endpoints; WNS %.1f ps at slow, WHS %.1f ps at fast" \
      $label $round $short $under $tried $kept $undone [worst_slack -corner slow -max] [worst_slack -corner fast -min]]
    flush $log
    if { $kept == 0 } {
      return
    }
  }
}

proc vtr_put_mix { log label block } {
  set mix [vt_mix $block]
  set cells [vtr_logic_cells $block]
  puts $log [format "%s: %d logic cells, RVT %d (%.2f%%), LVT %d (%.2f%%), SLVT %d (%.2f%%), other %d" \
    $label $cells [dict get $mix R] [expr { 100.0 * [dict get $mix R] / $cells }] \
    [dict get $mix L] [expr { 100.0 * [dict get $mix L] / $cells }] \
    [dict get $mix SL] [expr { 100.0 * [dict get $mix SL] / $cells }] [dict get $mix other]]
}

proc vtr_put_figures { log label figures failing } {
  puts $log [format "%s: setup at slow WNS %.1f ps TNS %.1f ps (%d failing endpoints); hold at fast WHS %.1f ps THS %.1f ps (%d failing endpoints); hold at slow WHS %.1f ps" \
    $label [dict get $figures wns] [dict get $figures tns] [lindex $failing 0] \
    [dict get $figures whs] [dict get $figures ths] [lindex $failing 1] [dict get $figures slow_whs]]
}

# a check is worse than on entry when its worst slack falls below the lower
# of its entry value and zero, its total falls, or more endpoints fail
proc vtr_worse_check { check worst total entry exit index entry_failing exit_failing } {
  set reasons {}
  if { [dict get $exit $worst] < min([dict get $entry $worst], 0.0) } {
    lappend reasons "$check worst slack fell below its entry value"
  }
  if { [dict get $exit $total] < [dict get $entry $total] } {
    lappend reasons "$check total negative slack fell below its entry value"
  }
  if { [lindex $exit_failing $index] > [lindex $entry_failing $index] } {
    lappend reasons "more endpoints fail $check than on entry"
  }
  return $reasons
}

# reasons the result is worse than the entry, empty when it is not
proc vtr_worse { entry exit entry_failing exit_failing } {
  return [concat \
    [vtr_worse_check "setup at slow" wns tns $entry $exit 0 $entry_failing $exit_failing] \
    [vtr_worse_check "hold at fast" whs ths $entry $exit 1 $entry_failing $exit_failing] \
    [vtr_worse_check "hold at slow" slow_whs slow_ths $entry $exit 1 $entry_failing $exit_failing]]
}

proc vtr_put_settings { log } {
  puts $log "section settings"
  puts $log "database $::env(VT_RECOVER_IN), parasitics $::env(VT_RECOVER_PARASITICS)"
  puts $log [format "setup margin %.1f ps at slow, hold margin %.1f ps at fast, swap cost %.1f ps, RVT floor %.1f%% plus %.1f points, batch %d" \
    $::vtr_setup_margin $::vtr_hold_margin $::vtr_swap_cost $::vtr_rvt_floor_pct $::vtr_rvt_margin_pct $::vtr_batch_size]
}

proc vtr_main { } {
  set ::vtr_started [clock seconds]
  set started $::vtr_started
  set in [vtr_require VT_RECOVER_IN]
  set out [vtr_require VT_RECOVER_OUT]
  set sdc [vtr_setting VT_RECOVER_SDC [vtr_db_stem $in].sdc]
  set log [open [vtr_require VT_RECOVER_REPORT] w]
  set ::vtr_log $log
  vtr_put_settings $log

  set ::vtr_parasitics [vtr_require VT_RECOVER_PARASITICS]
  if { $::vtr_parasitics eq "spef" } {
    # routed database as sign-off reads it
    source $::env(COMMON_FLOW)/routed_load.tcl
    load_routed [file join $::env(RESULTS_DIR) $in] [vtr_require VT_RECOVER_SPEF]
  } else {
    load_design $in $sdc
    vtr_read_parasitics $::vtr_parasitics
  }
  set block [ord::get_db_block]
  if { [vtr_logic_cells $block] == 0 } {
    error "vt_recover: no logic cells in $in"
  }

  puts $log "section entry"
  set entry_figures [vtr_figures]
  set entry_failing [vtr_failing]
  vtr_put_figures $log entry $entry_figures $entry_failing
  vtr_put_mix $log entry $block
  set entry [vtr_endpoint_slacks]
  set cells [vtr_movable_cells $block]
  puts $log "[dict size $cells] movable cells, [llength $entry] endpoints; loaded in [expr { [clock seconds] - $started }] s"
  flush $log

  # speed-up of the endpoints under the setup margin, the hold misses' cells
  # slowed, then recovery under the slack that they left
  puts $log "section recovery"
  vtr_path_rounds $block $cells setup $log
  vtr_path_rounds $block $cells hold $log
  set entry [vtr_endpoint_slacks]
  set outcome [vtr_recover $block $cells $entry $log]

  puts $log "section exit"
  # full update at both corners
  vtr_refresh
  sta::find_timing_cmd 1
  set exit_figures [vtr_figures]
  set exit_failing [vtr_failing]
  vtr_put_figures $log exit $exit_figures $exit_failing
  vtr_put_mix $log exit $block

  # written only when neither corner is worse than on entry
  puts $log "section verdict"
  set reasons [vtr_worse $entry_figures $exit_figures $entry_failing $exit_failing]
  if { [llength $reasons] > 0 } {
    puts $log "REFUSED: [join $reasons {; }]; no database written"
    close $log
    error "vt_recover: refused: [join $reasons {; }]"
  }
  write_db $::env(RESULTS_DIR)/$out
  if { ![file exists $::env(RESULTS_DIR)/$out] } {
    error "vt_recover: $out was not written"
  }
  set out_sdc $::env(RESULTS_DIR)/[vtr_db_stem $out].sdc
  if { $::vtr_parasitics eq "spef" } {
    write_sdc -no_timestamp $out_sdc
  } else {
    file copy -force $::env(RESULTS_DIR)/$sdc $out_sdc
  }
  puts $log "WRITTEN: $out ($outcome) in [expr { [clock seconds] - $started }] s"
  close $log
}

vtr_main
