=====================================================
R16 SRAM clock buffers in the flavour ECO
=====================================================

1. Run
======

Run R16 repeats run R15 on the same routed database (run R14's, flow files
of commit 79c2818), with the ECO stage of commit afaab25. ``make eco``,
``make finish`` and ``make signoff SIGNOFF_FLAGS=--record`` ran at 4
threads.

2. Cause
========

R15's clock report kept two misses from R14. One was the SQ pointer SRAM,
50.4 ps ahead of the register mean at SS and 88.4 ps from the latest
register (limit 80). The tree stage places each SRAM 10 to 20 ps ahead on
placement estimates, and the routed wires moved the SRAMs' arrivals by
different amounts. Each SRAM clock pin is fed by a pair of buffers that
serve it alone (clock and route document, section 2.4), so their flavour
moves that SRAM's clock and nothing else.

3. Fix
======

The ECO stage now steps those buffers to slower flavours, the one at the
pin first, while the SRAM leads the register mean by more than 20 ps
(late arrivals at SS). Setup and hold repair follow, as in R15::

   eco: 9 flavour steps for slew, 67 pins over the slew limit
   eco: u_state.u_sram_sq.u_ram/clk still 34.2 ps ahead of the register mean
   eco: 17 flavour steps on SRAM clock buffers, register mean 339.7 ps at SS
   eco: 24 flavour steps for hold
   eco: 124 cells change flavour, listed in build/flow/6_2_eco.swaps
   eco: 124 flavour swaps made, every wire kept
   slack: routed, after ECO    slow  setup     10.1 ps  hold     14.9 ps
   slack: routed, after ECO    fast  setup    213.8 ps  hold      0.4 ps

The SQ pointer SRAM's buffers both reached RVT and it stays 34 ps ahead
in late arrival, but its skew is now within the limit.

4. Sign-off
===========

``make signoff SIGNOFF_FLAGS=--record`` ran the ECO, fill and the whole
sign-off (about 30 minutes at ``-j 8``, beside another sign-off run), then
the clock report and the own checks::

   PASS  slack        36 of 36 items passed, 940 s
   SIGNOFF OPEN nqe (not signed off): 26 passed; open: clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=76.17 period_ns=1.176 setup_slack_ns=0.010083
   hold_slack_ns=0.000418 timed_endpoints=86555

   slow    u_state.u_sram_sq.u_ram          305.4    67.9    29.9
   slow    port registers (1078)            368.6    55.5    -0.0
   fast    u_state.u_sram_sq.u_ram          208.7    57.6    13.7
   FAIL slow: port registers (1078) insertion 368.6 ps over 350
   clock_report: 1 misses

The static drop on VDD fell from 2.07% to 1.97% (VSS 2.62%). The own
checks passed (SLVT 11.6%, hold buffers 8.91%, 16 of 16 chains shift) and
each rejected its bad case. The hand-off views were built again on this
database and passed their check.

5. Figures
==========

The following table compares the clock report of the two runs at SS.

==========================================  ================  ================
Figure at SS                                R15               R16
==========================================  ================  ================
SQ pointer SRAM skew                        88.4 ps           67.9 ps
SRAM leads on the register mean             3.8 to 50.4 ps    3.8 to 29.9 ps
Port register insertion                     368.6 ps          368.6 ps
Register spread                             63.6 ps           63.6 ps
Clock report misses (SS and FF)             2                 1
==========================================  ================  ================

6. Not run
==========

The port register insertion is left: the clock cells on its paths are in
SLVT already, so no flavour swap makes them faster.
