..
   ----------------------------------------------------------------------------
   integration.rst : integration notes for the nqe block
   ----------------------------------------------------------------------------

================================
Valladolid-NQE Integration Notes
================================

1. Design
=========

``nqe`` is one flat ASAP7 block, clocked at 850 MHz, that abuts the adapter's
central fabric with all of its 1,352 pins on its long south edge. The outline
is a 2.5:1 rectangle, sized at the first synthesis and fixed at RTL freeze.
Signals inside the block route on M1 to M7. M8 and M9 carry the block's power
mesh, fed from bumps on a 50 um pitch above the block.

The ports, transfers and outcomes at the ports are given in the Valladolid-NQE
Interface Specification (the interface specification below). The block
specification is the Valladolid-NQE Queue Engine Datasheet.

2. Clock and reset
==================

2.1 Clock
---------

The block has one clock, ``clk``, with no generated or asynchronous clocks
inside. It runs at 850 MHz (1.176 ns) in functional mode and at 100 MHz in
scan shift. Setup uncertainty is 35 ps and hold uncertainty 8 ps.

The clock enters at mid-edge, and a trunk runs north along the die's centre
line to a row at the registers' mean height and splits there three times
into eight taps that root the local trees. The insertion delay
is at most 350 ps to every flop and SRAM clock pin, and the fabric balances
its own tree to that figure. The skew across all flops and SRAM clock pins,
port registers included, is at most 80 ps at SS and is split as follows.

.. table:: Skew budget at SS

   ====================================  =========
   Part                                  Skew (ps)
   ====================================  =========
   Trunk and taps                        10
   Local trees, gated branches included  50
   SRAM offset (10 to 20 ps early)       20
   Total                                 80
   ====================================  =========

The port budgets of section 5 are measured from the clock of the register
whose arrival is nearest the mean over all of the block's registers. Any
difference between that arrival and the fabric's clock at
its boundary flops must therefore be accounted for at chip level. The clock
report gives the measured insertion delay and skew for each SRAM and for the
port register group.

The clock report of run R29's final database (release 1.4's base) gives
the following figures. Insertion is the late arrival, with the SDC's
5% late derate. The register mean and spread are taken on the nominal
arrival, midway between early and late. The fabric should balance its
tree to the register mean, and allow for the spread about it.

.. table:: Clock insertion of run R29, extracted parasitics

   ========================================  ============  ============
   Figure                                    SS (ps)       FF (ps)
   ========================================  ============  ============
   Register arrival, mean (nominal)          283.7         184.8
   Register arrival, mean (late)             305.4         198.2
   Register spread, all registers            47.0          37.4
   Latest register, late arrival             330.9         220.0
   Port register group, latest               324.2         217.6
   Port register group, skew to registers    46.2          37.4
   SRAM clock pins, insertion                267.2-316.3   178.8-236.9
   SRAM skew to the registers, worst         56.9          54.2
   ========================================  ============  ============

The port register group holds the registers under ``u_port_*`` and the
output registers that synthesis names after their port, 1,724 in all.
Every register and SRAM is within the 350 ps insertion and 80 ps skew
targets at both corners.

2.2 Reset
---------

``rst_n`` is synchronous and active low, and the block has no reset
synchronizer. It must come from a flip-flop clocked by ``clk`` and meet the
420 ps input budget. Inside, it passes the port register and one more
register stage before it reaches the units. The ports go quiet three cycles
after ``rst_n`` is first low and take traffic again three cycles after it is
high, as tabled in the interface specification, section 5.

The SRAMs are not cleared, and need not be. After a reset no queue exists,
so the host must create its queues, association entries and coalescing
settings again. The FC engine must see the same reset (section 3.1).

3. Duties of the neighbours
===========================

3.1 FC engine
-------------

The FC engine owns the link side of the exchanges. Its duties are listed
below.

* Each command IU is sent on FC port ``ftx_port`` under exchange ID
  ``ftx_xid``. Exactly one response IU or termination comes back for it on
  ``frx_`` with the same ID, after the IU's last beat has transferred.
