..
   ----------------------------------------------------------------------------
   eco_coalesce.rst : ECO notice, coalescing time in 100 us units
   ----------------------------------------------------------------------------

===========================================
Valladolid-NQE ECO Notice: Coalescing Time
===========================================

1. Change
=========

The coalescing settings packet (datasheet, section 5, type 4) carries the
count threshold in bits 7:0 and the time threshold in bits 15:8, the layout
of the Interrupt Coalescing feature of the NVM Express Base Specification
(section "Interrupt Coalescing", Feature Identifier 08h). NVMe counts the
aggregation time in units of 100 us. Releases 1.0 to 1.2 count it in units
of 1,024 cycles (1.2 us at 850 MHz), so host software must rescale every
value, and the longest delay is 307 us instead of 25.5 ms.

With the ECO the time threshold counts in units of 84,992 cycles, which is
100 us at 850 MHz less 0.0094%. A threshold of 0 still raises an interrupt
for every completion. The count threshold, the packet format and every other
rule are unchanged.

2. Design
=========

The coalescer's walker visits every queue once in 1,024 cycles. A prescaler
shared by all queues marks one walker round in every 83, and only in that
round does the walker advance the timers. The prescaler is 7 flip-flops with
a synchronous reset and about 35 logic cells in ``nqe_coalescer``. Synthesis
gives them no clock gate. The coalescing SRAM word, the register names of
the existing logic and the ports are unchanged.

3. Interrupt window
===================

The prescaler is not aligned to any completion, so the completion that
starts a timer can fall anywhere in a timer unit. The window below runs from
the cycle of that completion's ``hwr_`` transfer to the rise of
``msi_valid``, with the interrupt enable set, no count threshold reached and
nothing else in the coalescer or on ``msi_``.

.. table:: Interrupt window after the ECO

   ==============  =====================  ======================  ====================
   Time threshold  Earliest (cycles)      Latest (cycles)         Before the ECO
   ==============  =====================  ======================  ====================
   0               7                      11                      the same
   1               9                      85,001                  up to 1,024
   2               85,001                 169,993                 1,024 to 2,048
   T               (T - 1) x 84,992 + 9   T x 84,992 + 9          (T - 1) to T x 1,024
   255             21,587,977             21,672,969 (25.5 ms)    up to 261,120
   ==============  =====================  ======================  ====================

A settings packet keeps the count and the timer. The interrupt falls due at
the first timer visit at which the timer reaches the new time threshold,
which is the next visit if the timer has already reached or passed it. A
queue delete leaves a running timer alone, so its request can come up to
T x 84,992 + 9 cycles after the delete ends (25.5 ms at T = 255), unless a
create of the queue removes it. A reset clears the prescaler and every due
interrupt not yet raised, and no completion counted before the reset raises
an interrupt after it.

4. ECO on the released database
===============================

The ECO is made on release 1.2's final database, whose cells, placement and
wires are kept, and the patched RTL is synthesized by the flow's own
synthesis (``make eco-synth``). The stages are scripted in eco/eco.mk and
write their databases under build/eco_coalesce/flow.

.. table:: ECO stages

   ==========================  ==================  ==========================
   Stage                       Script              Database
   ==========================  ==================  ==========================
   Logic, placement, scan      eco/eco_logic.py    7_1_eco_logic.odb
   Hold repair                 eco/eco_repair.py   7_2_eco_repair.odb
   Route of changed nets       eco/eco_route.tcl   7_3_eco_route.odb
   Setup and slew repair       eco/eco_setup.tcl   7_4_eco_setup.odb
   Second route                eco/eco_route.tcl   7_5_eco_route.odb
   Fill, GDS                   flow/finish.tcl     7_final.odb, 7_final.gds
   ==========================  ==================  ==========================

4.1 Logic
---------

Gate and net names of the two syntheses differ, so the changed logic is
found by function. Every net of the database and of the patched netlist is
simulated on the same 6,144 random patterns, with registers, SRAM outputs
and ports as free inputs and ``scan_en`` low. A third of the patterns are
even, a third mostly low and a third mostly high, so that wide gates and
compares switch. An endpoint (a register's data pin, an SRAM input or an
output port) has changed when its values differ, or when the patched netlist
feeds it from a register that the database lacks. The scan outputs, which
the RTL ties low, are not compared. The logic stage found the endpoints
below changed.

.. table:: Changed endpoints

   ==================================  =======  ====================================
   Register                            Bits     Cause
   ==================================  =======  ====================================
   ``u_coalesce.msi_pending``          256      due interrupt, raised in timer rounds
   ``u_coalesce.result_word[31:16]``   16       timer field of the state word
   ``u_coalesce.result_write``         1        write enable of the state word
   ``u_coalesce.prescaler``            7        new register
   ==================================  =======  ====================================

