# Static drop of one supply net, drawn as a heat map of one layer

# Run with -gui under QT_QPA_PLATFORM=offscreen, since the drop heat map is
# filled only when the GUI is built. The script ends the session itself, also
# on an error, which would otherwise leave the GUI waiting.
if {[catch {
  set net_name $::env(IR_NET)
  set out $::env(IR_OUT)

  read_db $::env(IR_ODB)
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]

  # sheet and cut resistances of the kit
  # The platform gives M8 and M9 none, so every layer gets the figure that
  # signoff's drop check uses.
  set resistance {
    M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
    V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
  }
  dict for {layer ohms} $resistance {
    [$tech findLayer $layer] setResistance $ohms
  }
  foreach net [$block getNets] {
    switch [$net getSigType] {
      POWER  { set_pdnsim_net_voltage -net [$net getName] -voltage 0.7 }
      GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
    }
  }

  # instance power of the signoff run
  # Each SRAM adds the fixed figure that the specification counts for it, and a
  # hardened block (IR_BLOCK_MW) draws its own run's power.
  set extra [dict create {*}$::env(IR_MACRO_MW) {*}$::env(IR_BLOCK_MW)]
  set by_name [dict create]
  foreach inst [$block getInsts] {
    dict set by_name [string map {\\ {}} [$inst getName]] $inst
  }
  set stream [open $::env(IR_POWER)]
  gets $stream
  set loads 0
  set total 0.0
  while {[gets $stream line] >= 0} {
    lassign [split $line \t] name master internal switching leakage watts
    if {![dict exists $by_name $name]} {
      utl::error FLW 981 "Instance $name of the power report is not in the database"
    }
    if {[dict exists $extra $master]} {
      set watts [expr {$watts + [dict get $extra $master] * 1e-3}]
    }
    psm::set_inst_power [dict get $by_name $name] [sta::cmd_scene] $watts
    set total [expr {$total + $watts}]
    incr loads
  }
  close $stream
  puts [format "Loads: %d instances, %.2f mW" $loads [expr {$total * 1e3}]]

  # sources
  # With IR_SOURCES (net x y on M9, from the bump list) the net's own pins become
  # plain wires and a square of strap width at each point becomes the only feed.
  # Without it the net is fed over its own pins, as for the partition.
  set net [$block findNet $net_name]
  if {[info exists ::env(IR_SOURCES)] && $::env(IR_SOURCES) ne ""} {
    set straps {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set wire [odb::dbSWire_create $net ROUTED]
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
      }
    }
    set bterm [lindex [$net getBTerms] 0]
    if {$bterm eq ""} {
      set bterm [odb::dbBTerm_create $net $net_name]
    }
    set pin [odb::dbBPin_create $bterm]
    set points 0
    source $::env(IR_SOURCES)
    foreach point $source_points {
      lassign $point point_net x y
      if {$point_net ne $net_name} continue
      set px [expr {round($x * $dbu)}]
      set py [expr {round($y * $dbu)}]
      set half ""
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        if {$x0 <= $px && $x1 >= $px && $y0 <= $py && $y1 >= $py} {
          set half [expr {($x1 - $x0) / 2}]
          break
        }
      }
      if {$half eq ""} {
        utl::error FLW 982 "Source point $net_name ($x, $y) lies on no M9 strap of the net"
      }
      odb::dbBox_create $pin [$tech findLayer M9] [expr {$px - $half}] [expr {$py - $half}] \
        [expr {$px + $half}] [expr {$py + $half}]
      incr points
    }
    $pin setPlacementStatus FIRM
    puts "Sources: $points points on M9"
  }

  analyze_power_grid -net $net_name -voltage_file $out.voltage.csv

  # heat map of the drop on one layer, as a grid of squares
  gui::set_heatmap IRDrop Net $net_name
  gui::set_heatmap IRDrop Layer $::env(IR_LAYER)
  gui::set_heatmap IRDrop GridX $::env(IR_GRID)
  gui::set_heatmap IRDrop GridY $::env(IR_GRID)
  gui::set_heatmap IRDrop rebuild
  gui::dump_heatmap IRDrop $out.heat.csv

  # die outline and hardened blocks, for the picture
  set channel [open $out.outline w]
  set die [$block getDieArea]
  puts $channel "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      puts $channel "block [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [$inst getName]"
    }
  }
  close $channel
  puts "Heat map: $out.heat.csv"
} error]} {
  puts "Error: $error"
  exit 1
}
exit
