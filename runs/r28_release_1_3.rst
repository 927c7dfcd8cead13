..
   ----------------------------------------------------------------------------
   r28_release_1_3.rst : run R28, release 1.3 from a fresh clone
   ----------------------------------------------------------------------------

=====================================================
R28 Release 1.3 from a fresh clone
=====================================================

1. Run
======

Run R28 is the release run of release 1.3, in a fresh clone of the
repository with an empty build folder and an empty HOME, on a machine whose
build cache was empty:

1. ``make signoff SIGNOFF_FLAGS=--record`` at commit 3dded57, the base
   from synthesis to GDS, the views, the whole sign-off run of
   signoff/nqe.toml, the clock report, the own checks with their bad cases
   and the comparison of the timing models with sign-off;
2. ``git pull`` in the same clone to commit 942f00e, the release commit,
   and ``make eco-signoff SIGNOFF_FLAGS=--record``: the patched copy, its
   synthesis, the ECO stages on the base's final database, the ECO's
   views, the whole sign-off run of signoff/nqe_eco_coalesce.toml, the
   clock report, the own checks with their bad cases, the logic stage's bad
   case, the model comparison and the before-and-after reports.

The commits from 3dded57 to 942f00e change README.md, the ECO notice, the
ECO patch's document hunks, a run record, runs/runs.csv and the recipe of
``make eco-signoff``; no input of the base's stages or of its sign-off
configuration. Every flow stage ran at 4 threads and the detailed router
at its own 12, the ECO's stages at their pinned counts (logic and timing 4,
repair 2, route 12).

2. Base
=======

The base started at 17:42 and reached the GDS at 20:18, the views at 20:26
and the end of its checks at 21:12 (3 h 30 min). Every stage repeated run
R23: global route read setup +13.9 ps at SS and hold +2.2 ps at FF after
repair, detailed routing passed through the same marker counts (48,748,
10,327, 9,013, 398 and so on to 0) in 57 minutes 9 seconds at a peak of
38.4 GB, and the final database has R23's content (7_final.odb, sha256
6a8e5540a15ca01b). The sign-off run recorded the same runs/signoff.csv::

   PASS  rebuilt      7 of 7 items passed, 3 s
   PASS  lvs          7 of 7 items passed, 430 s
   PASS  slack        36 of 36 items passed, 636 s
   PASS  ir           2 of 2 items passed, 1285 s
   PASS  routing      5 of 5 items passed, 1689 s
   SIGNOFF PASS nqe: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The own checks and reports::

   slow: 20154 clock pins, register arrival mean 281.8 ps, spread 54.7 ps
   fast: 20154 clock pins, register arrival mean 183.7 ps, spread 42.8 ps
   clock_report: every SRAM and every register within limits
   xcheck: PASS, 7 handshakes known in 1297 cycles, 1 read requests
   scan: 16 of 16 chains shift, 20137 flops, 6295 cycles
   cell mix: SLVT 11.6% of cells, limit 35%
   cell mix: 11989 hold buffers, 1223.6 um2, 8.27% of cell area, limit under 10%
   outline: utilization 58.8% in 7_final.odb (cells 14803.6, taps 101.4, SRAMs 13111.1 um2)
   sources: VDD 27 points agree
   sources: VSS 30 points agree
   compare_views: 9120 port checks in 4 models, none above sign-off, at most 0.1 ps below it

Each own check and the model comparison rejected its bad case.

3. ECO
======

The ECO part started at 21:12 with the pull. Its stages repeated run R27,
and its final database has R27's content (7_final.odb, sha256
1ad96b631177c0d0), so the views that it built equal those committed under
eco/views.

.. table:: ECO stages of run R28

   ===============  ===================================================  ==========
   Stage            Result                                               Time
   ===============  ===================================================  ==========
   logic            48 cells added, 4 removed, 95 nets; 7 flops          598 s,
                    stitched, 16 chains traced (20,144 flops)            2.9 GB
   hold repair      4 hold buffers, 8 supply pins, 99 nets to route      2 min
   first route      99 nets, 0 router violations                         23.4 min,
                                                                         37.0 GB
   setup repair     71 pins over the slew limit, none after; 4 buffers,  3 min
                    6 nets
   second route     6 nets, 0 router violations; 47 kept nets            25.9 min,
                    rerouted (none unlisted), 56 added, 4 removed        37.1 GB
   ===============  ===================================================  ==========

