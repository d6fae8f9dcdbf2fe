# Runs in a session of its own, started by final_pre.tcl on the ECO's database and its extraction, and writes the
# list of cells to swap. Each swap keeps the cell's size and pins, so the routes stay as they are.
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(SWAP_DB)

set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(SWAP_SPEF)
}
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(SWAP_SPEF)
}

# Path slacks come in seconds, the limits and worst_slack in the constraints' ps.
set target [expr {$::env(SETUP_SWAP_TARGET) * 1e-12}]
set hold_floor [expr {$::env(SETUP_SWAP_HOLD) * 1e-12}]
set db [ord::get_db]

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

proc endpoint_slack {pin} {
  set ends [find_timing_paths -path_delay max -corner slow -to $pin]
  return [[lindex $ends 0] slack]
}

proc output_pin {inst} {
  return [lindex [get_pins -of_objects $inst -filter "direction == output"] 0]
}

proc hold_through {pin} {
  set worst 1.0
  foreach corner $::env(CORNERS) {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -through $pin] {
      set worst [expr {min($worst, [$path_end slack])}]
    }
  }
  return $worst
}

# The combinational cells of a path, from its endpoint back to the register that launches it, with the cells that
# drive a single load first, since a swap there moves no other path.
proc path_cells {path_end} {
  set single {}
  set shared {}
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set inst [$pin instance]
    if {$inst eq "NULL"} {
      break
    }
    set master [get_property $inst ref_name]
    if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $master] || ![regexp {_ASAP7_75t_[RL]$} $master]} {
      break
    }
    if {[llength [get_pins -of_objects [get_nets -of_objects $pin]]] == 2} {
      lappend single $inst
    } else {
      lappend shared $inst
    }
  }
  return [concat $single $shared]
}

set setup_before [worst_slack -max -corner slow]
set hold_before [worst_slack -min -corner fast]

# SWAP TO SLVT
# Every endpoint under the target at the slow corner, worst first. A swap stands only if the worst hold path
# through the cell stays above the floor at both corners, or no worse than before.
set swaps {}
set refused {}
set short {}
set endpoints {}
foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max $::env(SETUP_SWAP_TARGET) \
    -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
  lappend endpoints [$path_end pin]
}

# A swap makes the paths found before it stale, so each endpoint's worst path is found again.
foreach endpoint $endpoints {
  set path_end [lindex [find_timing_paths -path_delay max -corner slow -to $endpoint] 0]
  foreach inst [path_cells $path_end] {
    set name [[sta::sta_to_db_inst $inst] getName]
    if {[endpoint_slack $endpoint] >= $target} {
      break
    }
    if {[dict exists $swaps $name] || $name in $refused} {
      continue
    }
    set master [get_property $inst ref_name]
    regsub {_ASAP7_75t_[RL]$} $master _ASAP7_75t_SL faster
    if {[$db findMaster $faster] eq "NULL"} {
      continue
    }
    set hold_old [hold_through [output_pin $inst]]
    replace_cell $inst $faster
    set hold_new [hold_through [output_pin $inst]]
    if {$hold_new < $hold_floor && $hold_new < $hold_old} {
      replace_cell $inst $master
      lappend refused $name
    } else {
      dict set swaps $name [list $master $faster]
    }
  }
  set slack [endpoint_slack $endpoint]
  if {$slack < $target} {
    lappend short "[get_full_name $endpoint] [ps $slack]"
  }
}

# RESULT
set stream [open $::env(SWAP_LIST) w]
dict for {name masters} $swaps {
  puts $stream "$name [lindex $masters 1]"
}
close $stream
puts "setup swap: [dict size $swaps] cells to SLVT, [llength $refused] refused for hold"
puts [format "setup swap: slow setup %.1f -> %.1f ps, fast hold %.1f -> %.1f ps" $setup_before \
  [worst_slack -max -corner slow] $hold_before [worst_slack -min -corner fast]]
foreach line $short {
  puts "setup swap: under the target: $line ps"
}
