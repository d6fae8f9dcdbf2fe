# creeper-tpc

creeper-tpc is the triggered-put gradient compression engine of an 800G NIC. Eight triggered-put descriptors count completion events. When a count reaches its threshold the put fires, a 4 KB chunk of BF16 gradients is read from the DMA engine on the west edge, the stored error-feedback residual is added to each element, every block of 32 elements is quantized to FP8 E4M3 under a shared power-of-two scale, the new residual is written back, and the codes stream to the transport on the east edge at 512 bits a cycle. The block runs at 1.0 GHz on ASAP7 with a restricted cell list. The top (creeper_tpc) holds the descriptors, scheduler, queue, dispatcher, merger and APB registers. The lane partition (tpc_lane) is hardened once and placed eight times, each with four fakeram_256x64 SRAMs.

![placed lane](runs/tpc_lane_placed.png)

The picture is the placed lane of run 21 (make lane-picture), with S0, S2 and S1, S3 in one row and the pipeline stages in color.

## Targets and results

The figures come from lane run 21 (runs/tpc_lane_signoff_4.rst) and top run t5 (runs/creeper_tpc_signoff_1.rst), both built by `make lane` and `make top` from an empty build folder and judged by whole `signoff run`s and the project's own rows (`make signoff-checks`), with the files of commit 86aeb78. The routed top is runs/creeper_tpc_routed.png.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Elements in per cycle | at least 64 | 64 | bench test=workload, DMA latency 512 |
| FP8 bits out per cycle | at least 512 | 512 | bench test=workload |
| Port-to-port latency, gap-free groups | at most 20 cycles | 19 (scale bytes), 18 (data) | bench, every run; latency row 19 cycles |
| Residual loop, read to write | at most 16 cycles | 13 | lane RTL, assertion in every run |
| Next put on the same slot after the last read | at most 14 cycles | 1 | bench test=same_slot |
| Bench runs | all pass | 16 of 16 (top), 15 of 15 (lane) | signoff bench |
| Coverage, lines and branches | 90% | top 100% and 100%, lane 100% and 100% | signoff coverage, in CI |
| Mutants caught | 26 of 30, 14 of 20 | passed at both levels | signoff mutants |
| Lane cells (synthesis) | 48,000 ceiling | 15,486 (14,692 without buffers) | lane run 21 |
| Top cells (synthesis, lanes apart) | 40,000 ceiling | 17,224 (16,199 without buffers) | top run t5 |
| Lane setup and hold, sign-off | 0 ps | setup +210.4 ps (func, SS), hold +10.4 ps (FF) | lane run 21 |
| Top setup and hold, sign-off | 0 ps | setup +41.4 ps (func, SS), hold +4.7 ps (func, FF), every mode and corner met | top run t5 |
| Lane clocks | port skew 50 ps, clock-pin slew 60 ps | 39.8 ps; **66.8 ps at TT on 10 flops** | lane run 21 |
| Top clocks | port skew 50 ps, clock-pin slew 60 ps | **61.2 ps at SS (334 of 1,809), 50.7 ps at TT; 87.2 ps at TT on 5 flops** | top run t5 |
| Top data slew | 320 ps | **347 ps on 3 pins** | top run t5 |
| Flat timing, top with eight lanes | 0 ps | setup +41.4 ps; **hold -15.6 ps (func, fast)**; shift passes | flow/flat, t5 |
| Scan shift, final netlists | every chain | lane 4 chains, top 40 chains with the lanes | tests/scan, runs 21 and t5 |
| Four-state reset, final netlist | no unknown control output | passes | tests/fourstate, t5 |
| Gate-level runs, random and all-ones starts | all pass | 24 of 24 at both levels | signoff gatesim |
| Residual loop and same-slot start, measured | 16 and 14 cycles | 13 and 1 cycles | tests/bounds |
| Static IR drop | lane 1.0%, top 2% | lane 0.46%; **top 2.29% VDD, 3.28% VSS** | signoff ir, runs 21 and t5 |
| Power at 1 GHz, test=workload | - | lane 32.63 mW, top 275.4 mW with the lanes | signoff power |
| DRC | clean | both levels: no rule beyond the stock ones | signoff drc |
| Router markers, LVS | none, clean | lane clean; **top 4 M3 markers, 1 short of _06999_ to VDD** | signoff routing, lvs |
| SLVT share, removed cells | at most 35%, none | lane 12.2%, top 2.8% (final), no removed cell | flow/audit |
| Utilization | - | lane 66.1%, top 79.1% with the lanes | final databases |
| Top outline | about 2.5 to 1 | 192.51 x 481.14 um (2.50), lane die 166.32 x 50.76 um | runs/creeper_tpc_outline.rst |

Figures in bold miss their limit.

## Status

The design is not signed off. Lane run 21 gives SIGNOFF FAIL on one check, clock-pin slew. Top run t5 meets setup and hold at sign-off in both modes and at every corner and passes DRC, equivalence, gate-level simulation, crossings and structure, and the rest stands open. Every miss has its row in signoff/pending:

- Lane clock-pin slew 66.8 ps of 60 at TT, at the far end of a leaf routed mostly on M2 and M3.
- Top port skew 61.2 ps of 50 at SS. The trunks run on M5 and extract 41 to 92 ps later than the wire figures that balanced them, most in the north end. Top clock-pin slew 87.2 ps on 5 merger flops.
- Top: 4 router markers on M3 beside the grid's stacks, one of them a short to VDD that LVS also reports; static drop 2.29% (VDD) and 3.28% (VSS) against 2%; data slew 347 ps on 3 pins.
- The top's levels check, which follows the lane's verdict.
- Flat-timing hold -15.6 ps at the fast corner in func, where the port budgets count from the mean arrival over every register, lanes included.

`make signoff` runs the same steps as above (`make lane`, `make top`, `make signoff-checks`); it has not been run as one command on a clean checkout.

## RTL freeze

The RTL is frozen at commit 3844eb2, which armed the lane's assertions by reset (the RTL of lane run 21 and top run t5). From here on an RTL change needs a reason from a report, a review or a failing test, and the commit that makes it names that reason. The last change before freeze was called for by a failing test: the top's gate-level runs stopped in the lane's loop check from random starts, before the first reset edge.

At freeze:

- Coverage of lines and branches is 100% and 100% at both levels (`signoff` coverage, run in CI at both levels), against the bar of 90%.
- The top's outline is 192.51 x 481.14 um (2.50 to 1, the long edges west and east), from the lane die of 166.32 x 50.76 um at 54% utilization at the start (runs/creeper_tpc_outline.rst).
- The lane has 15,486 cells after synthesis and the top 17,224 with the lanes apart.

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
| `make top` | Top to GDS, merged with the lane's GDS, with the hold ECO after routing (`make top-eco`) |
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
