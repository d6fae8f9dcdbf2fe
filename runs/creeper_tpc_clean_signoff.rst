creeper_tpc clean sign-off run of the mended top
================================================

This is the ``make signoff`` that the requirements sign the design off by, on the top with the core reset mend. It started from a fresh clone of commit 4deca32 (the flow, RTL, patches and views of t12) with an empty build folder and an empty HOME, on the settings and thread counts committed there. Nothing in it is run by hand. Its figures are set beside t12's, which came from stages and checks run one by one in another build folder. In runs.csv the run's lane is run 28 and its top t13.

====================  ==========================================================
Item                  Value
====================  ==========================================================
Commit                4deca32
Command               ``make signoff``, in a clean clone with build/ empty
Started               2026-12-25 10:11 UTC
Stopped               in the top's hold ECO, before its first route ended
Verdict               none yet
====================  ==========================================================

Stages against t12
------------------

Each stage's database was compared by SHA-1 with the one in the build folder of lane run 27 and t10/t12, which holds every stage that t12 came from. Every stage that the run finished gave the same bytes:

==============================  ==============================  =============================
Level                           Stages                          Against run 27 and t10
==============================  ==============================  =============================
tpc_lane                        synthesis to final              identical .odb and .v
tpc_lane                        GDS                             no difference (strmcmp); the
                                                                files differ only in their
                                                                time stamps
tpc_lane                        views (LEF, Liberty, SDC)       identical
creeper_tpc                     synthesis to detailed route     identical .odb
creeper_tpc                     hold ECO, up to its first       log identical to t10's (eco
                                route                           before, 1198 hold buffers)
==============================  ==============================  =============================

The synthesized Verilog (1_2_yosys.v) differs only in the paths it names, and 1_synth.odb is identical at both levels. The lane took 54 minutes to its views (10:11 to 11:05) and the top 2 h 21 min from synthesis to the end of detailed routing (11:05 to 13:26), 1 h 52 min of it in the detailed route on 12 threads. The hold ECO routes the whole top twice, which took 3 h for t10.

So far the run rebuilds t12's inputs byte for byte. Whether the rest of t12 follows (the ECO, the final stage with the east tree swap, the hand-off views and the sign-off verdict) is not known until the run ends.

What is open
------------

The session stopped the run in the hold ECO. ``make signoff`` in the same build folder, from the same clean clone, goes on from the saved stages, since every stage's stamp holds the hash of its inputs' content, and redoes the ECO from its start. The verdict, the rows and the figures against t12 are to be added here when it ends.
