creeper-tpc specification
=========================

creeper-tpc is the triggered-put compression engine of the NIC. It sits between the PCIe DMA engine on its west edge and the transport on its east edge. Software posts up to eight put descriptors and completion events count them up. A put whose count reaches its threshold reads a 4 KB chunk of BF16 gradients (2,048 elements in 32 beats of 1,024 bits) and sends it on as FP8 E4M3 codes, with one shared scale byte for each block of 32 elements. A stored error-feedback residual is added to every element before it is quantized, and the quantization error is stored back for the next put on the same slot.

At 1.0 GHz the block takes 64 elements a cycle at the west port and sends 512 FP8 bits a cycle at the east port. The ports, their formats and the registers are given in the interface note (Interface of creeper-tpc). This note gives the rules behind them and the plan of the hardware.

Data flow
---------

- The west port register captures every read beat. The dispatcher matches beats to puts by order, cuts each beat into eight slices of 128 bits and gives lane i bits 128i+127 to 128i, with the put's slot and flags.
- The lane partition (tpc_lane) is placed eight times. Each lane takes eight elements a cycle, adds the stored residual to each, finds the block scale over a group of four rows, quantizes the sums and writes the new residuals back.
- The merger packs the eight lanes' codes into tx_data, puts the header and scale bytes on tx_side, and drives the east port register.
- The north region holds the descriptor table, the put scheduler, the in-flight queue, the request port and the credit counter. The APB register block is placed at the middle of the north end, beside the descriptors whose fields it reads, and the core half of the crossing at the north-west corner. The south region holds the APB half of the crossing.

The top drives all eight lanes with the same control at the same edge, so the lanes run in lockstep and the merger needs no alignment buffer. Every value that belongs to a row (element, sum, scale, slot address and flags) travels down the lane pipeline with its row. Nothing is held once per group and read later, because the next group's rows arrive four cycles behind.

Number rules
------------

Elements arrive as BF16 and residuals are stored as BF16. The outputs are E4M3 codes with one E8M0 scale byte for each block of 32 elements. A block is one lane's four rows of one group (four consecutive beats of a put, beats 4g to 4g+3), eight elements a row.

Reading BF16
~~~~~~~~~~~~

- A BF16 value with exponent field 0 (zero or subnormal) is read as +0, whatever its sign.
- A value with exponent field 255 is non-finite (infinity or NaN).
- The residual operand is +0 for every row of a put that carries the zero-residual flag.

Sum
~~~

- The sum of element and residual is computed exactly and rounded once to BF16, to nearest with ties to even.
- A result whose magnitude after rounding is below 2^-126 is written as +0. An exact zero is +0.
- A result that rounds above the largest finite BF16 is an overflow.

Block scale
~~~~~~~~~~~

- The block is non-finite when any of its element or residual operands is non-finite, or any of its 32 sums overflows.
- Otherwise let F be the largest exponent field of the 32 sums (a zero sum counts 0). The scale byte is F - 8 when F is at least 8 and 0 otherwise. An all-zero block thus has scale byte 0x00.
- The scale exponent is X = scale byte - 127, so the clamp at -127 is the floor of 0.
- A non-finite block has scale byte 0xFF.

Quantizer
~~~~~~~~~

- Each sum s is divided by 2^X exactly and rounded to E4M3 (bias 7, three fraction bits, subnormals with exponent field 0 and value m/8 x 2^-6), to nearest with ties to even.
- A magnitude that rounds above 448 is saturated to 448 (code 0x7E with the sign).
- The sign bit of the code is the sign of the sum, also when the magnitude rounds to zero.
- Every code of a non-finite block is 0x7F.

Residual
~~~~~~~~

- The dequantized value is d = code value x 2^X. It is always zero or a normal BF16 value, and exact.
- The new residual is s - d, computed exactly and rounded to BF16 to nearest with ties to even. Results below 2^-126 are written as +0.
- Every residual of a non-finite block is written as +0.

Put rules
---------

