creeper_tpc sign-off runs t4 and t5
====================================

.. image:: creeper_tpc_routed.png
   :width: 300

Run t4 is the top's first whole ``signoff run``. It was built by ``make lane`` and ``make top`` from an empty build folder, on the lane's committed flow (the lane came out as run 20, with the same figures) and on the top's flow of commit ba23dc2. Runs t2 and t3 were stopped in detailed routing once the faults below had shown. t4's database was lost with its machine, so its figures below are those read from its report at the time.

Run t5 is the second whole run. It was built the same way on a new machine, after the sign-off configuration gaps that t4 showed were closed, the lane's assertions were armed by reset (lane run 21) and a hold ECO stage was added after routing. The picture is the routed top of t5 (``make top-picture``).

Scan inputs in shift
--------------------

Run t1 missed hold in shift by 19.9 ps on scan_in[32], scan_in[33] and scan_in[39]. The flow times the func constraints without their case analysis, and these carry a false hold path from every scan port, so the flow never repaired them. The flow's constraints now drop those four exceptions and give the scan ports their shift budget (flow/creeper_tpc/flow_scan.sdc): min 0 and max 0 from the mean arrival, which leaves the whole core period for setup. The rule that writes them fails unless it removes exactly two case settings and four exceptions. It was seen to fail on the shift constraints, which hold no scan exception.

Clock leaves along the strips
-----------------------------

The tree builder clusters up to 12 registers within 20 um, but in the 12 um strips it gave leaves that run along the strip for up to 161 um. On a trial database (the top placed against views of the placed lane), 123 leaf nets spanned more than 24 um, and the worst clock-pin slew at SS was 101 ps, estimated after placement. t1's sign-off found 64.8 ps at TT where the limit is 60, and its port registers spread by 51.0 ps against 50.

flow/creeper_tpc/leaf_split.tcl now splits each leaf longer than 24 um (half perimeter) into groups in the order of their height. The buffer keeps the group nearest it and moves among its registers, and each other group gets a copy of the buffer fed from the same input net, so the tree keeps its depth. The branch balance runs after it. On the trial database the worst estimated slew fell from 101 to 42 ps.

In t3 the buffer was left where it stood, and one leaf kept a group 85 um away. Its seven merger flops read 77 ps at SS at global route, and nine more leaves had their buffer 20 to 28 um off. t4 moves the buffer, and its worst estimated register clock-pin slew after the tree is 41.5 ps at SS.

Grid vias
---------

A GDS streamed from t2's floorplan was run through sign-off's drc item under a scratch configuration. It found 6,174 V6.S.1-2-3 markers (V6 spacing under 45 nm), all in the M2 to M7 stacks of the strips, channels and end regions. The stacks now have ``-cut_pitch 0.078``. The same item on t4's floorplan found no rule beyond the stock ones in 196 windows (its gds/cells item failed, since the cells are not placed there).

The wider stacks cost routing. t4's router kept 19 markers from its sixth pass on, all M3 wires against the stacks' M3 pads in the west strip and the north end::

    violation type: Short
            srcs: net:_07642_ net:VDD
            bbox = (127.4400, 463.0330) - (127.4580, 463.0670) on Layer M3
    violation type: Metal Spacing
            srcs: net:VSS net:net4744
            bbox = (2.9520, 169.0370) - (2.9700, 169.0510) on Layer M3

t1, with the default cuts, routed with none. The router now stops after eight passes and runs on 12 threads (the first t4 route took 65 minutes for six passes on 5).

Global-route estimates
----------------------

At global route the flow estimates clock wires from the platform's layer figures, which put t4's registers at 440 to 593 ps (mean 504) against 369 to 412 ps (mean 393) from the fitted figures after the tree. The hold repair there inserted 4,038 buffers at the merger's inputs in t4 against 583 in t3, and 2,861 in t5.

Clock arrival: estimate against extraction
------------------------------------------

The tree is built and balanced on clock wires of 8 ohm/um and 0.04 fF/um (flow/creeper_tpc/rc.tcl), figures fitted to run 12's extraction. t5's routed database, extracted by the ECO stage, shows every region later than that estimate, and by different amounts. Mean clock arrival of the top's registers at SS, from the constraints of the flow:

