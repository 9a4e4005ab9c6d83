# Timing of the top at one stage, mode (TOP_MODE) and corner a session

foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(TIMING_ODB)
set stage $::env(TIMING_STAGE)

# From the tree on, clocks are propagated and the port budgets follow it.
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(TOP_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
# Before routing, clock wires are estimated on the layer that the tree builder assumed.
if {$stage eq "cts"} {
  set_wire_rc -clock -layer M5
}
switch $stage {
  place - cts { estimate_parasitics -placement }
  grt         { estimate_parasitics -global_routing }
  final       { read_spef $::env(TIMING_SPEF) }
}
if {$stage ne "place"} {
  set_propagated_clock [all_clocks]
}

puts "mode $::env(TOP_MODE) corner $::env(TIMING_CORNER) stage $stage"
puts [format "wns %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts [format "tns %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts [format "hold %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts [format "hold_tns %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
foreach {label endpoints} [list registers [all_registers -data_pins] outputs [all_outputs]] {
  foreach {kind side} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $side -sort_by_slack -to $endpoints] 0]
    if {$path ne ""} {
      puts [format "%s_%s %.1f %s" $kind $label [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }
}
report_checks -path_delay max -group_path_count 3 -format end -digits 1
report_checks -path_delay min -group_path_count 3 -format end -digits 1
report_checks -path_delay max -digits 1 -fields {fanout cap slew}
report_checks -path_delay min -digits 1 -fields {fanout cap slew}
check_setup

# clock arrival at the top's registers and at the partitions' clock pins
if {$stage ne "place"} {
  set clock [get_name [lindex [get_clocks] 0]]
  puts [format "clock %s mean register arrival %.1f" $clock [mean_clock_arrival $clock]]
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == pme_part"] -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      puts [format "clock pin %s arrival %.1f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
    }
  }
}
