# Hold cells in the database by master, for the stage's log

proc report_hold_cells {step} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      dict incr masters [[$inst getMaster] getName]
    }
  }
  set total [tcl::mathop::+ 0 {*}[dict values $masters]]
  puts "Hold cells after $step: $total ([join [lmap {master count} $masters {format "%d %s" $count $master}] {, }])"
}
