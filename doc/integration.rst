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

The clock report of run R32's final database, the block on main, gives
the following figures. Insertion is the late arrival, with the SDC's 5%
late derate. The register mean and spread are taken on the nominal
arrival, midway between early and late. The fabric should balance its
tree to the register mean, and allow for the spread about it.

.. table:: Clock insertion of run R32, extracted parasitics

   ========================================  ============  ============
   Figure                                    SS (ps)       FF (ps)
   ========================================  ============  ============
   Register arrival, mean (nominal)          284.2         185.5
   Register arrival, mean (late)             306.0         198.9
   Register spread, all registers            64.2          50.5
   Latest register, late arrival             349.9         234.4
   Port register group, latest               323.3         212.5
   Port register group, skew to registers    59.5          43.9
   SRAM clock pins, insertion                272.1-311.6   186.6-230.0
   SRAM skew to the registers, worst         70.3          48.2
   ========================================  ============  ============

The port register group holds the registers under ``u_port_*`` and the
output registers that synthesis names after their port, 1,724 in all.
Every register and SRAM is within the 350 ps insertion and 80 ps skew
targets at both corners. The latest register at SS is 0.1 ps inside the
insertion target.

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
clock gate and at the chip enable of every SRAM (20,785 endpoints in run
R32). The tester must therefore change ``scan_en`` within the shift budget
after a ``clk`` edge, and the next edge, a capture edge included, must come
a full shift period later.

Each scan flop keeps the inverted state of the flop that synthesis chose, so
every stage inverts, and a chain of odd length delivers the complement of
what was shifted in. The block on main has 16 chains of 1,259 flops each,
so every ``scan_out`` delivers the complement. The scan shift simulation of
run R32's final netlist, an own check of ``make signoff``, gives the chains
below; each shifted four patterns through. Release 1.3 has other chain
lengths, given in that release's documents (tag ``v1.3``).

.. table:: Scan chains, run R32

   ================================  ======  ========  ==========
   Chains                            Count   Flops     scan_out
   ================================  ======  ========  ==========
   0 to 15                           16      1,259     inverted
   All                               16      20,144
   ================================  ======  ========  ==========

7. Hand-off views
=================

The views below are built by ``make views`` from the final database, each
timing model in a session of its own. The LEF abstract, the four Liberty
models and both SDCs of run R32 are kept under views/ in the repository, and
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

.. table:: Reference registers, run R32

   ======  ================================================  ==========  =========
   Corner  Register clock pin                                Early (ps)  Late (ps)
   ======  ================================================  ==========  =========
   SS      ``u_port_hrd.skid_data[216]$_DFFE_PP_/CLK``       261.9       306.5
   FF      ``u_builder.csn[4677]$_DFF_P_/CLK``               172.3       198.6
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

.. table:: Raw model slack less sign-off's, functional models, run R32

   ======  ==============  ==============  ==============  ==============
   Corner  Input setup     Input hold      Output setup    Output hold
   ======  ==============  ==============  ==============  ==============
   SS      +9.0 to +27.4   +26.3 to +37.9  +14.0 to +28.9  +38.4 to +59.0
   FF      +7.0 to +16.7   +14.5 to +20.1  +8.6 to +16.1   +23.3 to +33.7
   ======  ==============  ==============  ==============  ==============

The shift models read the same output ranges. With ``scan_en`` among their
inputs, their input ranges are +9.0 to +29.6 ps on setup and +26.3 to
+37.9 ps on hold at SS, and +7.0 to +17.0 ps and +14.5 to +20.7 ps at FF.
Each model's header gives its own ranges.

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

Run R32 compared 9,124 port checks in the four models, ``scan_en`` in the
two shift models included. None reads above sign-off, and none reads more
than 0.1 ps below it. The worst port of each group is given below, as
model / sign-off in ps.

