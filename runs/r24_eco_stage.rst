=======================================
R24 Coalescing-Time ECO on Release 1.2
=======================================

1. Run
======

Run R24 takes the coalescing-time ECO (eco/coalesce.patch) into release
1.2's final database (``build/flow/7_final.odb`` of run R23, sha256
6a8e5540a15ca01b) with the stages of eco/eco.mk, in the working checkout at
commits 68ce2f6 to f03a299. The first placement put new cells under kept
wires, and its routes did not converge (trials a to c). The stages as
committed then ran under make from the logic stage to the GDS (trial d).

2. Logic
========

``make eco-logic`` (33 s, 1.5 GB, 4 threads) simulated the database and the
patched netlist on 6,144 random patterns and found 280 changed endpoints.
One substitution point mended 273 of them, and the prescaler's cone gave
the rest::

   eco: 280 changed endpoints (19 s)
   eco: 1 substitution points mend 273 endpoints, 0 left for cone copies
   eco: 48 cells added, 10 pins reconnected
   eco: patched: all 42809 endpoints agree with the patched netlist in simulation
   eco: 4 dead cells and 4 dead nets removed
   eco: new registers clocked from leaf net clknet_leaf_15_clk_free_5_clk (6 registers)
   eco: 16 chains traced, 20144 flops
   eco: 48 cells added, 4 removed, 69 nets to route

A first version matched nets by structure instead of function. Flat
synthesis restructures logic far from the change, so 18,782 endpoints read
as changed and 33,783 cells would have been copied. Matching by values alone
then missed 217 of the 256 ``msi_pending`` bits, whose queue decode rarely
switches on random patterns. A dependence on a new register now marks an
endpoint as changed, and rarely switching nets (under 16 ones or zeros) are
never taken as built. Copying every changed cone in full took 858 cells; the
substitution point brought that to 48.

3. Hold repair
==============

With the new flops' scan enable on the port, hold read -63.6 ps at SS on
their SE pins, since the port arrives ahead of the scan-enable tree. The
logic stage now takes each new flop's scan enable from its neighbour's leaf
of the tree. Hold repair on the base's parasitics then found three scan
inputs short::

   slack: eco, before repair  slow  setup  10.4 ps  hold  -13.3 ps tns  -14.1 ps
   slack: eco, before repair  fast  setup 268.2 ps  hold  -12.8 ps tns  -27.4 ps
   [INFO RSZ-0032] Inserted 3 hold buffers.
   slack: eco, hold repaired  slow  setup  10.4 ps  hold   16.7 ps
   slack: eco, hold repaired  fast  setup 268.2 ps  hold    2.1 ps

A trial with the resizer's default margin of 5 ps added 73 buffers across
the block, on paths the ECO never touched, so the stage aims at 2 ps, below
the base's least slack.

4. Route
========

The route stage gives guides to the changed nets only and loads every other
wire as routed. The detailed router still tiles the whole die.

.. table:: Route trials (12 threads for the detailed router)

   =====  ======================  =====  ======================================  ========  =======
   Trial  Input                   Nets   Markers after each pass                 Time      Peak
   =====  ======================  =====  ======================================  ========  =======
   a      first placement, scan   63     774 128 131 69 65 65 43 43, stopped     35 min    37 GB
          enable from the port
   b      first placement, hold   72     897 131 97 76 75 75 46 46 46 46 46 46,  38 min    38.2 GB
          repaired                       stopped
   c      b, four passes          72     897 131 97 76                           24.8 min  37.4 GB
   d      sites clear of kept     74     573 32 9 3 3 0                          23.9 min  37.1 GB
          wires
   e      setup repaired          33     518 66 46 2 2 0                         21.2 min  36.8 GB
   =====  ======================  =====  ======================================  ========  =======

Trial c's report lists 76 markers: 58 shorts, 9 end-of-line keep-outs, 3
end-of-line spacings, 3 cut shorts, 2 cut spacings and one metal spacing,
50 of them on M2. Their other sources are 49 kept nets and, in 14 markers,
five of the new flops. The first placement put new cells on former fill
sites at the centre of their connections, without regard to the wires
above, and the scan flop's scan-enable pin runs on M2 across the cell. The
router cannot move a kept net that has no guide. Unwiring the 49 nets too
would have routed 121 nets, one above the goal of 120 that the ECO's
configuration set before these runs.

The logic stage now places each new cell on the nearest free site where no
kept M1, V1 or M2 shape comes within 20 nm of its own shapes (eco/sites.py),
and the repair stages do the same for their buffers. Trial d routed with no
marker, and the wire comparison found no kept net moved::

   eco_route: 0 router violations
   eco_route: peak memory 37.1 GB, 23.9 min on 12 threads
   wire_changes: 20 nets with other wires, 0 of them not listed, 54 nets added, 4 removed

