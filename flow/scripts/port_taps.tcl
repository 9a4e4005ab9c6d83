# Port registers on taps of their own, balanced to the registers' mean arrival

# The port budgets count from the mean clock arrival of the registers, and
# signoff holds every register on a port path within 5% of the period of that
# mean. At the top the pixel ports sit in the die's margins, on leaves that
# reach them along the margin 100 to 200 um from the tree, 100 to 150 ps late.
# Each cluster of port registers that is off the mean gets a buffer of its own,
# fed from the tree net that should bring it in just early (by arrival and a
# wire estimate), behind the same clock gate, the long feed is buffered like
# the rest of the tree, and delay buffers then bring the cluster's midpoint to
# the mean. Sourced after the tree is built, at the slow corner.

set tap_tolerance [expr {$::env(PORT_CLOCK_TOLERANCE) * 1e-12}]
set tap_cluster [expr {$::env(PORT_CLOCK_CLUSTER) * [[ord::get_db_block] getDbUnitsPerMicron]}]
set tap_wire [expr {$::env(PORT_CLOCK_WIRE_DELAY) * 1e-12}]

# Arrivals are read from the paths, so the search is brought up to date first.
set ::tap_corner slow
proc tap_arrival {pin clock} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
  return [dict get $times $clock $::tap_corner]
}

proc tap_mean {clock} {
  set values {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    lappend values [dict get $corners $::tap_corner]
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc tap_span {pins clock} {
  set times [lmap pin $pins {tap_arrival $pin $clock}]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# clock pins of the registers on paths from data inputs or to data outputs
# (odb names, whose escaped brackets the timer's patterns take as they are)
proc port_registers {clock skip} {
  set found {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    if {[llength [lmap pattern $skip {if {[string match $pattern $name]} {set pattern} else continue}]]} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      set pins [get_fanout -from $port -flat -endpoints_only]
    } else {
      set pins [get_fanin -to $port -flat -startpoints_only]
    }
    foreach pin $pins {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
      }
      if {![catch {tap_arrival [$clock_pin getName] $clock}]} {
        dict set found [$clock_pin getName] 1
      }
    }
  }
  return [dict keys $found]
}

proc tap_location {name} {
  return [[[[ord::get_db_block] findITerm $name] getInst] getLocation]
}

proc tap_centre {pins} {
  set x 0
  set y 0
  foreach pin $pins {
    lassign [tap_location $pin] px py
    incr x $px
    incr y $py
  }
  return [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The first cell up the tree that is not a buffer or an inverter: a clock
# gate, or the port. A tap never crosses it, or its registers would lose
# their enable.
proc clock_gate {net} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# outputs of the tree's buffers and their arrival
proc tree_drivers {clock} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {[$output getNet] eq "NULL" || [catch {tap_arrival [$output getName] $clock} time]} {
      continue
    }
    lappend found [list [$output getNet] $time {*}[$inst getLocation] [clock_gate [$output getNet]]]
  }
  return $found
}


proc pick_source {drivers x y limit wire gate} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  foreach driver $drivers {
    lassign $driver net time driver_x driver_y driver_gate
    if {$driver_gate ne $gate} {
      continue
    }
    set distance [expr {double(abs($driver_x - $x) + abs($driver_y - $y)) / $dbu}]
    set estimate [expr {$time + $distance * $wire}]
    if {$estimate <= $limit && ($best eq "" || $estimate > [lindex $best 1])} {
      set best [list [$net getName] $estimate $driver_x $driver_y]
    }
  }
  return $best
}

# A long feed hangs on the trunk behind a buffer of its own beside the trunk's
# driver, so the trunk sees one input and no long wire, and the other registers
# on that trunk keep their arrival.
proc feed_tap {name source x y} {
  set block [ord::get_db_block]
  set feed [odb::dbInst_create $block [[ord::get_db] findMaster $::env(PORT_CLOCK_BUFFER)] ${name}_feed]
  $feed setLocation $x $y
  $feed setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_feed_net]
  $net setSigType CLOCK
  [$feed findITerm A] connect [$block findNet $source]
  [$feed findITerm Y] connect $net
  return $net
}

