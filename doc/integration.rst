Integration of creeper-tpc
==========================

creeper-tpc is delivered as a hard macro. It sits between the PCIe DMA engine on its west edge and the transport on its east edge. Descriptor posts and completion events arrive on the north edge and software reaches the registers over APB on the south edge. The ports and formats are given in the interface note (Interface of creeper-tpc). This note gives what the chip team needs to place, power, clock and time the block, and what its neighbours must do so that it works.

Release 1.0 is signed off. Since its release, core_rst_n has the west input budget with a hold check (section Reset), which release 1.0 does not meet, and make builds the top from release 1.0's RTL with the core reset mend of the specification (section Clocks, resets and modes). That top is signed off: one ``make signoff`` on a clean checkout of commit 4deca32 gave SIGNOFF PASS at both levels and every project check passed (lane run 28 and top run t13, runs/creeper_tpc_clean_signoff.rst). It rebuilt lane run 27 and top run t12, on which the release run of the top passes too. t12 meets the core_rst_n budget (setup +82.4 ps at SS, hold +21.8 ps at FF), and its Liberty views, committed in views/creeper_tpc, carry the pin's hold arc. Its pins and outline are set by the same scripts as release 1.0's. The closing run (one ``make signoff`` on a clean checkout of commit 2c66538) gave SIGNOFF PASS for lane run 25 and top run t8, every project check passed, flat timing included (hold +11.5 ps), and the release runs (``signoff run --release``) passed at both levels. The figures below are those of the closing run (runs/creeper_tpc_signoff_3.rst). Lane run 25 rebuilt run 24 with the same databases. Top run t8 has the same databases as t7 up to routing and differs from its ECO on (the lane scan-input buffers and a slew repair on its own routes), so the outline, pins, lane positions and chains of t7 are also t8's. The clock insertion delays of the routed top and the hold buffers by port come from lane run 26 and top run t9, which rebuild release 1.0 (run 25 and t8) from the same flow with ``make lane`` and ``make top``. Run 26 repeats the sign-off figures of run 25. Sign-off was not run on t9, but its ECO added the same 1,540 cells as t8's and ended at the same hold slack in the flow's extraction. The hand-off check was measured on t7 only and names it.

Outline and placement
---------------------

The block is a rectangle with its long edges west and east. Eight copies of the lane partition (tpc_lane) stand in one column, lane 0 at the south, each in orientation R0.

==================================  ============================  ==========================
Item                                Value                         Source
==================================  ============================  ==========================
creeper_tpc outline                 192.51 x 481.14 um            locked limits, run t8
tpc_lane outline                    166.32 x 50.76 um             locked limits, run 25
Core inside the outline             1.08 um margin on every side  floorplan
Lane column                         x = 13.08 to 179.40 um        run t8
Lane i, south edge                  y = 6.48 + 56.976 i um        run t8
West and east strips                12 um beside the lane column  floorplan
North and south regions             24 um and 5.4 um              floorplan
==================================  ============================  ==========================

The block routes its signals on M1 to M7. The LEF abstract closes M1 to M7 over the whole outline and gives the M8 and M9 straps as pins of VDD and VSS. The chip routes no signal over the block and connects its bumps to the M9 straps. Inside, the lanes route on M1 to M6 and the top crosses them only on M7.

No halo is needed outside the outline for the block's own sake. Every pin sits on the die edge, 0.24 um deep, so the chip must leave the M4 tracks west and east of the pins, and the M5 tracks north and south of them, free for the connecting wires. The DMA engine should sit west of the block with its read data wires level with the lanes, and the transport east of it, so that the 1,024 and 576 bits do not turn along the edge. The port budgets in the specification (section Port budgets) assume that.

Pins
----

Pins are placed on routing tracks by flow/creeper_tpc/pins.tcl. Along each stretch they run in the order listed, from south to north on the long edges and from west to east on the short ones. Every lane slice is level with the lane pins that it connects to, so its wires run straight across the strip.

=======  ======  ====  =========================================================
Edge     Layer   Pins  Contents
=======  ======  ====  =========================================================
West     M4      1208  DMA read data and request, core clock and reset, scan
East     M4      580   Transport stream, credit return
North    M5      140   Descriptor posts and events
South    M5      83    APB, apb_clk and apb_rst_n
=======  ======  ====  =========================================================

