include = ["signoff/creeper_tpc.limits.toml", "signoff/creeper_tpc_bumps.toml"]
design = "build/top/design.json"

[files]
synth = "build/creeper_tpc/results/asap7/creeper_tpc/base/1_2_yosys.v"
odb = "build/creeper_tpc/results/asap7/creeper_tpc/base/6_final.odb"
gds = "build/creeper_tpc/results/asap7/creeper_tpc/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/creeper_tpc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/creeper_tpc_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "tpc_lane"
lef = "build/tpc_lane/views/tpc_lane.lef"
gds = "build/tpc_lane/results/asap7/tpc_lane/base/6_final.gds"
lib = { slow = "build/tpc_lane/views/tpc_lane_slow.lib", typical = "build/tpc_lane/views/tpc_lane_typical.lib", fast = "build/tpc_lane/views/tpc_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement, so the RTL ties scan_out low"

# Drivers and loads of the ports in the mode that the limits leave out. A pin's electrical surroundings are the
# same in both modes, so these repeat the other mode's values and add no budget.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
load_ff = 4.0

[[timing.port]]
name = "dma_*"
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "desc_*"
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "evt_*"
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "credit_*"
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "tx_*"
modes = ["shift"]
load_ff = 8.0

# CLOCK-DOMAIN CROSSINGS
# The APB registers reach the core through a four-phase handshake. Each flag and the core's reset state cross
# through a tpc_sync2, and the operands and the reply are held until the flag that loads them has crossed.
[[crossing]]
scheme = "synchroniser"
from = ["u_crossing_apb.request", "u_crossing_apb.seen", "u_crossing_core.acknowledge", "u_crossing_core.fresh"]
reason = "handshake flags of the APB crossing, each into a tpc_sync2 of the other clock"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_crossing_apb.u_reset_sync.stage1"]
modes = ["func"]
reason = "apb_rst_n is asynchronous and enters the APB domain only through its tpc_sync2"

[[crossing]]
scheme = "reset"
from = ["u_crossing_core.down"]
modes = ["func"]
reason = "the core domain's reset state, read in the APB domain through u_down_sync"

[[crossing]]
scheme = "qualified"
from = ["u_crossing_apb.hold_write", "u_crossing_apb.hold_address", "u_crossing_apb.hold_data"]
to = ["u_crossing_core.command_write", "u_crossing_core.command_address", "u_crossing_core.command_data"]
reason = "held from the request's rise until its acknowledge, and loaded on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_crossing_core.response_error", "u_crossing_core.response_data"]
to = ["u_crossing_apb.apb_pslverr", "u_crossing_apb.apb_prdata"]
reason = "held from the acknowledge's rise, and loaded on the synchronised acknowledge"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["lane_gen[*].u_lane.scan_in"]
modes = ["func"]
reason = "the lanes' chains carry nothing in func mode, where scan_en holds every scan flop on D"

# CONSTANT OUTPUTS AND UNREAD INPUTS
# Fields of the read request word that the interface note fixes (Interface of creeper-tpc, section Read request):
# the byte address below the page and above it, the length of 4096 bytes, and the top bits.
[[allow]]
what = "constant_output"
names = ["dma_req_data[0]", "dma_req_data[1]", "dma_req_data[2]", "dma_req_data[3]", "dma_req_data[4]", "dma_req_data[5]", "dma_req_data[6]", "dma_req_data[7]", "dma_req_data[8]", "dma_req_data[9]", "dma_req_data[10]", "dma_req_data[11]",
  "dma_req_data[60]", "dma_req_data[61]", "dma_req_data[62]", "dma_req_data[63]",
  "dma_req_data[64]", "dma_req_data[65]", "dma_req_data[66]", "dma_req_data[67]", "dma_req_data[68]", "dma_req_data[69]", "dma_req_data[70]", "dma_req_data[71]", "dma_req_data[72]", "dma_req_data[73]", "dma_req_data[74]", "dma_req_data[75]", "dma_req_data[76]", "dma_req_data[77]", "dma_req_data[78]", "dma_req_data[79]",
  "dma_req_data[83]", "dma_req_data[84]", "dma_req_data[85]", "dma_req_data[86]", "dma_req_data[87]", "dma_req_data[88]", "dma_req_data[89]", "dma_req_data[90]", "dma_req_data[91]", "dma_req_data[92]", "dma_req_data[93]", "dma_req_data[94]", "dma_req_data[95]"]
reason = "fixed fields of the read request: address bits 11:0 and 63:60 are zero, the length is always 4096 and bits 95:83 are zero (Interface of creeper-tpc, section Read request)"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word-aligned, and bits 1 and 0 of the APB byte address are ignored (Interface of creeper-tpc, section Ports of creeper_tpc)"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the APB access phase is taken as the cycle after a registered select, which the APB protocol fixes, so the enable carries nothing the port reads"

[[allow]]
what = "unread_input"
names = ["desc_data[5]", "desc_data[6]", "desc_data[7]", "desc_data[12]", "desc_data[13]", "desc_data[14]", "desc_data[15]"]
reason = "reserved fields of the descriptor post, ignored (Interface of creeper-tpc, section Descriptor post)"

# Hand-off abstract and timing models, committed by make handoff-views and built again by make handoff
[[rebuilt]]
committed = "views/creeper_tpc/creeper_tpc.lef"
built = "build/handoff/creeper_tpc/creeper_tpc.lef"

[[rebuilt]]
committed = "views/creeper_tpc/creeper_tpc_*.lib"
built = "build/handoff/creeper_tpc/creeper_tpc_*.lib"
