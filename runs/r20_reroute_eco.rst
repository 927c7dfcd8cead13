=========================================
R20 Rerouting ECO on the Routed Database
=========================================

1. Run
======

Run R20 tries the new optional stage ``make eco-reroute`` (flow/eco_reroute.tcl)
on run R18's database after the flavour ECO (``6_2_eco.odb``, flow of commit
13000ec), copied with R18's setup folder into a work folder outside the
repository. Every OpenROAD session ran on two threads under a memory
watchdog that stops the session above 10 GB (5 GB while another chain's
detailed route ran on the machine). The trials T1 to T10 came before the
stage as committed ran once under make, and T11 after it. No database from
this run is committed or used downstream.

2. Cause
========

Sign-off of run R18 found 83 pins over the 0.32 ns slew limit at SS, the
worst 0.340 ns. The worst are D pins of the CSN file and logic inputs behind
the BUFx2 fanout buffers that global route repair made for 40 loads each,
spread over 30 to 60 um (``fanout29930``, ``fanout29858``, ``fanout30140``,
``fanout30101``). A flavour swap cannot make a BUFx2 strong enough, and a
larger buffer or a split net changes pin shapes and needs routing.

3. Method
=========

The stage repairs on parasitics extracted from the routed wires, then routes
only the nets that the repair changed:

- ``repair_design`` with the margins of the global route stage (20% slew,
  10% capacitance), after ``global_route -start_incremental``;
- legalization with every untouched cell held FIRM;
- a net is changed when it is new, when its pins differ, or when it reaches
  a new, moved, flipped or resized cell;
- ``global_route -end_incremental`` routes the changed nets, every other net
  keeps its wires and loses its guides;
- ``detailed_route`` of the whole block, which routes only the nets without
  wires in its first three passes when other nets are wired.

The trials showed the following.

- The incremental global router and the resizer's dirty nets work on a
  database read from disk. It loads the stored guides as routes (every one
  of the 91,043 routed nets carries guides, 1,018,010 in all), reroutes only
  the dirty nets (329 in T2), and drops the wires of the nets that it
  reroutes at ``-end_incremental``, not before.
- ``detailed_placement -incremental`` moved 194 cells, existing ones among
  them (T2). Holding every untouched cell FIRM left only the new and
  resized cells to move (T3), and the changed nets then matched the global
  router's dropped wires one for one (346 nets, none outside the list).
- The detailed router of this version switches its first three passes to
  incremental rip-up when any net is wired, and a worker then skips every
  wired net. Its first pass still tiles the whole gcell grid however few
  nets need routing, and its memory grew with the tiles done (by 4.6 GB
  over the first tenth in T5). That pass passed 10 GB in every trial.

4. Trials
=========

The following table lists the trials. Peaks are the watchdog's, times are
wall times of the session.

=====  ================================================  =========  ==========  ==========================================
Trial  Method                                            Peak       Time        Result
=====  ================================================  =========  ==========  ==========================================
T1     read R18's database                               2.9 GB     0.8 min     91,043 routed nets, all with guides
T2     extraction, repair, placement, global route       4.7 GB     2.9 min     194 cells moved, 186 wires dropped
T3     as T2, untouched cells FIRM                       4.8 GB     3.0 min     346 nets changed, 13,138 guides kept
T4     detailed route of T3's database                   10.4 GB    22.2 min    stopped in the first pass, before 10%
T5     as T4, first pass on tiles of 40 gcells           10.3 GB    24.0 min    6.9 GB at 10%, stopped
T6     as T5, gcell grid cut to x below 120 um           11.3 GB    23.6 min    4.3 GB at 10%, 7.0 GB at 20%, stopped
T7     windows, plan session with pin access             5.1 GB     22.1 min    17 windows of at most 8,000 um2
T8     window 0 (7,100 um2), stored pin access           5.1 GB     1.4 min     stopped at the 5 GB cap
T9     windows 4 and 7 (1,700 and 1,300 um2)             10.4 GB    1.5 min     both stopped in the first pass
T10    as T9, window 7 with the grid origin at 0         10.3 GB    1.7 min     4.9 GB at 10%, stopped
T11    as T4, grid cut to x below 70 um (50 nets)        10.2 GB    21.8 min    3.7 GB at 10%, 7.9 GB at 20%, stopped
=====  ================================================  =========  ==========  ==========================================

