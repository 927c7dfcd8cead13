# Valladolid-NQE

Valladolid-NQE (`nqe`) is the NVMe over Fibre Channel queue engine of a
quad-port 64GFC host bus adapter. It fetches 64-byte submission entries from
256 host queue pairs, binds each command to one of 2,048 FC exchanges, sends it
as an FC-NVMe command IU, matches the response IU, writes the 16-byte
completion entry to the host and raises MSI-X after per-queue coalescing. It
is one flat ASAP7 block at 850 MHz with 17 SRAMs and all 1,352 pins on its
long south edge.

![Final layout of the block on main: SRAMs, rows, pins, power straps and clock trunk](runs/nqe_final.png)

The picture shows the final database of the block on main (7_final.def of
run R32, which run R33 rebuilt byte for byte) with its 17 SRAMs in blue,
the standard-cell rows in light grey, the signal pins of the south edge in
purple, the M9 and M8 power straps in tan and the clock trunk on M6 and M7
in red above the lighter clock tree.

The block on main is **signed off**. Run R33 is `make signoff
SIGNOFF_FLAGS=--record` in a fresh clone of commit aa051f7 with an empty
build folder. It rebuilt every level from synthesis to GDS, the patch
stage and the flavour ECO included, and the views, and gave **SIGNOFF
PASS** with 28 checks passed (the lock check does not apply in a clone),
and its clock report, own checks with their bad cases, floorplan check and
timing-model comparison passed (section "Sign-off, run R33"). Its final
database is that of run R32 byte for byte, and its views equal those under
views/. The commits after aa051f7 change documents and run records only.
No release has been tagged from it: release 1.3 (tag `v1.3`, commit
942f00e) is the last tagged release, release 1.2's layout with the
coalescing-time ECO, SIGNOFF PASS from a fresh clone (run R28, section
"Releases"). Release 1.3's RTL gives completion slot requests precedence
over SQ head advances, so its completions can break the SQ head bound of
section "SQ head fix" while a backlog of completions drains.

The block on main is one layout, from the floorplan to GDS, of the RTL of
commit 64b6b64. That RTL holds two changes since the layout of release 1.2: the
coalescing time threshold counts in NVMe's unit of 100 us (release 1.3 took
this change as an ECO on release 1.2's database), and queue state gives SQ
head advances precedence over completion slots, so that a completion's SQ
head no longer lags issued commands for as long as a backlog of completions
takes to drain (section "SQ head fix"). The flow orders the scan chains by
clock leaf, times `scan_en` in shift mode, keeps the frozen outline, and
patches the routed database (section "Sign-off, run R33").

## Targets and results

The following table gives each target with its figure in run R33 and, for
comparison, in release 1.3, whose block is release 1.2's layout with the
coalescing ECO (run R28, fresh clone of 942f00e). Bench figures of R33 are
from its sign-off run, layout figures from its stages, its clock report and
its sign-off run (runs/r33_clean_checkout.rst, runs/runs.csv): clock tree
and repair on placement parasitics, global route on its own parasitics, the
rest on parasitics extracted from the routed database, all with 35 ps
uncertainty, 5% derates and 10% on the SRAMs. Figures that rest on the
SRAMs' typical-only timing views are estimates. R33 is a fresh clone of
commit aa051f7: the RTL of commit 64b6b64, the flow of commit 8674c2c and
the views of commit f0f9444. Release 1.3's layout stages are release 1.2's
(run R22).

