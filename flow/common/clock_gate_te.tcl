proc cg_tie_driver { net } {
  if { $net == "NULL" } {
    return "NULL"
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    return "NULL"
  }
  set master [[$driver getInst] getMaster]
  if { [string match TIELO* [$master getName]] } {
    return [$driver getInst]
  }
  return "NULL"
}

proc cg_remove_unloaded_tie { tie } {
  set net [[$tie findITerm L] getNet]
  if { $net != "NULL" && [$net getITermCount] == 1 && [$net getBTermCount] == 0 } {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

proc cg_tied_gates { block } {
  set tied {}
  foreach inst [$block getInsts] {
    if { ![string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    set se [$inst findITerm SE]
    if { [cg_tie_driver [$se getNet]] != "NULL" || [$se getNet] == "NULL" } {
      lappend tied $inst
    }
  }
  return $tied
}

# yosys clockgate ties the SE of every inferred gate low, so in shift a
# register behind a gate would be clocked only while its enable is high
# (design review DR-8). Gates whose SE the RTL drives are left alone.
proc reconnect_clock_gate_test_enables { } {
  set block [ord::get_db_block]
  set gates [cg_tied_gates $block]
  if { [llength $gates] == 0 } {
    utl::info FLW 802 "clock_gate_te: no clock gate with a tied test enable"
    return
  }

  # shared test enable
  set or_master [[ord::get_db] findMaster OR2x2_ASAP7_75t_L]
  set or_gate [odb::dbInst_create $block $or_master dft_test_enable_or]
  set test_enable [odb::dbNet_create $block dft_test_enable]
  [$or_gate findITerm A] connect [dft_port_net $block test_mode]
  [$or_gate findITerm B] connect [dft_port_net $block scan_en]
  [$or_gate findITerm Y] connect $test_enable

  # tied gates onto it
  foreach gate $gates {
    set se [$gate findITerm SE]
    set tie [cg_tie_driver [$se getNet]]
    $se disconnect
    $se connect $test_enable
    if { $tie != "NULL" } {
      cg_remove_unloaded_tie $tie
    }
  }
  utl::info FLW 803 "clock_gate_te: [llength $gates] clock gates take test_mode OR scan_en"
  check_clock_gate_test_enables
}

proc check_clock_gate_test_enables { } {
  set tied [cg_tied_gates [ord::get_db_block]]
  if { [llength $tied] > 0 } {
    set names [lmap gate [lrange $tied 0 9] { $gate getName }]
    utl::error FLW 804 "clock_gate_te: [llength $tied] clock gates keep a tied test enable: $names"
  }
}
