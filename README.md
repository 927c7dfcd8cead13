# Valladolid-NQE

Valladolid-NQE (`nqe`) is the NVMe over Fibre Channel queue engine of a
quad-port 64GFC host bus adapter. It fetches 64-byte submission entries from
256 host queue pairs, binds each command to one of 2,048 FC exchanges, sends it
as an FC-NVMe command IU, matches the response IU, writes the 16-byte
completion entry to the host and raises MSI-X after per-queue coalescing. It
is one flat ASAP7 block at 850 MHz with 17 SRAMs and all 1,352 pins on its
long south edge.

![Final layout of run R22: SRAMs, rows, pins, power straps and clock trunk](runs/nqe_final.png)

The picture shows run R22's final database (7_final.def) with its 17 SRAMs
in blue, the standard-cell rows in light grey, the signal pins of the south
edge in purple, the M9 and M8 power straps in tan and the clock trunk on M6
and M7 in red above the lighter clock tree.

The block is **signed off**, and release 1.3 stays its hand-off until
release 1.4, which recovers the hold buffers' area, is finished (section
"Release 1.4, in progress"). Release 1.3 is release 1.2's
database with one functional ECO, in which the coalescing time threshold
counts in NVMe's unit of 100 us instead of 1,024 cycles (section
"Coalescing-time ECO (release 1.3)"). The ECO chain on release 1.2's final
database (run R27) gives **SIGNOFF PASS** of its own configuration,
signoff/nqe_eco_coalesce.toml, with 30 checks passed, `frozen`, `goals`,
`lvs`, `equiv`, `grid` and `ir` among them, and the clock report and every
own check pass on the ECO'd database. Run R28 built release 1.3 from a
fresh clone with an empty build folder, the base and then the ECO in the
same clone, and both give SIGNOFF PASS with every own script passing
(commit 942f00e, tag `v1.3`; section "Releases").

Release 1.2 (commit a8a6bdb, tag `v1.2`) is the base. Run R23 ran `make
signoff SIGNOFF_FLAGS=--record` in a fresh clone of a8a6bdb with an empty
build folder, from synthesis to GDS, the views, the whole sign-off run, the
clock report, the own checks and the comparison of the timing models with
sign-off. The sign-off command gives **SIGNOFF PASS** (28 checks passed) on
that run's final database, with setup +10.4 ps at SS, hold +2.1 ps at FF,
no pin over the slew limit and static drop under 2%, and every one of the
project's own scripts passes: the clock report finds every register within
350 ps of insertion at SS (latest 335.5 ps, port registers 330.6 ps) and
every SRAM within limits. The committed timing models of both modes read no
port above sign-off's slack and at most 0.1 ps below it.

![Placed cells of run R22 by unit, SRAMs by role](runs/nqe_units.png)

The picture shows the placed cells of run R22 (4_2_place.odb, before the
clock tree) coloured by unit, with the SRAMs named by their role and the
pin groups of the south edge below the die.

## Targets and results

Run R23 (release 1.2, fresh clone of a8a6bdb) repeated every stage of run
R22 and wrote the same final database and the same runs/signoff.csv, so the
figures below keep R22's name. Bench figures are from the whole sign-off
run of R22 (bench, coverage and mutants; the RTL has not changed since
a61811c). Layout figures are from run R22 (runs/r22_closing_run.rst, runs/runs.csv): clock tree and repair on
placement parasitics, global route on its own parasitics, the rest on
parasitics extracted from the routed database, all with 35 ps uncertainty,
5% derates and 10% on the SRAMs. Figures that rest on the SRAMs'
typical-only timing views are estimates.

The following table gives each target with its measured figure, for
release 1.2, for release 1.3, the ECO'd block (run R28, fresh clone of
942f00e, whose ECO repeated run R27's figures), and for the base of
release 1.4 (run R29, working checkout, the flow of commit a256236).
Release 1.3's bench and mutant figures are those of the patched RTL in
R28's sign-off run; stages before the ECO are release 1.2's. Release 1.4
is not finished: its ECO'd block and its release run from a fresh clone
are still open (section "Release 1.4, in progress").

