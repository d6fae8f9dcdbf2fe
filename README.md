# creeper-tpc

creeper-tpc is the triggered-put gradient compression engine of an 800G NIC. Eight triggered-put descriptors count completion events. When a count reaches its threshold the put fires, a 4 KB chunk of BF16 gradients is read from the DMA engine on the west edge, the stored error-feedback residual is added to each element, every block of 32 elements is quantized to FP8 E4M3 under a shared power-of-two scale, the new residual is written back, and the codes stream to the transport on the east edge at 512 bits a cycle. The block runs at 1.0 GHz on ASAP7 with a restricted cell list. The top (creeper_tpc) holds the descriptors, scheduler, queue, dispatcher, merger and APB registers. The lane partition (tpc_lane) is hardened once and placed eight times, each with four fakeram_256x64 SRAMs.

<img src="runs/creeper_tpc_routed.png" alt="routed top" width="180">

The picture is the routed top of run t13 (`make top-picture`, byte for byte the picture of t12): the eight lanes in one column, the west and east strips with the port registers, the north end with the descriptors and the in-flight queue, and the APB crossing at the south end.

## Status

make builds the top from release 1.0's RTL with the core reset mend (eco/core_reset), with core_rst_n timed as a west input. That top is **signed off**. One `make signoff` on a clean checkout of commit 4deca32 gave SIGNOFF PASS for tpc_lane (lane run 28) and creeper_tpc (top run t13), and every project row passed (runs/creeper_tpc_clean_signoff.rst). It rebuilt lane run 27 and top run t12, whose figures had been measured with stages and checks run one by one (runs/creeper_tpc_core_reset.rst): the ECO and the final stage print the same lines, the hand-off views are byte for byte the committed ones, and the sign-off figures are the same. Release 1.0 (below) was signed off against the limits it was released under, and does not meet the core_rst_n budget added since.

The two faults mended since release 1.0 (doc/design_review.rst, section Found after release):

- A core reset of one cycle that met a burst of fires lost the transport's first credit after the reset, and the block could then stop firing. No put now fires while the units' reset stage is low (eco/core_reset/rtl.patch). The bench's core_reset run sweeps a one-cycle reset over a burst of eight fires (eco/core_reset/tb.patch). It fails on release 1.0's RTL at offsets 1 to 8 and passes on the mended copy.
- core_rst_n was bounded by a one-period set_max_delay with a false hold path, although registers in six units across the die take the pin. It now has the west input budget (0 to 450 ps in func, constraints/creeper_tpc_func.sdc, section WEST, CORE RESET), its hold is repaired like every other input's, and the top's Liberty views carry its hold arc.

## Targets and results

The figures come from the clean `make signoff` of commit 4deca32 (lane run 28, top run t13): `signoff run signoff/tpc_lane.toml` (SIGNOFF PASS, 29 passed), `signoff run signoff/creeper_tpc.toml` (SIGNOFF PASS, 30 passed) and the project's rows in build/signoff/summary.txt. The lock check had nothing to judge in that clone, which has no locked limits beside it, and `signoff lock` in the working checkout passes. Runs 28 and t13 repeat the figures of runs 27 and t12.