| Target | Goal | Run R33 | Release 1.3 (R28) |
|---|---|---|---|
| Cycles per command issued, sustained | at most 8 | 6.51 | 6.50 |
| Cycles per completion posted, sustained | at most 8 | 6.46 | 6.43 |
| Last read beat to command IU | at most 10 | 9 cycles | 9 cycles |
| Response IU to completion write request | at most 12 | 10 cycles | 10 cycles |
| SQ head lag in the sqhead test | under 200 cycles | 0 cycles | not measured |
| RTL coverage, lines and branches | 90%, 90% | 99.4%, 98.6% | 99.4%, 98.6% |
| Mutants caught, all and control | 85%, 70% | 93.3%, 100% | 93.3%, 100% |
| Standard cells, synthesized | about 48,000 (at most 72,000) | 65,502 | 66,068 |
| Die outline (frozen) | 349.272 x 142.560 um, 49,792.2 um2 | 49,792.2 um2 | 49,792.2 um2 |
| Setup at SS, placed | met | +4.1 ps | +3.0 ps |
| Hold buffers at the tree stage | | 1,432 (1.07%) | 8,381 |
| Global route overflow | 0 | 0 | 0 |
| Setup at SS and hold at FF, global route | met | +13.7 ps, +0.5 ps | +13.9 ps, +2.2 ps |
| Hold buffer area, final | at most 2% | 2,061, 1.53% | 11,993, 8.26% |
| Router markers after detailed routing | 0 | 0 (both routes) | 0 |
| Clock leaves split, hold cells added by the patch | | 1, 9 | not in the flow |
| Setup at SS and hold at FF, routed again, before the flavour ECO | | -64.2 ps, -0.6 ps | -36.3 ps, -4.8 ps |
| Setup at SS, routed | met | +9.5 ps | +10.4 ps |
| Hold at FF, routed | met | +2.5 ps | +2.1 ps |
| Pins over the slew limit, routed | 0 | 0 (0.3193 ns worst at SS) | 0 |
| Clock pins over 60 ps slew at TT | 0 | 0 (51.6 ps worst) | 0 (50.9 ps worst) |
| Register insertion, routed, late arrival | at most 350 ps | 349.9 ps at SS (port registers 323.3 ps) | 341.7 ps at SS |
| Register clock spread, routed | 80 ps | 64.2 ps SS, 50.5 ps FF | 60.3 ps SS, 43.1 ps FF |
| SRAM insertion, routed | at most 350 ps | 311.6 ps at SS (worst) | 308.1 ps at SS |
| SRAM skew to the registers, routed | at most 80 ps | 70.3 ps SS, 48.2 ps FF (worst) | 65.4 ps SS, 45.9 ps FF |
| Port register skew, routed | sign-off | 41.7 ps | 27.3 ps at SS |
| SLVT share of cells | at most 35% | 12.9% | 11.6% |
| Utilization, final | | 56.5% | 58.8% |
| Static IR drop, VDD and VSS | at most 3% | 1.97%, 1.97% | 1.95%, 1.94% |
| Power at TT, workload activity | at most 77.03 mW | 76.89 mW (clock network 10.23) | 77.03 mW |
| Cell area, routed | at most 14,000 um2 | 13,743 um2 | 14,811 um2 |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks (lock not applicable in a clone) | SIGNOFF PASS, 29 checks |
| Timing model ports above sign-off | none | 0 of 9,124, at most 0.1 ps below | 0 of 9,120 |

The planned 48,000 cells were corrected to the first synthesis in the
specification (section 11). The largest item is the per-queue command
sequence number file of 8,192 flip-flops. Sign-off's size check allows 1.5
times the planned count, 72,000 cells.

## SQ head fix

Queue state gives an SQ head advance the start slot before a completion's
slot request (rtl/nqe_queue_state.sv), so a head advance never waits for a
backlog of completions to drain, and a completion reports the SQ head as
it stands when it takes its CQ slot. The bound is that of the interface
specification (section 4.3): the SQ head in a completion covers every read
request of the queue whose IUs, and those of every older request, had all
transferred on `ftx_` at least 200 cycles before the completion's response
transferred on `frx_`. The bench holds
every completion of a live queue to it in every run, and the test `sqhead`
(in one bench run with `refetch`) stalls `hwr_ready` for 200 to 1,500
cycles while a 2-entry queue takes SQ room only from the reported head.
The bound of 200 cycles is not proved.

## Sign-off, run R33

Run R33 ran `make signoff SIGNOFF_FLAGS=--record` in a fresh clone of
commit aa051f7, with an empty build folder and an empty HOME, every flow
stage at 4 threads and the detailed router at its own 12
(runs/r33_clean_checkout.rst). It started at 03:54, reached the final
database at 06:46 and ended its checks at 07:47 (3 h 53 min). Every stage
repeated run R32 (runs/r32_patch.rst): synthesis gave 65,502 cells, global
route had no overflow (setup +13.7 ps at SS, hold +0.5 ps at FF after
repair), and the first detailed route ended with no marker (56 min, 38.0
GB peak).

The patch stage (`make eco-patch`, flow/eco_patch.tcl; clock and route
document, section 4) runs on the routed database before the flavour ECO.
It splits each register clock leaf with a clock pin over 60 ps at SS into
two groups by place, with a copy of the leaf buffer on the same input net
driving the farther group, gives each hold miss under 2 ps at FF a delay
cell, and routes the whole block again inside the kept guides. In R33 it
split one leaf (66.7 ps at SS) and added 9 delay cells, the second route
ended with no marker (57.0 min, 39.9 GB peak), and the flavour ECO made
303 swaps. The final database is run R32's byte for byte.

