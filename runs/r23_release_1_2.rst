..
   ----------------------------------------------------------------------------
   r23_release_1_2.rst : run R23, release 1.2 from a fresh clone
   ----------------------------------------------------------------------------

=====================================================
R23 Release 1.2 from a fresh clone
=====================================================

1. Run
======

Run R23 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit a8a6bdb with an empty build folder. The commit changes the hand-off
views and their scripts only, so every stage from synthesis to GDS is that
of release 1.1 (run R22). Every stage ran at 4 threads and the detailed
router at its own 12. The run started at 23:50 and reached the GDS at
01:54, the views at 02:05 and the end of sign-off, the clock report, the
own checks and the model comparison at 02:45 (2 h 55 min).

2. Stages
=========

Every stage repeated run R22. The final database has the same content
(7_final.odb, sha256 6a8e5540a15ca01b in both), and the views built from it
equal the ones committed at a8a6bdb, which were built from R22's final
database before the run. Detailed routing took 46 minutes 17 seconds
against R22's 42 minutes 12 seconds, with the same marker count at every
pass (48,748, 10,327, 9,013, 398, 6, 1, 1, 0) and a peak of 38.2 GB.

3. Cause and fix
================

Release 1.1's models read up to 29.7 ps above sign-off on inputs and up to
23.4 ps above it on output hold (R22), for three causes. write_timing_model
sets the derates aside, it writes one clock-to-output table from the latest
path, and a model alone has no reconvergence credit. A port-by-port reading
also showed that the views' netlist sessions timed scan shift wrongly. The
kit's clock gates carry ``when : "(ENA) + (!ENA * SE)"`` on their clock
arcs, so with ``scan_en`` held at 1 the timer passed no clock through them.
The shift session then timed 56 port checks where sign-off times 2,280, and
release 1.1's ``nqe_shift.sdc`` named other reference registers than
sign-off (``u_builder.rr_above[15]`` at SS, ``u_coalesce.msi_pending[191]``
at FF).

The views' sessions now read copies of the sequential libraries without that
condition on the clock arcs, which equal sign-off's copies byte for byte.
Each raw model is read port by port beside sign-off's reading of the
netlist, and scripts/margin_model.py shifts each arc by the difference plus
0.1 ps. Each output gets a late and an early clock-to-output arc, and the
hand-off SDCs set a derate of 1.0 on the model's cell, so that the block's
variation is counted once (integration notes, section 8)::

   margin_model: nqe_slow.lib.new: ... the raw model read input setup +7.4 to +29.7 ps, input hold +27.2 to +37.5 ps, output setup +13.9 to +25.2 ps, output hold +38.6 to +62.1 ps
   margin_model: nqe_fast.lib.new: ... the raw model read input setup +6.4 to +17.0 ps, input hold +15.0 to +19.9 ps, output setup +8.5 to +13.4 ps, output hold +22.9 to +34.2 ps
   compare_views: 2280 port checks in 1 models, none above sign-off, at most 0.1 ps below it

4. Sign-off and comparison
==========================

The sign-off run ended with the same verdict and the same runs/signoff.csv
as R22, with rebuilt passing on the committed views::

   PASS  rebuilt      7 of 7 items passed, 3 s
   PASS  slack        36 of 36 items passed, 887 s
   PASS  gatesim      24 of 24 items passed, 696 s
   SIGNOFF PASS nqe: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The lock check is not applicable in a clone that has no lock to compare;
``signoff lock`` in the working checkout gave LOCK PASS. The clock report
(latest register 335.5 ps and port registers 330.6 ps at SS) and every own
check passed, and each own check rejected its bad case. ``make
views-compare`` and ``make test-views-compare`` then ran on sign-off's
parasitics and timing folder::

   slow: the session's 1386 output port checks equal sign-off's within 0.01 ps
   shift_fast: the session's 1386 output port checks equal sign-off's within 0.01 ps
   compare_views: 9120 port checks in 4 models, none above sign-off, at most 0.1 ps below it
   compare_views rejects the optimistic arc: FAIL hwr_valid output_hold slow: model +223.747 ps above sign-off +220.847 ps
   compare_views rejects the missing port: FAIL slow: hwr_valid output_setup read by sign-off only

``make signoff`` exited 0. The group table of the comparison is in the
integration notes, section 8.3.

5. Before and after
===================

The following table gives the model's slack less sign-off's at the worst
port of each interface group, over the four groups. Release 1.1 was
compared by group only.

=========================  ===================  ===================
Check                      Release 1.1 (R22)    Release 1.2 (R23)
=========================  ===================  ===================
Input setup, SS            +7.9 to +29.7 ps     -0.1 ps
Input hold, FF             +15.8 to +16.2 ps    -0.1 ps
Output setup, SS           -6.6 to -4.2 ps      -0.1 ps
Output hold, FF            +10.9 to +13.5 ps    -0.1 ps
Scan shift models          none                 -0.1 ps, 4,560 checks
Port checks compared       16 group worsts      9,120 ports
=========================  ===================  ===================

6. Not checked
==============

The margins hold at the hand-off SDC's BUFx4 input driver and 4 fF load,
and no top level with other drivers or loads was timed. The models were read
by OpenSTA only, and no other timer was tried on the two ``sdf_cond``
labels. The split of the raw difference between its three causes was not
measured. ``scan_en`` has no arc in either model, as sign-off holds it in
both modes.
