==================================================
R26 Coalescing-Time ECO, Chain and Sign-off Run
==================================================

1. Run
======

Run R26 is ``make eco-signoff SIGNOFF_FLAGS=--record`` in the working
checkout at commit b867436, from the logic stage to the sign-off run, on
release 1.2's final database (``build/flow/7_final.odb`` of run R23). It
follows run R25 (runs/r25_eco_placement.rst), whose sign-off failed on the
new flops' unescaped names (parasitics, power, ir) and on clock slew at TT
on the one leaf that took all 7 new flops.

2. Stages
=========

.. table:: Stages of run R26

   ===============  ===================================================  ==========
   Stage            Result                                               Time
   ===============  ===================================================  ==========
   logic            48 cells added, 4 removed, 95 nets; 7 flops on 4     534 s
                    leaves (2, 2, 2, 1), chains 8 and 9 to 1,263 and
                    1,261
   hold repair      4 hold buffers, 99 nets to route                     2 min
   first route      99 nets, markers 470 36 8 1 1 0, 36.9 GB             20.4 min
   setup repair     71 pins over the slew limit on the two reset         3 min
                    leaves, 4 buffers, 6 nets to route
   second route     6 nets, markers 130 2 1 0, 36.8 GB; 47 kept nets     18.8 min
                    rerouted (all listed), 56 new, 4 removed, none
                    moved
   ===============  ===================================================  ==========

The placement is that of run R25: 971 um of half-perimeter length in the
group's nets and 20.5 ps of setup slack through the group before routing.

Timing on the flow's extraction of the first route::

   slack: eco   slow  setup  10.4 ps tns  0.0 ps  hold  15.7 ps
   slack: eco   fast  setup 268.2 ps tns  0.0 ps  hold   2.1 ps
   eco: 71 pins over the slew limit, 0 over the capacitance limit
   eco: worst setup slack through new cells at slow: 71.3 ps
   eco: worst hold slack through new cells at fast: 9.4 ps

and of the second route (``make eco-route2``)::

   slack: eco   slow  setup  10.4 ps tns  0.0 ps  hold  15.7 ps
   slack: eco   fast  setup 268.2 ps tns  0.0 ps  hold   2.1 ps
   slack: 11993 hold buffers, 1224.0 of 14810.6 um2 of cells (8.26%, limit 10%)
   eco: 0 pins over the slew limit, 0 over the capacitance limit
   eco: worst setup slack through new cells at slow: 71.3 ps
   eco: worst hold slack through new cells at fast: 9.4 ps

The make chain stopped after ``make eco-final`` and part of the views, so
that the new views could be copied to eco/views before sign-off compared
them. ``make eco-views`` then finished the views, they were copied, and
``signoff run signoff/nqe_eco_coalesce.toml -j 8 --record`` ran on its own.
A continuous-integration run on a clean clone of b867436 with an empty HOME
passed (ci: 8 passed, 0 failed).

3. Sign-off
===========

The first sign-off run was stopped after its coverage check failed on a
missing file: ``make eco-checks``, run beside it, had laid the patched copy
anew, since doc/eco_coalesce.rst had changed. The second run
(``--out build/signoff/eco_coalesce_r26b``) gave::

   PASS  frozen       5 of 5 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  grid         6 of 7 items passed
         fail pins: 14 supply pins are on no net of their kind (global_connect ties cells that were added late):
              u_coalesce.prescaler[6]$_SDFFE_PP0P_/VDD, u_coalesce.prescaler[6]$_SDFFE_PP0P_/VSS, ... and 9 more
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        3 of 3 items passed
   ERROR ir           0 of 1 items passed
         error run: the current of u_coalesce.prescaler[6]$_SDFFE_PP0P_, ... and 4 more cannot be counted,
              since their supply pins are on no supply net
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  clocks       10 of 10 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        9 of 9 items passed
   SIGNOFF FAIL nqe_eco_coalesce (not signed off): 28 passed; failed: grid, ir

Lock, rebuilt, size, placement, structure, bench, crossings, design,
coverage, electrical, corners, macros, exceptions, constrained, sdc,
mutants and rtl passed too, and the ECO's goals (cells added, removed,
nets rerouted) passed. R25's failures of parasitics and clocks are closed. The new
flops' supply pins are on no net, while those of the 41 new logic cells
and of the repair buffers are connected; the cause was not traced. The
logic and repair stages now connect the supply pins of every new cell
(eco/sites.py), which has not been run.

``make eco-checks`` on this database: the clock report finds every SRAM
and register within limits (latest register 341.7 ps at SS, port registers
331.2 ps, spread 60.3 ps at SS and 43.1 ps at FF); 16 of 16 chains shift
(20,144 flops; chain 8 1,263 and chain 9 1,261, both inverted); xcheck
passes on the patched RTL; SLVT 11.6%, hold buffers 8.26%; outline and
utilization (58.8%) unchanged; supply sources agree.
