# SCAN PORTS IN THE FLOW
# The flow times the func constraints without their case analysis, where the scan ports have no budget and their
# hold is left to the shift constraints. Sign-off checks that hold from the registers' mean clock arrival with no
# minimum delay, so the flow gives the scan ports the same minimum here and repairs them with every other input.
# Their maximum is 0, which leaves a whole core period for setup: the chains shift at a tenth of the core clock.
# make writes the flow constraints from the func constraints, less their case analysis and the four scan
# exceptions, followed by this file.
set scan_in_core {}
set scan_out_core {}
for {set chain 0} {$chain < 39} {incr chain} {
  lappend scan_in_core [get_ports "scan_in\[$chain\]"]
  lappend scan_out_core [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_edge -max 0 $scan_in_core
set_input_delay {*}$core_edge -min 0 $scan_in_core
set_output_delay {*}$core_edge -max 0 $scan_out_core
set_output_delay {*}$core_edge -min 0 $scan_out_core
set_input_delay {*}$apb_edge -max 0 [get_ports {scan_in[39]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[39]}]
set_output_delay {*}$apb_edge -max 0 [get_ports {scan_out[39]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[39]}]
