source $::env(COMMON_FLOW)/dft_util.tcl
source $::env(COMMON_FLOW)/scan_stitch.tcl
source $::env(TOP_FLOW)/net_trace.tcl

# the array and its chains (interface specification, section Tile ports)
set ::scan_tile_rows 4
set ::scan_tile_columns 4
set ::scan_tile_chains 4
set ::scan_top_chains 4
set ::scan_latch_master DLLx1_ASAP7_75t_R
# latches 2 um below the tile's south edge, inside the crossing's fences,
# which start 1.08 um (the row halo) below the tile
set ::scan_latch_drop_um 2.0

proc scan_tile { block row column } {
  set tile [$block findInst u_tile_r${row}c${column}]
  if { $tile == "NULL" } {
    utl::error FLW 841 "scan_chains: no tile u_tile_r${row}c${column}"
  }
  return $tile
}

proc scan_tile_iterm { tile pin } {
  set iterm [$tile findITerm $pin]
  if { $iterm == "NULL" } {
    utl::error FLW 842 "scan_chains: [$tile getName] has no pin $pin"
  }
  return $iterm
}

proc scan_iterm_point { iterm } {
  set box [[$iterm getMTerm] getBBox]
  set inst_box [[$iterm getInst] getBBox]
  return [list [expr { [$inst_box xMin] + ([$box xMin] + [$box xMax]) / 2 }] [$inst_box yMin]]
}

# the fence group whose region holds the point, or NULL
proc scan_group_at { block x y } {
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if { $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] } {
        return [lindex [$region getGroups] 0]
      }
    }
  }
  return "NULL"
}

# the RTL's lock-up latch, placed below the tile pin given, in that crossing's fence
proc scan_place_latch { block name iterm } {
  set latch [$block findInst $name]
  if { $latch == "NULL" || [[$latch getMaster] getName] != $::scan_latch_master } {
    utl::error FLW 843 "scan_chains: no lock-up latch $name ($::scan_latch_master)"
  }
  lassign [scan_iterm_point $iterm] x y
  set y [expr { $y - round($::scan_latch_drop_um * [$block getDbUnitsPerMicron]) }]
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  set group [scan_group_at $block $x $y]
  if { $group != "NULL" } {
    $group addInst $latch
  }
}

proc scan_tile_output_net { block tile k } {
  set iterm [scan_tile_iterm $tile scan_out\[$k\]]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block [$tile getName]_scan_out_$k]
    $iterm connect $net
  }
  return $net
}