- A post arms its descriptor and replaces its threshold, slot, page, tag and restart flag. With the clear flag it also sets the counter to zero.
- An event word adds one to the counter of each descriptor whose bit is set. A counter stays at 2^32 - 1 once there. Posts and events are ordered by the edge at which they are taken. At one edge the post is applied first and the event is counted after it. Software can also set a counter through the DESC_COUNT register, as for a restore of saved state. Such a write is applied after a post and before an event of the same edge.
- A descriptor is eligible when it is armed, its counter is at or above its threshold (unsigned), the block holds at least one credit, the in-flight queue has a free entry, CTRL.ENABLE is set and no core reset is still pending in the descriptor table, scheduler and queue (section Clocks, resets and modes).
- One eligible descriptor fires a cycle, chosen round-robin starting after the last descriptor that fired. Descriptor 0 has the first turn after reset.
- Firing disarms the descriptor, takes one credit and writes the whole put (page, slot, tag, descriptor index, restart flag) into the in-flight queue. In the descriptor, firing clears only the armed bit. The counter, threshold, slot and restart flag keep their values.
- The in-flight queue has 18 entries. An entry is taken at the fire and freed when the put's 32nd beat has been dispatched to the lanes.
- Requests leave the queue in fire order. The DMA engine answers them in the same order, so beats are matched to puts by order alone.
- The zero-residual flag of a put is formed when its first beat is dispatched. It is set when the put's restart flag is set or the slot's valid bit is 0. The slot's valid bit is set at the same edge, and an APB slot clear at that edge wins over the set.
- The credit counter holds up to 64 credits (seven bits), because the transport never grants more than 64 unused credits.

Residual store mapping
----------------------

