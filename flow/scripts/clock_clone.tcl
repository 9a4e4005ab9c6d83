# A second driver for clock leaves that the largest buffer cannot bring under
# the slew target
#
# A port tap spans its cluster of port registers, up to 40 um from its seed
# (PORT_CLOCK_CLUSTER), and on the largest one the slew at the far pins is in
# the wire. Release 1.4's porttap_clk_0 (pipe 5, 77 registers) read 67.4 ps at
# SS on the ECO's extraction as a BUFx24, the largest size; wires of twice the
# width and spacing (clock_wide.tcl) took it only to 66.2 ps after the reroute,
# and signoff read 61.54 ps at TT on 8 of its pins (limit 60, run clean15).
# A split that puts a buffer in series ahead of some pins
# (clock_slew.tcl) moves them a buffer's delay after the rest, which took port
# registers out of signoff's port skew in trial top13t. Here the loads are cut
# in two halves along the longer side of their bounding box, the driver moves
# to the middle of one half, and a copy of it, fed from the same input net and
# placed in the middle of the other, drives the other half on a net of its own
# with the same wire rule. Each half then has about half the pins and half the
# wire, and both keep the driver's input, so the registers' arrival moves by
# the change in load only.
#
# The edits go through the timer. It keeps the old net's extracted wire,
# whole, for the pins that stay, and the copy's net has no wire until the
# reroute, so the stage's hold and setup passes time the kept half on the old
# wire and the copy's half on its pins alone; the Vt stage times both on the
# extraction after the reroute. On a trial on the routed partition (a leaf of
# ten registers made a BUFx24 and cut), the kept half read 43.2 ps at SS and
# the copy's 14.0 ps, against 54.7 ps before. Made through the database
# instead, the copy read 0 ps of delay and its registers kept their old slew.

proc clone_clock_drivers {target} {
  set largest BUFx24
  set block [ord::get_db_block]
  set drivers [dict create]
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $target} {
      set sta_net [get_nets -of_objects $pin]
      set driver [[sta::sta_to_db_net $sta_net] getFirstOutput]
      if {$driver ne "NULL"} {
        set name [[$driver getInst] getName]
        if {![dict exists $drivers $name] || [lindex [dict get $drivers $name] 0] < $slew} {
          dict set drivers $name [list $slew $sta_net]
        }
      }
    }
  }
  set clones {}
  dict for {name item} $drivers {
    lassign $item slew sta_net
    set inst [$block findInst $name]
    set master [$inst getMaster]
    if {![regexp "^${largest}_ASAP7_75t_\[A-Z\]+\$" [$master getName]]} {
      puts [format "Clock clone: %s (%s) is not the largest buffer, %.1f ps at SS" $name [$master getName] $slew]
      continue
    }
    set net [[$inst findITerm Y] getNet]
    set input [[$inst findITerm A] getNet]
    set loads [get_pins -of_objects $sta_net -filter "direction == input"]
    if {[llength $loads] < 4 || $input eq "NULL" || [llength [$net getBTerms]]} {
      puts [format "Clock clone: %s keeps its net, %d loads, %.1f ps at SS" $name [llength $loads] $slew]
      continue
    }
    set located {}
    foreach pin $loads {
      lappend located [list $pin {*}[[[sta::sta_to_db_pin $pin] getInst] getLocation]]
    }
    set xs [lmap item $located {lindex $item 1}]
    set ys [lmap item $located {lindex $item 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 2 : 3}]
    set order [lsort -integer -index [expr {$axis - 1}] $located]
    set half [expr {[llength $order] / 2}]
    set stay [lrange $order 0 [expr {$half - 1}]]
    set move [lrange $order $half end]

    # The timer's own edits, so that it times the new cell and drops the
    # moved pins from the old net's wire network.
    set clone_name ${name}_clone
    set suffix 0
    while {[$block findInst $clone_name] ne "NULL" || [$block findNet ${clone_name}_net] ne "NULL"} {
      set clone_name ${name}_clone[incr suffix]
    }
    set sta_clone [make_instance $clone_name [$master getName]]
    set sta_clone_net [make_net ${clone_name}_net]
    set sta_input [get_nets -of_objects [get_pins -of_objects [get_cells $name] -filter "direction == input"]]
    connect_pin $sta_input [$sta_clone find_pin A]
    connect_pin $sta_clone_net [$sta_clone find_pin Y]
    foreach item $move {
      set pin [lindex $item 0]
      disconnect_pin $sta_net $pin
      connect_pin $sta_clone_net $pin
    }
    set clone [sta::sta_to_db_inst $sta_clone]
    set clone_net [sta::sta_to_db_net $sta_clone_net]
    $clone_net setSigType CLOCK
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      $clone_net setNonDefaultRule $rule
    }
    foreach {part cell} [list $stay $inst $move $clone] {
      set x 0
      set y 0
      foreach item $part {
        incr x [lindex $item 1]
        incr y [lindex $item 2]
      }
      $cell setLocation [expr {$x / [llength $part]}] [expr {$y / [llength $part]}]
      $cell setPlacementStatus PLACED
    }
    lappend clones [list $name $clone_name [llength $stay] [llength $move] $slew]
  }
  if {![llength $clones]} {
    puts "Clock clone: 0 drivers copied"
    return
  }

  set worst [dict create]
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
    set net_name [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]
    set slew [get_property $pin slew_max]
    if {![dict exists $worst $net_name] || [dict get $worst $net_name] < $slew} {
      dict set worst $net_name $slew
    }
  }
  foreach item $clones {
    lassign $item name clone_name stay move slew
    set after {}
    foreach cell [list $name $clone_name] {
      set cell_net [[[[[ord::get_db_block] findInst $cell] findITerm Y] getNet] getName]
      lappend after [expr {[dict exists $worst $cell_net] ? [dict get $worst $cell_net] : 0.0}]
    }
    puts [format "Clock clone: %s, %.1f ps at SS, keeps %d loads (%.1f ps on its pins) and %s takes %d (%.1f ps without wire)" \
      $name $slew $stay [lindex $after 0] $clone_name $move [lindex $after 1]]
  }
  puts "Clock clone: [llength $clones] drivers copied"
}
