# Supply pins on M6, only where the top's via stacks land

# The top drops its via stacks onto the partition at fixed x positions, so the
# partition draws current only there and the M6 run between columns counts in its
# own drop. A pin is a piece of each M6 strap under a column.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set layer [[[ord::get_db] getTech] findLayer M6]
set half_width [expr {round($::env(SUPPLY_COLUMN_WIDTH) * $dbu / 2.0)}]

set columns {}
for {set x $::env(SUPPLY_COLUMN_OFFSET)} {$x * $dbu < [$die xMax]} {set x [expr {$x + $::env(SUPPLY_COLUMN_PITCH)}]} {
  lappend columns [expr {round($x * $dbu)}]
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  set pins 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} {
        continue
      }
      foreach x $columns {
        if {[$box xMin] <= $x - $half_width && [$box xMax] >= $x + $half_width} {
          set bpin [odb::dbBPin_create $bterm]
          odb::dbBox_create $bpin $layer [expr {$x - $half_width}] [$box yMin] \
            [expr {$x + $half_width}] [$box yMax]
          $bpin setPlacementStatus FIRM
          incr pins
        }
      }
    }
  }
  if {$pins == 0} {
    utl::error FLW 930 "$net_name has no M6 strap under the supply columns"
  }
  puts "$net_name: $pins pins on M6 at x = [lmap x $columns {expr {double($x) / $dbu}}] um"
}

source $::env(FLOW_SCRIPTS)/via_pads.tcl