With the new registers held at one constant, the patched logic behaves as
release 1.2's does. A patched net whose values then equal a database net's
is a substitution point, whose loads can take the patched net and keep all
the logic behind them. One point, the net that carries the old write
condition of the read-modify-write pipeline, mends 273 endpoints. Its 10
loads take the new condition, which is built from the patched netlist's
cone and cut wherever a database net already carries the function. The
stage then removes the 4 cells that drive nothing.

The changed database is simulated again and agrees with the patched netlist
at all 42,809 endpoints, clock enables included. Sign-off's equivalence
check is to prove the final netlist against the patched netlist.
``make test-eco-logic`` moves one reconnected pin back to its old net, and
the stage then stops on 6 differing endpoints.

4.2 Registers, clock and scan
-----------------------------

The prescaler's register has a synchronous reset, so synthesis gives it no
clock gate, as it gives none to the base's 1,035 registers of that kind.
Its 7 flip-flops are scan flops (``SDFHx1_ASAP7_75t_L``), named with the
database's escaped brackets (``u_coalesce.prescaler\[0\]$_SDFFE_PP0P_``).
Each takes the nearest ungated leaf net that has taken fewer than two of
them: ``clknet_leaf_12_clk_free_6_clk``, ``clknet_leaf_15_clk_free_6_clk``
and ``clknet_leaf_5_clk_free_7_clk`` take two each and
``clknet_leaf_14_clk_free_6_clk`` one, each of them a leaf of 12 registers
before. In run R25 all 7 took one leaf, whose clock pins then read 61.0 ps
of slew at TT in sign-off, over the limit of 60 ps. Each new flop is stitched into its chain ahead of the nearest scan
flop, takes over that flop's scan input net and takes its scan enable from
that flop's leaf of the scan-enable tree. Taken from the port, the scan
enable arrived 63.6 ps too early for hold at SS (run R24).

The chains after the ECO are given below (runs R25 and R26). Chain 8
takes four of the new flops and chain 9 three. Each stage inverts, so a
chain of odd length delivers the complement of what was shifted in, and
chain 9, of even length in release 1.2, now delivers the complement.

.. table:: Scan chains after the ECO (logic stage, runs R25 and R26)

   ================================  ======  ========  ==========
   Chains                            Count   Flops     scan_out
   ================================  ======  ========  ==========
   0, 2, 4, 6, 11, 13                6       1,258     true
   1, 3, 5, 7, 10, 12, 14, 15        8       1,259     inverted
   9                                 1       1,261     inverted
   8                                 1       1,263     inverted
   All                               16      20,144
   ================================  ======  ========  ==========

4.3 Placement
-------------

Fill is removed first, since the final database has no free site until
then. A new cell on a routed block must not land where kept wires cross its
own shapes, because the router cannot move a wire that keeps its route, and
the scan flop's scan-enable pin runs on M2 across the whole cell. Each new
cell therefore takes a free site (within 30 um of its target) where no kept
M1, V1 or M2 shape comes within 20 nm of its own M1 and M2 shapes, and where
the fewest kept M2 wires cross its M1 pins (eco/sites.py).

The targets come from a placement of the 48 cells as one group, by timing:

- Each cell moves to the weighted centre of the pins of its nets, with the
  kept cells held, until the group settles (a quadratic placement). Nets of
  more than 24 pins do not pull.
- Unchanged nets keep the base's extracted parasitics, and every net of the
  group takes the wire capacitance of its half-perimeter. A net whose driver
  has less than 60 ps of setup slack pulls harder in the next round, so the
  new gates on the kept logic's critical paths stay by that logic and the
  long wires go where slack allows them. Four rounds are run and the best
  stands.
- A new cell's input on a kept net that drives a buffer tree takes the
  nearest net of the tree that keeps 60 ps of slack for the tree's paths and
  for the new cell's own. The prescaler's synchronous reset came out of
  synthesis on the root of the reset tree, which carries the base's least
  setup slack; loaded there by its length, that path read -59.6 ps. Of 20
  such inputs, 14 moved off the root, on 8 trees.

In run R24 each cell was placed once at the centre of its first placed
neighbours. That spread the group over 150 um by 75 um and read -180.3 ps
of setup after routing. In runs R25 and R26 the group's nets have 971 um of
half-perimeter length, and the worst setup slack through the group reads
20.5 ps before routing. No cell sits more than 10.5 um from its target, and
no kept M2 wire crosses a new pin.

4.4 Repair and route
--------------------

