creeper_tpc clean sign-off run of the mended top
================================================

This is the ``make signoff`` that the requirements sign the design off by, on the top with the core reset mend. It started from a fresh clone of commit 4deca32 (the flow, RTL, patches and views of t12) with an empty build folder and an empty HOME, on the settings and thread counts committed there. Nothing in it is run by hand. Its figures are set beside t12's, which came from stages and checks run one by one in another build folder.

Run
---

====================  ==========================================================
Item                  Value
====================  ==========================================================
Commit                4deca32
Command               ``make signoff``, in a clean clone with build/ empty
Started               2026-12-25 10:18 UTC
====================  ==========================================================
