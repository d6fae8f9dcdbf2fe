lassign $argv model_file timing_file sdc_file corner

# PORT GROUPS
set groups {
  west_data_in dma_rd_*
  core_reset core_rst_n
  request_out dma_req_*
  east_stream_out tx_*
  credit_return credit_return
  north {desc_* evt_*}
  apb apb_*
}

# TOLERANCE
# The model is written without derates, as the lane's views are, and the chip derates the model's delay arcs as
# sign-off derates cells, but not its setup and hold arcs. Here the model's clock-to-output is derated likewise, and
# an input's figures may lie apart by the derate of the block's own part of the path (the data delay and the clock
# latency inside the block). A Liberty output has one clock-to-output per edge, that of its latest path, so at hold
# an output may also lie apart by the spread between its latest and earliest path at sign-off. Another 20 ps (2% of
# the core period) is allowed everywhere for the slews at the pins. The model's setup, hold and clock-to-output are
# taken at an ideal slew on the data and clock pins, and sign-off's at the slew of the driving cells, which on a
# long port net moves the first stage by up to about 20 ps.
set stream [open $sdc_file]
set sdc [read $stream]
close $stream
if {![regexp -line {^set_timing_derate -early ([0-9.]+)$} $sdc -> early] ||
    ![regexp -line {^set_timing_derate -late ([0-9.]+)$} $sdc -> late]} {
  puts "FAIL model check: no early and late derate in $sdc_file"
  exit 1
}
set derate [expr {max($late - 1.0, 1.0 - $early)}]
set allowance_ps 20.0

# MODEL ARCS
# {pin {capacitance C arcs {{timing_type related_pin} {table {index values}}}}}, from the write_timing_model layout.
set model {}
set stream [open $model_file]
while {[gets $stream line] >= 0} {
  if {[regexp {^    pin\("(.*)"\) \{$} $line -> pin]} {
    dict set model $pin arcs {}
  } elseif {[regexp {^      capacitance : ([-0-9.]+);$} $line -> capacitance]} {
    dict set model $pin capacitance $capacitance
  } elseif {[regexp {^\s+timing\(\) \{$} $line]} {
    set related ""
  } elseif {[regexp {related_pin : "(.*)";} $line -> related]} {
  } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^\s+(\w+)\(\w+\) \{$} $line -> table]} {
    set index {}
  } elseif {[regexp {index_1\("(.*)"\);} $line -> text]} {
    set index [split [string map {" " ""} $text] ,]
  } elseif {[regexp {values\("(.*)"\);} $line -> text]} {
    dict set model $pin arcs [list $type $related] $table [list $index [split [string map {" " ""} $text] ,]]
  }
}
close $stream
if {![dict size $model]} {
  puts "FAIL model check: no pin in $model_file"
  exit 1
}

