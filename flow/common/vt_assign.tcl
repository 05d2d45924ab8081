proc vt_flavour { master_name } {
  if { [regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> flavour] } {
    return $flavour
  }
  return ""
}

proc vt_clock_tree_insts { block } {
  set insts [dict create]
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver != "NULL" } {
      dict set insts [[$driver getInst] getName] 1
    }
  }
  return $insts
}

# registers RVT, clock gates and clock tree cells LVT (design review DR-11),
# data cells left to synthesis and the resizer
proc vt_target { inst clock_tree } {
  set master [$inst getMaster]
  if { [string match ICG* [$master getName]] || [dict exists $clock_tree [$inst getName]] } {
    return L
  }
  if { [$master isSequential] } {
    return R
  }
  return ""
}

# flavours share footprints, so a swap needs no new placement
proc assign_fixed_vt { } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set clock_tree [vt_clock_tree_insts $block]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    set flavour [vt_flavour $name]
    set target [vt_target $inst $clock_tree]
    if { $flavour == "" || $target == "" || $flavour == $target } {
      continue
    }
    regsub {_ASAP7_75t_(R|L|SL)$} $name _ASAP7_75t_$target target_name
    set target_master [$db findMaster $target_name]
    if { $target_master == "NULL" } {
      utl::error FLW 821 "vt_assign: [$inst getName] needs $target_name, which is not loaded"
    }
    $inst swapMaster $target_master
    incr swapped
  }
  utl::info FLW 822 "vt_assign: $swapped cells moved to their fixed flavour"
}
