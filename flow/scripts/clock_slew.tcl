# clock pin slew
# signoff holds clock pins to 60 ps at the typical corner, about 75 at the slow
# one, so a leaf whose pins pass the target at slow gets a stronger driver. The
# routed wires read slower than the placement estimate here (a partition whose
# pins met 68 ps at SS here had four at 70.8 ps at TT after routing), so the
# target lies well below 75. On a routed database (estimate 0, extracted
# parasitics) the wire is the cause, so the pins are always split off.
if {![info exists ::clock_slew_splits]} {
  set ::clock_slew_splits 0
}
proc fix_clock_slew {rounds estimate {prefix clkslew}} {
  set block [ord::get_db_block]
  set sizes $::env(CLOCK_SLEW_BUFFERS)
  set resized 0
  for {set round 0} {$round < $rounds} {incr round} {
    set slow_pins {}
    foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
      if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
        continue
      }
      if {[get_property $pin slew_max] > $::env(CLOCK_SLEW_TARGET)} {
        set driver [[sta::sta_to_db_net [get_nets -of_objects $pin]] getFirstOutput]
        if {$driver ne "NULL"} {
          dict lappend slow_pins [[$driver getInst] getName] [sta::sta_to_db_pin $pin]
        }
      }
    }
    if {![dict size $slow_pins]} {
      break
    }

    # A driver at the largest size gets a buffer for the pins over the target,
    # placed among them, so that the long part of the wire is driven afresh.
    dict for {driver iterms} $slow_pins {
      set master [[[$block findInst $driver] getMaster] getName]
      set next [lindex $sizes [expr {[lsearch $sizes $master] + 1}]]
      if {$estimate && [lsearch $sizes $master] >= 0 && $next ne ""} {
        replace_cell [get_cells $driver] $next
        incr resized
        continue
      }
      set x 0
      set y 0
      foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] ix iy
        incr x $ix
        incr y $iy
      }
      # made in the database: insert_buffer stopped here on a top with EST-0104
      set count [llength $iterms]
      set name ${prefix}_[incr ::clock_slew_splits]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $sizes end-1]] $name]
      $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$buffer findITerm A] connect [[lindex $iterms 0] getNet]
      [$buffer findITerm Y] connect $net
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
      }
      puts "Clock slew: $count pins behind $driver ($master) split onto $name"
      incr resized
    }
    if {$estimate} {
      estimate_parasitics -placement
    }
  }
  puts "Clock slew: $resized leaf drivers resized or split"
}
