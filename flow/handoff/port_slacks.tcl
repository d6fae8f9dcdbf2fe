foreach library $::env(SLACK_LIB_FILES) {
  read_liberty $library
}

# DESIGN
# The signed-off constraints are timed on the routed database as at sign-off. The numeric ones are timed in plain
# sta on the hand-off netlist and SPEF, which shows that they need nothing outside the hand-off set.
if {[info exists ::env(SLACK_DB)]} {
  read_db $::env(SLACK_DB)
} else {
  read_verilog $::env(SLACK_NETLIST)
  link_design $::env(SLACK_TOP)
}

set spef $::env(SLACK_SPEF)
set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
proc read_parasitics {spef divider} {
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
}

# CONSTRAINTS
# at_mean_arrival measures the routed tree, so the signed-off constraints are read after the SPEF, and the SPEF
# once more after them because of the port loads.
if {$::env(SLACK_CONSTRAINTS) eq "signed-off"} {
  read_parasitics $spef $divider
  set ::clock_tree_built 1
}
read_sdc $::env(SLACK_SDC)
read_parasitics $spef $divider
if {$::env(SLACK_CONSTRAINTS) eq "numeric"} {
  if {[info commands at_mean_arrival] ne "" || [info commands mean_clock_arrival] ne ""} {
    error "port_slacks: $::env(SLACK_SDC) loaded the sign-off procedures"
  }
}
set_operating_conditions -analysis_type on_chip_variation

# PORT SLACKS
# The worst setup and hold slack of every path that starts at an input or ends at an output, budgets and bounds alike.
sta::worst_slack_cmd max
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set out [open $::env(SLACK_OUT) w]
puts $out [join {port direction check paths slack_ps} \t]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction ni {input output} || $name in $clock_ports} continue
  foreach side {max min} check {setup hold} {
    set ends [sta::find_timing_paths [expr {$direction eq "input" ? "-from" : "-to"}] $port -path_delay $side \
      -group_path_count 1]
    set worst ""
    foreach end $ends {
      set slack [$end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    set figure [expr {$worst eq "" ? "-" : [format %.3f [sta::time_sta_ui $worst]]}]
    puts $out [join [list $name $direction $check [llength $ends] $figure] \t]
  }
}
close $out
