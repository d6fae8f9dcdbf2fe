lassign $argv sdc_file out_file

# WEST DATA REFERENCE 1 PS LATE
set stream [open $sdc_file]
set text [read $stream]
close $stream
set shifted 0
set lines {}
foreach line [split $text \n] {
  if {[regexp {^(set_input_delay -clock core_clk -max )([-0-9.]+)( \$west_data_in)$} $line -> head value tail]} {
    set line $head[format %.3f [expr {$value + 1.0}]]$tail
    incr shifted
  }
  lappend lines $line
}
if {$shifted != 1} {
  error "handoff_shifted_reference: $shifted west data budgets in $sdc_file, expected 1"
}
set out [open $out_file w]
puts -nonewline $out [join $lines \n]
close $out
puts "handoff_shifted_reference: west data reference moved 1 ps late in $out_file"
