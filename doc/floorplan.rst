=======================
nqe Floorplan and Flow
=======================

1. Block outline
================

The nqe block is a flat ASAP7 layout with a core of 2.5:1. Its long south edge
abuts the adapter's fabric and carries every signal pin. The seventeen SRAMs
form a band along the north edge, the port registers sit in a strip along the
south edge, and the logic fills the space between them. The flow sizes the
core from the synthesised netlist on every run, so the figures below are those
of the netlist at the time of writing.

The following table gives the outline of the current netlist.

=============================  ===================================
Figure                         Value
=============================  ===================================
Standard cells, scan swapped   11,842 um2 (65,396 cells)
SRAMs                          13,111 um2 (17 macros)
Taps, estimated                236 um2
Core                           344.736 x 138.240 um
Die                            349.056 x 142.560 um
Utilization at the floorplan   52.9 percent
=============================  ===================================

2. Core size
============

The core area is the area of the cells, the taps and the SRAMs over the target
utilization of 53 percent. Its width is the square root of 2.5 times that
area, snapped to the 0.054 um site. Its height is the width over 2.5, snapped
to 2.16 um, which is eight rows and a whole number of M4 tracks, so that every
SRAM whose top meets the core's north edge has its pins on track. The core
stands 2.16 um inside the die on every side.

The SRAM band needs 219.45 um of macros and at least 102 um of channels and
gaps (Section 3). If the band does not fit, the core grows to the band's width
and keeps its aspect ratio, and the utilization falls below the target.

3. SRAM band
============

Every SRAM has all its pins on one side edge on M4, the west edge in R0 and
the east edge in MY. Each is placed so that this edge faces a channel, and all
of them are flush with the core's north edge. From west to east the band
follows the data flow of the pins below it.

The following table lists the band from west to east.

====  ===========================  ==================  ===========  =============
Slot  Memory                       Macro               Orientation  Pin channel
====  ===========================  ==================  ===========  =============
1     Entry buffers 0 and 1        fakeram7_64x256     MY, R0       entry, shared
2     Entry buffers 2 and 3        fakeram7_64x256     MY, R0       entry, shared
3     Completion staging           fakeram_256x128     R0           pin side
4     Exchange contexts 0 to 3     fakeram7_256x34     MY, R0       context, shared
5     Exchange contexts 4 to 7     fakeram7_256x34     MY, R0       context, shared
6     Queue bases                  fakeram_256x128     R0           pin side
7     SQ and CQ pointers, stacked  fakeram7_256x32/34  MY           shared with 8
8     Coalescing state             fakeram7_256x32     R0           shared with 7
====  ===========================  ==================  ===========  =============

Each pair of exchange contexts is a stack of two 42 um macros, so slots 4 and 5
hold eight macros in four stacks. The macros of a pair face each other across
one channel. The back edges of neighbouring slots stand 2 um apart. The
lower macro of each stack (slots 4, 5 and 7) stands 0.96 um, 20 M4 pitches,
below the upper one, so that its pins stay on track. Abutted, the upper
macro's lowest pin (rd_out[0], 48 nm above its bottom edge) had no legal way
out past the lower macro's obstruction, and the router left one M4 spacing
marker at each of the five stacks (run R13). The gap lies inside the macros'
1 um halo, so it has no rows.

The channels start at their minimum widths. Spare core width goes first to the
two entry buffer channels, up to 24 um, and the rest is shared equally by the
other five channels. The following table gives the widths.

=====================  =========  ============
Channel                Minimum    Current
=====================  =========  ============
Entry buffer (2)       20 um      24.00 um
Exchange context (2)   12 um      15.06 um
Pin side (3)           10 um      13.06 um
Back to back (4)       2 um       2 um
=====================  =========  ============

Rows shorter than 14 um get no tap, so tapcell removes them. No cell can then
stand in the 2 um gaps, and these gaps carry soft placement blockages as well.
Each channel's mouth, at the bottom of the shorter macro beside it, carries a
soft blockage 6 um above and below, so that global placement leaves the
channel's entrance to the SRAM pin wiring.

3.1 SRAM clock pins
-------------------

Each SRAM's clock pin is the top pin of its pin edge, so in R0 and MY it
faces a channel without rows, up to 87 um from the nearest legal site. The
tree stage puts a BUFx16f as near the pin as the rows allow (clock and route
document, section 2.4). The following table gives the distance from each
pin to that buffer in run R18's tree, grouped by the macro's place.

