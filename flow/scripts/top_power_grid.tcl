# Top grid: VDD rails for the top's cells, an M8/M9 mesh of VDD, VDD_MSK and
# VSS, and via-stack columns down to the partitions' M6 supply pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# global connections
# The partitions' own VDD is the switched supply at the top.
add_global_connection -net VDD_MSK -inst_pattern {^u_part[0-7]$} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {^(?!u_part[0-7]$).*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_MSK

# mesh settings
source $::env(MESH_TCL)
set core [$block getCoreArea]
set origin [list [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}]]
if {abs([lindex $origin 0] - [lindex $mesh_origin 0]) > 1e-3 || abs([lindex $origin 1] - [lindex $mesh_origin 1]) > 1e-3} {
  utl::error FLW 970 "The mesh counts from $mesh_origin, but the core starts at $origin"
}

# top cells and mesh
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300 -nets {VDD VSS}
# pdngen drops the straps of a second stripe definition on a layer that already
# has one for other nets, so each mesh layer is one pattern that repeats its nets.
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
  -offset $m8_offset -nets $m8_nets -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch \
  -offset $::env(MESH_M9_OFFSET) -nets $::env(MESH_M9_NETS) -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# V5 to V7 arrays at the default pitch break the deck's cut spacing (V6 wants
# 45 nm between cuts), so every stack above M5 gets a 78 nm cut pitch. Under a
# 1.8 um M8 strap a full stack leaves an M6 pad 1.77 um tall, over the deck's
# 640 nm (M6.W.2), so a stack has at most eight rows: a 600 nm pad.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 8
# The default V8 array breaks the GDS check of the kit's M9 cuts.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# partition columns
# Each column of partition supply pins gets a VDD_MSK and a VSS strap on M7, side
# by side within the pin's width, so M7 between columns stays free for buses.
# The columns come from the partition's LEF and do not move under FS.
set master [[ord::get_db] findMaster pme_part]
set columns {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "POWER"} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        set column [list [$box xMin] [$box xMax]]
        if {$column ni $columns} {
          lappend columns $column
        }
      }
    }
  }
}
set columns [lsort -integer -index 0 $columns]
if {[llength $columns] < 2} {
  utl::error FLW 971 "pme_part has [llength $columns] supply column(s) on M6"
}
set column_pitch [expr {[lindex $columns 1 0] - [lindex $columns 0 0]}]
for {set i 2} {$i < [llength $columns]} {incr i} {
  if {[lindex $columns $i 0] - [lindex $columns [expr {$i - 1}] 0] != $column_pitch} {
    utl::error FLW 972 "pme_part supply columns are not evenly spaced: $columns"
  }
}
set strap_width 0.416
set strap_space 0.072
lassign [lindex $columns 0] column_left column_right
set column_width [expr {double($column_right - $column_left) / $dbu}]
if {2 * $strap_width + $strap_space > $column_width} {
  utl::error FLW 973 "Supply column of [format %.3f $column_width] um is too narrow for two M7 straps"
}
# pdngen places a stripe by the centre of its first strap.
set strap_offset [expr {double($column_left) / $dbu + ($column_width - $strap_width - $strap_space) / 2.0}]

define_pdn_grid -name partitions -voltage_domains CORE -macro -cells pme_part -halo {0 0 0 0}
add_pdn_stripe -grid partitions -layer M7 -width $strap_width -spacing $strap_space \
  -pitch [expr {double($column_pitch) / $dbu}] -offset $strap_offset -nets {VDD_MSK VSS}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid partitions -layers {M7 M8} -cut_pitch {0.078 0.078}
