# ECO 1 ON THE RELEASED TOP: CELLS, PLACEMENT, SCAN AND REPAIR
# Reads release 1.0's final top (copied to 6_0_start.odb of the variant) and writes 5_eco1_placed.odb with the new
# cells placed, connected, stitched and repaired, and the nets whose wires the route stage strips.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc

set ::eco_flow $::env(TOP_FLOW_DIR)
source [file join $::eco_flow eco_procs.tcl]
source [file join [file dirname [info script]] eco1_procs.tcl]
source $::env(ECO1_CELLS)
# The released final database has its clock buffers renamed already, and this renames none of them there.
source [file join $::eco_flow rename.tcl]
set db [ord::get_db]
set block [ord::get_db_block]
set eco_dir $::env(RESULTS_DIR)/eco
file mkdir $eco_dir

# RELEASED TIMING
eco_time $::env(ECO1_START_SPEF)
eco_slacks released
eco_electrical released
eco_snapshot
set released_insts [dict keys $::eco_before]
set released_nets {}
foreach net [$block getNets] {
  lappend released_nets [$net getName]
}

# TREES THAT THE NEW CELLS JOIN
set clock_tree [eco1_tree [[$block findBTerm core_clk] getNet]]
set reset_tree [eco1_tree [eco1_pin_net {u_reset.unit_rst_n$_DFF_P_} QN]]
set enable_tree [eco1_tree [[$block findBTerm scan_en] getNet]]

# FILLERS
# The fillers are kept by name and place, and only those that the new cells cover are left out after placement.
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers

# Global routing follows every change from here on, so that each new or changed net gets guides at the end. In
# the first trial it started only before the repair, and the 251 nets made before it had no guides and were left
# unrouted.
source [file join $::eco_flow fastroute.tcl]
global_route -start_incremental

# NEW CELLS
# Flops become scan flops of the same drive, as the flow's swap made them. Registers carry the names that the
# patched RTL's synthesis gives them (netlist_to_tcl.py).
proc eco1_net_name {name} {
  return eco1_[string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]
}

set fixed_nets [dict create tx_done_n [eco1_pin_net {u_merger.tx_eop$_SDFF_PP0_} QN] \
  command_valid_n [eco1_pin_net {u_crossing_core.command_valid$_SDFF_PN0_} QN] \
  read_error [eco1_pin_net {u_registers.reply_error$_DFF_P_} D]]
set reply_pins [dict create reply_error [[eco1_inst {u_registers.reply_error$_DFF_P_}] findITerm D]]
for {set bit 0} {$bit < 10} {incr bit} {
  dict set fixed_nets command_address_n\[$bit\] \
    [eco1_pin_net [format {u_crossing_core.command_address\[%d\]$_DFFE_PP_} $bit] QN]
}
for {set bit 0} {$bit < 32} {incr bit} {
  set flop [format {u_registers.reply_data\[%d\]$_DFF_P_} $bit]
  dict set fixed_nets read_data\[$bit\] [eco1_pin_net $flop D]
  dict set reply_pins reply_data\[$bit\] [[eco1_inst $flop] findITerm D]
}

# The reply register's inputs move to the ECO's gates: the old input now feeds the OR with the COMPLETED word.
set nets [dict create]
dict for {port pin} $reply_pins {
  set net [odb::dbNet_create $block [eco1_net_name $port]]
  $pin disconnect
  $pin connect $net
  dict set nets $port $net
}
dict for {port net} $fixed_nets {
  dict set nets $port $net
}

set new_cells {}
set flops {}
set late_pins {}
foreach cell $eco1_cells {
  lassign $cell name master pins
  set scan 0
  if {[regsub {^DFFHQNx} $master SDFHx master]} {
    set scan 1
  }
  set master_object [$db findMaster $master]
  if {$master_object eq "NULL"} {
    utl::error FLW 964 "ECO 1: master $master is not loaded."
  }
  set inst [odb::dbInst_create $block $master_object $name]
  lappend new_cells $inst
  if {$scan} {
    lappend flops $inst
  }
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$net_name in {core_clk unit_rst_n stage_rst_n}} {
      lappend late_pins [list $iterm $net_name]
      continue
    }
    if {![dict exists $nets $net_name]} {
      dict set nets $net_name [odb::dbNet_create $block [eco1_net_name $net_name]]
    }
    $iterm connect [dict get $nets $net_name]
  }
}
foreach assign $eco1_assigns {
  utl::error FLW 965 "ECO 1: the ECO logic has an assign ([join $assign { = }]), which this stage does not join."
}
puts "eco1: [llength $new_cells] new cells, [llength $flops] of them scan flops"

