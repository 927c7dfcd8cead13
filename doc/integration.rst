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

The clock enters at mid-edge, and a trunk runs north to the die centre and
splits into four to eight taps that root the local trees. The insertion delay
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

The clock report of run R19's final database (runs/, R19 clock report)
gives the following figures. Insertion is the late arrival, with the SDC's
5% late derate. The fabric should balance its tree to the register mean,
and allow for the spread about it.

.. table:: Clock insertion of run R19, extracted parasitics

   ========================================  ============  ============
   Figure                                    SS (ps)       FF (ps)
   ========================================  ============  ============
   Register arrival, mean                    321.4         214.5
   Register spread, all registers            47.0          32.7
   Latest register, late arrival             375.1         248.2
   Latest register, nominal arrival          348.5
   Port register group, latest               361.4         241.2
   Port register group, skew to registers    41.8          29.1
   SRAM clock pins, insertion                325.7-347.4   217.1-259.8
   SRAM skew to the registers, worst         43.1          46.0
   ========================================  ============  ============

The nominal arrival is taken midway between the early and the late one.
On late arrivals the port registers (361.4 ps) and the latest register
(375.1 ps, ``ftx_data[218]`` in the port strip) are over the 350 ps
target at SS, so the block is not signed off on this figure. On the
nominal arrival no register is over 350 ps.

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
* Both rings of a deleted queue stay mapped until the reads and completion
  writes still in flight for them have finished, since some can follow the
  end of the delete (interface specification, section 6.2).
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
only to its port register, so no SRAM or core logic shares these budgets.

6. Scan
=======

Scan is full, with 16 chains from ``scan_in[i]`` to ``scan_out[i]``, stitched
after synthesis in placement order. The netlist of the hand-off carries them.
``scan_en`` is held high for shift at 100 MHz and low in functional operation
and capture, which are timed at 850 MHz. While ``scan_en`` is high all
clock gates pass the clock and all SRAM chip enables are held low, so shifting
leaves the SRAM contents alone. A reset must follow a scan test before
functional use.

7. Hand-off views
=================

The views below are built by ``make views`` from the final database, the
timing views in one session for each corner. The LEF abstract, both
Liberty models and both SDCs of run R19's final database are kept under
views/ in the repository, and
sign-off's rebuilt check compares them with those just built.

.. table:: Hand-off views

   ========================  ================================================================
   View                      Content
   ========================  ================================================================
   GDS                       block layout for chip assembly
   LEF abstract              outline, pins with layer and position in the order of section 4,
                             obstructions and power pins
   Liberty, SS and FF        port timing to and from the port registers, and the clock pin
   Netlist, SPEF             scan-stitched netlist and its extracted parasitics
   SDC, func and shift       constraints of both modes, with the port budgets resolved
   Clock report              insertion delay and skew for each SRAM and the port register group
   ========================  ================================================================

The SRAMs are ASAP7 fakeram macros with typical-only timing views, derated by
a further 10% at both corners. Internal timing on SRAM paths is therefore an
estimate. The Liberty models do not depend on it, because each functional
port arc ends or starts at a port register.

8. Timing models
================

8.1 Use
-------

Each Liberty model holds one cell, ``nqe``, with the 1,352 signal pins of the
block and VDD and VSS as supply pins. An input that reaches a register has a
setup and a hold constraint to ``clk``, and an output that a register drives
has a clock-to-output table against load. The arcs leave out the delay of the
clock port's driving cell, so the top level adds its own driver once. The
211 pins without an arc are the unread ``frx_data`` bits and ``hrd_last``,
the outputs tied low and ``scan_en``, which functional mode holds at 0.

The hand-off SDCs source nothing. The Tcl variable ``nqe_corner`` must be
set to ``slow`` or ``fast`` before one is read. The budgets of section 5
count from the clock at the register nearest the mean arrival, found at each
corner as sign-off finds it. When the netlist is loaded, that register is the
reference pin of every port delay. With a model alone, each delay carries the
register's clock arrival after the ``clk`` port instead, the late arrival on
``-max`` delays and the early one on ``-min``, as the timer takes a reference
pin. The registers of functional mode are given below.

.. table:: Reference registers, functional mode, run R19

   ======  ================================================  ==========  =========
   Corner  Register clock pin                                Early (ps)  Late (ps)
   ======  ================================================  ==========  =========
   SS      ``u_builder.csn[7951]$_DFF_P_/CLK``               296.3       346.5
   FF      ``ftx_data[5]$_DFFE_PP_/CLK``                     198.9       230.1
   ======  ================================================  ==========  =========

8.2 Agreement with sign-off
---------------------------

``make views-compare`` times each corner twice in functional mode. One
session reads the full netlist, the parasitics of the sign-off run and the
sign-off SDC in the order that sign-off reads them. This session is the
project's own, not the sign-off tool. The other session loads the model
alone under a top level of its ports, with the hand-off SDC. The worst slack
of each interface group on run R19's final database is given below, as
model / sign-off in ps.

.. table:: Port slack of the models and of sign-off, run R19

   =======================  ======  ===============  =============  ===============  ===============
   Interface                Corner  Input setup      Input hold     Output setup     Output hold
   =======================  ======  ===============  =============  ===============  ===============
   Host read and write      SS      +72.7 / +45.3    +77.6 / +48.6  +322.7 / +328.4  +121.3 / +99.1
   FC transmit and receive  SS      +145.6 / +124.6  +78.3 / +49.4  +387.5 / +394.0  +125.3 / +98.6
   Doorbell and MSI-X       SS      +379.9 / +364.9  +71.0 / +42.9  +562.5 / +568.9  +119.4 / +96.0
   Clock, reset and scan    SS      +459.9 / +449.5  +77.2 / +47.6  +531.9 / +537.4  +111.5 / +89.8
   Host read and write      FF      +317.0 / +297.3  +31.1 / +15.6  +496.1 / +501.3  +57.9 / +44.3
   FC transmit and receive  FF      +372.0 / +357.5  +28.8 / +13.3  +495.8 / +500.4  +64.7 / +48.4
   Doorbell and MSI-X       FF      +543.1 / +531.9  +24.8 / +10.2  +641.6 / +646.9  +57.1 / +43.2
   Clock, reset and scan    FF      +591.8 / +582.3  +25.2 / +9.5   +617.0 / +622.1  +52.7 / +39.5
   =======================  ======  ===============  =============  ===============  ===============

The session that writes each model has the full netlist with the clock port
undriven. It reads sign-off's worst setup at SS (+10.1 ps) and worst hold at
FF (+1.1 ps). The groups agreed with sign-off within 2.6 ps in that session
on run R16's database, which was not measured again on R18's or R19's.

8.3 Limits
----------

The models are less exact than the netlist, for the reasons below.

* write_timing_model sets the SDC's derates aside, so the setup and hold
  constraints carry no on-chip variation. Input slack read on a model is
  9.5 to 29.6 ps above sign-off's (R19; R18: 9 to 30 ps).
* Each clock-to-output arc has one table, taken from the latest path, so the
  early derate at the top level acts on that path. Output hold read on a
  model is 13.2 to 26.7 ps above sign-off's (R19).
* A session with a model alone has no reconvergence credit between the
  launching register and the reference register. Output setup read on a
  model is 4.6 to 6.5 ps below sign-off's (R19).
* The models are made in functional mode. Scan shift has no model, and
  ``nqe_shift.sdc`` serves with the netlist.
* The SRAM views are typical only, so sign-off figures on paths through an
  SRAM are estimates. No port arc passes an SRAM.

Input and output hold must therefore be judged on the netlist and its
parasitics, or with a margin of 31 ps on a model.
