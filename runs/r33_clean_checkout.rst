..
   ----------------------------------------------------------------------------
   r33_clean_checkout.rst : run R33, sign-off of the block on main from a
                            clean checkout
   ----------------------------------------------------------------------------

=======================================================
R33 Sign-off of the Block on Main from a Clean Checkout
=======================================================

1. Run
======

Run R33 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit aa051f7 (RTL of 64b6b64, flow of 8674c2c, views of f0f9444), with an
empty build folder and an empty HOME, on the machine of run R32. It built
every stage from synthesis to GDS, the patch stage and the flavour ECO
included, the views, the whole sign-off run of signoff/nqe.toml, the clock
report, the own checks with their bad cases, the floorplan check of the
final DEF and the comparison of the timing models with sign-off, with its
bad cases. Every flow stage ran at 4 threads and the detailed router at
its own 12.

The run started at 03:54, reached the final database at 06:46 and ended
its checks at 07:47 (3 h 53 min). ``make`` returned 0.

2. Stages
=========

Every stage repeated run R32 (runs/r32_patch.rst). Synthesis wrote the
same netlist (1_synth.v equal byte for byte, 65,502 cells), and the
placement, the chain lists and global route's path report were equal::

   slack: tree, repaired               slow  setup     -0.1 ps tns       -0.1 ps  hold     15.6 ps tns        0.0 ps
   slack: 1432 hold buffers, 146.1 of 13596.7 um2 of cells (1.07%, limit 2%)
   slack: global route, repaired       slow  setup     13.7 ps tns        0.0 ps  hold     18.7 ps tns        0.0 ps
   slack: global route, repaired       fast  setup    295.0 ps tns        0.0 ps  hold      0.5 ps tns        0.0 ps
   route: 0 router violations, 0 antenna nets
   slack: detailed route               slow  setup    -44.7 ps tns     -815.1 ps  hold     15.5 ps tns        0.0 ps
   slack: detailed route               fast  setup    313.3 ps tns        0.0 ps  hold     -2.9 ps tns      -10.0 ps

The first detailed route took 56 min 6 s at a peak of 38.0 GB. The patch
stage then listed the one register clock leaf over 60 ps at SS and the 9
hold endpoints under 2 ps at FF that it listed in R32, and routed the block
again::

   eco: 1 register clock leaves over 60 ps of slew at SS
   eco:   clknet_3_4_0_clk_free_2_clk                                  66.7 ps
   eco: 9 endpoints under 2 ps of hold at FF
   eco: clknet_3_4_0_clk_free_2_clk split, 10 sinks kept, 3 to clkbuf_3_4_0_clk_free_2_clk_split at (100.05, 9.40) um
   eco: 0 router violations
   slack: routed again, patched        slow  setup    -64.2 ps tns    -1091.6 ps  hold     11.7 ps tns        0.0 ps
   slack: routed again, patched        fast  setup    313.2 ps tns        0.0 ps  hold     -0.6 ps tns       -0.6 ps
   eco: 1 endpoints with negative hold at FF, left to the flavour ECO
   eco: peak memory 39.9 GB, 57.0 min on 12 threads

The flavour ECO made 303 swaps (2 for slew, 17 on SRAM clock buffers, 2
for hold)::

   slack: routed, after ECO            slow  setup      9.5 ps tns        0.0 ps  hold     19.4 ps tns        0.0 ps
   slack: routed, after ECO            fast  setup    292.1 ps tns        0.0 ps  hold      2.5 ps tns        0.0 ps
   slack: 2061 hold buffers, 210.3 of 13742.7 um2 of cells (1.53%, limit 2%)

The final database has R32's content (7_final.odb, sha256
677221a1f6cfbf47), and 7_final.def and 7_final.v are equal to R32's. The
GDS has R32's size and differs from it only in the date fields of its
library record and its 201 structure records. The LEF abstract, the four
Liberty models and both SDCs that ``make views`` built are equal byte for
byte to those under views/, so no view was committed again.

