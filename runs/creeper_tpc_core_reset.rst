creeper_tpc core reset mend: lane run 27 and top runs t10 to t12
================================================================

Two faults of release 1.0 sit at the core reset. A one-cycle reset that meets a burst of fires loses the transport's first credit after it, and core_rst_n was constrained as an asynchronous input, so its hold was never checked. Both are mended in the sources that make builds the top from, and t10 is the first layout of them. This record gives the cause, the bench evidence, the constraint change, the layout t10, and t12, which mends t10's port skew and passed sign-off's checks run one by one, outside a ``make signoff`` on a clean checkout.

Lost credit after a one-cycle reset
-----------------------------------

The credit counter (tpc_credit_counter) runs on the first stage of the reset pipeline, so that it counts credit_return from the first edge at which core_rst_n is high again. The descriptor table, scheduler, queues and registers run on the third stage, unit_rst_n. With core_rst_n low at edge k only, the counter is cleared at k+1 and adds the transport's first credit at k+2, while the units are cleared at k+3. In the cycle between k+2 and k+3 the scheduler still sees the old state (a descriptor armed and reached, ENABLE set, a free queue entry) and now a credit, so it fires. At k+3 the reset clears the put and its queue entry, and the credit is gone with it.

The mend (eco/core_reset/rtl.patch) adds unit_rst_n to the scheduler's resources, so no put fires while the units' reset stage is low. The other units that leave reset early were read for the same fault: the request register, the dispatcher's ready, the merger's stream registers and the ready outputs all wait for live, which rises at the edge at which the units are cleared, so none of them takes anything from a unit still in reset.

The bench's core_reset run now ends with a sweep (eco/core_reset/tb.patch): eight descriptors armed with threshold 1 and one event word that completes them all, a one-cycle reset at every offset from the event's edge to one edge after the last request, one credit returned at the first edge after the reset, then CREDITS, FIRED and QUEUE read and a new post that must fire and leave. One case returns 64 credits and a two-cycle reset is the control. A run of its own would have made 13 bench runs, over the design check's limit of 12, so the sweep joins the core_reset run.

On release 1.0's RTL (bench build in a scratch folder, error limit raised to see every case)::

    reset_fire: event at edge 237, requests at event edge + 5 to + 12
    reset_fire: reset of 1 edge(s) at event edge + 0, 1 credit(s) returned: CREDITS read 1, put sent
    reset_fire: reset of 1 edge(s) at event edge + 1, 1 credit(s) returned: CREDITS read 0, no put fired
    ...
    reset_fire: reset of 1 edge(s) at event edge + 8, 1 credit(s) returned: CREDITS read 0, no put fired
    reset_fire: reset of 1 edge(s) at event edge + 9, 1 credit(s) returned: CREDITS read 1, put sent
    reset_fire: reset of 1 edge(s) at event edge + 4, 64 credit(s) returned: CREDITS read 63, put sent
    reset_fire: reset of 2 edge(s) at event edge + 4, 1 credit(s) returned: CREDITS read 1, put sent

With the bench's own limit of 20 errors the run stops during the case at offset 7, and its first error is ``ERROR edge 32413 (32413.6 ns): CREDITS after a 1-edge core reset at event edge + 1: expected 1, read 0``. With the mend every case reads ``CREDITS read 1, put sent`` (64 in the 64-credit case) and the run passes. CI's function checks on the mended copy pass: bench 16 of 16 items, coverage, and mutants 28 of 30 and 19 of 20, with the survivors of release 1.0. ECO 1's copy, which applies its patches after the mend, passes the same sweep.

Weaknesses of the sweep: the fire edges are bracketed by the request edges and not seen at the pins, the 64-credit and two-cycle cases run at one offset only, no reset of three or more cycles falls inside a burst, and the credit comes only at the first edge after the reset.

core_rst_n as a west input
--------------------------

