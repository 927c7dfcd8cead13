..
   ----------------------------------------------------------------------------
   r31_sq_head_fix.rst : run R31, the SQ head fix in a new layout
   ----------------------------------------------------------------------------

=====================================================
R31 The SQ Head Fix in a New Layout
=====================================================

1. Cause
========

A completion reports the SQ head as it stands when it takes its CQ slot.
Queue state gave completion slot requests fixed precedence over head
advances at every start slot (``take_slot``, ``take_head``, ``take_queue``
and ``head_req_ready = engine_turn && !slot_req_valid``). While the
completion writer drained a backlog after ``hwr_ready`` returned, it held a
slot request at every start slot, the fetcher's retirement waited in
``RETIRE_HEAD`` for the whole drain, and every completion posted meanwhile
carried the old head. With a CQ head doorbell after every completion, the
decoder's operations took the slots that the writer left free. A 2-entry SQ
whose one command completed in such a drain read head 0, its own slot, so
the host saw a full ring with nothing outstanding.

2. Fix
======

Head advances take the start slot first, then completion slot requests,
fetches and decoder operations (rtl/nqe_queue_state.sv, commit 64b6b64).
Head advances come at most one per retired tag, so the others are only
delayed. The same commit applies the coalescing-time patch of release 1.3
(eco/coalesce.patch) to rtl/, model/, tests/ and doc/, and commit 9ba4933
its bench part, so that one layout holds both changes and the ECO stages
are no longer needed.

The bench gained the ``sqhead`` test and a check of the SQ head bound of
the interface specification (section 4.3, 200 cycles) on every completion
of a live queue. Sign-off's design check allows 12 bench runs, so
``sqhead`` shares a run with ``refetch`` (commit 2b55ef4). With queue state
of bdae33d the shared run fails on seeds 1 and 2::

   BENCH FAIL cycle 2796: queue 103 SQ head 28 leaves out the request ending at slot 32, whose IUs had all transferred 217 cycles before the response (bound 200)
   BENCH FAIL cycle 3406: queue 102 SQ head 40 leaves out the request ending at slot 44, whose IUs had all transferred 227 cycles before the response (bound 200)

With the bound off, queue 5's completion carried head 0 in round 4 or 6
on seeds 1 to 4. With the fix every bench run passes, sqhead with a lag of
0 cycles, and the largest lag over 70 seeds of the other tests was 98
cycles (exchanges), 71 (delete) and 41 (stress).

The fix moved the timing of deletes in the bench, and a control mutant of
the fetcher (``del_busy`` without its hold term, so a delete whose queue
has a fetch in flight never ends) then survived every run. The delete run
now ends with a delete of a queue whose fetch waits for a read tag, which
catches it (commit 8b834a4; control mutants 20 of 20).

3. Stages
=========

