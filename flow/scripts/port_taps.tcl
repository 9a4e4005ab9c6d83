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
# a tap buffer's own delay, at the slow corner with some fifteen registers
set tap_delay [expr {$::env(PORT_CLOCK_TAP_DELAY) * 1e-12}]

# Arrivals are read from the paths, so the search is brought up to date first.
set ::tap_corner slow
proc tap_arrival {pin clock} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
  return [dict get $times $clock $::tap_corner]
}

proc tap_mean {clock {exclude {}}} {
  set values {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    if {[dict size $exclude] && [dict exists $exclude [string map {\\ {}} [get_full_name $pin]]]} {
      continue
    }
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
  # Registers of the units in PORT_CLOCK_UNITS join them, so that a port
  # unit is clocked as one group. With the port registers alone on taps, the
  # pixel ports' skid registers stood 60 to 140 ps after them at FF, and hold
  # repair filled the port-to-skid paths (top12, 655 cells).
  if {[info exists ::env(PORT_CLOCK_UNITS)] && [llength $::env(PORT_CLOCK_UNITS)]} {
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      if {![llength [lmap pattern $::env(PORT_CLOCK_UNITS) {if {[string match $pattern $name]} {set pattern} else continue}]]} {
        continue
      }
      set clock_pin [$inst findITerm CLK]
      if {![[$inst getMaster] isSequential] || $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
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

# the trunk net that would bring a cluster in earliest
proc earliest_source {drivers x y wire gate} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  foreach driver $drivers {
    lassign $driver net time driver_x driver_y driver_gate
    if {$driver_gate ne $gate} {
      continue
    }
    set distance [expr {double(abs($driver_x - $x) + abs($driver_y - $y)) / $dbu}]
    set estimate [expr {$time + $distance * $wire}]
    if {$best eq "" || $estimate < [lindex $best 1]} {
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

source $::env(FLOW_SCRIPTS)/clock_slew.tcl
fix_clock_slew 3 1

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

  # Every pass measures against the mean as the last one left it. New taps
  # are made first and the long wires repaired once for them all: the repair
  # buffers a fanout net over the length limit once more at each call, and a
  # call for every tap had stacked 14 buffers in one trunk of the top.
  set taps {}
  # With whole units on taps, the taps move enough registers to move the
  # mean itself, and they came out 15 to 26 ps after it (top_u12b). They aim
  # at the mean of the other registers, which is where the mean ends once
  # they reach it.
  set held {}
  if {[info exists ::env(PORT_CLOCK_UNITS)] && [llength $::env(PORT_CLOCK_UNITS)]} {
    foreach pin $pins {
      dict set held [string map {\\ {}} $pin] 1
    }
    puts [format "Port clock: %s, taps aim at %.1f ps, the mean without the port registers" $clock [expr {[tap_mean $clock $held] * 1e12}]]
  }
  for {set pass 0} {$pass < $::env(PORT_CLOCK_PASSES)} {incr pass} {
    set mean [tap_mean $clock $held]
    set changed 0
    set created 0
    set index 0
    set adjust {}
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

      # a new tap: fed from the trunk when the tap's own delay would make the
      # cluster late, else from its own leaf
      if {![dict exists $taps $name]} {
        set source [[[$block findITerm [lindex $members 0]] getNet] getName]
        set trunk ""
        set master [[ord::get_db] findMaster $::env(PORT_CLOCK_BUFFER)]
        set copy NULL
        if {$centre + $tap_delay > $mean + $tap_tolerance / 2} {
          set trunk [pick_source $drivers $x $y [expr {$mean - $tap_delay}] $tap_wire $gate]
          # No earlier net behind the gate: a copy of the clock gate, with the
          # same enables, is fed from ahead of it and clocks the cluster.
          set original [$block findInst $gate]
          if {$trunk eq "" && $original ne "NULL" && [$original findITerm GCLK] ne "NULL"} {
            set upstream [clock_gate [[$original findITerm CLK] getNet]]
            set trunk [pick_source $drivers $x $y [expr {$mean - 2 * $tap_delay}] $tap_wire $upstream]
            if {$trunk ne ""} {
              set copy $original
              set master [$original getMaster]
            }
          }
          # Failing that, the earliest net still brings a late cluster nearer
          # the mean. The skid registers of pipe 5 stood 200 ps late with no
          # net early enough (top_u12), and once the port registers beside
          # them were on taps their paths needed hold cells.
          if {$trunk eq ""} {
            set nearest [earliest_source $drivers $x $y $tap_wire $gate]
            if {$nearest ne "" && [lindex $nearest 1] + $tap_delay < $centre - $tap_tolerance} {
              set trunk $nearest
              utl::warn FLW 1016 [format "%d late port registers behind %s fed from the earliest net %s, %+.1f ps by its estimate" \
                [llength $members] $gate [lindex $nearest 0] [expr {([lindex $nearest 1] + $tap_delay - $mean) * 1e12}]]
            }
          }
          if {$trunk eq ""} {
            utl::warn FLW 1012 [format "%d late port registers behind %s have no earlier net behind the same gate, %+.1f ps" \
              [llength $members] $gate [expr {($centre - $mean) * 1e12}]]
            continue
          }
        }
        set tap [odb::dbInst_create $block $master $name]
        $tap setLocation $x $y
        $tap setPlacementStatus PLACED
        set tap_net [odb::dbNet_create $block ${name}_net]
        $tap_net setSigType CLOCK
        set input A
        set output Y
        if {$copy ne "NULL"} {
          set input CLK
          set output GCLK
          foreach iterm [$copy getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {$pin ni {CLK GCLK} && [$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
              [$tap findITerm $pin] connect [$iterm getNet]
            }
          }
          puts "Port clock: $name is a copy of the clock gate $gate"
        }
        [$tap findITerm $output] connect $tap_net
        foreach pin $members {
          set iterm [$block findITerm $pin]
          $iterm disconnect
          $iterm connect $tap_net
        }
        if {$trunk ne ""} {
          lassign $trunk source estimate trunk_x trunk_y
          [$tap findITerm $input] connect [feed_tap $name $source $trunk_x $trunk_y]
        } else {
          [$tap findITerm $input] connect [$block findNet $source]
        }
        dict set taps $name [list $source 0 $input]
        incr tapped
        incr created
      } elseif {$centre > $mean + $tap_tolerance / 2} {
        # A tap on its own leaf that came out late, its own delay being more
        # than the estimate, is fed once more from the trunk, early by the
        # delay that it was measured to have.
        # A tap fed from the trunk that came out late gets one new feed in the
        # same way (porttap_clk_11 of top_u12d stood 40 ps late with its pipe's
        # port registers), and its old feed is left without a load.
        lassign [dict get $taps $name] source steps input refed
        set leaf [string match clknet_leaf_* $source]
        set start [expr {$leaf ? "$name/A" : "${name}_feed/A"}]
        if {$steps == 0 && $input eq "A" && $refed eq "" && ($leaf || [$block findInst ${name}_feed] ne "NULL")} {
          set own [expr {$centre - [tap_arrival $start $clock]}]
          set trunk [pick_source $drivers $x $y [expr {$mean - $own}] $tap_wire $gate]
          if {$trunk ne ""} {
            lassign $trunk source estimate trunk_x trunk_y
            set tap [$block findInst $name]
            [$tap findITerm A] disconnect
            [$tap findITerm A] connect [feed_tap [expr {$leaf ? $name : "${name}_again"}] $source $trunk_x $trunk_y]
            dict set taps $name [list $source 0 A refed]
            puts [format "Port clock: %s was %+.1f ps late with %.1f ps of its own, now fed from %s" \
              $name [expr {($centre - $mean) * 1e12}] [expr {$own * 1e12}] $source]
            incr created
            lappend adjust [list $name $members $x $y $centre]
            continue
          }
        }
        # Buffers are only ever added: removing one from the database under the
        # resizer left a stale pin that stopped repair_design (ORD-2018).
        utl::warn FLW 1015 [format "%s is %+.1f ps from the mean with its delay buffers, and stays so" \
          $name [expr {($centre - $mean) * 1e12}]]
        continue
      }
      lappend adjust [list $name $members $x $y $centre]
    }
    if {$created} {
      estimate_parasitics -placement
      repair_clock_nets -max_wire_length $::env(CLOCK_MAX_WIRE_LENGTH)
      estimate_parasitics -placement
    }

    # early: delay buffers ahead of the tap until the midpoint reaches the mean
    foreach item $adjust {
      lassign $item name members x y before
      lassign [dict get $taps $name] source steps input refed
      lassign [tap_span $members $clock] early late
      if {$steps == 0 && [string match clknet_leaf_* $source]} {
        puts [format "Port clock: %s on its own leaf adds %.1f ps" $name [expr {(($early + $late) / 2 - $before) * 1e12}]]
      }
      while {$steps < 40} {
        lassign [tap_span $members $clock] early late
        if {$early + $late >= 2 * $mean - $tap_tolerance} {
          break
        }
        insert_buffer -buffer_cell $::env(PORT_CLOCK_DELAY_BUFFER) -load_pins [get_pins $name/$input] \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name ${name}_delay_$steps -net_name ${name}_delay_${steps}_net
        estimate_parasitics -placement
        incr steps
        incr delays
      }
      dict set taps $name [list $source $steps $input $refed]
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
fix_clock_slew 3 1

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
