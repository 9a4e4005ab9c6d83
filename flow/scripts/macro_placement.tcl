# SRAM placement along the data flow, pixel edge (south) to channel edge (north)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set die [$block getDieArea]
set centre_x [expr {double([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

# The macros' pins all lie on their west edge in R0. MY turns them east.
# Columns: west (pins east), east (pins west), centre (on the centre line, pins west
# toward band delay A). Rows: south and north are flush with the core edge, since
# the rows beside them would be too short for taps; "above ROLE" stacks on ROLE
# with a gap, because a wire from the upper macro's lowest pin broke M4 spacing
# against the lower macro's obstruction when the two abutted.
set arrangement {
  {even   fakeram_256x64  {even}     west   MY south}
  {coarse fakeram_256x64  {coarse}   west   MY {above even}}
  {band_a fakeram_256x128 {sram_a\.} west   MY north}
  {odd    fakeram_256x64  {odd}      east   R0 south}
  {band_b fakeram_256x128 {sram_b\.} east   R0 north}
  {band_c fakeram_256x128 {sram_c\.} centre R0 north}
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

foreach entry $arrangement {
  lassign $entry role master pattern column orientation row
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 920 "SRAM $role: [llength $found] instances of $master match '$pattern'"
  }
  set inst [lindex $found 0]
  set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]

  switch $column {
    west { set x $core_left }
    east { set x [expr {$core_right - $width}] }
    centre { set x [expr {$centre_x - $width / 2.0}] }
  }
  switch -glob $row {
    south { set y $core_bottom }
    north { set y [expr {$core_top - $height}] }
    above* { set y [expr {$top([lindex $row 1]) + $::env(MACRO_STACK_GAP)}] }
  }
  set top($role) [expr {$y + $height}]

  # place_macro puts the pins on the M4 tracks, which can lift a macro up to one
  # track past the core edge; it then goes one track down.
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  if {[[$inst getBBox] yMax] > [$core yMax]} {
    lassign [$inst getLocation] origin_x origin_y
    $inst setPlacementStatus PLACED
    $inst setLocation $origin_x [expr {$origin_y - round(0.048 * $dbu)}]
    $inst setPlacementStatus LOCKED
  }
  odb::dbStringProperty_create $inst pme_role $role
  odb::dbStringProperty_create $inst pme_orientation $orientation
  set bbox [$inst getBBox]
  puts [format "SRAM %-7s %-24s %-3s at (%.3f, %.3f) to (%.3f, %.3f)" $role [$inst getName] \
    [$inst getOrient] [expr {double([$bbox xMin]) / $dbu}] [expr {double([$bbox yMin]) / $dbu}] \
    [expr {double([$bbox xMax]) / $dbu}] [expr {double([$bbox yMax]) / $dbu}]]
  set macros [lsearch -all -inline -not -exact $macros $inst]
}

if {[llength $macros]} {
  utl::error FLW 921 "SRAMs without a place: [lmap inst $macros {$inst getName}]"
}
