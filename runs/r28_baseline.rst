..
   ----------------------------------------------------------------------------
   r28_baseline.rst : hold buffers and power of release 1.3
   ----------------------------------------------------------------------------

=====================================================
R28 Baseline: Hold Buffers and Power of Release 1.3
=====================================================

1. Inputs
=========

The figures below were read from the databases and sign-off runs of run R28
(release 1.3, fresh clone, commits 3dded57 and 942f00e) before any change of
release 1.4. The base is build/flow/7_final.odb with its sign-off run
build/signoff/full, and the ECO'd block is build/eco_coalesce/flow/7_final.odb
with build/signoff/eco_coalesce. The commands were:

.. code-block:: sh

   make hold-classes HOLD_DB=build/flow/7_final.odb
   make hold-classes HOLD_DB=build/eco_coalesce/flow/7_final.odb
   make hold-classes HOLD_DB=build/flow/5_cts.odb
   make hold-classes HOLD_DB=build/flow/6_1_grt.odb
   make power-groups POWER_RUN=build/signoff/full
   make power-groups POWER_RUN=build/signoff/eco_coalesce

2. Hold buffers
===============

Hold repair names each buffer ``hold<N>``. ``make hold-classes`` follows
each one forward to the pins that its buffer chain finally feeds and back
to the pin that drives it, and sorts it by that path. A buffer's centre
places it, tried in this order: the port strip (the ``port_strip`` region,
y up to 12.15 um), the CSN file (the box of the 8,192 ``u_builder.csn``
flops and their 256 clock gates, x 15.5 to 119.9 um, y 16.7 to 89.6 um),
near SRAMs (within 10 um of an SRAM outline) and the core.

The following table gives the base's final database, as count and area in
um2. Cell area is 14,803.6 um2.

======================  ==============  ==========  =============  =============  ================  ========
Class                   CSN file        Port strip  Near SRAMs     Core           Total             Of cells
======================  ==============  ==========  =============  =============  ================  ========
Scan link, QN to SI     7,063 (720.9)   0           843 (86.0)     3,211 (327.7)  11,117 (1,134.6)  7.66%
``scan_in`` port        2 (0.2)         0           0              14 (1.4)       16 (1.6)          0.01%
Input port to D         0               0           0              428 (43.7)     428 (43.7)        0.30%
Register into logic     0               0           188 (19.2)     40 (4.1)       228 (23.3)        0.16%
SRAM write data         0               0           161 (16.4)     34 (3.5)       195 (19.9)        0.13%
Register to register    0               0           3 (0.3)        2 (0.2)        5 (0.5)           0.00%
Total                   7,065 (721.1)   0           1,195 (122.0)  3,729 (380.6)  11,989 (1,223.6)  8.27%
======================  ==============  ==========  =============  =============  ================  ========

The SRAM buffers reach ``wd_in`` (194) and ``addr_in`` (1). The ECO'd block
has four more, all scan links (three near SRAMs, one in the core): 11,993
buffers, 1,224.0 um2, 8.26% of 14,810.6 um2.

The tree stage (5_cts.odb) left 8,381 buffers (855.4 um2, 5.96%), 7,602 of
them on scan links, and global route added the other 3,608. No later stage
adds any. The port strip holds the port registers alone, so their hold
buffers stand in the rows just above it and count as core.

3. Power
========

``make power-groups`` reads the sign-off run's own inputs (its database,
TT parasitics, workload activity and SRAM views) in one OpenROAD session,
takes the clock network from the run's clock power groups, and moves the
hold buffers out of the combinational group. Sign-off adds the SRAM power
of the limits file (1.6 mW for each 256x128 and 64x256 copy, 0.7 mW for
each 256x34 and 256x32 copy, 17.3 mW in all) to the Liberty power, and the
SRAM row carries it as assumed power.

The following table gives the power at TT on the workload activity in mW.

=====================  ======  =======  =======  =======  ======  ==========
Group                  Cells   Dynamic  Leakage  Assumed  Base    ECO'd block
=====================  ======  =======  =======  =======  ======  ==========
SRAMs                  17      39.109   2.191    17.300   58.600  58.608
Clock network          7,243   10.050   0.259             10.309  10.344
Registers              20,137  4.968    0.057             5.026   5.079
Combinational logic    50,049  2.780    0.078             2.857   2.956
Hold buffers           11,989  0.043    0.000             0.043   0.045
Total                  89,435  56.949   2.586    17.300   76.836  77.033
=====================  ======  =======  =======  =======  ======  ==========

The columns of cells, dynamic and leakage power are the base's. Both totals
equal sign-off's ``power_mw``, and every power figure of the two runs is
rebuilt within 0.001 mW. The hold buffers draw 0.04 mW, since most scan
links toggle only with their launching flop, so their removal moves area
far more than power.
