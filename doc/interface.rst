Interface of creeper-tpc
========================

This note gives what the neighbors and software see of creeper-tpc: its ports, the formats on them, the APB registers, and the outcome wherever two requests meet on one descriptor, slot or register. The number formats and the put rules are given in the specification (the section Number rules and the section Put rules). A testbench can be written from these two documents alone.

Clocking of the ports
---------------------

Every port but the APB port and scan belongs to core_clk. A transfer on a valid/ready port takes place at a rising edge of core_clk at which valid, ready and core_rst_n are all high. At an edge where core_rst_n is low no transfer takes place, whatever valid and ready show. The APB port belongs to apb_clk and follows the APB protocol (AMBA 3 APB, with wait states and PSLVERR).

Every output is driven by a register. Every input is captured by a register at the edge of the block before any logic, except dma_req_ready, which drives the load enable of the request register directly.

Ports of creeper_tpc
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - core_clk
     - in
     - 1
     - west
     - Core clock, 1.0 GHz
   * - core_rst_n
     - in
     - 1
     - west
     - Core reset, active low, synchronous to core_clk
   * - apb_clk
     - in
     - 1
     - south
     - APB clock, 100 MHz, asynchronous to core_clk
   * - apb_rst_n
     - in
     - 1
     - south
     - APB reset, active low, asynchronous
   * - dma_rd_valid
     - in
     - 1
     - west
     - A read data beat is offered
   * - dma_rd_data
     - in
     - 1024
     - west
     - Read data beat, 64 BF16 elements, element k in bits 16k+15 to 16k
   * - dma_rd_ready
     - out
     - 1
     - west
     - The block takes a beat at this edge
   * - dma_req_valid
     - out
     - 1
     - west
     - A read request is offered
   * - dma_req_data
     - out
     - 96
     - west
     - Read request (see Read request)
   * - dma_req_ready
     - in
     - 1
     - west
     - The DMA engine takes the request at this edge
   * - tx_valid
     - out
     - 1
     - east
     - A compressed beat is on tx_data and tx_side
   * - tx_sop
     - out
     - 1
     - east
     - First beat of a put
   * - tx_eop
     - out
     - 1
     - east
     - Last (32nd) beat of a put
   * - tx_data
     - out
     - 512
     - east
     - 64 E4M3 elements, element k in bits 8k+7 to 8k
   * - tx_side
     - out
     - 64
     - east
     - Sideband: header or scale bytes (see Transport stream)
   * - credit_return
     - in
     - 1
     - east
     - One credit returned in this cycle
   * - desc_valid
     - in
     - 1
     - north
     - A descriptor post is offered
   * - desc_data
     - in
     - 128
     - north
     - Descriptor post (see Descriptor post)
   * - desc_ready
     - out
     - 1
     - north
     - The block takes the post at this edge
   * - evt_valid
     - in
     - 1
     - north
     - A counter event word is offered
   * - evt_inc
     - in
     - 8
     - north
     - Bit d adds one to descriptor d's counter
   * - evt_ready
     - out
     - 1
     - north
     - The block takes the event word at this edge
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1 each
     - south
     - APB control
   * - apb_paddr
     - in
     - 12
     - south
     - APB byte address, bits 1 and 0 ignored
   * - apb_pwdata
     - in
     - 32
     - south
     - APB write data
   * - apb_prdata
     - out
     - 32
     - south
     - APB read data, valid with apb_pready
   * - apb_pready
     - out
     - 1
     - south
     - Ends the access phase
   * - apb_pslverr
     - out
     - 1
     - south
     - Error response, valid with apb_pready
   * - test_mode
     - in
     - 1
     - west
     - 1 in every test mode
   * - scan_en
     - in
     - 1
     - west
     - 1 while the chains shift
   * - scan_in
     - in
     - 40
     - west
     - Chain inputs (lane i on bits 4i+3 to 4i, top core_clk chains on 38 to 32, apb_clk chain on 39)
   * - scan_out
     - out
     - 40
     - west
     - Chain outputs, numbered as scan_in

dma_rd_ready, desc_ready and evt_ready are low from the first cycle after an edge at which core_rst_n is low, and rise only when every stage behind them has left reset. desc_ready and evt_ready rise at the third edge after the first edge at which core_rst_n is high again. dma_req_valid and tx_valid are low over the same span. desc_ready and evt_ready are high at all other times. dma_rd_ready is high only while a request has been taken by the DMA engine and not all of its 32 beats have arrived.

In func mode test_mode and scan_en are 0. In shift mode both are 1.

Descriptor post
---------------

.. list-table::
   :header-rows: 1

   * - Bits of desc_data
     - Field
   * - 2:0
     - Descriptor index
   * - 3
     - Clear: the counter is set to zero by this post
   * - 4
     - Restart: the put starts from zero residuals
   * - 7:5
     - Reserved, ignored
   * - 11:8
     - Residual slot
   * - 15:12
     - Reserved, ignored
   * - 47:16
     - Threshold, unsigned
   * - 95:48
     - DMA page, bits 59 to 12 of the chunk's byte address
   * - 127:96
     - Transport tag

