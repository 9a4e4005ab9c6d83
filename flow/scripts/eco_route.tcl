# Incremental routing for the ECO stage: nets that keep their wires are held as
# special wiring while the detailed router routes the rest

package require md5

# pins of a net, with each instance's master and place
proc net_connection {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getOrient] [$inst getLocation]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "port [$bterm getName]"
  }
  return [lsort $pins]
}

proc signal_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

proc net_connections {block} {
  set connections [dict create]
  foreach net [signal_nets $block] {
    dict set connections [$net getName] [net_connection $net]
  }
  return $connections
}

proc inst_place {inst} {
  return "[[$inst getMaster] getName] [$inst getOrient] [$inst getLocation]"
}

proc box_bounds {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc inst_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [inst_place $inst]
  }
  return $places
}

set ::eco_layers [dict create]
foreach layer [[[ord::get_db_block] getTech] getLayers] {
  dict set ::eco_layers [$layer getId] $layer
}

set ::eco_path_objects [list [odb::dbWirePathItr] [odb::dbWirePath] [odb::dbWirePathShape]]

# Shapes of a routed net as {layer x1 y1 x2 y2} and {via name x y}. The path
# iterator leaves out the router's min-area patches, which the wire holds as a
# rectangle (opcode 14) right after the layer and point that open a path of
# their own; they are read from the wire's data.
proc wire_shapes {wire} {
  set shapes {}
  lassign $::eco_path_objects iterator path path_shape
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [$path_shape cget -point]
        lappend shapes [list via $via [$point getX] [$point getY]]
      } else {
        lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }

  set count [$wire length]
  for {set index 0} {$index < $count} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) != 14} {
      continue
    }
    set ops {}
    foreach offset {-3 -2 -1} {
      lappend ops [expr {[$wire getOpcode [expr {$index + $offset}]] & 0x1f}]
    }
    if {$ops ne {0 4 5}} {
      error "ECO: patch on [[$wire getNet] getName] at wire index $index follows ops $ops, not a path start"
    }
    set layer [dict get $::eco_layers [$wire getData [expr {$index - 3}]]]
    set x [$wire getData [expr {$index - 2}]]
    set y [$wire getData [expr {$index - 1}]]
    set deltas [list [$wire getData $index]]
    foreach offset {1 2 3} {
      lappend deltas [$wire getData [expr {$index + $offset}]]
    }
    lassign $deltas dx1 dy1 dx2 dy2
    lappend shapes [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
  }
  return $shapes
}

proc shape_text {shape} {
  lassign $shape object a b c d
  if {$object eq "via"} {
    return "[$a getName] $b $c"
  }
  return "[$object getName] $a $b $c $d"
}

proc shapes_digest {shapes} {
  set texts {}
  foreach shape $shapes {
    lappend texts [shape_text $shape]
  }
  return [string range [md5::md5 -hex [join [lsort $texts] \n]] 0 11]
}

proc wire_digest {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  return [shapes_digest [wire_shapes $wire]]
}

# Nets, from {net shapes} pairs, with a wire or a via on the given layers over
# one of the boxes {x1 y1 x2 y2}. Boxes are bucketed on a 10 um grid.
proc nets_over_boxes {pairs boxes layer_names} {
  set step 10000
  set buckets [dict create]
  foreach bounds $boxes {
    lassign $bounds x1 y1 x2 y2
    for {set i [expr {$x1 / $step}]} {$i <= $x2 / $step} {incr i} {
      for {set j [expr {$y1 / $step}]} {$j <= $y2 / $step} {incr j} {
        dict lappend buckets "$i $j" $bounds
      }
    }
  }
  set found {}
  foreach pair $pairs {
    lassign $pair net shapes
    foreach shape $shapes {
      lassign $shape object a b c d
      if {$object eq "via"} {
        if {[[$a getBottomLayer] getName] ni $layer_names} {
          continue
        }
        lassign [list $b $c $b $c] x1 y1 x2 y2
      } else {
        if {[$object getName] ni $layer_names} {
          continue
        }
        lassign [list $a $b $c $d] x1 y1 x2 y2
      }
      set hit 0
      for {set i [expr {$x1 / $step}]} {$i <= $x2 / $step && !$hit} {incr i} {
        for {set j [expr {$y1 / $step}]} {$j <= $y2 / $step && !$hit} {incr j} {
          if {![dict exists $buckets "$i $j"]} {
            continue
          }
          foreach bounds [dict get $buckets "$i $j"] {
            lassign $bounds u1 v1 u2 v2
            if {$x1 < $u2 && $x2 > $u1 && $y1 < $v2 && $y2 > $v1} {
              set hit 1
              break
            }
          }
        }
      }
      if {$hit} {
        lappend found $net
        break
      }
    }
  }
  return $found
}

# Each held net gives its shapes to a special net of its own and leaves its
# pins for the length of the route, so that the router takes the shapes as
# fixed and has nothing of the net to route. Ports stay connected, since the
# router's reader stopped on a port without a net. The routed wires are kept
# aside and put back after. Made special themselves, with their pins, the
# router's write-back of access points stopped on a bad free in
# dbITerm::setAccessPoint, and with one special net for all the shapes the
# router's first pass was several times slower.
proc hold_nets {block pairs} {
  set held {}
  set count 0
  foreach pair $pairs {
    lassign $pair net shapes
    set holder [odb::dbNet_create $block eco_held_[incr count]]
    $holder setSpecial
    set swire [odb::dbSWire_create $holder ROUTED]
    foreach shape $shapes {
      lassign $shape object a b c d
      if {$object eq "via"} {
        odb::dbSBox_create $swire $a $b $c NONE
      } else {
        odb::dbSBox_create $swire $object $a $b $c $d NONE
      }
    }
    set wire [$net getWire]
    $wire detach
    $net clearGuides
    set iterms [$net getITerms]
    foreach iterm $iterms {
      $iterm disconnect
    }
    lappend held [list $net $wire $iterms $holder]
  }
  return $held
}

proc release_nets {held} {
  foreach entry $held {
    lassign $entry net wire iterms holder
    odb::dbNet_destroy $holder
    foreach iterm $iterms {
      $iterm connect $net
    }
    $wire attach $net
  }
}
