# Hold repair of the top's pixel inputs against the flat reference, in the ECO session

# The SDC counts the pixel inputs' budget from the register nearest the mean
# clock arrival. At the top alone that mean is over the top's own registers;
# in flat timing it is over the partitions' registers too, whose tree scales
# less than the top's between the corners: in release 1.0 the flat reference
# was clocked 6.4 ps earlier at FF (415.9 against 422.3 ps), and the three
# pixel inputs that the top met by 3.2 to 6.1 ps missed flat hold by up to
# 3.2 ps (flat timing of the release build).
#
# For this pass the pixel inputs' minimum input delay is moved earlier by the
# given amount, on the SDC's own reference pin, hold is repaired with the
# ECO's margin, and the delay is set back to the SDC's 0. repair_timing takes
# every endpoint under the margin, so the pass follows the general one, after
# which only the pixel inputs are under it. The pass runs with
# the delay cells (HB*) still barred: an HB4xp67 gave pix_data[67] 160 ps at
# SS for some 70 ps at FF in release 1.0, and with 10 ps more hold margin
# such cells took the pixel inputs of pipe 6 past their setup budget (trial
# pme_top_s6). Buffers of the platform's list scale between the corners as
# the path's other cells do.
proc port_hold_repair {margin extra} {
  foreach name {core_outside pixel_inputs} {
    if {![info exists ::$name]} {
      error "ECO: the SDC set no $name, which the port hold pass reads"
    }
  }
  set inputs $::pixel_inputs
  set count [llength $inputs]
  if {!$count} {
    error "ECO: no pixel inputs in the SDC's pixel_inputs"
  }
  set_input_delay {*}$::core_outside -min [expr {-$extra}] $inputs
  puts "ECO: port hold, $count pixel inputs $extra ps early, margin $margin ps"
  report_checks -path_delay min -from $inputs -format end -group_path_count 5
  repair_timing -hold -hold_margin $margin -setup_margin 0 -verbose
  puts "ECO: port hold after repair"
  report_checks -path_delay min -from $inputs -format end -group_path_count 5
  report_checks -path_delay max -from $inputs -format end -group_path_count 5
  set_input_delay {*}$::core_outside -min 0 $inputs
}
