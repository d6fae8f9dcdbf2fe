source [file join [file dirname [info script]] clock.tcl]

# Latest register arrival below a net. Kept for every branch input on the way, and for the registers that hang
# on a net directly, which can be delayed together as a branch of their own.
proc subtree_latest {net} {
  set latest -Inf
  set direct {}
  foreach iterm [$net getITerms] {
    if {[dict exists $::register_arrivals $iterm]} {
      lappend direct $iterm
      set latest [expr {max($latest, [dict get $::register_arrivals $iterm])}]
    }
  }
  if {[llength $direct]} {
    dict set ::direct_registers $net [list $direct $latest]
  }
  foreach iterm [clock_branches $net] {
    set branch_latest [subtree_latest [[[$iterm getInst] getFirstOutput] getNet]]
    dict set ::branch_latest $iterm $branch_latest
    set latest [expr {max($latest, $branch_latest)}]
  }
  return $latest
}

# Number of delay buffers for part of what a branch lacks of the target
proc delay_count {branch_latest} {
  set missing [expr {$::target - $branch_latest}]
  if {$missing <= $::tolerance} {
    return 0
  }
  return [expr {int($::share * $missing / $::buffer_delay + $::rounding)}]
}

# Puts a chain of delay buffers between a net and some of its loads, at the first load
proc delay_chain {net loads count} {
  lassign [[lindex $loads 0] getAvgXY] found x y
  for {set index 0} {$index < $count} {incr index} {
    set input [clock_buffer $::delay_buffer clk_balance_$::balance_buffers $x $y $loads]
    $input connect $net
    set loads [list $input]
    incr ::balance_buffers
  }
}

# Delays the earliest branches below a net. A branch that gets buffers is measured again before any branch inside
# it is touched.
proc delay_subtree {net} {
  set branches [clock_branches $net]
  if {[dict exists $::direct_registers $net] && [llength $branches]} {
    lassign [dict get $::direct_registers $net] registers registers_latest
    delay_chain $net $registers [delay_count $registers_latest]
  }
  foreach iterm $branches {
    set branch_latest [dict get $::branch_latest $iterm]
    if {$branch_latest == -Inf} {
      continue
    }
    set count [delay_count $branch_latest]
    if {$count} {
      delay_chain $net [list $iterm] $count
    } else {
      delay_subtree [[[$iterm getInst] getFirstOutput] getNet]
    }
  }
}

# BRANCH BALANCE
# The tree builder leaves some branches up to 90 ps ahead of others, and every port register must see the clock
# close to the registers' mean. So every branch is brought up to the latest register as the tree builder left it,
# working down from the root, so that the delay goes in as high in the tree as it can. A BUFx4 takes 12 to 24 ps
# there, so each pass puts in only part of what a branch lacks and measures again, and the last passes round down to
# the nearest buffer. The target stays put, so that a branch that comes out a little late does not pull the
# others along.
set ::delay_buffer BUFx4_ASAP7_75t_L
set ::tolerance 6.0                ;# ps at the slow corner
set ::buffer_delay 16.0            ;# ps
set ::balance_buffers 0
set root_net [[[ord::get_db_block] findBTerm core_clk] getNet]
set pass 0
foreach {::share ::rounding} {0.6 0.0 0.6 0.0 0.6 0.0 0.6 0.0 0.6 0.0 1.0 0.0 1.0 0.0 1.0 0.0} {
  incr pass
  set ::register_arrivals [dict create]
  foreach pin [register_clock_pins core_clk] {
    dict set ::register_arrivals [sta::sta_to_db_pin $pin] [clock_arrival $pin slow]
  }
  lassign [low_mean_high [dict values $::register_arrivals]] low mean high
  utl::info FLW 987 [format "Pass %d: core_clk registers at %.1f to %.1f ps, %d balance buffers so far." $pass $low \
    $high $::balance_buffers]
  set ::branch_latest [dict create]
  set ::direct_registers [dict create]
  set latest [subtree_latest $root_net]
  if {$pass == 1} {
    set ::target $latest
  }
  delay_subtree $root_net
  estimate_parasitics -placement
}
utl::info FLW 988 "Added $::balance_buffers delay buffers to balance core_clk."
