source [file join [file dirname [info script]] common.tcl]

# Registers behind the tile boundary face the top's registers as registers
# behind a port do, so each block's offset from the mean gets the sign-off's
# share for those (5% of the period).
set offset_max_share 0.05
set check clock_tree

# the slow libraries of the flavours that the level uses, and the blocks' view
proc clock_read_libraries { block } {
  set names {R RVT L LVT SL SLVT}
  set flavours {}
  foreach lib [[$block getDb] getLibs] {
    foreach cell [$lib getMasters] {
      set flavour [check_flavour $cell]
      if { $flavour != "" && [dict get $names $flavour] ni $flavours } {
        lappend flavours [dict get $names $flavour]
      }
    }
  }
  set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt $flavours {
    set libs [lsort [glob -nocomplain $nldm/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]]
    if { [llength $libs] == 0 } {
      check_abort $::check "no slow $vt libraries in $nldm"
    }
    foreach lib $libs {
      read_liberty $lib
    }
  }
  if { [info exists ::env(CHECK_BLOCK_LIB)] && $::env(CHECK_BLOCK_LIB) != "" } {
    read_liberty $::env(CHECK_BLOCK_LIB)
  }
}

# the one clock of the SDC and its source port
proc clock_port { } {
  set clocks [all_clocks]
  if { [llength $clocks] != 1 } {
    check_abort $::check "expected one clock in the SDC, found [llength $clocks]"
  }
  set sources [get_property [lindex $clocks 0] sources]
  if { [llength $sources] != 1 } {
    check_abort $::check "clock [get_name [lindex $clocks 0]] has [llength $sources] sources"
  }
  return [get_full_name [lindex $sources 0]]
}

# loads of the clock port's net that are not a buffer or an inverter
proc clock_untreed_loads { block port } {
  set bterm [$block findBTerm $port]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    check_abort $::check "clock port $port has no net"
  }
  set loads [[$bterm getNet] getITerms]
  if { [llength $loads] == 0 } {
    check_abort $::check "clock port $port drives nothing"
  }
  set direct {}
  foreach iterm $loads {
    set cell [get_lib_cells -quiet [[[$iterm getInst] getMaster] getName]]
    if { $cell == "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter]) } {
      lappend direct "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $direct
}

# Latest rising arrival in ps, or empty when no edge arrives through the tree.
# An arrival of 0 is the port's own, untouched.
proc clock_arrival { pin } {
  set arrival [get_property $pin arrival_max_rise]
  if { ![string is double -strict $arrival] || $arrival <= 0 || $arrival > 1e6 } {
    return ""
  }
  return $arrival
}

proc clock_block_names { block } {
  set names {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend names [$inst getName]
    }
  }
  return $names
}

# registers that the tree does not reach are listed apart
proc clock_register_latencies { blocks unclocked_name } {
  upvar $unclocked_name unclocked
  set unclocked {}
  set latencies {}
  foreach pin [all_registers -edge_triggered -rise_clock [all_clocks] -clock_pins] {
    if { [get_full_name [get_cells -of_objects $pin]] in $blocks } {
      continue
    }
    set arrival [clock_arrival $pin]
    if { $arrival == "" } {
      lappend unclocked [get_full_name $pin]
      continue
    }
    lappend latencies $arrival
  }
  if { [llength $latencies] == 0 } {
    check_abort $::check "no clocked register"
  }
  return $latencies
}

proc clock_mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

# the balanced group that opens at the first brace after index start
proc clock_group { text start } {
  set open [string first "\{" $text $start]
  set depth 0
  for { set index $open } { $index < [string length $text] } { incr index } {
    set char [string index $text $index]
    if { $char == "\{" } {
      incr depth
    } elseif { $char == "\}" } {
      incr depth -1
      if { $depth == 0 } {
        return [string range $text $open $index]
      }
    }
  }
  check_abort $::check "unbalanced group in the block's Liberty"
}

# min and max insertion, in ps, from the rising edge of the clock pin's
# clock tree path arcs
proc clock_liberty_insertion { path pin } {
  set file [open $path]
  set text [read $file]
  close $file
  if { ![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit] } {
    check_abort $::check "$path has no time_unit of 1ps or 1ns"
  }
  set scale [expr { $unit == "ns" ? 1000.0 : 1.0 }]
  if { ![regexp -indices "pin\\s*\\(\\s*\"?$pin\"?\\s*\\)" $text found] } {
    check_abort $::check "$path has no pin $pin"
  }
  set body [clock_group $text [lindex $found 1]]
  set insertion {}
  foreach kind {min max} {
    set values {}
    set start 0
    while { [regexp -indices -start $start "timing_type\\s*:\\s*${kind}_clock_tree_path\\s*;" $body found] } {
      set start [lindex $found 1]
      set rest [string range $body $start end]
      if { [regexp {^[^\}]*?cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(([^)]*)\)} $rest -> numbers] } {
        lappend values {*}[regexp -all -inline {[-0-9.eE+]+} $numbers]
      }
    }
    if { [llength $values] == 0 } {
      check_abort $::check "pin $pin in $path has no ${kind}_clock_tree_path arc with a cell_rise value"
    }
    lappend insertion [expr { $scale * [tcl::mathfunc::$kind {*}$values] }]
  }
  return $insertion
}