Read request
------------

.. list-table::
   :header-rows: 1

   * - Bits of dma_req_data
     - Field
   * - 63:0
     - Byte address: bits 59 to 12 are the descriptor's page, all others zero
   * - 79:64
     - Length in bytes, always 4096
   * - 82:80
     - Descriptor index of the put
   * - 95:83
     - Zero

dma_req_valid and dma_req_data stay unchanged until the DMA engine takes the request. Only a core reset clears dma_req_valid before that. The DMA engine answers requests in the order it takes them, with exactly 32 beats each, and may leave any number of idle cycles between beats.

Transport stream
----------------

A put leaves as 32 beats in the order its read beats arrived, with tx_sop on the first and tx_eop on the last. tx_sop and tx_eop are low while tx_valid is low. Beat b carries, in tx_data, the E4M3 codes of elements 64b to 64b+63 of the chunk. Lane i's bytes are bits 64i+63 to 64i, from read data bits 128i+127 to 128i. Beats of one put are not necessarily on consecutive cycles, and puts leave in the order they fired.

.. list-table::
   :header-rows: 1

   * - Beat of the put
     - tx_side
   * - 0
     - The put's header
   * - 4g+1, g = 0 to 7
     - Scale bytes of group g, lane i's in bits 8i+7 to 8i
   * - all others
     - Zero

.. list-table::
   :header-rows: 1

   * - Bits of the header
     - Field
   * - 31:0
     - Transport tag of the put
   * - 35:32
     - Residual slot
   * - 38:36
     - Descriptor index
   * - 39
     - Restart flag as posted
   * - 40
     - Zero residuals were used: restart, or the slot held no valid residuals when the put's first beat was dispatched
   * - 63:41
     - Zero

Latency is counted in cycles, from the cycle in which a beat is taken at the west pins to the cycle in which its codes are on tx_data with tx_valid high. For a group whose four beats are taken in consecutive cycles, every beat shows at most 18 cycles after it was taken, and the group's scale bytes at most 19 cycles after the group's first beat. With gaps inside a group, every beat of the group shows at most 18 cycles after the group's last beat. tx_valid has no ready: each credit that the transport returns stands for room for one whole put.

credit_return is sampled at every edge at which core_rst_n is high, also the first edge after a core reset ends, and adds one credit. The transport never has more than 64 credits returned to the block and not yet taken by a fire. A credit is taken when a put fires.

APB registers
-------------

Every register is held in the core domain and reached through the crossing, so an access takes several apb_clk cycles. Offsets are byte addresses on apb_paddr. An access to an offset not in the table ends with apb_pslverr high, reads zero and writes nothing. A write to a read-only register is ignored without error, and a read of SLOT_CLEAR gives zero.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ID
     - RO
     - 0x43545043
     - Block identifier
   * - 0x004
     - CTRL
     - RW
     - 0
     - Bit 0 ENABLE: puts may fire. Other bits read zero and are ignored on write.
   * - 0x008
     - CREDITS
     - RO
     - 0
     - Bits 6:0, credits held
   * - 0x00C
     - QUEUE
     - RO
     - 0
     - Bits 4:0, entries of the in-flight queue in use (0 to 18)
   * - 0x010
     - SLOT_VALID
     - RO
     - 0
     - Bit s: slot s holds valid residuals
   * - 0x014
     - SLOT_CLEAR
     - WO
     - 
     - Writing 1 to bit s clears slot s's valid bit. Bits 31:16 are ignored.
   * - 0x018
     - FIRED
     - RO
     - 0
     - Puts fired since core reset, wraps at 2^32
   * - 0x01C
     - COMPLETED
     - RO
     - 0
     - Puts completed since core reset, wraps at 2^32 (release 1.1)
   * - 0x100 + 0x10 d
     - DESC_COUNT(d)
     - RW
     - 0
     - Counter of descriptor d. A write sets it, as for a restore of saved state.
   * - 0x104 + 0x10 d
     - DESC_THRESHOLD(d)
     - RO
     - 0
     - Threshold of descriptor d
   * - 0x108 + 0x10 d
     - DESC_STATE(d)
     - RO
     - 0
     - Bit 0 armed, bits 7:4 slot, bit 8 restart

Every register, ID included, is cleared or loaded with its reset value by a core reset.

Release 1.0 has no register at 0x01C, so an access there ends with apb_pslverr high. Release 1.1 adds COMPLETED, and its other registers are those of release 1.0.

A put is completed once its last beat has left the east port and the last residual write of that put has been made in every lane. COMPLETED counts the put at the fifth core edge after the edge at which tx_eop rises for its last beat. The last residual write is made at the second edge after that one, so the count never runs ahead of the write.