A scratch session that turned every kept wire into special wires, so that
the router could not move them, routed the 63 nets of trial a in 6.4 minutes
at 8 GB. It left 33 markers after six passes, some of them shorts between
two kept nets, so its rebuilt shapes did not match the wires exactly, and
the method was dropped.

5. Setup
========

Some cells of trial d sit up to 30 um from their logic. On its extracted
parasitics the prescaler's paths read setup -180.3 ps at SS, with 18 pins
over the slew limit::

   u_coalesce.walk_queue[0]/QN           92.3  428.3
   eco_096707_/Y (OR3x1, 32.5 fF)       241.4  792.9
   eco_096708_/Y (OR3x1, 27.9 fF)       316.5 1109.4
   u_coalesce.prescaler[5]/D                  1559.7   slack -180.3

A repair with the route stage's margins (20% slew, 15 ps setup) added 116
buffers in 84 nets and resized 18 cells, most of them on the base's paths,
so the stage repairs with no margin. It added 17 buffers, swapped the
flavour of one new cell and read setup 10.4 ps, the base's figure.

Trial e routed the 33 nets that the repair changed, with no marker, and
the extraction of its database read::

   slack: eco   slow  setup  10.4 ps tns  0.0 ps  hold  15.7 ps
   slack: eco   fast  setup 268.0 ps tns  0.0 ps  hold   1.4 ps
   eco: 0 pins over the slew limit, 0 over the capacitance limit
   wire_changes: 27 nets with other wires, 0 of them not listed, 71 nets added, 4 removed

6. Sign-off
===========

``make eco-final`` filled trial e's database and wrote its GDS. A sign-off
run of the logic, layout, decks and timing groups of
signoff/nqe_eco_coalesce.toml (``--only``, so no verdict) gave::

   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   FAIL  lvs          6 of 7 items passed
         fail opens: 24 of 90305 nets open: _000058_ (eco_068389_/B on M1 ...
   FAIL  parasitics   0 of 3 items passed
   FAIL  frozen       4 of 5 items passed
         fail listed: 1 frozen.except names that match no change: FILLER_*
   PASS  drc          3 of 3 items passed
         note: the deck ran on 105 of the die's 525 windows; --seed draws others
   ERROR goals        5 of 9 items passed
   SIGNOFF FAIL nqe_eco_coalesce (not signed off): 14 passed; failed: frozen, routing, lvs, parasitics, goals

Structure, crossings, placement, macros, grid, electrical, corners, clocks,
sdc, constrained and exceptions passed as well, and routing failed on the
same 24 opens. Sign-off counted 71 cells added, 4 removed, none resized or
moved and 102 nets rerouted, within the ECO's goals. The goals that failed
are the bench figures of the locked limits, which a run without the bench
does not measure. The opens are kept nets to which the logic stage connected
a new cell's input, and the new flops' leaf clock net. The stage listed for
routing the nets that it created or that lost pins, and not those that only
gained one, so they kept their old wires. The router saw no marker because
it routes no net without a guide. The logic stage now lists every net whose
pins differ from the start database (92 nets instead of 69, the 24 opens
among them), and the fill entry, which the placement check does not count,
is gone from the ``[frozen]`` table.

``make eco-checks`` ran the clock report and the own checks on the same
database. All passed, with the leaf clock net of the new flops still on
its old wire::

   slow    port registers (1724)        332.4    54.2     2.7
   slow    all registers (20144)        337.3    56.0     0.0
   clock_report: every SRAM and every register within limits
   scan: 16 of 16 chains shift, 20144 flops, 6310 cycles
   cell mix: SLVT 11.6% of cells, limit 35%
   cell mix: 11995 hold buffers, 1224.2 um2, 8.27% of cell area, limit under 10%
   xcheck: PASS, 7 handshakes known in 1297 cycles, 1 read requests

7. Not done
===========

With the fixed net list, ``make eco-logic`` and ``make eco-repair`` ran
again at 743ece7's code: the logic stage lists 92 nets, the repair adds the
same 6 hold buffers and lists 98 nets for the first route. The routes, the
setup repair and the finish have not run again, so no ECO database is
signed off. The ECO's views, its whole sign-off run
(gate-level bench, coverage, mutants, power, drop, rebuilt and record) and
the model comparison are not done. The 24 nets would take the rerouted nets
from 102 to about 126, above the goal of 120, which was set before these
runs and stands, unless the next run needs fewer repair buffers.