========  =========  ==========  =========  ==================
Region    Registers  Estimated   Extracted  At leaf inputs
========  =========  ==========  =========  ==================
north     3,766      411.0 ps    504.7 ps   380.0 / 471.7 ps
west      1,091      398.4 ps    440.1 ps   369.0 / 409.9 ps
east      686        399.0 ps    463.0 ps   369.6 / 433.1 ps
========  =========  ==========  =========  ==================

The gap has opened before the leaf buffers, on the trunks. Along the north trunk each segment adds 19 to 20 ps in the estimate and 25 to 33 ps extracted, so the input of its seventh buffer is at 153.9 ps estimated and 211.6 ps extracted. Those segments are routed on M5 (``report_wire_length -detailed_route``: 47.95 of 48.75 um on M5 for top_clk_north_2), where ``signoff help closing`` gives 19 ohm/um, against the 8 fitted. The north end, at the end of the longest trunk, falls furthest behind, and the port registers, which sit in all three regions, spread with it. That is the port skew that sign-off reads (see the results). The trunks of run 12, whose extraction the figures were fitted to, were not read for their layers, so it is not known whether they ran on M7 then.

The same figures drive the leaf balance. In t5 it stopped with the registers at 326.3 to 393.6 ps (67.5 ps at SS, 646 delay buffers), against 368.7 to 411.5 ps in t4.

Sign-off configuration gaps shown by t4
---------------------------------------

t4's whole run failed five checks for reasons in the project's files, not in the layout. Each is closed, and t5 passes them:

- crossings: the APB crossing was not listed. signoff/creeper_tpc.toml now lists the handshake flags (synchronisers), both resets, the held operands and reply (qualified) and the static scan inputs. t5: 9 of 9.
- structure: 45 constant outputs and 10 unread inputs were not listed. They are the fixed fields of the read request, APB address bits 1 and 0, the APB enable and the descriptor post's reserved bits, each listed with its reason. t5: 7 of 7.
- ir: bump feed points past the ends of their M9 strap fed no wire, and the check stopped with an error. flow/creeper_tpc/bumps.tcl now keeps every point inside its strap. t5's ir runs and reads a drop (see below).
- gatesim: the lane's RTL assertions, simulated inside the top, failed from random and all-ones starts before the first reset edge. They are now armed by reset (lane run 21). t5: 24 of 24.
- slack: hold -22.7 ps at FF on scan hops from the merger into the in-flight queue. The new hold ECO stage answers it (below).

Hold ECO
--------

flow/creeper_tpc/eco.tcl runs in the final stage's first step, on the routed database. It extracts the top in a session of its own (extract_parasitics drops the router's patches from the database it reads), reads the SPEF at both corners, sources the flow's constraints again so that the port budgets count from the extracted mean arrival, and repairs hold to a 5 ps margin. Only new and changed cells are legalised. The nets of those cells lose their wires, and the router runs with the route stage's layers. An earlier attempt on run 12's database had called the router after incremental global routing without these steps, and reported 230,000 to 500,000 markers in its first pass (runs/creeper_tpc_route.rst).

In t5 the stage inserted 15 hold buffers. Its own timing moved from hold -1.1 / -0.6 ps to +21.6 / +5.0 ps at SS / FF, with setup +41.4 ps. The router's first pass showed 248 markers, 231 of them M1 and M2 spacing, and nine passes took them to 4 in about 40 minutes. The route stage itself had ended with 10.

Results of t5
-------------

``signoff run signoff/creeper_tpc.toml --record`` through ``make signoff-checks`` rows, on t5 and lane run 21. Both were built and judged with the files of commit 86aeb78, whose ECO stage differs from the one that ran only in a comment.

Timing at sign-off, worst slack in ps (TNS is 0 wherever the slack is positive):

======  ======  =========  ========  ==========  ===========
Mode    Corner  Setup      Hold      Out setup   Out hold
======  ======  =========  ========  ==========  ===========
func    SS      +41.4      +21.6     +124.0      +45.0
func    TT      +198.9     +14.1     +216.1      +22.6
func    FF      +277.9     +4.7      +273.4      +8.9
shift   SS      +299.2     +21.6     +611.4      +114.1
shift   TT      +446.1     +14.1     +706.2      +65.2
shift   FF      +533.7     +5.0      +762.8      +38.2
======  ======  =========  ========  ==========  ===========

