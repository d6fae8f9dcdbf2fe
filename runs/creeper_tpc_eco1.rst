ECO 1 on the released top: first trials
=======================================

ECO 1 adds COMPLETED (0x01C) to release 1.0 as an ECO on the released top's final database (doc/spec.rst, section
ECO 1). This record covers the session that built it: the rebuild of release 1.0 that gives the ECO its start
database, the first trial of the ECO stage (``make eco1``) with its sign-off run, and a second trial of the stage
with the fixes that the first one called for. Neither trial is signed off, and the release run of 1.1 has not been
made.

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

The fixed stage ran on t9's database in a scratch copy of the work folder: 295 logic cells, one resize for slew,
103 hold buffers on new nets, 70 scan-input buffers, 468 new or changed cells, 501 fillers replaced, 4,338 nets
stripped for the route, and 26 nets without guides (the released top's own count). Its route, with up to 20 passes on 8 threads beside a CI run, ended pass 0 with 7,813 markers (the first trial: 4,720) and had not finished when the session ended, so this trial has no result.

Before and after
----------------

==================================  ==================  ==========================  ==========================
Figure                              Release 1.0 (t8)    ECO 1, first trial          ECO 1, second trial
==================================  ==================  ==========================  ==========================
Cells added, moved, removed         -                   346, 0, 0 (352 fillers)     468, 0, 0 (501 fillers)
Nets stripped and rerouted          -                   2,013                       4,338
Setup, sign-off SS                  +36.8 ps            see report                  not run
Hold, sign-off                      +11.5 ps FF         -19.4 ps FF (1 hop)         not run
Router markers                      0                   82                          not run
==================================  ==================  ==========================  ==========================

Not done in this session: the second trial's sign-off run, the ECO's hand-off views and their commit, flat timing,
scan shift and the four-state run on the ECO top, and ``make signoff`` on a clean checkout.