Pin access of the whole block took 19.5 minutes on two threads (38 min of
CPU) at 2.0 GB, and track assignment of the 13,138 guides ten seconds.
Cutting the gcell grid down to a window works as a control, and the router
then makes tiles only inside it (``GCELLGRID X 0 DO 211``), but a window of
17,000 um2 still passed 10 GB (T6). A version of the stage in windows (T7
to T10) ran pin access once in a plan session and routed each window in a
session of its own, which read the stored access points
(``-no_pin_access``). Its first pass held about 100 MB per tile of 4 by
4 um, against about 150 MB per tile of 12 by 12 um in T6, and a window of
4,700 um2 around three nets passed 10 GB. Pin access in every window
session would cost 20 minutes a window, so the windows were dropped and
the stage routes the whole block in one session. The watchdog was changed
during T7 to stop sessions at 5 GB while another chain's detailed route
ran, which stopped T8. A last trial with pin access in the session and the
grid cut to a fifth of the die (T11, 10,000 um2 around 50 of the changed
nets) passed 10 GB as well.

5. Stage run
============

``make eco-reroute FLOW_DIR=<work folder> THREADS=2`` ran the stage as
committed, with make told to take the copied ``6_2_eco.odb`` as up to date
and OpenROAD under the 10 GB watchdog. The session repaired, legalized and
routed the changed nets globally in about three minutes, ran pin access and
track assignment, and was stopped early in the detailed router's first
pass, 23.7 minutes after it started::

   eco: 83 pins over the slew limit at SS before the ECO
   [INFO RSZ-0034] Found 138 slew violations.
   [INFO RSZ-0039] Resized 21 instances.
   [INFO RSZ-0038] Inserted 178 buffers in 123 nets.
   eco: 178 cells added, 346 nets changed
   eco: 0 changed nets unwired here, the others by the global router
   eco: 13138 guides kept on 346 changed nets, every other net cleared
   [INFO DRT-0267] cpu time = 00:38:57, elapsed time = 00:19:29, memory = 5191.66 (MB), peak = 5228.30 (MB)
   [INFO DRT-0267] cpu time = 00:00:18, elapsed time = 00:00:09, memory = 5718.82 (MB), peak = 5930.31 (MB)
   [INFO DRT-0195] Start 0th optimization iteration.
   memcap: RSS 10276 MB over limit, killing

Setup and hold were met before the repair (+10.0 ps at SS, +2.4 ps at FF),
so neither repair ran.

The following table compares the figures before the stage with those it
reached.

=====================================  ==================  ==================
Figure                                 R18, flavour ECO    R20, on estimates
=====================================  ==================  ==================
Pins over the slew limit at SS         83 (0.340 ns)       0
Slew pins found with the 20% margin    138
Setup at SS                            +10.0 ps            +10.0 ps
Hold at FF                             +2.4 ps             +2.4 ps
Cells resized                                              21
Buffers added                                              178, on 123 nets
Nets changed and unwired                                   346
Nets that lost a wire, not changed                         0
=====================================  ==================  ==================

The R20 column was read after repair in trials T2 and T3, on the resizer's
estimates for the changed nets and extracted parasitics for the others,
because no routed database was reached.

6. Bad case
===========

``make test-eco-reroute`` ran the stage with tests/cases/eco_reroute_bad,
which unwires ``u_coalesce.calc_valid`` after the changed nets are unwired.
The stage as committed stopped on the lost-wire check in 3.0 minutes at
4.4 GB::

   eco: net u_coalesce.calc_valid lost its wire but was not changed
   Error: eco_reroute.tcl, 173 eco: 1 unchanged nets lost their wires
   eco_reroute rejects the bad case: 1 lost wires

7. Run under a 30 GB cap
========================

Once run R19's chain and sign-off had finished and the machine was free,
the stage as committed ran once more on the same database, with the same
command at two threads and the watchdog at 30 GB. Repair, legalization,
global routing of the changed nets, pin access and track assignment gave
the figures of section 5, and the detailed router's first pass then grew
past the cap 6.5 minutes after it started::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:05:22, memory = 23364.04 (MB).
   memcap: RSS 30969 MB over limit, killing

The session had run 30.1 minutes. At a tenth of its first pass the stage
held 23.4 GB, against 14.6 GB for R18's detailed route of the whole block
on 12 threads, so routing 346 nets with the rest wired takes more memory
than routing every net from guides. The cause inside the router was not
traced. A cap above 30 GB was not tried, because a first pass at this rate
would need about an hour at two threads and its peak would come near the
machine's 48 GB.

8. Not run
==========

No detailed route of the changed nets finished, so the routed checks of
the stage (unrouted nets, router markers, unchanged nets rerouted by the
repair passes, slew after the ECO) never ran, and the slew at SS on
extracted parasitics after the ECO is not known. Setup and hold repair
were not exercised, since both were met. The stage's peak memory was not measured,
since the run of section 7 was stopped at 31.0 GB. R18's detailed route of the whole
block peaked at 38.4 GB on 12 threads, with 14.6 GB at a tenth of its first
pass.