The sign-off run gave **SIGNOFF PASS** with 28 checks passed (`rebuilt`
included; `lock` does not apply in a clone, and `signoff lock` passes in
the working checkout): setup +9.5 ps at SS, hold +2.5 ps at FF in both
modes, no pin over any slew limit, the worst register clock pin at 51.6 ps
of slew at TT, power 76.89 mW at TT, cell area 13,743 um2 and static drop
1.97% on each rail. Its record equals runs/signoff.csv. The clock report
passed with the latest register at 349.9 ps at SS, 0.1 ps inside its
limit. The scan shift simulation (16 chains of 1,259), the other own
checks with their bad cases and the floorplan check of the final DEF
passed. The model comparison (`make views-compare`) read 9,124 port checks
in the four models, none above sign-off and at most 0.1 ps below it, and
`make test-views-compare` saw each of its bad cases fail.

## Coalescing-time change

The coalescing time threshold counts in units of 84,992 cycles (100 us at
850 MHz) (datasheet, section 3.3). Release 1.3 took the change as an ECO on
release 1.2's routed database (ECO notice, doc/eco_coalesce.rst), and its
patch eco/coalesce.patch is now applied to rtl/, tb/, model/, tests/ and
doc/, so that the block on main carries it in its layout. The ECO's
stages and reports (eco/eco.mk, eco/report.mk), its configuration
(signoff/nqe_eco_coalesce.toml), its scripts and its views (eco/views) stay
in the tree as release 1.3's. The Makefile no longer includes them and CI
no longer runs them. They run at commit 942f00e (tag `v1.3`), on release
1.2's final database, with `make signoff` followed by `make eco-signoff`.
At commit bdae33d they were run on the recovered base of run R29, where the
ECO's first route did not finish (run R30, runs/r30_eco_recovered_base.rst).

## Release 1.4, deferred

Release 1.4 was to recover the cell area that the order of the scan chains
cost, and to time the scan enable tree in shift mode. Both flow changes are
in the flow and in the layout of the block on main:

- The tree stage stitches the 16 chains again by clock leaf, after its
  padding and SRAM clocks and before repair (flow/scan_order.tcl; clock
  and route document, section 2.6). The dry run on release 1.3's
  placement (`make scan-order-dry`, run R29a) cut the scan links short of
  global route's 8 ps hold margin from 11,411 to 1,248, for 59 mm more
  scan wire. Run R29 built the recovered base (SIGNOFF PASS, 2,070 hold
  buffers, 1.53% of the cell area against release 1.3's 8.27%;
  runs/r29_scan_order.rst), and runs R32 and R33 repeat it with the new RTL.
- Sign-off's shift mode does not hold `scan_en`. The enable is timed as a
  data input with the shift budget at every scan flop, clock gate and SRAM
  enable, the shift models carry its arcs, and sign-off counts one
  exception.
- The release's targets stand as goals of signoff/nqe.toml (cell area at
  most 14,000 um2, power no higher than release 1.3's block with the ECO)
  and as own checks (hold buffers at most 2% of cell area).

Release 1.4's ECO on the recovered base and its release run were not
finished. With the coalescing change in rtl/, the ECO is no longer needed.

## Releases

Release 1.3 is the coalescing-time ECO on release 1.2's final database. It
changes no file of rtl/, tb/, model/ or the base's flow stages, and adds
to doc/ only the ECO notice: the change is the patch eco/coalesce.patch, the ECO stages of eco/eco.mk, its
sign-off configuration and its views under eco/views. Run R27 (working
checkout, commit 560da49) gave SIGNOFF PASS with 30 checks passed
(runs/r27_eco_supplies.rst). Run R28 is the release run: `make signoff
SIGNOFF_FLAGS=--record` in a fresh clone with an empty build folder, at
commit 3dded57, and then, in the same clone brought forward to the release
commit, `make eco-signoff SIGNOFF_FLAGS=--record`. The commits between the
two change documents, run records and the ECO's make recipe only, so the
base's stages and its sign-off inputs are the same at both. Both parts passed:
SIGNOFF PASS of the base (28 checks) and of the ECO (29 checks; the lock
check does not apply in a clone), with the
clock reports, every own check and bad case, the model comparisons and the
before-and-after reports passing (runs/r28_release_1_3.rst). The release
commit 942f00e is tagged `v1.3`.

