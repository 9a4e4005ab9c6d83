# Final database, DEF, netlist and SPEF of the top

# The stock final report stops in deleteRoutingObstructions (ODB-1111) on the
# obstructions that the tool reserves for itself, so the outputs are written
# here and only the project's own routing obstructions are removed from the DEF.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source $::env(FLOW_SCRIPTS)/top_layer_rc.tcl
set_propagated_clock [all_clocks]
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_final.odb

set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  if {![$obstruction isSystemReserved]} {
    odb::dbObstruction_destroy $obstruction
  }
}
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
