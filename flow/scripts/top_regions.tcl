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
# The output registers stay free, so that they can sit beside the pins, and so
# do the MSK_CTRL bits, the partition reset and constant, and the error
# capture, which reach all eight pipes. The capture registers are set beside
# their clamps below.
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

# QP return registers halfway to their pipe's pins
# The mapper sends each offset back in two steps: the return registers
# (return_valid, return_sot and return_offset of pipe k) and the output
# registers at the pins. Global placement sees no cost in where a return
# register stands between the two, since the offset nets reach all eight
# pipes, and in release 1.3's first top it put pipe 7's beside the pins at the
# west edge, 560 um of channel from the mapper, where the offset path failed
# setup by 31 ps after routing. Each pipe's return registers are set out at
# the midpoint of the channel path from the mapper's registers to the pipe's
# qp_valid pin: up or down to the central channel, along it to the margin or
# the partition gap nearest the pin, and along that to the pin.
proc guide_box_centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    incr x $ix
    incr y $iy
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# the point at distance d along a polyline of (x y) points
proc polyline_point {points d} {
  lassign [lindex $points 0] px py
  foreach point [lrange $points 1 end] {
    lassign $point qx qy
    set step [expr {abs($qx - $px) + abs($qy - $py)}]
    if {$d <= $step && $step > 0} {
      set f [expr {double($d) / $step}]
      return [list [expr {round($px + $f * ($qx - $px))}] [expr {round($py + $f * ($qy - $py))}]]
    }
    set d [expr {$d - $step}]
    set px $qx
    set py $qy
  }
  return [list $px $py]
}

proc polyline_length {points} {
  set length 0
  lassign [lindex $points 0] px py
  foreach point [lrange $points 1 end] {
    lassign $point qx qy
    incr length [expr {abs($qx - $px) + abs($qy - $py)}]
    set px $qx
    set py $qy
  }
  return $length
}

set mapper {}
foreach inst $members {
  if {[string match u_qp_map.offset* [$inst getName]]} {
    lappend mapper $inst
  }
}
if {![llength $mapper]} {
  utl::error FLW 962 "The QP return guide found no offset register in the mapper guide"
}
lassign [guide_box_centre $mapper] mapper_x mapper_y

# partition rows and gaps
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks [$inst getBBox]
  }
}
set low_top [tcl::mathfunc::min {*}[lmap box $blocks {$box yMax}]]
set high_bottom [tcl::mathfunc::max {*}[lmap box $blocks {$box yMin}]]
if {$high_bottom <= $low_top} {
  utl::error FLW 963 "The QP return guide found no central channel between the partition rows"
}
set channel_y [expr {($low_top + $high_bottom) / 2}]
set core [$block getCoreArea]
set west_x [expr {([$core xMin] + [tcl::mathfunc::min {*}[lmap box $blocks {$box xMin}]]) / 2}]
set south_y [expr {([$core yMin] + [tcl::mathfunc::min {*}[lmap box $blocks {$box yMin}]]) / 2}]
# centres of the vertical gaps of the lower row, the margins included
set lower [lsort -integer -index 0 [lmap box $blocks {
  if {[$box yMin] >= $low_top} continue
  list [$box xMin] [$box xMax]
}]]
set gaps [list $west_x]
for {set i 0} {$i < [llength $lower] - 1} {incr i} {
  lappend gaps [expr {([lindex $lower $i 1] + [lindex $lower [expr {$i + 1}] 0]) / 2}]
}
lappend gaps [expr {([lindex $lower end 1] + [$core xMax]) / 2}]

