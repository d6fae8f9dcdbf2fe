# creeper-tpc

creeper-tpc is the triggered-put gradient compression engine of an 800G NIC. Eight triggered-put descriptors count completion events. When a count reaches its threshold the put fires, a 4 KB chunk of BF16 gradients is read from the DMA engine on the west edge, the stored error-feedback residual is added to each element, every block of 32 elements is quantized to FP8 E4M3 under a shared power-of-two scale, the new residual is written back, and the codes stream to the transport on the east edge at 512 bits a cycle. The block runs at 1.0 GHz on ASAP7 with a restricted cell list. The top (creeper_tpc) holds the descriptors, scheduler, queue, dispatcher, merger and APB registers. The lane partition (tpc_lane) is hardened once and placed eight times, each with four fakeram_256x64 SRAMs.

![placed lane](runs/tpc_lane_placed.png)

The picture is the placed lane (make lane-picture), with S0, S2 and S1, S3 in one row and the pipeline stages in color.

## Targets and results

The lane's figures come from its run 20 (runs/tpc_lane_signoff_3.rst), a whole `signoff run` on the routed lane of runs 18 and 19 with the top RTL of commit 94b8e26. The top's routed figures come from run t1 (runs/creeper_tpc_route.rst), built by `make top` from commit 94b8e26 with the final stage of the commit that added flow/creeper_tpc/rename.tcl. The top has had sign-off's slack and clocks checks only.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Elements in per cycle | at least 64 | 64 | bench test=workload, DMA latency 512 |
| FP8 bits out per cycle | at least 512 | 512 | bench test=workload |
| Port-to-port latency, gap-free groups | at most 20 cycles | 19 (scale bytes), 18 (data) | bench, every run |
| Residual loop, read to write | at most 16 cycles | 13 | lane RTL, assertion in every run |
| Next put on the same slot after the last read | at most 14 cycles | 1 | bench test=same_slot |
| Bench runs | all pass | 12 of 12 | signoff bench |
| Coverage, lines and branches | 90% | 100% and 100% | signoff coverage |
| Mutants caught | 26 of 30, 14 of 20 | passed, 7 survivors listed | signoff mutants |
| Lane cells (synthesis) | 48,000 ceiling | 15,780 (14,965 without buffers) | runs/tpc_lane_floorplan.rst |
| Top cells (synthesis, lanes apart) | 40,000 ceiling | 16,982 (15,988 without buffers) | runs/creeper_tpc_place.rst |
| Lane placed setup WNS, slow corner | no worse than -50 ps | +263.7 ps | runs/tpc_lane_placement.rst |
| Top placed setup WNS, slow corner | no worse than -50 ps | +126.0 ps (ideal clocks, lane views from the routed lane) | runs/creeper_tpc_outline.rst, run 12 |
| Lane routed setup and hold, sign-off | 0 ps | setup +221.3 ps (func, SS), hold +4.6 ps (FF) | signoff, lane, run 20 |
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | signoff, lane, run 20 |
| Top routed setup, sign-off | 0 ps | -5.0 ps (func, SS, 1 endpoint) | signoff slack, top, run t1 |
| Top routed hold, sign-off | 0 ps | -19.9 ps (shift, SS, 3 scan inputs), func passes | signoff slack, top, run t1 |
| Top port skew, clock-pin slew | 50 ps, 60 ps | 51.0 ps, 64.8 ps | signoff clocks, top, run t1 |
| Flat timing, top with eight lanes | 0 ps | func setup +9.7 ps, hold +0.6 ps; shift hold -24.7 ps | flow/flat, run t1 |
| Scan shift, final netlists | every chain | lane 4 chains, top 40 chains with the lanes | tests/scan, lane run 19, top run t1 |
| Four-state reset, final netlists | no unknown control output | passes | tests/fourstate, top run t1 |
| Residual loop and same-slot start, measured | 16 and 14 cycles | 13 and 1 cycles | tests/bounds |
| Lane static IR drop | 1.0% (share of 3%) | 0.36% at 32.7 mW, SRAMs at 6 mW each | signoff ir, lane, run 18 |
| Lane DRC, LVS | clean | no rule beyond the stock ones, LVS clean | signoff drc, lvs, lane, run 18 |
| SLVT share | at most 35% | lane 14.9% placed, top 5.0% placed | flow/audit |
| Removed cells in netlists | none | none | flow/audit, synthesis and placement |
| Top outline | about 2.5 to 1 | 192.51 x 481.14 um (2.50), lane die 166.32 x 50.76 um | runs/creeper_tpc_outline.rst |


## Status

The design is not signed off. The lane gives SIGNOFF PASS (run 20). The top is routed and streamed to GDS (run t1) but has had no whole sign-off run. The misses known so far stand in signoff/pending:

- Top setup -5.0 ps at one input (dma_req_ready) and hold -19.9 ps on three scan inputs in shift, which the flow repairs in func only.
- Top port skew 51.0 ps against 50 ps, and clock-pin slew 64.8 ps against 60 ps on five flops.
- Flat timing fails on the same three scan inputs.

Not done yet: a whole top sign-off run (DRC, LVS, IR drop with the bump array, power), a hold ECO on the routed top (a first script reported hundreds of thousands of router violations and is not in the flow), `make signoff` from a clean checkout, and RTL freeze. The outline proposed for freeze is the one in the table.

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command, which judges every level. Only its SIGNOFF PASS counts as signed off.
- OpenROAD-flow-scripts (in `$FLOW_HOME`) with OpenROAD, Yosys (with read_slang) and KLayout, and the ASAP7 platform.
- Verilator 5 and Icarus Verilog, Python 3 and tclsh.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: runs `make ci` (see below) and ends with a line of passed and failed counts |
| `make platform` | Writes the restricted copy of the ASAP7 platform under build/ |
| `make lane-place` | Lane from RTL through detailed placement |
| `make top-place` | Top through detailed placement, with the lane's views |
| `make top` | Top to GDS, merged with the lane's GDS |
| `make flat-timing` | Flat timing of the top with the eight lane netlists and their SPEF |
| `make signoff` | Every level to GDS, then sign-off and the project's own checks, summed up in build/signoff/summary.txt |
| `python3 model/check_model.py` | Self-check of the reference model |

`make ci` runs the function checks in `signoff` (bench, coverage and mutants at the top, bench and coverage at the lane), the model and four-state checks with their bad cases, the lane flow through global placement with its checks, the audit and floorplan checks on their bad cases, and `signoff --early` on both levels.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | Self-checking testbench and behavioral models of the SRAM and clock gate |
| model/ | Bit-exact reference model and the generator of tests/cases/numeric_* |
| constraints/ | SDC by level and mode |
| flow/ | ORFS settings and hooks by level, cell list, audit, scan and checks |
| signoff/ | Sign-off configurations and the locked limits |
| doc/ | Specification, interface, integration notes and review table |
| runs/ | Table of runs and records of the runs that decided something |
| tests/ | CI script, four-state and scan shift simulations, and test inputs |
