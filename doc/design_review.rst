Design review of creeper-tpc
============================

The plan was reviewed against the requirements before any design work, by reviewers who had no part in it and were given only the requirements and the plan. They worked concrete cases through it by reading and arithmetic and ran nothing. Every fault they could show is listed below with the fix that went into the plan, or the reason for none, the test or run that covers it, and its status. A second table holds the cases found later, while the specification was written.

The status is that at commit ed3fad5, the release 1.0 commit. Its RTL, bench and model are those of the RTL freeze (3844eb2), unchanged since. The statuses rest on the closing run, one ``make signoff`` on a clean checkout of commit 2c66538 with an empty build folder, and the release runs after it:

- Top run t8, a whole ``signoff run signoff/creeper_tpc.toml`` with SIGNOFF PASS (30 passed), and ``--release`` with SIGNOFF PASS (31 passed). All bench runs pass on the RTL and on the synthesized and final netlists, with 64 elements a cycle in, 512 FP8 bits a cycle out and a largest gap-free latency of 19 cycles. Lines and branches are at 100%, and 28 of 30 mutants and 19 of 20 in control logic are caught.
- Lane run 25 (the same databases as run 24), a whole ``signoff run signoff/tpc_lane.toml`` with SIGNOFF PASS (29 passed), and ``--release`` with SIGNOFF PASS (30 passed).
- The project's rows of the closing run, all passing (runs/creeper_tpc_signoff_3.rst).
- ``python3 model/check_model.py`` at 8508b9f: 54 passed, 0 failed; it was not run again at ed3fad5 outside CI.

Two cases still have no test that covers them, and one check covers only part of its case:

- R6 on the NIC's side. That the DMA engine's read channel and the transport's credit state are reset with the block is an integration rule, stated in the integration note and tested nowhere here.
- L5 at the meeting edge. The bench cannot force a slot clear and a put's first beat onto one core edge, so only the model check covers the order at that edge.
- R10's floorplan check runs on the lane only. At the top, only sign-off's size check and its die-area goals cover the case.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 24 21 14

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - Descriptor 0 fires while dma_req_ready is low, and descriptor 1 fires a cycle later. With no address held in the queue one request is overwritten, and with dma_req_ready registered a taken request is sent a second time. Every later put then gets another put's beats.
     - high
     - Each queue entry holds the whole put, address included. Requests leave the queue in order, and dma_req_ready drives the load enable of the request register directly. Every ready input follows the same rule.
     - test=req_stall. test=random seed=1 and seed=2 under mixed traffic.
     - Pass
   * - R2
     - Row r of group k is needed at cycle 7+r, but row r of group k+1 arrives at 6+r. The scale register and the sums are reloaded by the next group while rows 2 and 3 still need them, so every sustained put is wrong.
     - high
     - A buffer of two groups, and every per-row value (element, sum, scale, address, flags) travels with its row.
     - test=workload, every beat checked bit for bit against the bench's own statement of the number rules. test=numeric against the model's cases (tests/cases/numeric_*).
     - Pass
   * - R3
     - A gap inside a group (beat 3 six cycles late) puts beat 0 out after 21 to 22 cycles, and a wrong bank phase adds a cycle even without gaps. The plan's first figure of 16 cycles was therefore not the worst case, and the limit takes the largest figure of any run.
     - medium
     - The 20-cycle bound applies to gap-free groups. With the three-stage adder the worst case is 18 cycles for data and 19 for scale bytes, parity wait included. With a gap, every beat leaves within 18 cycles of its group's last beat. latency_cycles is printed over gap-free groups only.
     - Both latency bounds, checked in every bench run. test=gaps, with gaps at every position of a group. Sign-off goal bench_max_latency_cycles on the figure that test=workload prints.
     - Pass, largest gap-free latency 19 cycles
   * - R4
     - An in-flight entry lives for about D + 35 cycles. With 16 entries and a DMA latency of 500 cycles the input falls to about 61 elements a cycle.
     - medium
     - 18 entries, which keep full rate up to a DMA latency of 512 cycles.
     - test=workload at a DMA latency of 512 cycles. Sign-off goal bench_in_elements_per_cycle.
     - Pass, 64 elements a cycle
   * - R5
     - After a reset, two puts on slot 3 fire before the first one starts. Both carry a zero-residual flag formed at the fire, and the second throws away the residuals that the first wrote.
     - medium
     - The flag is formed at the put's first beat, which also sets the slot's valid bit.
     - test=same_slot. Model check, zero flag at the first beat.
     - Pass
   * - R6
     - After a core reset in mid-put, the DMA engine still holds beats of the dropped puts and the transport still counts their credits. The untagged read data goes to the wrong puts and the credits never come back.
     - high
     - core_rst_n is the NIC's core-domain reset, synchronous to core_clk, and it also resets the DMA read channel and the transport's credit state. The integration note states the rule.
     - test=core_reset, with the bench's DMA and transport models reset together with the block. The NIC's side of the rule is an integration rule, and no test here covers it.
     - Pass
   * - R7
     - With a two-stage synchronizer, desc_ready is still high in the cycle in which the logic is cleared, so a post is accepted and lost.
     - medium
     - Ready outputs are low from the first cycle in which the block sees reset until every stage behind them has left it.
     - test=core_reset and test=apb_reset, with a post, an event and a beat at reset assertion and in the first cycle after each reset.
     - Pass
   * - R8
     - credit_return has no handshake. Credits returned in the synchronizer's cycles after reset are lost, and no put ever fires.
     - medium
     - credit_return is counted from the first edge after core_rst_n rises. The reset is synchronous and has no synchronizer delay.
     - test=credits, with a credit returned in the first cycle after a core reset.
     - Pass
   * - R9
     - Sign-off adds macro_mw to the SRAM's Liberty power (about 2.8 mW), so a locked 6 mW counted about 8.8 mW for each SRAM. At 3.8 W/mm2 the kit's figures scale to about 3% top drop at a 50 um bump pitch, over the top's 2.0% share.
     - high
     - macro_mw is left out of the locked limits. The project sets it so that each SRAM counts 6 mW in all, and writes the reason beside it. The bump pitch is planned at 35 to 40 um for each rail.
     - Sign-off ir at both levels, with the bump array as power sources (lane run 25 and top run t8 in runs/).
     - Pass at both levels. Lane 0.63% against its 1.0% in run 25. Top 1.83% on VDD and 1.81% on VSS against its 2.0% in run t8, on the revised grid and at the planned 40.32 um bump pitch.
   * - R10
     - The locked cell ceilings (40,000 and 48,000) are twice the estimates, and sign-off allows 1.5 times the ceiling.
     - low
     - No change. The ceiling allows for synthesis settings that move the count by half. The fixed outline is held by the utilization check and by placement, and the planned size is corrected after trial synthesis.
     - Sign-off size at both levels. Floorplan check of utilization after global placement (flow/check/floorplan.tcl, CI step lane_global_place). Planned size in the creeper-tpc specification (section Planned size).
     - Size passes in lane run 25 (14,692 cells of at most 72,000, buffers and ties aside) and top run t8 (16,199 of at most 60,000). The lane's floorplan check after global placement passed on the placement of run 24, which run 25 shares. The top has no such check.

