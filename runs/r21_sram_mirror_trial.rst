=========================================================
R21 Mirrored SRAMs with their clock pins beside the rows
=========================================================

1. Run
======

Run R21 is a floorplan trial of the change that the floorplan document
plans in section 3.1 (SRAM clock pins), taken through global route so that
it can be set against run R19, which ran the same flow without it. The
flow is that of commit 2c5013b, the commit of R19, with the patch that
accompanies this record. ``make grt THREADS=4`` was run from setup in an
empty build folder of its own. The detailed route, the ECO and sign-off
were not run.

The per-SRAM figures come from a probe session that loads one database at
SS, with placement parasitics for the tree stage and with the global route
guides held in the database for global route. The same probe was run on
the tree and global route databases of R19 and on those of R18. Where it
reports what a stage log reports, the two agree (R18's worst SRAM clock
slew of 208.0 ps and latest register of 358.1 ps at global route). Its
register figures count register clock pins only, without clock gates and
SRAMs.

2. Cause
========

Every SRAM clock pin is the top pin of its pin edge. In R0 and MY it faces
a channel without rows, and the BUFx16f that drives it stands at the
nearest legal site. In R19, 12 of the 17 pins were 42.8 to 88.6 um from
their buffer. On global route parasitics these 12 pins had slews of 45.8
to 208.1 ps at SS, and their lead on the mean register arrival moved by
-11.1 to +23.7 ps from the tree stage, so it ended between -6.1 and
45.0 ps against the 10 to 20 ps that the tree stage aims for. In R18 one
of them (exchange context of bank 5) reached 350.0 ps of clock insertion
at SS on the routed database, at the 350 ps limit.

3. Change
=========

The seven lower or single macros are mirrored about x, so that the clock
pin is at the bottom of the pin edge and the pin edge still faces its
channel. A macro in R0 becomes MX, and a macro in MY becomes R180. The
following table lists the macros that change.

=================================  =====  =====  =========
Macro                              R19    R21    Pin edge
=================================  =====  =====  =========
Exchange contexts 1 and 5          MY     R180   east
Exchange contexts 3 and 7          R0     MX     west
Queue bases                        R0     MX     west
Coalescing state                   R0     MX     west
Completion staging                 R0     MX     west
=================================  =====  =====  =========

Mirroring about x puts every pin half an M4 pitch off its track. The
macros are a whole number of 0.048 um pitches tall, their lowest pin is
centred 0.060 um above the bottom edge, and every other pin is a whole
number of pitches above that one. In MX the lowest pin is centred
0.060 um below the top edge, 0.024 um off the track. Each mirrored macro is
therefore lowered by 0.024 um (``mirror_drop``). The single macros stand
0.024 um below the north edge of the core, and the lower exchange contexts
stand 0.984 um under the upper ones instead of 0.96 um. A probe of the
floorplan database found the clock pin and ``rd_out[0]`` of every SRAM on
an M4 track. Across the gap of a mirrored stack, the upper macro's
``rd_out[0]`` and the lower macro's, now at its top edge, are 1.104 um
(23 pitches) apart.

The exchange context channels are widened so that a tapped row fits beside
the upper macros' clock pins, and the entry buffer channels give up the
width. The planned 16 um does not give a row. The two 1 um halos leave
14.0 um, tapcell snaps the cut row inwards to the 0.054 um site and keeps
258 sites (13.93 um), and it then drops the piece as shorter than 14 um.
A channel of 16.2 um (``context_row``) keeps 262 sites (14.15 um). The
following table gives the channel widths.

=====================  =========  =========  =========
Channel                Minimum    R19        R21
=====================  =========  =========  =========
Entry buffer (2)       20 um      24.00 um   22.90 um
Exchange context (2)   12 um      15.10 um   16.20 um
Pin side (3)           10 um      13.10 um   13.10 um
=====================  =========  =========  =========

