source [file join [file dirname [info script]] clock.tcl]

# LANE CLOCK PINS
# The tree builder puts hardened blocks on a macro tree of their own and ignores set_clock_latency on their pins,
# so it can't place a lane's clock pin early by the lane's own insertion delay. The lanes leave core_clk while the
# top's tree is built, and lane_clock.tcl gives them a tree of their own afterwards.
set lanes [plan_lanes]
foreach lane $lanes {
  [$lane findITerm core_clk] disconnect
}

# REGIONS
# The top's registers sit in the west strip, the east strip and the north end, and nothing but M7 crosses a lane.
# A tree over the whole die runs its branches straight over the lanes, which global routing then takes around
# them: at global route the registers spread from 597 to 895 ps against 468 to 506 ps as placed. Each region gets
# a tree of its own, and buffered trunks join them to the clock pin along the west strip, the channel beside the
# pin and the north end, where routing can follow them.
set block [ord::get_db_block]
set lanes_east [[[lindex $lanes 0] getBBox] xMax]
set lanes_north [[[lindex $lanes end] getBBox] yMax]
set root_net [[$block findBTerm core_clk] getNet]
set sinks [dict create west {} east {} north {}]
foreach iterm [$root_net getITerms] {
  lassign [$iterm getAvgXY] found x y
  set region [expr {$y > $lanes_north ? "north" : ($x > $lanes_east ? "east" : "west")}]
  dict lappend sinks $region $iterm
}

# Puts buffers along a path of corner points in dbu, at most a spacing apart, and hangs the loads on the last one.
# Returns the input of the first.
proc clock_trunk {name corners loads} {
  set spacing [ord::microns_to_dbu 60.0]
  set points {}
  lassign $corners x0 y0
  foreach {x1 y1} [lrange $corners 2 end] {
    set steps [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / double($spacing))))}]
    for {set step 1} {$step <= $steps} {incr step} {
      lappend points [list [expr {$x0 + ($x1 - $x0) * $step / $steps}] [expr {$y0 + ($y1 - $y0) * $step / $steps}]]
    }
    set x0 $x1
    set y0 $y1
  }
  for {set index [expr {[llength $points] - 1}]} {$index >= 0} {incr index -1} {
    lassign [lindex $points $index] x y
    set loads [list [clock_buffer BUFx12f_ASAP7_75t_L ${name}_$index $x $y $loads]]
  }
  return [lindex $loads 0]
}

set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [$pin_box xMin]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set strip_x [expr {[[$block getCoreArea] xMin] + [ord::microns_to_dbu [expr {$::plan_strip / 2}]]}]
set east_x [expr {$lanes_east + [ord::microns_to_dbu [expr {$::plan_strip / 2}]]}]

# West strip: one tap beside the clock pin
[clock_trunk top_clk_west [list $pin_x $pin_y $strip_x $pin_y] [dict get $sinks west]] connect $root_net

# East strip: through the channel beside the pin, then along the strip to the middle of its registers
lassign [sink_centre [dict get $sinks east]] x east_y
[clock_trunk top_clk_east [list $pin_x $pin_y $strip_x $pin_y $east_x $pin_y $east_x $east_y] \
  [dict get $sinks east]] connect $root_net

# North end: up the west strip, then along the north end to the middle of its registers
lassign [sink_centre [dict get $sinks north]] north_x north_y
[clock_trunk top_clk_north [list $pin_x $pin_y $strip_x $pin_y $strip_x $north_y $north_x $north_y] \
  [dict get $sinks north]] connect $root_net
global_connect

# TREE NETS
# With -clk_nets the tree builder builds only the nets listed: each region's tap net, every clock gate's output
# and apb_clk. Clusters of at most 12 sinks within 20 um keep a leaf's own spread small in the narrow strips.
set nets [list [$block findNet apb_clk]]
foreach region {west east north} {
  set tap [lindex [dict get $sinks $region] 0]
  lappend nets [$tap getNet]
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend nets [[$inst findITerm GCLK] getNet]
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 20 \
  -repair_clock_nets -clk_nets [join [lmap net $nets {$net getName}]]]
utl::info FLW 981 "Took [llength $lanes] lanes off core_clk and built trunks to [llength [dict keys $sinks]] regions,\
  [llength $nets] nets for the tree builder."
