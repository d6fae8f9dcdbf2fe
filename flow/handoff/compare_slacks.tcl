lassign $argv signed_file numeric_file label

# Both files write slacks to 0.001 ps, and every reference number is rounded to 0.001 ps.
set tolerance_ps 0.01

proc rows {file} {
  set stream [open $file]
  gets $stream
  set found {}
  foreach row [split [string trim [read $stream]] \n] {
    lassign [split $row \t] port direction check paths slack
    dict set found [list $port $check] [list $direction $paths $slack]
  }
  close $stream
  return $found
}

set signed [rows $signed_file]
set numeric [rows $numeric_file]
if {![dict size $signed]} {
  puts "FAIL port slacks at $label: no port in $signed_file"
  exit 1
}

# PORT GROUPS
# A group is a bus, or a single port, by its name without the bit index.
set groups {}
set problems {}
dict for {key value} $signed {
  lassign $key port check
  regsub {\[[0-9]+\]$} $port {} group
  dict lappend groups [list $group $check] $key
}
dict for {key value} $numeric {
  if {![dict exists $signed $key]} {
    lappend problems "[lindex $key 0] [lindex $key 1] is timed with the numeric constraints only"
  }
}

puts "port slacks at $label: signed-off and numeric constraints, worst slack of each group in ps"
puts [format "%-20s %-5s %5s %12s %12s %10s  %-22s %s" group check ports signed-off numeric "apart" "most apart" status]
set failed 0
foreach key [lsort [dict keys $groups]] {
  lassign $key group check
  set worst_signed ""
  set worst_numeric ""
  set apart 0.0
  set farthest "-"
  set status ok
  foreach member [dict get $groups $key] {
    lassign [dict get $signed $member] direction paths slack
    if {![dict exists $numeric $member]} {
      lappend problems "[lindex $member 0] $check is missing from the numeric timing"
      set status FAIL
      continue
    }
    lassign [dict get $numeric $member] other_direction other_paths other
    if {($slack eq "-") != ($other eq "-")} {
      lappend problems "[lindex $member 0] $check has slack $slack signed-off and $other numeric"
      set status FAIL
      continue
    }
    if {$slack eq "-"} continue
    if {$worst_signed eq "" || $slack < $worst_signed} {
      set worst_signed $slack
    }
    if {$worst_numeric eq "" || $other < $worst_numeric} {
      set worst_numeric $other
    }
    set difference [expr {abs($other - $slack)}]
    if {$difference >= $apart} {
      set apart $difference
      set farthest [lindex $member 0]
    }
    if {$difference > $tolerance_ps} {
      set status FAIL
    }
  }
  if {$status ne "ok"} {
    incr failed
  }
  if {$worst_signed eq ""} {
    set worst_signed -
    set worst_numeric -
  } else {
    set worst_signed [format %.3f $worst_signed]
    set worst_numeric [format %.3f $worst_numeric]
  }
  puts [format "%-20s %-5s %5d %12s %12s %10.3f  %-22s %s" $group $check [llength [dict get $groups $key]] \
    $worst_signed $worst_numeric $apart $farthest $status]
}

foreach problem $problems {
  puts "  $problem"
}
if {$failed || [llength $problems]} {
  puts "FAIL port slacks at $label: $failed groups lie more than $tolerance_ps ps apart or differ in their paths"
  exit 1
}
puts "PASS port slacks at $label: every port within $tolerance_ps ps"