The upper SQ pointer macro keeps its 13.10 um channel without rows, as
planned, since it would need 2.94 um more.

The floorplan check (scripts/check_floorplan.py) and the macro check of
flow/checks.tcl accepted only R0 and MY. Both now accept MX and R180, and
the floorplan check expects the 0.024 um drop under a mirrored macro. Both
edits are in the patch.

4. Floorplan and grid
=====================

Core, utilization and SRAM area are unchanged. The two context channels
gain 316 and 315 row pieces, each with an endcap at both ends::

   floorplan: channels entry 22.90, context 16.20, pin side 13.10 um
   [INFO ODB-0303] ... cut with 17 shapes for a total of 1491 rows (2104798 sites).
   [INFO TAP-0004] Inserted 2982 endcaps.
   [INFO TAP-0005] Inserted 1772 tapcells.

R19 has 853 row pieces, 1,950,406 sites, 1,706 endcaps and the same 1,772
taps.

The floorplan check passed on the global placement (21,739 passed, 0
failed), and ``make test-check-floorplan`` still rejects the bad case
(103 failures). The changed check was also run on a copy of the trial's
placement with two mirrored macros raised by 0.024 um (completion staging
and exchange context 3). It reported both and exited with 1. ``make
checks`` was clean in both modes on the global placement.

The grid stage's power grid check found every shape of both nets
connected::

   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

Its PDN-0110 warnings (no via between M5 and M8) rose from 84 to 96. Each
one marks an M8 strap that only grazes a macro's M5 straps at the macro's
edge, 14 to 24 nm deep. Sixteen now lie on the bottom edges of the four
lower contexts (y = 55.464 um), and the bottom edge of the lowered
coalescing macro no longer has any, which leaves 20 at y = 98.4 um
against 24. A probe of both grid databases counted the vias over each
SRAM. Every SRAM has as many M4-M5, M5-M6 and M7-M8 vias on each net as in
R19 (220 M4-M5 vias on each net of an exchange context, 915 on each net of
an entry buffer), so no supply pin lost its straps. Only the M8-M9 counts
differ, with the macros' new places under the mesh.

5. Placement
============

After placement 4,679 cells stood in the rows of the two context
channels, 1,032 of them buffers and inverters. Placement ended at
-46.2 ps (R19: +3.0 ps) on one endpoint, the scan input of
``bind_queue[4]``, behind a chain of 51 BUFx2 (``rebuffer16495`` to
``rebuffer16545``) that setup repair left on the net from
``u_builder.read2_queue[5]``. Repair had brought the endpoint to +0.3 ps,
and legalization took the rest. R19 has no such chain. The endpoint was at
+14.0 ps after global route.

6. Clock tree and global route
==============================

The SRAM feeds came out as planned. Sixteen of the 17 BUFx16f stand 1.6
to 4.1 um from their pin, and those 16 pins have slews of 20.5 to 25.5 ps
at global route. Their arrivals moved by 0.1 to 9.9 ps from the tree
stage, and their lead on the register mean ended between 8.7 and 30.8 ps.
The SQ pointer macro, the upper macro without a row, is 51.3 um from a
buffer in the top row of the second context channel, and its pin has
138.0 ps of slew and trails the register mean by 1.0 ps.

The register tree came out worse. The trunk, taps and free roots were
built on the trial's placement, and after the SRAMs joined the tree the
latest register was 15 ps later than after padding. The stage logs give
the following lines::

   cts: all         20154 registers, arrival  296.3 to  355.7 ps, mean  319.8, spread  59.3
   slack: tree, repaired               slow  setup    -27.4 ps tns      -88.6 ps  hold     15.8 ps tns        0.0 ps
   slack: tree, repaired               fast  setup    281.6 ps tns        0.0 ps  hold      2.3 ps tns        0.0 ps
   clock: tree, repaired       340 register clock pins over 60 ps of slew at SS, worst 149.4 ps u_state.op_value[8]$_DFFE_PP_/CLK
   slack: global route, repaired       slow  setup     -5.2 ps tns       -5.2 ps  hold     20.5 ps tns        0.0 ps
   slack: global route, repaired       fast  setup    308.2 ps tns        0.0 ps  hold      3.2 ps tns        0.0 ps
   clock: global route         85 register clock pins over 60 ps of slew at SS, worst 157.9 ps u_state.op_value[8]$_DFFE_PP_/CLK