Later cases
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 24 21 14

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - L1
     - A post to descriptor 2 is taken at the edge at which descriptor 2 fires. If the fire read the new fields, the old put would leave with the new slot, page and tag, and the new put would never fire.
     - high
     - The fire takes the old fields and the new post stays armed. It fires only once its own counter reaches its own threshold.
     - test=counters, with the post at every cycle offset around the fire. Model check, post meeting its own fire.
     - Pass
   * - L2
     - A post with the clear flag and an event for the same descriptor are taken at one edge. If the clear came after the event, the event would be lost and the put would wait for one event more than software sent.
     - medium
     - The post is applied first and the event counted after it, so the counter is 1 after that edge.
     - test=counters. Model check, post and event at one edge.
     - Pass
   * - L3
     - The top's IR-drop check had no stated current for the lanes. It would count only the top's own cells, a small part of the power, and pass with the lanes' current left out.
     - high
     - Each lane counts at the top with its full power from the lane's own analysis, SRAMs at 6 mW.
     - Sign-off ir at the top, with each lane's power from the lane's own run (top run t8).
     - Pass in top run t8, with each lane at the 32.37 mW of run 25
   * - L4
     - With a six-bit credit counter, the 64th credit that the transport returns wraps the count to 0. Every wire slot is then reserved and no put fires.
     - high
     - The counter has seven bits and holds up to 64, the most the transport grants.
     - test=credits, with 64 credits returned while the block is disabled and then all used. Model check, credit limit.
     - Pass
   * - L5
     - Software clears slot s at the edge at which a put's first beat on slot s sets the valid bit. If the set won, the slot would stay valid and the next put would read residuals that software meant to discard.
     - medium
     - The clear wins. The put at that edge uses the old valid bit, and the next put on the slot starts from zero residuals. Header bit 40 tells which put that was.
     - test=apb_regs. Model check, slot clear at the first beat. The clear and the first beat cannot be forced to one core edge from the pins, so the run sweeps the clear across the first beat and checks whichever order occurred.
     - Pass, with the order at the meeting edge left to chance

ECO 1 review
------------