| Target | Goal | Release 1.2 | Run | Release 1.3 (ECO, run R28) | Release 1.4 base (run R29) |
|---|---|---|---|---|---|
| Cycles per command issued, sustained | at most 8 | 6.50 | R22 sign-off bench | 6.50 | 6.50 |
| Cycles per completion posted, sustained | at most 8 | 6.43 | R22 sign-off bench | 6.43 | 6.43 |
| Last read beat to command IU | at most 10 | 9 cycles | R22 sign-off bench | 9 cycles | 9 cycles |
| Response IU to completion write request | at most 12 | 10 cycles | R22 sign-off bench | 10 cycles | 10 cycles |
| RTL coverage, lines and branches | 90%, 90% | 99.4%, 98.6% | R22 sign-off coverage | 99.4%, 98.6% | 99.4%, 98.6% |
| Mutants caught, all and control | 85%, 70% | 93.3%, 100% | R22 sign-off mutants | 93.3%, 100% | 93.3%, 100% |
| Standard cells | about 48,000 | 65,711 synthesized | R22 synthesis | 66,068 synthesized (patched RTL) | 65,711 synthesized |
| Starting utilization | 53% | 52.9% | R22 outline | as release 1.2 | 52.9% |
| Die outline (frozen) | 349.272 x 142.560 um | 49,792.2 um2 | R22 sign-off goals | unchanged (frozen passes) | 49,792.2 um2 |
| Setup at SS, placed | met | +3.0 ps | R22 placement | release 1.2's stage | +3.0 ps |
| Register clock spread, placement RC | 80 ps | 48.1 ps | R22 clock tree | release 1.2's stage | 46.2 ps |
| Clock insertion, placement RC | at most 350 ps | 319.8 ps latest | R22 clock tree | release 1.2's stage | 317.9 ps latest |
| Global route overflow | 0 | 0 | R22 global route | release 1.2's stage | 0 |
| Setup at SS, global route, repaired | met | +13.9 ps | R22 global route | release 1.2's stage | +15.3 ps |
| Hold at FF, global route, repaired | met | +2.2 ps | R22 global route | release 1.2's stage | +6.1 ps |
| Hold buffer area | under 10%; release 1.4: at most 2% | 8.27% | R22 cell mix | 8.26% | 1.53% |
| Router markers after detailed routing | 0 | 0 | R22 detailed route | 0 | 0 |
| Setup at SS, routed, before ECO | met | -36.3 ps | R22 detailed route | release 1.2's stage | -30.1 ps |
| Hold at FF, routed, before ECO | met | -4.8 ps | R22 detailed route | release 1.2's stage | -7.2 ps |
| Setup at SS, routed | met | +10.4 ps | R22 sign-off | +10.4 ps | +10.5 ps |
| Hold at FF, routed | met | +2.1 ps | R22 sign-off | +2.1 ps | +2.3 ps |
| Pins over the slew limit, routed | 0 | 0 (0.315 ns worst at SS) | R22 sign-off | 0 | 0 (0.3198 ns worst at SS) |
| Clock pins over 60 ps slew at TT | 0 | 0 (50.9 ps worst) | R22 sign-off | 0 (50.9 ps worst) | 0 (47.3 ps worst) |
| Register clock spread, routed | 80 ps | 54.7 ps SS, 42.8 ps FF | R22 clock report | 60.3 ps SS, 43.1 ps FF | 47.0 ps SS, 37.4 ps FF |
| SRAM insertion, routed | at most 350 ps | 307.5 ps at SS (worst) | R22 clock report | 308.1 ps at SS (worst) | 316.3 ps at SS (worst) |
| SRAM skew to the registers, routed | at most 80 ps | 60.4 ps SS, 45.5 ps FF (worst) | R22 clock report | 65.4 ps SS, 45.9 ps FF (worst) | 56.9 ps SS, 54.2 ps FF (worst) |
| Register insertion, routed, late arrival | at most 350 ps | 335.5 ps at SS (port registers 330.6 ps) | R22 clock report | 341.7 ps at SS (port registers 331.2 ps) | 330.9 ps at SS (port registers 324.2 ps) |
| Port register skew, routed | sign-off | 27.0 ps at SS | R22 sign-off clocks | 27.3 ps at SS | 21.7 ps at SS |
| SLVT share of cells | at most 35% | 11.6% | R22 cell mix | 11.6% | 13.3% |
| Utilization, final |  | 58.8% | R22 outline | 58.8% | 56.6% |
| Static IR drop, VDD and VSS | at most 3% | 1.95%, 1.94% | R22 sign-off ir | 1.95%, 1.94% | 1.95%, 2.07% |
| Power at TT, workload activity | release 1.4: at most release 1.3's | 76.8 mW | R22 sign-off power | 77.0 mW | 76.83 mW (76.836 in R28) |
| Cell area, routed | release 1.4: at most 14,000 um2 with the ECO | 14,804 um2 | R22 sign-off | 14,811 um2 | 13,799 um2 (ECO open) |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks | R22, R23 sign-off | SIGNOFF PASS, 29 checks (R27: 30, lock included) | SIGNOFF PASS, 29 checks |
| Timing model ports above sign-off | none | 0 of 9,120, at most 0.1 ps below | R23 views-compare | 0 of 9,120, at most 0.1 ps below | 0 of 9,124, at most 0.1 ps below |