set rows_by_y {}
foreach row [$block getRows] {
  lappend rows_by_y $row
}
set guided 0
for {set k 0} {$k < 8} {incr k} {
  set pin [$block findBTerm "qp_valid\[$k\]"]
  if {$pin eq "NULL"} {
    utl::error FLW 964 "The QP return guide found no pin qp_valid\[$k\]"
  }
  lassign [$pin getFirstPinLocation] found pin_x pin_y
  if {!$found} {
    utl::error FLW 965 "Pin qp_valid\[$k\] is not placed"
  }
  set path [list [list $mapper_x $mapper_y] [list $mapper_x $channel_y]]
  if {$pin_x - [$core xMin] < $pin_y - [$core yMin]} {
    # a west pin: along the central channel to the west margin, then to the pin
    lappend path [list $west_x $channel_y] [list $west_x $pin_y]
  } else {
    # a south pin: to the nearest gap, down it to the south margin, then to the pin
    set lane [lindex $gaps 0]
    foreach candidate $gaps {
      if {abs($candidate - $pin_x) < abs($lane - $pin_x)} {
        set lane $candidate
      }
    }
    lappend path [list $lane $channel_y] [list $lane $south_y] [list $pin_x $south_y]
  }
  lassign [polyline_point $path [expr {[polyline_length $path] / 2}]] guide_x guide_y

  set group {}
  foreach inst [$block getInsts] {
    # odb names keep the escaped brackets of the netlist
    set name [string map {\\ {}} [$inst getName]]
    # return_offset is flattened to six bits a pipe, pipe k at 6k to 6k + 5
    if {[regexp {^u_qp_map\.return_(valid|sot)\[(\d+)\]} $name -> kind bit] && $bit == $k
        || [regexp {^u_qp_map\.return_offset\[(\d+)\]} $name -> bit] && $bit / 6 == $k} {
      lappend group $inst
    }
  }
  if {[llength $group] != 8} {
    utl::error FLW 966 "The QP return guide found [llength $group] return registers of pipe $k, not 8"
  }
  # the row nearest the point that holds the whole group
  set width 0
  foreach inst $group {
    incr width [expr {[[$inst getMaster] getWidth] + $gap}]
  }
  set best ""
  foreach row $rows_by_y {
    set box [$row getBBox]
    set x0 [expr {max([$box xMin], min($guide_x - $width / 2, [$box xMax] - $width))}]
    if {$x0 + $width > [$box xMax] || $x0 < [$box xMin]} {
      continue
    }
    set cost [expr {abs([$box yMin] - $guide_y) + abs($x0 + $width / 2 - $guide_x)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $row $x0]
    }
  }
  if {$best eq ""} {
    utl::error FLW 967 "The QP return guide found no row for pipe $k"
  }
  lassign $best cost row x
  set site [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set x [expr {$origin + (($x - $origin + $site - 1) / $site) * $site}]
  set y [lindex [$row getOrigin] 1]
  foreach inst [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $group] {
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth] + $gap}]
  }
  incr guided [llength $group]
  puts [format "QP return guide: pipe %d at (%.1f, %.1f) um, half of %.1f um from the mapper to qp_valid\[%d\]" \
    $k [expr {double($guide_x) / $dbu}] [expr {double($y) / $dbu}] [expr {double([polyline_length $path]) / $dbu}] $k]
}
puts "QP return guide: $guided registers"

# Isolation clamps and feed registers at the partitions' edges
# Each clamp gate takes one partition output, so global placement may set it
# anywhere on the line to the output's load. A partition's output buffer
# (BUFx2) then drove up to 22 fF of top wire, which the partition's timing
# model, a table over a lumped load, reads up to 8.5 ps early at SS and 21 ps
# at FF against the netlist on the same wire (views-top-pins on release 1.2's
# top). At the edge of the switched domain the buffer drives a stub, and the
# clamp, a top cell that the top times as it is, drives the wire. Each clamp
# is set beside its output pin, in the nearest row outside the partition.
proc guide_row_spot {rows x y width occupied} {
  upvar $occupied taken
  set best ""
  foreach row $rows {
    set box [$row getBBox]
    if {abs(([$box yMin] + [$box yMax]) / 2 - $y) > 6000 || $x < [$box xMin] - 6000 || $x > [$box xMax] + 6000} {
      continue
    }
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set spot [expr {max([$box xMin], min($x - $width / 2, [$box xMax] - $width))}]
    set spot [expr {$origin + (($spot - $origin) / $site) * $site}]
    # the nearest free spot of this row, either way
    set key [$row getName]
    set free ""
    for {set step 0} {$step < 40 && $free eq ""} {incr step} {
      foreach candidate [list [expr {$spot + $step * $site}] [expr {$spot - $step * $site}]] {
        if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} {
          continue
        }
        set clash 0
        if {[dict exists $taken $key]} {
          foreach span [dict get $taken $key] {
            lassign $span a b
            if {$candidate < $b && $candidate + $width > $a} {
              set clash 1
              break
            }
          }
        }
        if {!$clash} {
          set free $candidate
          break
        }
      }
    }
    if {$free eq ""} {
      continue
    }
    set cost [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y) + abs($free + $width / 2 - $x)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $row $free]
    }
  }
  return $best
}

