source [file join [file dirname [info script]] common.tcl]
set ::doctor_order_file [file join [file dirname [info script]] .. .. flow top pin_order.txt]

# Every layout check was seen to fail once on one of these faults. The source
# database is only read.

# every logic cell of one flavour to its twin of another
proc doctor_swap_flavour { block from to } {
  set db [$block getDb]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [check_flavour $master] != $from || [check_physical_only $master] } {
      continue
    }
    set twin [$db findMaster [regsub "_${from}\$" [$master getName] _$to]]
    if { $twin != "NULL" && [$inst swapMaster $twin] } {
      incr swapped
    }
  }
  puts "doctor: $swapped cells swapped from $from to $to"
}

# every LVT logic cell to its SLVT twin, for vt_mix
proc doctor_slvt { block } {
  doctor_swap_flavour $block L SL
}

# every RVT logic cell to its LVT twin, for vt_mix's RVT floor
proc doctor_rvt { block } {
  doctor_swap_flavour $block R L
}

# core cut to its middle quarter, for utilization
proc doctor_core { block } {
  set core [$block getCoreArea]
  set dx [$core dx]
  set dy [$core dy]
  $core set_xlo [expr { [$core xMin] + $dx / 4 }]
  $core set_ylo [expr { [$core yMin] + $dy / 4 }]
  $core set_xhi [expr { [$core xMin] + $dx / 2 }]
  $core set_yhi [expr { [$core yMin] + $dy / 2 }]
  $block setCoreArea $core
  puts "doctor: core cut to [[$block getCoreArea] dx] x [[$block getCoreArea] dy]"
}

# replace a pin's shapes by one box of the same size at the given origin
proc doctor_move_pin { bterm x y } {
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set width [$box getDX]
  set height [$box getDY]
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x $y [expr { $x + $width }] [expr { $y + $height }]
  $bpin setPlacementStatus FIRM
}

# in_valid to the east edge, for tile_pins
proc doctor_pin { block } {
  set bterm [$block findBTerm in_valid]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr { [[$block getDieArea] xMax] - [$box getDX] }]
  doctor_move_pin $bterm $x [$box yMin]
  puts "doctor: in_valid moved to x [check_um $block $x] um"
}

# the same on the rast_tile abstract in a top database
proc doctor_abstract { block } {
  set master [[$block getDb] findMaster rast_tile]
  set mpin [lindex [[$master findMTerm in_valid] getMPins] 0]
  set box [lindex [$mpin getGeometry] 0]
  set x [expr { [$master getWidth] - [$box getDX] }]
  odb::dbBox_create $mpin [$box getTechLayer] $x [$box yMin] [$master getWidth] [$box yMax]
  puts "doctor: a shape of the abstract's in_valid added at x [check_um $block $x] um"
}

# first two pins of the pin-order file swapped, for pin_order
proc doctor_order { block } {
  set file [open $::doctor_order_file]
  lassign [split [read $file] \n] first second
  close $file
  set one [$block findBTerm $first]
  set two [$block findBTerm $second]
  set box_one [lindex [[lindex [$one getBPins] 0] getBoxes] 0]
  set box_two [lindex [[lindex [$two getBPins] 0] getBoxes] 0]
  set place_one [list [$box_one xMin] [$box_one yMin]]
  doctor_move_pin $one [$box_two xMin] [$box_two yMin]
  doctor_move_pin $two {*}$place_one
  puts "doctor: $first and $second swapped"
}

proc doctor_first_scan_flop { block } {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master findMTerm SE] != "NULL" && [$master findMTerm SI] != "NULL" } {
      return $inst
    }
  }
  check_abort doctor "no scan flop"
}

proc doctor_move_iterm { iterm net } {
  $iterm disconnect
  $iterm connect $net
}

# the first scan flop's SE onto its own D net, for scan_enable
proc doctor_scan_enable { block } {
  set flop [doctor_first_scan_flop $block]
  set net [[$flop findITerm D] getNet]
  doctor_move_iterm [$flop findITerm SE] $net
  puts "doctor: [$flop getName]/SE moved to net [$net getName]"
}

# the buffer before the first scan flop's SE swapped to an inverter, for
# scan_enable
proc doctor_scan_parity { block } {
  set flop [doctor_first_scan_flop $block]
  foreach iterm [[[$flop findITerm SE] getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set inst [$iterm getInst]
    }
  }
  set flavour [check_flavour [$inst getMaster]]
  set inverter [[$block getDb] findMaster INVx2_ASAP7_75t_$flavour]
  set old [[$inst getMaster] getName]
  if { $inverter == "NULL" || ![$inst swapMaster $inverter] } {
    check_abort doctor "[$inst getName] ($old) can't become an inverter"
  }
  puts "doctor: [$inst getName] swapped from $old to [$inverter getName]"
}

# the first scan flop's D onto the net of scan_in[0], for scan_enable
proc doctor_scan_in { block } {
  set flop [doctor_first_scan_flop $block]
  set net [[$block findBTerm {scan_in[0]}] getNet]
  doctor_move_iterm [$flop findITerm D] $net
  puts "doctor: [$flop getName]/D moved to net [$net getName]"
}

# the first scan flop's D onto the Q net of the first lock-up latch, for
# scan_enable at the top
proc doctor_lockup { block } {
  set flop [doctor_first_scan_flop $block]
  set latches [lsort [lmap inst [$block getInsts] {
    expr { [string match scan_lockup_* [$inst getName]] ? [$inst getName] : [continue] } }]]
  if { [llength $latches] == 0 } {
    check_abort doctor "no lock-up latch"
  }
  set net [[[$block findInst [lindex $latches 0]] findITerm Q] getNet]
  doctor_move_iterm [$flop findITerm D] $net
  puts "doctor: [$flop getName]/D moved to net [$net getName] of [lindex $latches 0]/Q"
}

set block [check_read_db doctor]
set fault [check_env doctor DOCTOR_FAULT]
if { $fault ni {slvt rvt core pin abstract order scan_enable scan_parity scan_in lockup} } {
  check_abort doctor "unknown fault $fault"
}
doctor_$fault $block
write_db [check_env doctor DOCTOR_OUT]
