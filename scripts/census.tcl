# Clock tree by its parts and hold cells by the pins they serve, one level and corner a session

source [file join [file dirname [info script]] census_tree.tcl]

set out_dir [census_input CENSUS_OUT]
set corner [census_input CENSUS_CORNER]
foreach lib [census_input CENSUS_LIBS] {
  read_liberty $lib
}
read_db [census_input CENSUS_ODB]

# As the views read it: no mode named, tree propagated, the flow's SPEF at
# every corner. The views leave out the clock port's driving cell, so the
# insertion here is theirs; signoff counts the driver in and reads some 10 to
# 26 ps later.
rename set_driving_cell census_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc [census_input CENSUS_SDC]
set_propagated_clock [all_clocks]
read_spef [census_input CENSUS_SPEF]
set block [ord::get_db_block]

# clock ports
set ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend ports [get_name $clock] [get_full_name $source]
  }
}
walk_clocks $ports

# arrivals are read from the paths, so the search is brought up to date first
sta::worst_slack_cmd max

# arrival at a pin, midway between early and late, in ps
proc pin_arrival {iterm clock} {
  set pin [sta::find_pin [$iterm getName]]
  if {$pin eq "NULL" || $pin eq ""} {
    error "census: the timer has no pin [$iterm getName]"
  }
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} {
    set edge rise
  }
  set times [::clock_arrival::at_vertex $vertex $edge 1]
  if {![dict exists $times $clock]} {
    return ""
  }
  return [expr {[lindex [dict get $times $clock] 1] * 1e12}]
}

set input_arrival {}
proc cell_arrival {inst clock} {
  if {![dict exists $::input_arrival $inst]} {
    dict set ::input_arrival $inst [pin_arrival [$inst findITerm [tree_input $inst]] $clock]
  }
  return [dict get $::input_arrival $inst]
}

# tree cells
set channel [open $out_dir/tree_$corner.tsv w]
puts $channel "cell\tmaster\tpart\tclock\tdepth\tparent\tinput_ps\tarea_um2"
set dbu [$block getDbUnitsPerMicron]
dict for {inst facts} $::tree_cells {
  lassign $facts clock depth parent
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set arrival [cell_arrival $inst $clock]
  puts $channel [join [list [plain [$inst getName]] [$master getName] [tree_part $inst] $clock $depth \
    [expr {$parent eq "NULL" ? "-" : [plain [$parent getName]]}] \
    [expr {$arrival eq "" ? "-" : [format %.2f $arrival]}] [format %.4f $area]] \t]
}
close $channel

# Each register's arrival split over the cells in front of it: a cell's share
# is its delay and the wire behind it, the port's share the wire to the first
# cell.
set channel [open $out_dir/sinks_$corner.tsv w]
puts $channel "pin\tkind\tclock\tdepth\tarrival_ps\tport_ps\troot_trunk_ps\tclock_gates_ps\tleaf_buffers_ps\tport_taps_ps\tsram_branch_ps\tpartition_delay_ps\troot_trunk_n\tclock_gates_n\tleaf_buffers_n\tport_taps_n\tsram_branch_n\tpartition_delay_n"
set parts {root_trunk clock_gates leaf_buffers port_taps sram_branch partition_delay}
dict for {iterm facts} $::tree_sinks {
  lassign $facts clock depth parent kind
  if {$kind eq "other"} {
    continue
  }
  set arrival [pin_arrival $iterm $clock]
  if {$arrival eq ""} {
    continue
  }
  set share [dict create {*}[concat {*}[lmap part $parts {list $part 0.0}]]]
  set stages [dict create {*}[concat {*}[lmap part $parts {list $part 0}]]]
  set later $arrival
  set cell $parent
  while {$cell ne "NULL"} {
    set here [cell_arrival $cell $clock]
    if {$here eq ""} {
      error "census: no $clock arrival at [$cell getName]"
    }
    set part [tree_part $cell]
    dict set share $part [expr {[dict get $share $part] + $later - $here}]
    dict incr stages $part
    set later $here
    set cell [lindex [dict get $::tree_cells $cell] 2]
  }
  set row [list [plain [$iterm getName]] $kind $clock $depth [format %.2f $arrival] [format %.2f $later]]
  foreach part $parts {
    lappend row [format %.2f [dict get $share $part]]
  }
  foreach part $parts {
    lappend row [dict get $stages $part]
  }
  puts $channel [join $row \t]
}
close $channel

