proc scan_twin_name { master_name } {
  if { [regexp {^DFFHQNx(\d)_ASAP7_75t_} $master_name -> drive] } {
    return SDFHx${drive}_ASAP7_75t_R
  }
  if { [regexp {^DFFLQNx(\d)_ASAP7_75t_} $master_name -> drive] } {
    return SDFLx${drive}_ASAP7_75t_R
  }
  return ""
}

# SCAN_EXCLUDE holds registers such as the top's reset synchronizer, which
# needs an asynchronous reset that no scan flop has
proc scan_excluded { name } {
  foreach pattern [env_var_or_empty SCAN_EXCLUDE] {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

# both flops invert from D to QN, so the function is unchanged. SI stays open
# until the chains are stitched after global placement.
proc scan_swap_inst { block inst twin scan_enable } {
  set name [$inst getName]
  set new [odb::dbInst_create $block $twin ${name}__scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if { $net != "NULL" } {
      [$new findITerm $pin] connect $net
    }
  }
  [$new findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $new rename $name
}

proc swap_scan_flops { } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [dft_port_net $block scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin_name [[$inst getMaster] getName]]
    if { $twin == "" || [scan_excluded [$inst getName]] } {
      continue
    }
    scan_swap_inst $block $inst [$db findMaster $twin] $scan_enable
    incr swapped
  }
  utl::info FLW 811 "scan_swap: $swapped flops swapped to scan flops"
  check_scan_flops
}

proc check_scan_flops { } {
  set unscanned {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] || [string match SDF* $master] } {
      continue
    }
    if { [$inst isCore] && [[$inst getMaster] isSequential] && ![scan_excluded [$inst getName]] } {
      lappend unscanned "[$inst getName] ($master)"
    }
  }
  if { [llength $unscanned] > 0 } {
    utl::error FLW 812 "scan_swap: [llength $unscanned] registers without scan: [lrange $unscanned 0 9]"
  }
}
