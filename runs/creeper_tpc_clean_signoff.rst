creeper_tpc clean sign-off run of the mended top
================================================

This is the ``make signoff`` that the requirements sign the design off by, on the top with the core reset mend. It started from a fresh clone of commit 4deca32 (the flow, RTL, patches and views of t12) with an empty build folder and an empty HOME, on the settings and thread counts committed there, and ran in one invocation from RTL to the summary of the rows. Nothing in it was run by hand. Its figures are set beside t12's, which came from stages and checks run one by one in another build folder. In runs.csv the run's lane is run 28 and its top t13.

====================  ==========================================================
Item                  Value
====================  ==========================================================
Commit                4deca32
Command               ``make signoff``, in a clean clone with build/ empty
Started               2026-12-25 14:10:49 UTC
Ended                 2026-12-25 19:46:20 UTC, exit 0 (5 h 36 min)
Verdict               SIGNOFF PASS at both levels; every project row passed
====================  ==========================================================

An earlier try of the same command on the same commit, started at 10:11 that day on another machine, was stopped in the top's hold ECO when that machine was shut down. Up to that point it had given every stage database of lane run 27 and of t10 byte for byte (same SHA-1), which are the databases t12 came from.

Stages
------

==========================  =============  ===============================================================
Stage                       Wall time      Result
==========================  =============  ===============================================================
Lane, synthesis to views    36 min         detailed route 21 min on 6 threads; views equal to the committed
                                           ones but for their generator line
Top, synthesis to CTS       13 min
Top, global route           9 min
Top, detailed route         66 min         8,557 violations after the first pass, 0 at the end (as t10)
Top, hold ECO               2 h 1 min      1,198 hold buffers, 64 scan-input buffers, 1,273 new cells;
                                           two whole routes, 0 violations; 4 cells in the repair between
Top, final and GDS          4 min          east tree: 7 branching buffers to RVT; setup swap: 0 cells
Hand-off views              13 min         top LEF and Liberty equal to the committed ones, byte for byte
Sign-off and rows           1 h 14 min     lane run 20 min on 6 threads, top run 59 min on 5
==========================  =============  ===============================================================

The hold ECO's log gives the same lines as t10's, before and after its routes::

    eco before  slow  setup      3.1 ps (tns       0.0)  hold     15.6 ps (tns       0.0)
    eco before  fast  setup    205.5 ps (tns       0.0)  hold    -15.2 ps (tns     -15.6)
    eco routed  slow  setup     -1.0 ps (tns      -1.0)  hold     27.9 ps (tns       0.0)
    eco routed  fast  setup    201.0 ps (tns       0.0)  hold     11.0 ps (tns       0.0)
    eco after   slow  setup     -3.7 ps (tns      -3.7)  hold     28.2 ps (tns       0.0)
    eco after   fast  setup    206.9 ps (tns       0.0)  hold     11.3 ps (tns       0.0)

and the final stage the same lines as t12's::

    east tree: 7 branching buffers to RVT
    setup swap: 0 cells to SLVT, 0 refused for hold
    setup swap: slow setup 16.0 -> 16.0 ps, fast hold 11.3 -> 11.3 ps

So make builds t12 from a clean checkout, and the east tree that meets the port skew comes out of the committed scripts. The machine ran the flow about 1.5 times as fast as the one of the earlier try (the lane in 36 minutes against 54).

Sign-off
--------

The sign-off command's own verdicts (build/signoff/tpc_lane.log and creeper_tpc.log)::

    PASS  drc          3 of 3 items passed, 3535 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS tpc_lane: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS creeper_tpc: 30 passed; not applicable: lock, frozen, antenna, faults

The project's rows (build/signoff/summary.txt)::

    signoff            tpc_lane     SIGNOFF PASS                                 SIGNOFF PASS                   pass
    signoff            creeper_tpc  SIGNOFF PASS                                 SIGNOFF PASS                   pass
    scan_shift         tpc_lane     4 chains shifted                             every chain                    pass
    scan_shift         creeper_tpc  40 chains shifted                            every chain                    pass
    fourstate          creeper_tpc  control outputs known                        no X or Z after reset          pass
    flat_timing        creeper_tpc  setup 14.9 ps, hold 11.3 ps                  no negative slack              pass
    audit              tpc_lane     SLVT 11.5%, 0 removed masters                SLVT at most 35%, no removed   pass
    audit              creeper_tpc  SLVT 2.7%, 0 removed masters                 SLVT at most 35%, no removed   pass
    residual_loop      tpc_lane     13 cycles read to write                      16 cycles                      pass
    same_slot_start    tpc_lane     1 cycles last read to next                   14 cycles                      pass
    port_latency       creeper_tpc  19.0 cycles                                  20 cycles                      pass

The rows of utilization, skew and insertion delay, which have no limit, read 66.8% and 79.5%, and at the top a skew of 68.9 ps at slow and 65.6 ps at fast over the 5,507 registers.

Figures against t12
-------------------

=================================  ================================  ================================
Figure                             t12 (stages run one by one)       t13 (this run)
=================================  ================================  ================================
Setup, func at SS                  +14.9 ps                          +14.9 ps, dma_req_ready to
                                                                     u_request_port.page_q[4]
Hold, func at FF                   +11.3 ps                          +11.3 ps
Port skew, core_clk, SS/TT/FF      35.4 / 30.1 / 30.4 ps             35.4 / 30.1 / 30.4 ps
Clock-pin slew at TT               41.1 ps                           41.1 ps
Worst data slew at SS              253.7 ps                          253.7 ps
Static IR drop, VDD and VSS        1.84% and 1.81%                   1.84% and 1.81%
Power, test=workload               273.5 mW                          273.5 mW
Cell area, wire length             4,757.5 um2, 240,620 um           4,757.5 um2, 240,620 um
Mutants, all and control           28 of 30, 19 of 20                28 of 30, 19 of 20
Lane setup, power                  +214.6 ps, 32.37 mW               +214.6 ps, 32.37 mW
=================================  ================================  ================================

The pictures made again from this build (``make top-picture``, ``make lane-picture``) are byte for byte the committed ones of t12 and run 27. The drop map (``make top-ir-map``) was made from this run's ir check and is committed.

What was not run
----------------

``make handoff-check`` is not part of ``make signoff`` and was not run on this build. It passed on t12, whose top LEF and Liberty views are byte for byte the ones this run rebuilt. The sign-off command's lock check had nothing to judge in the clone, which has no locked limits beside it. ``signoff lock`` in the working checkout, on the same limits files as 4deca32, gave LOCK PASS.
