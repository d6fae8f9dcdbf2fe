source $::env(PLATFORM_DIR)/setRC.tcl

# Clock wires are estimated well below the platform's figures. With its 51 ohm/um and 0.14 fF/um, or M5's, the
# placed tree put the long trunks and the lane branch 90 ps later than the extracted top (run 12), and the tree
# was balanced against that. These figures were fitted to the extracted clock arrivals of that run, and put the
# mean arrival of the north end, the east strip and the west strip within 0, 10 and 24 ps of extraction.
set_wire_rc -clock -resistance 0.008 -capacitance 0.04
