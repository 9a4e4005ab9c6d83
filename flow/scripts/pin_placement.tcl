# Partition pins: pixels on the south edge, everything else on the north (channel) edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]

# Pins stand on M5 tracks, which are vertical.
set pin_layer M5
set track_offset 0.012
set track_pitch 0.048
# M5 widths must be odd multiples of 0.024 um (deck rule M5.W.3).
set pin_size {0.024 0.48}

# Each group spreads its pins evenly over a span of the edge, given as fractions
# of the width. The blocks energy stays over the combine logic between band delays
# A and C, and the configuration over the channel between C and B.
set groups {
  {south 0.36 0.64 {pix_*}}
  {north 0.18 0.42 {blk_* sts_* scan_in\\[0\\] scan_out\\[0\\]}}
  {north 0.50 0.50 {clk}}
  {north 0.58 0.82 {cfg_* rst_n scan_en scan_in\\[1\\] scan_out\\[1\\]}}
}

set signal_pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  lappend signal_pins [$bterm getName]
}
set placed {}

foreach group $groups {
  lassign $group edge from to patterns
  set names {}
  foreach name $signal_pins {
    foreach pattern $patterns {
      if {[string match $pattern $name] && $name ni $placed && $name ni $names} {
        lappend names $name
      }
    }
  }
  set names [lsort -dictionary $names]
  set count [llength $names]
  if {$count == 0} {
    utl::error FLW 901 "Pin group $patterns matches no port"
  }
  set y [expr {$edge eq "south" ? 0.0 : $die_height}]
  set step [expr {$count > 1 ? ($to - $from) * $die_width / ($count - 1) : 0.0}]
  set index 0
  foreach name $names {
    if {$count == 1} {
      set x [expr {($from + $to) / 2.0 * $die_width}]
    } else {
      set x [expr {$from * $die_width + $index * $step}]
    }
    set x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
    place_pin -pin_name $name -layer $pin_layer -location [list $x $y] \
      -pin_size $pin_size -force_to_die_boundary
    lappend placed $name
    incr index
  }
  puts "Pins on the $edge edge: $count, [lindex $names 0] to [lindex $names end]"
}

# Every port must belong to a group, so that a new port is seen here first.
foreach name $signal_pins {
  if {$name ni $placed} {
    utl::error FLW 902 "Port $name has no place in the pin plan"
  }
}
