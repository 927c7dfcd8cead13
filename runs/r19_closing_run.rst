=====================================================
R19 Closing run from a fresh clone
=====================================================

1. Run
======

Run R19 is ``make views`` and then ``make signoff SIGNOFF_FLAGS=--record``
in a fresh clone of commit 2c5013b with an empty build folder, from
synthesis through the ECO, fill, GDS, views, the whole sign-off run, the
clock report and the own checks. Every stage ran at 4 threads and the
detailed router at its own 12. The views built by the run were copied into
views/ of the clone before the sign-off run, so that sign-off's rebuilt
check compares them with themselves, and were then committed (1bbfe84).

Two trials on R18's databases and one on the same placement led to the
flow of 2c5013b. They are part of this record because each decided
something.

2. Causes and fixes
===================

- Slew at SS. On R18's final database the 83 pins over the limit sat on
  nets of 40 loads driven by ``fanout`` buffers (BUFx2, 0.26 to 0.30 ns at
  their output once routed). Repair makes such buffers when it splits a
  net over the fanout cap and does not time the new nets in the same pass.
  R18's global route database already held 144 pins over the limit at SS,
  and a second ``repair_design`` on it cleared them all (61 buffers, 10
  resizes). The global route stage now runs the second pass right after
  the first.
- Port register insertion. R18's latest port registers sat on a clone of
  the host write data gate whose 37 registers spanned 71 um of the port
  strip. Gates whose registers all sit in the strip are now split at
  50 um.

Two trials on the way were rejected:

- A 50 um span limit on every gate (R18's placement) gave 618 clones and
  3,114 pad buffers, a latest register of 349.9 ps and setup of -55.1 ps
  after the tree's repair (R18: 154, 2,293, 333.9 ps and -12.0 ps).
- The second design repair placed last, after hold repair (this
  placement), cleared 171 pins but sped up one SRAM write data net, and
  hold ended at -17.6 ps at FF at global route.

3. Stages
=========

Synthesis, floorplan, grid, global placement and placement gave R18's
figures exactly (65,711 cells, placed setup +3.0 ps). The tree stage made
166 clock gate clones (R18: 154)::

   cts: 900 branches padded towards 307.7 ps
   cts: 2332 pad buffers
   cts: all  20153 registers, arrival  290.9 to  332.0 ps, mean  312.2, spread  41.1
   slack: tree, repaired   slow  setup  -11.6 ps  hold  15.7 ps
   slack: tree, repaired   fast  setup 278.0 ps  hold   1.2 ps
   slack: 9425 hold buffers, 961.9 of 14582.1 um2 of cells (6.60%, limit 10%)

Global routing ended without overflow. The second design repair found 292
pins over the slew limit and left none, and none came back::

   route: 292 pins over the slew limit after the first design repair
   route: 0 pins over the slew limit after timing repair
   slack: global route, repaired   slow  setup  10.7 ps  hold  17.7 ps
   slack: global route, repaired   fast  setup 297.0 ps  hold  -1.7 ps
   clock: global route, repaired, 20793 clock pins at SS, arrival 222.5 to 350.0 ps, mean 321.4
   slack: 12632 hold buffers, 1289.2 of 15004.0 um2 of cells (8.59%, limit 10%)

Detailed routing ended with no marker in 40 minutes 38 seconds at 12
threads, with a peak of 38.1 GB::

   [INFO DRT-0199]   Number of violations = 0.
   slack: routed, before ECO   slow  setup  -28.0 ps  hold  12.7 ps
   slack: routed, before ECO   fast  setup 295.2 ps  hold  -6.1 ps
   clock: detailed route, 20793 clock pins at SS, arrival 243.3 to 375.1 ps, mean 343.4

Setup lost 38.7 ps from global to detailed route (R18: 32.6 ps), and the
register mean rose by 22.0 ps (R18: 19.0 ps). The ECO made 100 flavour
swaps::

   eco: 6 flavour steps for slew, 0 pins over the slew limit
   eco: 24 flavour steps on SRAM clock buffers, register mean 345.7 ps at SS
   eco: 22 flavour steps for hold
   eco: 100 flavour swaps made, every wire kept
   slack: routed, after ECO   slow  setup  10.1 ps  hold  18.9 ps
   slack: routed, after ECO   fast  setup 295.2 ps  hold   1.1 ps

4. Sign-off
===========

The first ``make signoff SIGNOFF_FLAGS=--record`` ran the whole sign-off
in about 22 minutes at ``-j 8``::

   FAIL  electrical   13 of 14 items passed
         fail pending/slew/*: nothing fails under the pending row nqe:electrical:slew/*: remove the row
   SIGNOFF FAIL nqe (not signed off): 27 passed; failed: electrical

No pin is over the slew limit at any corner, and the only failure was the
stale pending row. The row was removed, the clock report row renewed and
the views committed (1bbfe84). The clone was brought to that commit, and
``make signoff SIGNOFF_FLAGS=--record`` ran again. Every stage was up to
date by its stamp, so only the sign-off run, the clock report and the own
checks ran::

   PASS  electrical   14 of 14 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  rebuilt      5 of 5 items passed
   SIGNOFF PASS nqe: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Both runs wrote the same runs/signoff.csv. The lock check is not
applicable in a clone that has no lock to compare. The clock report then
failed on two rows (runs/r19_clock_report.rst)::

   slow    port registers (1078)        361.4    41.8    -0.4
   slow    all registers (20137)        375.1    47.0     0.0
   FAIL slow: port registers (1078) insertion 361.4 ps over 350
   FAIL slow: all registers (20137) insertion 375.1 ps over 350

Every SRAM is within 350 ps (347.4 ps worst) and within 80 ps of skew.
The four-state reset simulation, the scan shift simulation (16 of 16
chains), the cell mix (SLVT 12.2%, hold buffers 8.59%), the outline (59.2%
utilization) and the feed points (27 and 30 agree) passed, and every own
check rejected its bad case. ``make signoff`` therefore exits non-zero, and
the block is not signed off.

5. Figures
==========

The following table compares run R18 with R19.

==========================================  ================  ================
Figure                                      R18               R19
==========================================  ================  ================
Clock gate clones, pad buffers              154, 2,293        166, 2,332
Setup at SS, global route, repaired         +8.3 ps           +10.7 ps
Hold at FF, global route, repaired          -3.5 ps           -1.7 ps
Setup at SS, routed, before ECO             -24.3 ps          -28.0 ps
Hold at FF, routed, before ECO              -3.8 ps           -6.1 ps
Flavour swaps in the ECO                    96                100
Setup at SS, after ECO                      +10.0 ps          +10.1 ps
Hold at FF, after ECO                       +2.4 ps           +1.1 ps
Hold buffers, share of cell area            8.64%             8.59%
Pins over the slew limit at SS              83 (0.340 ns)     0
Worst clock slew at TT                      55.5 ps           47.0 ps
Port register insertion at SS               362.2 ps          361.4 ps
Latest register insertion at SS             not judged        375.1 ps
Latest SRAM insertion at SS                 350.0 ps          347.4 ps
Register spread, SS and FF                  48.4, 35.2 ps     47.0, 32.7 ps
Worst SRAM skew at SS                       58.8 ps           43.1 ps
Static drop, worst net                      1.92%             1.99%
Power at TT, workload                       76.8 mW           77.0 mW
Cell area                                   14,963 um2        15,004 um2
Sign-off verdict                            OPEN (28 passed)  PASS (28 passed)
==========================================  ================  ================

6. Not done
===========

The port registers and the latest register stay over 350 ps of insertion
at SS. The routed clock nets still come out about 22 ps later on average
than global route's estimate, and the trunk is not routed ahead of the
signal nets. The mirrored SRAM floorplan of run R21 was taken only through
global route and is not part of this run.
