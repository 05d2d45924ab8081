# band of two rows in which a chain snakes
set ::scan_band_dbu 540

proc scan_flops { block } {
  set flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { [string match SDFH* $master] } {
      lappend flops [list $inst rise {*}[$inst getLocation]]
    } elseif { [string match SDFL* $master] } {
      lappend flops [list $inst fall {*}[$inst getLocation]]
    }
  }
  return $flops
}

# flops as {inst edge x y}, up the west half and down the east half, so
# that both ends of a chain face the scan pins on the south edge
proc scan_u_order { flops } {
  set by_x [lsort -integer -index 2 $flops]
  set half [expr { ([llength $by_x] + 1) / 2 }]
  set up [scan_band_order [lrange $by_x 0 [expr { $half - 1 }]] increasing]
  set down [scan_band_order [lrange $by_x $half end] decreasing]
  return [concat $up $down]
}

# bands of two rows in the given y direction, snaking in x within each band
proc scan_band_order { flops direction } {
  set bands [dict create]
  foreach flop $flops {
    dict lappend bands [expr { [lindex $flop 3] / $::scan_band_dbu }] $flop
  }
  set ordered {}
  set east 1
  foreach band [lsort -integer -$direction [dict keys $bands]] {
    set x_order [expr { $east ? "increasing" : "decreasing" }]
    lappend ordered {*}[lsort -integer -$x_order -index 2 [dict get $bands $band]]
    set east [expr { !$east }]
  }
  return $ordered
}

# vertical stripes of equal counts, one a chain
proc scan_split { flops chains } {
  set by_x [lsort -integer -index 2 $flops]
  set total [llength $by_x]
  set stripes {}
  for { set k 0 } { $k < $chains } { incr k } {
    set first [expr { $k * $total / $chains }]
    set last [expr { ($k + 1) * $total / $chains - 1 }]
    lappend stripes [lrange $by_x $first $last]
  }
  return $stripes
}

# falling-edge flops lead the chain, so that a bit never passes two flops in
# one cycle
proc scan_chain_order { stripe } {
  set falling [lsearch -all -inline -index 1 -exact $stripe fall]
  set rising [lsearch -all -inline -index 1 -exact $stripe rise]
  return [concat [scan_u_order $falling] [scan_u_order $rising]]
}

proc scan_output_net { block inst index } {
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block scan_qn_$index]
    $qn connect $net
  }
  return $net
}

# buffers back to the tie cell that holds a port at the RTL's constant
proc scan_constant_cells { port net } {
  set cells {}
  while { $net != "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    lappend cells $inst
    if { [string match TIE* $master] } {
      break
    }
    if { ![string match BUF* $master] } {
      utl::error FLW 831 "scan_stitch: $port is driven by [$inst getName] ($master), not a constant"
    }
    set net [[$inst findITerm A] getNet]
  }
  return $cells
}

# remove constant cells from the port back while their output has no load left
proc scan_remove_unloaded { cells } {
  foreach inst $cells {
    set net [[$inst getFirstOutput] getNet]
    if { $net != "NULL" && ([$net getITermCount] > 1 || [$net getBTermCount] > 0) } {
      return
    }
    odb::dbInst_destroy $inst
    if { $net != "NULL" } {
      odb::dbNet_destroy $net
    }
  }
}

# scan_out on a net of its own, freed of the RTL's constant
proc scan_free_output { block port } {
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  if { $old != "NULL" } {
    set cells [scan_constant_cells $port $old]
    $bterm disconnect
    scan_remove_unloaded $cells
  }
  set net [odb::dbNet_create $block $port]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block ${port}_scan]
  }
  $bterm connect $net
  return $net
}

proc scan_stitch_chain { block k order buffer_master } {
  set net [dft_port_net $block scan_in\[$k\]]
  set index 0
  foreach flop $order {
    set inst [lindex $flop 0]
    set si [$inst findITerm SI]
    if { [$si getNet] != "NULL" } {
      $si disconnect
    }
    $si connect $net
    set net [scan_output_net $block $inst ${k}_$index]
    incr index
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buf_$k]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect [scan_free_output $block scan_out\[$k\]]
  $buffer setLocation {*}[[lindex $order end 0] getLocation]
  $buffer setPlacementStatus PLACED
}