# Table value at a load, linear between points and beyond the ends.
proc lookup {table load} {
  lassign $table index values
  if {[llength $index] < 2} {
    return [lindex $values 0]
  }
  set at 0
  while {$at < [llength $index] - 2 && $load > [lindex $index $at+1]} {
    incr at
  }
  lassign [lrange $index $at $at+1] x0 x1
  lassign [lrange $values $at $at+1] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc arc_value {model pin type related tables pick load} {
  set key [list $type $related]
  if {![dict exists $model $pin arcs $key]} {
    return ""
  }
  set values {}
  foreach table $tables {
    if {[dict exists $model $pin arcs $key $table]} {
      lappend values [lookup [dict get $model $pin arcs $key $table] $load]
    }
  }
  return [tcl::mathfunc::$pick {*}$values]
}

# COMPARISON
# A positive difference means that the model promises more than sign-off finds.
set stream [open $timing_file]
gets $stream
set rows [split [string trim [read $stream]] \n]
close $stream
if {![llength $rows]} {
  puts "FAIL model check: no port in $timing_file"
  exit 1
}

set latest {}
foreach row $rows {
  lassign [split $row \t] port direction side kind clock figure
  if {$direction eq "output" && $side eq "setup" && $kind eq "clocked"} {
    dict set latest $port $figure
  }
}

set failed 0
puts "model check at $corner: apart is sign-off's figure less the model's, positive where the model is optimistic"
puts [format "%-16s %-7s %-6s %5s %9s %9s  %-18s %10s  %-18s %s" group corner check arcs "apart ps" "limit ps" "nearest the limit" \
  "most ps" "most optimistic" status]
foreach {group patterns} $groups {
  foreach check {setup hold} {
    set members 0
    set count 0
    set missing {}
    set nearest ""
    set most ""
    foreach row $rows {
      lassign [split $row \t] port direction side kind clock figure inside load slack
      set member 0
      foreach pattern $patterns {
        if {[string match $pattern $port]} {
          set member 1
        }
      }
      if {!$member || $side ne $check} continue
      incr members
      if {$kind eq "bound"} continue

      # Arcs without a path
      if {$kind eq "none"} {
        set type [expr {$direction eq "input" ? "${check}_rising" : "rising_edge"}]
        foreach key [expr {[dict exists $model $port arcs] ? [dict keys [dict get $model $port arcs]] : {}}] {
          if {[lindex $key 0] eq $type} {
            lappend missing "$port has a $type arc to [lindex $key 1] and no path at sign-off"
          }
        }
        continue
      }

      # Model figure and limit
      if {$direction eq "input"} {
        set value [arc_value $model $port ${check}_rising $clock {rise_constraint fall_constraint} max 0]
        set apart [expr {$value eq "" ? "" : $figure - $value}]
        set limit [expr {$derate * $inside + $allowance_ps}]
      } else {
        set capacitance [expr {[dict exists $model $port capacitance] ? [dict get $model $port capacitance] : 0}]
        set pick [expr {$check eq "setup" ? "max" : "min"}]
        set value [arc_value $model $port rising_edge $clock {cell_rise cell_fall} $pick [expr {$load + $capacitance}]]
        if {$value eq ""} {
          set apart ""
        } elseif {$check eq "setup"} {
          set apart [expr {$figure - $late * $value}]
          set limit $allowance_ps
        } else {
          set apart [expr {$early * $value - $figure}]
          set spread [expr {[dict exists $latest $port] ? [dict get $latest $port] / $late - $figure / $early : 0.0}]
          set limit [expr {max(0.0, $spread) + $allowance_ps}]
        }
      }
      if {$apart eq ""} {
        lappend missing "$port has no $check arc to $clock in the model"
        continue
      }
      incr count
      if {$nearest eq "" || abs($apart) - $limit > [lindex $nearest 0]} {
        set nearest [list [expr {abs($apart) - $limit}] $apart $limit $port]
      }
      if {$most eq "" || $apart > [lindex $most 0]} {
        set most [list $apart $port]
      }
    }

    foreach message $missing {
      puts "  $message"
    }
    if {!$members} {
      puts [format "%-16s %-7s %-6s %5d  no port matches %s FAIL" $group $corner $check 0 $patterns]
      incr failed
      continue
    }
    set status ok
    if {[llength $missing] || !$count || [lindex $nearest 0] > 0} {
      set status FAIL
      incr failed
    }
    if {!$count} {
      puts [format "%-16s %-7s %-6s %5d  no clocked port %s" $group $corner $check 0 $status]
      continue
    }
    lassign $nearest over apart limit port
    puts [format "%-16s %-7s %-6s %5d %9.1f %9.1f  %-18s %10.1f  %-18s %s" $group $corner $check $count $apart $limit \
      $port {*}$most $status]
  }
}

if {$failed} {
  puts "FAIL model check at $corner: $failed group checks lie beyond their limit"
  exit 1
}
puts "PASS model check at $corner"