* ``frx_bytes`` is 12 for an all-zero good response and 32 for an ERSP IU,
  which is sent as one beat. Any other value (0, for example) marks a
  termination.
* A termination is sent for every exchange that the FC engine ends without a
  response, such as after a link or remote port loss, an abort or a timeout.
  Without it the exchange is lost until the next reset.
* When the engine's reset is asserted, the FC engine aborts the engine's open
  exchanges.
* All responses of exchanges opened before the reset are dropped, and the
  aborts are finished, before the FC engine accepts the first command IU after
  the reset. ``ftx_ready`` stays low until then.

3.2 Fabric
----------

The fabric carries the host reads, host writes and MSI-X. Its duties are
listed below.

* Each MSI-X is kept behind any host write that transferred on ``hwr_``
  before the MSI-X transferred on ``msi_``, up to the point where the host
  sees both.
* Two beats are returned per requested entry, in address order within a tag,
  with ``hrd_last`` on the final beat of the tag.
* Read latency is at most 800 cycles for the full rate. A longer latency
  lowers the throughput only.
* All read data of requests made before a reset is transferred, or dropped by
  the fabric, before the engine's first read request after the reset.
* After a reset, ``dbc_`` restarts at a packet boundary.

3.3 Host
--------

The host driver sets up the queues through packets on ``dbc_``. It must
observe the rules below, because the engine checks only that a doorbell value
is below the queue size and that the queue exists.

* Queue sizes are 2 to 4,096 entries, for SQ and CQ independently, and are
  given as size - 1.
* Each ring is contiguous in host memory and its base is 4 KiB aligned.
* An SQ tail doorbell must not overrun entries not yet fetched, and a CQ
  head doorbell must not pass entries not yet consumed. A violation is not detected
  and can repeat or lose commands.
* The association entry that a create names is written before the create.
* Both rings of a deleted queue stay mapped until the delete has ended,
  which the host sees when ``dbc_`` accepts the third beat sent after the
  delete.
* MSI-X requests do not count completions, and a request can cover no new
  entry.

A CQ of fewer than 256 entries limits its queue to size - 1 commands in
flight. The sustained rate of one command every 8 cycles assumes doorbells that
ring four or more entries on a queue.

4. Pins
=======

All pins sit on the long south edge on M5 and M7, alternately, each on its
own layer's tracks. From west to east the groups are the scan inputs, host
read request, host read data, host write, then clock, reset and scan enable at
mid-edge, FC transmit, FC receive, doorbell and configuration, MSI-X and the
scan outputs. The interface specification, section 2, gives the pin counts
and the order within each group. The LEF abstract carries the exact
positions.

5. Port budgets
===============

Each port's external delay is measured from the clock of the register
whose arrival is nearest the mean over all registers, with a minimum of 0 ps on all inputs and outputs. The time
left inside the block is the period less the setup uncertainty and the
external delay.

.. table:: Port budgets, functional mode

   ==============================  ==============================  =============  ===========
   Interface                       Ports                           External (ps)  Inside (ps)
   ==============================  ==============================  =============  ===========
   Host read and write             ``hrq_``, ``hrd_``, ``hwr_``    470            671
   FC transmit and receive         ``ftx_``, ``frx_``              530            611
   Doorbell, configuration, MSI-X  ``dbc_``, ``msi_``              420            721
   Reset and scan                  ``rst_n``, ``scan_*``           420            721
   ==============================  ==============================  =============  ===========

In scan shift all ports have 4,000 ps. Inputs are assumed to be driven by a
BUFx4_ASAP7_75t_L and outputs to see 4 fF. Each functional pin connects
only to its port register, except ``hwr_ready``, which also records the
write in the coalescer and the completion writer within the same budget.

6. Scan
=======

