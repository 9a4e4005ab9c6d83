# Partitions in two rows, south row under the notch, north row mirrored

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin $::env(PART_MARGIN)

source $::env(TOP_FLOW_DIR)/partitions.tcl

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pme_part"} {
    lappend partitions [$inst getName]
  }
}
if {[llength $partitions] != 8} {
  utl::error FLW 940 "Expected 8 instances of pme_part, found [llength $partitions]"
}

set master [[$block findInst [lindex $partitions 0]] getMaster]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]

dict for {name place} [partition_places $width $height] {
  if {$name ni $partitions} {
    utl::error FLW 941 "Partition $name is not in the netlist"
  }
  lassign $place x y orientation
  # The places are on the M5 grid already, so the placer's own snapping is
  # skipped. It checks every M5 shape of a pin, and at 107.856 um the abstract
  # gives cfg_norm_const[0] a 168 nm stub off the track (MPL-0005).
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# Every partition keeps the margin to the outline, the notch's edges included.
# The notch is the north-east corner, a third of the width and half the height.
set die [$block getDieArea]
set keep [expr {round($margin * $dbu)}]
set notch_x [expr {[$die xMax] - [$die dx] / 3}]
set notch_y [expr {[$die yMax] - [$die dy] / 2}]
foreach name $partitions {
  set box [[$block findInst $name] getBBox]
  if {[$box xMin] < [$die xMin] + $keep || [$box yMin] < [$die yMin] + $keep
      || [$box xMax] > [$die xMax] - $keep || [$box yMax] > [$die yMax] - $keep
      || ([$box xMax] > $notch_x - $keep && [$box yMax] > $notch_y - $keep)} {
    utl::error FLW 942 "Partition $name breaks the $margin um margin of the outline"
  }
  puts "[format %-8s $name] at ([expr {double([$box xMin]) / $dbu}], [expr {double([$box yMin]) / $dbu}]) [[$block findInst $name] getOrient]"
}
