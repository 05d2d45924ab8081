# rast_top before global routing (PRE_GLOBAL_ROUTE_TCL): the clock tree's
# non-default rules (double spacing) taken off its nets. With them, the router
# met overflow in the crossings, disabled one clock net's rule (GRT-0273) and
# started its overflow rounds again, one net after another, for over 40
# minutes in runs p6 and p8 (3,157 clock nets). The clock then routes at the
# default width and spacing; its slew is judged at sign-off.

proc clear_clock_rules { } {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getNonDefaultRule] != "NULL" } {
      $net setNonDefaultRule "NULL"
      incr count
    }
  }
  utl::info FLW 893 "grt_pre: non-default rules taken off $count nets"
}

clear_clock_rules
