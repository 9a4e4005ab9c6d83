# Power of the clock tree, the hold cells and the energy units on a signoff run's workload

source [file join [file dirname [info script]] census_tree.tcl]

# Set up as signoff's power step: typical libraries and the run's own macro
# views, the run's layout and typical SPEF, its port loads and the activity of
# its workload, and no constraints.
set run [census_input CENSUS_RUN]
set out_dir [census_input CENSUS_OUT]
foreach lib [census_input CENSUS_LIBS] {
  read_liberty $lib
}
foreach lib [lsort [glob -nocomplain $run/power/macro*.lib]] {
  read_liberty $lib
}
foreach path [list $run/layout/final.odb $run/parasitics/TT.spef $run/power/ports.sdc $run/activity/activity.tcl] {
  if {![file exists $path]} {
    error "census: no $path in the signoff run"
  }
}
read_db $run/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $run/parasitics/TT.spef] 1]
read_spef $run/parasitics/TT.spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc
namespace eval ::so {}
source $run/activity/activity.tcl

# groups
set ports {}
foreach port [census_input CENSUS_CLOCK_PORTS] {
  lappend ports $port $port
}
walk_clocks $ports
set group {}
dict for {inst facts} $::tree_cells {
  dict set group [$inst getName] clock_[tree_part $inst]
}
foreach inst [hold_cells] {
  dict set group [$inst getName] hold
}

set scene [sta::cmd_scene]
set totals {}
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  set cell [sta::find_instance [$inst getName]]
  if {$cell eq "NULL" || $cell eq ""} {
    error "census: the timer has no instance [$inst getName]"
  }
  if {[$cell liberty_cell] eq "NULL"} {
    continue
  }
  if {[dict exists $group [$inst getName]]} {
    set name [dict get $group [$inst getName]]
  } elseif {[[$inst getMaster] isBlock]} {
    set name macro
  } elseif {[regexp {^u_energy[01]\.} [$inst getName]]} {
    set name energy
  } else {
    set name rest
  }
  set power [sta::instance_power $cell $scene]
  if {![dict exists $totals $name]} {
    dict set totals $name {0.0 0.0 0.0 0.0}
  }
  dict set totals $name [lmap sum [dict get $totals $name] value $power {expr {$sum + $value}}]
  dict incr counts $name
}

set channel [open $out_dir/power.tsv w]
puts $channel "group\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
dict for {name values} $totals {
  puts $channel [join [list $name [dict get $counts $name] {*}[lmap value $values {format %.4f [expr {$value * 1e3}]}]] \t]
}
close $channel
puts "CENSUS done power"