| Target (specification) | Limit | Measured | Check |
|---|---|---|---|
| Elements in per cycle | at least 64 | 64 | bench test=workload, DMA latency 512 |
| FP8 bits out per cycle | at least 512 | 512 | bench test=workload |
| Port-to-port latency, gap-free groups | at most 20 cycles | 19 (scale bytes), 18 (data) | bench, every run |
| Residual loop, read to write | at most 16 cycles | 13 | lane RTL, assertion in every run |
| Next put on the same slot after the last read | at most 14 cycles | 1 | bench test=same_slot |
| Bench runs | all pass | 16 of 16 (top), 15 of 15 (lane) | signoff bench |
| Coverage, lines and branches | 90% | top 100% and 100% (702 and 257), lane 100% and 100% | signoff coverage |
| Mutants caught | 85% overall, 70% in control | top 28 of 30 and 19 of 20; lane passed | signoff mutants |
| Lane cells (synthesis) | 48,000 ceiling | 15,486 (14,692 without buffers) | lane run 28 |
| Top cells (synthesis, lanes apart) | 40,000 ceiling | 17,536 | top run t13 |
| Lane setup and hold, sign-off | 0 ps | setup +214.6 ps (func, SS), hold +12.0 ps (FF) | lane run 28 |
| Top setup and hold, sign-off | 0 ps | setup +14.9 ps (func, SS), hold +11.3 ps (FF), every mode and corner met | top run t13 |
| core_rst_n, west input budget with hold | 0 to 450 ps, met | setup +82.4 ps (SS, u_merger.tx_eop), hold +21.8 ps (FF, lane 3's slice valid) | signoff slack, t12 |
| Lane clocks | port skew 50 ps, clock-pin slew 60 ps | 31.0 ps at SS; 43.1 ps at TT | lane run 28 |
| Top clocks | port skew 50 ps, clock-pin slew 60 ps | 35.4 ps at SS, 30.1 ps at TT, 30.4 ps at FF; 41.1 ps at TT | top run t13 |
| Data slew, capacitance, fanout | 320 ps, Liberty | top worst slew 253.7 ps at SS, no pin over at either level | signoff electrical |
| Flat timing, top with eight lanes | 0 ps | setup +14.9 ps, hold +11.3 ps over func and shift at both corners | flow/flat, t13 with run 28 |
| Scan shift, final netlists | every chain | lane 4 chains, top 40 chains with the lanes | tests/scan |
| Four-state reset, final netlist | no unknown control output | passes | tests/fourstate |
| Gate-level runs, random and all-ones starts | all pass | 24 of 24 at both levels | signoff gatesim |
| Residual loop and same-slot start, measured | 16 and 14 cycles | 13 and 1 cycles | tests/bounds |
| Static IR drop | lane 1.0%, top 2.0% | lane 0.63%; top 1.84% VDD, 1.81% VSS | signoff ir |
| Power at 1 GHz, test=workload | - | lane 32.37 mW, top 273.5 mW with the lanes | signoff power |
| DRC | clean | both levels: no rule beyond the stock ones | signoff drc |
| Router markers, LVS | none, clean | none, clean at both levels | signoff routing, lvs |
| SLVT share, removed cells | at most 35%, none | lane 11.5%, top 2.7% (final netlists), no removed cell | flow/audit |
| Utilization | - | lane 66.8%, top 79.5% with the lanes | final databases |
| Top outline | about 2.5 to 1 | 192.51 x 481.14 um (2.50), lane die 166.32 x 50.76 um | locked goal die_area_um2, both levels |
| Committed views against the rebuilt ones | equal | equal at both levels | signoff rebuilt |
| Hand-off check | port groups within limits, numeric SDC within 0.01 ps | passes at slow, typical and fast, every mode (t12; not part of `make signoff`, and not run on t13, whose views are t12's) | `make handoff-check` |

The port skew at SS, which failed on t10 (55.9 ps, the merger's port registers early on the east register tree), is mended in the final stage: it swaps the 7 branching buffers of that tree from LVT to RVT of the same size, with no route changed (flow/creeper_tpc/final_pre.tcl, section EAST TREE LATER). t12 is t10's final stage made again with it. `signoff run signoff/creeper_tpc.toml --release` on t12 gave SIGNOFF PASS (31 passed), and on lane run 27 SIGNOFF PASS (30 passed).

What is open:

- Why t10's east tree came out earlier than release 1.0's was not traced. The clean run builds that tree again from the committed scripts, so the port skew no longer rests on a database that make did not build.
- `make handoff-check` is outside `make signoff` and was run on t12, not on t13.
- signoff/pending is empty.

The hold ECO's own extraction left setup at -3.7 ps at SS on u_inflight_queue.head_tag. The final stage's setup swap to SLVT (flow/creeper_tpc/final_pre.tcl) mended that on t10 with 4 cells. On t12 the later east tree gave those paths their slack (their capture registers are on it), and the swap found no cell under its target of +15 ps. The top carries 1,273 cells from the ECO beside the flow's own hold buffers. The mutants that survive on the mended copy are release 1.0's.

## ECO 1 (COMPLETED), deferred

ECO 1 adds COMPLETED at 0x01C, which counts the puts that have left the east port and written their last residuals (doc/interface.rst, section APB registers; doc/spec.rst, section ECO 1). It was made as an ECO on release 1.0's final database, and its fourth trial routed clean, with setup +39.6 ps at SS and hold +11.6 ps at FF in a partial sign-off run (runs/creeper_tpc_eco1.rst). It is deferred and not signed off.

- Its patched copy (`make eco1-src`, eco/eco1 applied after eco/core_reset) carries the mend, and CI runs its bench, coverage and mutants.
- Its layout scripts (flow/eco1, `make eco1`, `make eco1-picture`, `make handoff-eco1`, `make signoff-eco1-checks`) were written for release 1.0's database, which make no longer builds. They stay in the tree, outside `make signoff`, `make handoff` and CI, and run as recorded at commit 9577f7f.

## Release 1.0, closing run

The closing run gave SIGNOFF PASS for tpc_lane (29 passed) and creeper_tpc (30 passed), and every project row passed: scan shift of all chains, the four-state reset, flat timing in func and shift at both corners, the audit and SLVT share of each final netlist, the residual-loop and same-slot bounds and the latency row. signoff/pending was empty then. The release runs that followed, `signoff run --release` on each level on the closing run's databases with the committed views of 40e4eb5, gave SIGNOFF PASS for tpc_lane (30 passed) and creeper_tpc (31 passed).

What the closing run changed against t7 (runs/creeper_tpc_signoff_3.rst): the ECO stage puts two buffers ahead of each lane scan input, since the lane's view carries its scan_in hold checks without the OCV on the lane's own clock path (flat timing of t7 had read -8.1 ps there in shift), and it repairs slew again on its own routes, where a full route had left one net at 321.3 ps against 320 on a scratch trial.

Figures worth noting:

- Port skew at the top is 40.2 ps at SS against the limit of 50, just over the 40 ps aimed at. The gap lies in the east strip, whose registers extract about 19 ps ahead of the mean where the global routes put them at it; the tree was not changed.
- The top carries 10,036 hold buffers, 5,657 of them in the chains between the inputs and their port registers (4.7 for each west data input, counted on the rebuild t9; the earlier figure of 5.7 counted the port buffers too). Every input budget counts from the mean clock arrival with no minimum delay, so each port register needs 45 to 60 ps of hold delay at the fast corner (runs/creeper_tpc_signoff_2.rst, section Hold buffers).

The requirements' cell counts were estimates. Synthesis of the frozen RTL gives 15,486 cells per lane and 17,224 at the top, 141,112 over the eight lanes and the top (133,735 without buffers and ties), and the placed design holds about 178,000 (32,611 cells at the top and 18,156 in each lane), against the estimate of 212,000. No cell was added to reach a size and no function was cut, and the lane count stays at 8, the top of its 6 to 8 range (doc/spec.rst, section Planned size).

## Release 1.0

- Version 1.0, built from commit 2c66538 (flow, RTL and scripts) with the top's Liberty views of 40e4eb5, by the closing run above, and judged by `signoff run --release` at both levels: SIGNOFF PASS.
- Hand-off set, written by `make handoff` into build/handoff (`make signoff` builds it before the sign-off rows):

| View | Files | Target |
|---|---|---|
| GDS | creeper_tpc.gds (the top merged with the eight lanes), tpc_lane.gds | `make handoff` (from `make top` and `make lane`) |
| LEF abstract | creeper_tpc.lef, tpc_lane.lef, committed in views/ | `make handoff`, `make handoff-views` |
| Liberty, slow, typical and fast | creeper_tpc_*.lib, tpc_lane_*.lib, committed in views/ | `make handoff`, `make handoff-views` |
| Netlist | creeper_tpc.v, tpc_lane.v, with the hold and ECO cells | `make handoff` |
| SPEF by corner | creeper_tpc_*.spef, tpc_lane_*.spef | `make handoff` |
| SDC by mode | *_func.sdc, *_shift.sdc, as signed off (they source /opt/signoff/sdc.tcl) | `make handoff` |
| SDC by mode and corner | *_func_slow.sdc to *_shift_fast.sdc, with each port budget's clock reference written as a number | `make handoff` |
| Constraint check | port slacks under the numeric SDC against the signed-off SDC, every mode, corner and port group, within 0.01 ps | `make handoff-check` (`make test-handoff-sdc` shows it failing on a shifted reference); the SDC by corner and this check came after release 1.0 and were run on its rebuild t9 |
| Model check | the top's Liberty against the routed top by port group | `make handoff-check` |
| Cell-list audit | flow/audit/audit_netlist.tcl; reports build/signoff/audit_*.log | `make signoff` (rows audit) |

- Known limitations: core_rst_n was constrained with a one-period bound and a false hold path, so its hold was never checked and the Liberty views give it no hold arc, which the limits added after release do not allow (Status above); port skew at the top is 40.2 ps at SS (limit 50), just over the 40 ps aimed at, from the east strip's routed clock; the top carries 10,036 hold buffers because the input budgets have no minimum delay; the lane's timing view carries no OCV on the lane's own clock path for its scan_in hold checks, so the top's ECO buffers those inputs and only flat timing judges them; 2 of the top's 30 mutants survive (sign-off's mutants check passes, 85% bar), and survivor 29 rests on the exhaustive adder comparison of `make test-adder`. The integration notes (doc/integration.rst) give the outline, pins, power, clocks, resets, scan and the ECO procedure.

## RTL freeze

The RTL is frozen at commit 3844eb2, which armed the lane's assertions by reset (the RTL of lane runs 21 to 25 and top runs t5 to t8). From here on an RTL change needs a reason from a report, a review or a failing test, and the commit that makes it names that reason. The last change before freeze was called for by a failing test: the top's gate-level runs stopped in the lane's loop check from random starts, before the first reset edge.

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
| `make top` | Top to GDS, merged with the lane's GDS, with the hold ECO after routing (`make top-eco`) and the setup swap to SLVT ahead of the final database (`make top-final`) |
| `make flat-timing` | Flat timing of the top with the eight lane netlists and their SPEF |
| `make signoff` | Every level to GDS, the hand-off views, then sign-off and the project's own checks, summed up in build/signoff/summary.txt |
| `make top-src`, `make eco1-src` | The copies that make builds from: release 1.0's sources with the core reset mend (build/top/src), and ECO 1's copy with the mend and its own patches (build/eco1/src) |
| `make eco1`, `make eco1-picture` | ECO 1 on release 1.0's final database and its picture (run at commit 9577f7f; outside make signoff and CI) |
| `make handoff` | Hand-off views of the top and the lane into build/handoff: GDS, LEF abstract, Liberty by corner, netlist, SPEF by corner and SDC by mode and by corner |
| `make handoff-check` | Holds the top's Liberty arcs to its routed top, and the numeric SDC's port slacks to the signed-off SDC's at every mode and corner (`make test-handoff-check` and `make test-handoff-sdc` show both failing on bad inputs) |
| `make handoff-views` | Copies the LEF and Liberty of the top and the lane into views/ |
| `make analyses` | Residual-loop stage slacks, the west fan-out and east merge, clock insertion by corner, area and power by unit, into build/analysis |
| `make lane-picture`, `make top-picture`, `make top-ir-map` | Layout pictures and the top's drop map, into runs/; they read the databases as they stand and never start a stage |
| `make test-adder` | Exhaustive comparison of the BF16 adder behind mutant survivor 29, with a bad copy that must fail (about 13 minutes) |
| `python3 model/check_model.py` | Self-check of the reference model |

`make ci` runs the function checks in `signoff` (bench, coverage and mutants at both levels), the model and four-state checks with their bad cases, the lane flow through global placement with its checks, the audit and floorplan checks on their bad cases, and `signoff --early` on both levels, and the same function checks and model check on the patched copy of ECO 1. The top's checks run on its mended copy.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | Self-checking testbench and behavioral models of the SRAM and clock gate |
| eco/ | Patches on release 1.0's RTL, bench, model and design file: the core reset mend (eco/core_reset), from which make builds the top, and ECO 1 (eco/eco1) |
| model/ | Bit-exact reference model and the generator of tests/cases/numeric_* |
| constraints/ | SDC by level and mode |
| flow/ | ORFS settings and hooks by level, cell list, audit, scan and checks |
| signoff/ | Sign-off configurations and the locked limits |
| doc/ | Specification, interface, integration notes and review table |
| runs/ | Table of runs and records of the runs that decided something, layout pictures and the drop map |
| views/ | Committed hand-off abstracts and timing models of both levels (generated by make handoff-views) |
| tests/ | CI script, four-state and scan shift simulations, and test inputs |
