set plan [exec python3 $::env(TOP_FLOW)/outline.py tcl --lef $::env(TILE_LEF) \
  --channel $::env(TILE_CHANNEL_MAX) --aspect $::env(CORE_ASPECT_RATIO)]
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

lassign [dict get $plan tile] tile_width tile_height
lassign [dict get $plan channel] channel_x channel_y
lassign [dict get $plan core] core_x0 core_y0 core_x1 core_y1
set halo $::env(MACRO_ROWS_HALO_Y)

# broadcast stage s at crossing [lindex $bcast_crossing s], crossing r being the
# horizontal channel south of tile row r. The root stage is at the top of the
# south strip, stage 1 and the rest of the falling-edge stage at the middle
# crossing.
set bcast_crossing {0 2 2}

# the falling-edge stage's beat copy k stands at crossing 2k + 1, between the
# two rows that it feeds, so that its hop into a tile is at most one tile side,
# as the tile's input budget assumes. With the one beat at the middle crossing,
# the in_data pins of rows 0 and 3 lay 160 to 304 um from it (run p20e11t:
# the hops into those rows failed setup at up to -111.1 ps before the useful
# skew of the ECO rounds).
set ::bcast_beat_copies {0 1}

# a beat copy's fence is packed at the crossing's west end, by the tile's
# corner, so that its far bits add little to the tile side (run hr4: spread
# over the broadcast's whole fence, 37 bits lay up to 180.5 um from their
# pins)
set beat_fill 0.6

# the last stage's per-tile control bits of row r stand at crossing r, under
# their own tile: in_valid, sleep and the reset copy in the broadcast's fence
# on the west, by the tile's west and south pins, and out_credit in a fence of
# its own at the crossing's east end, below the tile's east edge, which holds
# that pin at its north end. In run p7 these bits, all at the
# middle crossing, were the worst placed paths, with row 0's sleep at
# -351.0 ps, rst_n -318.4 and out_credit -279.7 (two tile pitches of wire in
# the half period after the falling edge), and the credit from row 0's merge
# stage -196.2. With out_credit in the broadcast's fence, its hop crossed the
# tile's width, up to 260 um, and in the merge stage's fence it still reached
# 201 um (hop_reach on placements with the tile's placeholder, runs hr2 and
# hr3).
# The column's reset chain runs through the last stage, a hop a crossing
# (g_falling.g_reset_row[r], rast_rst_hop), so its row-r registers stand at
# crossing r with the bits and stages that they reset, one tile pitch from
# the next hop.
# These are globals because ORFS sources this hook inside a procedure and the
# procedures below read them.
set ::bcast_last_stage 2
set ::bcast_row_bits {valid_out sleep_out tile_rst_out_n g_falling.g_reset_row}
set ::bcast_credit_bits {credit_out}

# least width of a broadcast fence. A row's control registers alone took
# 1.5 um in proportion to their area, and run p8's legalization found no site
# there for them (DPL-0017). 8 um holds them, their repair buffers and room to
# legalize at about 3% fill.
set ::bcast_min_width 8.0

# half the width of a clock gate's fence, about three ICGx1 footprints
set gate_reach 2.0

# width of a credit register's fence at the crossing's east end
set credit_width 4.0

# the crossing whose merge fence also holds the column's drained register
# and its cone in the column's own logic (the AND of the stages' empty flags
# and the credit compare). drained takes every stage's empty flag in one
# cycle and feeds u_bind in the strip the next. Unfenced, the placer put
# column 3's next to the strip, 676 um from stage 3's flag, and that path
# missed by 282.2 ps (run p10). At crossing 1 the stages lie within about
# 320 um of it, and the strip about 530 um, each in a cycle of its own. With
# the register alone fenced (run p11), the placer put its AND4 156 um south of
# it, by stage 0, and stage 3's flag ran there and back (-184.2 ps).
set ::drained_crossing 1

proc path_of {inst} {
  return [string map {/ . \\ {}} [$inst getName]]
}

proc members {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [path_of $inst]]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    utl::error FLW 921 "no instance matches $pattern"
  }
  return $found
}

proc cell_area {insts} {
  set area 0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {$area / $unit / $unit}]
}

