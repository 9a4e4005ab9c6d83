# Free the QP mapper guide's registers for legalization and repair

set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]
      && [[$inst getMaster] getType] eq "CORE"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "Released $released guide registers"

# scan chains 16 and 17
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