Pin counts are those of run t8.

.. list-table::
   :header-rows: 1

   * - West edge stretch
     - Pins, south to north
   * - South end, below lane 0
     - scan_in[39], scan_out[39]
   * - Beside lane i (i = 0 to 7)
     - dma_rd_data[128i] to [128i+63], scan_in[4i] to [4i+3], scan_out[4i] to [4i+3], dma_rd_data[128i+64] to [128i+127]
   * - Channel between lanes 3 and 4 (y 228.7 to 233.9 um in run t8)
     - dma_rd_valid, dma_rd_ready, core_clk, core_rst_n, test_mode, scan_en
   * - Channel between lanes 4 and 5
     - scan_in[32] to [38], scan_out[32] to [38]
   * - North of lane 7
     - dma_req_valid, dma_req_ready, dma_req_data[0] to [95]

.. list-table::
   :header-rows: 1

   * - East edge stretch
     - Pins, south to north
   * - Beside lane i (i = 0 to 7)
     - tx_data[64i] to [64i+31], tx_side[8i] to [8i+7], tx_data[64i+32] to [64i+63]
   * - Beside lane 0, between tx_data[31] and tx_side[0]
     - tx_valid, tx_sop, tx_eop, level with lane 0's out_valid, out_sop and out_eop
   * - North of lane 7
     - credit_return

.. list-table::
   :header-rows: 1

   * - Short edge
     - Pins, west to east
   * - North
     - desc_valid, desc_ready, desc_data[0] to [127], evt_valid, evt_ready, evt_inc[0] to [7]
   * - South
     - apb_psel, apb_penable, apb_pwrite, apb_paddr[0] to [11], apb_pwdata[0] to [31], apb_clk, apb_rst_n, apb_prdata[0] to [31], apb_pready, apb_pslverr

Power
-----

The block has one supply, VDD and VSS, at 0.7 V typical. Its grid is built by flow/creeper_tpc/pdn.tcl and fed from a bump array over the block, whose feed points flow/creeper_tpc/bumps.tcl writes for sign-off (bumps.toml in the results).

- M1 and M2 rails in the strips, channels and end regions, joined to M7 by stacks of two cut columns.
- M7 straps 0.544 um wide at a 10.8 um pitch, with extra straps of both rails over the centre and both edges of each lane's M6 supply pins and a second VSS strap in each strip.
- M8 and M9 straps 1.6 um wide at a 13.44 um pitch, VDD and VSS alternating 6.72 um apart, so every bump pitch holds three straps of each rail.
- Bumps at a 40.32 um pitch per rail. The columns stand 20.16 um apart, the rails alternate along every column, and neighbouring columns are offset by half a pitch. A pad about 16 um wide feeds each M9 strap of its rail that lies wholly under it, at five points 3.2 um apart.

The chip's bump plan must keep at least this density over the block, one bump of each rail in every 40.32 um square, with each bump on the block's M9 straps of its rail. The static drop limit of 3% is counted from the bumps and is shared between the levels, because the top's drop (from the bumps to the lanes' M6 supply pins) and the lane's drop (from those pins to the cells) add.

==============  ======  ============================  ===================
Level           Share   Drop                          Run
==============  ======  ============================  ===================
creeper_tpc     2.0%    1.83% VDD, 1.81% VSS          t8, signoff ir
tpc_lane        1.0%    0.63% on the worse rail       25, signoff ir
==============  ======  ============================  ===================

Together the two levels take at most 2.46% of the supply against the 3% limit. At the top the worst VDD point is an output buffer at the east edge and the worst VSS point is at lane 4.

Power and current at 1 GHz on the workload (test=workload, typical corner), with each SRAM counted at 6 mW:

====================================  ========  ==============  ===========
Part                                  Power     Current a rail  Run
====================================  ========  ==============  ===========
One lane, four SRAMs included         32.37 mW  46.2 mA         25
Eight lanes                           259.0 mW  370 mA          25
Top cells outside the lanes           15.0 mW   21.4 mA         t8
Block                                 274.0 mW  391 mA          t8
====================================  ========  ==============  ===========

The currents are the power divided by 0.7 V. The 32 SRAMs take 192 mW of the block's power. Their Liberty gives about 2.8 mW each, and sign-off adds the rest so that each counts 6 mW, as the requirements take it. These are estimates until the SRAM has a model with its own power.