Release 1.2 is tagged `v1.2` (commit a8a6bdb). It changes the hand-off views
and their documents only: rtl/, the flow's stages and the final database
are those of release 1.1. Each timing model's arcs are shifted port by port
by its slack less sign-off's, each output has an early and a late
clock-to-output arc, and scan shift has models of its own at SS and FF
(integration notes, section 8). Run R23 is `make signoff
SIGNOFF_FLAGS=--record` in a fresh clone of a8a6bdb with an empty build
folder. It built every stage, the views and the comparison, and gave
SIGNOFF PASS with 28 checks passed, `rebuilt` included, with the clock
report, every own check and `make views-compare` with its bad cases
passing (runs/r23_release_1_2.rst).

Release 1.1 is tagged `v1.1` (commit eacc878). Its figures are those of run R22: a fresh
clone of commit 7807dc1 built every stage (`make views`, then `make signoff
SIGNOFF_FLAGS=--record`). After the views were committed and the pending
list removed (9af5907), `make signoff SIGNOFF_FLAGS=--record` ran again in
the same clone with every stage up to date, and then `signoff run
signoff/nqe.toml --release` on the same final database. Both sign-off runs
give SIGNOFF PASS (28 checks passed), the release run SIGNOFF PASS with 29
checks passed (`record` included) and no check open, and the clock report
and every own check pass. The block is signed off. Commits after 9af5907
change documents and run records and add the `make clock-trace` report;
no stage of the chain and no sign-off input changed, and the tagged commit
itself was not built again from a fresh clone.

Release 1.0 is tagged `v1.0` (commit a183c08). Its figures are those of
run R19 (fresh clone of commit 2c5013b): SIGNOFF PASS with 28 checks, but
the clock report missed the insertion limit on late arrivals (port
registers 361.4 ps, latest register 375.1 ps), so release 1.0 was not
signed off.


## RTL freeze

The RTL is frozen at commit 64b6b64, the last commit that changed rtl/, with
the die outline 349.272 x 142.560 um (49,792 um2; core 344.952 x 138.240 um)
of the floorplan that run R12 used (specification, section 14). Two changes
were taken after the first freeze (a61811c), each for a reason named in its
commit: the coalescing time unit and the order of queue state's start slots.
An RTL change needs a reason from a report, a review or a failing test.

## Closed and open

Figures are those of run R33 (fresh clone of aa051f7: RTL of 64b6b64,
flow of 8674c2c, views of f0f9444) unless another run is named.

Closed:

- Sign-off of the block on main: run R33, `make signoff
  SIGNOFF_FLAGS=--record` from a clean checkout, SIGNOFF PASS with 28
  checks (lock not applicable in a clone), with the clock report, the own
  checks and their bad cases, the floorplan check and the model comparison
  passing (section "Sign-off, run R33").
- The SQ head fix in the RTL, its bench test and the SQ head bound in
  every bench run (SQ head fix), with the bench, coverage and mutants
  passing in run R33's sign-off run.
- Specification (doc/spec.rst), interface (doc/interface.rst), integration
  notes, review table (doc/design_review.rst), models datasheet, floorplan
  and clock-and-route documents. The SQ head bound (interface, section 4.3)
  and nine corrections at the ports: read tag reuse, a count threshold at
  or below the count reached, settings packets for a queue not created,
  packet bits that no field names, the end of a delete as the host sees
  it, the completion latency of 9 or 10 cycles with the RTL's stages, the
  MSI-X order and merge point, the delete windows, and `hwr_ready`'s paths
  within its port budget.
- Python reference model with its tests and the IU vectors, and two Murphi
  models (message model and queue-state pipeline model) with no error after
  the four counterexamples were fixed. The queue-state model lets any
  request take a start slot; it was not run again for the new order.
- RTL at full size, the testbench with twelve runs (one of them holds two
  tests), coverage and mutants, all in CI.
- Constraints for `func` and `shift`, and the flow from synthesis to GDS as
  make stages with hash stamps: synthesis, floorplan, grid, global placement
  with scan stitching, placement, clock tree with the scan order by clock
  leaf, global route, detailed route, the patch stage (clock leaves split,
  hold cells, route again), flavour ECO, fill and GDS. The check
  of constraints on the placed database counts unconstrained endpoints in
  both modes (shift mode holds no case analysis, and reads none).
