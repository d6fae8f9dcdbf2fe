source [file join [file dirname [info script]] plan.tcl]

# Rise arrival of a propagated clock at a pin in one corner, midway between early and late, in ps
proc clock_arrival {pin corner} {
  sta::worst_slack_cmd max
  set times {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> path_corner] && $path_corner eq $corner} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    utl::error FLW 982 "No propagated clock reaches [get_full_name $pin] at $corner."
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 * 1e12}]
}

# The lane's insertion delay in one corner, midway between its Liberty min and max clock tree paths, in ps
proc lane_insertion {corner} {
  set liberty [file join $::env(LANE_VIEWS) tpc_lane_$corner.lib]
  set stream [open $liberty]
  set text [read $stream]
  close $stream
  set times {}
  foreach side {min max} {
    set pattern [format {%s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.e]+)"\)} $side]
    if {![regexp $pattern $text -> time]} {
      utl::error FLW 983 "$liberty has no ${side}_clock_tree_path on core_clk."
    }
    lappend times $time
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
}

# Clock pins of the top's own registers on one clock. The timer counts clock gates and the lanes among the
# registers, so both are left out.
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match ICG* $cell] && $cell ne "tpc_lane"} {
      lappend pins $pin
    }
  }
  return $pins
}

proc lane_clock_pins {} {
  set pins {}
  foreach lane [plan_lanes] {
    lappend pins [get_pins [$lane getName]/core_clk]
  }
  return $pins
}

proc low_mean_high {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# Centre in dbu, the mean of the sinks
proc sink_centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# Creates a clock buffer at a location in dbu and moves the loads to a new net behind it
proc clock_buffer {master name x y loads} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  return [$buffer findITerm A]
}

# Clock-tree inputs (a buffer's A, a clock gate's CLK) that a net drives
proc clock_branches {net} {
  set branches {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set output [$inst getFirstOutput]
    if {![$iterm isOutputSignal] && [regexp {^(BUF|ICG)} [[$inst getMaster] getName]] && $output ne "NULL" && \
      [$output getNet] ne "NULL"} {
      lappend branches $iterm
    }
  }
  return $branches
}

# Insertion delay and skew of each group of clock sinks at each corner. A lane counts with its own insertion
# delay added to the arrival at its pin, so its row compares the lane's registers with the top's.
proc clock_report {file} {
  set stream [open $file w]
  puts $stream [format "%-6s %-22s %5s %8s %8s %8s %8s %10s" corner group sinks min_ps mean_ps max_ps skew_ps \
    offset_ps]
  foreach corner $::env(CORNERS) {
    set core_times [lmap pin [register_clock_pins core_clk] {clock_arrival $pin $corner}]
    lassign [low_mean_high $core_times] low core_mean high
    set rows [list [list "core_clk registers" $core_times]]
    set insertion [lane_insertion $corner]
    lappend rows [list "lane pins" [lmap pin [lane_clock_pins] {clock_arrival $pin $corner}]]
    lappend rows [list "lane registers" [lmap pin [lane_clock_pins] {expr {[clock_arrival $pin $corner] + $insertion}}]]
    lappend rows [list "apb_clk registers" [lmap pin [register_clock_pins apb_clk] {clock_arrival $pin $corner}]]
    foreach row $rows {
      lassign $row group times
      lassign [low_mean_high $times] low mean high
      puts $stream [format "%-6s %-22s %5d %8.1f %8.1f %8.1f %8.1f %10s" $corner $group [llength $times] $low $mean \
        $high [expr {$high - $low}] [expr {[string match lane* $group] ? [format %.1f [expr {$mean - $core_mean}]] : "-"}]]
    }
    puts $stream [format "%-6s lane insertion delay from the lane's view: %.1f ps" $corner $insertion]
  }
  close $stream
  utl::info FLW 984 "Clock report in $file."
}
