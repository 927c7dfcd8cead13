==============================================
R25 Coalescing-Time ECO, Placement by Timing
==============================================

1. Run
======

Run R25 takes the coalescing-time ECO (eco/coalesce.patch) into release
1.2's final database (``build/flow/7_final.odb`` of run R23) with the
stages of eco/eco.mk at commits c41ac6d and 45aa1b9, in the working
checkout, from the logic stage to the sign-off run. It follows run R24,
whose database failed LVS because the logic stage did not list for routing
the kept nets that gained a new cell's input. With those nets listed, R24's
placement would have rerouted about 126 nets, above the ECO's goal of 120.
R24's long new nets also needed 17 repair buffers.

2. Logic and placement
======================

``make eco-logic`` (528 s, 2.9 GB, 4 threads) found the same 280 changed
endpoints, the same substitution point and the same 48 new cells and 4 dead
cells as R24. The placement is new (ECO notice, section 4.3).

A first relaxation without timing weights brought the group's
half-perimeter length from R24's placement to 1,654 um. The gates of the
substitution point sit on a kept path with little slack, and that
relaxation pulled them 130 um towards the prescaler. The placement's timing
read -359.5 ps on that path. With weights from the slack of each net's
driver, the worst slack through the group read 10.4 ps after three rounds.
The loads of kept nets with new pins then showed a second fault. The
prescaler's synchronous reset came out of synthesis on the root of the
reset tree, ``_000000_``, the start of the base's least-slack path, and with
its new length that path read -59.6 ps. The stage now moves such inputs to
the nearest net of the buffer tree that keeps 60 ps of slack::

   eco: tap eco_096717_/B _000000_ -> net29113 (108 nets, margin 304.1 ps, 1.5 um)
   eco: tap eco_096721_/A _000000_ -> net29159 (108 nets, margin 507.4 ps, 1.0 um)
   eco: tap eco_096711_/A _000000_ -> net29113 (108 nets, margin 304.1 ps, 3.6 um)
   eco: tapped: all 42809 endpoints agree with the patched netlist in simulation
   eco: placement round 1: 912 um of half-perimeter length, worst setup slack through the group -116.2 ps
   eco: placement round 2: 922 um of half-perimeter length, worst setup slack through the group -42.7 ps
   eco: placement round 3: 1020 um of half-perimeter length, worst setup slack through the group 20.1 ps
   eco: placement round 4: 971 um of half-perimeter length, worst setup slack through the group 20.5 ps
   eco: new cells placed on sites clear of kept M1, V1 and M2 wires, at most 10.5 um from their targets, 0 kept M2 crossings over their pins
   eco: new registers clocked from leaf net clknet_leaf_15_clk_free_6_clk (12 registers)
   eco: 48 cells added, 4 removed, 92 nets to route

Of the 20 inputs on buffer trees, 14 moved off the root, on 8 trees. The 7
new flops went into chains 8 (4) and 9 (3).

3. Hold repair
==============

``make eco-repair`` loads every listed net by its half-perimeter and repairs
hold with a 2 ps margin::

   slack: eco, before repair   fast  setup 268.2 ps  hold  -3.9 ps tns  -9.0 ps
   eco_repair: 0 pins over the slew limit, 0 over the capacitance limit
   slack: eco, hold repaired   fast  setup 268.2 ps  hold   2.1 ps
   eco_repair: 3 cells added or resized, 95 nets to route

A trial of ``repair_design`` at this stage inserted 7 buffers on long nets
that read no slew violation on these loads, from the resizer's own
estimate with wire resistance. The stage does not repair slew.

4. Routes
=========

.. table:: Routes of run R25 (12 threads for the detailed router)

   ======  =====  ========================  ========  =======
   Route   Nets   Markers after each pass   Time      Peak
   ======  =====  ========================  ========  =======
   first   95     390 24 7 1 1 0            20.6 min  37.0 GB
   second  10     136 3 1 0                 19.5 min  36.7 GB
   ======  =====  ========================  ========  =======

On the flow's extraction of the first route::

   slack: eco   slow  setup  10.4 ps tns  0.0 ps  hold  16.7 ps
   slack: eco   fast  setup 268.3 ps tns  0.0 ps  hold  -0.6 ps tns  -1.2 ps
   eco: 71 pins over the slew limit, 0 over the capacitance limit
   eco: worst setup slack through new cells at slow: 71.3 ps
   eco: worst hold slack through new cells at fast: -0.6 ps

