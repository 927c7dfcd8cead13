..
   ----------------------------------------------------------------------------
   r30_eco_recovered_base.rst : run R30, the ECO on the recovered base
   ----------------------------------------------------------------------------

=====================================================
R30 The Coalescing-Time ECO on the Recovered Base
=====================================================

1. Run
======

Run R30 is ``make eco-logic`` and then ``make eco-checks`` in the working
checkout on run R29's final database, with the ECO stages of commit
a256236 and the route retry of commit bf5b783. It was
stopped by the first route, and no ECO'd database was written.

2. Logic and repair
===================

The logic stage's dry run on the recovered base (7 min, 2.8 GB) changed the
same logic as on release 1.2: 48 cells added, the same 4 dead cells
removed (``_093897_``, ``_093896_``, ``_093883_``, ``place11271``) and 94
nets to route, so the frozen exceptions and the size goals of the ECO's
configuration stand. Each new flop went into its chain ahead of a flop of
the leaf that clocks it, and every chain without the new flops matched the
base's chain list::

   eco: 2 new registers clocked from leaf net clknet_leaf_12_clk_free_6_clk (12 registers)
   eco: 7 new flops stitched into the scan chains
   eco: 16 chains traced, 20144 flops

Hold repair took the base's sign-off hold slack as its margin and found no
endpoint of its cone short (release 1.3 needed 4 buffers on the new flops'
scan inputs, which the leaf rule now feeds from a flop of the same leaf)::

   eco_repair: 299 endpoints in the ECO's cone, hold margin 2.26 ps
   eco_repair: 0 hold buffers at the cone's endpoints

3. Route
========

The route of the 94 changed nets failed. Its first two attempts stopped in
the detailed router's pin access with DRT-1231 on pins of kept nets beside
the new cells (``u_fetch.tag_end[29][8]`` SI, then ``u_builder.csn[955]``
D). The stage now unwires such a pin's net and routes it with the changed
nets. The third attempt, with both nets unwired, came down to 3 markers
(M2 end-of-line keep-out) by its sixth pass and kept them for 13 passes,
then grew again to 466 markers by its last pass (57), and the stage stopped
on them::

   [INFO DRT-0199]   Number of violations = 758.   (pass 1)
   [INFO DRT-0199]   Number of violations = 3.     (passes 6 to 19)
   [INFO DRT-0199]   Number of violations = 466.   (passes 51 to 57)
   eco_route: peak memory 37.8 GB, 34.2 min on 12 threads

4. Open
=======

A probe of the same route with the passes bounded at 20 (DETAIL_ITERATIONS=20,
outside make, its database not kept) ended with the same 3 markers, all
end-of-line keep-outs on M2 between the kept net ``_017839_`` and a pin of
the new flop ``u_coalesce.prescaler[2]`` at (264.48, 47.90) um. The logic
stage had reported 2 kept M2 crossings over the new cells' pins, so the
flop sits under a kept wire that the router may not move far enough. The
fix, not yet made, is to unwire such crossing nets with the changed nets or
to place the flop clear of them. The setup repair, the second route, the
final database, the ECO's views and its sign-off were not run.