==============  =========  =====================================================================
Check           Result     Figure
==============  =========  =====================================================================
slack           pass       setup +41.4 ps (func, SS), hold +4.7 ps (func, FF)
clocks          open       port skew 61.2 ps of 50 at SS (334 of 1,809 port registers), 50.7 ps at TT; clock-pin slew 87.2 ps of 60 at TT on 5 merger flops
electrical      open       data slew 347 ps of 320 at SS on 3 pins (u_inflight_queue.entry_gen[15].slot_q[0] SI)
routing         open       4 router markers on M3: 2 shorts of _06999_ to VDD, 2 spacings to VSS
lvs             open       the short of _06999_ to VDD
ir              open       2.29% on VDD (lane 6), 3.28% on VSS (a clock leaf buffer in the west strip), limit 2%
levels          open       the lane's own run fails (clock-pin slew)
drc             pass       258 rules run, no rule beyond the stock ones
power           pass       275.4 mW at 1 GHz on test=workload, 261.0 mW of it in the eight lanes (8 x 32.63 mW, the lane run's figure)
equiv           pass       the final netlist proved equal to the synthesised one
gatesim         pass       24 of 24 items
crossings       pass       9 of 9 items
structure       pass       7 of 7 items
bench           pass       16 of 16 items
coverage        pass       lines 702 of 702, branches 257 of 257
mutants         pass
==============  =========  =====================================================================

::

    SIGNOFF FAIL creeper_tpc (not signed off): 22 passed; failed: routing, ir, lvs, slack, electrical, levels; open: clocks; not applicable: frozen, antenna, rebuilt, faults, record

slack failed only on the pending row of t4's hold miss, which the run found empty. With the rows of signoff/pending as they now stand, a run of slack, levels and electrical alone (``--only``) gives slack PASS and the other two OPEN.

The project's own rows on t5: scan shift through 40 chains passes, the four-state run passes, SLVT share 2.8% with no removed master, utilization 79.1% with the lanes, core_clk skew 99.8 ps over 5,507 registers at SS (insertion 392.1 to 491.9 ps) and 78.3 ps at FF, port latency 19 cycles of 20. Flat timing of the top with the eight lanes (ps):

======  ======  =========  ========  ==========  ==========
Mode    Corner  Setup WNS  Hold WNS  Lane hold   Cross hold
======  ======  =========  ========  ==========  ==========
func    slow    +41.4      +19.1     +29.3       +59.1
func    fast    +249.8     -15.6     +10.4       +14.2
shift   slow    +299.2     +6.4      +29.3       +10.7
shift   fast    +533.7     +2.6      +10.4       +11.6
======  ======  =========  ========  ==========  ==========

The func fast miss has 135 endpoints (TNS -1,110 ps). Inside the lanes and across their boundaries hold is met. Flat timing counts the port budgets from the mean arrival over all 33,891 registers, 263.6 ps at the fast corner, against 285.5 ps over the top's own 5,507 that sign-off uses, so each input's hold budget is 21.9 ps tighter there. The endpoints were not listed one by one.

What failed or was not run
--------------------------

- Port skew: the trunks run on M5, slower than the fitted clock-wire figures, and the north end falls furthest behind (above). Not tried: balancing the tree against the global route's parasitics or per-layer figures, or holding the trunks to M7.
- Clock-pin slew at TT: 5 merger flops in the east strip at 87.2 ps. The worst, u_merger.tx_data[470], hangs on net4792, which a repair buffer (wire4794, BUFx16f) drives over 152.4 um, 150.5 um of it on M3 (``report_wire_length -detailed_route`` on 6_final.odb). The leaf split did not reach this net, and the repair buffer sits inside the clock leaf.
- IR drop: not read beyond the two worst points. The VSS point is a clock leaf buffer at the die's west edge, 45 um from the south end.
- Router markers: 4 on M3 beside the grid's stacks, as in t4 (19, then 4 after eight passes). The ECO's router did not clear them. The cause was not found.
- Data slew on 3 pins: two of them are the loads of one net, _03450_, from the QN of an SDFHx1 (u_inflight_queue.entry_gen[15].page_q[41]) to a scan hop and a gate, routed over 118.3 um (69.7 um on M6). Not tried: a slew repair (repair_design) in the ECO stage.
- The placed database of t5 was overwritten after sign-off by a picture target called with another thread count, which changed the settings in the stage stamps and started a rebuild from synthesis. It was stopped in global routing. The routed, ECO and final databases of t5 were not touched, and every figure above was read from them before. The placed picture (creeper_tpc_place.png) stays that of run 12. The top's stamps in that build folder now call for a rebuild from synthesis.