Scan is full, with 16 chains from ``scan_in[i]`` to ``scan_out[i]``, stitched
by clock leaf once the clock tree is built, so that every leaf's flops run
consecutively. The netlist of the hand-off carries them.
``scan_en`` is held high for shift at 100 MHz and low in functional operation
and capture, which are timed at 850 MHz. While ``scan_en`` is high all
clock gates pass the clock and all SRAM chip enables are held low, so shifting
leaves the SRAM contents alone. A reset must follow a scan test before
functional use.

Sign-off times ``scan_en`` itself in scan shift, as an input with the shift
budget of section 5. Its paths end at the ``SE`` pin of every scan flop and
clock gate and at the chip enable of every SRAM (20,793 endpoints). The
tester must therefore change ``scan_en`` within the shift budget after a
``clk`` edge, and the next edge, a capture edge included, must come a full
shift period later.

Each scan flop keeps the inverted state of the flop that synthesis chose, so
every stage inverts, and a chain of odd length delivers the complement of
what was shifted in. The coalescing-time ECO of release 1.3 stitches its
7 new flops into chains 8 (four) and 9 (three), so chain 9 now delivers
the complement too, and test patterns must be generated again. The scan
shift simulation of run R27's ECO'd netlist gives the chains below (``make
eco-checks``); each shifted four patterns through. Release 1.2 had chain 8
of 1,259 and chain 9 of 1,258 flops (20,137 in all).

.. table:: Scan chains, run R27 (release 1.3)

   ================================  ======  ========  ==========
   Chains                            Count   Flops     scan_out
   ================================  ======  ========  ==========
   0, 2, 4, 6, 11, 13                6       1,258     true
   1, 3, 5, 7, 10, 12, 14, 15        8       1,259     inverted
   9                                 1       1,261     inverted
   8                                 1       1,263     inverted
   All                               16      20,144
   ================================  ======  ========  ==========

7. Hand-off views
=================

The views below are built by ``make views`` from the final database, each
timing model in a session of its own. The LEF abstract, the four Liberty
models and both SDCs of run R23 are kept under views/ in the repository, and
sign-off's rebuilt check compares them with those just built.

.. table:: Hand-off views

   ===========================  ================================================================
   View                         Content
   ===========================  ================================================================
   GDS                          block layout for chip assembly
   LEF abstract                 outline, pins with layer and position in the order of section 4,
                                obstructions and power pins
   ``nqe_slow.lib``,            functional mode at SS and FF: port timing to and from the port
   ``nqe_fast.lib``             registers, and the clock pin
   ``nqe_shift_slow.lib``,      scan shift at SS and FF, the same arcs and ``scan_en``'s setup and
   ``nqe_shift_fast.lib``       hold, at 100 MHz with the shift budgets
   Netlist, SPEF                scan-stitched netlist and its extracted parasitics
   ``nqe.sdc``,                 constraints of functional mode and of scan shift, with the port
   ``nqe_shift.sdc``            budgets resolved
   Clock report                 insertion delay and skew for each SRAM and the port register group
   ===========================  ================================================================

The SRAMs are ASAP7 fakeram macros with typical-only timing views, derated by
a further 10% at both corners. Internal timing on SRAM paths is therefore an
estimate. The Liberty models do not depend on it, because each functional
port arc ends or starts at a flip-flop.

8. Timing models
================

8.1 Use
-------

Each Liberty model holds one cell, ``nqe``, with the 1,352 signal pins of the
block and VDD and VSS as supply pins. An input that reaches a register has a
setup and a hold constraint to ``clk``. An output that a register drives has
two clock-to-output arcs, a late one for setup and an early one for hold,
each a table against load. Scan shift changes the period and the budgets
but no other path to or from a port, so the two models of a corner differ
only in ``scan_en``. The shift models give it a setup and a hold constraint
to ``clk``. Functional mode holds it at 0, so the functional models carry
no arc for it. The other 210 pins without an arc are the unread
``frx_data`` bits and ``hrd_last`` and the outputs tied low, which both
modes hold constant.

A model is read with the hand-off SDC of its mode, and the Tcl variable
``nqe_corner`` must be set to ``slow`` or ``fast`` before the SDC is read.
Only one model of the block is loaded for each corner.

