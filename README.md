# Valladolid-NQE

Valladolid-NQE (`nqe`) is the NVMe over Fibre Channel queue engine of a
quad-port 64GFC host bus adapter. It fetches 64-byte submission entries from
256 host queue pairs, binds each command to one of 2,048 FC exchanges, sends it
as an FC-NVMe command IU, matches the response IU, writes the 16-byte
completion entry to the host and raises MSI-X after per-queue coalescing. It
is one flat ASAP7 block at 850 MHz with 17 SRAMs and all 1,352 pins on its
long south edge.

![Final nqe with fill, cell outlines (run R19)](runs/nqe_final.png)

The block is **not signed off**. Run R19 built it with `make views` and
`make signoff SIGNOFF_FLAGS=--record` in a fresh clone of commit 2c5013b
with an empty build folder, from synthesis to GDS, views and sign-off. The
sign-off command gives **SIGNOFF PASS** (28 checks passed) on that run's
final database, with setup +10.1 ps at SS, hold +1.1 ps at FF, no pin over
the slew limit and static drop under 2%. One of the project's own scripts
fails: the clock report finds the port registers at 361.4 ps and the
latest register at 375.1 ps of insertion at SS on their late arrival, with
the 5% derate, against 350 ps. On the nominal arrival, midway between early
and late, the latest register is at 348.5 ps. The miss is the row of
signoff/pending, with four recorded attempts. Release 1.0 is marked on
this state (see below).

![Placed cells by unit, SRAMs by role](runs/nqe_units.png)

## Targets and results

Bench figures are from the whole sign-off run of R19 (bench, coverage and
mutants; the RTL has not changed since a61811c). Layout figures are from
run R19 (runs/r19_closing_run.rst, runs/runs.csv): clock tree and repair on
placement parasitics, global route on its own parasitics, the rest on
parasitics extracted from the routed database, all with 35 ps uncertainty,
5% derates and 10% on the SRAMs. Figures that rest on the SRAMs'
typical-only timing views are estimates.

The following table gives each target with its measured figure.

| Target                                     | Goal           | Measured            | Run                  |
|--------------------------------------------|----------------|---------------------|----------------------|
| Cycles per command issued, sustained       | at most 8      | 6.50                | R19 sign-off bench   |
| Cycles per completion posted, sustained    | at most 8      | 6.43                | R19 sign-off bench   |
| Last read beat to command IU               | at most 10     | 9 cycles            | R19 sign-off bench   |
| Response IU to completion write request    | at most 12     | 10 cycles           | R19 sign-off bench   |
| RTL coverage, lines and branches           | 90%, 90%       | 99.4%, 98.6%        | R19 sign-off coverage |
| Mutants caught, all and control            | 85%, 70%       | 93.3%, 100%         | R19 sign-off mutants |
| Standard cells                             | about 48,000   | 65,711 synthesized  | R19 synthesis        |
| Starting utilization                       | 53%            | 52.9%               | R19 outline          |
| Die outline (frozen)                       | 349.272 x 142.560 um | 49,792.2 um2  | R19 sign-off goals   |
| Setup at SS, placed                        | met            | +3.0 ps             | R19 placement        |
| Register clock spread, placement RC        | 80 ps          | 41.1 ps             | R19 clock tree       |
| Clock insertion, placement RC              | at most 350 ps | 332.0 ps latest     | R19 clock tree       |
| Global route overflow                      | 0              | 0                   | R19 global route     |
| Setup at SS, global route, repaired        | met            | +10.7 ps            | R19 global route     |
| Hold at FF, global route, repaired         | met            | -1.7 ps             | R19 global route     |
| Hold buffer area                           | under 10%      | 8.59%               | R19 cell mix         |
| Router markers after detailed routing      | 0              | 0                   | R19 detailed route   |
| Setup at SS, routed, before ECO            | met            | -28.0 ps            | R19 detailed route   |
| Hold at FF, routed, before ECO             | met            | -6.1 ps             | R19 detailed route   |
| Setup at SS, routed                        | met            | +10.1 ps            | R19 sign-off         |
| Hold at FF, routed                         | met            | +1.1 ps             | R19 sign-off         |
| Pins over the slew limit, routed           | 0              | 0 (0.317 ns worst at SS) | R19 sign-off    |
| Clock pins over 60 ps slew at TT           | 0              | 0 (47.0 ps worst)   | R19 sign-off         |
| Register clock spread, routed              | 80 ps          | 47.0 ps SS, 32.7 ps FF | R19 clock report  |
| SRAM insertion, routed                     | at most 350 ps | 347.4 ps at SS (worst) | R19 clock report  |
| SRAM skew to the registers, routed         | at most 80 ps  | 43.1 ps SS, 46.0 ps FF (worst) | R19 clock report |
| Register insertion, routed, late arrival   | at most 350 ps | 375.1 ps at SS (port registers 361.4 ps) | R19 clock report |
| Register insertion, routed, nominal arrival | at most 350 ps | 348.5 ps at SS     | R19 clock arrivals   |
| Port register skew, routed                 | sign-off       | 27.1 ps at SS       | R19 sign-off clocks  |
| SLVT share of cells                        | at most 35%    | 12.2%               | R19 cell mix         |
| Utilization, final                         |                | 59.2%               | R19 outline          |
| Static IR drop, VDD and VSS                | at most 3%     | 1.95%, 1.99%        | R19 sign-off ir      |
| Power at TT, workload activity             |                | 77.0 mW             | R19 sign-off power   |
| Cell area, routed                          |                | 15,004 um2          | R19 sign-off         |
| Sign-off verdict                           | SIGNOFF PASS   | SIGNOFF PASS, 28 checks | R19 sign-off     |