# the RTL's connection of scan_out[j] to its chain, and the synthesis buffers
# that it leaves unloaded
proc scan_detach_output { block j } {
  set bterm [$block findBTerm scan_out\[$j\]]
  set net [$bterm getNet]
  $bterm disconnect
  while { $net != "NULL" && [$net getITermCount] == 1 && [$net getBTermCount] == 0 } {
    set inst [[$net getFirstOutput] getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      break
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
  # the chain's last net keeps the port's name from synthesis and is renamed,
  # since the written netlist would read it as the port bit, with a loop
  # through the port buffer and two drivers on scan_out[j]
  if { $net != "NULL" && [$net getName] == "scan_out\[$j\]" } {
    $net rename scan_out_${j}_chain
  }
}

# scan_out[j] from net, through a buffer near the port
proc scan_drive_output { block j net buffer_master } {
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buf_$j]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect [scan_free_output $block scan_out\[$j\]]
  set bterm [$block findBTerm scan_out\[$j\]]
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [expr { [[$block getCoreArea] yMin] }]
  $buffer setPlacementStatus PLACED
}

# chain j = 4c + k through tile chain k of column c, row 0 first. The RTL
# holds the chain and a lock-up latch (DLLx1, open while its clock is low)
# ahead of each tile's scan_in (scan_lockup_<chain>_<row>, design review
# DR-10), clocked by the launching side, clk from the port or the gated clock
# of the tile below. Data launched on a rising edge passes the latch half a
# cycle later, so a later clock at the receiving tile cannot take it in the
# same edge. The tile's scan_out needs none, since its clock is the later one.
# Here the latches are placed and each scan_out gets a buffer.
proc scan_stitch_tile_chain { block j column k buffer_master } {
  set clock [[$block findBTerm clk] getNet]
  set steps {}
  for { set row 0 } { $row < $::scan_tile_rows } { incr row } {
    set tile [scan_tile $block $row $column]
    set input [scan_tile_iterm $tile scan_in\[$k\]]
    # each latch sits by the pin of the side that clocks it, the first at the
    # tile's scan_in (clk runs everywhere) and the others below the clock pin
    # of the tile below, beside that tile's clock gate in its fence. By the
    # tile's scan_out instead (run p10's first tree), the four latches of a
    # gated clock stood 70 um from the gate, the tree builder rooted that
    # clock's subtree at them, and the tile's clock pin came 300 ps after its
    # gate through the detour, against 90 ps where no latch hung on it.
    if { $row == 0 } {
      set site $input
    } else {
      set site [scan_tile_iterm [scan_tile $block [expr { $row - 1 }] $column] clk]
    }
    set latch_name scan_lockup_${j}_$row
    scan_place_latch $block $latch_name $site
    lappend steps [list latch $latch_name [$clock getName]]
    lappend steps [list tile [$tile getName] $k]
    set data [scan_tile_output_net $block $tile $k]
    set clock [[scan_tile_iterm $tile clk] getNet]
  }
  scan_detach_output $block $j
  scan_drive_output $block $j $data $buffer_master
  return $steps
}

proc scan_top_flops { block } {
  return [scan_flops $block]
}

# the top's own chains 16 to 19, four stripes by location as in the tile
proc scan_stitch_top_chains { block buffer_master } {
  set orders {}
  set j [expr { $::scan_tile_columns * $::scan_tile_chains }]
  foreach stripe [scan_split [scan_top_flops $block] $::scan_top_chains] {
    set order [scan_chain_order $stripe]
    scan_stitch_chain $block $j $order $buffer_master
    lappend orders $order
    incr j
  }
  return $orders
}

# chains 0 to 15 through the tiles, 16 to 19 the top's own
proc stitch_top_scan_chains { } {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set tile_chains {}
  for { set column 0 } { $column < $::scan_tile_columns } { incr column } {
    for { set k 0 } { $k < $::scan_tile_chains } { incr k } {
      set j [expr { $::scan_tile_chains * $column + $k }]
      lappend tile_chains [scan_stitch_tile_chain $block $j $column $k $buffer_master]
    }
  }
  set top_orders [scan_stitch_top_chains $block $buffer_master]
  scan_write_top_json $::env(SCAN_CHAINS_JSON) $tile_chains $top_orders
  check_top_scan_chains
}

# chain record for the flush test

proc scan_json_string { text } {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc scan_json_tile_step { step } {
  lassign $step kind name detail
  if { $kind == "latch" } {
    return "{\"kind\": \"lockup\", \"name\": [scan_json_string $name], \"cell\": \"$::scan_latch_master\",\
\"clock_net\": [scan_json_string $detail]}"
  }
  return "{\"kind\": \"tile\", \"instance\": [scan_json_string $name], \"tile_chain\": $detail}"
}

proc scan_json_top_chain { j order } {
  set flops {}
  set index 0
  foreach flop $order {
    incr index
    lassign $flop inst edge
    lappend flops "{\"name\": [scan_json_string [$inst getName]], \"edge\": \"$edge\", \"inversions\": $index}"
  }
  set length [llength $order]
  return "    {\"chain\": $j, \"kind\": \"top\", \"length\": $length, \"lockups\": 0,\
\"out_inverted\": [expr { $length % 2 ? "true" : "false" }],\n     \"flops\": \[\n      [join $flops ",\n      "]\n     \]}"
}

proc scan_write_top_json { path tile_chains top_orders } {
  set entries {}
  set j 0
  foreach steps $tile_chains {
    set parts [lmap step $steps { scan_json_tile_step $step }]
    lappend entries "    {\"chain\": $j, \"kind\": \"tiles\", \"lockups\": $::scan_tile_rows,\
\"length\": \"sum of the four tiles' chain lengths from the tile's chain record\",\n     \"steps\": \[\n      [join $parts ",\n      "]\n     \]}"
    incr j
  }
  foreach order $top_orders {
    lappend entries [scan_json_top_chain $j $order]
    incr j
  }
  set out [open $path w]
  puts $out "{\"design\": \"rast_top\", \"scan_enable\": \"scan_en\",\
\"convention\": \"a top flop's QN is NOT of its SI in shift; a lock-up latch passes its D while its clock is low and adds no shift cycle; a tile chain's length and parity are the tile's\",\n  \"chains\": \[\n[join $entries ",\n"]\n  \]}"
  close $out
}

# chain trace

# a chain step is a scan flop's SI, a lock-up latch's D, a tile's scan_in or
# the chain's output buffer. A lock-up latch may be any size of the kit's
# low-transparent latch, since placement's repair resizes them
# (scan_lockup_3_3 became DLLx2_ASAP7_75t_L in run p15).
proc scan_is_step { iterm j } {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if { $pin == "SI" && [string match SDF* $master] } {
    return 1
  }
  if { $pin == "D" && [string match DLL* $master] && [string match scan_lockup_* [$inst getName]] } {
    return 1
  }
  if { [[$inst getMaster] isBlock] && [string match scan_in* $pin] } {
    return 1
  }
  return [expr { [$inst getName] == "scan_out_buf_$j" }]
}

# the chain's next step from net as {inst pin master inversions}, through the
# buffers and inverters that repair put on it, which may also carry
# functional loads. With alone set, on the scan_in port's net, any other load
# is an error, because the constraints time scan_in over the shift period on
# the ground that it feeds the chain only.
proc scan_next_element { net j { alone 0 } } {
  set found {}
  set todo [list [list $net 0]]
  while { [llength $todo] } {
    set todo [lassign $todo entry]
    lassign $entry net inversions
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [scan_is_step $iterm $j] } {
        lappend found [list $inst [[$iterm getMTerm] getName] $master $inversions]
      } elseif { [string match BUF* $master] || [string match INV* $master] } {
        set out [[$inst findITerm Y] getNet]
        if { $out != "NULL" } {
          lappend todo [list $out [expr { $inversions + [string match INV* $master] }]]
        }
      } elseif { $alone } {
        utl::error FLW 855 "scan_chains: chain $j: scan_in\[$j\] also drives\
          [$inst getName]/[[$iterm getMTerm] getName] ($master), outside the chain"
      }
    }
  }
  if { [llength $found] != 1 } {
    set names [lmap step $found { [lindex $step 0] getName }]
    utl::error FLW 851 "scan_chains: chain $j: net [$net getName] leads to [llength $found] chain steps ($names), expected 1"
  }
  return [lindex $found 0]
}