Clocks
------

core_clk runs at 1.0 GHz and apb_clk at 100 MHz, asynchronous to each other. In shift mode both run at 100 MHz. Both must run while their resets are asserted, because every flop has a synchronous reset. apb_clk may be stopped while no APB access is in progress. The core domain runs on.

Insertion delay from the clock pin, without the OCV derates (top run t9, routed database with the flow's extraction, ``make analyses``):

===================================  ======  =====  ================  =======
Clock and sinks                      Corner  Sinks  Min to max        Mean
===================================  ======  =====  ================  =======
core_clk, top's own registers        SS      5,507  471.6 to 564.5    512.2
core_clk, top's own registers        TT      5,507  360.2 to 435.1    389.7
core_clk, top's own registers        FF      5,507  292.9 to 361.1    319.6
core_clk, lanes' clock pins          SS      8      283.3 to 294.1    288.8
core_clk, lanes' clock pins          TT      8      213.2 to 222.9    218.3
core_clk, lanes' clock pins          FF      8      173.4 to 182.2    178.1
apb_clk, registers                   SS      137    137.5 to 141.7    139.7
apb_clk, registers                   TT      137    102.3 to 106.3    104.4
apb_clk, registers                   FF      137    83.9 to 87.9      86.0
===================================  ======  =====  ================  =======

All figures are in ps. A lane's own tree adds its insertion behind its clock pin (lane run 26: 231.0 to 300.6 ps at SS), so the lanes' registers are balanced with the top's. The flow's final clock report, which takes each arrival midway between its early and late arrival with the 5% OCV, reads a little lower. In run t9 it gives 461.3 to 551.6 ps at SS (mean 501.5 ps) and 288.7 to 353.9 ps at FF (mean 313.9 ps) over the same 5,507 registers, the same ranges as in run t8.

Every port budget counts from the mean clock arrival at the top's own registers, with the lanes' internal registers left out. Sign-off sees each lane as a macro and takes that mean, and flat timing takes the same one (flow/flat/flat_timing.tcl, section PORT BUDGET REFERENCE). The chip's clock tree must therefore deliver core_clk to the neighbours' port registers at the block's mean insertion, 512.2 ps after the block's clock pin at SS in run t9 (501.5 ps in the flow's final clock report), and apb_clk likewise at 139.7 ps (137.1 ps). Any difference is taken from the budgets in the specification (section Port budgets). The block assumes an uncertainty of 30 ps for setup and 8 ps for hold on both clocks.

The block's own port registers lie within 40.2 ps of the mean arrival with sign-off's extraction at SS in run t8, against a limit of 50 ps, and within 27.7 ps at TT and 25.2 ps at FF. The worst of them is u_merger tx_data[40], which is early.

No input budget has a minimum delay, so run t9 carries 10,036 hold buffers, as t7 and t8 did, and 5,657 of them lie on the buffer chains behind the inputs. In t9's final netlist the 1,025 dma_rd inputs have 4,865 of them, about 4.7 for each west data input. We counted the cells named hold* on the chain of buffers from each input port up to the first cell that is not a buffer, usually the port register. With the port buffers, the dma_rd chains hold 5,893 buffers, as in t7's record. A minimum delay guaranteed by a neighbour, such as its clock-to-output, would remove most of them.

Reset
-----

Each clock domain has its own active-low reset. Either can be asserted alone, and the specification (section Clocks, resets and modes) states what each does.

==========  ========================================  =============================================================
Reset       Assertion and release                     Ports during reset
==========  ========================================  =============================================================
core_rst_n  Synchronous to core_clk, any length.      dma_rd_ready, desc_ready and evt_ready low from the first
            Taken by registers across the die and     cycle after an edge at which core_rst_n is low, until every
            passed on in three stages, all lanes at   stage has left reset. dma_req_valid and tx_valid low over the
            the same edge.                            same span. APB accesses end with apb_pslverr.
apb_rst_n   Asynchronous, synchronized inside.        APB accesses are dropped on the APB side. The first access
            Held low at least three apb_clk cycles    after release waits on apb_pready until the APB side has
            while apb_clk runs. The APB bridge is     left reset.
            reset with apb_rst_n (the bus's
            PRESETn), so apb_psel is low while
            apb_rst_n is low.
==========  ========================================  =============================================================

There is no required order between the two resets. At power-up both must be asserted with both clocks running.

core_rst_n is the NIC's core-domain reset. The same reset must also reset the DMA engine's read channel and the transport's credit state, at the same edges.

- The read data carries no tag, so beats are matched to puts by order alone. After a core reset of the block alone, the DMA engine would still deliver beats of puts that the block has dropped, and every later put would get another put's data.
- The transport reserves a wire slot for every credit it has returned. After a core reset of the block alone those credits would be lost and never returned.
- After the reset the transport returns its credits afresh. The block counts credit_return from the first edge at which core_rst_n is high again.

core_rst_n has the west input budget: 450 ps from the mean clock arrival at the registers, with no minimum delay, so it is timed for setup and hold like every other west input, and the hand-off Liberty gives it both arcs. Several registers take the pin itself, because they must all see a reset edge at the same core edge: the reset pipeline and live flag at the west edge (tpc_reset), the descriptor and event ready registers at the north end (tpc_desc_table), the request register (tpc_request_port), the transfer and ready registers of the dispatcher (tpc_dispatcher), the valid bit of each dispatch slice beside its lane, and the east port registers (tpc_merger). A reset edge that reached some of them one core edge early or late would leave the lanes out of step with the dispatcher, or the credit counter out of step with the transport's first credit.

Rates at the neighbours
-----------------------

The block takes 64 elements a cycle (one 1,024-bit beat) and sends 512 FP8 bits a cycle when its neighbours hold these rates.

- The DMA engine answers requests in the order taken, with exactly 32 beats of 4,096 bytes from a 4 KB aligned address. Full rate needs one put every 32 cycles. The 18 in-flight entries cover a DMA latency D of up to 533 cycles, so the required 512 cycles leave 21 to spare. D counts from the edge at which the DMA engine takes the request to the first cycle in which it offers the request's first beat.
- Beats are taken on dma_rd_valid and dma_rd_ready. dma_rd_ready is high only while a taken request still has beats to come, so the DMA engine must hold a beat until it is taken and must not wait for dma_rd_ready before presenting it. Idle cycles between beats cost throughput and nothing else.
- dma_req_ready may be low for any number of cycles.
- A credit is a wire slot for one whole put of 32 beats. tx_valid has no ready, so the transport must accept every beat in the cycle it is sent. Puts leave in fire order, each opened by tx_sop and closed by tx_eop, and their beats need not be on consecutive cycles.
- credit_return returns at most one credit a cycle, and at most 64 credits may be outstanding with the block (returned and not yet taken by a fire). The counter holds exactly 64. Full rate needs a credit returned every 32 cycles on average.
- desc_ready and evt_ready are low during a core reset and until the edge that the interface note gives (section Ports of creeper_tpc). A post or an event word must be held until it is taken. Software that needs every put to go out posts a descriptor again only once it has fired (bit 0 of DESC_STATE is clear, or the put's header has reached the transport).

Scan
----

Full scan covers every flop except the first stage of each synchronizer. In shift mode test_mode and scan_en are both 1 and both clocks run at 100 MHz. test_mode is 1 in every test mode, and the clock gates open on scan_en.

==========  ==========  ===========  ================================  =====
Chains      Clock       Ports        Flops                             Run
==========  ==========  ===========  ================================  =====
0 to 31     core_clk    lane i on    3,544 in each lane's four chains  25
                        bits 4i+3
                        to 4i
32 to 38    core_clk    bits 32      786 or 787 each                   t8
                        to 38
39          apb_clk     bit 39       133                               t8
==========  ==========  ===========  ================================  =====

The scan ports have a budget of 4 ns in shift, so the tester may drive and sample them at 100 MHz. scan_en is timed only at shift speed (see Limits of the timing model). The chains' exact order is in scan_chains.txt in each level's results folder, and the scan shift simulation (tests/scan) runs every chain on the final netlists.

Hand-off set
------------

``make handoff`` builds the hand-off views from the routed results as plain files and never reruns a flow stage. Its input folders can be given on the command line (HANDOFF_TOP_RESULTS, HANDOFF_ECO1_RESULTS, HANDOFF_LANE_RESULTS, HANDOFF_LANE_VIEWS, HANDOFF_BUMPS), and a missing input stops it before any view is written.

==========================================  ========================================================================
File, under build/handoff/creeper_tpc       Content
==========================================  ========================================================================
creeper_tpc.lef                             Abstract of the routed top: pins, M1 to M7 closed, M8 and M9 straps, bumps as ports of class BUMP
creeper_tpc_slow.lib, _typical, _fast       Timing model per corner, func mode, with the scan ports' arcs from shift
creeper_tpc.gds                             The top merged with the eight lanes, as sign-off judged it
creeper_tpc.v                               Final netlist
creeper_tpc_slow.spef, _typical, _fast      Extracted parasitics (one extraction, since ASAP7 has one set of rules)
creeper_tpc_func.sdc and _shift.sdc         Constraints by mode, as signed off
creeper_tpc_func_slow.sdc to _shift_fast    Constraints by mode and corner, with each port budget's clock reference as a number
==========================================  ========================================================================

Release 1.1 (ECO 1) is delivered in build/handoff/creeper_tpc_eco1 with the same files, written by the same rules from the eco1 results. Its bump plan is release 1.0's, because the ECO keeps the grid.

build/handoff/tpc_lane holds the same set for the lane (GDS, netlist, SPEF per corner, both SDC files, and the abstract and models that the top was built with). ``make handoff-views`` copies the abstracts and models into views/.

``make handoff-check`` holds each corner's model to the routed top timed as at sign-off, with the same libraries, parasitics and func constraints, port group by port group. On run t7 every group was within its tolerance at the slow, typical and fast corners (commit 1276035). ``make test-handoff-check`` shows that the check refuses a fast model that carries the slow clock-to-output.

Limits of the timing model
~~~~~~~~~~~~~~~~~~~~~~~~~~

- The model is written without derates. The chip derates its delay arcs as it derates cells, but not its setup and hold arcs, so the block's own part of an input path (the data delay and the clock latency inside) is not derated in the chip's timing. The check allows for this difference.
- A Liberty output has one clock-to-output per edge, that of its latest path. At hold an output can change earlier than the model says, by the spread between its latest and earliest paths at sign-off, so output hold is optimistic by that spread.
- The func model takes the scan ports' arcs from the shift model, because func bounds those ports by set_max_delay only. scan_en, scan_in and scan_out are therefore usable at shift speed only.
- The models leave out the driving cells, the derates and the case analysis of the constraints.
- The SDC by mode sources /opt/signoff/sdc.tcl for at_mean_arrival, as signed off. The SDC by mode and corner gives the same reference as numbers: the late and early arrival of the clock at the block's reference register, taken from the routed tree at that corner, added to the input budgets and taken from the output budgets. These files read in a plain sta or openroad session, and the clocks must be propagated. ``make handoff-check`` finds every port's setup and hold slack under them within 0.01 ps of the signed-off constraints (on the rebuild t9, the first ECO trial and the lane).

Cell-list audit
---------------

flow/audit/audit_netlist.tcl holds a netlist to the restricted cell list: no removed cell (fractional drives, full and half adders, majority cells, SLVT flops, latches and clock gates) and at most 35% SLVT instances. It reads the restricted platform that ``make platform`` writes::

    tclsh flow/audit/audit_netlist.tcl -platform build/platform/asap7 -top creeper_tpc -block tpc_lane creeper_tpc.v
    tclsh flow/audit/audit_netlist.tcl -platform build/platform/asap7 -top tpc_lane tpc_lane.v

-block names a macro that is not a cell (the lane, inside the top), and -slvt_limit changes the share. Each netlist gets one PASS or FAIL line with its instance count, SLVT share and count of removed masters, followed by each problem, and the exit status is non-zero on any FAIL. Run t8 read an SLVT share of 2.5% at the top and lane run 25 11.5%, with no removed master at either level.

ECO on the released database
----------------------------

An ECO leaves the frozen RTL and scripts as they are, so that make still rebuilds the released database. The ECO is a script on that database, and any RTL or test change goes in as a patch in eco/ that make applies to a copy. It gets a sign-off configuration of its own with the same limits, a [frozen] table and its own targets.

flow/creeper_tpc/eco.tcl, with flow/creeper_tpc/eco_repair.tcl and the procedures in flow/creeper_tpc/eco_procs.tcl, is the project's routed-database ECO stage and the model for such a script (``make top-eco``). It runs on the routed top and:

- extracts the top in a session of its own, because extract_parasitics drops the router's patches from the database that it reads,
- reads the SPEF at both corners and sources the flow's constraints again, so that the port budgets count from the extracted mean arrival,
- repairs slew and capacitance 20% inside their limits and hold to a 15 ps margin,
- puts two BUFx2 ahead of each of the 32 lane scan inputs, because the lane's timing view carries its scan_in hold checks without the OCV derate of the lane's own clock path (flat timing of run t7 read -8.1 ps there in shift at the slow corner),
- legalises only the new and changed cells,
- strips the wires of every signal and clock net and routes them all again from their guides on the route stage's layers, because with only the touched nets stripped the router found no access point on a pin of an untouched net beside the new cells,
- extracts the new routes, repairs slew and capacitance on them, and if that changed a cell strips and routes every net once more. Every route of the ECO is new, and on a scratch copy of run t7 one net's new route (a BUFx10 to 92 loads, 2.7 kOhm of low metal to its far loads) read 321.3 ps at FF against 320. Routing only the nets of the new buffers stopped there with DRT-1231 on the scan-enable pin of an untouched flop, also with the access points computed again by pin_access.

In run t8 the stage repaired 4 slew misses before the route (1 cell resized and 3 buffers), inserted 1,473 hold buffers and the 64 scan-input buffers, and routed every net again. The repair on the new routes added one buffer, and the second full route ended clean. Sign-off read hold +11.5 ps at FF, and flat timing read +41.9 ps on the scan_in paths across the lane boundary in shift at SS. Every ECO netlist must pass the cell-list audit above.

Setup misses left after the routed ECO are mended without touching a route (flow/creeper_tpc/final_pre.tcl and setup_swap.tcl, in ``make top-final``). On the ECO's own extraction, every endpoint under +15 ps at SS has the combinational cells of its worst path swapped to the SLVT cell of the same size, starting at the endpoint and with single-load cells first, until it reaches +15 ps. A swap is undone if it takes the worst hold path through the cell below 15 ps at either corner. Vt flavours of one ASAP7 cell share their outline and pins, so the swap needs only a new GDS. The list of swaps is written to eco/setup_swaps.txt in the results folder.

The same stage first swaps the branching buffers of the east register tree (below clkbuf_0_top_clk_east_4_clock_regs) from LVT to RVT of the same size. The tree builder clocked the east strip's port registers up to 56 ps ahead of the mean arrival at SS on t10, over the 50 ps that port skew allows, and the swap moves them about 23 ps later without touching a route.

ECO 1 for the chip
------------------

Release 1.1 adds COMPLETED (0x01C, interface note, section APB registers) as an ECO on release 1.0's final top. What changes for the chip:

- Pins, their order and the outline stay as they are. The [frozen] check of the ECO's sign-off holds pins, pin order, outline and the placement of every released cell, and passed on the first trial. The abstract of release 1.1 should therefore equal release 1.0's; that comparison waits for the 1.1 views.
- The top core chains 32 to 38 grow by the 70 new flops, which join the chain of the released flop nearest to each. The order is in scan_chains.txt of the ECO's results folder, and the lengths follow from placement. The fourth trial, the first whose route ended clean, gave:

==========  =====  ==========
Chain       1.0    Trial 4
==========  =====  ==========
32          786    786
33          786    812
34          787    812
35          786    788
36          787    788
37          786    794
38          787    795
39          133    133
==========  =====  ==========

- The timing model changes only at the APB port, whose register block reads the new word. The other arcs come from unchanged paths. The 1.1 Liberty views are not written yet.
- Power and drop: 70 flops and about 400 other cells on a block of 274 mW. The first trial read sign-off's power and ir checks as passing.
- The drain rule (interface note, section APB registers) lets the chip's driver wait exactly before a core reset, which the integration rule for core_rst_n (section Reset) needs: a reset with COMPLETED equal to FIRED and ENABLE clear cuts no put that has fired. Like every core reset it disarms every descriptor and clears every counter, so descriptors armed at the reset must be posted again, and posts and events taken after the counters were read are lost.

The trials are recorded in runs/creeper_tpc_eco1.rst. None is signed off yet, so release 1.0 stays the release to integrate.
