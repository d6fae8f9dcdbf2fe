tpc_lane sign-off after the lane assertions were armed by reset
================================================================

Run 21 rebuilt the lane by ``make lane`` from an empty build folder, after the lane's RTL assertions were given the same reset flag as the top units' (``checks_on``, set at the first edge with core_rst_n low). The top's gate-level runs had failed in the lane's loop check from random and all-ones starts, before the first reset edge (top run t4).

The flag feeds only assertions, and the flops are the same 3,544 as in run 20. Synthesis still mapped the logic anew: 15,486 cells against 15,776. The old RTL, synthesised again on this machine with the same settings, gave 15,776 cells, so the change comes from the RTL and not from the machine. The layout that followed is a new one. The ``equiv`` check proved every register, output and macro input of the routed lane equal to the new synthesised netlist.

Result
------

``signoff run signoff/tpc_lane.toml`` (through ``make signoff-checks``):

==============  =========  =====================================================================
Check           Result     Figure
==============  =========  =====================================================================
slack           pass       setup +210.4 ps (func, SS), hold +10.4 ps (func and shift, FF)
clocks          fail       clock-pin slew 66.8 ps of 60 at TT on 10 of 3,544 pins; port skew 39.8 ps of 50 (SS)
power           pass       32.63 mW at 1 GHz on test=workload
ir              pass       0.463% on VDD, 0.414% on VSS, limit 1.0%
drc             pass       258 rules run, no rule beyond the stock ones
lvs             pass       no short, no open of 17,467 nets
equiv           pass       3,544 of 3,544 registers, 76 of 76 outputs, 300 of 300 macro inputs
gatesim         pass       24 of 24 items, random and all-ones starts
mutants         pass       30 of 30 caught, control 19 of 20
record          pass       every figure within 2% of runs/signoff.csv (run 19)
==============  =========  =====================================================================

::

    SIGNOFF FAIL tpc_lane (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The project's own rows: scan shift through 4 chains passes, SLVT share 12.2% with no removed master, utilization 66.1%, core_clk skew 75.8 ps over 3,544 registers at SS (insertion 207.5 to 283.2 ps) and 48.0 ps at FF.

Clock-pin slew
--------------

The ten pins over the limit are flops of data buffer entry 3, behind its clock gate. The leaf buffer clkbuf_4_2_0 of that gate's tree drives 13 flops, and its output slew is 22 ps at TT. Its routed net is 73.5 um long: 23.5 um on M2, 36.3 um on M3 and 13.7 um on M4 (``report_wire_length -detailed_route`` on 6_final.odb). The slew grows along the thin layers to 66.8 ps at the far flops. The global router is set to keep clock nets on M4 and above, but this leaf, and the one other leaf of the same gate that was read (clkbuf_4_6_0, 23.9 um, 18.6 um of it on M2 and M3), run mostly on M2 and M3. In run 20 the same tree stayed under the limit (54.3 ps), with the placement of the old netlist.

Not done: a leaf split in the lane as in the top (flow/creeper_tpc/leaf_split.tcl), a cap on the lane's leaf spread, or leaf nets held to M4 and above. Each changes the lane's views, so the top must be rebuilt after it. The miss stands in signoff/pending.
