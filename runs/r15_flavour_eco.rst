=====================================================
R15 Threshold flavour ECO on the routed database
=====================================================

1. Run
======

Run R15 starts from run R14's routed database (``6_route.odb``, flow files
of commit 79c2818) and adds the ECO stage, which run R14 left out. Every
stage up to detailed routing was up to date by its stamp and did not run
again. ``make eco``, ``make finish`` and ``make signoff
SIGNOFF_FLAGS=--record`` ran at 4 threads.

2. A rerouting ECO
==================

The ECO stage of R14 repaired on extracted parasitics with cell sizing,
flavour swaps and hold buffers, unwired the changed nets, and routed the
whole block globally again before a detailed route. On R14's database its
repair reached setup +10.1 ps at SS and hold +5.0 ps at FF::

   [INFO RSZ-0051] Resized 92 instances: 25 up, 0 up match, 0 down, 67 VT
   [INFO RSZ-0032] Inserted 40 hold buffers.
   eco: 159 cells new, moved or resized, 10 nets unwired of 436 touched

The detailed router then loaded a guide for every net and grew far faster
than in a detailed route from scratch (R14 from scratch: 14.8 GB at 10% of
the first pass)::

   Completing 10% with 0 violations.
   elapsed time = 00:01:39, memory = 25140.48 (MB).
   Completing 20% with 0 violations.
   elapsed time = 00:02:49, memory = 40334.66 (MB).

The kernel stopped it at 47 GB (``Out of memory: Killed process ...
(openroad.bin)``). The cause inside the router was not traced.

3. Flavour ECO
==============

The three threshold flavours of an ASAP7 cell share its outline and pin
shapes, so a flavour swap leaves every routed wire valid and needs no
router. The ECO stage now swaps flavours only, in two sessions
(clock and route document, section 4):

- Slew: the driver of every pin over the limit, and the two drivers ahead
  of it, take the fastest flavour.
- Setup: ``repair_timing -sequence vt_swap`` with a 10 ps margin.
- Hold: a miss takes slower flavours on its path one step at a time, and a
  step stays only if the path gains and setup stays met.

Two traps were met on the way. The resizer's swaps crash in
``GlobalRouter::addDirtyNet`` unless the incremental router has started,
and once it has, it drops the wires of every net that it marks (410 nets
after 122 swaps in a trial). The first session therefore only writes the
swap list, and the second makes the swaps on a fresh copy of the routed
database, checks each for equal outline and pin shapes, and fails if any
net lost its wire. Path ends read after a swap crash the timer
(``sta::Path::vertex``), so the hold step reads each path into names first.

The stage's own lines (``build/flow/6_2_eco.log``, ``6_2_eco_apply.log``)::

   slack: routed, before ECO   slow  setup    -79.0 ps  hold     14.9 ps
   slack: routed, before ECO   fast  setup    213.8 ps  hold     -7.7 ps
   eco: 9 flavour steps for slew, 67 pins over the slew limit
   [INFO RSZ-0051] Resized 97 instances: 0 up, 0 up match, 0 down, 97 VT
   eco: 22 flavour steps for hold
   eco: 126 cells change flavour, listed in build/flow/6_2_eco.swaps
   eco: 126 flavour swaps made, every wire kept
   slack: routed, after ECO    slow  setup     10.1 ps  hold     14.9 ps
   slack: routed, after ECO    fast  setup    213.8 ps  hold      0.4 ps

104 cells became faster (mostly buffers and AND/OA gates on the arbiter's
search path) and 22 slower. The hold misses were all mended by launching
registers in RVT, whose clock-to-output at FF is about 9 ps longer (39.7 ps
against 30.4 ps for ``fetch_rsp_outcome[0]``).

The slew misses were only reduced: the scan enable buffer ``place17334``
drives 99 SE pins, and its input slew (206 ps) comes from a buffer ahead of
it with its own large load. A larger buffer or a split net needs rerouting.

4. Sign-off
===========

``make signoff SIGNOFF_FLAGS=--record`` found every stage up to date but
the ECO and fill (the stamp of ``eco.tcl`` had changed), and ran the whole
sign-off in both modes at all three corners in about 28 minutes at ``-j 8``,
then the clock report and the own checks (37 minutes in all)::

   PASS  slack        36 of 36 items passed, 839 s
   OPEN  electrical   7 of 13 items passed, 837 s
   OPEN  clocks       8 of 10 items passed, 1666 s
   SIGNOFF OPEN nqe (not signed off): 26 passed; open: clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=14763 power_mw=76.19 period_ns=1.176
   setup_slack_ns=0.010083 hold_slack_ns=0.000418 timed_endpoints=86555

Setup and hold pass in both modes at every corner, the worst setup path
now from ``u_builder.read2_queue[0]`` to ``u_builder.csn_next[30]`` and the
worst hold path from ``fetch_rsp_outcome[0]`` to ``report_outcome[0]``.
The open items are the rows of signoff/pending:

- slew: 67 pins over at SS, 54 at TT, 52 at FF, worst 0.421 ns at SS
  (R14: 0.445 ns);
- clock slew at TT: 312 of 20,137 clock pins over 60 ps, worst 126.5 ps,
  as in R14.

The clock report is unchanged from R14 (SQ pointer SRAM skew 88.4 ps,
port register insertion 368.6 ps at SS). The own checks pass: four-state
reset simulation, scan shift simulation (16 of 16 chains), cell mix (SLVT
11.6%, hold buffers 8.91%), outline (58.7%) and the feed points, and each
rejected its bad case.

The hand-off views were built on this final database (``make views``, 5.5
minutes) and passed their checks: 1,352 pins in the fabric's order in the
LEF and both Liberty models, every fast clock-to-output below the slow one.
The fast model's own session reads hold -9.9 ps, against +0.4 ps at
sign-off. Its SDC leaves the clock port undriven, and that path was not
read.

5. Figures
==========

The following table compares the routed figures before and after the ECO.

=====================================  ================  ================
Figure                                 R14               R15
=====================================  ================  ================
Setup at SS                            -79.0 ps (35)     +10.1 ps
Hold at FF                             -7.7 ps (12)      +0.4 ps
Pins over the slew limit at SS         113               67
Worst slew at SS                       0.445 ns          0.421 ns
SLVT share of cells                    11.5%             11.6%
Sign-off verdict (pending list)        FAIL [#]_         OPEN
Hold buffer area                       8.91%             8.91%
Cells changed by the ECO                                 126 (flavour only)
=====================================  ================  ================

..  [#] R14's verdict read R13's pending rows, under which nothing failed.
    With them removed it would have been OPEN, which was not run.

6. Not run
==========

Clock slew at TT and the two clock report misses are untouched: each needs
a buffer added or removed in the clock tree, and so a reroute. The
rerouting ECO's memory growth in the detailed router was not traced.