Timing on the flow's extraction of the first route::

   slack: eco, routed                  slow  setup     10.4 ps tns        0.0 ps  hold     15.7 ps tns        0.0 ps
   slack: eco, routed                  fast  setup    268.2 ps tns        0.0 ps  hold      2.1 ps tns        0.0 ps
   eco: 71 pins over the slew limit, 0 over the capacitance limit
   eco: worst setup slack through new cells at slow: 71.3 ps
   eco: worst hold slack through new cells at fast: 9.4 ps

The ECO's sign-off run::

   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  grid         7 of 7 items passed, 126 s
   PASS  frozen       5 of 5 items passed, 329 s
   PASS  slack        36 of 36 items passed, 502 s
   PASS  lvs          7 of 7 items passed, 530 s
   SIGNOFF PASS nqe_eco_coalesce: 29 passed; not applicable: lock, antenna, levels, faults, record

The lock check is not applicable in a clone; ``signoff lock`` in the
working checkout gives LOCK PASS, and run R27's sign-off there counted it
(30 passed). The ECO's checks and reports::

   slow: 20161 clock pins, register arrival mean 282.1 ps, spread 60.3 ps
   fast: 20161 clock pins, register arrival mean 183.9 ps, spread 43.1 ps
   clock_report: every SRAM and every register within limits
   xcheck: PASS, 7 handshakes known in 1297 cycles, 1 read requests
   scan: 16 of 16 chains shift, 20144 flops, 6315 cycles
   cell mix: SLVT 11.6% of cells, limit 35%
   cell mix: 11993 hold buffers, 1224.0 um2, 8.26% of cell area, limit under 10%
   outline: utilization 58.8% in 7_final.odb (cells 14810.6, taps 101.4, SRAMs 13111.1 um2)
   sources: VDD 27 points agree
   sources: VSS 30 points agree
   eco_logic rejects the moved pin: eco: patched: 6 endpoints differ from the patched netlist, 0 are extra
   compare_views: 9120 port checks in 4 models, none above sign-off, at most 0.1 ps below it
   lib_diff: 7336 tables compared, 4588 differ, largest change 5.93 ps   (slow; shift_slow the same)
   lib_diff: 7336 tables compared, 4580 differ, largest change 0.84 ps   (shift_fast; fast 0.83 ps)
   before_after rejects the report without drop
   lib_diff rejects the cut model and the moved arc

Each own check rejected its bad case. The SRAMs' insertion at SS is 271.2
to 308.1 ps and their worst skew to the registers 65.4 ps at SS and 45.9 ps
at FF. The ECO part ended at 23:10 (1 h 58 min), with exit status 0.

4. Before and after
===================

``make eco-compare``, run by ``make eco-signoff``:

   ================================  ==============================  ==============================  ======
   Figure                            Release 1.2                     ECO                             Change
   ================================  ==============================  ==============================  ======
   Sign-off verdict                  SIGNOFF PASS, 28 checks passed  SIGNOFF PASS, 29 checks passed
   Standard cells placed             89,418                          89,470                          +52
   Cell area (um2)                   14,803.6                        14,810.6                        +7.0
   Utilization (%)                   58.75                           58.77                           +0.01
   Wire length (um)                  1,012,985                       1,014,229                       +1,244
   Vias                              1,182,637                       1,183,859                       +1,222
   Setup slack, SS (ps)              10.4                            10.4                            0
   Hold slack, SS (ps)               16.7                            15.7                            -1.0
   Setup slack, FF (ps)              333.7                           334.3                           +0.5
   Hold slack, FF (ps)               2.1                             2.1                             0
   Setup slack, scan shift, SS (ps)  5342.5                          5342.5                          0
   Latest register, SS (ps)          335.5                           341.7                           +6.2
   Latest port register, SS (ps)     330.6                           331.2                           +0.6
   Register spread, SS (ps)          54.7                            60.3                            +5.6
   Register spread, FF (ps)          42.8                            43.1                            +0.3
   Port register skew, SS (ps)       27.0                            27.3                            +0.3
   Worst clock slew, TT (ps)         50.9                            50.9                            0
   Hold buffers (% of cell area)     8.27                            8.26                            -0.01
   SLVT (% of cells)                 11.6                            11.6                            0
   Static drop, VDD (%)              1.95                            1.95                            0
   Static drop, VSS (%)              1.94                            1.94                            0
   Power at TT, workload (mW)        76.84                           77.03                           +0.20
   Clock power at TT (mW)            10.31                           10.34                           +0.04
   Leakage at TT (mW)                2.586                           2.586                           0
   ================================  ==============================  ==============================  ======

5. Result
=========

Both parts give SIGNOFF PASS with every own script passing. The release
commit 942f00e is tagged ``v1.3``. The base's part ran at 3dded57, whose
difference from 942f00e is listed in section 1.