# the cells of one register of a stage that serve it alone: the register,
# the single-load logic cone that feeds its D inside the stage, and the
# buffers and inverters that it drives there
proc register_cone {register prefix} {
  set cone [list $register]
  set todo [list $register]
  while {[llength $todo]} {
    set todo [lassign $todo inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm isInputSignal] && [$net getITermCount] == 2} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
          set source [$driver getInst]
          if {[string match $prefix [path_of $source]] && [lsearch -exact $cone $source] < 0} {
            lappend cone $source
            lappend todo $source
          }
        }
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set sink [$load getInst]
          set master [[$sink getMaster] getName]
          if {[string match $prefix [path_of $sink]] && [lsearch -exact $cone $sink] < 0 \
              && ([string match BUF* $master] || [string match INV* $master])} {
            lappend cone $sink
            lappend todo $sink
          }
        }
      }
    }
  }
  return $cone
}

# the falling-edge stage's registers of one beat copy and their cones
proc beat_copy_cells {block column copy} {
  set prefix "u_bcast.u_col${column}_stage$::bcast_last_stage.*"
  set cells {}
  set copy_prefix "u_bcast.u_col${column}_stage$::bcast_last_stage.g_falling.g_beat_copy\\\[$copy\\\]"
  foreach register [members $block "$copy_prefix.beat_q*"] {
    lappend cells {*}[register_cone $register $prefix]
  }
  return [lsort -unique $cells]
}

# the last stage's control registers of one tile row and their cones
proc row_bit_cells {block column row bits} {
  set prefix "u_bcast.u_col${column}_stage$::bcast_last_stage.*"
  set cells {}
  foreach bit $bits {
    foreach register [members $block "u_bcast.u_col${column}_stage$::bcast_last_stage.$bit\\\[$row\\\]*"] {
      lappend cells {*}[register_cone $register $prefix]
    }
  }
  return [lsort -unique $cells]
}

# a tile's clock gate, its enable register and the one cell between them
# (the enable OR the crossing's reset)
proc gate_cells {block gate row column} {
  set icg [$gate getInst]
  set cells [list $icg]
  lappend cells {*}[members $block "u_cg.g_row\\\[$row\\\].g_col\\\[$column\\\].enable_q*"]
  set enable [[$icg findITerm ENA] getNet]
  set driver [$enable getFirstOutput]
  if {$driver ne "NULL" && [$enable getITermCount] == 2} {
    set cell [$driver getInst]
    if {[lsearch -exact $cells $cell] < 0} {
      lappend cells $cell
    }
  }
  return $cells
}

# x spans of lo..hi left once the gate's span is taken out
proc spans_around {lo hi gate_lo gate_hi} {
  set spans {}
  if {$gate_lo > $lo} {
    lappend spans [list $lo [expr {min($hi, $gate_lo)}]]
  }
  if {$gate_hi < $hi} {
    lappend spans [list [expr {max($lo, $gate_hi)}] $hi]
  }
  return $spans
}