The planned 48,000 cells were corrected to the first synthesis in the
specification (section 11). The largest item is the per-queue command
sequence number file of 8,192 flip-flops.

## Release 1.4, in progress

Release 1.4 recovers the cell area that the order of the scan chains
cost, and has sign-off time the scan enable tree. The RTL is unchanged.

- The tree stage stitches the 16 chains again by clock leaf, after its
  padding and SRAM clocks and before repair (flow/scan_order.tcl; clock
  and route document, section 2.6). The dry run on release 1.3's
  placement (`make scan-order-dry`, run R29a) cut the scan links short of
  global route's 8 ps hold margin from 11,411 to 1,248, for 59 mm more
  scan wire.
- Run R29 built the recovered base and gave **SIGNOFF PASS** (29 checks)
  with 2,070 hold buffers, 1.53% of the cell area (release 1.3: 11,989,
  8.27%), cell area 13,798.9 um2 (14,803.6), power 76.833 mW (76.836),
  setup +10.5 ps and hold +2.3 ps, and the clock report, every own check,
  the chain check of the final DEF and the model comparison passing
  (runs/r29_scan_order.rst). Release 1.3's figures are taken from its
  databases in runs/r28_baseline.rst.
- Sign-off's shift mode no longer holds `scan_en`: the enable is timed as
  a data input with the shift budget at every scan flop, clock gate and
  SRAM enable (worst hold +58.7 ps at FF in R29), the shift models carry
  its arcs, and sign-off counts one exception instead of two.
