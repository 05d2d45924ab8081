yosys -import

# the kit cells of the RTL (clock gate, the top's lock-up latches), kept as
# black boxes and simulated with their kit models
set kit_cells {ICGx1_ASAP7_75t_R DLLx1_ASAP7_75t_R}

set gate_cells {
  $_AND_ $_OR_ $_XOR_ $_NOT_ $_MUX_ $_NAND_ $_NOR_ $_XNOR_ $_ANDNOT_ $_ORNOT_ $_BUF_
  $_DFF_P_ $_DFF_N_ $_DFF_PN0_ $_DFF_PN1_
}

# The word form serves the 16 tiles under the top, which Icarus can't hold
# as gates (run t3x). An adder or comparator with one unknown input bit gives
# a wholly unknown result, so it is at least as pessimistic as the gates.
set word_cells {
  $add $sub $mul $neg $pos $not $and $or $xor $xnor $mux
  $eq $ne $lt $le $gt $ge $logic_and $logic_or $logic_not
  $reduce_and $reduce_or $reduce_xor $reduce_xnor $reduce_bool
  $shl $shr $sshl $sshr $shift $shiftx
  $dff $adff
}

proc env_or_fail {name} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "netlist.tcl: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc read_design {top rtl blackbox liberty} {
  read_liberty -lib $liberty
  set slang_args [list --top $top]
  if { $blackbox ne "" } {
    lappend slang_args --blackboxed-module $blackbox
  }
  read_slang {*}$slang_args {*}$rtl
  hierarchy -check -top $top
}

proc drop_formal {} {
  # assertions and prints are the RTL benches' business, not the netlist's
  chformal -remove
  delete t:\$print
}

# Every enable and synchronous reset must be a multiplexer in front of a plain
# flop. An `if (en)` in a behavioural flop would hold the old value and hide
# an unknown enable.
proc map_gates {top} {
  # the checks go before synthesis: their arming flops (rast_reset_seen) have
  # initial values, which the flop legalization below refuses, and they feed
  # nothing else
  yosys proc
  drop_formal
  synth -flatten -top $top -noabc
  # both edges without reset, the reset synchronizer's asynchronous-reset
  # flops, and no init value (x)
  dfflegalize -cell {$_DFF_P_} x -cell {$_DFF_N_} x \
    -cell {$_DFF_PN0_} x -cell {$_DFF_PN1_} x
  opt_clean
}

proc map_words {top} {
  yosys proc
  flatten
  # enables and synchronous resets stay multiplexers
  opt -nodffe -nosdff
  wreduce
  opt_clean
  # memories become flops and multiplexer trees, whose unknown read address
  # gives an unknown word
  memory -nomap
  memory_map
  opt -nodffe -nosdff
  # a $pmux is written as a case statement, whose unknown select takes the
  # default
  pmuxtree
  bmuxmap
  demuxmap
  # any enable or synchronous reset left becomes a multiplexer
  dffunmap
  drop_formal
  opt_clean
}

proc drop_blackbox_params {blackbox dump} {
  # read_slang puts every parameter and localparam of the black box on its
  # instances, which Icarus would reject because the tile's netlist has none
  # (the tile is built at its default STAMP_SAMPLES and the top gives it no
  # parameter). The names come from a dump of the instances.
  tee -q -o $dump dump t:$blackbox
  set names {}
  set handle [open $dump r]
  foreach line [split [read $handle] "\n"] {
    if { [regexp {^\s*parameter \\(\S+) } $line -> name] } {
      if { [lsearch -exact $names $name] < 0 } {
        lappend names $name
      }
    }
  }
  close $handle
  foreach name $names {
    setparam -unset $name t:$blackbox
  }
}

proc check_cells {allowed stat} {
  tee -o $stat stat
  # no cell outside the allow-list may be left
  set selection [list t:*]
  foreach cell $allowed {
    lappend selection t:[string map {$ \\$} $cell] %d
  }
  select -assert-none {*}$selection
  check -assert
}

set top [env_or_fail XCHECK_TOP]
set form [env_or_fail XCHECK_FORM]
set rtl [regexp -all -inline {\S+} [env_or_fail XCHECK_RTL]]
set blackbox ""
if { [info exists ::env(XCHECK_BLACKBOX)] } {
  set blackbox $::env(XCHECK_BLACKBOX)
}
set liberty [env_or_fail XCHECK_LIBERTY]
set netlist [env_or_fail XCHECK_NETLIST]
set stat [env_or_fail XCHECK_STAT]

read_design $top $rtl $blackbox $liberty
switch -- $form {
  gates {
    map_gates $top
    set allowed $gate_cells
  }
  words {
    map_words $top
    set allowed $word_cells
  }
  default {
    puts "netlist.tcl: XCHECK_FORM must be gates or words, got $form"
    exit 1
  }
}
lappend allowed {*}$kit_cells
if { $blackbox ne "" } {
  drop_blackbox_params $blackbox "$netlist.params.txt"
  lappend allowed $blackbox
}
check_cells $allowed $stat
# attributes carry only source lines, and the black boxes come from their own
# models
write_verilog -noattr $netlist