# an exclusive region over the spans, and a group of the instances in it
proc fence {name spans y0 y1 insts} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  set box_area 0
  foreach span $spans {
    lassign $span x0 x1
    # a sliver under 1 um holds no cell
    if {$x1 - $x0 < 1.0} {
      continue
    }
    odb::dbBox_create $region [expr {round($x0 * $unit)}] [expr {round($y0 * $unit)}] \
      [expr {round($x1 * $unit)}] [expr {round($y1 * $unit)}]
    set box_area [expr {$box_area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  if {$box_area == 0} {
    utl::error FLW 922 "fence $name has no room: $spans"
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  set fill [expr {[cell_area $insts] / $box_area}]
  utl::info FLW 923 [format "fence %-14s %5d cells %6.1f um2 in %6.1f um2, %3.0f%%" \
    $name [llength $insts] [cell_area $insts] $box_area [expr {100 * $fill}]]
  return $fill
}

# tiles by position, and the clock pin's offset in the tile
set tiles {}
foreach inst [$block getInsts] {
  if {[regexp {^u_tile_r([0-3])c([0-3])$} [$inst getName] -> row column]} {
    dict set tiles $row $column $inst
  }
}
set clock_box [[[[dict get $tiles 0 0] getMaster] findMTerm clk] getBBox]
set clock_pin_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2.0 / $unit}]

# the last stage's per-row control cells, credits and beat copies, taken out
# of its column fence
set row_cells [dict create]
set credit_cells [dict create]
set beat_cells [dict create]
set row_cell_names [dict create]
foreach column {0 1 2 3} {
  foreach row {0 1 2 3} {
    set cells [row_bit_cells $block $column $row $::bcast_row_bits]
    dict set row_cells $column $row $cells
    set credits [row_bit_cells $block $column $row $::bcast_credit_bits]
    dict set credit_cells $column $row $credits
    foreach cell [concat $cells $credits] {
      dict set row_cell_names [$cell getName] 1
    }
  }
  foreach row {0 1 2 3} {
    dict set beat_cells $column $row {}
  }
  foreach copy $::bcast_beat_copies {
    set cells [beat_copy_cells $block $column $copy]
    dict set beat_cells $column [expr {2 * $copy + 1}] $cells
    foreach cell $cells {
      dict set row_cell_names [$cell getName] 1
    }
  }
}

# fences, one crossing and column at a time. Under each tile the crossing
# holds the broadcast stage on the west, where the beat bus comes up the
# column's channel, the merge stage on the east, where the coverage goes down
# the next channel, and the tile's clock gate under its clock pin. Broadcast
# and merge share the crossing in proportion to their cell area.
set fullest 0
foreach row {0 1 2 3} {
  set y0 [expr {[lindex [dict get $plan row_y] $row] - $channel_y + $halo}]
  set y1 [expr {[lindex [dict get $plan row_y] $row] - $halo}]
  foreach column {0 1 2 3} {
    set tile [dict get $tiles $row $column]
    set tile_x [lindex [dict get $plan column_x] $column]
    set west [expr {max($tile_x - $channel_x / 2, $core_x0)}]
    set east [expr {min($tile_x + $tile_width + $channel_x / 2, $core_x1)}]
    set gate_lo [expr {$tile_x + $clock_pin_x - $gate_reach}]
    set gate_hi [expr {$tile_x + $clock_pin_x + $gate_reach}]

    set gate [[[$tile findITerm clk] getNet] getFirstOutput]
    if {$gate eq "NULL" || ![string match "u_cg.*" [path_of [$gate getInst]]]} {
      utl::error FLW 925 "the clock of [$tile getName] is not driven from u_cg"
    }
    fence icg_r${row}c${column} [list [list $gate_lo $gate_hi]] $y0 $y1 [gate_cells $block $gate $row $column]

    set merge [members $block "u_merge_c${column}.u_stage_r${row}.*"]
    if {$row == $::drained_crossing} {
      foreach register [members $block "u_merge_c${column}.drained*"] {
        lappend merge {*}[register_cone $register "u_merge_c${column}._*"]
      }
    }
    set split $west
    set beat [dict get $beat_cells $column $row]
    if {[llength $beat]} {
      set beat_east [expr {$west + [cell_area $beat] / ($beat_fill * ($y1 - $y0))}]
      set fill [fence beat_c${column}_r${row} [list [list $west $beat_east]] $y0 $y1 $beat]
      set fullest [expr {max($fullest, $fill)}]
      set west $beat_east
      set split $west
    }
    set bcast [dict get $row_cells $column $row]
    foreach stage [lsearch -all $bcast_crossing $row] {
      foreach cell [members $block "u_bcast.u_col${column}_stage${stage}.*"] {
        if {![dict exists $row_cell_names [$cell getName]]} {
          lappend bcast $cell
        }
      }
    }
    if {[llength $bcast]} {
      set share [expr {[cell_area $bcast] / ([cell_area $bcast] + [cell_area $merge])}]
      set split [expr {$west + max($share * ($east - $west), $::bcast_min_width)}]
      set fill [fence bcast_c${column}_r${row} [spans_around $west $split $gate_lo $gate_hi] $y0 $y1 $bcast]
      set fullest [expr {max($fullest, $fill)}]
    }
    set credit_x [expr {$east - $credit_width}]
    fence credit_c${column}_r${row} [list [list $credit_x $east]] $y0 $y1 [dict get $credit_cells $column $row]
    set fill [fence merge_c${column}_r${row} [spans_around $split $credit_x $gate_lo $gate_hi] $y0 $y1 $merge]
    set fullest [expr {max($fullest, $fill)}]
  }
}

# fences above this fill leave the placer and the timing repair no room
set fill_limit 0.7
if {$fullest > $fill_limit} {
  utl::error FLW 926 [format "fullest fence at %.0f%%, above %.0f%%" [expr {100 * $fullest}] [expr {100 * $fill_limit}]]
}