.. table:: Models and constraints

   ============  ======  =======================  ==================
   Mode          Corner  Model                    Constraints
   ============  ======  =======================  ==================
   Functional    SS      ``nqe_slow.lib``         ``nqe.sdc``
   Functional    FF      ``nqe_fast.lib``         ``nqe.sdc``
   Scan shift    SS      ``nqe_shift_slow.lib``   ``nqe_shift.sdc``
   Scan shift    FF      ``nqe_shift_fast.lib``   ``nqe_shift.sdc``
   ============  ======  =======================  ==================

The arcs carry the block's own on-chip variation, so the top level must not
derate them again. The hand-off SDCs set a derate of 1.0 on the cell
``*/nqe`` after the common 0.95 and 1.05, and a top-level SDC must do the
same after its own derates::

   set_timing_derate -early 1.0 -cell_delay [get_lib_cells nqe_*/nqe]
   set_timing_derate -late  1.0 -cell_delay [get_lib_cells nqe_*/nqe]

The top level's derates still apply to its own cells and nets, including
the driver of each input and the load of each output. The arcs leave out
the delay of the clock port's driving cell, so the top level adds its own
clock driver once.

The two clock-to-output arcs of an output differ only in their tables and
in an ``sdf_cond`` label (``late_arc`` and ``early_arc``), without which
OpenSTA merges arcs between the same pins into the first. As for
state-dependent arcs, the timer takes the later arc for setup and the earlier
one for hold.

The budgets of section 5 count from the clock at the register nearest the
mean arrival, found at each corner as sign-off finds it. When the netlist is
loaded, that register is the reference pin of every port delay. With a model
alone, each delay carries the register's clock arrival after the ``clk`` port
instead, the late arrival on ``-max`` delays and the early one on ``-min``,
as the timer takes a reference pin. Both modes give the same registers.

.. table:: Reference registers, run R23

   ======  ================================================  ==========  =========
   Corner  Register clock pin                                Early (ps)  Late (ps)
   ======  ================================================  ==========  =========
   SS      ``u_builder.csn[1088]$_DFF_P_/CLK``               259.3       304.3
   FF      ``u_builder.csn[4067]$_DFF_P_/CLK``               169.6       197.9
   ======  ================================================  ==========  =========

8.2 Construction
----------------

Each model starts as the output of OpenSTA's ``write_timing_model`` in a
session that holds the full netlist, the extracted parasitics of its corner
and the hand-off SDC of its mode with the clock port undriven. That raw model
reads more slack than sign-off at every port, for three causes.

* write_timing_model sets the SDC's derates aside, so the constraints and the
  clock-to-output tables carry no on-chip variation. The tool has no option
  to keep them.
* Each output gets one clock-to-output table, taken from the latest path.
  With no variation in it, hold at the top reads the late path.
* A session with a model alone has no reconvergence credit between the
  launching register and the reference register.

The first and third are margined, and the second is also fixed at its cause.
Each port and check is read twice, by sign-off's reading of the netlist
(section 8.3) and by the raw model under the hand-off SDC, and
scripts/margin_model.py shifts each arc by the difference plus 0.1 ps. The
setup and hold constraints of an input move by the setup and hold
differences. Each output's table is copied into a late arc, shifted by the
setup difference, and an early arc, shifted back by the hold difference. The
constraints are scalars and the tables are linear in the shift, so the
margined model reads sign-off's slack less 0.1 ps at the SDC's 4 fF load and
BUFx4 input driver. The raw models read the differences below, which is
also the margin of each arc.

.. table:: Raw model slack less sign-off's, run R23

   ======  ==============  ==============  ==============  ==============
   Corner  Input setup     Input hold      Output setup    Output hold
   ======  ==============  ==============  ==============  ==============
   SS      +7.4 to +29.7   +27.2 to +37.5  +13.9 to +25.2  +38.6 to +62.1
   FF      +6.4 to +17.0   +15.0 to +19.9  +8.5 to +13.4   +22.9 to +34.2
   ======  ==============  ==============  ==============  ==============