- Clock insertion (R22 onward): the tree builder's root buffers take the
  place of the taps and free roots that drove only them, clock gates whose
  only load was their tree's root buffer are sized to ICGx4 and drive its
  loads, and the tree's inner nets route on M6 and M7. Five attempts are
  recorded (R16, R18, R19, R21 and R22); the clock and route document,
  section 2.5, traces three registers' clocks level by level.
- Slew at SS: a second design repair right after the first at global
  route, and sign-off finds no pin over the limit at any corner.
- Power grid (R14): M8 straps along every row, one-cut rail stacks, SRAM
  straps with V6 and V7 cuts 0.078 um apart, and a bump array centred on
  the core with three rows of each net.
- Scan enable tree (R18): the placement stage rebuilds it from the port
  buffer by location. Clock slew at TT (R18): clock gates whose registers
  span more than 100 um (50 um in the port strip) are split by location.
- Hand-off views (`make views`, built by `make signoff` before the sign-off
  run): LEF abstract, netlist, SPEF at SS and FF, GDS, SDCs of both modes
  that source nothing, and four Liberty models (functional mode and scan
  shift at SS and FF), each in a session of its own. The LEF abstract, the
  four models and both SDCs under views/ are run R32's, which run R33
  built again byte for byte.
- Continuous integration (`make ci`): reference model tests, bench with
  coverage and mutants, the lean placement with its checks, the early
  sign-off run and the own checks.
- Releases 1.0 to 1.3 (section "Releases").

Open (weaknesses and work not done, listed so that they are not lost):

- The latest register of the block on main (runs R32 and R33) arrives
  0.1 ps inside the clock report's 350 ps limit at SS.
- The patch stage's closing check (no register clock leaf over the limit
  after the second route) has not been seen to fail; it passed in runs R32
  and R33. Its listing of leaves
  and hold misses, which the check uses, found the one leaf and the one
  hold miss that sign-off failed on the unpatched database (dry run,
  runs/r32_patch.rst).
- The SQ head bound of 200 cycles rests on the tags' retirement rate and on
  the bench: the largest lag seen after the fix was 98 cycles (exchanges,
  70 seeds). It is not proved. The bench's check sees a queue's head only
  in its completions, so a head advance missing after a queue's last
  completion is caught only by the sqhead test's own queue, and a queue
  being deleted is left out. The head can advance before the IUs of a tag
  have transferred on `ftx_` (entries taken for issue count), which no check
  bounds.
- Runs of the bench on seeds other than the committed ones found three
  faults of the bench, none of the block (the block follows the interface
  specification in each, traced at the ports): the watchdog fails `stress`
  on some seeds after BENCH PASS, because a coalescing timer of 100 us
  units keeps every port quiet for more than its 30,000 cycles and its
  exemption ends in the cycle the MSI-X request rises; `cqfull` seeds 3 and
  7 count an MSI-X request from the phase before, still waiting on `msi_`
  when the count is cleared; and `delete` seed 48 rings 4 entries into a
  full 16-entry SQ after a stale room check, so the host model overwrites
  entries that the engine has not read. The committed runs use the seeds
  that pass. The delete run's phase with a fetch waiting for a read tag
  catches the fetcher's mutant that loses the delete's hold; its guards
  on read requests and completions of the deleted queue were never seen
  to fire.
- The leaf order adds about 59 mm of scan wire (about 6% of the block's
  wire); the tree builder's leaves in the CSN file are wide. The choice
  rule was picked after an offline trial of a few rules on a dump of the
  dry run's database, a Python script that is not in the repository.
- The datasheet does not say that a completion is counted a few cycles
  after its `hwr_` transfer, through the coalescer's posted FIFO, so that
  a reset within about 3 cycles of the transfer drops the count (no outcome
  at the ports changes).
- Setup falls by 40 to 50 ps from global route to the routed database, and
  the flavour ECO closes it. Repair at global route does not predict the
  routed setup within 20 ps.
- The mirrored SRAM floorplan (R21, runs/r21_sram_mirror_trial.patch) put
  16 of 17 SRAM clock pins within 4.1 um of their buffers, but the new
  context channel rows unbalanced the register tree. It is not in the flow.