The figures below are those of run R26, which run R27 repeated with every
new cell's supply pins connected (section 6). R27's routes took 22.1 and
20.8 minutes at 12 threads (37.2 and 36.9 GB), the second beside other
stages.

Hold is repaired on the base's extracted parasitics before routing, with
the new nets loaded by their length. Repair aims at a margin of 2 ps, below
the base's least hold slack (2.1 ps at FF), so that it touches only paths
that the ECO made, and it added 4 hold buffers. Global routing then routes
only the 99 nets that the stages list, and the detailed router loads every
other wire as routed. The router still tiles the whole die. The route took
20.4 minutes and 36.9 GB at 12 threads, with no marker left.

On the flow's extraction of that route, setup read 10.4 ps at SS, the
base's figure, and 71.3 ps through the new cells, and hold 2.1 ps at FF.
71 pins were over the slew limit, all on the two reset leaves that the new
cells tapped: the taps are chosen before the group settles, and the wires
to the new cells came out longer than the leaves could drive.

The setup stage repairs on the routed parasitics with no margin. Only the
nets that the ECO routed may take buffers, and the kept cells that drive
them are held. It added 2 buffers on each reset leaf, which changed 6 nets.
Without the hold (run R25), the resizer buffered 6 SRAM output nets that
read no violation and resized a kept reset buffer. The second route took
18.8 minutes and 36.8 GB, with no marker left.

A comparison of wire shapes with release 1.2's database found 47 kept nets
rerouted, all of them listed, 56 new nets and 4 removed. No kept net was
moved by the router. On the flow's extraction of the second route, setup
reads 10.4 ps at SS and hold 2.1 ps at FF (71.3 ps and 9.4 ps through the
new cells), with no pin over the slew or capacitance limit, and hold
buffers are 8.26% of the cell area.

4.5 Size
--------

The following table gives the size of the ECO. Runs R26 and R27 give the
same figures.

.. table:: ECO size, runs R26 and R27 (flow figures)

   ==============================  ========  ===========
   Figure                          ECO       Goal
   ==============================  ========  ===========
   Cells added                     56        at most 80
   Cells removed                   4         at most 10
   Kept nets rerouted              47
   New nets                        56
   Kept nets moved by the router   0
   ==============================  ========  ===========

The 56 cells are 7 scan flops, 41 logic cells, 4 hold buffers and 4 slew
buffers.

4.6 Before and after
--------------------

``make eco-compare`` reads the sign-off report, the clock report and the
cell mix of the base and of the ECO'd block, and ``make eco-signoff`` ends
with it. The table below is its output in run R28, in which both
databases were built from a fresh clone (runs/r28_release_1_3.rst).

.. table:: Release 1.2 and the ECO'd block, run R28

   ================================  ==============================  ==============================  ======
   Figure                            Release 1.2                     ECO                             Change
   ================================  ==============================  ==============================  ======
   Sign-off verdict                  SIGNOFF PASS, 28 checks passed  SIGNOFF PASS, 29 checks passed
   Standard cells placed             89,418                          89,470                          +52
   Cell area (um2)                   14,803.6                        14,810.6                        +7.0
   Utilization (%)                   58.75                           58.77                           +0.01
   Wire length (um)                  1,012,985                       1,014,229                       +1,244
   Vias                              1,182,637                       1,183,859                       +1,222
   Setup slack, SS (ps)              10.4                            10.4                            0
   Hold slack, SS (ps)               16.7                            15.7                            -1.0
   Setup slack, FF (ps)              333.7                           334.3                           +0.5
   Hold slack, FF (ps)               2.1                             2.1                             0
   Setup slack, scan shift, SS (ps)  5342.5                          5342.5                          0
   Latest register, SS (ps)          335.5                           341.7                           +6.2
   Latest port register, SS (ps)     330.6                           331.2                           +0.6
   Register spread, SS (ps)          54.7                            60.3                            +5.6
   Register spread, FF (ps)          42.8                            43.1                            +0.3
   Port register skew, SS (ps)       27.0                            27.3                            +0.3
   Worst clock slew, TT (ps)         50.9                            50.9                            0
   Hold buffers (% of cell area)     8.27                            8.26                            -0.01
   SLVT (% of cells)                 11.6                            11.6                            0
   Static drop, VDD (%)              1.95                            1.95                            0
   Static drop, VSS (%)              1.94                            1.94                            0
   Power at TT, workload (mW)        76.84                           77.03                           +0.20
   Clock power at TT (mW)            10.31                           10.34                           +0.04
   Leakage at TT (mW)                2.586                           2.586                           0
   ================================  ==============================  ==============================  ======

4.7 Integration notes
---------------------