At the tree stage the 340 pins sat on 38 nets, and 287 of them on 33
leaves of the fetcher's tag queue clock gates (``_061612_`` to
``_061643_``). Thirty of these leaves have 14 loads spread 42 to 54 um
across the completion staging macro and into the first context channel,
and their drivers stand west of the macro. In R19 these gates were split
into clones, and all 12 pins over 60 ps were SRAM clock pins. At global
route 84 register pins remain on 10 nets, eight of them tag queue leaves.
The other two are queue state nets that wrap round the bottom of the queue
bases macro. One of them
(``clknet_2_3_0__061713_``, 18 loads) holds the latest registers,
362.8 ps, and the other (``clknet_1_1__leaf__061712_``) the worst slew,
156.1 ps. The worst setup path at global route (-5.2 ps, into
``u_builder.csn_next[31]``) is launched at 354.2 ps.

Global routing ended without overflow, with 1,077,281 um of wire after the
first pass (R19: 1,179,111 um).

7. Comparison
=============

The following table gives each SRAM's clock feed at SS, from west to east
along the band. It gives the distance from the clock pin to its BUFx16f
driver's output pin along x and y, the pin's arrival at the tree stage and
at global route, and its slew at global route. Arrivals and slews are in
ps. R18 and R19 share their placement and their SRAM buffers, so the R19
distance holds for both.

=============  ======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======
SRAM           Orient  Dist.    Dist.    Tree     Tree     Route    Route    Route    Slew     Slew     Slew
\              R21     R19 um   R21 um   R19      R21      R18      R19      R21      R18      R19      R21
=============  ======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======
Entry 0        MY      2.0      2.0      293.6    308.5    302.5    303.0    316.6    22.7     22.7     24.0
Entry 1        R0      1.7      1.6      308.4    298.0    318.4    318.9    306.9    22.9     22.9     23.0
Entry 2        MY      2.0      1.9      301.0    296.3    314.3    306.9    304.1    22.0     23.7     22.5
Entry 3        R0      1.7      1.7      294.6    305.5    314.5    293.4    312.5    21.6     22.7     22.9
Staging        MX      48.0     1.7      299.2    310.6    297.0    314.6    320.5    112.6    112.5    21.9
Context 0      MY      75.6     2.1      304.3    310.5    322.5    326.9    315.5    208.0    208.1    20.5
Context 1      R180    42.8     2.2      302.5    296.9    315.7    322.0    301.9    88.8     90.6     21.2
Context 2      R0      86.3     1.8      302.1    308.5    272.5    324.0    317.3    79.4     188.4    21.3
Context 3      MX      43.1     1.9      301.6    309.0    303.0    298.2    314.0    59.1     45.8     21.1
Context 4      MY      88.6     2.1      309.4    301.3    326.5    329.8    308.1    187.7    186.7    22.7
Context 5      R180    45.6     2.2      306.3    310.9    329.2    321.3    319.3    93.2     93.2     22.4
Context 6      R0      88.5     1.8      299.6    298.2    301.5    295.2    298.3    143.1    139.8    21.5
Context 7      MX      45.3     1.8      302.3    311.7    299.9    316.0    320.0    58.8     91.7     21.2
Queue bases    MX      85.5     4.1      293.5    309.8    306.8    304.3    317.4    177.7    167.3    25.5
SQ pointers    MY      85.8     51.3     290.9    308.2    258.4    278.7    330.2    76.6     116.8    138.0
CQ pointers    MY      2.1      2.1      292.3    310.2    298.6    297.1    316.5    21.9     21.7     21.4
Coalescing     MX      42.9     2.0      303.2    309.9    304.1    306.3    316.6    57.9     57.9     21.7
=============  ======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======

