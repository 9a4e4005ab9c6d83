# Top pins: pipes 0-3 south, pipes 4-7 west, register port and clocks east

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set margin $::env(PART_MARGIN)

source $::env(TOP_FLOW_DIR)/partitions.tcl
set master [[ord::get_db] findMaster pme_part]
set places [partition_places [expr {double([$master getWidth]) / $dbu}] \
              [expr {double([$master getHeight]) / $dbu}]]
set part_width [expr {double([$master getWidth]) / $dbu}]

# Pins stand on tracks: M5 (vertical) on the south edge, M4 (horizontal) on the
# west and east edges.
set track_offset 0.012
set track_pitch 0.048

# A pipe's pins are every pix_* and qp_* port bit whose bus splits evenly into
# eight pipes, inputs first, then its two scan chains. Buses are found in the
# netlist, so a new pipe port needs no edit here.
set pipe_buses {}
foreach bterm [$block getBTerms] {
  if {[regexp {^((?:pix|qp)_[a-z_]+)\[([0-9]+)\]$} [$bterm getName] -> bus bit]} {
    dict lappend pipe_buses $bus $bit
  }
}

proc pipe_pins {k pipe_buses} {
  set block [ord::get_db_block]
  set inputs {}
  set outputs {}
  foreach bus [lsort [dict keys $pipe_buses]] {
    set bits [lsort -integer [dict get $pipe_buses $bus]]
    set width [llength $bits]
    if {$width % 8} {
      utl::error FLW 952 "Pipe bus $bus has $width bits, not a multiple of 8"
    }
    set lanes [expr {$width / 8}]
    for {set b 0} {$b < $lanes} {incr b} {
      set name "$bus\[[expr {$lanes * $k + $b}]\]"
      if {[[$block findBTerm $name] getIoType] eq "INPUT"} {
        lappend inputs $name
      } else {
        lappend outputs $name
      }
    }
  }
  return [list {*}$inputs {*}$outputs \
            "scan_in\[[expr {2 * $k}]\]" "scan_in\[[expr {2 * $k + 1}]\]" \
            "scan_out\[[expr {2 * $k}]\]" "scan_out\[[expr {2 * $k + 1}]\]"]
}

# Spread a group evenly over a span of one edge, from the first coordinate to the second
set groups {}

# pipes 0 to 3: south edge, under the middle of their partitions
foreach k {0 1 2 3} {
  set x [lindex [dict get $places u_part$k] 0]
  lappend groups [list south [expr {$x + 0.2 * $part_width}] [expr {$x + 0.8 * $part_width}] [pipe_pins $k $pipe_buses]]
}

# pipe 4 on the west edge's lower half, beside u_part4; pipes 7, 6 and 5 on its
# upper half from the north margin down, so that the pipe whose partition lies
# furthest east has the shortest way along the margin
set lower [expr {$margin + 2.0}]
lappend groups [list west $lower [expr {$lower + 60.0}] [pipe_pins 4 $pipe_buses]]
set upper [expr {$die_height - $margin}]
foreach k {7 6 5} {
  lappend groups [list west $upper [expr {$upper - 56.0}] [pipe_pins $k $pipe_buses]]
  set upper [expr {$upper - 60.0}]
}

# east edge below the notch: the core clock level with the central channel, then
# core reset and test pins, then the register port with its clock and reset
set part_height [expr {double([$master getHeight]) / $dbu}]
set channel_y [expr {$margin + $part_height + $::env(PART_CHANNEL) / 2.0}]
lappend groups [list east $channel_y $channel_y {clk}]
lappend groups [list east [expr {$channel_y - 4.0}] [expr {$channel_y - 16.0}] \
                  {rst_n test_mode scan_en scan_in[16] scan_out[16]}]
set port_pins {csr_clk csr_rst_n scan_in[17] scan_out[17] csr_req csr_we csr_ack}
for {set b 0} {$b < 8} {incr b} { lappend port_pins "csr_addr\[$b\]" }
for {set b 0} {$b < 32} {incr b} { lappend port_pins "csr_wdata\[$b\]" "csr_rdata\[$b\]" }
lappend groups [list east [expr {$channel_y - 24.0}] [expr {$margin + 8.0}] $port_pins]

set placed {}
foreach group $groups {
  lassign $group edge from to names
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
  set index 0
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      utl::error FLW 950 "Pin plan names $name, which is no port"
    }
    set along [expr {$from + $index * $step}]
    set along [expr {$track_offset + round(($along - $track_offset) / $track_pitch) * $track_pitch}]
    # pin widths are odd multiples of the layer's minimum width, as the deck wants
    switch $edge {
      south { place_pin -pin_name $name -layer M5 -location [list $along 0] -pin_size {0.024 0.48} }
      west  { place_pin -pin_name $name -layer M4 -location [list 0 $along] -pin_size {0.48 0.024} }
      east  { place_pin -pin_name $name -layer M4 -location [list $die_width $along] -pin_size {0.48 0.024} }
    }
    lappend placed $name
    incr index
  }
}

# A port left out of the plan stops the flow here.
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getName] ni $placed} {
    utl::error FLW 951 "Port [$bterm getName] has no place in the pin plan"
  }
}
puts "Pins placed: [llength $placed]"