Row r of slot s (the lane's slice of beat r of a put on slot s) is stored in bank r mod 2 at address 16s + floor(r/2). Bank 0 is S1:S0 and bank 1 is S3:S2, where S0 and S2 hold elements 0 to 3 of the row and S1 and S3 hold elements 4 to 7. A group's four reads start only in an even cycle of the lane's free-running phase bit, so bank 0 is read in even cycles and bank 1 in odd cycles. The residual loop L, from read to write of a row, is odd, so every write falls in the bank that is not being read.

Residual loop and slot reuse
----------------------------

Each lane has four single-port 256x64 SRAMs (fakeram_256x64, through the tpc_sram wrapper). Sixteen slots of 32 rows fill both banks exactly. A group that is complete in an odd cycle waits one cycle for the even phase. The phase bit is cleared by core reset, and all lanes leave reset at the same edge, so their phases agree.

A put on the previous put's slot reads the updated residuals without a bypass. A put reads its 32 rows in order, one a cycle, so a row is read again no sooner than 32 cycles after its previous read, and its write-back comes L = 13 cycles after that read. When the DMA engine delivers back to back, the next put on the slot starts one cycle after the last read of the previous one, well inside the 14-cycle bound.

The SRAMs are never initialised, and a core reset leaves their contents in place. The top's 16 slot valid bits keep a put from using them (see Put rules). Two puts on one slot can fire before the first one starts, which is why the zero-residual flag is formed at the first beat and not at the fire.

Pipeline and latency
--------------------

The table gives the edge that completes each step for row r of a group whose four beats arrive on consecutive cycles, as built. Cycle 0 is the cycle in which the group's first beat is at the west pins. The BF16 adder took three stages, so every step after it is one edge later than in the first plan. The write-data register of the plan was folded into the second residual stage, so L stays 13.

==================================================  ====================================
Step                                                Edge
==================================================  ====================================
West port register (top)                            1 + r
Lane input register                                 2 + r
Group buffer write                                  3 + r
Read start, once row 3 is held and the phase even   5
SRAM read capture                                   6 + r
Operand register (read data, or +0)                 7 + r
BF16 add, three stages                              8 + r to 10 + r
Running block maximum                               11 + r
Group maximum to every row                          14
Quantize, stage 1                                   15 + r
Quantize, stage 2 (lane output register)            16 + r
East port register (top)                            17 + r (scale bytes with row 1, at 18)
Residual, two stages                                17 + r, 18 + r
Residual write (SRAM capture)                       19 + r
==================================================  ====================================

A group that completes in the wrong bank phase waits one cycle. Counted in cycles from the beat at the west pins to its codes at the east pins, the worst case is 18 cycles for the data and 19 for the group's scale bytes, counted from the group's first beat. A group with a gap leaves every beat at most 18 cycles after its last beat, since its last beat then takes the place of row 3 of a gap-free group.

==================================================  ==========  =========
Bound                                               Built       Limit
==================================================  ==========  =========
Port to port, data of a gap-free group              18          20
Port to port, scale bytes of a gap-free group       19          20
Port to port, data after a group's last beat        18          18
Residual loop L, read to write                      13          16
Next put on the same slot, after the last read      1           14
==================================================  ==========  =========

The RTL may move stages, provided L stays odd and at most 15 and the worst case with the parity wait stays at most 20. No design can emit a block before its last beat, so the 20-cycle bound applies to groups whose four beats arrive on consecutive cycles. For a group with a gap the bound is counted from its last beat. The first plan gave 17 cycles there with a two-stage adder, and the third adder stage makes it 18. The BF16 adder is the known risk, because without full adders, half adders and fractional drives its align, add, normalize and round steps may need a third stage. The loop budget allows one.

Two consequences of the number rules keep the datapath small.

- Every exact sum and every s - d is a multiple of 2^-133, so a result below 2^-126 is already exact when it is flushed. The flush can be taken before rounding.
- The difference s - d always fits in eight significant bits when it is at least 2^-126. The dequantize-subtract step needs the flush but never rounds.

The first holds for the sums because both operands are zero or at least 2^-126. The model's check confirms both for s - d over every finite positive sum within 20 binades below the block maximum, for every block maximum. Sums further down quantize to zero and keep themselves as residual, and negative sums mirror positive ones.

Throughput and queue depth
--------------------------

Eight lanes of eight elements give 64 elements a cycle in, and 64 E4M3 codes (512 bits) a cycle out. The scale bytes of a group need 64 sideband bits once every four beats. Beat 0 of a put carries the header, so the scale bytes of group g go with beat 4g+1.

An in-flight entry turns over from one fire to the next fire that reuses it. With a DMA latency of D cycles, the turnaround is about D + 43 cycles. D counts from the edge at which the DMA engine takes the request to the first cycle in which it offers the request's first beat. The turnaround is made up of:

- up to 8 cycles from the condition that frees the entry to the new request at the port (Interface of creeper-tpc, section Latency of a fire),
- D cycles in the DMA engine,
- 32 beats,
- about 3 cycles from the west pins until the 32nd beat is dispatched and the entry is freed.

Full rate needs one put every 32 cycles, so N entries sustain it while 32 N is at least D + 43. With 18 entries that holds for D up to 533 cycles, which covers the requirement of 512 with 21 cycles to spare. Sixteen entries would stop at 469.

Clocks, resets and modes
------------------------

==========  ===================================  =====================================================
Clock       Period                               Domain
==========  ===================================  =====================================================
core_clk    1.0 ns (func), 10 ns (shift)         everything except the APB port
apb_clk     10 ns                                APB interface and its side of the crossing
==========  ===================================  =====================================================

apb_clk is asynchronous to core_clk. Uncertainty is 30 ps for setup and 8 ps for hold, with 5% OCV. In shift mode test_mode and scan_en are 1, both clocks run at 100 MHz and the chains shift.

The crossing is a four-phase request and acknowledge through tpc_sync2. Its paths are bounded at 1.0 ns of data delay (the limit max_delay_ns), and hold is not checked on them. A reset of either side can then neither replay nor silently lose an access.

Each domain has its own active-low reset. Every flop that needs a reset has a synchronous one, because ASAP7 has no scan flop with an asynchronous reset, so the clock must run during reset. core_rst_n is distributed in pipeline stages, all lanes at the same edge. The registers that must act at the first edge of a reset (the readys, the request, transfer and stream valid bits, and the first stage) take the pin itself, so the pin is timed like any other west input (Integration of creeper-tpc, section Reset). The credit counter runs on the first stage, so that it counts credit_return from the first edge at which core_rst_n is high again, and the descriptor table, scheduler, queues and registers on the third. No put fires while the third stage is low. A put chosen in that cycle would take a fresh credit and then be dropped by the reset, and the credit would be lost. apb_rst_n is synchronized in the apb_clk domain and then used as a synchronous reset.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - core_rst_n
     - Disarms every descriptor and clears the counters, the credits, the slot valid bits, the in-flight queue, the header queue and every register, ENABLE included. Puts in progress are dropped and the lanes' phase bits are cleared. The residual SRAMs keep their contents, but no slot is valid afterwards, so the next put on every slot starts from zero residuals. The ports and the APB accesses that meet the reset behave as the interface note states (sections Ports of creeper_tpc and Requests that meet).
   * - apb_rst_n
     - Returns only the APB side of the crossing to idle. Core registers, descriptors, puts and traffic are not affected. The access that the reset cuts and the first access after it end as the interface note states (section Requests that meet).

A core reset also resets the DMA engine's read channel and the transport's credit state, because the read data carries no tag. After a core reset alone, stray beats of dropped puts would be given to new puts and credits held by the transport would never return. The integration note (Integration of creeper-tpc, section Reset) states this as a rule for the neighbors.

Scan
~~~~

Full scan covers every flop except the first stage of each synchronizer. Clock gates are ICGx cells (no SLVT) behind tpc_clock_gate, and they open on scan_en. Chains stay inside their level and clock domain.

============  ===========================================================================
Level         Chains
============  ===========================================================================
tpc_lane      4, on the lane's scan_in[3:0] and scan_out[3:0]
creeper_tpc   32 for the lanes (lane i on bits 4i to 4i+3), 7 for the top's core_clk flops (bits 32 to 38), 1 for the apb_clk flops (bit 39)
============  ===========================================================================

Floorplan
---------

The die is a rectangle 192.51 um wide and 481.14 um tall (2.50 to 1), with the long edges west and east. The derivation below is the plan's, from the estimates; the outline fixed at RTL freeze follows it with the lane that the trial netlist gave (see Frozen outline). The eight lanes are stacked in one column, lane 0 at the south. A west strip holds the west port registers and the dispatcher, and an east strip holds the merger and the east port registers. Each lane's slice then crosses only its strip, and no top signal crosses a lane from west to east. Over a lane the top routes only on M7, which is vertical.

Planned size
~~~~~~~~~~~~

The requirements give the cell counts as estimates: about 24,000 for the lane, about 20,000 for the top and about 212,000 over the block as placed. Synthesis of the frozen RTL replaces them. The lane count stays at 8, the top of the accepted range of 6 to 8, because eight lanes of eight elements are needed for 64 elements a cycle.

==============================  ==========  ===============  =================================
Level                           Estimate    Synthesis        Synthesis, buffers and ties aside
==============================  ==========  ===============  =================================
tpc_lane, each of 8             24,000      15,486           14,692
creeper_tpc, lanes apart        20,000      17,224           16,199
Eight lanes and the top         212,000     141,112          133,735
==============================  ==========  ===============  =================================

- The figures are those of lane run 25 and top run t8, the closing run, on the RTL frozen at commit 3844eb2. Lane run 21 and top run t5 gave the same counts first.
- 133,735 is sign-off's all_levels_cells of run t5, which adds the lane's 14,692 eight times to the top's 16,199. It is a count after synthesis.
- As placed, with the clock trees, repair and hold buffers, the final databases hold 18,156 cells in each lane and 32,611 at the top in lane run 25 and top run t8 (fill, decap, tap cells and macros aside), about 178,000 in all, against the estimate of 212,000 (17,383 and 29,162 in runs 21 and t5).

The planned size is therefore 15,486 cells for each lane and 17,224 for the top, 141,112 over the block after synthesis. No cell was added to reach a size and no function was cut. The counts are what the RTL that meets the function above maps to, and the gap to the estimates is left as it is. The locked ceilings of 48,000 cells for the lane and 40,000 for the top stay unchanged, and sign-off's size check passes at both levels.

Lane
~~~~

The lane's four SRAMs sit in one row across its middle, from west to east::

    west band | S0 (MY) | datapath, elements 0 to 3 | S2 (R0) S1 (MY) | datapath, elements 4 to 7 | S3 (R0) | east band

Each SRAM's pins (M4, on one long edge) face the datapath that uses them, and S2 and S1 abut on their blank edges. The group buffer sits in the west band and the output registers in the east band. The lane's height follows from the SRAM row and its width from the cell area at 54% utilization.

==================================================  ===============================================  =================
Item                                                Derivation                                       Value
==================================================  ===============================================  =================
Scan flops                                          3,500 x 0.36 um2 (SDFHx1, 1.35 x 0.27 um)        1,260 um2
Other cells                                         20,500 x 0.14 um2                                2,870 um2
Standard cells                                                                                       4,130 um2
Rows at 54%                                         4,130 / 0.54                                     7,650 um2
SRAMs with their row halos                          4 x (16.72 + 1.08) x (42.0 + 0.54)               3,030 um2
Lane height                                         42 um SRAM row plus 30 rows above and below      58.32 um (216 rows)
Lane width needed                                   (7,650 + 3,030) / 58.32                          183 um
Lane width                                          190.08 um (3,520 sites)                          51% at 4,130 um2
==================================================  ===============================================  =================

We take 190 um so that the trial netlist can grow by about 5% before the rows reach 54%. The trial synthesis fixes the figure before RTL freeze, and the outline is fixed from it.

Top
~~~

==================================================  ===============================================  =================
Item                                                Derivation                                       Value
==================================================  ===============================================  =================
Lane pitch                                          58.32 + 6 um channel, rounded up to rows         64.53 um
Lane column                                         7 x 64.53 + 58.32                                510.03 um
Core height                                         5.4 south + 510.03 + 24 north, in rows           539.46 um
Core width                                          12 west strip + 190.08 + 12 east strip           214.08 um
Die                                                 core plus 1.08 um of margin on every side        216.24 x 541.62 um
Aspect ratio                                        541.62 / 216.24                                  2.5
==================================================  ===============================================  =================

- The channels between lanes are 6.21 um after rounding (at most 12 um is allowed). They hold only plain rows for repeaters and clock tree buffers.
- A strip is 12 um wide. The west port registers for lane i's 128 bits and the register stages that drive lane i sit in the strip beside lane i.
- The north region (24 um) holds the descriptor table, counters, scheduler, in-flight queue, request port and credit logic. The APB register block (tpc_registers) is placed there too, at the middle, with the core half of the crossing at its west end. The south region (5.4 um) holds the APB interface and the APB half of the crossing.
- Partitions route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power.

Frozen outline
~~~~~~~~~~~~~~

The trial netlist needed less area than the estimate, so the lane was drawn again at 54% starting utilization as 166.32 x 50.76 um, and the top follows from it by the same steps as above:

==================================================  ===============================================  =================
Item                                                Derivation                                       Value
==================================================  ===============================================  =================
Core width                                          12 + 166.32 + 12, up to whole sites              190.35 um
Lane pitch                                          50.76 + 6, up to whole rows                      56.97 um
Lane column                                         7 x 56.97 + 50.76                                449.55 um
Core height                                         5.4 + 449.55 + 24, up to whole rows              478.98 um
Die                                                 core plus 1.08 um on every side                  192.51 x 481.14 um
Aspect ratio                                        481.14 / 192.51                                  2.50
==================================================  ===============================================  =================

Both outlines are goals of the locked limits (die_area_um2).

Port budgets
~~~~~~~~~~~~

A budget is the time used outside the block, counted from the mean clock arrival at the port registers. Every top port is registered right at its edge, and every lane port except clock, reset and scan is registered inside the lane. The top's budgets are the requirement's.

==============================  =======================  ===========
Top interface                   Edge                     Budget
==============================  =======================  ===========
DMA read data                   west                     450 ps
DMA read request                west, north end          450 ps
Transport stream                east                     550 ps
Credit return                   east, north end          500 ps
Descriptor post, events         north                    400 ps
APB                             south                    4 ns on apb_clk
Scan                            west                     4 ns in shift
==============================  =======================  ===========

The lane's budgets follow from the top's floorplan. Each lane input comes from a top register in the west strip beside the lane, and each lane output goes to a top register in the east strip beside it, across at most 12 um.

.. list-table::
   :header-rows: 1

   * - Lane ports
     - Derivation (SS, late)
     - Budget
   * - in_*, core_rst_n, test_mode, scan_en, scan_in
     - 30 ps spread of the top's port registers + 100 ps clock to output of SDFHx1 + 20 ps for the strip
     - 150 ps
   * - out_*
     - 58 ps setup of SDFHx1 + 30 ps spread + 20 ps for the strip, rounded up
     - 120 ps
   * - scan ports in shift
     - the top's 4 ns scan budget + 50 ps for the strip
     - 4.05 ns

The lane input budget holds only if every lane input, the control (in_valid, in_first, in_zero, in_slot) included, is driven straight from a register in the strip beside that lane. Control that is decoded once and then runs along the 510 um lane column cannot meet it.

Power and IR drop
~~~~~~~~~~~~~~~~~

The power estimate is about 0.45 W over 0.117 mm2, or about 3.8 W/mm2. The 32 SRAMs take 192 mW of it at 6 mW each. Sign-off adds power.macro_mw to what the SRAM's Liberty gives (about 2.8 mW at 1 GHz), so macro_mw is set to make each SRAM count 6 mW in all. At the top, each lane counts with its full power from the lane's own analysis, SRAMs included.

The static drop limit of 3% of the supply is shared between the levels, because the top's drop (from the bumps to the lanes' M6 supply pins) and the lane's drop (from those pins to the cells) add.