# PLACEMENT
# The stages are spread evenly along the pulse's way, from the tx_eop register up the east strip and along the
# north end to FIRED. The counter, its word and select are seeded beside FIRED, and every gate at the centre of the
# cells it connects, a few times over, so that legalization only has to find free sites near that point.
set fired_x 0
set fired_y 0
set fired_count 0
foreach inst $released_insts {
  if {[string match {u_registers.fired_q*} $inst]} {
    lassign [eco1_center [$block findInst $inst]] x y
    incr fired_x $x
    incr fired_y $y
    incr fired_count
  }
}
set fired_x [expr {$fired_x / $fired_count}]
set fired_y [expr {$fired_y / $fired_count}]
lassign [eco1_center [eco1_inst {u_merger.tx_eop$_SDFF_PP0_}]] eop_x eop_y
set climb [expr {$fired_y - $eop_y}]
set way [expr {$climb + $eop_x - $fired_x}]
set stages [llength [lsearch -all -glob [lmap inst $flops {$inst getName}] {u_completion.*}]]

# Release 1.0's first trial piled every register on FIRED's centre, and legalization packed them and their gates
# so tightly that the router left 82 markers there (shorts on M2). With the registers spread in name order, the
# increment's gates still met at the centre, and eight markers stayed there after 20 passes. The counter and its
# word now lie in two rows 2 um apart, bit by bit over 64 um of the north end, so that each bit's gates find room
# between its two registers. The select and read flags sit at the row ends.
set places [dict create]
set spread [ord::microns_to_dbu 64.0]
set row_step [ord::microns_to_dbu 2.0]
set flag 0
foreach inst $flops {
  set name [$inst getName]
  if {[regexp {^u_completion\.stage_q\\\[(\d+)\\\]} $name -> stage]} {
    set distance [expr {($stage + 1) * $way / ($stages + 1)}]
    if {$distance <= $climb} {
      dict set places $name [list $eop_x [expr {$eop_y + $distance}]]
    } else {
      dict set places $name [list [expr {$eop_x - ($distance - $climb)}] $fired_y]
    }
  } elseif {[regexp {^u_registers\.completed_(q|word_q)\\\[(\d+)\\\]} $name -> kind bit]} {
    set row [expr {$kind eq "q" ? 0 : 1}]
    dict set places $name [list [expr {$fired_x + $spread * ($bit - 15.5) / 32}] [expr {$fired_y - $row_step * $row}]]
  } else {
    dict set places $name [list [expr {$fired_x + $spread * (16.5 + $flag) / 32}] [expr {$fired_y - $row_step / 2}]]
    incr flag
  }
}

proc eco1_anchor_points {inst places} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      set other_name [$other_inst getName]
      if {$other_inst eq $inst} {
        continue
      }
      if {[dict exists $places $other_name]} {
        lappend points [dict get $places $other_name]
      } elseif {[$other_inst getPlacementStatus] in {PLACED LOCKED FIRM}} {
        lappend points [eco1_center $other_inst]
      }
    }
  }
  return $points
}

