# Partition rows of the top floorplan, west to east

# The north row is mirrored about x (FS, MX in OpenDB), so that its pixel pins
# face the north margin and its energy, clock and configuration pins face the
# central channel, as the south row's do.
set ::partition_rows {
  {south R0 {u_part4 u_part0 u_part1 u_part2 u_part3}}
  {north MX {u_part5 u_part6 u_part7}}
}

# Lower-left corner and orientation of every partition, in um. The partitions'
# pins stand on the 48 nm grid of M5, so each partition starts on it too, and a
# channel is rounded down to that grid, never above PART_CHANNEL (12 um exactly
# for a partition width on that grid).
proc partition_places {width height} {
  set channel $::env(PART_CHANNEL)
  set margin $::env(PART_MARGIN)
  set grid 0.048
  set step [expr {floor(($width + $channel) / $grid + 1e-6) * $grid}]
  set places {}
  foreach row $::partition_rows {
    lassign $row side orientation names
    set y [expr {$side eq "south" ? $margin : $margin + $height + $channel}]
    set x $margin
    foreach name $names {
      dict set places $name [list [format %.3f $x] $y $orientation]
      set x [expr {$x + $step}]
    }
  }
  return $places
}
