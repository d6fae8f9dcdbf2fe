# Extracts the parasitics of a routed top in a session of its own, because extract_parasitics drops the router's
# patches from the database that it reads. Used by eco.tcl.
read_db $::env(EXTRACT_DB)
source [file join [file dirname [info script]] rename.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
