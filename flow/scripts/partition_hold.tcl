# Hold repair of the top's paths into the partitions against the flat reference, in the ECO session

# The partition's views read input hold better than flat timing does, because
# flat timing derates the partition's own clock path and credits less common
# path. On the top of trial x4 the four worst partition inputs lost 13.8 to
# 14.8 ps between the two (cfg_norm_const[10] of u_part1: +16.5 ps on the
# views, +2.7 ps flat). The ECO's margin allows 6.4 ps of flat loss.
#
# For this pass the partitions' clock pins carry a larger hold uncertainty,
# which replaces the clock's own at every check behind them, hold is repaired
# with the ECO's margin, and the pins' uncertainty is removed again. The
# delay cells stay barred, as in the port pass.
proc partition_hold_repair {margin uncertainty} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      set lib_pin [lindex [get_lib_pins */[$master getName]/[get_property $pin lib_pin_name]] 0]
      if {[get_property $lib_pin is_clock]} {
        lappend pins $pin
      }
    }
  }
  if {![llength $pins]} {
    error "ECO: no partition clock pin found for the partition hold pass"
  }

  set_clock_uncertainty -hold $uncertainty $pins
  puts "ECO: partition hold, [llength $pins] clock pins at $uncertainty ps of hold uncertainty, margin $margin ps"
  report_worst_slack -min
  repair_timing -hold -hold_margin $margin -setup_margin 0 -verbose
  puts "ECO: partition hold after repair"
  report_worst_slack -min
  unset_clock_uncertainty -hold $pins
}