# clock pin slew
# signoff holds clock pins to 60 ps at the typical corner, about 75 at the slow
# one, so a leaf whose pins pass the target at slow gets a stronger driver. The
# routed wires read slower than the placement estimate here (a partition whose
# pins met 68 ps at SS here had four at 70.8 ps at TT after routing), so the
# target lies well below 75.
proc fix_clock_slew {} {
  set block [ord::get_db_block]
  set sizes $::env(CLOCK_SLEW_BUFFERS)
  set resized 0
  for {set round 0} {$round < 3} {incr round} {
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
      if {[lsearch $sizes $master] >= 0 && $next ne ""} {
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
      set dbu [$block getDbUnitsPerMicron]
      set count [llength $iterms]
      insert_buffer -buffer_cell [lindex $sizes end-1] -load_pins [lmap iterm $iterms {get_pins [$iterm getName]}] \
        -location [list [expr {double($x) / $count / $dbu}] [expr {double($y) / $count / $dbu}]] \
        -buffer_name clkslew_$round -net_name clkslew_${round}_net
      puts "Clock slew: $count pins behind $driver ($master) split onto a buffer of their own"
      incr resized
    }
    estimate_parasitics -placement
  }
  puts "Clock slew: $resized leaf drivers resized or split"
}
fix_clock_slew

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tapped 0
set delays 0
foreach clock $::env(PORT_CLOCKS) {
  set mean [tap_mean $clock]
  set pins [port_registers $clock $::env(PORT_CLOCK_SKIP)]
  if {![llength $pins]} {
    utl::error FLW 1011 "No port register found on $clock"
  }
  lassign [tap_span $pins $clock] early late
  puts [format "Port clock: %s, %d port registers from %+.1f to %+.1f ps of the mean %.1f ps" \
    $clock [llength $pins] [expr {($early - $mean) * 1e12}] [expr {($late - $mean) * 1e12}] [expr {$mean * 1e12}]]

  # clusters: each register joins the first cluster behind its clock gate
  # whose seed is near
  set clusters {}
  foreach pin [lsort -command {apply {{a b} {
      lassign [tap_location $a] ax ay
      lassign [tap_location $b] bx by
      expr {$ax == $bx ? $ay - $by : $ax - $bx}}}} $pins] {
    lassign [tap_location $pin] x y
    set gate [clock_gate [[$block findITerm $pin] getNet]]
    set joined 0
    for {set i 0} {$i < [llength $clusters]} {incr i} {
      lassign [lindex $clusters $i] seed_x seed_y members seed_gate
      if {$seed_gate eq $gate && abs($x - $seed_x) + abs($y - $seed_y) <= $tap_cluster} {
        lset clusters $i 2 [concat $members [list $pin]]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend clusters [list $x $y [list $pin] $gate]
    }
  }

  # Only trunk nets feed a tap: a leaf's arrival at its driver says little
  # about its far end.
  set drivers {}
  foreach driver [tree_drivers $clock] {
    if {![string match clknet_leaf_* [[lindex $driver 0] getName]]} {
      lappend drivers $driver
    }
  }

  # Every pass measures against the mean as the last one left it.
  set taps {}
  for {set pass 0} {$pass < $::env(PORT_CLOCK_PASSES)} {incr pass} {
    set mean [tap_mean $clock]
    set changed 0
    set index 0
    foreach cluster $clusters {
      lassign $cluster seed_x seed_y members gate
      set name porttap_${clock}_$index
      while {[$block findInst $name] ne "NULL" && ![dict exists $taps $name]} {
        append name _next
      }
      incr index
      lassign [tap_span $members $clock] early late
      set centre [expr {($early + $late) / 2}]
      if {abs($centre - $mean) <= $tap_tolerance / 2 || ($late - $mean <= $tap_tolerance && $mean - $early <= $tap_tolerance)} {
        continue
      }
      incr changed
      lassign [tap_centre $members] x y

      # a new tap: fed from the trunk when late, else from its own leaf
      if {![dict exists $taps $name]} {
        set source [[[$block findITerm [lindex $members 0]] getNet] getName]
        set trunk ""
        if {$centre > $mean} {
          set trunk [pick_source $drivers $x $y [expr {$mean - $tap_tolerance}] $tap_wire $gate]
          if {$trunk eq ""} {
            utl::warn FLW 1012 [format "%d late port registers behind %s have no earlier net behind the same gate, %+.1f ps" \
              [llength $members] $gate [expr {($centre - $mean) * 1e12}]]
            continue
          }
        }
        set tap [odb::dbInst_create $block [[ord::get_db] findMaster $::env(PORT_CLOCK_BUFFER)] $name]
        $tap setLocation $x $y
        $tap setPlacementStatus PLACED
        set tap_net [odb::dbNet_create $block ${name}_net]
        $tap_net setSigType CLOCK
        [$tap findITerm Y] connect $tap_net
        foreach pin $members {
          set iterm [$block findITerm $pin]
          $iterm disconnect
          $iterm connect $tap_net
        }
        if {$trunk ne ""} {
          lassign $trunk source estimate trunk_x trunk_y
          [$tap findITerm A] connect [feed_tap $name $source $trunk_x $trunk_y]
        } else {
          [$tap findITerm A] connect [$block findNet $source]
        }
        dict set taps $name [list $source 0]
        incr tapped
        estimate_parasitics -placement
        repair_clock_nets -max_wire_length $::env(CLOCK_MAX_WIRE_LENGTH)
        estimate_parasitics -placement
      } elseif {$centre > $mean + $tap_tolerance / 2} {
        # Buffers are only ever added: removing one from the database under the
        # resizer left a stale pin that stopped repair_design (ORD-2018).
        utl::warn FLW 1015 [format "%s is %+.1f ps from the mean with its delay buffers, and stays so" \
          $name [expr {($centre - $mean) * 1e12}]]
        continue
      }

      # early: delay buffers ahead of the tap until the midpoint reaches the mean
      lassign [dict get $taps $name] source steps
      while {$steps < 40} {
        lassign [tap_span $members $clock] early late
        if {$early + $late >= 2 * $mean - $tap_tolerance} {
          break
        }
        insert_buffer -buffer_cell $::env(PORT_CLOCK_DELAY_BUFFER) -load_pins [get_pins $name/A] \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name ${name}_delay_$steps -net_name ${name}_delay_${steps}_net
        estimate_parasitics -placement
        incr steps
        incr delays
      }
      dict set taps $name [list $source $steps]
      lassign [tap_span $members $clock] early late
      puts [format "Port clock: pass %d, %s, %d registers at (%.0f, %.0f) um fed from %s, %+.1f to %+.1f ps of the mean with %d delay buffers" \
        $pass $name [llength $members] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $source \
        [expr {($early - $mean) * 1e12}] [expr {($late - $mean) * 1e12}] $steps]
    }
    if {!$changed} {
      break
    }
  }

  set mean [tap_mean $clock]
  lassign [tap_span $pins $clock] early late
  puts [format "Port clock: %s after taps, port registers from %+.1f to %+.1f ps of the mean %.1f ps" \
    $clock [expr {($early - $mean) * 1e12}] [expr {($late - $mean) * 1e12}] [expr {$mean * 1e12}]]
}
puts "Port clock: $tapped taps and $delays delay buffers"
fix_clock_slew

# the spread at the fast corner, for the record
sta::set_cmd_scene [sta::find_scene fast]
set ::tap_corner fast
foreach clock $::env(PORT_CLOCKS) {
  set mean [tap_mean $clock]
  lassign [tap_span [port_registers $clock $::env(PORT_CLOCK_SKIP)] $clock] early late
  puts [format "Port clock: %s at the fast corner, port registers from %+.1f to %+.1f ps of the mean %.1f ps" \
    $clock [expr {($early - $mean) * 1e12}] [expr {($late - $mean) * 1e12}] [expr {$mean * 1e12}]]
}
sta::set_cmd_scene [sta::find_scene slow]
set ::tap_corner slow