The shift models read the same differences as the functional ones, and
``scan_en`` besides. On run R28's final database its raw arcs read +22.5 ps
on setup and +43.5 ps on hold at SS, and +17.6 ps and +23.0 ps at FF, which
widens the input hold range of the shift models. Each model's header gives
its own ranges.

The sessions that read the netlist for the views load the kit's sequential
libraries as sign-off loads them, with the ``when`` condition taken off the
clock gates' clock arcs. With the condition in place, a gate whose ``SE`` is
held at 1 passes no clock edge in the timer, so in scan shift the registers
behind every gate went untimed. Release 1.1's ``nqe_shift.sdc`` named other
reference registers for that reason (``u_builder.rr_above[15]`` at SS and
``u_coalesce.msi_pending[191]`` at FF).

8.3 Agreement with sign-off
---------------------------

``make views-compare`` times each mode and corner twice. One session reads
the full netlist, the parasitics of the sign-off run and the sign-off SDC in
the order that sign-off reads them, and takes the slack at every port. Its
reading of every output equals the endpoint slack that the sign-off run
lists for it within 0.01 ps, which the comparison checks. The other session
loads each committed model alone under a top level of its ports, with the
committed hand-off SDC. The comparison fails on any port where a model reads
more slack than sign-off, on an interface group whose worst port reads more
than 10 ps below sign-off's worst, and on a port, a line or a reading that
is missing. ``scan_en`` must be read in both shift readings and in neither
functional one. The comparison runs in ``make signoff`` after the sign-off
run. ``make test-views-compare`` shows it failing on a model with one
output's hold arc made 3 ps optimistic, on a reading with one port left
out, on the FF shift model with the hold constraint of ``scan_en`` made
3 ps optimistic and on shift readings without ``scan_en``.

Run R23 compared 9,120 port checks in the four models. None reads above
sign-off, and none reads more than 0.1 ps below it. The worst port of each
group is given below, as model / sign-off in ps.

.. table:: Worst port slack of the models and of sign-off, run R23

   =======================  ======  ======  =================  =============  =================  ===============
   Interface                Mode    Corner  Input setup        Input hold     Output setup       Output hold
   =======================  ======  ======  =================  =============  =================  ===============
   Host read and write      Func    SS      +48.4 / +48.5      +56.4 / +56.5  +348.6 / +348.7    +90.0 / +90.1
   FC transmit and receive  Func    SS      +127.0 / +127.1    +53.7 / +53.8  +420.1 / +420.2    +103.1 / +103.2
   Doorbell and MSI-X       Func    SS      +386.6 / +386.7    +70.0 / +70.1  +550.4 / +550.5    +102.4 / +102.5
   Clock, reset and scan    Func    SS      +457.0 / +457.1    +56.6 / +56.7  +512.4 / +512.5    +93.8 / +93.9
   Host read and write      Func    FF      +333.6 / +333.7    +16.8 / +16.9  +513.0 / +513.1    +42.1 / +42.2
   FC transmit and receive  Func    FF      +362.0 / +362.1    +13.2 / +13.3  +516.7 / +516.8    +50.7 / +50.8
   Doorbell and MSI-X       Func    FF      +549.9 / +550.0    +21.0 / +21.1  +635.4 / +635.5    +48.9 / +49.0
   Clock, reset and scan    Func    FF      +586.4 / +586.5    +16.1 / +16.2  +622.4 / +622.5    +45.6 / +45.7
   Host read and write      Shift   SS      +5342.4 / +5342.5  +56.4 / +56.5  +5642.6 / +5642.7  +90.0 / +90.1
   FC transmit and receive  Shift   SS      +5481.0 / +5481.1  +53.7 / +53.8  +5774.1 / +5774.2  +103.1 / +103.2
   Doorbell and MSI-X       Shift   SS      +5630.6 / +5630.7  +70.0 / +70.1  +5794.4 / +5794.5  +102.4 / +102.5
   Clock, reset and scan    Shift   SS      +5701.0 / +5701.1  +56.6 / +56.7  +5756.4 / +5756.5  +93.8 / +93.9
   Host read and write      Shift   FF      +5627.6 / +5627.7  +16.8 / +16.9  +5807.0 / +5807.1  +42.1 / +42.2
   FC transmit and receive  Shift   FF      +5716.0 / +5716.1  +13.2 / +13.3  +5870.7 / +5870.8  +50.7 / +50.8
   Doorbell and MSI-X       Shift   FF      +5793.9 / +5794.0  +21.0 / +21.1  +5879.4 / +5879.5  +48.9 / +49.0
   Clock, reset and scan    Shift   FF      +5830.4 / +5830.5  +16.1 / +16.2  +5866.4 / +5866.5  +45.6 / +45.7
   =======================  ======  ======  =================  =============  =================  ===============