- The release's own targets stand in the configurations as goals (power
  no higher than release 1.3's, 14,000 um2 of cell area on the ECO'd
  block) and in the own checks (hold buffers at most 2% of cell area,
  routed clock figures of the ECO'd block at most 5 ps above release
  1.3's, `make clock-report CLOCK_REFERENCE=flow/clock_reference.toml`).
- The ECO's stages now buffer for hold only the endpoints of its own cone,
  up to the base's sign-off hold slack, stitch each new flop beside a flop
  of its clock leaf, and check the chains against the base's chain list.
  The logic stage's dry run on the recovered base added the same 48 cells
  and removed the same 4 as on release 1.2, so the frozen exceptions and
  size goals stand.

Run R30 ran the ECO on the recovered base (runs/r30_eco_recovered_base.rst).
Its logic stage matched the base's chains and its hold repair needed no
buffer, but its first route did not finish: after two stops on kept pins
without access, which the stage now unwires and routes again, the router
came down to 3 markers and then grew to 466 by its last pass. The 3 lie
between a kept M2 wire and a pin of the new flop `u_coalesce.prescaler[2]`.

Open in release 1.4: the ECO's route on the recovered base, the rest of
the ECO through its sign-off (`make eco-signoff`), its views under eco/views, the ECO notice and the
patched documents with the new figures, and the release run of both parts
from a fresh clone. Until the ECO is run again, eco/views and the ECO
notice describe release 1.3's ECO on release 1.2's base, and the ECO
configuration's `rebuilt` check would fail on the shift models, which now
carry `scan_en` arcs.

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

## Coalescing-time ECO (release 1.3)

Release 1.3 is the first change that the signed-off block takes as an
ECO: the coalescing time threshold counts in NVMe's unit of 100 us (84,992
cycles at 850 MHz) instead of 1,024 cycles (ECO notice,
doc/eco_coalesce.rst). The change is one patch, eco/coalesce.patch, of the
RTL, testbench, reference model and documents. `make eco-copy` applies it
to a copy under build/eco_coalesce/copy, so that the base and its documents
stay those of release 1.2. The patched copy passes the reference model's 24
tests (`make eco-model-tests`) and the bench's twelve runs (`make
eco-bench`, sign-off configuration signoff/nqe_eco_coalesce.toml with its
locked limits), and CI runs both.

The ECO stages run on release 1.2's final database (eco/eco.mk; runs R24
to R27, runs/r24_eco_stage.rst to runs/r27_eco_supplies.rst; ECO notice,
section 4). The figures below are those of run R26 (commit b867436), which
run R27 (commit 560da49) repeated with every new cell's supply pins
connected:

- `make eco-logic` finds the changed logic by simulating the database and
  the patched netlist on the same random patterns. 280 endpoints changed,
  and one substitution point mends 273 of them. The stage adds 48 cells (7
  scan flops of the prescaler) and removes 4 dead cells. It places the new
  cells as a group by timing, on sites clear of the kept wires, and moves
  inputs on buffer trees off their roots. It spreads the new flops over 4
  ungated clock leaves, stitches them into chains 8 and 9 and connects
  every new cell's supply pins. It then agrees with the patched netlist at
  all 42,809 endpoints.
- `make eco-repair` adds 4 hold buffers, and `make eco-route` routes the
  99 changed nets with no marker (R27: 22.1 minutes, 37.2 GB at 12
  threads).
- `make eco-setup` buffers the two reset leaves that the new cells
  overloaded (4 buffers), and `make eco-route2` routes those 6 nets again
  (R27: 20.8 minutes, 36.9 GB).
- On the flow's extraction: setup 10.4 ps at SS, hold 2.1 ps at FF, no
  pin over the slew limit. 47 kept nets are rerouted, all listed, with 56
  new nets and 56 cells added. No kept net was moved by the router.

Run R27's whole sign-off run of signoff/nqe_eco_coalesce.toml gave
**SIGNOFF PASS** with 30 checks passed; `grid` and `ir`, which failed on
R26's unconnected flop supplies, pass (drop 1.949% on VDD, 1.944% on VSS).
The clock report and every own check pass on R27's database (`make
eco-checks`): latest register 341.7 ps at SS, 16 of 16 chains shift with
the new lengths (chains 8 and 9 of 1,263 and 1,261 flops, both inverted),
SLVT 11.6%, hold buffers 8.26%. `make eco-compare` gives the
before-and-after table of the base and the ECO'd block, and `make
eco-lib-diff` compares the timing models arc by arc: the clock's
max_clock_tree_path at SS grows by 5.93 ps, and no other arc moves by more
than 1.53 ps at SS or 0.84 ps at FF (ECO notice, section 4.7).

![ECO cells of run R25 and the wires of its routed nets](runs/r25_eco.png)

The picture (`make eco-image`) shows run R25's routed ECO database in the
window that holds the ECO's cells. New and changed cells are red, kept
cells grey, SRAMs blue, and the wires of every net that the ECO routed are
coloured by layer. Run R26 differs from R25 only in the new flops' names
and clock leaves, the buffers and the nets that they changed.

## RTL freeze

The RTL is frozen at commit a61811c, the last commit that changed rtl/, with
the die outline 349.272 x 142.560 um (49,792 um2; core 344.952 x 138.240 um)
of the floorplan that run R12 used (specification, section 14). From here
on, an RTL change needs a reason from a report, a review or a failing test,
named in its commit.

## Closed and open

The figures below come from run R22 (fresh clone of commit 7807dc1, sign-off
rerun at 9af5907), which run R23 (fresh clone of a8a6bdb, release 1.2)
repeated exactly, unless another run is named. Commits after a8a6bdb change
documents, run records and the layout pictures, and add the coalescing-time
ECO's patch, its patched copy, its bench, its stages (eco/eco.mk) and its
reports (eco/report.mk), which no stage of the base's chain uses. ECO
figures are from runs R26 and R27 (the working checkout at commits b867436
and 560da49, and the sign-off runs of their databases) and R28 (fresh clone
of the release commit 942f00e).

Closed:

- Specification (doc/spec.rst), interface (doc/interface.rst), integration
  notes, review table (doc/design_review.rst), models datasheet, floorplan
  and clock-and-route documents.
- Python reference model with its tests and the IU vectors, and two Murphi
  models (message model and queue-state pipeline model) with no error after
  the four counterexamples were fixed.
- RTL at full size and frozen, the testbench with twelve runs, coverage and
  mutants, all in CI.
- Constraints for `func` and `shift`, and the flow from synthesis to GDS as
  make stages with hash stamps: synthesis, floorplan, grid, global placement
  with scan stitching, placement, clock tree, global route, detailed route,
  ECO, fill and GDS.
- `make signoff` from a fresh clone (R23, commit a8a6bdb, release 1.2; R22,
  commit 7807dc1): every stage, the views, a whole sign-off run with
  SIGNOFF PASS (28 checks passed, rebuilt included), the clock report, the
  own checks and the comparison of the models with sign-off, all passing. Slack (setup and hold at every corner in
  both modes), parasitics, electrical, clocks, structure, crossings, equiv,
  gatesim, power, ir, routing, drc, lvs, grid, placement, rtl, mutants,
  rebuilt and goals pass.
- Clock insertion (R22): the tree builder's root buffers take the place of
  the taps and free roots that drove only them, clock gates whose only load
  was their tree's root buffer are sized to ICGx4 and drive its loads, and
  the tree's inner nets route on M6 and M7 (R19: M4 to M7, the trunk's
  centre net on M4). The latest register is at 319.8 ps at the tree stage,
  325.4 ps at global route and 335.5 ps on the routed database (R19: 332.0,
  350.0 and 375.1 ps), and the clock report passes at SS and FF. Five
  attempts are recorded (R16, R18, R19, R21 and R22); the clock and route
  document, section 2.5, traces three registers' clocks level by level.
- Slew at SS (R19, R22): a second design repair right after the first at
  global route (R22: 309 pins over the limit, none left), and sign-off
  finds none at any corner. The worst pin at SS is at 0.315 ns.
- Power grid (R14): M8 straps along every row, one-cut rail stacks, SRAM
  straps with V6 and V7 cuts 0.078 um apart, and a bump array centred on
  the core with three rows of each net. Sign-off's grid check passes, and
  the static drop is 1.95% on VDD and 1.94% on VSS.
- Scan enable tree (R18): the placement stage rebuilds it from the port
  buffer by location (1,114 buffers in three levels).
- Clock slew at TT (R18): clock gates whose registers span more than
  100 um (50 um in the port strip) are split by location, and sign-off
  finds no clock pin over 60 ps (worst 50.9 ps; R16: 312 pins).
- SRAM clocks: every SRAM is within 350 ps of insertion (307.5 ps worst)
  and within 80 ps of skew (60.4 ps worst at SS, 45.5 ps at FF).
- Detailed routing ends with no marker (42 minutes at 12 threads, 38.1 GB
  at peak).
- ECO stage: threshold flavour swaps planned on extracted parasitics and
  made on a fresh copy of the routed database, with every wire kept and
  checked (68 cells, setup -36.3 to +10.4 ps at SS, hold -4.8 to +2.1 ps at
  FF).
- Hand-off views (`make views`, built by `make signoff` before the sign-off
  run): LEF abstract, netlist, SPEF at SS and FF, GDS, SDCs of both modes
  that source nothing, and four Liberty models (functional mode and scan
  shift at SS and FF), each in a session of its own. The LEF abstract, the
  four models and both SDCs are kept under views/, and sign-off's rebuilt
  check passed on them in run R23.
- Timing models against sign-off (R23, `make views-compare`, run by `make
  signoff`): 9,120 port checks in the four models, none above sign-off's
  reading of the netlist and none more than 0.1 ps below it. The session
  that reads the netlist equals the sign-off run's endpoint slack at every
  output within 0.01 ps. The comparison rejects a model with one output's
  hold arc made 3 ps optimistic and a reading with one port left out.
- Own checks on R22's final database pass: four-state reset simulation,
  scan shift simulation (16 of 16 chains shift), cell mix (SLVT 11.6%,
  hold buffers 8.27%), outline (58.8% final utilization), the supply feed
  points (27 and 30 points agree) and the clock report. Each own check has
  a bad case, and each rejected it in this run.
- Release 1.3 from a fresh clone (R28, tag `v1.3` on 942f00e): `make
  signoff` of the base and `make eco-signoff` both give SIGNOFF PASS with
  every own script passing.
- Release 1.3, the coalescing-time ECO (R27, R28): SIGNOFF PASS of
  signoff/nqe_eco_coalesce.toml with 30 checks passed (`frozen`, `goals`,
  `lvs`, `equiv`, `grid`, `ir`, `mutants` among them), the clock report
  and every own check on the ECO'd database, the views under eco/views
  with `rebuilt` passing on them, and the before-and-after reports (`make
  eco-compare`, `make eco-lib-diff`), whose bad cases (`make
  test-eco-reports`) both scripts reject.
- Continuous integration (`make ci`): reference model tests, bench with
  coverage and mutants, the patched copy's model tests and bench with the
  bad case of the patch, the lean placement with its checks, the early
  sign-off run and the own checks. A clean clone of the release commit
  942f00e passed with an empty HOME (ci: 8 passed, 0 failed, on 5 cores
  beside other runs); the commits after it change only documents and run
  records.

Open (no check of release 1.2 or of release 1.3 misses; these are weaknesses and work not
done, listed so that they are not lost):

- The ECO's logic stage left the supply pins of all 48 of its new cells
  unconnected until run R27, while run R26's sign-off named only the 7
  flops' pins. The stages now connect them and count them; why sign-off
  named only the flops was not traced.
- Release 1.4's base (R29) meets the slew limit at SS by 0.2 ps
  (`u_builder.csn[8052]` D at 0.3198 ns against 0.32 ns), and its ECO has
  not been run yet, so the ECO's setup repair may have to add to it.
- The leaf order adds 59 mm of scan wire (about 6% of the block's wire);
  the tree builder's leaves in the CSN file are wide. The choice rule was
  picked after an offline trial of a few rules on a dump of the dry run's
  database, a Python script that is not in the repository.
- The ECO's logic stage matches logic by random simulation. A false match
  between two functions that differ only on rare patterns would pass the
  stage and is left to sign-off's equivalence check, which passed on the
  ECO databases of runs R24 to R27.
- The ECO's taps on buffer trees are chosen before the group of new cells
  settles. In runs R25 and R26 the wires to the reset leaves came out long,
  71 pins read over the slew limit after the first route, and the setup
  stage needed 4 buffers and a second route. The router still tiles the
  whole die for each route (about 37 GB and 19 to 22 minutes at 12
  threads), so an ECO route must run alone on this machine.
- The bench of the patched copy found two gaps in the datasheet that the
  patch does not close. A completion is counted a few cycles after its
  `hwr_` transfer, through the coalescer's posted FIFO, so a reset within
  about 3 cycles of the transfer drops it (no outcome at the ports
  changes). A settings packet for a queue that is not created is forwarded
  to the coalescer, and section 5 does not say what it does.

- Setup fell by 50.2 ps from global route (+13.9 ps) to the routed
  database (-36.3 ps) (R19: 38.7 ps). The flavour ECO closed it with 68
  swaps, but repair at global route does not predict the routed setup
  within 20 ps.
- The latest register (335.5 ps) is 14.5 ps under the 350 ps limit and
  5.5 ps above the 330 ps that the tree was designed to reach; 118
  registers arrive after 330 ps. The register spread grew from 48.1 ps at
  the tree stage to 54.7 ps routed.
- At the tree stage the SRAMs were 2.2 to 19.5 ps ahead of the register
  mean and one (exchange context of bank 4) 4.6 ps behind, so the tree
  stage does not clock every SRAM 10 to 20 ps ahead. Routed, the SQ pointer
  SRAM is 28.1 ps ahead after the ECO stepped its buffers to slower
  flavours.
- The mirrored SRAM floorplan (R21, runs/r21_sram_mirror_trial.patch) put
  16 of 17 SRAM clock pins within 4.1 um of their buffers, but the new
  context channel rows unbalanced the register tree. It is not in the flow.
- Rerouting ECO (`make eco-reroute`, optional and not in the chain): on
  R18's database it changed 346 nets and kept every other wire, but the
  detailed router's first pass tiles the whole die, and every trial was
  stopped by a 10 GB memory cap before a routed database was reached (R20).
  A run under a 30 GB cap on the same database held 23.4 GB at a tenth of
  the first pass and was stopped at 31.0 GB (R20, section 7), more than
  the whole-block route holds at that point (14.6 GB in R18). Late fixes
  are therefore limited to flavour swaps.
- The timing models are margined at the hand-off SDC's input driver and
  4 fF load. At other loads an output's tables keep the slope of
  write_timing_model, which carries no variation, and the input
  constraints are scalars. The early and late clock-to-output arcs are
  told apart by an `sdf_cond` label alone, which OpenSTA keeps and a timer
  that pairs it with a `when` condition may not. `scan_en` has arcs in
  the scan shift models only, since functional mode holds it at 0
  (integration notes, section 8.4).
- Two mutants survive the bench (sign-off mutants, 28 of 30 caught). A
  clock inverted at one CSN clock gate changes no port, since that word is
  never read and written in one cycle in functional operation. One FC
  transmit data bit (`u_port_ftx.main_data[5]`) stuck at 1 in the port
  register's hold path shows only while `ftx_valid` is low, where the
  interface specification leaves the data free. No check at the ports that
  the specification supports was found for either.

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
| `make cts grt route eco finish`         | clock tree, global route, detailed route, ECO, fill, GDS |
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
| `make eco-copy`                         | the release with the coalescing-time patch, under build/eco_coalesce/copy |
| `make eco-bench`, `make eco-model-tests` | bench and reference model tests of the patched copy, and `make test-eco-copy` for a patch that no longer applies |
| `make eco-logic`, `eco-repair`, `eco-route` | ECO on release 1.2's final database: changed logic, hold repair, route of the changed nets, under build/eco_coalesce/flow |
| `make eco-setup`, `eco-route2`, `eco-final` | setup and slew repair of the routed ECO, second route, fill and GDS |
| `make eco-checks`, `make test-eco-logic` | clock report and own checks on the ECO database, and the logic stage's bad case |
| `make eco-views`, `make eco-signoff`    | the ECO's views, and its whole sign-off run with the clock report, own checks, model comparison and before-and-after reports (after `make signoff`) |
| `make eco-image`                        | picture of the ECO's cells and routed nets (runs/r25_eco.png) |
| `make eco-compare`, `make eco-lib-diff` | before-and-after table of the base and the ECO'd block, and the timing models' change arc by arc |
| `make test-eco-reports`                 | bad cases of both reports: a report without drop, a cut model, an arc moved by 10 ps |
| `make test-eco-chains`                  | the ECO logic stage's bad case of a base chain list that its trace does not match |
| `make scan-order-dry`                   | the tree stage stopped where it stitches the chains by clock leaf, and the scan links short of hold in the old and new order |
| `make hold-classes`                     | hold buffers by endpoint class and place (`HOLD_DB=`), with `make test-hold-classes` |
| `make power-groups`                     | power at TT on the workload by group, from a sign-off run (`POWER_RUN=`) |
| `make chain-image`                      | picture of the scan chains over the clock leaves (runs/nqe_chains.png) |

`build/` may be a link to a folder outside the checkout. Every result is
rebuilt from committed files. Run R22 started from an empty build folder in
a fresh clone and ran `make views` and `make signoff
SIGNOFF_FLAGS=--record`, which recorded the figures in runs/signoff.csv.
`signoff run --record` generates that file, and the sign-off check
`record` compares against it. Every stage ran at 4 threads, the detailed
router at its own 12. `make route-image` drew runs/nqe_final.png from R22's
final database, and `make unit-map` drew runs/nqe_units.png from R22's
placed database.

## Test command

    make ci