The 71 pins are the loads of the two reset leaves ``net29113`` and
``net29159``, up to 421.1 ps against the limit of 320 ps. The taps were
chosen at the cells' first positions, and the group then moved away from
the leaves. The hold misses are the scan paths from ``prescaler[0]`` and
``prescaler[3]`` to their chain successors.

5. Setup and slew repair
========================

The first trial of ``make eco-setup`` ran ``repair_design`` and
``repair_timing`` with every net free. It added 14 cells and changed 25
nets, among them wire buffers on 6 SRAM output nets (``read_data[214]`` and
others) that read no violation, and it resized the kept buffer
``fanout29113``, which would have moved it. With dont_touch on every kept
cell, the resizer could not buffer a net with kept loads (RSZ-3006 on
``net29113``). The stage as committed holds every net that the ECO did not
route and the kept drivers of the nets that it did (44 cells)::

   eco_setup: 95 routed nets may change, 90188 other nets and 44 kept drivers held
   eco_setup: 0 pins over the slew limit
   slack: eco, hold repaired   fast  setup 268.3 ps  hold  2.1 ps
   eco_repair: 6 cells added or resized, 10 nets to route

It added 2 buffers on each reset leaf and 2 hold buffers.

6. Result
=========

On the flow's extraction of the second route::

   slack: eco   slow  setup  10.4 ps tns  0.0 ps  hold  16.7 ps
   slack: eco   fast  setup 268.3 ps tns  0.0 ps  hold   2.1 ps
   slack: 11994 hold buffers, 1224.1 of 14810.7 um2 of cells (8.27%, limit 10%)
   eco: 0 pins over the slew limit, 0 over the capacitance limit
   eco: worst setup slack through new cells at slow: 71.3 ps
   eco: worst hold slack through new cells at fast: 4.5 ps
   wire_changes: 44 nets with other wires, 0 of them not listed, 57 nets added, 4 removed

``make eco-final`` filled the database and wrote the GDS
(``7_final.odb`` sha256 f538bcf2e95e74f7). ``make eco-views`` wrote the
views in 10.7 minutes, and they are committed under eco/views. Against
release 1.2's models, no arc moved by more than 0.9 ps in either mode or
corner.

7. Sign-off
===========

``make eco-signoff SIGNOFF_FLAGS=--record`` ran the ECO's configuration in
full on this database (27 minutes at 8 jobs)::

   PASS  frozen       5 of 5 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  parasitics   0 of 3 items passed
         fail SS: 28 of 90086 loaded nets have no or partial parasitics (unrouted or open?): _017234_, _017824_,
              scan_en_tree_0_981_net, scan_en_tree_0_990_net, scan_en_tree_0_980_net and 23 more
   PASS  slack        36 of 36 items passed
   ERROR power        0 of 1 items passed
         error run: the parasitics do not fit the layout (net u_coalesce.prescaler\[1\]$_SDFFE_PP0P_ not found)
   ERROR ir           0 of 1 items passed
   PASS  equiv        6 of 6 items passed
   FAIL  clocks       8 of 10 items passed
         fail slew/func/TT: 60.955 ps (at most 60), u_state.qs_busy$_SDFFE_PP0P_/CLK; 2 of 20144 pins over
   PASS  gatesim      24 of 24 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        9 of 9 items passed
   SIGNOFF FAIL nqe_eco_coalesce (not signed off): 26 passed; failed: power, ir, parasitics, clocks

The other checks (lock, rebuilt, size, placement, structure, bench, design,
grid, coverage, crossings, electrical, corners, macros, exceptions,
constrained, sdc, mutants, rtl) passed. The gate-level bench of the ECO
database passed its 24 items; the whole run took 1,620 s, so the bench took
less than the 2,000 s that the ECO notice had estimated for it alone.

Two faults of the logic stage caused the failures:

- The new flops were named as the patched netlist names them,
  ``u_coalesce.prescaler[1]$_SDFFE_PP0P_``. The database keeps the flow's
  escaped brackets (``u_coalesce.msi_pending\[230\]$_SDFF_PP0_``), so
  sign-off's parasitics did not fit the new flops, and the 28 nets on their
  pins read partial parasitics.
- All 7 new flops went to one clock leaf of 12 registers, and two clock pins
  of that leaf read 61.0 ps of slew at TT, over the limit of 60 ps.

The stage now escapes the new flops' names, names their output nets without
brackets, and gives each new flop the nearest ungated leaf that has taken
fewer than two of them. The sign-off run's own make steps then found
eco_logic.py changed and began to rebuild the chain, and were stopped, so
the clock report and own checks did not run on this database. Run R26
takes the chain again from the logic stage.
