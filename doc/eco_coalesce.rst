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

4. Documents and releases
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

5. Status
=========

The patched RTL passes the bench's twelve runs (``make eco-bench``, with
the sign-off configuration signoff/nqe_eco_coalesce.toml) and the reference
model's 24 tests (``make eco-model-tests``), and both run in CI. The ECO stage
on the released database, the ECO's whole sign-off run and the views of
release 1.3 are not built yet, so release 1.3 does not exist.

Sign-off's gate-level check repeats every bench run four times on each
netlist. On the patched RTL's synthesized netlist (``make eco-synth``) the
48 runs took 301 s, against 106 s for the release's bench on its own
synthesized netlist (run R22), and the longest (``coalesce``) took 25.9 s
against 0.7 s. On the release's final netlist the runs took 6.7 times as
long as on its synthesized one, so the patched bench is expected to take
about 2,000 s on the ECO database, with ``coalesce`` near 220 s a run. That
is an estimate, and the gate-level runs of the final netlist have not been
made.