==============  ==========  =====================================================================
Level           Share       Grid
==============  ==========  =====================================================================
creeper_tpc     2.0%        M7, M8 and M9, fed at a bump array given to sign-off as power sources
tpc_lane        1.0%        M1 rails with M5 and M6 straps, supply pins on the M6 straps
==============  ==========  =====================================================================

At this density we first expected the top's drop to be set by the bump pitch, since M9 is thin. The drop of a mesh fed from a bump array grows with the square of the pitch, and the kit's stock grid scaled to 3.8 W/mm2 gives about 3% at a 50 um pitch, so the top's 2.0% looked like a pitch of at most 50 x sqrt(2/3), about 41 um. We started at 40.32 um for each rail.

The first routed top (run t5) read 2.29% on VDD and 3.28% on VSS at that pitch, and the pitch was not what set the drop:

- Sign-off feeds each lane's current in at the centre and both ends of its M6 supply pins, which are 0.288 um wide. The M6 from those points to the nearest V6 via of the rail gave about 1.2% of each lane's figure. VSS, whose nearest strap stood 4 um from the pin centre, read 0.1 to 0.3% more than VDD.
- No VSS bump stood over the west strip, and the strip's only VSS stacks were at the die edge. Its clock leaves drew VSS along 7 um of M1 and M2 rail, and the worst VSS point (3.28%) was a clock leaf buffer there.

