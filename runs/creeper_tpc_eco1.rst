ECO 1 on the released top: trials
=================================

ECO 1 adds COMPLETED (0x01C) to release 1.0 as an ECO on the released top's final database (doc/spec.rst, section
ECO 1). This record covers the rebuild of release 1.0 that gives the ECO its start database and four trials of the ECO
stage (``make eco1``) on it. The fourth trial's route ended clean. No trial is signed off yet, and the release run
of 1.1 has not been made.

Start database
--------------

The build folder of the closing run was not on this machine, so release 1.0 was built again from synthesis with
``make lane`` and ``make top`` at the flow of commit 2c66538 (lane run 26, top run t9). A first attempt of the top's
route was killed by the kernel for memory (a Verilator build of the top's bench at 5.8 GB per compile ran beside it)
and was started again from its global route. The lane's sign-off run gave run 25's figures and, after the lane's
hand-off copy, SIGNOFF PASS::

    SIGNOFF PASS tpc_lane: 30 passed; not applicable: frozen, antenna, levels, faults
    figures: ... cell_area_um2=2685.1 ... power_mw=32.373 ... setup_slack_ns=0.21462 hold_slack_ns=0.01201

The top's ECO stage repeated t8's: 1,540 new cells, one cell in the repair round, and the same slacks::

    eco after   slow  setup     39.8 ps (tns       0.0)  hold     14.6 ps (tns       0.0)
    eco after   fast  setup    254.3 ps (tns       0.0)  hold     11.5 ps (tns       0.0)

The top's own sign-off run was not repeated on t9.

============================  ==============  =============================================
Stage (wall time)             Lane run 26     Top t9
============================  ==============  =============================================
Synthesis to placement        4 min           7 min
Clock tree, global route      3 min           9 min
Detailed route                18 min          62 min (after the restart), 12 threads
Release ECO (hold, reroute)   -               103 min, two whole routes
Final report and GDS          1 min           2 min
============================  ==============  =============================================

First trial
-----------

``make eco1`` on t9 (00:24 to 01:40): the ECO's logic synthesized alone gave 301 cells (70 flops), placed beside
FIRED and along the east strip with every released cell locked, then 15 slew and 30 hold buffers on new nets,
352 of 80,643 fillers replaced, 2,013 nets stripped and routed in about 70 minutes (8 threads, beside the lane's sign-off run,
``make analyses`` and a CI run). The router ended its eight passes with 82 markers. The sign-off run of the trial
(build/signoff/creeper_tpc_eco1.log) passed equiv, rtl, frozen (pins, pin order, outline, placement), bench,
gatesim 24 of 24, coverage, crossings, structure, clocks, electrical, power, ir and the timing set-up checks, and
failed on::

    FAIL  routing      3 of 22 items passed
            fail opens: 251 of 34571 signal nets open: eco1_038 (u_completion.stage_q[2]$_SDFF_PN0_/QN ...
    FAIL  parasitics   0 of 3 items passed
            fail SS: 251 of 34545 loaded nets have no or partial parasitics ...: eco1_reply_error, eco1_reply_data_0 ...
    FAIL  slack        24 of 30 items passed
            fail hold/func/FF: -0.019376 ns (at least 0), u_inflight_queue.entry_gen[3].tag_q[21]$_DFF_P_/QN to
            u_completion.stage_q[3]$_SDFF_PN0_/SI; 3 of 12537 endpoints miss
    ERROR rebuilt      the release 1.1 views were not yet written

Causes and fixes, each committed for the second trial:

- 251 opens. Incremental global routing was started only before the repair, after the ECO's cells and nets had
  been made, so those nets got no guides and the detailed router did not route them. It now starts before the
  first new cell (7ddbbbe).
- Hold -19.4 ps on a shift hop into a new flop. The new flop's scan input was put on the released net of the hop it
  joined, which the repair may not buffer. Each new scan input now gets its own buffer and net, and hold is
  repaired 30 ps inside on new nets, since a hop repaired to 15 ps on estimated wires read -0.5 ps routed (1539d4d).
- 82 router markers, shorts and cut spacing on M2 and V2 to V3 around (95, 474) um. The picture of the trial
  (creeper_tpc_eco1_routed.png) shows why: every register was seeded on FIRED's centre and legalization packed
  them and their gates into one block. The registers are now spread over 40 um of the north end, the nets within
  2 um of a new cell are stripped as well, and the ECO's route may run 20 passes (1539d4d).
- Stage gates in the lane channels. The ECO's synthesis shared one reset buffer between the four stages and the
  counter, whose net pulled the stages' reset gates halfway across the die, with 13 repair buffers on the way. The
  stages now take the reset through a port of their own (stage_rst_n) and join the reset tree beside them.

Second trial
------------

The stage with those fixes, run again in the build folder with ``make eco1`` (8 threads, alone on the machine):
295 logic cells, one resize for slew, 103 hold buffers and 70 scan-input buffers on new nets, 468 new or changed
cells, 501 fillers replaced and 4,338 nets listed for the route, of which 3,735 had wires to strip. The ECO stage
took 10 minutes and the route 2 h 16 min. The router's markers fell quickly at first and then stalled::

    pass        0      1     2     3     4     5 ...    13 ...  19
    markers  7813   1265   838   377   353   338 ...   104 ...   8

All eight lay within 2 um of (95, 474) um, shorts and spacing on M2 and M3 between new nets and the rails
(5_eco1_drc.rpt). The cells there show why: 143 new cells had been legalized into a window of 7 by 7 um beside
FIRED that held 118 released cells, because each gate is seeded at the mean of the cells it connects, and the
counter's increment ties every bit to its neighbours, so its gates met at the middle of the registers. The
extraction after the route read setup +39.6 ps at SS and hold +17.3 ps at SS and +11.7 ps at FF.

A round of its own on those markers was tried on that database in a scratch folder: the nets of each marker and of
the cells within 1 or 0.5 um of it lost their wires and the router ran again. Three attempts (1 um with every net,
1 um and 0.5 um with nets of at most eight pins) stopped in their first pass with DRT-1231 on the scan enable of a released flop beside the cluster
(u_desc_table.entry_gen[4].count_q[1], pin SE), whose net had been stripped with them. The round is not in the
flow.

Third trial
-----------

New and changed cells keep two free sites on either side while they are legalized. The window held 131 new cells
in place of 143, and the route ended its 20 passes with two markers at the same place (a short on M2 between
eco1_049 and eco1_227, and cut spacing on V3 of eco1_056). The run was stopped there.

Fourth trial
------------

The counter and its word now lie in two rows 2 um apart, bit by bit over 64 um of the north end, with the
select and read flags at the row ends, and the padding stays. Each bit's gates are then seeded between that bit's
two registers. The trial ran with the committed scripts in a scratch work folder on the same start database (8
threads, beside the third trial's route): 295 logic cells, 122 hold buffers and 70 scan-input buffers, 487 new or
changed cells, 490 fillers replaced, 4,840 nets listed for the route. The ECO stage took 3 minutes and the route
69 minutes, and it ended clean at its tenth pass::

    pass        0      1     2   ...     6     7     8     9
    markers  7530   1001   670   ...    15     8     8     0

The check after the route, on the flow's own extraction::

    eco after   slow  setup     40.0 ps (tns       0.0)  hold     18.4 ps (tns       0.0)
    eco after   fast  setup    253.9 ps (tns       0.0)  hold     11.6 ps (tns       0.0)
    eco after   slew 0, capacitance 0 pins over the limits

Its databases were copied into the build folder's eco1 variant, and the final report and the merged GDS were made
there with the flow's own targets (30 minutes). ``make eco1`` has not yet built this trial in the build folder
itself, so the next ``make eco1`` runs the stage again from release 1.0's database. The picture
(creeper_tpc_eco1_routed.png, ``make eco1-picture``) is this trial's: the counter's rows at the north end, the
stages up the east side, and single hold and scan-input buffers in the channels between the lanes beside the core
chains' flops there.

The core chains grow to these lengths (scan_chains.txt of the trial): 32: 786, 33: 812, 34: 812, 35: 788, 36: 788,
37: 794, 38: 795, 39: 133 (release 1.0: 786 or 787 each, 39: 133).

Before and after
----------------

==================================  ==================  ===============  ===============  ===============
Figure                              Release 1.0 (t8)    First trial      Second trial     Fourth trial
==================================  ==================  ===============  ===============  ===============
New or changed cells                -                   346              468              487
Fillers replaced                    -                   352              501              490
Nets listed for the route           -                   2,013            4,338            4,840
Route (8 threads), passes           -                   about 70 min, 8  136 min, 20      69 min, 10
Router markers                      0                   82               8                0
Setup SS, flow extraction           +39.8 ps (t9)       -                +39.6 ps         +40.0 ps
Hold SS and FF, flow extraction     +14.6, +11.5 ps     -                +17.3, +11.7 ps  +18.4, +11.6 ps
Hold, sign-off                      +11.5 ps FF         -19.4 ps FF      not run          see below
==================================  ==================  ===============  ===============  ===============

A sign-off run of part of the configuration on the fourth trial (``signoff run signoff/creeper_tpc_eco1.toml --only
frozen,goals,routing,parasitics,slack,electrical,lvs,equiv``, build/signoff/creeper_tpc_eco1_t4)::

    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        30 of 30 items passed
    PASS  frozen       4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    ERROR goals        4 of 8 items passed
    figures: ... setup_slack_ns=0.039621 hold_slack_ns=0.011647

The ECO's four goals passed: cells_added 487 (at most 600), cells_moved 0, cells_removed 0 and nets_rerouted 4,133
(at most 6,000). The other four goals are the top's bench and die-area figures, which that partial run does not
measure, hence the error. A second partial run (build/signoff/creeper_tpc_eco1_t4b) passed placement, grid,
macros, corners, power, ir, clocks, exceptions, constrained and sdc: power 273.7 mW with the lanes (release 1.0:
274.0 mW) and static drop 1.81% (release 1.0: 1.83% VDD, 1.81% VSS). Not yet run on this trial: drc, gatesim,
bench, coverage, mutants, rtl, crossings, structure, rebuilt and record. Setup is +39.6 ps at SS (release 1.0: +36.8 ps on t8) and hold +11.6 ps at FF in both
modes (release 1.0: +11.5 ps).

Not done yet: ``make eco1`` of the fourth trial's scripts in the build folder, the ECO's whole sign-off run with
--record, the 1.1 hand-off views and their commit, flat timing, scan shift and the four-state run on the ECO top,
and ``make signoff`` on a clean checkout with ``signoff run --release`` at the three levels.