set gates {}
foreach inst $new_cells {
  if {$inst ni $flops} {
    lappend gates $inst
  }
}
foreach inst $gates {
  dict set places [$inst getName] [list $fired_x $fired_y]
}
for {set pass 0} {$pass < 6} {incr pass} {
  foreach inst $gates {
    set points [eco1_anchor_points $inst $places]
    if {[llength $points] == 0} {
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set places [$inst getName] [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}
foreach inst $new_cells {
  lassign [dict get $places [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
global_connect
eco1_legalize

# CLOCK, RESET AND SCAN ENABLE
# The stages take the reset through a port of their own (stage_rst_n), so that synthesis gives them no buffer
# shared with the counter. In the first trial that shared net pulled the stages' gates halfway across the lanes.
# Each pin joins the nearest net of its tree: a leaf of the free core_clk tree, at most three new flops a leaf,
# and a net of the reset tree or the scan-enable tree that has the right polarity, at most eight new pins a net.
set ::eco1_used [dict create]
foreach item $late_pins {
  lassign $item iterm port
  lassign [eco1_center [$iterm getInst]] x y
  if {$port eq "core_clk"} {
    $iterm connect [eco1_nearest $clock_tree 1 $x $y 3 1]
  } else {
    $iterm connect [eco1_nearest $reset_tree 0 $x $y 8]
  }
}
foreach inst $flops {
  lassign [eco1_center $inst] x y
  [$inst findITerm SE] connect [eco1_nearest $enable_tree 1 $x $y 8]
}
puts "eco1: new pins on [dict size $::eco1_used] released clock, reset and scan-enable nets"

# SCAN CHAINS
# Each new flop goes into the top core_clk chain of the released flop nearest to it, right after that flop (and
# after the new flops already put there). The flop that followed takes its scan input from the new flop's QN.
set chains [eco1_read_chains $::env(ECO1_START_CHAINS)]
set candidates {}
dict for {bit chain} $chains {
  lassign $chain clock members
  if {$clock ne "core_clk" || $bit < 32} {
    continue
  }
  foreach name [lrange $members 0 end-1] {
    lappend candidates [list $bit $name {*}[eco1_center [eco1_inst $name]]]
  }
}
set new_names [lmap inst $flops {$inst getName}]
set scan_buffers 0
foreach inst $flops {
  lassign [eco1_center $inst] x y
  set best {}
  set best_distance 0
  foreach candidate $candidates {
    lassign $candidate bit name cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  lassign $best bit anchor
  lassign [dict get $chains $bit] clock members
  set position [expr {[lsearch -exact $members $anchor] + 1}]
  while {[lindex $members $position] in $new_names} {
    incr position
  }
  set next [eco1_inst [lindex $members $position]]
  set scan_net [[$next findITerm SI] getNet]
  # The scan input takes its own buffer, so that the shift hop into the new flop has a new net that hold repair
  # may buffer. On the released net it could not: the first trial read -19.4 ps at FF on such a hop.
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] eco1_scan_buffer_$scan_buffers]
  lassign [eco1_center $inst] bx by
  $buffer setLocation $bx $by
  $buffer setPlacementStatus PLACED
  set buffered [odb::dbNet_create $block eco1_scan_in_$scan_buffers]
  [$buffer findITerm A] connect $scan_net
  [$buffer findITerm Y] connect $buffered
  [$inst findITerm SI] connect $buffered
  lappend new_cells $buffer
  incr scan_buffers
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect [[$inst findITerm QN] getNet]
  dict set chains $bit [list $clock [linsert $members $position [$inst getName]]]
  puts [format "eco1: %s joins chain %d after %s (%.1f um)" [$inst getName] $bit [lindex $members $position-1] \
    [eco1_um $best_distance]]
}
eco1_write_chains $::env(RESULTS_DIR)/scan_chains.txt $chains
global_connect
eco1_legalize

# REPAIR ON THE NEW NETS
# Every released net is dont_touch while slew, capacitance and hold are repaired, so that only new nets get buffers
# and only new cells change size. No released cell is resized or moved. Setup is not repaired here: repair_timing
# resizes released cells on any path it finds short, and the new paths are one short cycle each. Setup, and the
# released nets that took new pins, are judged again after the route, on the whole top.
set touched_names {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend touched_names [$net getName]
    }
  }
}
set touched_names [lsort -unique $touched_names]
puts "eco1: [llength $touched_names] nets touched"
foreach name $released_nets {
  [$block findNet $name] setDoNotTouch 1
}

# The new nets have no parasitics yet, so each gets the capacitance of its half perimeter as a load.
set wire_ff_per_um 0.2
foreach name $touched_names {
  set net [$block findNet $name]
  if {[$net isDoNotTouch]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [eco1_center [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set span [eco1_um [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
  set_load [expr {$span * $wire_ff_per_um}] [get_nets [string map {\\ \\\\} $name]]
}

repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -verbose
eco1_legalize
global_route -end_incremental

foreach name $released_nets {
  [$block findNet $name] setDoNotTouch 0
}

# NETS THAT THE ROUTE STAGE STRIPS
# Every net on a new or changed cell, and every net of a released cell within 2 um of one. New cells beside
# released ones can take the access points of the released pins, and the router then stops with DRT-1231 on a net
# it was not asked to route.
set margin [ord::microns_to_dbu 2.0]
set bin [ord::microns_to_dbu 10.0]
set bins [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
    for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
      dict lappend bins $bx,$by $inst
    }
  }
}
set strip [dict create]
set changed_cells {}
foreach inst [$block getInsts] {
  if {![eco_changed $inst]} {
    continue
  }
  lappend changed_cells $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set strip [$net getName] 1
    }
  }
  set box [$inst getBBox]
  set neighbours {}
  for {set bx [expr {([$box xMin] - $margin) / $bin}]} {$bx <= ([$box xMax] + $margin) / $bin} {incr bx} {
    for {set by [expr {([$box yMin] - $margin) / $bin}]} {$by <= ([$box yMax] + $margin) / $bin} {incr by} {
      if {[dict exists $bins $bx,$by]} {
        lappend neighbours {*}[dict get $bins $bx,$by]
      }
    }
  }
  foreach other [lsort -unique $neighbours] {
    if {[[$other getMaster] isBlock]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMax] < [$box xMin] - $margin || [$other_box xMin] > [$box xMax] + $margin
        || [$other_box yMax] < [$box yMin] - $margin || [$other_box yMin] > [$box yMax] + $margin} {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set strip [$net getName] 1
      }
    }
  }
}
set stream [open $eco_dir/strip_nets.txt w]
foreach name [dict keys $strip] {
  puts $stream $name
}
close $stream
puts "eco1: [llength $changed_cells] new or changed cells, [dict size $strip] nets to strip and route"
set stream [open $eco_dir/new_cells.txt w]
foreach inst $changed_cells {
  puts $stream [$inst getName]
}
close $stream

# Fillers the new cells leave free go back under their own names.
set kept_fillers 0
foreach filler $fillers {
  lassign $filler name master location orient
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  set box [$inst getBBox]
  set covered 0
  foreach cell $changed_cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMin] < [$box xMax] && [$cell_box xMax] > [$box xMin]
        && [$cell_box yMin] < [$box yMax] && [$cell_box yMax] > [$box yMin]} {
      set covered 1
      break
    }
  }
  if {$covered} {
    odb::dbInst_destroy $inst
  } else {
    incr kept_fillers
  }
}
puts "eco1: [expr {[llength $fillers] - $kept_fillers}] of [llength $fillers] fillers gave their sites to new cells"

orfs_write_db $::env(RESULTS_DIR)/5_eco1_placed.odb