- Rerouting ECO (`make eco-reroute`, optional and not in the chain): on
  R18's database the detailed router's first pass tiles the whole die, and
  every trial was stopped by a memory cap before a routed database was
  reached (R20). On R32's database a route of the changed nets alone read
  over two million markers in its first pass and passed 45 GB, with the
  other nets' guides kept or cleared; the markers were not read. The patch
  stage therefore routes the whole block again (57 to 68 minutes), and a late
  fix that needs new wires costs a full detailed route.
- The patch stage splits a leaf on the flow's SS extraction, a bound from
  above on sign-off's TT check; a leaf could still read differently on
  sign-off's extraction. The second route changes every wire, so the
  flavour ECO and its hold steps run after it, and nothing mends a leaf or
  a hold miss that the second route makes.
- The timing models are margined at the hand-off SDC's input driver and
  4 fF load. At other loads an output's tables keep the slope of
  write_timing_model, which carries no variation, and the input
  constraints are scalars. The early and late clock-to-output arcs are
  told apart by an `sdf_cond` label alone, which OpenSTA keeps and a timer
  that pairs it with a `when` condition may not.
- Two mutants of the whole-design draw survive the bench: a clock inverted
  at one CSN clock gate changes no port, since that word is never read and
  written in one cycle in functional operation, and one FC transmit data
  bit (`u_port_ftx.main_data[5]`) stuck at 1 in the port register's hold
  path shows only while `ftx_valid` is low, where the interface
  specification leaves the data free. No check at the ports that the
  specification supports was found for either.

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and the
ASAP7 platform of the installed flow (`$FLOW_HOME/platforms/asap7`). `make
model` installs the Debian package `rumur`.

## Make targets

| Target                                  | Does                                                     |
|-----------------------------------------|----------------------------------------------------------|
| `make ci`                               | the test command: everything that CI runs                |
| `make bench`, `make function`           | sign-off bench, or bench with coverage and mutants       |
| `make model`, `make vectors`            | Murphi checks, reference vectors                         |
| `make synth floorplan pdn global place` | flow stages, each saving a database under build/flow     |
| `make cts grt route eco finish`         | clock tree, global route, detailed route, patch and flavour ECO, fill, GDS |
| `make eco-patch`                        | clock leaves over the slew limit split, hold cells, the block routed again |
| `make eco-reroute`                      | optional rerouting ECO on the ECO database (not in the chain) |
| `make signoff`                          | the whole chain, a whole sign-off run, the clock report and the own checks on the final database |
| `make views`                            | LEF abstract, netlist, SPEF, SDCs and the four Liberty models |
| `make views-compare`                    | every port of the four models against sign-off's reading, with `make test-views-compare` for its bad cases |
| `make ci-place`                         | lean flow through global placement with its checks       |
| `make signoff-early`                    | early sign-off run on the placed database                |
| `make own-checks`, `make selftests`     | own checks, and their bad cases                          |
| `make clock-report`                     | insertion delay and skew per SRAM and port group         |
| `make clock-trace`                      | one register's clock path level by level (a report)      |
| `make sources`                          | sign-off feed points against the grid's                  |
| `make ir-estimate`                      | static drop estimate on a placed database (not a check)  |
| `make image`, `make route-image`        | picture of the placed or the final layout                |
| `make unit-map`                         | placed cells coloured by unit, SRAMs named by role       |
| `make scan-order-dry`                   | the tree stage stopped where it stitches the chains by clock leaf, and the scan links short of hold in the old and new order |
| `make hold-classes`                     | hold buffers by endpoint class and place (`HOLD_DB=`), with `make test-hold-classes` |
| `make power-groups`                     | power at TT on the workload by group, from a sign-off run (`POWER_RUN=`) |
| `make chain-image`                      | picture of the scan chains over the clock leaves (runs/nqe_chains.png) |

`build/` may be a link to a folder outside the checkout. Every result is
rebuilt from committed files. `make views` and `make signoff
SIGNOFF_FLAGS=--record` build every stage, the views and the sign-off run;
`signoff run --record` writes runs/signoff.csv, and the sign-off check
`record` compares against it. runs/signoff.csv holds the figures of the
last signed-off runs, R32's written by its sign-off run and written again,
line for line the same, by run R33's. Every
stage runs at 4 threads, the detailed router at its own 12. `make
route-image` and `make chain-image` drew runs/nqe_final.png and
runs/nqe_chains.png from run R32's final database, which run R33 rebuilt
byte for byte. The ECO targets of
release 1.3 (`make eco-*`) are in eco/eco.mk and eco/report.mk, which the
Makefile no longer includes (section "Coalescing-time change").

## Test command

    make ci
