# Port taps against the mean on the extracted wires

# The taps are set at the tree on placement parasitics. Once routed, the
# tree's wires came out faster than their estimate while the taps' delay
# buffers did not, so the mean moved 76 ps earlier and port registers stood
# 87 ps after it (trial pme_top_s4). A late tap loses delay buffers from the
# end of its chain, and an early one gains them, until its registers'
# midpoint is within the tolerance.
set tap_tolerance [expr {$::env(PORT_CLOCK_TOLERANCE) * 1e-12}]
set ::tap_corner slow

proc tap_arrival {pin clock} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
  return [dict get $times $clock $::tap_corner]
}

proc tap_mean {clock} {
  set values {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    lappend values [dict get $corners $::tap_corner]
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc tap_centre {pins clock} {
  set times [lmap pin $pins {tap_arrival $pin $clock}]
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

proc tap_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trimmed 0
set added 0
foreach clock $::env(PORT_CLOCKS) {
  set mean [tap_mean $clock]
  foreach tap [$block getInsts] {
    set name [$tap getName]
    if {![regexp "^porttap_${clock}_\[0-9\]+(_next)*\$" $name]} {
      continue
    }
    set input [expr {[$tap findITerm CLK] ne "NULL" ? "CLK" : "A"}]
    set output [expr {$input eq "CLK" ? "GCLK" : "Y"}]
    set members {}
    foreach iterm [[[$tap findITerm $output] getNet] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend members [$iterm getName]
      }
    }
    if {![llength $members]} {
      continue
    }
    set before [tap_centre $members $clock]
    set centre $before
    set removed 0

    # late: the delay buffer nearest the tap goes, its input net feeds the tap
    while {$centre > $mean + $tap_tolerance / 2} {
      set pin [$tap findITerm $input]
      set driver [tap_driver [$pin getNet]]
      if {$driver eq "NULL" || ![string match ${name}_delay_* [[$driver getInst] getName]]} {
        break
      }
      set skipped [$driver getInst]
      set old_net [$pin getNet]
      set upstream [[$skipped findITerm A] getNet]
      $pin disconnect
      $pin connect $upstream
      odb::dbInst_destroy $skipped
      odb::dbNet_destroy $old_net
      incr removed
      incr trimmed
      set centre [tap_centre $members $clock]
    }

    # early: delay buffers ahead of the tap
    set steps 0
    while {$centre < $mean - $tap_tolerance / 2 && $steps < 20} {
      lassign [$tap getLocation] x y
      insert_buffer -buffer_cell $::env(PORT_CLOCK_DELAY_BUFFER) -load_pins [get_pins $name/$input] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${name}_trim_$steps -net_name ${name}_trim_${steps}_net
      incr steps
      incr added
      set centre [tap_centre $members $clock]
    }
    if {$removed || $steps} {
      puts [format "Port clock: %s, %d registers from %+.1f to %+.1f ps of the mean, %d delay buffers removed, %d added" \
        $name [llength $members] [expr {($before - $mean) * 1e12}] [expr {($centre - $mean) * 1e12}] $removed $steps]
    }
  }
}
puts "Port clock: $trimmed delay buffers removed and $added added on the extracted wires"

# Buffers that drive nothing, on the clock or elsewhere
# The port taps take their registers from the tree's leaves, and the slew fix
# splits leaf nets, which left three buffers with no load in release 1.0
# (clkbuf_leaf_245_clk_regs, clkbuf_leaf_32_clk_regs, clkslew_1). Each goes
# with its output net, and its driver is looked at again.
proc unloaded_buffers {block} {
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
      continue
    }
    lappend found $inst
  }
  return $found
}
set removed_buffers {}
while {[llength [set dead [unloaded_buffers $block]]]} {
  foreach inst $dead {
    set output_net [[$inst findITerm Y] getNet]
    lappend removed_buffers [$inst getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
  }
}
puts "ECO: [llength $removed_buffers] buffers without a load removed: $removed_buffers"