==========================================  ======  =============  ===============
Macro                                       Count   Pin to buffer  Row in MX
==========================================  ======  =============  ===============
Entry buffers                               4       1 to 2 um      not needed
CQ pointers                                 1       1 um           not needed
Upper exchange contexts, SQ pointers        5       76 to 87 um    none
Lower exchange contexts, queue bases,       7       43 to 86 um    beside the pin
coalescing state, completion staging
==========================================  ======  =============  ===============

On global route parasitics of run R18 the long wires gave the SRAM clock
pins slews of up to 208 ps at SS. In run R14 the SRAMs' arrivals moved by
different amounts from the tree stage to the routed database, which the ECO
stage then corrected with slower flavours (R16). MX puts the clock pin at the bottom of the pin edge,
beside the rows under the band, for the lower macro of each stack and for a
single macro. It also moves that macro's lowest data pin to the top of its
edge, next to the 0.96 um gap of a stack, where the upper macro's lowest
pin needs the room (run R13), so the gap must be checked again. An upper
macro gains nothing from MX. For the five upper macros the channel must
hold a row. A tapped row needs 14 um between the macros' 1 um halos, so a
channel of 16 um. The two exchange context channels (15.06 um) need 0.94 um
each, which the entry buffer channels can give (24 um, minimum 20). The SQ
pointers face a pin side channel of 13.06 um, which needs 2.94 um. The
planned change is MX for the seven lower and single macros that the table
marks, and exchange context channels of 16 um. Run R18 still has the
floorplan of run R14, so neither is built yet.

Run R21 built the change on the flow of run R19 and took it through global
route. Mirrored macros are lowered by 24 nm to keep their pins on the M4
tracks, so the stack gap becomes 0.984 um, and the context channels needed
16.2 um for a 14 um row after the halos. Sixteen of the seventeen clock
pins then sat within 4.1 um of their buffers, and their slew at SS on
global route parasitics fell from up to 208.1 ps to at most 25.5 ps, the
SQ pointers apart (138.0 ps). The cells that moved into the new channel
rows unbalanced the register tree, however (latest register 362.8 ps and
setup -5.2 ps at global route, against 350.0 ps and +10.7 ps in R19), so
the change is kept as a patch (runs, R21 record) and is not in the flow.

4. Pins
=======

All 1,352 signal pins lie on the south edge, 0.6 um deep, on M5 and M7 in
turn and each on its own layer's track. The clock, the reset and the scan
enable stand at the middle of the edge, 0.5 um apart. The west half carries the
scan inputs and the host ports, the east half the FC, doorbell and MSI-X ports
and then the scan outputs, each interface with its bits from 0 upwards and in
the order of the netlist's port list.

The following table gives the order from west to east.

=====  ===============================  ======
Group  Ports                            Pins
=====  ===============================  ======
1      scan_in                          16
2      hrq\_                            74
3      hrd\_                            264
4      hwr\_                            354
5      clk, rst_n, scan_en              3
6      ftx\_                            272
7      frx\_                            276
8      dbc\_                            67
9      msi\_                            10
10     scan_out                         16
=====  ===============================  ======

The west half spreads 708 pins over 170.4 um (0.241 um apart) and the east
half 641 pins over 170.4 um (0.266 um apart).

5. Port register strip
======================

The registers of the nqe_port_in and nqe_port_out instances are found by the
source file of each flop, since one module fills one file. They are held in an
inclusive region 37 rows deep (9.99 um) along the south edge, ahead of the
logic. Other cells may share the strip.

6. Power grid
=============

Rails run on M1 and M2 in every row. The mesh is M9 upright and M8 across,
and signals stay on M1 to M7. Each rail climbs to M9 in one via stack where it
crosses an M9 strap of its own net. Each stack is one cut across, and its
pads on M3 to M7 block one or two signal tracks. Stacks as wide as the strap
took about 30% of the upright M3 tracks and broke the M7 width limit in run
R12; stacks two cuts across put their V6 cuts 34 nm apart, against 45 nm in
the rule deck (run R13).

M8 carries the supply across the core, between the M9 straps. Each row has
an M8 strap along its middle, VDD and VSS in turn, 0.13 um wide, so each
net has a strap every 0.54 um and M8 spreads the supply across at about
1.4 ohm a square for each net. The straps stand 0.05 um clear of the rail
stacks' M8 pads on both sides and join every M9 strap of their net that
they cross, in arrays of V8 cuts 0.114 um apart. A strap centred on a rail
meets the stacks' pads at every crossing with M9; pdngen then finds no room
for the M8-M9 vias and drops the strap as unconnected. So it went in run
R13, whose M8 straps (0.1 um every 11.34 um, centred on rails) stood only
over the SRAMs, where there are no rails, and the drop reached 9.0% and
14.8%. The M8 straps are added in a second pass once the rails and M9 are
in place. Each SRAM's M4 supply bars are picked up by M5 straps over the
macro, which climb to every M8 strap above them, with V6 and V7 cuts
0.078 um apart.

