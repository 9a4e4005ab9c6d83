# SRAM clocks on the register tree, then repair against the built tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The free-running tree: nets from the clock port through buffers and inverters,
# never through a clock gate. The SRAMs must stay on it, since their accesses do
# not follow the register enables.
proc free_clock_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set out [[$iterm getInst] findITerm Y]
      if {[$out getNet] ne "NULL"} {
        lappend nets {*}[free_clock_nets [$out getNet]]
      }
    }
  }
  return $nets
}

# Port budgets follow the tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(PART_SDC_FILE)
estimate_parasitics -placement

# The tree builder leaves some wires over the length limit. They are buffered
# before any arrival is read: done at the first port tap instead, it moved the
# registers' mean 34 ps earlier after that tap had been aimed at it.
repair_clock_nets -max_wire_length $::env(CLOCK_MAX_WIRE_LENGTH)
estimate_parasitics -placement

# Each SRAM clock pin joins the free-tree net whose buffer is near it and whose
# arrival at the slow corner comes closest to the registers' mean. Most registers
# sit behind clock gates, whose branches the tree builder balances only coarsely, so
# the nearest leaf alone can clock an SRAM 60 ps late and cost hold buffers on
# every SRAM input.
sta::set_cmd_scene [sta::find_scene slow]
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "Clock: mean register arrival %.1f ps at the slow corner" $target]

set candidates {}
foreach net [free_clock_nets [[$block findBTerm clk] getNet]] {
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      set arrival [get_property [get_pins [$driver getName]] arrival_max_rise]
      lappend candidates [list $net [$driver getInst] $arrival]
    }
  }
}

# An SRAM clock pin loads a leaf like some twenty flops, so each SRAM gets a buffer of
# its own beside the pin. The estimate adds that buffer and the wire to it.
set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set buffer_ps 30.0
set wire_ps_per_um 0.3
set reach_um 60.0
foreach iterm $::sram_clock_pins {
  set sram [$iterm getInst]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best ""
  foreach candidate $candidates {
    lassign $candidate net driver arrival
    lassign [$driver getLocation] dx dy
    set distance [expr {double(abs($dx - $x) + abs($dy - $y)) / $dbu}]
    set miss [expr {abs($arrival + $buffer_ps + $wire_ps_per_um * $distance - $target)}]
    if {$distance > $reach_um} {
      set miss [expr {$miss + 1000.0 + $distance}]
    }
    if {$best eq "" || $miss < $best_miss} {
      set best $net
      set best_miss $miss
      set best_distance $distance
    }
  }

  # the buffer stands in front of the pin, clear of the 2 um halo
  set offset [expr {round(2.5 * $dbu)}]
  if {$x > ([[$sram getBBox] xMin] + [[$sram getBBox] xMax]) / 2} {
    set bx [expr {[[$sram getBBox] xMax] + $offset}]
  } else {
    set bx [expr {[[$sram getBBox] xMin] - $offset - [$buffer_master getWidth]}]
  }
  set name "clkbuf_sram_[llength [$block getInsts]]"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  $buffer setLocation $bx [expr {min($y, [[$block getCoreArea] yMax] - [$buffer_master getHeight])}]
  $buffer setPlacementStatus PLACED
  set sram_net [odb::dbNet_create $block "${name}_net"]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $sram_net
  $iterm connect $sram_net
  puts [format "Clock: %s through %s on %s, %.0f um away" [$sram getName] $name [$best getName] $best_distance]
}
global_connect

read_sdc $::env(PART_SDC_FILE)
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/port_taps.tcl
foreach iterm $::sram_clock_pins {
  puts [format "Clock: %s arrives at %.1f ps" [$iterm getName] \
    [get_property [get_pins [$iterm getName]] arrival_max_rise]]
}

if {[info exists ::env(SCAN_REGROUP)] && $::env(SCAN_REGROUP)} {
  source $::env(FLOW_SCRIPTS)/scan_regroup.tcl
}

# The SRAM inputs need 50 ps of hold. Delay cells do that in far fewer cells than
# the hold buffer, so they are freed here though the platform bars them elsewhere.
# The hold pass may use HB1xp67 to HB4xp67 and the buffers outside the dont-use
# list. It runs without -allow_setup_violations, so a cell that the path's setup
# slack less the setup margin cannot take is left out and the miss stays.
unset_dont_use [get_lib_cells */HB*]

repair_design_helper
repair_timing_helper
source $::env(FLOW_SCRIPTS)/hold_cells.tcl
report_hold_cells "the tree stage's repair"
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
