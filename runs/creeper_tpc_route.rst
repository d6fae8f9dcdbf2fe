creeper_tpc clock tree, routing and final database
==================================================

.. image:: creeper_tpc_routed.png
   :width: 300

The picture (``make top-picture``) is the routed top of run t1, north up. The top is routed on M2 to M7 with the eight lanes as hardened blocks, from the lane views of lane run 19. Run t1 is the first top run from synthesis to GDS by ``make top`` on one commit (94b8e26, with the final stage of the commit after it). No top sign-off run has been made yet, so the figures below come from the flow's own reports and from the project's flat timing.

Clock wires estimated too slow
------------------------------

Run 12 was the first routed top. Its final report had hold misses at every input of the dispatch slices::

    slow  core_clk registers  5507  354.3  399.3  470.0  115.6
    -31.3 slack (VIOLATED)  dma_rd_data[881] to lane_gen[6].u_dispatch_slice/lane_data[113]$_DFF_P_/D (slow)
    -42.1 slack (VIOLATED)  (fast)

The placed tree had been balanced with the platform's clock-wire figures (51 ohm/um and 0.14 fF/um), and these put the long trunks and the lane branch about 90 ps later than extraction did. The tree was then unbalanced once routed, and the input registers that it clocked late lost their hold margin. The clock wires are now estimated with figures fitted to the extracted arrivals of run 12 (flow/creeper_tpc/rc.tcl). The placed skew fell from 115.6 to 37.9 ps at SS, and the routed skew is 62.7 ps.

Clock buffers named as their nets
---------------------------------

The top's clock hooks gave each new buffer and the net it drives the same name. Verilog can't declare both, so Icarus refused the final netlist. OpenSTA also reads a SPEF node NAME:N on such a net as a pin of the instance, so 297 clock nets of t1 lost their parasitics with only a warning. The flow's own report then showed setup -44.4 ps at SS and hold -12.2 ps at FF. The final stage now renames these instances before the netlist, DEF and SPEF are written (flow/creeper_tpc/rename.tcl). The layout does not change.

Results of run t1
-----------------

=================================  ===================  ===================
Figure                             Run 12               Run t1
=================================  ===================  ===================
Clock skew, core_clk, SS (routed)  115.6 ps             62.7 ps
Insertion delay, core_clk, SS      354 to 470 ps        352 to 415 ps
Global route overflow              0                    0
Detailed route violations          3 (M3 to VSS)        0
Setup WNS, func, SS (flow)         +20.2 ps             +27.0 ps
Hold WNS, func, SS / FF (flow)     -31.3 / -42.1 ps     +13.3 / +0.6 ps
Standard cells                     29,508 after GRT     36,231 with 7,530 taps
Hold and repair buffers            about 10,400         11,120
Utilization                        -                    79% with lanes, 18.8% of the core in standard cells
=================================  ===================  ===================

Run 12 read its SPEF with the same name fault, so its figures are shown as the flow reported them.

Flat timing (flow/flat) of t1 with the eight routed lanes and each copy's SPEF, in ps:

======  ======  =========  =========  ========  ========
Mode    Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS
======  ======  =========  =========  ========  ========
func    slow    +9.7       0          +13.3     0
func    fast    +266.0     0          +0.6      0
shift   slow    +295.3     0          -24.7     -55.5
shift   fast    +537.3     0          -20.2     -52.9
======  ======  =========  =========  ========  ========

Flat timing ran on copies with the clock buffers renamed, before the final stage renamed them. The shift misses are on three scan inputs (scan_in[32], scan_in[33] and scan_in[39]) that reach a dispatch slice and the APB crossing with no hold buffer. The flow leaves scan_en and test_mode free and repairs hold in func only, so these paths were never repaired. Flat timing also counts the lanes' registers in the mean clock arrival that port budgets start from. That mean is 10 to 14 ps later than the top's own, so the top's sign-off will read these misses smaller.

Sign-off timing of run t1
-------------------------

``signoff run signoff/creeper_tpc.toml --only slack,clocks`` on run t1::

    fail setup/func/SS: -0.004981 ns (at least 0), dma_req_ready to u_inflight_queue.waiting_q[3]$_SDFF_PN0_/D; 1 of 12439 endpoints miss
    fail hold/shift/SS: -0.01986 ns (at least 0), scan_in[32] to lane_gen[4].u_dispatch_slice/lane_data[123]$_DFF_P_/SI; 3 of 11281 endpoints miss
    fail port_skew/func/SS/core_clk: 0.051011 ns (at most 0.05), lane_gen[3].u_dispatch_slice/lane_data[0]$_DFF_P_/CLK at 0.3884, mean 0.4394; 17 of 1809 port registers over
    fail slew/func/TT: 64.758 ps (at most 60), u_header_queue.entry_gen[1].entry_q[25]$_DFF_P_/CLK; 5 of 5644 pins over

The setup miss is an input with 450 ps of external delay whose path passes three hold buffers. The scan-input hold misses match flat timing. Each stands in signoff/pending.

The scan shift simulation shifted every chain of t1's final netlist with the lanes' netlists (40 chains, PASS, 240 s), and the four-state run found no unknown control output after reset (PASS, 65 s).

What failed or was not run
--------------------------

- A hold ECO on the routed database was tried twice on run 12's database. A new OpenROAD session that loads the routed database and calls detailed_route after incremental global routing reported 230,000 to 500,000 violations in its first pass, even with guides kept only for the 8,132 nets to redo. Both runs were stopped, and the second was killed when memory ran out. The ECO is not in the flow.
- The top has had no whole sign-off run, only slack and clocks. Detailed routing took two hours on a loaded machine.
- The GDS is merged with the lane's GDS, but no DRC or LVS has been run on it.