proc scan_expect { condition j message } {
  if { !$condition } {
    utl::error FLW 853 "scan_chains: chain $j: $message"
  }
}

# chain j walked from its scan_in, returning {flops latches tiles}
proc scan_trace_chain { block j } {
  set net [[$block findBTerm scan_in\[$j\]] getNet]
  scan_expect [expr { $net != "NULL" }] $j "scan_in\[$j\] has no net"
  set flops 0
  set latches {}
  set tiles {}
  set alone 1
  while { 1 } {
    lassign [scan_next_element $net $j $alone] inst pin master inversions
    set alone 0
    incr ::scan_trace_inversions $inversions
    set name [$inst getName]
    if { $name == "scan_out_buf_$j" } {
      # placement repair can buffer the wire from the output buffer to its pin
      set out [[$inst findITerm Y] getNet]
      while { [$out getBTermCount] == 0 && [$out getITermCount] == 2 } {
        set load ""
        foreach iterm [$out getITerms] {
          if { [$iterm isInputSignal] } {
            set load [$iterm getInst]
          }
        }
        if { $load == "" || ![regexp {^(BUF|INV)} [[$load getMaster] getName] -> kind] } {
          break
        }
        incr ::scan_trace_inversions [expr { $kind == "INV" }]
        set out [[$load findITerm Y] getNet]
      }
      scan_expect [expr { [$out getBTermCount] == 1 && [[lindex [$out getBTerms] 0] getName] == "scan_out\[$j\]" }] \
        $j "does not end on scan_out\[$j\]"
      return [list $flops $latches $tiles]
    }
    if { $pin == "SI" && [string match SDF* $master] } {
      incr flops
      set net [[$inst findITerm QN] getNet]
    } elseif { $pin == "D" && [string match DLL* $master] } {
      lappend latches [list $name [[[$inst findITerm CLK] getNet] getName]]
      set net [[$inst findITerm Q] getNet]
    } elseif { [[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d)\]$} $pin -> k] } {
      lappend tiles [list $name $k]
      set net [[$inst findITerm scan_out\[$k\]] getNet]
    } else {
      utl::error FLW 854 "scan_chains: chain $j enters $name/$pin ($master)"
    }
    scan_expect [expr { $net != "NULL" }] $j "stops at $name"
  }
}