The grid was revised with M7 straps of both rails beside the lanes' pin centres and edges, a second VSS strap in each strip, and the two rails alternating along every bump column. On t5's database sign-off then read 1.83% on both rails at the same 40.32 um pitch (each run of sign-off's ir on t5's layout with only the grid or the bumps changed), so we keep 40.32 um for each rail, which puts two rails every 20.16 um and 28.5 um between neighbouring bumps. Rows at 30.24 um took the figure to 1.45% and 1.36% in the same trial, which is the next step if the lanes' power grows. The drop of the revised grid as routed is given by the top's own sign-off run.

Routed analyses
---------------

``make analyses`` reads the routed lane and top (result folders as make variables, ANALYSIS_LANE_RESULTS, ANALYSIS_TOP_RESULTS and ANALYSIS_LANE_VIEWS) with the flow's own extraction and writes its tables to build/analysis. The figures below are from lane run 26 and top run t9, which rebuild release 1.0 (lane run 25 and top run t8) from the same flow with ``make lane`` and ``make top``. Run 26 repeats the sign-off figures of run 25 exactly. Sign-off was not run on t9. Its ECO added the same 1,540 cells as t8's and one more in the repair on the new routes, and ended at t8's hold slack in the flow's extraction (+11.5 ps at FF and +14.6 ps at SS). Sign-off extracts with its own via resistances, so its slacks can differ from these by a few ps.

