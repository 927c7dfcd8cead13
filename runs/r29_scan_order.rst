..
   ----------------------------------------------------------------------------
   r29_scan_order.rst : run R29, scan chains ordered by the clock tree
   ----------------------------------------------------------------------------

=====================================================
R29 Scan Chains Ordered by the Clock Tree
=====================================================

1. Cause
========

Release 1.3 carries 11,989 hold buffers, 8.27% of its cell area, and 11,117
of them sit on scan links (runs/r28_baseline.rst). The placement stage
stitches each chain along a band of the die in order of x, so neighbouring
flops of a chain mostly hang on different clock leaves. Where the capture
leaf is clocked later than the launch leaf, or where the 5% derates act on
a long unshared part of the two clock paths, the link is short of hold at
FF, and repair buffers it. No link inside one leaf fell short.

2. Fix
======

The tree stage stitches the chains again by clock leaf, after padding and
the SRAM clocks and before design and hold repair (flow/scan_order.tcl,
clock and route document, section 2.6). The chains keep their ports and
lengths, every leaf's flops run consecutively, and no lockup latch is used.

3. Dry run (R29a)
=================

``make scan-order-dry`` at commit 1e8f7a5 stopped the tree stage on run
R28's placement where it stitches (5_1_clocked.odb) and counted the links
under global route's 8 ps margin at the worse corner::

   dry run: 2447 leaves, FF arrival spread inside a leaf median 1.0 ps, 90% 2.9 ps, worst 9.2 ps
   dry run: placement order  20137 links ( 3318 within a leaf, 16 from ports), wire    44468 um
   dry run: placement order  11411 links under 8 ps of hold slack (    0 within a leaf),    57334 ps short in all
   dry run: leaf order       20137 links (17677 within a leaf, 16 from ports), wire   103611 um
   dry run: leaf order        1248 links under 8 ps of hold slack (    0 within a leaf),     5673 ps short in all

A first order that took the leaf with the earliest clock among the four
westmost, wherever it lay, left 1,105 links short but 118.4 mm of scan wire.
Restricting the choice to leaves within 5 um of the nearest and shortening
each leaf's path by 2-opt cut the wire to 103.6 mm for 143 more short links.
An offline trial of other choice rules (the latest leaf that is still no
later, a wider window) moved the count of later steps by less than 10% and
the wire by up to 23 mm, so the rule above was kept.

4. Stages
=========

Run R29 is ``make grt``, ``make finish``, ``make views`` and ``make signoff
SIGNOFF_FLAGS=--record`` in the working checkout, whose flow stages, views
and sign-off inputs are those of commit a256236, starting from run R28's
synthesis, floorplan and grid. The stages ran again from global placement,
since the comment of the functional SDC had changed. Global placement and
placement wrote R28's databases bit for bit (4_2_place.odb sha256
d10183f16191d0b9). Every stage ran at 4 threads and the detailed router at
its own 12.

The tree stage, from 00:10 to 00:24::

   scan: 20137 flops of 2447 clock leaves re-stitched in 16 chains of 1258 to 1259, 10 buffers of the old links removed
   slack: tree, repaired               slow  setup     -1.6 ps tns       -3.5 ps  hold     12.4 ps tns        0.0 ps
   slack: tree, repaired               fast  setup    278.9 ps tns        0.0 ps  hold      4.6 ps tns        0.0 ps
   slack: 1442 hold buffers, 147.2 of 13636.3 um2 of cells (1.08%, limit 2%)

Global routing ended without overflow (29.3% of the resources used, R28
27.8%) with 1,223.0 mm of wire (R28 1,170.9 mm)::

   slack: global route, repaired       slow  setup     15.3 ps tns        0.0 ps  hold     22.1 ps tns        0.0 ps
   slack: global route, repaired       fast  setup    313.6 ps tns        0.0 ps  hold      6.1 ps tns        0.0 ps
   slack: 2070 hold buffers, 211.2 of 13798.9 um2 of cells (1.53%, limit 2%)

