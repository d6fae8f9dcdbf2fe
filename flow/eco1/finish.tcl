# ECO 1: EXTRACTION, CHECK AND FILL
# Reads 5_eco1_routed.odb, times it on its own extraction against the released figures, and writes 6_1_fill.odb
# with the sites that are still free filled.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco1_routed.odb 6_0_start.sdc
set ::eco_flow $::env(TOP_FLOW_DIR)
source [file join $::eco_flow eco_procs.tcl]
set block [ord::get_db_block]
set eco_dir $::env(RESULTS_DIR)/eco

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# The database is written before the check's extraction, which drops the router's patches.
eco_extract $::env(RESULTS_DIR)/6_1_fill.odb $eco_dir/after.spef
eco_time $eco_dir/after.spef
eco_slacks after
eco_electrical after
if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
  report_check_types -max_slew -max_capacitance -violators
  utl::error FLW 968 "ECO 1: slew or capacitance over the limit on the routed ECO."
}
