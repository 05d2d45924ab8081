# tie cells farther than ECO_TIE_DISTANCE_UM from their one load move beside
# it, for the legalization to place. The merge stages' fences held the ties
# of the never-live coverage bits in the crossings, up to 401 um from their
# channel registers, and repair_design leaves tie nets alone (run p19et: 37
# of 58 slew pins at SS).
# a tie with more loads gets a copy beside each load but the nearest. Run
# p20et's TIEHI in u_queue/u_fifo held 100 OA21 B pins on one net, 105 of
# its 120 slew pins at SS, up to 448 ps.
proc tie_loads { inst } {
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
  return $loads
}

proc tie_distance { inst load } {
  lassign [$inst getLocation] x y
  lassign [[$load getInst] getLocation] load_x load_y
  return [expr { abs($x - $load_x) + abs($y - $load_y) }]
}

proc tie_to_load { block out } {
  set limit [ord::microns_to_dbu $::env(ECO_TIE_DISTANCE_UM)]
  set moved 0
  set farthest 0
  set split 0
  set copies 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![string match TIE* [$master getName]] } {
      continue
    }
    set loads [tie_loads $inst]
    if { [llength $loads] == 0 } {
      continue
    }

    # copies for every load but the nearest
    if { [llength $loads] > 1 } {
      set output [lindex [lmap iterm [$inst getITerms] { if { [$iterm isOutputSignal] } { set iterm } else { continue } }] 0]
      set loads [lsort -command [list tie_compare $inst] $loads]
      foreach load [lrange $loads 1 end] {
        set name [$inst getName]_copy$copies
        set copy [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block ${name}_net]
        [$copy findITerm [[$output getMTerm] getName]] connect $net
        $load disconnect
        $load connect $net
        lassign [[$load getInst] getLocation] load_x load_y
        $copy setLocation $load_x $load_y
        $copy setPlacementStatus PLACED
        incr copies
      }
      incr split
      set loads [lrange $loads 0 0]
    }

    set distance [tie_distance $inst [lindex $loads 0]]
    if { $distance <= $limit } {
      continue
    }
    lassign [[[lindex $loads 0] getInst] getLocation] load_x load_y
    $inst setLocation $load_x $load_y
    incr moved
    set farthest [expr { max($farthest, $distance) }]
  }
  puts $out [format "\ntie cells with several loads split: %d, copies added: %d" $split $copies]
  puts $out [format "tie cells moved to their load: %d, farthest from it %.1f um" \
    $moved [ord::dbu_to_microns $farthest]]
  flush $out
}

proc tie_compare { inst a b } {
  return [expr { [tie_distance $inst $a] - [tie_distance $inst $b] }]
}

tie_to_load [ord::get_db_block] $::eco_report