Detailed routing ended with no marker after nine passes in 50 min 51 s at
12 threads, with a peak of 37.6 GB. The first pass left 53,751 markers
(R28 48,748)::

   slack: detailed route               slow  setup    -30.1 ps tns     -186.4 ps  hold     11.7 ps tns        0.0 ps
   slack: detailed route               fast  setup    329.4 ps tns        0.0 ps  hold     -7.2 ps tns      -16.8 ps

The ECO stage made 78 flavour swaps (R28 68), 6 of them for hold, and left
setup +10.5 ps at SS and hold +2.3 ps at FF with no pin over the slew
limit.

5. Sign-off
===========

``make views`` ran from 01:55 to 02:15, and its views were copied into
views/ before the sign-off run. ``make signoff SIGNOFF_FLAGS=--record`` ran
from 02:18 to 03:02::

   SIGNOFF PASS nqe: 29 passed; not applicable: frozen, antenna, levels, faults, record

The clock report, the own checks with their bad cases, the floorplan and
chain check of the final DEF against 5_cts.chains and the model comparison
(9,124 port checks, none above sign-off, at most 0.1 ps below it) all
passed::

   scan: 16 of 16 chains shift, 20137 flops, 6295 cycles
   cell mix: 2070 hold buffers, 211.2 um2, 1.53% of cell area, limit 2%
   floorplan check: utilization 52.9% at the start, 56.6% placed, 17 SRAMs, 1354 pins, chains of 1258 to 1259

6. Before and after
===================

The following table compares release 1.3's base (run R28) with run R29.
Sign-off figures come from each run's sign-off report, hold buffers from
``make hold-classes`` and power by group from ``make power-groups``.

=====================================  ============  ============
Figure                                 R28           R29
=====================================  ============  ============
Standard cells, placed                 89,418        79,532
Cell area                              14,803.6 um2  13,798.9 um2
Hold buffers, tree stage               8,381         1,442
Hold buffers, final                    11,989        2,070
Hold buffers on scan links             11,117        1,186
Hold buffer area                       8.27%         1.53%
Wire length, global route              1,170.9 mm    1,223.0 mm
Wire length, sign-off                  1,013.0 mm    1,062.6 mm
Utilization, final                     58.8%         56.6%
Setup at SS, functional                +10.4 ps      +10.5 ps
Hold at FF, both modes                 +2.1 ps       +2.3 ps
Hold at SS                             +16.7 ps      +21.9 ps
Setup at SS, scan shift                +5,342.5 ps   +5,306.1 ps
Latest register, routed, SS            335.5 ps      330.9 ps
Register spread, SS and FF             54.7, 42.8    47.0, 37.4
Worst SRAM skew                        60.4 ps       56.9 ps
Clock slew at TT, worst                50.9 ps       47.3 ps
Static drop, worst rail                1.95%         2.07%
Power at TT                            76.836 mW     76.833 mW
SRAMs                                  58.600 mW     58.601 mW
Clock network                          10.309 mW     10.289 mW
Registers                              5.026 mW      5.031 mW
Combinational logic                    2.857 mW      2.888 mW
Hold buffers                           0.043 mW      0.023 mW
Timing exceptions                      2             1
Timed endpoints                        86,769        107,562
Detailed route, time and peak          57 min, 38.4  51 min, 37.6
                                       GB            GB
=====================================  ============  ============

The hold buffers that remain are mostly not on scan links: 428 at input
ports, 238 between registers and logic and 197 at SRAM write data, about as
before, and 1,186 on scan links where the chain steps to a leaf that is
clocked later or shares little of its path. The scan wire adds 52 mm at
global route, and the cell area falls by 1,005 um2. The static drop rises
by 0.12 points and stays under the 3% limit; where the worst drop moved was
not traced. The timed endpoints grow because
shift mode now times ``scan_en`` at every scan flop, clock gate and SRAM.

7. Not checked
==============

The dry run's offline trial of other choice rules was a Python script on a
dump of 5_1_clocked.odb outside the repository, and is not repeatable from
committed files. Run R29 ran in the working checkout, not in a fresh clone.