Release 1.1's models read up to 29.7 ps above sign-off on inputs and up to
23.4 ps above it on output hold.

The shift models with ``scan_en`` arcs were compared on run R28's final
database, against a sign-off run of the shift mode that times the enable.
All 9,124 port checks agree as above, none above sign-off and none more than
0.1 ps below it, and the functional models are unchanged. ``scan_en`` is
now the worst input for setup in the clock, reset and scan group at both
corners. Its readings are given below, as model / sign-off in ps.

.. table:: Slack of ``scan_en`` in scan shift, run R28's database

   ======  =================  ===============
   Corner  Input setup        Input hold
   ======  =================  ===============
   SS      +5259.7 / +5259.8  +112.4 / +112.5
   FF      +5511.2 / +5511.3  +64.3 / +64.4
   ======  =================  ===============

8.4 Limits
----------

* The margins are measured at the hand-off SDC's input driver and 4 fF
  load. At other loads an output's tables keep the tool's slope, which
  carries no variation, with the margin measured at 4 fF. The input
  constraints are scalars and do not follow the input slew.
* The two clock-to-output arcs are told apart by their ``sdf_cond`` label
  alone, without a ``when`` condition. OpenSTA keeps both, and a timer that
  pairs every ``sdf_cond`` with a ``when`` may not.
* ``scan_en`` has arcs in the shift models only, timed against the 100 MHz
  shift clock. The functional models have none, because functional mode
  holds it at 0, so a top level times the enable in scan shift alone. A
  switch between shift and capture at 850 MHz is not timed.
* The SRAM views are typical only, so sign-off figures on paths through an
  SRAM are estimates. No port arc passes an SRAM.

9. Power
========

VDD and VSS enter through bumps above the block, on a 50 um pitch for each
net, in six rows of 21 bumps, three rows of each net (floorplan document,
section 6). Each bump feeds the M9 straps of its net under its pad. The
sign-off configuration holds the feed points as the grid writes them, 27
on VDD and 30 on VSS, and the own check ``make sources`` fails when the two
differ.

The following table gives the power at TT on the workload activity by
group (``make power-groups`` on run R29's sign-off run) and the static drop.

.. table:: Power and static drop, run R29

   ====================================  ======================================
   Figure                                R29 sign-off
   ====================================  ======================================
   Power at TT, workload activity        76.83 mW
   SRAMs                                 58.60 mW, 17.30 mW of it assumed
   Clock network                         10.29 mW
   Registers                             5.03 mW
   Combinational logic                   2.89 mW
   Hold buffers                          0.02 mW
   Leakage, within the groups above      2.59 mW
   Static drop, VDD                      1.95% (13.7 mV, limit 3%)
   Static drop, VSS                      2.07% (14.5 mV, limit 3%)
   ====================================  ======================================

The SRAM row holds what the SRAMs' typical-only Liberty views state
(41.30 mW) and the power that the sign-off limits assume for each copy
(1.6 mW for each 256x128 and 64x256 SRAM, 0.7 mW for each 256x34 and
256x32 SRAM), so the power and the drop are estimates. The activity comes
from a bench run without cell delays, so glitch power is left out.