# the mean as the views and the port budgets take it
set channel [open $out_dir/mean_$corner.tsv w]
foreach clock [all_clocks] {
  puts $channel [format "%s\t%.2f" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}
close $channel

# Hold cells, read once at the fast corner: each cell's chain is followed to
# the pins it feeds, and the worst hold path through the cell gives the
# endpoint and startpoint where the chain feeds logic.
if {$corner eq "fast"} {
  proc end_class {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      if {[string match fakeram* $name]} {
        return sram
      }
      switch -glob -- $pin {
        scan_in* { return shift }
        scan_en - test_mode { return enable }
        rst* { return reset }
      }
      return partition
    }
    if {[string match ICG* $name]} {
      return [expr {$pin in {ENA SE} ? "enable" : "other"}]
    }
    if {[$master isSequential]} {
      switch -- $pin {
        SI { return shift }
        SE { return enable }
        D { return data }
        RESETN - SETN - RESET - SET { return reset }
      }
      return other
    }
    return logic
  }

  # start, end and slack of the worst hold path through a cell, and the
  # end's database pin (NULL at a port)
  proc path_facts {inst} {
    set pin [sta::find_pin [[$inst findITerm Y] getName]]
    set path [lindex [find_timing_paths -path_delay min -through $pin] 0]
    if {$path eq ""} {
      return {- - - NULL}
    }
    set end [get_property $path endpoint]
    set start [get_property $path startpoint]
    set end_pin NULL
    if {[get_property $end is_port] == 0} {
      set end_pin [sta::sta_to_db_pin $end]
    }
    return [list [get_full_name $start] [get_full_name $end] [format %.2f [get_property $path slack]] $end_pin]
  }

  set data_inputs {}
  foreach port [all_inputs -no_clocks] {
    dict set data_inputs [get_full_name $port] 1
  }

  set channel [open $out_dir/holds.tsv w]
  puts $channel "cell\tmaster\tarea_um2\thead\tends\tend_classes\tstartpoint\tendpoint\tslack_ps\tclass"
  foreach inst [hold_cells] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    set head [expr {$driver eq "NULL" || ![regexp {(^|/)hold[0-9]+$} [[$driver getInst] getName]]}]
    set ends {}
    set classes {}
    foreach end [chain_ends $inst] {
      lassign $end kind object
      if {$kind eq "port"} {
        lappend ends [plain $object]
        dict set classes output 1
      } else {
        lappend ends [plain [$object getName]]
        dict set classes [end_class $object] 1
      }
    }
    lassign [path_facts $inst] start end slack end_pin
    set classes [dict keys $classes]

    # one class from the ends, else the worst path's endpoint decides
    if {[llength $classes] == 1 && $classes ne "logic"} {
      set class $classes
    } elseif {$end_pin ne "NULL"} {
      set class [end_class $end_pin]
    } elseif {$end ne "-"} {
      set class output
    } else {
      set class other
    }
    if {$class eq "logic"} {
      set class other
    }
    if {$start ne "-" && [dict exists $data_inputs $start]} {
      if {[string match scan_in* $start]} {
        set class shift
      } elseif {$class ni {shift reset enable}} {
        set class port_input
      }
    }
    puts $channel [join [list [plain [$inst getName]] [$master getName] [format %.4f $area] $head \
      [join [lrange $ends 0 3] ,] [join $classes ,] $start $end $slack $class] \t]
  }
  close $channel
}

puts "CENSUS done $corner"
