# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# Shift holds both test controls high, so every scan flop takes SI and every clock gate stays open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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

# FUNCTIONAL PORTS
# The DMA, transport, descriptor and event ports and core_rst_n carry nothing while the chains shift and have no
# budget in this mode. They are bounded to one core period so that no path is left open, and their hold is checked
# in func.
set functional_in [get_ports {core_rst_n dma_rd_valid dma_rd_data[*] dma_req_ready credit_return desc_valid
  desc_data[*] evt_valid evt_inc[*]}]
set functional_out [get_ports {dma_rd_ready dma_req_valid dma_req_data[*] tx_valid tx_sop tx_eop tx_data[*]
  tx_side[*] desc_ready evt_ready}]
set_max_delay 1000 -ignore_clock_latency -from $functional_in
set_false_path -hold -from $functional_in
set_max_delay 1000 -ignore_clock_latency -to $functional_out
set_false_path -hold -to $functional_out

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
# Chain 39 holds the apb_clk flops and chains 0 to 38 the core_clk flops.
set core_edge [at_mean_arrival core_clk]
set scan_in_core {}
set scan_out_core {}
for {set chain 0} {$chain < 39} {incr chain} {
  lappend scan_in_core [get_ports "scan_in\[$chain\]"]
  lappend scan_out_core [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_edge -max 4000 $scan_in_core
set_input_delay {*}$core_edge -min 0 $scan_in_core
set_output_delay {*}$core_edge -max 4000 $scan_out_core
set_output_delay {*}$core_edge -min 0 $scan_out_core
set_input_delay {*}$apb_edge -max 4000 [get_ports {scan_in[39]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[39]}]
set_output_delay {*}$apb_edge -max 4000 [get_ports {scan_out[39]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[39]}]