Residual loop by stage
~~~~~~~~~~~~~~~~~~~~~~

Every stage of the loop is one cycle, from the edge at which the SRAMs capture the read address to the edge at which they capture the write, so the loop is exactly the 13 edges of the table and L does not depend on timing. Worst setup slack at SS with 5% OCV, lane run 26 (``make analyses``, residual_loop.tsv):

====  ================================  ========  ====================================================================
Edge  Stage                             Slack ps  Worst path
====  ================================  ========  ====================================================================
0     Read address to the SRAMs         +222.6    read_step[0] to u_sram3 addr_in[3]
1     SRAM read to operand register     +459.6    u_sram1 rd_out[57] to operand_residual[121]
2     Adder, order and align            +230.6    operand_gradient[57] to g_adder[3] order_small[1]
3     Adder, add and count              +335.4    g_adder[6] order_subtract to add_raw[11]
4     Adder, normalize and round        +224.7    g_adder[0] add_leading_zeros[0] to sum[7]
5     Block maximum                     +214.6    g_adder[1] sum[13] to delay_max[1][1]
6-8   Delay stages                      +730.5    delay_row[1][1] to delay_row[2][1]
9     Quantizer, code exponent          +257.6    delay_max[3][1] to g_quantize[5] scaled_base[1]
10    Quantizer, round and saturate     +340.1    g_quantize[3] scaled_shift[0] to code[4]
11    Dequantize-subtract               +519.8    g_quantize[1] sum_significand[1] to g_residual[1] stage_difference[7]
12    Residual normalize                +247.0    g_residual[0] stage_difference[1] to residual[8]
13    Residual write data to the SRAMs  +622.3    g_residual[4] residual[8] to u_sram3 wd_in[8]
13    Write address and enable          +332.9    write_valid to u_sram1 addr_in[0]
====  ================================  ========  ====================================================================

The block maximum is the tightest stage and sets the lane's sign-off setup slack (+214.6 ps). The three adder stages keep at least 224 ps, so the adder that the requirements name as the known risk closes with a fifth of the period to spare on the restricted cell list.