The planned 48,000 cells were corrected to the first synthesis in the
specification (section 11). The largest item is the per-queue command
sequence number file of 8,192 flip-flops.

## Release 1.0

Release 1.0 is tagged `v1.0`. Its figures are those of run R19: a fresh
clone of commit 2c5013b built every stage (`make views`, then `make signoff
SIGNOFF_FLAGS=--record`), and after the views and the pending list were
committed (1bbfe84) `make signoff SIGNOFF_FLAGS=--record` ran again in the
same clone with every stage up to date. The sign-off verdict is SIGNOFF
PASS with 28 checks passed. The block is not signed off, because the clock
report misses the insertion limit on late arrivals (port registers 361.4 ps,
latest register 375.1 ps, limit 350 ps), after four attempts (R16, R18,
R19, and R21 through global route). `signoff run --release` was not run,
since the block is not signed off. Commits after 1bbfe84 change documents
and run records only, so no stage of the chain and no sign-off input
changed.

## RTL freeze

The RTL is frozen at commit a61811c, the last commit that changed rtl/, with
the die outline 349.272 x 142.560 um (49,792 um2; core 344.952 x 138.240 um)
of the floorplan that run R12 used (specification, section 14). From here
on, an RTL change needs a reason from a report, a review or a failing test,
named in its commit.

## Closed and open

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
- `make signoff` from a fresh clone (R19, commit 2c5013b): every stage, the
  views, a whole sign-off run with SIGNOFF PASS (28 checks passed, rerun at
  1bbfe84 with the committed views and pending list), the clock report and
  the own checks. Slack (setup and hold at every corner in both modes),
  parasitics, electrical, clocks, structure, crossings, equiv, gatesim,
  power, ir, routing, drc, lvs, grid, placement, rtl, mutants, rebuilt and
  goals pass.
- Slew at SS (R19): repair at global route split large nets with BUFx2
  buffers of 40 loads and did not time the nets that it made. A second
  design repair right after the first found 292 pins over the limit and
  left none, and sign-off finds none at any corner (R18: 83 at SS, 0.340
  ns). The worst pin at SS is a clock gate's scan enable at 0.317 ns.
- Power grid (R14): M8 straps along every row, one-cut rail stacks, SRAM
  straps with V6 and V7 cuts 0.078 um apart, and a bump array centred on
  the core with three rows of each net. Sign-off's grid check passes, and
  the static drop is 1.95% on VDD and 1.99% on VSS (R19).
- Scan enable tree (R18): the placement stage rebuilds it from the port
  buffer by location (1,114 buffers in three levels).
- Clock slew at TT (R18, R19): clock gates whose registers span more than
  100 um (50 um in the port strip) are split by location, and sign-off
  finds no clock pin over 60 ps (worst 47.0 ps in R19; R16: 312 pins).
- SRAM clocks (R19): every SRAM is within 350 ps of insertion (347.4 ps
  worst) and within 80 ps of skew (43.1 ps worst at SS, 46.0 ps at FF).
- Setup from global to detailed route: with fanout capped at 40 and a
  second setup repair, R19 lost 38.7 ps from global route (+10.7 ps) to the
  routed database (-28.0 ps), against 75 ps in R14. The flavour ECO closes
  the rest.