Release 1.0's SDC bounded core_rst_n by ``set_max_delay 1000 -ignore_clock_latency`` with ``set_false_path -hold``, on the reasoning that one reset register at the west edge takes the pin. In the RTL the pin is taken by tpc_reset (stage1 and live_q), tpc_desc_table (the two ready registers), tpc_request_port (valid_q and taken_q), tpc_dispatcher (take_q and ready_q), the valid bit of each of the eight dispatch slices and tpc_merger (valid_q, sop_q, eop_q). The limits now give the pin the west budget in func, and the func SDC times it from the mean clock arrival with a maximum of 450 ps and a minimum of 0. In shift it joins the other functional inputs, bounded to one period. The crossing entry for it is gone.

``signoff run --early`` on t10's synthesis passes sdc, constrained and exceptions with the new SDC, and no longer notes core_rst_n as timed by a bound alone. The same run with release 1.0's SDC against the new limits passed too, with the note ``timed by set_max_delay alone, with no port budget: apb_rst_n, core_rst_n``, so the early run does not show release 1.0's miss. Release 1.0's hold slack on the pin was not measured: this machine holds no database of release 1.0, and a rebuild was not run beside t10.

At t10's clock tree stage (estimated wires, slow corner, the flow's SDC) the pin's worst paths read::

    u_merger.tx_eop$_SDFF_PP0_/D    setup slack  30.54 (MET)
    lane_gen[3].u_dispatch_slice/lane_valid$_SDFF_PP0_/D    hold slack 40.94 (MET)

The setup path runs from the west pin through four buffers to the east strip, where the merger's registers are clocked 82 ps ahead of the mean arrival (470 ps against 552).

Runs
----

Lane run 27 is ``make lane`` on this machine, the same flow and RTL as run 25. Top run t10 is ``make top`` on the mended copy with the new SDC, on lane run 27's views.

Lane run 27 ran ``signoff run signoff/tpc_lane.toml`` with 29 checks passing and rebuilt failing, because the run came before any hand-off (``error run: rebuilt.built: there is no file build/handoff/tpc_lane/tpc_lane.lef``). After ``make handoff-lane``, ``--only rebuilt`` passed 4 of 4: the lane's views equal the committed ones. Its figures repeat run 25's: setup +214.6 ps at SS, hold +12.0 ps at FF, 32.373 mW, and the record check passed.

t10 ran on this machine at five threads, and twelve for detailed routing, partly beside CI:

=====================  ============  ==========================================================
Stage                  Wall time     Result
=====================  ============  ==========================================================
Synthesis              0.8 min       the mended top RTL
Floorplan              1.4 min
Placement              10 min
Clock tree and repair  5.3 min       setup +18.7 ps, hold +5.7 ps (the flow's margins)
Global route           12.4 min      setup +26.5 ps, hold +9.9 ps, no overflow
Detailed route         1 h 57 min    0 violations after 6 passes (8,557 after the first)
Hold ECO, first try    stopped       1,273 new cells; stopped by hand in its first whole route
Hold ECO               2 h 59 min    1,273 new cells, two whole routes (82 min for the second), 0 violations
Setup swap, final      5.8 min       4 cells to SLVT; setup +16.3 ps at SS, hold +11.3 ps at FF
GDS                    0.3 min
=====================  ============  ==========================================================

The detailed route took 1 h 57 min against t8's 49 minutes on the closing run's machine, on the same flow and about the same design. This machine runs the flow about twice as slowly, as a repeat of ``make signoff`` had already shown on another machine of this kind.

The ECO stage's own extraction of the routed top reads, before its repair::

    eco before  slow  setup      3.1 ps (tns       0.0)  hold     15.6 ps (tns       0.0)
    eco before  fast  setup    205.5 ps (tns       0.0)  hold    -15.2 ps (tns     -15.6)
    eco: 64 delay buffers ahead of the lanes' scan inputs
    eco: 1273 new cells, 2493 nets touched, 32325 nets to route again

The worst setup path at SS is u_inflight_queue.head_q[1] to head_tag[21] (+3.1 ps), through two buffers of fanout 55 and 75, and not a core_rst_n path. t8's ECO ended at setup +39.8 ps at SS in the same extraction (runs/creeper_tpc_signoff_3.rst), and its figure before the ECO was not recorded, so how t10's +3.1 ps compares before the hold buffers go in is not known. The scheduler's extra AND lies on the fire path, not on this one. With the func SDC and the same extraction, core_rst_n reads setup +65.8 ps at SS (u_merger.tx_eop) and hold +22.9 ps at FF (lane 3's dispatch slice valid).

