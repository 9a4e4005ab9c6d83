# Flat timing of pme_top with its eight partitions, one mode and one corner a session

proc stop {message} {
  puts "FLAT TIMING ERROR: $message"
  exit 2
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
  return $::env($name)
}

proc existing {name} {
  set path [setting $name]
  if {![file isfile $path]} {
    stop "$name: no file at $path"
  }
  return $path
}

set top_netlist [existing TOP_NETLIST]
set part_netlist [existing PART_NETLIST]
# A dry run on netlists without parasitics is marked as such and never met.
set parasitics [expr {[setting TOP_SPEF] eq "none" && [setting PART_SPEF] eq "none" ? "none" : "spef"}]
if {$parasitics eq "spef"} {
  set top_spef [existing TOP_SPEF]
  set part_spef [existing PART_SPEF]
}
set sdc_file [existing TOP_SDC]
set summary_file [setting SUMMARY]
set mode [setting TOP_MODE]
set corner [setting TIMING_CORNER]
set lib_dir [file join [setting FLOW_HOME] platforms asap7 lib NLDM]
set partitions {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7}

# corner
switch $corner {
  slow { set kit SS }
  fast { set kit FF }
  default { stop "TIMING_CORNER $corner is neither slow nor fast" }
}

# The platform's releases of each library group; the kit holds newer ones too.
set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach {group release} $releases {
    set found [glob -nocomplain [file join $lib_dir asap7sc7p5t_${group}_${vt}_${kit}_nldm_${release}.lib*]]
    if {[llength $found] != 1} {
      stop "expected one $group $vt $kit library in $lib_dir, found [llength $found]"
    }
    lappend libraries {*}$found
  }
}
lappend libraries [file join $lib_dir fakeram_256x64.lib] [file join $lib_dir fakeram_256x128.lib]
foreach library $libraries {
  if {[catch {read_liberty $library} message]} {
    stop "read_liberty $library: $message"
  }
}

# netlists and parasitics
if {[catch {
  read_verilog $part_netlist
  read_verilog $top_netlist
  link_design pme_top
} message]} {
  stop "netlists: $message"
}

foreach partition $partitions {
  set instance [get_cells -quiet $partition]
  if {[llength $instance] != 1} {
    stop "no instance $partition in pme_top"
  }
  if {[get_property $instance ref_name] ne "pme_part"} {
    stop "$partition is a [get_property $instance ref_name], not pme_part"
  }
}

if {$parasitics eq "spef"} {
  if {[catch {read_spef $top_spef} message]} {
    stop "read_spef $top_spef: $message"
  }
  foreach partition $partitions {
    if {[catch {read_spef -path $partition $part_spef} message]} {
      stop "read_spef -path $partition: $message"
    }
  }
}

# constraints
# The SDC propagates every clock once the tree is built, and picks its mode
# from TOP_MODE. The SRAM views are typical only, so they carry the same 10%
# each way as in the partition's own constraints.
set ::clock_tree_built 1
set ::TOP_MODE $mode
if {[catch {read_sdc $sdc_file} message]} {
  stop "read_sdc $sdc_file ($mode): $message"
}
foreach sram {fakeram_256x64 fakeram_256x128} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram]
}
set_propagated_clock [all_clocks]

# reports
puts "=== flat $mode $corner: parasitic annotation"
report_parasitic_annotation
# A driver without parasitics counts only where its net has no load (unused
# SRAM outputs, the tree's dummy loads, unread input ports); any other would
# be timed with no wire, so it stops the run.
if {$parasitics eq "spef"} {
  set listing [file join [file dirname $summary_file] unannotated_${mode}_$corner.txt]
  report_parasitic_annotation -report_unannotated > $listing
  set unloaded 0
  set loaded {}
  set channel [open $listing]
  foreach line [split [read $channel] "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set object [get_pins -quiet $name]
    if {[llength $object] == 1} {
      set net [get_nets -quiet -of_objects $object]
    } elseif {[llength [get_ports -quiet $name]] == 1} {
      # a port's net carries the port's name
      set net [get_nets -quiet $name]
    } else {
      close $channel
      stop "unannotated driver $name: not a pin or port of the design"
    }
    set loads {}
    if {[llength $net]} {
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      set loads [concat $loads [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {[llength $loads]} {
      lappend loaded $name
    } else {
      incr unloaded
    }
  }
  close $channel
  puts "unannotated drivers: $unloaded without a load, [llength $loaded] with loads"
  if {[llength $loaded]} {
    stop "[llength $loaded] drivers with loads have no parasitics, first [lrange $loaded 0 4]"
  }
}
puts "=== flat $mode $corner: constraint check"
check_setup -verbose

set endpoints [llength [sta::endpoints]]
if {$endpoints == 0} {
  stop "no timing endpoint in $mode"
}

# Setup and hold are both judged at each corner.
set results {}
foreach {check check_name} {max setup min hold} {
  puts "=== flat $mode $corner: worst $check_name paths"
  report_checks -path_delay $check -group_path_count 5 -format end
  report_checks -path_delay $check -fields {slew cap input_pins} -digits 1

  if {[catch {
    set wns [sta::worst_slack_cmd $check]
    set tns [sta::total_negative_slack_cmd $check]
  } message]} {
    stop "$check_name slack could not be computed: $message"
  }
  if {![string is double -strict $wns] || ![string is double -strict $tns] || abs($wns) > 1e20} {
    stop "no constrained $check_name path in $mode at $corner (worst slack $wns)"
  }

  # The timer returns seconds; the summary is in ps.
  set wns_ps [format %.1f [expr {$wns * 1e12}]]
  set tns_ps [format %.1f [expr {$tns * 1e12}]]
  set violations [sta::endpoint_violation_count $check]
  set verdict [expr {$parasitics eq "none" ? "unjudged" : $wns < 0 ? "FAIL" : "met"}]
  puts "FLAT $mode $corner $check_name wns $wns_ps ps tns $tns_ps ps violations $violations endpoints $endpoints: $verdict"
  lappend results [list $mode $corner $check_name $wns_ps $tns_ps $violations $endpoints $parasitics $verdict]
}

# Both lines go out together, so a session that stops leaves neither.
set summary [open $summary_file a]
foreach result $results {
  puts $summary $result
}
close $summary

if {[lsearch -exact -index end $results FAIL] >= 0} {
  exit 1
}