.. table:: Worst port slack of the models and of sign-off, run R32

   =======================  ======  ======  =================  ===============  =================  ===============
   Interface                Mode    Corner  Input setup        Input hold       Output setup       Output hold
   =======================  ======  ======  =================  ===============  =================  ===============
   Host read and write      Func    SS      +49.8 / +49.9      +58.5 / +58.6    +265.7 / +265.8    +88.7 / +88.8
   FC transmit and receive  Func    SS      +146.9 / +147.0    +62.8 / +62.9    +423.1 / +423.2    +110.9 / +111.0
   Doorbell and MSI-X       Func    SS      +395.7 / +395.8    +40.8 / +40.9    +533.2 / +533.3    +122.6 / +122.7
   Clock, reset and scan    Func    SS      +429.8 / +429.9    +44.3 / +44.4    +530.9 / +531.0    +113.8 / +113.9
   Host read and write      Func    FF      +357.3 / +357.4    +21.2 / +21.3    +452.9 / +453.0    +40.9 / +41.0
   FC transmit and receive  Func    FF      +376.7 / +376.8    +21.4 / +21.5    +515.2 / +515.3    +56.2 / +56.3
   Doorbell and MSI-X       Func    FF      +546.6 / +546.7    +9.4 / +9.5      +627.8 / +627.9    +58.6 / +58.7
   Clock, reset and scan    Func    FF      +572.2 / +572.3    +7.9 / +8.0      +617.5 / +617.6    +54.5 / +54.6
   Host read and write      Shift   SS      +5343.8 / +5343.9  +58.5 / +58.6    +5559.7 / +5559.8  +88.7 / +88.8
   FC transmit and receive  Shift   SS      +5500.9 / +5501.0  +62.8 / +62.9    +5777.1 / +5777.2  +110.9 / +111.0
   Doorbell and MSI-X       Shift   SS      +5639.7 / +5639.8  +40.8 / +40.9    +5777.2 / +5777.3  +122.6 / +122.7
   Clock, reset and scan    Shift   SS      +5277.1 / +5277.2  +44.3 / +44.4    +5774.9 / +5775.0  +113.8 / +113.9
   Host read and write      Shift   FF      +5651.3 / +5651.4  +21.2 / +21.3    +5746.9 / +5747.0  +40.9 / +41.0
   FC transmit and receive  Shift   FF      +5730.7 / +5730.8  +21.4 / +21.5    +5869.2 / +5869.3  +56.2 / +56.3
   Doorbell and MSI-X       Shift   FF      +5790.6 / +5790.7  +9.4 / +9.5      +5871.8 / +5871.9  +58.6 / +58.7
   Clock, reset and scan    Shift   FF      +5539.5 / +5539.6  +7.9 / +8.0      +5861.5 / +5861.6  +54.5 / +54.6
   =======================  ======  ======  =================  ===============  =================  ===============

``scan_en`` is the worst input for setup in the clock, reset and scan
group of the shift models at both corners. Its own readings are given
below, as model / sign-off in ps.

.. table:: Slack of ``scan_en`` in scan shift, run R32

   ======  =================  ===============
   Corner  Input setup        Input hold
   ======  =================  ===============
   SS      +5277.1 / +5277.2  +122.1 / +122.2
   FF      +5539.5 / +5539.6  +59.3 / +59.4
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
group (``make power-groups`` on run R32's sign-off run) and the static drop.

.. table:: Power and static drop, run R32

   ====================================  ======================================
   Figure                                R32 sign-off
   ====================================  ======================================
   Power at TT, workload activity        76.89 mW
   SRAMs                                 58.61 mW, 17.30 mW of it assumed
   Clock network                         10.23 mW
   Registers                             5.07 mW
   Combinational logic                   2.96 mW
   Hold buffers                          0.02 mW
   Leakage, within the groups above      2.58 mW
   Static drop, VDD                      1.97% (13.8 mV, limit 3%)
   Static drop, VSS                      1.97% (13.8 mV, limit 3%)
   ====================================  ======================================

The SRAM row holds what the SRAMs' typical-only Liberty views state
(41.31 mW) and the power that the sign-off limits assume for each copy
(1.6 mW for each 256x128 and 64x256 SRAM, 0.7 mW for each 256x34 and
256x32 SRAM), so the power and the drop are estimates. The activity comes
from a bench run without cell delays, so glitch power is left out.
