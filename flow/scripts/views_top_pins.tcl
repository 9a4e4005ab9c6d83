# Slack at every partition pin of the routed top, through the partition's
# Liberty as signoff reads it (model) or with its netlist in each instance (flat)

set side $::env(VIEWS_TOP_SIDE)
set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
foreach lib [glob $lib_dir/asap7sc7p5t_*_*VT_$::env(VIEWS_KIT)_nldm_2*.lib*] {
  read_liberty $lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram_256x128.lib

# netlists and parasitics
if {$side eq "model"} {
  read_liberty $::env(VIEWS_MODEL)
} else {
  read_verilog $::env(PART_NETLIST)
}
read_verilog $::env(TOP_NETLIST)
link_design pme_top
set partitions [get_cells -filter "ref_name == pme_part"]
if {[llength $partitions] != 8} {
  error "[llength $partitions] instances of pme_part in pme_top"
}
read_spef $::env(TOP_SPEF)
if {$side eq "flat"} {
  foreach partition $partitions {
    read_spef -path [get_full_name $partition] $::env(PART_SPEF)
  }
}

# constraints
# The SRAMs inside the partitions carry the partition SDC's 10% in flat timing.
set ::clock_tree_built 1
set ::TOP_MODE func
read_sdc $::env(TOP_SDC)
if {$side eq "flat"} {
  foreach sram {fakeram_256x64 fakeram_256x128} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram]
  }
}
set_propagated_clock [all_clocks]
report_worst_slack -min -digits 2
report_worst_slack -max -digits 2

proc figure {slack} {
  expr {abs($slack) > 1e20 ? "untimed" : [format %.2f $slack]}
}

# partition pins
# In flat timing an input is read at the leaf pins that its net reaches
# inside the partition, and an output at the leaf pin that drives it. An
# output's worst path is found by search, because the slack of a macro's
# output pin is not that of the paths through it.
foreach partition $partitions {
  set instance [get_full_name $partition]
  foreach pin [get_pins $instance/*] {
    set name [get_full_name $pin]
    if {$name eq "$instance/clk" || [get_property $pin direction] ni {input output}} {
      continue
    }
    # The model lists the supply pins as untimed inputs, and the netlist has
    # none, so they would stand unpaired on the model's side.
    if {[string range $name [string length $instance/] end] in $::env(VIEWS_SUPPLY_PINS)} {
      puts "SUPPLY $name"
      continue
    }
    set leaves [list $pin]
    if {$side eq "flat"} {
      set leaves {}
      foreach leaf [get_pins -quiet -of_objects [get_nets $name]] {
        if {![get_property $leaf is_hierarchical] && [string match $instance/* [get_full_name $leaf]]
            && [get_property $leaf direction] eq [expr {[get_property $pin direction] eq "input" ? "input" : "output"}]} {
          lappend leaves $leaf
        }
      }
    }
    if {[get_property $pin direction] eq "input"} {
      foreach {check property} {setup slack_max hold slack_min} {
        set slack 1e30
        foreach leaf $leaves {
          set slack [expr {min($slack, [get_property $leaf $property])}]
        }
        puts "PORT $name input_$check [figure $slack]"
      }
    } else {
      foreach {check delay} {setup max hold min} {
        set path [lindex [find_timing_paths -through [lindex $leaves 0] -path_delay $delay] 0]
        puts "PORT $name output_$check [expr {$path eq "" ? "untimed" : [figure [get_property $path slack]]}]"
      }
    }
  }
}
foreach partition $partitions {
  set clock [get_pins [get_full_name $partition]/clk]
  puts [format "Clock pin %s: transition %.1f ps" [get_full_name $clock] [get_property $clock slew_max]]
}
puts "CHECK done $side $::env(VIEWS_KIT)"
