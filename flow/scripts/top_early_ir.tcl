# Early static drop of the top grid: bumps as sources, partitions at peak power

# Inputs: IR_ODB (placed or floorplanned top), BUMPS_TCL (from bumps.py --tcl),
# IR_DIR for the voltage files.
read_db $::env(IR_ODB)
source $::env(BUMPS_TCL)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# sheet (ohm a square) and cut (ohm a cut) resistances
# The kit states none, and M8 and M9 would stop the solver (PSM-0021), so every
# layer gets the figure that sign-off uses.
set resistance {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
}
dict for {layer ohms} $resistance {
  [$tech findLayer $layer] setResistance $ohms
}

# peak power
# Each partition: three 256x64 SRAMs at 2.0 mW, three 256x128 at 3.0 mW and an
# estimate of 9 mW for 22,000 cells of logic at 1.06 GHz, 24 mW in all, which is
# 34 mA at 0.7 V. The top's own cells share 4 mW by area.
set supply 0.7
set part_mw [expr {3 * 2.0 + 3 * 3.0 + 9.0}]
set top_mw 4.0
set top_area 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst isPlaced]} {
    set top_area [expr {$top_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  }
}
foreach net {VDD VDD_MSK} { set_pdnsim_net_voltage -net $net -voltage $supply }
set_pdnsim_net_voltage -net VSS -voltage 0
set loads 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "pme_part"} {
    set watts [expr {$part_mw * 1e-3}]
  } elseif {[$master getType] eq "CORE" && [$inst isPlaced] && $top_area > 0} {
    set watts [expr {$top_mw * 1e-3 * [$master getWidth] * [$master getHeight] / $top_area}]
  } else {
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  incr loads
}
puts "Loads: $loads instances, partitions at $part_mw mW each, top cells $top_mw mW"

# The bumps' source points become pins of each net, one square of strap width
# at each point, so the solver feeds the net there alone.
foreach point $bump_points {
  lassign $point net x y
  set net_object [$block findNet $net]
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net_object $net]
    $bterm setSigType [$net_object getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
  }
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  set under {}
  foreach swire [$net_object getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"
          && [$box xMin] <= $px && [$box xMax] >= $px && [$box yMin] <= $py && [$box yMax] >= $py} {
        set under $box
        break
      }
    }
    if {$under ne ""} break
  }
  if {$under eq ""} {
    utl::error FLW 980 "Source point $net ($x, $y) lies on no M9 strap of $net"
  }
  set half [expr {([$under xMax] - [$under xMin]) / 2}]
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [$tech findLayer M9] [expr {$px - $half}] [expr {$py - $half}] \
    [expr {$px + $half}] [expr {$py + $half}]
  $pin setPlacementStatus FIRM
}

foreach net {VDD_MSK VDD VSS} {
  analyze_power_grid -net $net -voltage_file $::env(IR_DIR)/$net.voltage.csv
}
