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
Its 7 flip-flops are scan flops (``SDFHx1_ASAP7_75t_L``) on the ungated
leaf net ``clknet_leaf_12_clk_free_6_clk``, which clocked 12 registers
before. Each new flop is stitched into its chain ahead of the nearest scan
flop, takes over that flop's scan input net and takes its scan enable from
that flop's leaf of the scan-enable tree. Taken from the port, the scan
enable arrived 63.6 ps too early for hold at SS.

The chains after the ECO are given below. Each stage inverts, so a chain of
odd length delivers the complement of what was shifted in.

.. table:: Scan chains after the ECO (logic stage)

   ================================  ======  ========  ==========
   Chains                            Count   Flops     scan_out
   ================================  ======  ========  ==========
   0, 4, 6, 11, 13                   5       1,258     true
   1, 2, 3, 5, 10, 12, 14, 15        8       1,259     inverted
   7, 9                              2       1,260     true
   8                                 1       1,262     true
   All                               16      20,144
   ================================  ======  ========  ==========

A new cell on a routed block must not land where kept wires cross its own
shapes, because the router cannot move a wire that keeps its route, and the
scan flop's scan-enable pin runs on M2 across the whole cell. Each new cell
aims at the centre of the placed cells that it connects to and takes the
nearest free site (within 30 um) where no kept M1, V1 or M2 shape comes
within 20 nm of its own M1 and M2 shapes, and where the fewest kept M2
wires cross its M1 pins (eco/sites.py). Fill is removed first, since the
final database has no free site until then.

4.3 Repair and route
--------------------

Hold is repaired on the base's extracted parasitics before routing. The
ECO's new nets have none yet, which reads their hold slack low. Repair aims
at a margin of 2 ps, below the base's least hold slack (2.1 ps at FF), so
that it touches only paths that the ECO made, and it added 6 hold buffers
on the new flops' scan paths. Global routing then routes only the 74 nets
that the stages list, and the detailed router loads every other wire as
routed (section 6 gives the nets that the list missed in run R24). The router still tiles the whole die (37.1 GB at 12 threads), and
the route took 23.9 minutes with no marker left and no kept wire moved.

Some new cells sit up to 30 um from their logic, and on the routed
parasitics setup read -180.3 ps at SS on the prescaler's paths, with 18 pins
over the slew limit. A second repair on the extracted parasitics of every
net, with no margin so that the base's paths are left alone, added 17
buffers, swapped the threshold flavour of one new cell and brought setup to
the base's 10.4 ps. The 33 nets that it changed were routed once more.

The second route took 21.2 minutes with no marker left. A comparison of
wire shapes with release 1.2's database found no kept net moved in either
route, 27 kept nets rerouted because their pins changed, 71 new nets and 4
removed. On the flow's extraction of the second route, setup reads 10.4 ps
at SS and hold 1.4 ps at FF, with no pin over the slew or capacitance limit.

4.4 Size
--------

The following table gives the size of the ECO.

.. table:: ECO size, run R24

   ==============================  ========  ===========
   Figure                          ECO       Goal
   ==============================  ========  ===========
   Cells added                     71        at most 80
   Cells removed                   4         at most 10
   Kept nets rerouted              27
   New nets                        71
   Kept nets moved by the router   0
   ==============================  ========  ===========

The 71 cells are 7 scan flops, 41 logic cells, 6 hold buffers and 17
repair buffers.

5. Documents and releases
=========================

The change is kept as one patch, eco/coalesce.patch, of the RTL, the
testbench, the reference model and its tests, the datasheet (sections 3.3,
5, 13 and 14), the interface specification (sections 4.4, 6.2, 6.4 and 6.5)
and the review table (cases EC-1 to EC-5). ``make eco-copy`` applies it to a
copy of the release under build/eco_coalesce/copy. The documents in doc/
describe release 1.2, whose database still counts in units of 1,024
cycles, and the copy's documents describe the block after the ECO.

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
model's 24 tests (``make eco-model-tests``), and both run in CI. Run R24
built the ECO database and its GDS, and a sign-off run of the logic, layout,
decks and timing groups of the ECO's configuration gave the results below.

.. table:: Partial sign-off of the ECO database, run R24

   ===================================================  ==========================================
   Checks                                               Result
   ===================================================  ==========================================
   equiv, structure, crossings                          pass
   placement, macros, grid, electrical, corners         pass
   slack, clocks, sdc, constrained, exceptions          pass
   drc                                                  pass (deck on 105 of the 525 windows)
   routing, lvs                                         24 nets open
   parasitics                                           50 nets without full parasitics
   frozen                                               except entry ``FILLER_*`` matched nothing
   goals                                                ECO goals met, bench figures not measured
   ===================================================  ==========================================

Sign-off counted 71 cells added, 4 removed, none resized or moved and 102
nets rerouted, within the goals of 80, 10 and 120. The bench goals of the
locked limits read no figure, since the run left the bench out.

Sign-off's equivalence check proves the ECO's final netlist equal to the
patched RTL's netlist. On the same database the clock report finds every
SRAM and register within limits (latest register 337.3 ps at SS, port
registers 332.4 ps), all 16 chains shift (20,144 flops), the four-state
reset simulation of the patched RTL passes, SLVT cells are 11.6% and hold
buffers 8.27% of the cell area, and the outline and utilization (58.8%)
are unchanged. The clock report read the new flops' leaf net with its old
wire, which is one of the opens below. The opens are kept nets to which the logic stage
added a new cell's input, and the leaf clock net of the new flops. The stage
listed for routing only the nets that it created or that lost pins, so those
nets kept their old wires. The stage now lists every net whose pins differ
from the start database, which is 92 nets instead of 69, and the fill entry
is gone from the ``[frozen]`` table. Neither fix has been run through the
route yet, so release 1.3 does not exist. The 24 nets would take the
rerouted nets from 102 to about 126, above the goal of 120, unless the
next run needs fewer repair buffers, for instance by placing the new cells
closer together.

Sign-off's gate-level check repeats every bench run four times on each
netlist. On the patched RTL's synthesized netlist (``make eco-synth``) the
48 runs took 301 s, against 106 s for the release's bench on its own
synthesized netlist (run R22), and the longest (``coalesce``) took 25.9 s
against 0.7 s. On the release's final netlist the runs took 6.7 times as
long as on its synthesized one, so the patched bench is expected to take
about 2,000 s on the ECO database, with ``coalesce`` near 220 s a run. That
is an estimate, and the gate-level runs of the final netlist have not been
made.