3. Sign-off
===========

The sign-off run ``signoff run signoff/nqe.toml -j 8 --record`` gave::

   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  lvs          7 of 7 items passed, 299 s
   PASS  power        3 of 3 items passed, 922 s
   PASS  slack        36 of 36 items passed, 1075 s
   PASS  ir           2 of 2 items passed, 1712 s
   PASS  clocks       10 of 10 items passed, 1713 s
   PASS  routing      5 of 5 items passed, 2205 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS nqe: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The lock check does not apply in a clone; ``signoff lock`` in the working
checkout gives LOCK PASS. The record that ``--record`` wrote equals
runs/signoff.csv, the record of run R32, line for line.

=====================================  ============  ============
Figure                                 R32           R33
=====================================  ============  ============
Setup at SS                            +9.5 ps       +9.5 ps
Hold at FF, both modes                 +2.5 ps       +2.5 ps
Clock pins over 60 ps at TT            0 (51.6 ps)   0 (51.6 ps)
Latest register, routed, SS            349.9 ps      349.9 ps
Register spread, SS and FF             64.2, 50.5    64.2, 50.5
Hold buffers                           2,061         2,061
Cell area                              13,743 um2    13,743 um2
SLVT share                             12.9%         12.9%
Static drop, VDD and VSS               1.97%, 1.97%  1.97%, 1.97%
Power at TT                            76.89 mW      76.89 mW
Checks passed                          29            28, lock N/A
=====================================  ============  ============

4. Own checks and comparison
============================

The clock report and the own checks on the final database::

   slow: 20161 clock pins, register arrival mean 284.2 ps, spread 64.2 ps
   fast: 20161 clock pins, register arrival mean 185.5 ps, spread 50.5 ps
   clock_report: every SRAM and every register within limits
   xcheck: PASS, 7 handshakes known in 1297 cycles, 1 read requests
   scan: 16 of 16 chains shift, 20144 flops, 6295 cycles
   cell mix: SLVT 12.9% of cells, limit 35%
   cell mix: 2061 hold buffers, 210.3 um2, 1.53% of cell area, limit 2%
   outline: die     349.272 x  142.560 um     49792.2 um2  aspect 2.450
   sources: VDD 27 points agree
   sources: VSS 30 points agree
   floorplan check: utilization 52.9% at the start, 56.5% placed, 17 SRAMs, 1354 pins, chains of 1259 to 1259
   compare_views: 9124 port checks in 4 models, none above sign-off, at most 0.1 ps below it

Each chain of 1,259 flops delivered the complement of what was shifted in
after 1,259 cycles, 4 patterns each. Every bad case was rejected::

   selftest-xcheck: bad case rejected with 20 FAIL lines
   selftest-scan-sim: bad case rejected with 1 FAIL lines
   selftest-cell-mix: bad case rejected with 2 FAIL lines
   selftest-outline: bad case rejected with 1 FAIL lines
   selftest-sources: bad case rejected with 4 FAIL lines
   clock_report rejects the bad case: 9 misses
   selftest-hold-classes: bad case rejected with 1 FAIL lines
   compare_views rejects the optimistic arc: FAIL hwr_valid output_hold slow: model +277.537 ps above sign-off +274.637 ps
   compare_views rejects the missing port: FAIL slow: hwr_valid output_setup read by sign-off only
   compare_views rejects the optimistic scan_en arc: FAIL scan_en input_hold shift_fast: model +62.278 ps above sign-off +59.378 ps
   compare_views rejects the held enable: FAIL shift_fast: scan_en input_setup not read by sign-off

The model comparison's table of worst ports equals R32's.

5. Not done
===========

The patch stage's closing check (no register clock leaf over the limit,
no marker and no open net after the second route) passed again and has
still not been seen to fail on a bad input. ``make power-groups`` was run
on R32's sign-off run (76.890 mW, equal to sign-off's), not on R33's.
