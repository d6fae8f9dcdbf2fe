# Procedures of ECO 1 (eco.tcl). Hook scripts are sourced inside a procedure, so shared state is global.

proc eco1_um {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc eco1_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 960 "ECO 1: instance $name is not in the released top."
  }
  return $inst
}

proc eco1_pin_net {inst_name pin} {
  set net [[[eco1_inst $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 961 "ECO 1: $inst_name/$pin has no net."
  }
  return $net
}

proc eco1_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Every net of a buffer and inverter tree from ROOT, with its polarity against the root (1: same) and the centre of
# its sink pins. Clock gates end the walk, so a clock tree gives only the free branches of its clock.
proc eco1_tree {root} {
  set found {}
  set queue [list [list $root 1]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net polarity
    set sinks 0
    set x 0
    set y 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      lassign [eco1_center $inst] cx cy
      incr sinks
      incr x $cx
      incr y $cy
      if {[regexp {^(BUF|HB|CKINV|INV)} $master]} {
        set out [$inst findITerm Y]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          set flip [expr {[string match *INV* $master] ? 1 - $polarity : $polarity}]
          lappend queue [list [$out getNet] $flip]
        }
      }
    }
    if {$sinks > 0} {
      lappend found [list $net $polarity [expr {$x / $sinks}] [expr {$y / $sinks}] $sinks]
    }
  }
  return $found
}

# The net of TREE with POLARITY whose sinks lie nearest to the point and that has taken fewer than CAP new pins
# so far (LEAVES 1: only nets whose every sink is a flop, which keeps the lanes' clock branches and the clock gates
# out). The caps spread the new loads, so that no released net's slew moves much.
proc eco1_nearest {tree polarity x y cap {leaves 0}} {
  set best NULL
  set best_distance 0
  foreach item $tree {
    lassign $item net net_polarity cx cy sinks
    if {$net_polarity != $polarity} {
      continue
    }
    if {[dict exists $::eco1_used [$net getName]] && [dict get $::eco1_used [$net getName]] >= $cap} {
      continue
    }
    if {$leaves} {
      set leaf 1
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && ![regexp {^(SDFH|DFFH)} [[[$iterm getInst] getMaster] getName]]} {
          set leaf 0
        }
      }
      if {!$leaf} {
        continue
      }
    }
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 962 "ECO 1: no net of polarity $polarity in the tree with room for a new pin."
  }
  dict incr ::eco1_used [$best getName]
  return $best
}

# READ THE RELEASED CHAIN FILE
# Returns a dict from chain number to {clock flops}.
proc eco1_read_chains {path} {
  set chains [dict create]
  set stream [open $path]
  while {[gets $stream line] >= 0} {
    set fields [regexp -inline -all {\S+} $line]
    if {[lindex $fields 0] eq "chain"} {
      dict set chains [lindex $fields 1] [list [lindex $fields 2] {}]
    } elseif {[lindex $fields 0] eq "flop"} {
      set bit [lindex $fields 1]
      lassign [dict get $chains $bit] clock flops
      lappend flops [lindex $fields 3]
      dict set chains $bit [list $clock $flops]
    } elseif {[llength $fields] > 0} {
      utl::error FLW 963 "ECO 1: cannot read '$line' in $path."
    }
  }
  close $stream
  return $chains
}

proc eco1_write_chains {path chains} {
  set stream [open $path w]
  foreach bit [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $bit] clock flops
    set length [llength $flops]
    puts $stream "chain $bit $clock $length [expr {$length % 2}]"
    set position 0
    foreach name $flops {
      puts $stream "flop $bit $position $name"
      incr position
    }
  }
  close $stream
}

# LEGALIZE WITH ROOM FOR THE ROUTER
# Every new or changed cell keeps two free sites on either side, which eases the router's access to the pins of the
# released cells beside it.
proc eco1_legalize {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[eco_changed $inst]} {
      dpl::set_padding_inst $inst 2 2
    }
  }
  eco_legalize
}