Software that must know the block is empty, before a core reset or a clock stop, clears CTRL.ENABLE and then reads COMPLETED and FIRED in that order until they are equal. Once the write of CTRL has completed no put fires, and with COMPLETED equal to FIRED no put is in the block: no tx_valid follows and no lane writes a residual. A put is in flight from its fire until it is counted, and its request leaves at dma_req_valid at least one edge after the fire. Read in that order, FIRED minus COMPLETED (modulo 2^32) is at least the number of puts in flight at either read and never wraps. Read the other way round, a put that fires and completes between the two reads can make COMPLETED exceed FIRED.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A post and an event for one descriptor at one edge
     - The post is applied first (its clear, if set, zeroes the counter), then the event adds one.
   * - A post to an armed descriptor
     - The post replaces every field and leaves the descriptor armed. The old put either fires whole, with its own fields, at or before that edge, or never fires. Which one depends on the cycle (order free). The new put fires only once its own counter, counted from the post, reaches its own threshold.
   * - A post to a descriptor at the edge at which it fires
     - The fire takes the old put's fields. The new put is armed.
   * - Two or more descriptors eligible at once
     - One fires a cycle, in round-robin order starting after the last descriptor that fired (descriptor 0 first after reset).
   * - An event on a counter at 2^32 - 1
     - The counter stays at 2^32 - 1.
   * - An APB write of DESC_COUNT(d) and a post or an event for d at one core edge
     - The post is applied first, then the write, then the event adds one to the written value.
   * - A post or an event for descriptor d and an APB read of d's registers
     - The word holds the post or event if it was taken at core edge K1 + 2 or earlier, and not if it was taken later (specification, section ECO 1, Read edge).
   * - An APB slot clear and a put's first beat on that slot at one core edge
     - The clear wins: the valid bit is 0 after the edge. The put uses the old valid bit, so the next put on the slot starts from zero residuals.
   * - An APB slot clear and a put's first beat on that slot, order as seen at the pins
     - Order free. The first put on the slot whose first beat is dispatched after the clear takes effect starts from zero residuals. Header bit 40 tells which put that was.
   * - Two puts on one slot in flight
     - The second reads the residuals that the first wrote. The zero-residual decision is made at each put's first beat.
   * - A read of COMPLETED at the core edge at which the count changes
     - Either value may be returned (order free). The design returns the value before the change, and the next read sees the new one. A read takes its word at one core edge, which the specification gives (section ECO 1, Read edge), and a count that changes at that same edge is not yet in the word.
   * - A read of COMPLETED and FIRED with puts in flight
     - Each read returns the count at its own edge. Read COMPLETED first: FIRED minus COMPLETED is then at least the number of puts in flight at either read.
   * - A write to COMPLETED
     - Ignored without error, as for every read-only register. Release 1.0 ends it with apb_pslverr.
   * - A core reset while a put is in the block
     - COMPLETED is cleared with FIRED, and a count still on its way for a put whose tx_eop came just before the reset is dropped with it. A put cut off by the reset never sends tx_eop and is never counted.
   * - An APB access while the core domain is in reset
     - It ends with apb_pslverr high, reads zero and writes nothing.
   * - An APB access while core_clk is stopped
     - apb_pready stays low until core_clk runs again, then the access completes normally.
   * - An APB access when the core reset starts or ends
     - Either it completes normally or it ends with apb_pslverr (order free). It is never executed twice, never hangs, and a write that ends with an error may have been done only if a core reset followed it, which clears it again. An access that starts more than two apb_clk cycles after core_rst_n rises completes normally.
   * - An APB reset during an access
     - The access is dropped on the APB side. A write may or may not take effect (order free). The next access after the APB reset completes normally, with extra wait states until the crossing is idle.
   * - An APB access that starts in the first apb_clk cycle after apb_rst_n rises
     - apb_pready stays low until the APB side has left reset, then the access completes normally.

Latency of a fire
-----------------

A put whose descriptor is armed, whose counter has reached its threshold, with a credit held, a free queue entry, ENABLE set and no other descriptor eligible, shows its request on dma_req_valid at most 8 edges after the edge that completed the last of these conditions, provided the request register is empty.

Lane partition ports
--------------------

tpc_lane is placed eight times. The top drives every lane with the same control at the same edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - core_clk, core_rst_n
     - in
     - 1 each
     - Clock and the top's pipelined synchronous reset
   * - test_mode, scan_en
     - in
     - 1 each
     - Test controls
   * - scan_in, scan_out
     - in, out
     - 4 each
     - Scan chains
   * - in_valid
     - in
     - 1
     - A row is offered (no ready)
   * - in_first
     - in
     - 1
     - The row is row 0 of a put
   * - in_zero
     - in
     - 1
     - The put starts from zero residuals, with every row of the put
   * - in_slot
     - in
     - 4
     - Residual slot, with every row of the put
   * - in_data
     - in
     - 128
     - Eight BF16 elements, element j in bits 16j+15 to 16j
   * - out_valid
     - out
     - 1
     - A row of eight E4M3 codes is offered
   * - out_sop, out_eop
     - out
     - 1 each
     - Row 0 and row 31 of a put
   * - out_scale_valid
     - out
     - 1
     - out_scale holds a group's scale byte (with the group's row 1)
   * - out_data
     - out
     - 64
     - Eight E4M3 codes, element j in bits 8j+7 to 8j
   * - out_scale
     - out
     - 8
     - E8M0 scale byte of the group