# SDFH and SDFL have only QN, which is NOT SI in shift, so flop i of a chain
# holds the input inverted i + 1 times and scan_out is scan_in inverted once
# a flop. The JSON records that parity for the flush test.
proc scan_json_chain { k order } {
  set flops {}
  set index 0
  foreach flop $order {
    incr index
    lassign $flop inst edge
    set name [string map {\\ \\\\ \" \\\"} [$inst getName]]
    lappend flops "      {\"name\": \"$name\", \"cell\": \"[[$inst getMaster] getName]\",\
\"edge\": \"$edge\", \"inversions\": $index}"
  }
  set length [llength $order]
  set inverted [expr { $length % 2 ? "true" : "false" }]
  return "    {\"chain\": $k, \"scan_in\": \"scan_in\[$k\]\", \"scan_out\": \"scan_out\[$k\]\",\
\"length\": $length, \"inversions\": $length, \"out_inverted\": $inverted,\n\
     \"flops\": \[\n[join $flops ",\n"]\n     \]}"
}

proc scan_write_json { path design chains } {
  set entries {}
  set k 0
  foreach order $chains {
    lappend entries [scan_json_chain $k $order]
    incr k
  }
  set out [open $path w]
  puts $out "{\"design\": \"$design\",\
\"convention\": \"each flop's QN is NOT of its SI in shift; 'inversions' counts them from scan_in to that QN\",\
\"scan_enable\": \"scan_en\",\n  \"chains\": \[\n[join $entries ",\n"]\n  \]}"
  close $out
}

proc stitch_scan_chains { } {
  set block [ord::get_db_block]
  set chains [llength [lsearch -all [lmap b [$block getBTerms] { $b getName }] {scan_in\[*\]}]]
  if { $chains == 0 } {
    utl::error FLW 832 "scan_stitch: no scan_in ports"
  }
  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set orders {}
  set k 0
  foreach stripe [scan_split [scan_flops $block] $chains] {
    set order [scan_chain_order $stripe]
    scan_stitch_chain $block $k $order $buffer_master
    lappend orders $order
    incr k
  }
  scan_write_json $::env(SCAN_CHAINS_JSON) [$block getName] $orders
  utl::info FLW 833 "scan_stitch: $chains chains of [lmap o $orders { llength $o }] flops,\
written to $::env(SCAN_CHAINS_JSON)"
  check_scan_chains
}

# walk each chain from its scan_in through SI and QN to its scan_out buffer
proc scan_walk { block k } {
  set net [[$block findBTerm scan_in\[$k\]] getNet]
  set seen 0
  set limit [llength [scan_flops $block]]
  while { $seen <= $limit } {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [[$iterm getMTerm] getName] == "SI" } {
        set next [[$inst findITerm QN] getNet]
        incr seen
      } elseif { [$inst getName] == "scan_out_buf_$k" } {
        set out [[$inst findITerm Y] getNet]
        if { [$out getBTermCount] != 1 || [[lindex [$out getBTerms] 0] getName] != "scan_out\[$k\]" } {
          utl::error FLW 834 "scan_stitch: chain $k does not end on scan_out\[$k\]"
        }
        return $seen
      }
    }
    if { $next == "" || $next == "NULL" } {
      utl::error FLW 835 "scan_stitch: chain $k breaks after $seen flops at net [$net getName]"
    }
    set net $next
  }
  utl::error FLW 839 "scan_stitch: chain $k loops"
}

proc check_scan_chains { } {
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set flops [scan_flops $block]
  foreach flop $flops {
    set inst [lindex $flop 0]
    if { [[$inst findITerm SE] getNet] != $scan_enable } {
      utl::error FLW 836 "scan_stitch: [$inst getName] SE is not on scan_en"
    }
  }
  set chains [llength [lsearch -all [lmap b [$block getBTerms] { $b getName }] {scan_in\[*\]}]]
  set total 0
  for { set k 0 } { $k < $chains } { incr k } {
    incr total [scan_walk $block $k]
  }
  if { $total != [llength $flops] } {
    utl::error FLW 837 "scan_stitch: chains hold $total of [llength $flops] scan flops"
  }
  utl::info FLW 838 "scan_stitch: $chains chains walked, $total scan flops, all on scan_en"
}