The following table compares the stages of the three runs. Arrivals,
spreads and slacks are in ps. Setup is at SS and hold at FF, and register
and SRAM clock figures are at SS.

=============================================  ================  ================  ================
Figure                                         R18               R19               R21
=============================================  ================  ================  ================
Row pieces, sites                              853, 1,950,406    853, 1,950,406    1,491, 2,104,798
Utilization at floorplan, placed               52.9%, 54%        52.9%, 54%        52.9%, 54%
Setup, placed                                  +3.0 ps           +3.0 ps           -46.2 ps
Registers at tree, earliest to latest          293.9 to 333.9    297.4 to 332.0    298.9 to 355.7
Register mean and spread at tree               312.2, 40.0       312.2, 34.6       319.8, 56.8
Setup and hold at tree, repaired               -12.0, +3.2       -11.6, +1.2       -27.4, +2.3
Clock pins over 60 ps at tree                  12                12                340
Hold buffers at tree                           6.58%             6.60%             6.70%
Registers at global route, earliest to latest  304.0 to 358.1    305.2 to 350.0    305.8 to 362.8
Register mean and spread at global route       322.7, 54.1       323.7, 44.8       329.2, 57.1
Setup and hold at global route, repaired       +8.3, -3.5        +10.7, -1.7       -5.2, +3.2
Clock pins over 60 ps at global route          22                10                85
Worst SRAM clock slew at global route          208.0 ps          208.1 ps          138.0 ps
SRAM lead on the register mean, global route   -6.5 to 64.3      -6.1 to 45.0      -1.0 to 30.8
Hold buffers at global route                   8.64%             8.59%             8.71%
Cell area at global route                      14,963 um2        15,004 um2        14,840 um2
Global route overflow                          0                 0                 0
=============================================  ================  ================  ================

8. Not run or unchecked
=======================

The following were not run or not checked.

- Detailed routing was not run, so the 0.984 um gap under the mirrored
  contexts was checked for track alignment only. Whether the router
  reaches the two facing pins across the gap without markers is open.
- No routed clock report, sign-off grid or IR check, or sign-off run was
  made on the trial. The 350 ps insertion limit applies to the routed
  database, which does not exist for R21.
- The trial cannot separate the effect of the mirrored macros from that of
  the new rows, since both change the placement. Nor can it separate either
  from the rebuffer chain of section 5, a repair outcome on the new
  placement.
- The comments in flow/floorplan.tcl still give the stack gap as
  ``stack_gap``. Under a mirrored macro it is 0.024 um more.

9. Decision
===========

Adjust. The mirrored macros do what section 3.1 of the floorplan document
expected. Every SRAM that has rows beside its clock pin now gets its
buffer within 4.1 um, its pin slew stays near 22 ps from the tree stage to
global route, and its lead on the register mean no longer swings by tens
of picoseconds. The grid picks up every SRAM supply pin as before, and
global routing stays free of overflow.

The register tree lost its balance (340 clock pins over 60 ps at the tree
stage, a latest register of 362.8 ps and -5.2 ps of setup at global route,
against 350.0 ps and +10.7 ps in R19), so the trial cannot be adopted as
it stands. The full-height rows in the context channels are the likely
cause, though the trial cannot prove it (section 8). The placer filled
them with 4,679 cells, the tag queue leaves that broke the slew limit
reach into the first of them, and they serve only the four upper
contexts' buffers.
The next trial should keep the seven mirrored macros with the 0.024 um
drop and give the upper macros' buffers only the top of each channel (a
short row, or a placement blockage over the channel below its top rows),
so that no logic moves into the channels. It should also be taken through
detailed routing to check the stack gap.