# min and max insertion from a file written by this check at the block's level
proc clock_file_insertion { path } {
  if { ![file readable $path] } {
    check_abort $::check "no insertion file $path"
  }
  set file [open $path]
  set text [read $file]
  close $file
  if { ![regexp {insertion_ps\s+(\S+)\s+(\S+)} $text -> low high] } {
    check_abort $::check "$path has no insertion_ps line"
  }
  return [list $low $high]
}

# The latest rising edge inside the block is the point that the top's flow
# balances (flow/top/tile_insertion.py). It comes from the view's max clock
# tree path arc or from the file that this check wrote at the block's level.
proc clock_block_insertion { } {
  if { [info exists ::env(CHECK_BLOCK_INSERTION)] && $::env(CHECK_BLOCK_INSERTION) != "" } {
    puts "  block insertion from $::env(CHECK_BLOCK_INSERTION)"
    return [clock_file_insertion $::env(CHECK_BLOCK_INSERTION)]
  }
  set lib [check_env $::check CHECK_BLOCK_LIB]
  puts "  block insertion from the view $lib"
  return [clock_liberty_insertion $lib clk]
}

# one row a block, returning the clock pin arrivals
proc clock_block_rows { blocks insertion mean } {
  lassign $insertion low high
  set arrivals {}
  puts [format "  %-14s %9s %17s %17s %8s" block "pin (ps)" "insertion (ps)" "sum (ps)" offset]
  foreach name $blocks {
    set arrival [clock_arrival [get_pins $name/clk]]
    if { $arrival == "" } {
      check_abort $::check "no clock arrives at $name/clk"
    }
    set offset [expr { $arrival + $high - $mean }]
    lappend arrivals $arrival
    puts [format "  %-14s %9.1f %7.1f to %7.1f %7.1f to %7.1f %+8.1f" $name $arrival $low $high \
      [expr { $arrival + $low }] [expr { $arrival + $high }] $offset]
  }
  return $arrivals
}

proc clock_write_insertion { latencies } {
  if { ![info exists ::env(CHECK_OUT)] || $::env(CHECK_OUT) == "" } {
    return
  }
  set file [open $::env(CHECK_OUT) w]
  puts $file [format "insertion_ps %.1f %.1f" [tcl::mathfunc::min {*}$latencies] \
    [tcl::mathfunc::max {*}$latencies]]
  close $file
}

set block [check_read_db $check]
set check "clock_tree [$block getName]"
clock_read_libraries $block
read_sdc [check_env $check CHECK_SDC]

set port [clock_port]
set direct [clock_untreed_loads $block $port]
if { [llength $direct] > 0 } {
  check_abort $check "no clock tree built: port $port drives [llength $direct] pins other than\
    buffers directly, first [join [lrange $direct 0 2] {, }]"
}

# wires estimated as the flow's tree stage estimates them, so that the check
# and the flow read the same tree
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source [file join [file dirname [info script]] .. .. flow common cts_pre.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set blocks [clock_block_names $block]
set latencies [clock_register_latencies $blocks unclocked]
set low [tcl::mathfunc::min {*}$latencies]
set high [tcl::mathfunc::max {*}$latencies]
set mean [clock_mean $latencies]
puts [format "  %d registers: latency %.1f to %.1f ps, mean %.1f, skew %.1f" \
  [llength $latencies] $low $high $mean [expr { $high - $low }]]
clock_write_insertion $latencies
# a register that no edge reaches has no latency to judge, so it fails
if { [llength $unclocked] > 0 } {
  check_line "$check reach" 0 "[llength $unclocked] registers get no clock through the tree,\
    first [join [lrange $unclocked 0 2] {, }]"
}

if { [llength $blocks] == 0 } {
  check_line $check 1 [format "tree built; register latency %.1f to %.1f ps, skew %.1f ps" \
    $low $high [expr { $high - $low }]]
  check_finish
}

set insertion [clock_block_insertion]
set arrivals [clock_block_rows $blocks $insertion $mean]
set latest [lindex $insertion 1]
set worst [tcl::mathfunc::max {*}[lmap arrival $arrivals { expr { abs($arrival + $latest - $mean) } }]]
set first [expr { [tcl::mathfunc::min {*}$arrivals] + [lindex $insertion 0] }]
set last [expr { [tcl::mathfunc::max {*}$arrivals] + [lindex $insertion 1] }]
puts [format "  block sums %.1f to %.1f ps against the registers' %.1f to %.1f ps: spread %.1f ps" \
  $first $last $low $high [expr { max($last, $high) - min($first, $low) }]]

set period [get_property [lindex [all_clocks] 0] period]
set limit [expr { $offset_max_share * $period }]
check_line $check [expr { $worst <= $limit }] \
  [format "%d blocks, worst offset %.1f ps from the registers' mean %.1f ps (limit %.1f ps,\
    5%% of %.0f ps)" [llength $blocks] $worst $mean $limit $period]
check_finish
