tpc_lane sign-off with the top's assertions armed by reset
==========================================================

Run 20 is the lane's first SIGNOFF PASS. The lane's layout is that of runs 18 and 19 (runs/tpc_lane_signoff_2.rst). Only the top's RTL changed, and the lane's bench and gatesim checks run the lane inside it.

Cause and fix
-------------

gatesim starts each run from random and from all-ones register values. In runs 18 and 19 it stopped at the first edge in the top's RTL::

    [1000] %Error: tpc_credit_counter.sv:33: Assertion failed in creeper_tpc_tb.dut.u_credit_counter.credit_limit
    [1000] %Error: tpc_inflight_queue.sv:152: Assertion failed in creeper_tpc_tb.dut.u_inflight_queue.head_settled

The top's assertions were disabled only by the pipelined resets (port_rst_n, unit_rst_n), and these are registers too. From all-ones they read as out of reset for two or three edges, while the credit counter held 127 and the queue's head history held any value. Each top unit with assertions now has a flag that is set at the first edge with its reset asserted, and the assertions are disabled until then. The flag feeds only assertions, so synthesis removes it. The top's netlist changed only in its internal wire numbers.

A gatesim-only run (``--only gatesim``) passed 24 of 24 items before the whole run. The top's bench, coverage and mutant checks were run again on the new RTL and pass, with the same three survivors as before (runs/function_checks.rst).

Result
------

==============  =========  =====================================================================
Check           Result     Figure
==============  =========  =====================================================================
slack           pass       setup +221.3 ps (func, SS), hold +4.6 ps (func and shift, FF)
clocks          pass       port skew 30.5 ps of 50 (SS), clock-pin slew 54.3 ps of 60 (TT)
power           pass       32.72 mW at 1 GHz on test=workload
ir              pass       0.359% on VDD, 0.355% on VSS, limit 1.0%
drc             pass       no rule beyond the stock ones
lvs             pass       metal and vias traced to the cells' pins (the kit has no LVS deck)
gatesim         pass       24 of 24 items, random and all-ones starts
mutants         pass
record          pass       every figure within 2% of runs/signoff.csv (run 19)
==============  =========  =====================================================================

::

    SIGNOFF PASS tpc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Still thin
----------

The two hold endpoints under 6 ps at FF are unchanged (4.6 ps on a chain link and 5.8 ps on scan_in[1]). Flat timing of the top with the eight routed lanes is the check that shows whether they hold there.