West fan-out and east merge
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1,024 west port registers (the dispatch slices' lane_data) all stand in the west strip at x = 1.73 to 12.42 um, and the 576 east port registers (u_merger tx_data and tx_side) all in the east strip at x = 180.09 to 187.92 um, beside the lane column at 13.08 to 179.40 um (top run t9, ``make analyses``, edges_slow.tsv and edges_fast.tsv). Each register sits level with its pin and its lane pin, so no data wire runs along the column.

===============================  ===========  =======  ========  ========  =======  ========  =======
Group                            Connections  Span um  Net um    Setup SS  Hold SS  Setup FF  Hold FF
===============================  ===========  =======  ========  ========  =======  ========  =======
dma_rd_data to port registers    1,024        11.5     6.9       +236.6    +41.1    +373.4    +13.5
Port registers to lane in_data   1,024        10.6     62.9      +577.1    +115.7   +772.2    +40.2
Lane outputs to merger           576          7.9      5.9       +613.7    +77.2    +803.1    +22.7
Merger to tx_data and tx_side    576          11.5     84.7      +259.9    +60.7    +339.9    +24.1
===============================  ===========  =======  ========  ========  =======  ========  =======

Slacks are in ps, with the port budgets of this specification. The span is the longest distance from a driver to its register, lane pin or port, across and along the die, and the net the longest routed net of the group from the database. Lane outputs are out_data and out_scale. The two long nets are scan hops: the QN net of a port register also carries the scan input of the next flop of its chain, about 61 um to the south for lane_gen[4] lane_data[87] and 82 um to the south for u_merger tx_data[180]. Their functional branches run within the strip. The west hold at FF (+13.5 ps on dma_rd_data[922]) is the tightest of these figures, and the east hold at FF is +24.1 ps on tx_data[123].

Area and power by unit
~~~~~~~~~~~~~~~~~~~~~~

Synthesis keeps a name only on flops and macros, so every other cell is counted with the unit that most of its loads belong to (through hold and port buffers), and a cell that only drives output ports with its driver. The lane's own registers are grouped by the sections of its RTL. Lane run 26 and top run t9, ``make analyses`` (units_lane.tsv and units_top.tsv). The power here is vectorless, at the typical corner with every input toggling at an activity of 0.1 and the test controls held at 0, and is an estimate. The workload's power comes from sign-off. Lane run 25 reads 32.37 mW, of which 24.0 mW is in the four SRAMs at 6 mW each, and top run t8 reads 274.0 mW with the lanes, 15.0 mW of it in the top's own cells.

================================  ======  ==========  =========
tpc_lane unit (run 26)            Cells   Area, um2   Power, mW
================================  ======  ==========  =========
u_sram0 to u_sram3 (macros)       4       2,809.0     11.3
g_adder (BF16 adders)             6,169   790.3       6.4
u_buffer (group buffer)           1,279   409.6       0.2
Block maximum and delay stages    1,940   330.1       3.0
g_quantize (quantizers)           2,065   309.2       2.9
Operand register                  1,391   229.2       1.2
g_residual (dequantize-subtract)  1,478   209.1       2.5
Hold buffers                      2,202   160.5       0.8
Clock tree                        591     98.6        2.3
Other registers and ports         1,041   148.6       1.3
Cells outside the SRAMs           18,156  2,685.2     20.5
================================  ======  ==========  =========

================================  ======  ==========  =========
creeper_tpc unit (run t9)         Cells   Area, um2   Power, mW
================================  ======  ==========  =========
u_inflight_queue                  3,786   822.2       0.1
u_desc_table                      4,089   782.0       1.3
Hold buffers                      10,036  731.6       0.5
Clock tree                        3,111   723.5       11.1
u_dispatch_slice (8)              2,361   463.5       1.5
u_merger                          1,393   259.2       0.7
u_registers                       1,299   253.3       0.6
u_request_port                    1,959   181.0       0.1
Port buffers                      1,933   141.3       0.1
Lane scan-input buffers           64      4.7         0.0
Other units                       2,535   363.5       0.6
Cells outside the lanes           32,566  4,725.8     16.6
================================  ======  ==========  =========

Fill, tap, end and tie cells are left out (1,960.7 um2 in the lane, 17,408.4 um2 at the top), and at the top the eight lanes (67,539.2 um2 as macros) count with their own level. The 64 buffers that the ECO puts ahead of the lanes' scan inputs drive only lane pins, so the analysis counts them with the lanes, and the table shows them apart. The areas agree with the flow's final reports (2,685.1 um2 in run 26 and 4,727.8 um2 in t9, the run table's figures for run 25 and t8) to within 2 um2. The SRAMs count here with their Liberty power, about 2.8 mW each, and not with the 6 mW that the grid and the power budget take. The vectorless estimate puts the lane's cells outside the SRAMs at 20.5 mW against 8.4 mW on the workload, so its split by unit shows where the power goes but is not a figure to budget with. The clock tree takes most of the top's own power, 11.1 of 16.6 mW here and 9.3 of 15.0 mW in sign-off's figures for run t7.

ECO 1: completion count
-----------------------

Release 1.0 lets software see when a put fires (FIRED) but not when it has left the block. A driver that wants to reset the core domain or stop the clock cannot tell that the last codes have left the east port and the last residuals have been written. Release 1.1 adds COMPLETED (0x01C, interface note, section APB registers), made as an ECO on the signed-off database of release 1.0.

Count edge
~~~~~~~~~~

Let E be the core edge at which the east port register takes a put's last beat, so that tx_eop is high in the cycle after E. That beat is row 3 of the put's last group, and by the pipeline table (section Pipeline and latency) the east port register takes row r at 17 + r and the SRAMs capture row r's residual at 19 + r. The last residual write is therefore made at E + 2 in every lane, because the lanes run in lockstep and the parity wait and any DMA gap come before the read, never after it. The write is a fixed distance behind tx_eop.

The pulse tx_valid and tx_eop starts beside lane 0, in the east strip, and FIRED lies at the middle of the north end, about 520 um away. It is carried by four register stages (tpc_completion), one core cycle of wire each, and the counter adds it at the next edge.

=============================================  ==========
Step                                           Edge
=============================================  ==========
East port register takes the last beat         E
Last residual write, every lane                E + 2
Completion stages 1 to 4                       E + 1 to E + 4
COMPLETED counts the put                       E + 5
=============================================  ==========

COMPLETED therefore counts a put three edges after its last write. With four stages the count can never run ahead of the write. Fewer stages would still be safe down to two, and the four were chosen for the wire.

Drain rule
~~~~~~~~~~

FIRED counts a put two edges after it fires, and COMPLETED counts it at E + 5, at least 35 cycles later (section Throughput and queue depth). The scheduler reads ENABLE directly, so the last put can fire at the edge at which ENABLE falls, and FIRED counts it two edges later. The write that clears ENABLE completes at the APB port only after the crossing's acknowledge has passed a two-stage synchronizer on apb_clk, at least 20 core cycles after ENABLE falls, so FIRED is final by then. Every put that FIRED counts has been counted by COMPLETED only after its last beat and its last residual write, so COMPLETED equal to FIRED leaves no put in the block, and no tx_valid or residual write follows until ENABLE is set again.

Software reads COMPLETED first and FIRED after it. COMPLETED never exceeds FIRED at any edge and both only grow, so the difference FIRED(second read) minus COMPLETED(first read) is at least the number of puts in flight at either read and is never negative, so it never wraps. In the other order a put that fires and completes between the reads can make the difference negative, which wraps to about 2^32.

Read edge
~~~~~~~~~

A read of COMPLETED takes its word at the same edge as the release 1.0 words. Let A1 be the apb_clk edge at which the APB half raises its request. It is the edge after the one at which the APB half first samples apb_psel high, provided the crossing is idle, which it is from the third apb_clk edge after the previous access's apb_pready. An access that starts earlier waits for the crossing. The core half's synchronizer samples the request at K1, the first core edge after A1 (an edge at the same instant does not see it), and then:

=============================================  ==========
Step                                           Core edge
=============================================  ==========
Request synchronized                           K1 + 1
Command register, command_valid                K1 + 2
Register block takes the select                K1 + 3
Read word taken (FIRED and COMPLETED alike)    K1 + 4
Reply register                                 K1 + 5
=============================================  ==========

The read returns the count as it stands just before K1 + 4. A put counted at K1 + 4 itself is not in the word and is returned by the next read. The interface note leaves the outcome free, and this is the one the design gives.

Reset
~~~~~

The stages and the counter are reset by unit_rst_n, the register block's own stage of the core reset, which follows core_rst_n by three edges. The merger clears tx_eop from the first edge at which it sees core_rst_n low and keeps it low until every stage has left reset, so no stage can take a pulse while unit_rst_n is low. A pulse already in the stages when the reset arrives is cleared with the counter. A put cut off by the reset never sends tx_eop and is never counted, and COMPLETED reads zero after the reset, as FIRED does.

Implementation
~~~~~~~~~~~~~~

The RTL change is a patch in eco/eco1 that make applies to a copy in build/eco1/src. Every register of release 1.0 keeps its function. The counter (completed_q), its select (completed_select_q), its word (completed_word_q) and its read flag (completed_read_q) are new registers in tpc_registers, and the word and flag join the old reply at the inputs of the reply register. A read of 0x01C therefore keeps its release 1.0 error flag up to the reply register, where the read flag clears it. The stages are placed along the east strip and the north end, the counter and its word beside FIRED. The new flops are scan flops on the core_clk tree, each stitched into the core chain of the flop nearest to it, so chains 32 to 38 grow (integration notes, section Scan).

Verification
------------

The reference model (model/tpc_model.py) states the number rules bit-exact on integers and the put order at the transaction level. Its check (model/check_model.py) holds it to typed-in answers derived by hand, to a second statement of the number rules written on fractions, and to the put rules above. The generator (model/gen_numeric_cases.py) writes the numeric cases in tests/cases for the testbench.

=====================  ==========================================================================================
Case file              Content, one line for each
=====================  ==========================================================================================
numeric_in.hex         dma_rd_data beat, 256 hex digits
numeric_out.hex        expected tx_data of that beat, 128 hex digits
numeric_scale.hex      expected scale word of each group (tx_side of beat 4g+1), lane i in bits 8i+7 to 8i
=====================  ==========================================================================================

The cases are six puts on slot 0, the first with the restart flag, so the residuals carry from put to put. They reach zeros, subnormal inputs and results, saturation, NaN, infinity, sum overflow, the scale clamp, exact ties of both roundings, negative values rounding to zero and all-zero blocks. The generator fails when any of these is not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - python3 model/check_model.py
     - 54 passed, 0 failed
   * - python3 model/check_model.py tests/cases/model_bad.txt
     - 0 passed, 1 failed (exit 1), as intended
   * - python3 build/eco1/src/model/check_model.py (the patched copy of ECO 1, after make eco1-src)
     - 57 passed, 0 failed

The testbench runs and the flow runs that cover each hazard of the plan are listed in the design review note (Design review of creeper-tpc).