set occupied [dict create]
set clamps 0
set captures 0
set feeds 0
set partitions 0
foreach part [$block getInsts] {
  if {![[$part getMaster] isBlock]} {
    continue
  }
  incr partitions
  foreach iterm [$part getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    # An input driven by the partition's feed register (rst_n and
    # cfg_norm_const) gets its register beside the pin, for the same reason:
    # the model read u_part7/rst_n's hold 5.55 ps better than flat timing at
    # FF on release 1.2's top, where an 86 ps edge from the feed register
    # crossed the channel.
    if {[$iterm isInputSignal]} {
      set driver NULL
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "NULL" || ![string match *u_feed/* [$driver getName]]} {
        continue
      }
      # The register's QN reaches the pin through an inverter of the feed,
      # which goes beside the pin with the register beside it.
      set cells [list $driver]
      if {![[$driver getMaster] isSequential]} {
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            foreach other [[$input getNet] getITerms] {
              if {[$other isOutputSignal] && [[[$other getInst] getMaster] isSequential]
                  && [string match *u_feed/* [[$other getInst] getName]]} {
                lappend cells [$other getInst]
              }
            }
          }
        }
      }
      set box [$iterm getBBox]
      foreach cell $cells {
        set width [[$cell getMaster] getWidth]
        set best [guide_row_spot $rows_by_y [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $width occupied]
        if {$best eq ""} {
          utl::error FLW 970 "No row beside [$part getName]/[[$iterm getMTerm] getName] for its feed"
        }
        lassign $best cost row x
        $cell setOrient [$row getOrient]
        $cell setLocation $x [lindex [$row getOrigin] 1]
        $cell setPlacementStatus FIRM
        dict lappend occupied [$row getName] [list $x [expr {$x + $width}]]
      }
      incr feeds
      continue
    }
    if {![$iterm isOutputSignal]} {
      continue
    }
    set loads {}
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isInputSignal] && [$other getInst] ne $part} {
        lappend loads [$other getInst]
      }
    }
    set name [[$iterm getMTerm] getName]
    if {[llength $loads] != 1 || ![string match *u_iso_clamp/* [[lindex $loads 0] getName]]} {
      utl::error FLW 968 "[$part getName]/$name drives [llength $loads] cells, not one isolation clamp"
    }
    set clamp [lindex $loads 0]
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set width [[$clamp getMaster] getWidth]
    set best [guide_row_spot $rows_by_y $pin_x $pin_y $width occupied]
    if {$best eq ""} {
      utl::error FLW 969 "No row beside [$part getName]/$name for its clamp"
    }
    lassign $best cost row x
    $clamp setOrient [$row getOrient]
    $clamp setLocation $x [lindex [$row getOrigin] 1]
    $clamp setPlacementStatus FIRM
    dict lappend occupied [$row getName] [list $x [expr {$x + $width}]]
    incr clamps

    # The QP capture registers that the clamp feeds go beside it, with the
    # gate that joins blk_sot and blk_valid, so that the clamp drives a stub
    # and the capture register drives the wire across the channel. Left
    # free, they stood beside the mapper, and a clamp's BUFx3 driving 148 um
    # to capture_energy[78] came out of the ECO's reroute at 339.5 ps of slew
    # at SS (trial top13t, fourth ECO).
    set clamp_out NULL
    foreach other [$clamp getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set clamp_out [$other getNet]
      }
    }
    if {$clamp_out eq "NULL"} {
      continue
    }
    set captured {}
    foreach load [$clamp_out getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set cell [$load getInst]
      if {[[$cell getMaster] isSequential]} {
        if {[string match u_qp_map.capture_* [$cell getName]]} {
          lappend captured $cell
        }
        continue
      }
      foreach output [$cell getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        foreach next [[$output getNet] getITerms] {
          set flop [$next getInst]
          if {[$next isInputSignal] && [[$flop getMaster] isSequential]
              && [string match u_qp_map.capture_* [$flop getName]]} {
            lappend captured $cell $flop
          }
        }
      }
    }
    foreach cell $captured {
      if {[$cell getPlacementStatus] eq "FIRM"} {
        continue
      }
      set width [[$cell getMaster] getWidth]
      set best [guide_row_spot $rows_by_y $pin_x $pin_y $width occupied]
      if {$best eq ""} {
        utl::error FLW 972 "No row beside [$part getName]/$name for its capture register"
      }
      lassign $best cost row x
      $cell setOrient [$row getOrient]
      $cell setLocation $x [lindex [$row getOrigin] 1]
      $cell setPlacementStatus FIRM
      dict lappend occupied [$row getName] [list $x [expr {$x + $width}]]
      if {[[$cell getMaster] isSequential]} {
        incr captures
      }
    }
  }
}
puts "Clamp guide: $clamps isolation clamps beside the outputs, $captures QP capture registers beside their clamps and $feeds feed registers beside the inputs of $partitions partitions"
if {$feeds != 17 * $partitions} {
  utl::error FLW 971 "The clamp guide found $feeds feed registers, not 17 for each partition"
}
if {$captures != 16 * $partitions} {
  utl::error FLW 973 "The clamp guide found $captures QP capture registers, not 16 for each partition"
}
