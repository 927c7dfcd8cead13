..
   ----------------------------------------------------------------------------
   nqe_units.rst : placed cells of nqe coloured by unit
   ----------------------------------------------------------------------------

=============================
nqe Placed Cells by Unit
=============================

.. image:: nqe_units.png

1. Picture
==========

The picture shows the placed database of run R22 (4_2_place.odb, after
detailed placement and before the clock tree), the fresh-clone build of
commit 7807dc1. Every standard cell is drawn at its placed outline in the
colour of its unit. The seventeen SRAMs are boxes in a light tint of their
owner's colour, named by their role in the Valladolid-NQE Queue Engine
Datasheet (section 7). The bar under the die marks the pin groups of the
south edge, coloured like the unit that each group serves.

It was drawn by scripts/unit_map.py from the list of instances, nets and pins
that flow/unit_dump.tcl writes, with the command below. The target draws
build/flow/7_final.odb when UNIT_MAP_DB is not given.

::

   make unit-map UNIT_MAP_DB=build/flow/4_2_place.odb \
       UNIT_MAP_OUT=/var/cache/nqe-img/nqe_units.png \
       UNIT_MAP_TITLE="nqe cells by unit, run R22 placement"

The target took 5.7 s with OpenROAD at 2 threads, and 409 MB at peak.
The PNG was then copied to runs/.

2. Data flow
============

The black arrows follow the command path. Host read data enters at the hrd
pins in the west half and is written to the four entry buffers at the west
end of the SRAM band. The IU builder, the largest unit because of its command
sequence number file, fills most of the west half between the entry buffers
and the port register strip. Its command IUs leave at the ftx pins east of
the clock.

The white arrows follow the completion path. Responses enter at the frx pins
and reach the IU parser, whose cells are spread between the ftx port
registers and the exchange contexts. Completions pass the completion staging
SRAM at the middle of the band, and the completion writer's logic lies west
of it, towards the hwr pins. The coalescer sits in the east corner under its
SRAM, next to the msi pins. The arrows join the centres of the pin groups,
the bottoms of the SRAM groups and the mean positions of the units' cells.
They show the order of the stages, not the nets.

3. Units
========

Synthesis flattens the design, and only the flip-flops, clock gates and
SRAMs keep their unit's instance name (u_builder, u_fetch and so on). The
script assigns every other cell as follows:

* A flip-flop named after a wire of the top level (read_data, ftx_data)
  goes to the unit whose output port drives that wire in the top-level RTL.
  Registers of the top level itself (reset distribution, grant and report
  transport) form a class of their own.
* Logic goes to the unit of the registers it feeds, the nearest first, by
  majority. Logic that feeds no register goes to the unit of its inputs.
* Buffers named by the flow (input, output, place, rebuffer, wire, split and
  load_slew, and on the final database clk and hold) pass a unit on to the
  logic before them but are drawn grey.
* Taps, end caps, tie cells, fill, and the buffers that carry a tie to a
  constant output bit are drawn light grey.

The following table gives the number of cells in each class on run R22's
placed database, 73,346 in all.

==========================  ==========
Class                       Cells
==========================  ==========
IU builder                  22,132
Port registers              7,769
Entry fetcher               7,534
Arbiter                     7,059
Coalescer                   5,210
Queue state                 4,210
Exchange binder             2,784
Decoder                     2,049
Completion writer           1,566
IU parser                   528
Top-level registers         77
Buffers added by the flow   8,861
Taps, ties, fill            3,567
==========================  ==========

No cell was left without a unit.

4. Not checked
==============

The unit of a logic cell is an estimate. Logic between the registers of two
units is given to the unit that it feeds, so a unit with unregistered outputs
loses cells to its neighbour. The assignment was not compared with a netlist
that keeps the hierarchy. The target also ran on run R16's final database
(7_final.odb, 570,335 cells in 32 s), and that picture was only looked at,
not kept. CI does not run the script.
