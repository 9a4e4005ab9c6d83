# Clock gates split by placement ahead of the tree

# Synthesis gives one gate to each enable, so a single ICGx1 can drive over a
# thousand registers spread across the partition. The tree builder then hangs
# five buffer levels behind that gate, and the free-running registers get
# delay buffers to match it. Each gate with more than CLOCK_GATE_SPLIT
# registers is copied, the copies sharing its clock and enables, and its
# registers are shared among them by bisection of their placement.

set block [ord::get_db_block]
set split_limit $::env(CLOCK_GATE_SPLIT)

proc sink_x {iterm} { lindex [[$iterm getInst] getLocation] 0 }
proc sink_y {iterm} { lindex [[$iterm getInst] getLocation] 1 }

# halves along the wider side until each group is within the limit
proc bisect {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {sink_x $sink}]
  set ys [lmap sink $sinks {sink_y $sink}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? "sink_x" : "sink_y"}]
  set sorted [lsort -command [list apply {{axis a b} {expr {[$axis $a] - [$axis $b]}}} $axis] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [bisect [lrange $sorted $half end] $limit]]
}

proc group_centre {sinks} {
  set x 0
  set y 0
  foreach sink $sinks {
    incr x [sink_x $sink]
    incr y [sink_y $sink]
  }
  list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

# Synthesis maps every gate to the smallest ICG. A stronger one drives the
# gate's tree root with a sharper edge.
if {[info exists ::env(CLOCK_GATE_MASTER)] && $::env(CLOCK_GATE_MASTER) ne ""} {
  set stronger [[ord::get_db] findMaster $::env(CLOCK_GATE_MASTER)]
  if {$stronger eq "NULL"} {
    utl::error FLW 950 "No clock gate cell $::env(CLOCK_GATE_MASTER)"
  }
  foreach gate $gates {
    $gate swapMaster $stronger
  }
}

set copies 0
set split 0
foreach gate $gates {
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set groups [bisect $sinks $split_limit]
  if {[llength $groups] < 2} {
    continue
  }
  incr split

  # the gate itself keeps the first group and moves to its centre
  set core [$block getCoreArea]
  set master [$gate getMaster]
  lassign [group_centre [lindex $groups 0]] x y
  $gate setLocation [expr {min($x, [$core xMax] - [$master getWidth])}] [expr {min($y, [$core yMax] - [$master getHeight])}]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set name "[$gate getName]_split_$index"
    set copy [odb::dbInst_create $block $master $name]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set copy_net [odb::dbNet_create $block "${name}_gclk"]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach sink $group {
      $sink disconnect
      $sink connect $copy_net
    }
    lassign [group_centre $group] x y
    $copy setLocation [expr {min($x, [$core xMax] - [$master getWidth])}] [expr {min($y, [$core yMax] - [$master getHeight])}]
    $copy setPlacementStatus PLACED
    incr copies
  }
  puts [format "Clock gate: %s split in %d for %d registers" [$gate getName] [llength $groups] [llength $sinks]]
}
global_connect
puts "Clock gate: $split gates split, $copies copies added, at most $split_limit registers a gate"