- Function: the time threshold of the coalescing settings packet counts
  in units of 84,992 cycles (100 us at 850 MHz) instead of 1,024 cycles
  (section 3). No port, packet format or other rule changes.
- Scan: chain 8 is 1,263 flops and chain 9 is 1,261, and both now deliver
  the complement of what was shifted in (section 4.2). The other 14 chains
  are as in release 1.2. Test patterns must be generated again.
- Port timing: ``make eco-lib-diff`` compares the committed timing models
  of the ECO (eco/views) with release 1.2's (views/) arc by arc. In the
  slow models the clock's max_clock_tree_path grows by 5.93 ps (rise) and
  3.71 ps (fall), since the latest register is now a prescaler flop
  (341.7 ps against 335.5 ps); no other arc moves by more than 1.53 ps. In
  the fast models no arc moves by more than 0.84 ps. Pins, pin order and
  outline are unchanged.

5. Documents and releases
=========================

The change is kept as one patch, eco/coalesce.patch, of the RTL, the
testbench, the reference model and its tests, the datasheet (sections 3.3,
5, 13 and 14), the integration notes (sections 2.1, 6 and 8.1), the models
datasheet, the interface specification (sections 4.4, 6.2, 6.4 and 6.5) and
the review table (cases EC-1 to EC-5). ``make eco-copy`` applies it to a
copy of the release under build/eco_coalesce/copy. The documents in doc/
describe release 1.2, whose database still counts in units of 1,024 cycles,
and the copy's documents describe the block after the ECO.

.. table:: Documents of each release

   ==============  ===========================  ==================================
   Release         Time threshold unit          Documents
   ==============  ===========================  ==================================
   1.0 to 1.2      1,024 cycles                 doc/ of the release
   1.3             84,992 cycles (100 us)       doc/ of the copy that
                                                ``make eco-copy`` makes
   ==============  ===========================  ==================================

6. Status
=========

The patched RTL passes the bench's twelve runs (``make eco-bench``, with
the sign-off configuration signoff/nqe_eco_coalesce.toml) and the reference
model's 24 tests (``make eco-model-tests``), and both run in CI.

Run R24's database failed sign-off's LVS: the logic stage did not list for
routing the kept nets that gained a new cell's input. Run R25 placed the
new cells by timing and listed every net whose pins changed. Its whole
sign-off run passed 26 checks, among them ``frozen``, ``lvs``, ``routing``,
``equiv``, ``gatesim``, ``drc``, ``slack`` and ``goals``. It failed
``parasitics``, ``power`` and ``ir``, since the new flops' names lacked the
database's escaped brackets, and ``clocks``, on two clock pins at 61.0 ps
of slew at TT on the one leaf that took all 7 new flops. Run R26 ran the
chain again with both fixed.

Run R26's whole sign-off run (runs/r26_eco_signoff.rst) passed
``parasitics``, ``lvs``, ``frozen``, ``equiv``, ``slack``, ``power`` and
the other checks that had failed or passed in R25, as listed in its run
record, but failed ``grid`` and ``ir``: the 7 new flops' supply pins were
on no net. The logic and repair stages now connect the VDD and VSS pins of
every cell that they add (eco/sites.py, ``connect_supplies``). In run R27
(runs/r27_eco_supplies.rst) the logic stage connected 96 supply pins, those
of all 48 of its cells, and the two repair stages 8 each. Why R26's
sign-off named only the flops was not traced.

Run R27's sign-off run gave **SIGNOFF PASS** with 30 checks passed,
``grid`` (7 of 7 items), ``ir`` (1.949% on VDD, 1.944% on VSS), ``frozen``,
``goals``, ``lvs`` and ``equiv`` among them. On its database the clock
report finds every SRAM and register within limits (latest register
341.7 ps at SS, port registers 331.2 ps, register spread 60.3 ps at SS and
43.1 ps at FF), all 16 chains shift with the new lengths (20,144 flops),
the four-state reset simulation of the patched RTL passes, SLVT cells are
11.6% and hold buffers 8.26% of the cell area, and the outline and
utilization (58.8%) are unchanged (``make eco-checks``).

Run R28 builds release 1.3 from a fresh clone with an empty build folder:
``make signoff`` of the base, and then, in the same clone brought to the
release commit, ``make eco-signoff``, which runs the ECO chain, its
sign-off, the clock report, the own checks, the model comparison and the
before-and-after reports. Both parts gave SIGNOFF PASS (28 checks for the
base, 29 for the ECO, the lock check not applying in a clone) with every
own script and bad case passing, and the ECO's final database equals run
R27's. Release 1.3 is the ECO'd block, tagged ``v1.3`` on the release
commit 942f00e.
