creeper_tpc placement, scan enable and placed state
====================================================

These runs were on the first lane outline (146.88 x 58.86 um). The lane views were written from the lane's placed database (one session a corner, lane clock ideal), so every figure below that crosses a lane pin rests on that abstract and is an estimate.

Scan enable
-----------

Run 6 came within 5 ps of setup but left scan_en unbuffered. The flow read the func constraints, whose case analysis holds scan_en at 0, and the resizer does not repair a constant net, so the SE pins of 5,302 scan flops and 37 clock gates hung on one input buffer::

   lane_gen[3].u_dispatch_slice/lane_data[123]$_DFF_P_/SE  320.00 2899.13 -2579.13 (VIOLATED)

Shift timing and the slew limits would both fail on that net. The flow now reads ``build/creeper_tpc/creeper_tpc_flow.sdc``, which make writes from the func constraints without their ``set_case_analysis`` lines, so scan_en and test_mode are ordinary nets in the flow. Sign-off still holds them by case analysis in each mode.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ns)
     - TNS (ns)
     - Slew violations
   * - 6, case analysis in the flow
     - -0.004
     - -0.009
     - every SE pin, worst -2,579 ps
   * - 7, flow constraints without it
     - +0.049
     - 0
     - 23, worst -51 ps

Runs 6 and 7 were also synthesized from different RTL, and an earlier pass of run 6 on older RTL read +35 ps, so the change in slack is not from the scan enable alone.

Placed state, run 7
-------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 173.07 x 545.94 um (3.15 to 1)
   * - Cells after synthesis, lanes excluded
     - 16,982, of which 994 buffers (15,988 without)
   * - Cells after placement, lanes and taps excluded
     - 18,962, of which 2,923 buffers (16,039 without)
   * - Flops and clock gates
     - 5,309 and 37, all flops scan but the six first synchronizer stages
   * - Standard cell area
     - 3,110 um2, about 13% of the rows outside the lanes
   * - SLVT share of placed cells
     - 843 of 18,962 (4.4%)
   * - Setup WNS and TNS, slow corner
     - +0.049 ns, 0
   * - Hold, ideal clocks
     - -0.3 ps
   * - Bumps
     - 70 VDD and 52 VSS on M9 at a pitch of 40.32 um for each rail

The nearest paths to the limit, from ``report_checks`` on ``3_place.odb``::

   Startpoint: u_dispatcher.beat_q[0]$_SDFFE_PN0P_
   Endpoint: lane_gen[0].u_dispatch_slice/lane_zero$_DFF_P_
     51.1  566.1 ^ _23833_/Y (AND2x2_ASAP7_75t_SL)
     90.9  868.9 ^ place3857/Y (BUFx6f_ASAP7_75t_L)
         49.0   slack (MET)

- u_dispatcher beat count to the zero-residual flag of every dispatch slice (+49 ps). The flag is formed in the north end and runs 470 um down the west strip to lane 0's slice, about 300 ps of it in four repeaters.
- APB crossing, u_crossing_apb.hold_address to u_crossing_core.command_address (221 ps left of the 1 ns bound).

Run times on three threads, from the last repeat of run 7: synthesis 28 s, floorplan with scan swap, lanes, pins and grid 44 s, placement 4 min 50 s (global placement 2 min 48 s), lane views 26 s, 6 min 7 s in all. The repeat gave the same slack and cell counts.

Open after this run:

- 23 slew violations of up to 51 ps on repeaters of the long north-to-south nets and on the test_mode input buffer, left for the repair after the clock tree.
- The outline is 3.15 to 1, against about 2.5 to 1 in the requirements, because the lane came out 146.88 um wide. Holding 2.5 to 1 would need strips of about 35 um.
- Not run: clock tree, routing, hold repair, IR drop on the bump array, and timing with the lane's own routed views.
