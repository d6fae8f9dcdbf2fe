# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# Functional mode holds the test controls low, so the scan muxes select D and the clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk core_rst_n apb_clk apb_rst_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {dma_rd_valid dma_rd_data[*] dma_req_ready credit_return}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {desc_valid desc_data[*] evt_valid evt_inc[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports scan_in[*]]
set_load 4 [get_ports {dma_rd_ready dma_req_valid dma_req_data[*] desc_ready evt_ready}]
set_load 4 [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[*]}]
set_load 8 [get_ports {tx_valid tx_sop tx_eop tx_data[*] tx_side[*]}]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]

# WEST, DMA READ DATA
set west_data_in [get_ports {dma_rd_valid dma_rd_data[*]}]
set_input_delay {*}$core_edge -max 450 $west_data_in
set_input_delay {*}$core_edge -min 0 $west_data_in
set_output_delay {*}$core_edge -max 450 [get_ports dma_rd_ready]
set_output_delay {*}$core_edge -min 0 [get_ports dma_rd_ready]

# WEST, DMA READ REQUEST
set west_request_out [get_ports {dma_req_valid dma_req_data[*]}]
set_output_delay {*}$core_edge -max 450 $west_request_out
set_output_delay {*}$core_edge -min 0 $west_request_out
set_input_delay {*}$core_edge -max 450 [get_ports dma_req_ready]
set_input_delay {*}$core_edge -min 0 [get_ports dma_req_ready]

# WEST, CORE RESET
# core_rst_n is synchronous to core_clk and has the west input budget. Registers across the die take the pin itself:
# the reset pipeline and live flag (tpc_reset), the ready registers (tpc_desc_table), the request register
# (tpc_request_port), the transfer and ready registers (tpc_dispatcher), the valid bit of each dispatch slice and the
# east port registers (tpc_merger). All of them must see a reset edge at the same core edge.
set_input_delay {*}$core_edge -max 450 [get_ports core_rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports core_rst_n]

# EAST, TRANSPORT STREAM
set east_stream_out [get_ports {tx_valid tx_sop tx_eop tx_data[*] tx_side[*]}]
set_output_delay {*}$core_edge -max 550 $east_stream_out
set_output_delay {*}$core_edge -min 0 $east_stream_out

# EAST, CREDIT RETURN
set_input_delay {*}$core_edge -max 500 [get_ports credit_return]
set_input_delay {*}$core_edge -min 0 [get_ports credit_return]

# NORTH, DESCRIPTORS AND EVENTS
set north_in [get_ports {desc_valid desc_data[*] evt_valid evt_inc[*]}]
set north_out [get_ports {desc_ready evt_ready}]
set_input_delay {*}$core_edge -max 400 $north_in
set_input_delay {*}$core_edge -min 0 $north_in
set_output_delay {*}$core_edge -max 400 $north_out
set_output_delay {*}$core_edge -min 0 $north_out

# SOUTH, APB
set apb_edge [at_mean_arrival apb_clk]
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_edge -max 4000 $apb_in
set_input_delay {*}$apb_edge -min 0 $apb_in
set_output_delay {*}$apb_edge -max 4000 $apb_out
set_output_delay {*}$apb_edge -min 0 $apb_out

# SOUTH, APB RESET
# apb_rst_n is asynchronous and is sampled only by its own tpc_sync2 on apb_clk. Its wire is bounded to one core
# period, and hold is left to the synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports apb_rst_n]

# APB TO CORE CROSSING
# Every path between the clocks is a four-phase request, an acknowledge or a held operand that is sampled only
# after a tpc_sync2 flag. Each is bounded to one core period, so the operands settle before the flag can arrive,
# and hold is left to the synchronizers.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# SCAN
# The chains carry nothing in this mode and their ports have no budget here. They are bounded to one core period
# so that no path is left open, and hold is checked in the shift constraints.
set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_in[*]]
set_false_path -hold -from [get_ports scan_in[*]]
set_max_delay 1000 -ignore_clock_latency -to [get_ports scan_out[*]]
set_false_path -hold -to [get_ports scan_out[*]]