- Detailed routing ends with no marker (R19, 40.6 minutes at 12 threads,
  38.1 GB at peak).
- ECO stage: threshold flavour swaps planned on extracted parasitics and
  made on a fresh copy of the routed database, with every wire kept and
  checked (R19: 100 cells, setup -28.0 to +10.1 ps at SS, hold -6.1 to
  +1.1 ps at FF).
- Hand-off views of R19's final database (`make views`, built by `make
  signoff` before the sign-off run): LEF abstract, netlist, Liberty and SPEF
  at SS and FF in a session each, GDS, and SDCs of both modes that source
  nothing. The LEF abstract, both models and both SDCs are kept under
  views/, and sign-off's rebuilt check passed on them (R19).
- Own checks on R19's final database pass: four-state reset simulation,
  scan shift simulation (16 of 16 chains shift), cell mix (SLVT 12.2%,
  hold buffers 8.59%), outline (59.2% final utilization) and the supply
  feed points (27 and 30 points agree). Each own check has a bad case, and
  each rejected it in this run.
- Continuous integration (`make ci`): reference model tests, bench with
  coverage and mutants, the lean placement with its checks, the early
  sign-off run and the own checks. A clean clone at 8b943ed passed (ci: 5
  passed, 0 failed, about 15 minutes on 13 cores); later commits change
  only documents and run records.

Open (each miss is a row of signoff/pending):

- Clock insertion at SS, judged by the clock report on late arrivals (5%
  derate): the port registers reach 361.4 ps and the latest register
  375.1 ps (FC transmit data registers of the port strip), against 350 ps.
  On the nominal arrival the latest register is at 348.5 ps and none is
  over 350. The tree reaches 332.0 ps on placement estimates and 350.0 ps
  at global route, and the routed clock nets add about 22 ps on average.
  Four attempts are recorded: SRAM clock flavours (R16, 368.6 ps at the
  port registers), gates split by span with a double-width trunk that
  detailed routing must clear (R18, 362.2 ps), a 50 um span in the port
  strip (R19, 361.4 ps), and mirrored SRAMs with wider channels (R21,
  through global route only, 362.8 ps latest register at global route
  against R19's 350.0). The next steps are routing the trunk and taps ahead
  of the signal nets, and rebalancing the gated trees on global route
  parasitics.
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
- The clock report counts registers that drive output ports (named after
  the port by synthesis, such as `ftx_data`) among the flops rather than in
  the port group; the row of all registers covers them.
- The timing models carry no on-chip variation in their setup and hold
  constraints, and one clock-to-output table each (integration notes,
  section 8).
- Two mutants survive the bench (sign-off mutants, 28 of 30 caught). A
  clock inverted at one CSN clock gate changes no port, since that word is
  never read and written in one cycle in functional operation. One FC
  transmit data bit (`u_port_ftx.main_data[5]`) stuck at 1 in the port register's hold path shows only
  while `ftx_valid` is low, where the interface specification leaves the
  data free. No check at the ports that the specification supports was
  found for either.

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
| `make views`                            | LEF abstract, Liberty and SPEF at SS and FF, netlist, SDC |
| `make views-compare`                    | port slack of each model beside sign-off's reading        |
| `make ci-place`                         | lean flow through global placement with its checks       |
| `make signoff-early`                    | early sign-off run on the placed database                |
| `make own-checks`, `make selftests`     | own checks, and their bad cases                          |
| `make clock-report`                     | insertion delay and skew per SRAM and port group         |
| `make sources`                          | sign-off feed points against the grid's                  |
| `make ir-estimate`                      | static drop estimate on a placed database (not a check)  |
| `make image`, `make route-image`        | picture of the placed or the final layout                |
| `make unit-map`                         | placed cells coloured by unit, SRAMs named by role       |

`build/` may be a link to a folder outside the checkout. Every result is
rebuilt from committed files. Run R19 started from an empty build folder in
a fresh clone and ran `make views` and `make signoff
SIGNOFF_FLAGS=--record`, which recorded the figures in runs/signoff.csv.
`signoff run --record` generates that file, and the sign-off check
`record` compares against it. Every stage ran at 4 threads, the detailed
router at its own 12. `make route-image` drew runs/nqe_final.png from R19's
final database. `make unit-map` draws runs/nqe_units.png, from R14's
placed database, whose global placement R19 repeats.

## Test command

    make ci
