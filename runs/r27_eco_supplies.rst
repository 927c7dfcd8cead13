..
   ----------------------------------------------------------------------------
   r27_eco_supplies.rst : run R27, the ECO chain with new cells' supplies
   ----------------------------------------------------------------------------

==================================================
R27 Coalescing-Time ECO with Supply Connections
==================================================

1. Run
======

Run R27 is the ECO chain of eco/eco.mk, from the logic stage to the
sign-off run, in the working checkout at commit 560da49, on release 1.2's
final database (run R23's ``build/flow/7_final.odb``). It follows run R26
(runs/r26_eco_signoff.rst), whose sign-off failed ``grid`` and ``ir`` on
the new flops' unconnected supply pins. The logic and repair stages now
connect the VDD and VSS pins of every cell that they add (eco/sites.py,
``connect_supplies``). Every stage ran at its pinned thread count (logic
and timing 4, repair 2, detailed route 12).

The run was made on a machine that was then replaced, so its logs and
databases are gone. The figures below were copied from the logs while the
run was on that machine. Run R28 (runs/r28_release_1_3.rst) repeats the
chain from a fresh clone.

2. Stages
=========

.. table:: Stages of run R27

   ===============  ===================================================  ==========
   Stage            Result                                               Time
   ===============  ===================================================  ==========
   logic            48 cells added, 4 removed; 96 supply pins            582 s,
                    connected (48 cells); chains 8 and 9 to 1,263 and    2.9 GB
                    1,261
   hold repair      4 hold buffers, 8 supply pins connected              2 min
   first route      changed nets, no marker left, 37.2 GB                22.1 min
   setup repair     71 pins over the slew limit on the two reset         3 min
                    leaves, 4 buffers (8 supply pins), 6 nets
   second route     6 nets, no marker left, 36.9 GB; 47 kept nets        20.8 min
                    rerouted (none unlisted), 56 new, 4 removed
   ===============  ===================================================  ==========

On the flow's extraction of the first route setup read 10.4 ps at SS and
hold 2.1 ps at FF, as in R26. The second route ran beside the synthesis
and placement stages of another run, so its time is not comparable with
R26's 18.8 minutes. The final database's sha256 begins 1ad96b631177c0d0.
The views built from it (``make eco-views``) differ from R26's only in the
database hash of each header: the supply connections change no cell, wire
or timing arc.

3. Sign-off
===========

``signoff run signoff/nqe_eco_coalesce.toml -j 8 --record`` took about 29
minutes::

   SIGNOFF PASS nqe_eco_coalesce: 30 passed; not applicable: antenna, levels, faults, record

``grid`` passed 7 of 7 items and ``ir`` read a static drop of 1.949% on
VDD and 1.944% on VSS. ``goals`` passed 9 of 9, and ``frozen``, ``lvs``,
``equiv``, ``rtl`` and ``mutants`` (28 of 30 caught, the two survivors of
the base) passed with the rest. The recorded figures equal the ones that
R26 recorded in runs/signoff.csv.

4. Own checks and reports
=========================

``make eco-checks`` passed: the clock report finds every SRAM and register
within limits (latest register 341.7 ps at SS, ``u_coalesce.prescaler[3]``;
port registers 331.2 ps; register spread 60.3 ps at SS and 43.1 ps at FF),
the four-state reset simulation of the patched RTL passes, 16 of 16 chains
shift (chain 8 1,263 flops and chain 9 1,261, both inverted), SLVT cells
are 11.6% and hold buffers 8.26% of the cell area, the outline and the
final utilization (58.8%) are unchanged, and 27 of 30 supply feed points
agree as in the base.

``make eco-compare`` against run R23's reports (cells 89,418 to 89,470,
setup 10.4 ps at SS in both, hold 2.1 ps at FF in both, power 76.84 to
77.03 mW) and ``make eco-lib-diff`` against release 1.2's models (largest
change 5.93 ps, on the clock's max_clock_tree_path at SS) were run on this
database; run R28 gives both in full.

Why all 48 cells of the logic stage lacked supply connections while R26's
sign-off named only the 7 flops was not traced.
