# Setup paths at the slow corner with logic depth, for the RTL owners

source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(TIMING_STAGE)] ? $::env(TIMING_STAGE) : "3_place"}]
load_design $stage.odb $stage.sdc
if {[string match 5_* $stage]} {
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  estimate_parasitics -placement
}

set report $::env(REPORTS_DIR)/${stage}_paths.rpt
set out [open $report w]
foreach corner {slow fast} {
  set_cmd_units -time ps
  puts $out "$corner: setup wns [format %.1f [expr {[sta::worst_slack_scene [sta::find_scene $corner] max] * 1e12}]] ps,\
    tns [format %.1f [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max] * 1e12}]] ps,\
    hold wns [format %.1f [expr {[sta::worst_slack_scene [sta::find_scene $corner] min] * 1e12}]] ps"
}
puts $out ""
puts $out [format "%8s %5s  %-50s %s" slack depth startpoint endpoint]

# One worst path per endpoint, worst first. Depth counts the cells between the
# launching register (or port) and the capturing pin.
# Scan enable fans out to every flop and is listed once, by its worst endpoint.
set paths [find_timing_paths -scenes slow -path_delay max -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
set listed 0
set scan_enable_listed 0
foreach path $paths {
  if {[get_full_name [get_property $path startpoint]] eq "scan_en"} {
    if {$scan_enable_listed} {
      continue
    }
    set scan_enable_listed 1
  }
  if {[incr listed] > 40} {
    break
  }
  set depth -1
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr depth
    }
  }
  puts $out [format "%8.1f %5d  %-50s %s" [get_property $path slack] $depth \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts $out ""
report_checks -scenes slow -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 > $report.tmp
close $out
exec cat $report.tmp >> $report
file delete $report.tmp
puts "Timing report: $report"