# the clock's source behind clock buffers, "port clk" or "inst NAME"
proc scan_clock_source { net } {
  lassign [source_behind_buffers $net] kind what
  if { $kind == "inst" } {
    return "inst [$what getName]"
  }
  return "$kind $what"
}

# a tile chain in row order on one chain index, with a latch before each
# tile on the launching side's clock
proc scan_check_tile_chain { block j steps } {
  lassign $steps flops latches tiles
  set column [expr { $j / $::scan_tile_chains }]
  set k [expr { $j % $::scan_tile_chains }]
  scan_expect [expr { $flops == 0 }] $j "holds $flops top flops"
  scan_expect [expr { [llength $tiles] == $::scan_tile_rows }] $j "passes [llength $tiles] tiles"
  scan_expect [expr { [llength $latches] == $::scan_tile_rows }] $j "has [llength $latches] lock-up latches"
  set source "port clk"
  for { set row 0 } { $row < $::scan_tile_rows } { incr row } {
    lassign [lindex $tiles $row] tile_name tile_k
    scan_expect [expr { $tile_name == "u_tile_r${row}c${column}" && $tile_k == $k }] $j \
      "step $row is $tile_name chain $tile_k, expected u_tile_r${row}c${column} chain $k"
    lassign [lindex $latches $row] latch_name latch_clock
    set latch_source [scan_clock_source [[[$block findInst $latch_name] findITerm CLK] getNet]]
    scan_expect [expr { $latch_source == $source }] $j \
      "lock-up latch $latch_name is clocked from $latch_source, expected $source"
    set source [scan_clock_source [[scan_tile_iterm [scan_tile $block $row $column] clk] getNet]]
  }
}

# nets of scan_en and of the buffers that repair put behind it
proc scan_enable_nets { block } {
  set nets [dict create]
  set todo [list [[$block findBTerm scan_en] getNet]]
  while { [llength $todo] } {
    set todo [lassign $todo net]
    dict set nets [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] } {
        lappend todo [[$inst findITerm Y] getNet]
      }
    }
  }
  return $nets
}

proc check_top_scan_chains { } {
  set block [ord::get_db_block]
  set tile_chain_count [expr { $::scan_tile_columns * $::scan_tile_chains }]
  set flops 0
  set latches 0
  set lengths {}
  for { set j 0 } { $j < $tile_chain_count + $::scan_top_chains } { incr j } {
    set ::scan_trace_inversions 0
    set steps [scan_trace_chain $block $j]
    if { $j < $tile_chain_count } {
      scan_check_tile_chain $block $j $steps
    } else {
      scan_expect [expr { [llength [lindex $steps 1]] == 0 && [llength [lindex $steps 2]] == 0 }] $j \
        "a top chain passes a latch or a tile"
      lappend lengths [lindex $steps 0]
    }
    scan_expect [expr { $::scan_trace_inversions % 2 == 0 }] $j \
      "$::scan_trace_inversions inverters from repair, an odd count"
    incr flops [lindex $steps 0]
    incr latches [llength [lindex $steps 1]]
  }
  set all_flops [llength [scan_top_flops $block]]
  if { $flops != $all_flops } {
    utl::error FLW 855 "scan_chains: chains hold $flops of the top's $all_flops scan flops"
  }
  set enable_nets [scan_enable_nets $block]
  foreach flop [scan_top_flops $block] {
    set inst [lindex $flop 0]
    set se [[$inst findITerm SE] getNet]
    if { $se == "NULL" || ![dict exists $enable_nets [$se getName]] } {
      utl::error FLW 856 "scan_chains: [$inst getName] SE is not driven from scan_en"
    }
  }
  utl::info FLW 857 "scan_chains: 20 chains traced; 16 through 4 tiles each with $latches lock-up latches in all;\
top chains of $lengths flops ($flops)"
}

# re-stitch by clock branch after the tree

# the chain's top flops in shift order, as {inst edge}
proc scan_top_chain_flops { block j } {
  set net [[$block findBTerm scan_in\[$j\]] getNet]
  set flops {}
  while { 1 } {
    lassign [scan_next_element $net $j] inst pin master
    if { [$inst getName] == "scan_out_buf_$j" } {
      return $flops
    }
    scan_expect [expr { $pin == "SI" && [string match SDF* $master] }] $j \
      "a top chain reaches [$inst getName]/$pin ($master)"
    lappend flops [list $inst [expr { [string match SDFL* $master] ? "fall" : "rise" }]]
    set net [[$inst findITerm QN] getNet]
  }
}