Run R31 is ``make views`` and then ``make signoff
SIGNOFF_FLAGS=--record`` in the working checkout, from an empty build
folder, with the RTL of commit 64b6b64 and the flow of commit d949bbf (the views
were committed there from this run's ``make views``).
Every stage ran at 4 threads and the detailed router at its own 12.

Synthesis gave 65,519 cells. Global placement stitched 20,144 flops in 16
chains of 1,259, placement rebuilt the scan enable tree (1,105 buffers) and
met setup at SS by 3.5 ps on estimates. The tree stage re-stitched the
chains by 2,373 clock leaves and inserted 1,417 hold buffers::

   slack: tree, repaired               slow  setup     -3.9 ps tns       -7.7 ps  hold     18.4 ps tns        0.0 ps
   slack: tree, repaired               fast  setup    318.1 ps tns        0.0 ps  hold      2.9 ps tns        0.0 ps
   slack: 1417 hold buffers, 144.6 of 13587.2 um2 of cells (1.06%, limit 2%)

Global route had no overflow, with 1,216.3 mm of wire::

   slack: global route, repaired       slow  setup     15.4 ps tns        0.0 ps  hold     20.9 ps tns        0.0 ps
   slack: global route, repaired       fast  setup    291.2 ps tns        0.0 ps  hold      2.1 ps tns        0.0 ps
   slack: 2019 hold buffers, 206.1 of 13722.6 um2 of cells (1.50%, limit 2%)

Detailed routing ended with no marker after eight passes (53,270 markers
after the first) in 69 min 42 s at
12 threads (two bench runs of make function shared the machine), with a
peak of 37.7 GB::

   slack: detailed route               slow  setup    -30.7 ps tns     -180.4 ps  hold      4.0 ps tns        0.0 ps
   slack: detailed route               fast  setup    348.2 ps tns        0.0 ps  hold     -0.5 ps tns       -0.5 ps

The ECO stage made 133 flavour swaps, 31 of them on SRAM clock buffers and
6 for hold, and planned setup +10.2 ps at SS and hold +2.4 ps at FF.

4. Sign-off
===========

``make signoff SIGNOFF_FLAGS=--record`` started at 18:18. The sign-off
run's report was written at 18:56, and the clock report, the own checks
and the model comparison ended at 19:17::

   SIGNOFF FAIL nqe (not signed off): 27 passed; failed: clocks, goals; not applicable: frozen, antenna, levels, faults, record
   fail slew/func/TT: 68.834 ps (at most 60), u_builder.g_assoc[10].entry[13]$_DFF_P_/CLK; 9 of 20144 pins over
   fail die_area_um2/min: 49785 (at least 49792)
   fail power_mw: 77.548 (at most 77.03)

The clock report missed too, and the rest of the own checks, the chain
check of the final DEF and the model comparison passed::

   FAIL slow: all registers (20144) insertion 365.4 ps over 350
   scan: 16 of 16 chains shift, 20144 flops, 6295 cycles
   cell mix: 2019 hold buffers, 206.1 um2, 1.50% of cell area, limit 2%
   floorplan check: utilization 52.9% at the start, 56.5% placed, 17 SRAMs, 1354 pins, chains of 1259 to 1259
   compare_views: 9124 port checks in 4 models, none above sign-off, at most 0.1 ps below it

The die miss comes from the floorplan stage, which sized the core from
the synthesized cell area (11,870.2 um2 of cells) and came out at 344.898
um instead of the frozen 344.952 um. Commit 2c1ce3b sets the frozen
outline and stops when the derived size does not fit; a trial with the
frozen width set to 340 um stopped as it should. The record that
``--record`` wrote to runs/signoff.csv was not committed, since the run
did not pass.

The 9 clock pins over 60 ps at TT are all on one leaf,
``clknet_2_2_0_u_builder.g_assoc[10].gated_clk``: 15 flops within 15 x 29
um, driven by ``clkbuf_2_2_0_u_builder.g_assoc[10].gated_clk``, a
BUFx12f_ASAP7_75t_SL at (126.47, 73.71) um. Its latest register reads
365.4 ps at SS, where global route read 335.4 ps at worst for the whole
block. In the final DEF the leaf has 79.7 um of wire for its 16 pins
(M3 44.4, M4 27.1, M2 6.8 and M5 1.4 um), and the clock gate's output
net, from an ICGx4_ASAP7_75t_SL to the four leaf buffers of the gate, has
71.9 um, almost all on M6 and M7. The slews along the path were not read,
so the cause is open.

Power by group (``make power-groups`` on this run):

=====================================  ============  ============
Group                                  R29 (mW)      R31 (mW)
=====================================  ============  ============
SRAMs, 17.30 mW of it assumed          58.60         58.61
Clock network                          10.29         10.78
Registers                              5.03          5.07
Combinational logic                    2.89          3.07
Hold buffers                           0.02          0.03
Total                                  76.83         77.55
=====================================  ============  ============

Release 1.3's block with the ECO read 77.03 mW, and the goal is no more
than that. The clock network's rise of 0.49 mW was not traced; the clock
tree of R31 has 7,460 cells, and the workload's activity changed with
the bench and the RTL.

5. Before and after
===================

The following table compares run R29 (the recovered base with the RTL
of a61811c) with run R31.

=====================================  ============  ============
Figure                                 R29           R31
=====================================  ============  ============
Cells, synthesized                     65,711        65,502
Die area                               49,792.2 um2  49,784.5 um2
Cell area                              13,798.9 um2  13,722.6 um2
Hold buffers, tree stage               1,442         1,417
Hold buffers, final                    2,070         2,019
Hold buffer area                       1.53%         1.50%
Wire length, global route              1,223.0 mm    1,216.3 mm
Wire length, sign-off                  1,062.6 mm    1,051.7 mm
Setup at SS, functional                +10.5 ps      +10.2 ps
Hold at FF, both modes                 +2.3 ps       +2.4 ps
Latest register, routed, SS            330.9 ps      365.4 ps
Register spread, SS and FF             47.0, 37.4    75.2, 51.9
Clock pins over 60 ps at TT            0             9
Static drop, VDD and VSS               1.95%, 2.07%  2.03%, 1.88%
Power at TT                            76.83 mW      77.55 mW
Detailed route                         50.9 min      69.7 min
Peak memory, detailed route            37.6 GB       37.7 GB
=====================================  ============  ============

6. Run R32, started
===================

Run R32 is ``make views`` in the working checkout at commit 2c1ce3b, from
R31's synthesis (the flow's stamps kept it) with the frozen floorplan. It
was still in detailed routing when this record was written, and the end
of the session stops it, so it gives only these figures::

   floorplan: core 344.952 x 138.240 um, utilization 52.9%
   slack: tree, repaired               slow  setup     -0.1 ps tns       -0.1 ps  hold     15.6 ps tns        0.0 ps
   slack: tree, repaired               fast  setup    331.2 ps tns        0.0 ps  hold      4.1 ps tns        0.0 ps
   slack: 1432 hold buffers, 146.1 of 13596.7 um2 of cells (1.07%, limit 2%)
   slack: global route, repaired       slow  setup     13.7 ps tns        0.0 ps  hold     18.7 ps tns        0.0 ps
   slack: global route, repaired       fast  setup    295.0 ps tns        0.0 ps  hold      0.5 ps tns        0.0 ps
   slack: 2052 hold buffers, 209.4 of 13741.5 um2 of cells (1.52%, limit 2%)

Global route had no overflow. Its clock summary read 14 register clock
pins over 60 ps of slew at SS (R31: 26), the worst at 213.7 ps on the
clock pin of an exchange context SRAM in both runs. That summary is the
flow's report at SS on estimated parasitics, and it is not the sign-off
check at TT, which only the routed database can show.

7. Not done
===========

The layout is to be made again from the frozen floorplan, with the clock
leaf and the clock network's power traced before sign-off. No release run
from a fresh clone was made.
