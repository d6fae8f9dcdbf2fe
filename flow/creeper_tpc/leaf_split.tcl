source [file join [file dirname [info script]] clock.tcl]

# LEAF SPLIT
# In the 12 um strips the tree builder clusters up to 12 registers along the strip, some over 150 um of it, and its
# leaf nets then reach 100 ps of slew at the slow corner with the far registers late. Each long leaf keeps the
# registers nearest its buffer, and the buffer moves among them. The rest go in groups to copies of the buffer,
# placed among them and fed from the buffer's own input net, so the tree keeps its depth. The branch balance that
# follows evens out the copies.
set ::leaf_span [ord::microns_to_dbu 24.0]   ;# sinks' half perimeter a leaf may reach
set ::leaf_splits 0

# Half perimeter of a group of iterms
proc leaf_span {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - \
    [tcl::mathfunc::min {*}$ys]}]
}

# Groups of sinks in the order of their height, each within the span
proc leaf_groups {sinks} {
  set ordered [lsort -integer -index 1 [lmap iterm $sinks {list $iterm [lindex [$iterm getAvgXY] 2]}]]
  set groups {}
  set group {}
  foreach entry $ordered {
    set iterm [lindex $entry 0]
    if {[llength $group] && [leaf_span [concat $group [list $iterm]]] > $::leaf_span} {
      lappend groups $group
      set group {}
    }
    lappend group $iterm
  }
  lappend groups $group
  return $groups
}

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  set net [$output getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $output} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] < 2 || [leaf_span $sinks] <= $::leaf_span} {
    continue
  }

  # The buffer keeps the group nearest it
  lassign [$output getAvgXY] found buffer_x buffer_y
  set groups [leaf_groups $sinks]
  set nearest 0
  set best Inf
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [sink_centre [lindex $groups $index]] x y
    set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $index
    }
  }
  set input_net [[$inst findITerm A] getNet]
  set master [[$inst getMaster] getName]
  for {set index 0} {$index < [llength $groups]} {incr index} {
    if {$index == $nearest} {
      lassign [sink_centre [lindex $groups $index]] x y
      $inst setLocation $x $y
      continue
    }
    lassign [sink_centre [lindex $groups $index]] x y
    set copy [clock_buffer $master [$inst getName]_split_$index $x $y [lindex $groups $index]]
    $copy connect $input_net
    incr ::leaf_splits
  }
}
global_connect
estimate_parasitics -placement
utl::info FLW 989 "Split long clock leaves with $::leaf_splits more leaf buffers."
