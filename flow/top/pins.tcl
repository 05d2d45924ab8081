# pin order, west to east
set order_file [open $::env(PIN_ORDER_FILE)]
set pins {}
foreach line [split [read $order_file] "\n"] {
  if {[string trim $line] ne ""} {
    lappend pins [string trim $line]
  }
}
close $order_file

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# check the file against the netlist
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
set unknown {}
foreach pin $pins {
  if {$pin ni $ports} {
    lappend unknown $pin
  }
}
set unlisted {}
foreach port $ports {
  if {$port ni $pins} {
    lappend unlisted $port
  }
}
if {[llength $unknown] || [llength $unlisted]} {
  utl::error FLW 901 "pin order and netlist differ: [llength $unknown] pins not in the netlist ([lrange $unknown 0 4]),\
 [llength $unlisted] ports not in the file ([lrange $unlisted 0 4])"
}

# M5 tracks in the core's span, pins spread evenly and centred
set layer [[ord::get_db_tech] findLayer M5]
set tracks {}
foreach x [[$block findTrackGrid $layer] getGridX] {
  if {$x >= [$core xMin] && $x <= [$core xMax]} {
    lappend tracks $x
  }
}
set step [expr {[llength $tracks] / [llength $pins]}]
if {$step < 2} {
  utl::error FLW 902 "[llength $pins] pins need [expr {2 * [llength $pins]}] M5 tracks, the core has [llength $tracks]"
}
set first [expr {([llength $tracks] - $step * ([llength $pins] - 1)) / 2}]

# every signal pin on the south edge, 0.24 um long to clear the layer's
# minimum area at its minimum width
set width [expr {[$layer getWidth] / double($unit)}]
set index $first
foreach pin $pins {
  set x [expr {[lindex $tracks $index] / double($unit)}]
  place_pin -pin_name $pin -layer M5 -location [list $x 0] -pin_size [list $width 0.24] \
    -force_to_die_boundary
  incr index $step
}
utl::info FLW 903 "[llength $pins] pins on the south edge, every $step M5 tracks"