To give release 1.0 a figure for the new budget, its top was built again to global route from the sources of 9577f7f (t11, in a scratch checkout with lane run 27's views), and both tops were timed there with the present func SDC and placement-estimated parasitics:

=====================  ==============================  ==============================
core_rst_n             t11 (release 1.0 rebuilt)       t10 (mended)
=====================  ==============================  ==============================
Setup at SS            -75.6 ps (u_merger.tx_sop)       +58.1 ps (u_merger.tx_eop)
Hold at FF             -1.9 ps (lane 4's slice valid)   +14.1 ps (lane 3's slice valid)
=====================  ==============================  ==============================

The setup miss follows from the old bound: set_max_delay 1000 -ignore_clock_latency gave the wire a whole period from the pin, where the budget leaves 550 ps less the clock's arrival at the east strip. These figures are estimates at global route, not sign-off's, and release 1.0's own database was not timed.

The ECO stage was stopped by hand after 18 minutes, in pass 0 of its first whole route (4,467 violations at 60%), because its two whole routes would have run past the session. The final stage's first step had already copied the routed database to 6_1_fill.odb, which make would have taken as the ECO's result; make deleted it when the stage was stopped, and the stage now writes a marker of its own last (stamps/eco.done).

Hold ECO and setup swap
-----------------------

The next session ran ``make top`` again, which started the ECO stage from t10's routed database. Its own extraction read, after each round::

    eco routed  slow  setup     -1.0 ps (tns      -1.0)  hold     27.9 ps (tns       0.0)
    eco routed  fast  setup    201.0 ps (tns       0.0)  hold     11.0 ps (tns       0.0)
    eco repair: 4 new cells, 8 nets touched, 34791 nets to route again
    eco after   slow  setup     -3.7 ps (tns      -3.7)  hold     28.2 ps (tns       0.0)
    eco after   fast  setup    206.9 ps (tns       0.0)  hold     11.3 ps (tns       0.0)

The hold buffers cost the head path its last 4 to 7 ps. Only three endpoints lay under +28 ps at SS, all in u_inflight_queue.head_tag, and all start at head_q[1], the read index, which reaches the eighteen entries' tag fields through four buffers of fanout 55, 75, 76 and 49 (about 370 ps of the path). The path then runs through six RVT cells and a hold buffer. A third whole route for a resize would have taken another 80 minutes, so the last misses are mended without touching a route: final_pre.tcl, ahead of the final database, swaps combinational cells on every path under +15 ps at SS to the SLVT cell of the same size, nearest the endpoint and single-load cells first, and undoes a swap that takes the worst hold path through the cell below 15 ps (setup_swap.tcl). On the database of the ECO's first round it swapped 4 cells and read +19.7 ps, hold unchanged. On the ECO's result::

    setup swap: 4 cells to SLVT, 0 refused for hold
    setup swap: slow setup -3.7 -> 16.3 ps, fast hold 11.3 -> 11.3 ps

The four are three hold buffers (BUFx2) and one AO32x1, each with a single load, on the paths to head_tag[20], [21] and [29]. The final report, which times the route stage's written constraints rather than budgets from the extracted mean arrival, reads setup +9.9 ps at SS (dma_req_ready to u_request_port.page_q) and hold +7.1 ps at FF (u_merger.tx_data[290] to its port), both on port paths.

=================================  =============  =============
t10, flow's extraction             Setup at SS    Hold at FF
=================================  =============  =============
Detailed route, before the ECO     +3.1 ps        -15.2 ps
ECO, first whole route             -1.0 ps        +11.0 ps
ECO, second whole route            -3.7 ps        +11.3 ps
Setup swap                         +16.3 ps       +11.3 ps
=================================  =============  =============

Project rows on t10 with lane run 27: flat timing passes (func and shift at both corners; setup +16.3 ps at SS, hold +11.3 ps at FF; the lanes' own paths and the boundary paths as before), scan shift of all 40 chains of the top and 4 of the lane, the four-state reset, the audit (top SLVT 2.7%, lane 11.5%, no removed master), and the bounds (13 and 1 cycles). The hand-off's Liberty views now carry a hold arc for core_rst_n at every corner, and the LEF is unchanged.

Sign-off of t10
---------------

``signoff run signoff/tpc_lane.toml`` on lane run 27, after the hand-off, gave SIGNOFF PASS (30 passed). With the views of t10 committed from ``make handoff-views`` (a4c383c), ``signoff run signoff/creeper_tpc.toml --record`` gave::

    FAIL  clocks       15 of 16 items passed, 1868 s
            fail port_skew/func/SS/core_clk: 0.055877 ns (at most 0.05), u_merger.tx_data[51]$_DFF_P_/CLK at 0.4517, mean 0.5076; 81 of 1811 port registers over
    SIGNOFF FAIL creeper_tpc (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, faults, record

Every other check passed, among them slack (setup +16.3 ps at SS on u_inflight_queue.head_q[1] to head_tag[29], hold +11.3 ps at FF on apb_pwdata[28]), electrical, ir (1.84% VDD, 1.81% VSS), drc (75 minutes), lvs, rebuilt and levels. core_rst_n reads setup +63.5 ps at SS (u_merger.tx_eop) and hold +20.4 ps at FF (lane 3's slice valid). ``make handoff-check`` passed: the model check at slow, typical and fast (the core_reset group within its limits at each) and the numeric SDC's port slacks in all twelve cases.

=============================  ==============  ==============  ==============
Port skew, core_clk, func      SS              TT              FF
=============================  ==============  ==============  ==============
t8 (release 1.0)               40.2 ps         27.7 ps         25.2 ps
t10                            55.9 ps         42.8 ps         37.5 ps
=============================  ==============  ==============  ==============

The 81 registers over the limit are the merger's east port registers, on the leaves of the east register tree (top_clk_east_4), at 452 to 465 ps against a mean of 507.6 ps over the 5,507 core_clk registers. No late register is over. t10's tree came out of the same scripts as t8's, and why its east leaves came out earlier was not traced (the skew before the hold ECO's routes was not measured). The skew was not mended in this run. A scratch trial in OpenSTA, on t10's final database with sign-off's SPEF and the func SDC, swapped every buffer of the east register tree that drives other buffers (266 of its 337, leaves kept) from LVT to RVT, which needs no new route. Its own count of the mean takes a few more sinks than sign-off's, so its skew figures are a few ps off sign-off's:

======  ================================  ================================
Corner  Before                            266 buffers to RVT
======  ================================  ================================
SS      port skew 62.4 ps, hold +28.1 ps  port skew 43.2 ps, hold +12.5 ps
TT      port skew 48.8 ps, hold +19.7 ps  port skew 34.8 ps, hold +7.2 ps
FF      port skew 43.0 ps, hold +11.3 ps  port skew 34.7 ps, hold -6.2 ps
======  ================================  ================================

The east registers moved about 63 ps later at SS, which mends the skew but breaks hold at FF, so the swap must be smaller (about 15 to 25 ps at SS) and chosen with hold checked. That was not done. The miss stands in signoff/pending.

``signoff run signoff/tpc_lane.toml --release`` on lane run 27 gave SIGNOFF PASS (30 passed). Not run: ``make signoff`` on a clean checkout, ``signoff run --release`` on the top, and ECO 1 on the new top.

East tree
---------

A second trial swapped only the 7 buffers of the east register tree that drive two or more buffers (clkbuf_0, clkbuf_1_* and clkbuf_2_* of top_clk_east_4_clock_regs) and kept the per-leaf balance chains. It moved the strip about 23 ps later at SS, read a port skew of 41.5 ps at SS and 35.8 ps at FF by the trial's own count, and left hold unchanged (+28.1 ps at SS, +11.3 ps at FF). The final stage now makes that swap ahead of the setup swap (final_pre.tcl), and t12 is t10's final stage made again with it::

    east tree: 7 branching buffers to RVT
    setup swap: 0 cells to SLVT, 0 refused for hold
    setup swap: slow setup 16.0 -> 16.0 ps, fast hold 11.3 -> 11.3 ps

The head_tag paths of t10 no longer needed a swap: their capture registers lie below the east tree at the north-east corner, and the later clock gave them the slack. ``signoff run signoff/creeper_tpc.toml --only clocks,slack,corners,electrical`` on t12 passed slack (setup +14.9 ps at SS, dma_req_ready to u_request_port.page_q[4]; hold +11.3 ps at FF, apb_pwdata[28]), corners, electrical and every item of clocks (clock-pin slew 41.1 ps at TT). Its one failed item was the pending row, which sign-off refuses once nothing fails under it::

    port_skew/func/SS/core_clk pass 0.035384 ns (at most 0.05), u_merger.tx_data[51]$_DFF_P_/CLK at 0.4748, mean 0.5101; 0 of 1811 port registers over
    pending/port_skew/func/SS/core_clk fail nothing fails under the pending row creeper_tpc:clocks:port_skew/func/SS/core_clk: remove the row

The row was removed. Sign-off's port skew, for t10 and t12:

======  ==============================  ==============================
Corner  t10                             t12
======  ==============================  ==============================
SS      55.9 ps (mean 507.6), 81 over   35.4 ps (mean 510.1), 0 over
TT      42.8 ps                         30.1 ps
FF      37.5 ps                         30.4 ps
======  ==============================  ==============================

Flat timing on t12 passes (setup +14.9 ps at SS, hold +11.3 ps at FF in func and shift). ``make handoff`` and ``make handoff-views`` wrote t12's views, whose Liberty differs from t10's in the east outputs' clock-to-output. The whole sign-off run and the rows on t12 followed (next section).

Sign-off of t12
---------------

With the lane's whole run of lane run 27 in its folder (SIGNOFF PASS, 30 passed), ``signoff run signoff/creeper_tpc.toml --record -j 8`` on t12 gave::

    PASS  clocks       16 of 16 items passed, 1060 s
    PASS  slack        30 of 30 items passed, 156 s
    PASS  drc          3 of 3 items passed, 3098 s
    SIGNOFF PASS creeper_tpc: 30 passed; not applicable: frozen, antenna, faults, record

``signoff run signoff/creeper_tpc.toml --release -j 6``, run beside it into a folder of its own, gave ``SIGNOFF PASS creeper_tpc: 31 passed``. The figures that moved against t10 are setup at SS (+16.3 to +14.9 ps, now dma_req_ready to u_request_port.page_q[4]) and the port skew. Hold (+11.3 ps at FF), ir (1.84% VDD, 1.81% VSS), electrical (worst slew 253.7 ps at SS), power (273.5 mW) and the function checks read as on t10.

core_rst_n, from a copy of sign-off's own timing session for func with ``report_checks -from core_rst_n`` added:

======  ====================================  ==========================================
Corner  Worst setup                           Worst hold
======  ====================================  ==========================================
SS      +82.4 ps, u_merger.tx_eop             +40.7 ps, lane 3's dispatch slice lane_valid
FF      +213.2 ps, u_merger.tx_eop            +21.8 ps, lane 3's dispatch slice lane_valid
======  ====================================  ==========================================

The setup figure rose from t10's +63.5 ps because the merger's registers now sit about 23 ps later on the east tree.

Project rows on t12 with lane run 27: scan shift of 40 top chains and 4 lane chains, the four-state reset, the audit (top SLVT 2.7%, lane 11.5%, no removed master), flat timing (setup +14.9 ps, hold +11.3 ps), the bounds (13 and 1 cycles, from the RTL) and the latency row (19 cycles) all pass. ``make handoff-check`` on t12's hand-off passes: the model check at slow, typical and fast, with the core_reset group within its limits at each, and the numeric SDC's port slacks in all twelve cases. The views it wrote again equal the committed ones. The routed picture made again from t12 is byte for byte t10's, since no route or placement changed.

Not run here: ``make signoff`` on a clean checkout, which followed (runs/creeper_tpc_clean_signoff.rst), and ECO 1 on the new top (deferred).
