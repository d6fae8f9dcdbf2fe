source [file join [file dirname [info script]] rename.tcl]

# SETUP SWAP
# The last setup misses of the routed top are mended by swapping cells on their paths to SLVT of the same size,
# which changes no route. Run t10's ECO left u_inflight_queue.head_tag at -1.0 ps at the slow corner, behind a
# read index that fans out to all eighteen entries. The search runs on the ECO's own extraction in a session of
# its own (setup_swap.tcl), and the swaps are made here, ahead of the final database, netlist and SPEF.
set ::eco_flow [file dirname [info script]]
source [file join $::eco_flow eco_procs.tcl]
set swap_dir $::env(RESULTS_DIR)/eco
file mkdir $swap_dir
eco_extract $swap_dir/6_1_swap.odb $swap_dir/swap.spef

set ::env(SWAP_DB) $swap_dir/6_1_swap.odb
set ::env(SWAP_SPEF) $swap_dir/swap.spef
set ::env(SWAP_LIST) $swap_dir/setup_swaps.txt
file delete $::env(SWAP_LIST)
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
  [file join $::eco_flow setup_swap.tcl] >@ stdout 2>@ stderr

set block [ord::get_db_block]
set stream [open $::env(SWAP_LIST)]
set swapped 0
foreach line [split [string trim [read $stream]] \n] {
  if {$line eq ""} {
    continue
  }
  lassign $line name master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "setup swap: no instance $name"
  }
  $inst swapMaster [[ord::get_db] findMaster $master]
  incr swapped
}
close $stream
puts "setup swap: $swapped cells swapped"
