=====================================================
R17 make signoff from a fresh clone
=====================================================

1. Run
======

A fresh clone of commit e880808 (the flow of run R14, whose chain fills the
detailed route's database and has no ECO) was given an empty build folder,
and one command ran in it::

   make signoff SIGNOFF_FLAGS=--record

It ran every stage from synthesis to GDS, the whole sign-off run in both
modes at all three corners, the clock report and the own checks, at 4
threads and the detailed router at its own 12. It took 237 minutes, of
which make was held for 44 minutes between global and detailed routing,
so that its detailed route would not run beside the sign-off run of R15
(a detailed route takes up to 38 GB).

2. Results
==========

Every stage gave R14's figures to the tenth of a picosecond::

   cts: all  20153 registers, arrival 304.2 to 356.3 ps, mean 325.6, spread 52.1
   slack: global route, repaired  slow  setup   -3.9 ps  hold  11.4 ps
   slack: global route, repaired  fast  setup  234.9 ps  hold   0.6 ps
   route: 0 router violations, 0 antenna nets
   slack: detailed route          slow  setup  -79.0 ps  hold  14.9 ps
   slack: detailed route          fast  setup  213.8 ps  hold  -7.7 ps

The sign-off run read that commit's pending list, which holds R14's
misses::

   SIGNOFF OPEN nqe (not signed off): 24 passed; open: slack, clocks,
   electrical; not applicable: lock, frozen, antenna, rebuilt, levels,
   faults, record

The lock check found no locked limits beside that folder to compare and
reported itself not applicable; in the project's own checkout it passes
(R15, R16). The clock report gave R14's two misses, and every own check
passed and rejected its bad case (16 of 16 chains shift, SLVT 11.5%, hold
buffers 8.91%, utilization 58.7%, 27 and 30 feed points agree). make ended
with status 2, from the clock report's misses, which the pending list
holds.

3. Not run
==========

The ECO stage of commits 146e4f3 and afaab25 has not run from a fresh
clone. It ran in the build folder of R14, whose stages up to detailed
routing have the same content stamps as this clone's, so a fresh clone of
the present commit would differ only from the ECO on.
