# QP mapper core and register file west of the notch, north of the central
# channel: their registers are set out there as a guide for global placement

# The global placer miscounts a fence's fixed area in a rectilinear core (it
# adds the whole notch), and diverges (GPL-0304). So the registers are placed
# here and held FIRM through global placement, which pulls their logic after
# them, and top_release.tcl frees them for legalization.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set channel [expr {round($::env(PART_CHANNEL) * $dbu)}]
set notch_x [expr {[$die xMax] - [$die dx] / 3}]
set notch_y [expr {[$die yMax] - [$die dy] / 2}]

# The strip between u_part7 and the notch, from the notch's inner corner up.
# The capture and output registers stay free, so that they can sit beside the
# partitions and the pins, and so do the MSK_CTRL bits, the partition reset and
# constant, and the error capture, which reach all eight pipes.
set neighbour [[$block findInst u_part7] getBBox]
set left [expr {[$neighbour xMax] + $channel}]
set right [expr {$notch_x - round(2.0 * $dbu)}]
set bottom [expr {$notch_y + round(1.0 * $dbu)}]

set patterns {
  u_qp_map.pending_* u_qp_map.priority_mask* u_qp_map.granted* u_qp_map.index*
  u_qp_map.offset* u_qp_map.table_offset* u_csr_regs.norm_value* u_csr_regs.status*
  u_csr_regs.error_carry* u_csr_regs.read_data*
}
set members {}
foreach inst [$block getInsts] {
  foreach pattern $patterns {
    if {[string match $pattern [$inst getName]]} {
      lappend members [list [$inst getName] $inst]
      break
    }
  }
}
if {![llength $members]} {
  utl::error FLW 960 "The QP mapper guide has no member"
}
set members [lmap entry [lsort -dictionary -index 0 $members] {lindex $entry 1}]

# Every third row, with gaps, leaves room for the logic between the registers.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $bottom && [$box xMin] <= $left && [$box xMax] >= $right} {
    lappend rows [list [$box yMin] $row]
  }
}
set rows [lsort -integer -index 0 $rows]
set site [[[lindex $rows 0 1] getSite] getWidth]
set gap [expr {6 * $site}]
set index 0
set row_index 0
set top $bottom
while {$index < [llength $members]} {
  if {$row_index >= [llength $rows]} {
    utl::error FLW 961 "The QP mapper guide ran out of rows"
  }
  lassign [lindex $rows $row_index] y row
  set origin [lindex [$row getOrigin] 0]
  set x [expr {$origin + (($left - $origin + $site - 1) / $site) * $site}]
  while {$index < [llength $members]} {
    set inst [lindex $members $index]
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $right} {
      break
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + $width + $gap}]
    incr index
  }
  set top [expr {$y + [[$row getSite] getHeight]}]
  incr row_index 3
}
puts "QP mapper guide: [llength $members] registers in ([expr {double($left) / $dbu}], [expr {double($bottom) / $dbu}]) - ([expr {double($right) / $dbu}], [expr {double($top) / $dbu}])"
