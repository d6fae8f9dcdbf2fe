# ECO 1: DETAILED ROUTE OF THE STRIPPED NETS
# Reads 5_eco1_placed.odb, strips the wires of the nets that eco.tcl listed and of every net on a pin that an earlier
# attempt left without an access point (eco/access_pins.txt), routes them and writes 5_eco1_routed.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco1_placed.odb 6_0_start.sdc
set block [ord::get_db_block]
set eco_dir $::env(RESULTS_DIR)/eco

proc eco1_lines {path} {
  if {![file exists $path]} {
    return {}
  }
  set stream [open $path]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  return $lines
}

set names [eco1_lines $eco_dir/strip_nets.txt]
# DRT-1231 names a pin as INSTANCE/PIN, where the instance's own name may hold a slash.
set access_nets 0
foreach pin [eco1_lines $eco_dir/access_pins.txt] {
  set split [string last / $pin]
  set inst [$block findInst [string range $pin 0 $split-1]]
  if {$inst eq "NULL"} {
    utl::error FLW 966 "ECO 1: no instance for the pin $pin that the router named."
  }
  set net [[$inst findITerm [string range $pin $split+1 end]] getNet]
  lappend names [$net getName]
  incr access_nets
  # The router met the pin inside the cells around it, so their nets go too.
  set box [$inst getBBox]
  set margin [ord::microns_to_dbu 2.0]
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] < [$box xMin] - $margin || [$other_box xMin] > [$box xMax] + $margin
        || [$other_box yMax] < [$box yMin] - $margin || [$other_box yMin] > [$box yMax] + $margin
        || [[$other getMaster] isBlock]} {
      continue
    }
    foreach iterm [$other getITerms] {
      set other_net [$iterm getNet]
      if {$other_net ne "NULL" && [$other_net getSigType] in {SIGNAL CLOCK}} {
        lappend names [$other_net getName]
      }
    }
  }
}

set stripped 0
foreach name [lsort -unique $names] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 967 "ECO 1: net $name to strip is not in the database."
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr stripped
  }
}
puts "eco1 route: $stripped nets stripped ($access_nets pins without access point from earlier attempts)"

# The layers of the release's route (route.tcl of the top). The first trial still held 82 markers after the
# release's eight passes, falling by a third in the last, so the ECO's route runs up to 20.
set_routing_layers -signal M2-M7 -clock $::env(MIN_CLK_ROUTING_LAYER)-M7
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco1_drc.rpt -droute_end_iter 20 -verbose 1
orfs_write_db $::env(RESULTS_DIR)/5_eco1_routed.odb
