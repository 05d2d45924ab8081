# tie cells farther than ECO_TIE_DISTANCE_UM from their one load move beside
# it, for the legalization to place. The merge stages' fences held the ties
# of the never-live coverage bits in the crossings, up to 401 um from their
# channel registers, and repair_design leaves tie nets alone (run p19et: 37
# of 58 slew pins at SS).
proc tie_to_load { block out } {
  set limit [ord::microns_to_dbu $::env(ECO_TIE_DISTANCE_UM)]
  set moved 0
  set farthest 0
  foreach inst [$block getInsts] {
    if { ![string match TIE* [[$inst getMaster] getName]] } {
      continue
    }
    set loads {}
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] || [$iterm getNet] == "NULL" } {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if { [$load getInst] != $inst } {
          lappend loads $load
        }
      }
    }
    if { [llength $loads] != 1 } {
      continue
    }
    lassign [$inst getLocation] x y
    lassign [[[lindex $loads 0] getInst] getLocation] load_x load_y
    set distance [expr { abs($x - $load_x) + abs($y - $load_y) }]
    if { $distance <= $limit } {
      continue
    }
    $inst setLocation $load_x $load_y
    incr moved
    set farthest [expr { max($farthest, $distance) }]
  }
  puts $out [format "\ntie cells moved to their load: %d, farthest from it %.1f um" \
    $moved [ord::dbu_to_microns $farthest]]
  flush $out
}

tie_to_load [ord::get_db_block] $::eco_report
