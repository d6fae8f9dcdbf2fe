source [file join [file dirname [info script]] rename.tcl]

# EAST TREE LATER
# The east strip's port registers came out of the tree up to 56 ps ahead of the mean arrival at SS on t10, over the
# 50 ps that port skew allows. The branching buffers of the east register tree are swapped from LVT to RVT of the
# same size, which clocks the whole strip about 20 ps later at SS with no route changed. The per-leaf balance
# chains keep their cells: with them swapped as well, the strip moved 63 ps and hold at FF failed.
set block [ord::get_db_block]
set east_root [$block findInst clkbuf_0_top_clk_east_4_clock_regs]
if {$east_root eq "NULL"} {
  error "east tree: no clkbuf_0_top_clk_east_4_clock_regs"
}
set east_swapped 0
set pending [list $east_root]
while {[llength $pending] > 0} {
  set inst [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set buffer_loads {}
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match BUF* [[$load getMaster] getName]]} {
      lappend buffer_loads $load
    }
  }
  if {[llength $buffer_loads] >= 2 && [regsub {_ASAP7_75t_L$} [[$inst getMaster] getName] _ASAP7_75t_R slower]} {
    $inst swapMaster [[ord::get_db] findMaster $slower]
    incr east_swapped
  }
  lappend pending {*}$buffer_loads
}
puts "east tree: $east_swapped branching buffers to RVT"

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