The plan of ECO 1 was reviewed by one reader who had no part in it and who got the requirements, the plan and the released documents, RTL and flow scripts. The reader worked cases by reading and ran nothing. The status is that of the trials of the ECO (runs/creeper_tpc_eco1.rst), none of them signed off yet.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 24 21 14

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - E1
     - The plan put the counter at the south end, while FIRED and the read stages sit at the middle of the north end and the reply register at the north-west corner. A counter at the south sends 33 nets about 470 um to the reply register in one cycle, and the only chain at the south is on apb_clk.
     - high
     - The counter, its word and its select sit beside FIRED. The pulse climbs the east strip through four register stages (tpc_completion), and the count edge moves to E + 5. The specification's floorplan text places the register block at the north end.
     - Sign-off timing of creeper_tpc_eco1 at SS and FF, the picture of the routed ECO top, and the bench's exact model of the count edge and read edge in every run.
     - Open. First trial: setup met at every corner, the bench passes on the patched RTL and gate-level netlists. The picture showed the register block's cells packed at FIRED's centre. Spreading the registers (second trial) and padding (third) still left 8 and 2 router markers at the counter's gates; the fourth trial lays the counter out bit by bit over 64 um and routed clean, with setup +40.0 ps at SS on the flow's extraction.
   * - E2
     - Repair on new nets only would reopen slew, hold and port skew on the released nets that the ECO touches or reroutes.
     - high
     - Only new nets are buffered and only new cells resized. The released nets that take new pins get at most three new flops per clock leaf and eight pins per reset or scan-enable net. Slew, hold and port skew are judged again on the whole top by sign-off and flat timing.
     - The ECO's whole sign-off run and the project's flat timing on the ECO top.
     - Open. First trial: electrical and clocks pass on the whole top; hold missed by 19.4 ps on one shift hop into a new flop, whose scan input sat on a released net. Each new scan input now has its own buffer. The fourth trial's own extraction reads hold +11.6 ps at FF and no slew or capacitance over; its sign-off hold and flat timing are not yet run.
   * - E3
     - If the ECO splices the counter in at the reply register while the RTL patch puts it inside the read mux, five release 1.0 registers compute different next states for a read of 0x01C.
     - medium
     - The RTL patch keeps every release 1.0 register and adds the COMPLETED registers under their own names, joined to the old reply at the reply register's inputs, as the ECO does in gates.
     - Sign-off equiv of the ECO netlist against the patched RTL's synthesis, and rtl against the patched RTL.
     - Pass in the first trial (equiv 6 of 6, rtl 6 of 6) and equiv 6 of 6 on the fourth
   * - E4
     - With puts flowing, FIRED read first and COMPLETED 2 us later give a difference that wraps to about 2^32.
     - medium
     - Software reads COMPLETED first and FIRED after it, as the interface note states.
     - The patched bench's workload run, which reads the pair in that order during sustained traffic and holds the difference to the puts in flight.
     - Pass on the patched RTL (bench 16 of 16) and on the gate-level netlists of the first trial (gatesim 24 of 24)

Found after release
-------------------

Two faults of release 1.0 were found after it was signed off, both at the core reset. Neither came from a review of the plan. The mend is a patch on release 1.0's RTL and bench (eco/core_reset), from which make builds the top.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 24 21 14

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - F1
     - A core reset of one cycle meets a burst of fires, and the transport returns one credit at the first edge after it. The credit counter leaves reset two edges before the scheduler and queue, so a put still armed in the old state fires on that credit and is then dropped with its credit. CREDITS reads 0 for 1, and a transport that waits for a put before it returns more credits waits for good.
     - high
     - No put fires while the units' reset stage (unit_rst_n) is low. R8's run returned its credit when no put was ready to fire, which is why it passed.
     - test=core_reset, which sweeps the reset over every cycle of a burst of eight fires and reads CREDITS and a new fire after each.
     - Pass on the mended RTL. On release 1.0's RTL the run fails at offsets 1 to 8.
   * - F2
     - core_rst_n was bounded by a one-period set_max_delay with a false hold path, as if it entered one reset register. Registers in six units across the die take the pin itself, and none of them was checked for hold, so a reset edge could reach some of them one core edge early. The hand-off Liberty had no hold arc for the pin.
     - high
     - core_rst_n has the west input budget in func (0 to 450 ps from the mean clock arrival), and the flow repairs its hold like every other input.
     - Sign-off slack of the top in func at SS and FF, and the model check of the hand-off Liberty.
     - Pass on top run t13, the clean ``make signoff`` of the mended top, which rebuilt t12. On t12, core_rst_n reads setup +82.4 ps at SS and hold +21.8 ps at FF in sign-off's timing, and the model check's core_reset group passes at every corner. Release 1.0 rebuilt to global route and timed with the new constraints: -75.6 ps and -1.9 ps (estimates).
