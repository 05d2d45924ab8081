source $::env(TOP_FLOW)/tile_clocks.tcl

# latency at the slow corner, clock pin slew at the typical one
define_corners slow typical
foreach lib $::env(WC_NLDM_LIB_FILES) {
  read_liberty -corner slow $lib
}
read_liberty -corner slow $::env(TILE_VIEWS)/rast_tile_ss.lib
foreach lib $::env(TC_NLDM_LIB_FILES) {
  read_liberty -corner typical $lib
}
read_liberty -corner typical $::env(TILE_VIEWS)/rast_tile_tt.lib
read_db $::env(RESULTS_DIR)/4_cts.odb
read_sdc $::env(RESULTS_DIR)/4_cts.sdc
source $::env(LAYER_PARASITICS_FILE)
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack -max

set block [ord::get_db_block]
set out [open $::env(REPORTS_DIR)/4_top_clock.txt w]

proc percentile { sorted share } {
  return [lindex $sorted [expr { int(round($share * ([llength $sorted] - 1))) }]]
}

proc spread_line { name values } {
  set sorted [lsort -real $values]
  set mean [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
  return [format "%-28s %6d  min %7.1f  p5 %7.1f  mean %7.1f  p95 %7.1f  max %7.1f  spread %6.1f ps" \
    $name [llength $values] [lindex $sorted 0] [percentile $sorted 0.05] $mean \
    [percentile $sorted 0.95] [lindex $sorted end] [expr { [lindex $sorted end] - [lindex $sorted 0] }]]
}

# top registers, rising-edge clock arrival at the pin
set arrival [dict create]
set units [dict create]
set lockups {}
set tiles [lmap tile [tc_tiles $block] { $tile getName }]
foreach inst [$block getInsts] {
  if { [$inst getName] in $tiles } {
    continue
  }
  set master [[$inst getMaster] getName]
  if { ![cell_matches $master {SDF* DFF* DLL*}] } {
    continue
  }
  set value [tc_arrival_ps $inst CLK]
  lassign [source_behind_buffers [[$inst findITerm CLK] getNet]] kind source
  if { $kind == "inst" && [string match u_cg/* [$source getName]] } {
    lappend lockups $value
    continue
  }
  dict set arrival [$inst getName] $value
  set path [split [$inst getName] /]
  dict lappend units [join [lrange $path 0 [expr { min(1, [llength $path] - 2) }]] /] $value
}
puts $out "clock latency at the slow corner, placement parasitics"
puts $out [spread_line "all top registers" [dict values $arrival]]
set others {}
dict for {name value} $arrival {
  set inst [$block findInst $name]
  set lead 0
  foreach { pattern cells ps } $::env(TOP_CLOCK_LEADS) {
    if { [string match $pattern $name] && [string match $cells [[$inst getMaster] getName]] } {
      set lead $ps
    }
  }
  if { $lead == 0 } {
    lappend others $value
  }
}
puts $out [spread_line "registers outside the leads" $others]
puts $out [spread_line "lock-up latches, tile gates" $lockups]

# registers on port paths
set port_arrival {}
foreach name [dict keys [port_registers $block $::data_ports]] {
  if { [dict exists $arrival $name] } {
    lappend port_arrival $name [dict get $arrival $name]
  }
}
puts $out [spread_line "registers on port paths" [dict values $port_arrival]]

set sorted [lsort -real -stride 2 -index 1 $arrival]
puts $out "\nearliest and latest registers"
foreach { name value } [concat [lrange $sorted 0 9] [lrange $sorted end-9 end]] {
  puts $out [format "  %7.1f  %s" $value $name]
}
set sorted [lsort -real -stride 2 -index 1 $port_arrival]
puts $out "\nearliest and latest registers on port paths"
foreach { name value } [concat [lrange $sorted 0 9] [lrange $sorted end-9 end]] {
  puts $out [format "  %7.1f  %s" $value $name]
}

puts $out "\nby unit"
foreach unit [lsort [dict keys $units]] {
  puts $out [spread_line $unit [dict get $units $unit]]
}

# worst setup paths
source $::env(TOP_FLOW)/port_paths.tcl
report_port_paths $out $::env(REPORTS_DIR)/4_top_port_paths.txt

# tiles against the top's mean
set insertion [tc_insertion_ps slow]
set top [tc_top_latency_ps $block]
puts $out [format "\ntiles: clk pin plus the view's %.1f ps against the rising-edge mean %.1f ps" $insertion $top]
set worst 0.0
foreach tile [tc_tiles $block] {
  set offset [tc_lateness_ps $tile $insertion $top]
  set worst [expr { max($worst, abs($offset)) }]
  puts $out [format "  %-12s pin %7.1f  offset %+6.1f ps" [$tile getName] [tc_arrival_ps $tile clk] $offset]
}
puts $out [format "worst tile offset %.1f ps" $worst]

# clock pin slew at the typical corner
set limit_ps 60.0
set scene [sta::find_scene typical]
set worst_slew 0.0
set worst_pin ""
set over 0
set count 0
foreach pin [get_pins -quiet [all_registers -clock_pins]] {
  set slew 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set text [$vertex slew_scenes_string $edge [list $scene] max false 3]
      set slew [expr { max($slew, 1e12 * [sta::time_ui_sta $text]) }]
    }
  }
  incr count
  if { $slew > $limit_ps } {
    incr over
  }
  if { $slew > $worst_slew } {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts $out [format "\nclock pin slew at the typical corner: %d pins, worst %.1f ps (%s), %d over %.0f ps" \
  $count $worst_slew $worst_pin $over $limit_ps]
close $out