# the clock cells from the root down to the net, as one path string
proc scan_clock_path { net } {
  set names {}
  while { $net != "NULL" && [$net getBTermCount] == 0 } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if { $input == "NULL" } {
      set input [$inst findITerm CLK]
    }
    if { $input == "NULL" } {
      break
    }
    set names [linsert $names 0 [$inst getName]]
    set net [$input getNet]
  }
  return [join $names /]
}

# flops ordered by edge (falling first), then clock path, keeping the
# present order inside each leaf net
proc scan_clock_branch_order { flops } {
  set paths [dict create]
  set groups [dict create]
  foreach flop $flops {
    lassign $flop inst edge
    set leaf [[$inst findITerm CLK] getNet]
    set leaf_name [$leaf getName]
    if { ![dict exists $paths $leaf_name] } {
      dict set paths $leaf_name [scan_clock_path $leaf]
    }
    set rank [expr { $edge == "fall" ? 0 : 1 }]
    dict lappend groups "$rank [dict get $paths $leaf_name]/$leaf_name" $flop
  }
  set order {}
  foreach key [lsort -dictionary [dict keys $groups]] {
    lappend order {*}[dict get $groups $key]
  }
  return [list $order [dict size $groups]]
}

# chain j through the flops in the given order, from the net that feeds its
# first flop now to scan_out_buf_j
proc scan_restitch_top_chain { block j old_order order } {
  set net [[[lindex $old_order 0 0] findITerm SI] getNet]
  set index 0
  foreach flop $order {
    set si [[lindex $flop 0] findITerm SI]
    $si disconnect
    $si connect $net
    set net [scan_output_net $block [lindex $flop 0] ${j}_branch_$index]
    incr index
  }
  set out [[$block findInst scan_out_buf_$j] findITerm A]
  $out disconnect
  $out connect $net
}

# buffers whose output lost its last load (repair buffers of the old chain
# hops), removed until none is left, returning how many
proc scan_remove_dead_buffers { block } {
  set removed 0
  set found 1
  while { $found } {
    set found 0
    foreach inst [$block getInsts] {
      if { ![string match BUF* [[$inst getMaster] getName]] } {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if { $net == "NULL" || ([$net getITermCount] == 1 && [$net getBTermCount] == 0) } {
        odb::dbInst_destroy $inst
        if { $net != "NULL" } {
          odb::dbNet_destroy $net
        }
        incr removed
        set found 1
      }
    }
  }
  return $removed
}

# the tile chains' record from their trace, latch and tile row by row
proc scan_traced_tile_steps { block j } {
  set ::scan_trace_inversions 0
  lassign [scan_trace_chain $block $j] flops latches tiles
  set steps {}
  foreach latch $latches tile $tiles {
    lappend steps [list latch {*}$latch]
    lappend steps [list tile {*}$tile]
  }
  return $steps
}

# a top chain stitched by location joins flops of different clock branches,
# and the hold check of each such hop carries both branches' derates and skew
# from their common point (hold -202.2 ps on 5,129 scan-in pins after the
# tree in run p6, which took 12,961 repair buffers that did not legalize).
# Each top chain keeps its flops, but the flops of one leaf clock net follow
# one another and leaf nets follow in the tree's depth-first order, so that
# consecutive flops share their clock path down to the leaf or a nearby
# branch. Falling-edge flops still lead each chain.
proc restitch_top_chains_by_clock { report_path } {
  set block [ord::get_db_block]
  set first [expr { $::scan_tile_columns * $::scan_tile_chains }]
  set report [open $report_path w]
  puts $report "top scan chains re-stitched by clock branch"
  set orders {}
  for { set j $first } { $j < $first + $::scan_top_chains } { incr j } {
    set old_order [scan_top_chain_flops $block $j]
    lassign [scan_clock_branch_order $old_order] order leaves
    scan_restitch_top_chain $block $j $old_order $order
    lappend orders $order
    puts $report "chain $j: [llength $order] flops on $leaves leaf clock nets"
  }
  set removed [scan_remove_dead_buffers $block]
  puts $report "buffers left without a load and removed: $removed"
  close $report
  set tile_chains {}
  for { set j 0 } { $j < $first } { incr j } {
    lappend tile_chains [scan_traced_tile_steps $block $j]
  }
  scan_write_top_json $::env(SCAN_CHAINS_JSON) $tile_chains $orders
  utl::info FLW 858 "scan_chains: top chains re-stitched by clock branch, $removed dead buffers removed"
}