The following table gives the straps.

=========  ===========  =========  ==============  ===================
Layer      Width        Pitch      Direction       Net order
=========  ===========  =========  ==============  ===================
M1, M2     0.018 um     0.54 um    across          rails of each row
M5         0.12 um      2.16 um    upright         over SRAMs only
M8         0.13 um      0.54 um    across          mid-row, in turn
M9         1.6 um       10.8 um    upright         VDD, VSS 5.4 um on
=========  ===========  =========  ==============  ===================

Bumps stand in rows 25 um apart, each row of one net, VDD and VSS rows in
turn. The bumps of a row are 50 um apart, and VSS rows are shifted 25 um
against VDD rows, so each net's bumps are on a 50 um pitch, staggered
against the other's. The array is centred on the core: on the frozen
outline it starts at (12.14, 8.78) um and has six rows, three of each net,
with 21 bumps of each net. A bump feeds the M9 straps of its net that lie
under its 16 um pad, at the bump's height. The pdn stage writes these
points, and the [power] sources of the sign-off configuration hold them
(27 VDD and 30 VSS points); the own check ``make sources`` fails when the
two differ. Until run R13 the array started at (25, 25) um and left out
bumps within a strap pitch of the core's sides, which gave VSS two rows to
VDD's three.

7. Scan
=======

Synthesis maps every flop to DFFHQN and gates the clock of each enable group of
four or more registers with ICGx1. The floorplan stage rebuilds each DFFHQN as
the SDFH of the same drive and threshold, with SE on scan_en, and connects
scan_en to the test enable of every clock gate that synthesis tied low. SDFH
keeps the inverted state of DFFHQN, so the function is unchanged and each
chain inverts at every stage.

After global placement the flops are split into 16 bands of equal count from
south to north, and each band is a chain from its scan input at the west end
to its scan output at the east end, in order of x. A chain never ends on the
first stage of a synchroniser. The current netlist gives chains of 1,258 to
1,259 flops at global placement. These chains serve placement and the
checks of continuous integration. The clock tree stage stitches the chains
again by clock leaf, with the same ports and lengths, and those are the
chains of the final database (clock and route document, section 2.6).

The scan enable reaches 20,621 pins (every scan flop, every clock gate's
test enable and the SRAM wrappers' enable logic). Timing-driven placement
buffers it as it would any net, into a tree of up to nine levels with as
many as 99 loads on one buffer, which reached 0.42 ns of slew on the routed
database of run R14 against the 0.32 ns limit. The placement stage
therefore removes those buffers and builds the tree again from the port
buffer, by location, with the levels in the following table. Each group is
cut at its median along its longer side until it fits both bounds, and its
buffer stands at the group's centre.

=====  ====================  ==========  ==========  =============
Level  Buffer                Loads, max  Span, max   Buffers (R18)
=====  ====================  ==========  ==========  =============
1      BUFx4f_ASAP7_75t_L    32          24 um       1,030
2      BUFx8_ASAP7_75t_L     16          70 um       70
3      BUFx12f_ASAP7_75t_L   8           180 um      14
=====  ====================  ==========  ==========  =============

The port buffer drives level 3. Repair then runs as before and may size or
split any of these nets. In run R18 it split the port buffer's net once, and
the largest fanout in the scan enable tree after placement was 21.

8. Stages
=========

Each stage reads its inputs from build/flow and writes a database there. A
stage runs again when the content of its inputs changes, which make sees
through a hash stamp per stage.

The following table lists the stages.

==========  =========================  ====================================
Target      Database                   Work
==========  =========================  ====================================
setup       0_setup/platform.tcl       sources, unpacked slow Liberty
synth       1_synth.v                  Yosys, clock gates, Kogge-Stone carry
floorplan   2_floorplan.odb            scan flops, core, SRAMs, taps, pins
pdn         3_pdn.odb                  rails, mesh, bump sources
global      4_1_global.odb             port buffers, placement, scan chains
place       4_2_place.odb              repair_design, repair_timing, legal
==========  =========================  ====================================

make ci-place runs the same stages in build/flow/ci without the timing-driven
rounds of global placement, then the constraint, macro and supply checks,
scripts/check_floorplan.py and the expected failure of the bad case in
tests/cases/floorplan_bad.
