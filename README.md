# Valladolid-NQE

Valladolid-NQE (`nqe`) is the NVMe over Fibre Channel queue engine of a
quad-port 64GFC host bus adapter. It fetches 64-byte submission entries from
256 host queue pairs, binds each command to one of 2,048 FC exchanges, sends it
as an FC-NVMe command IU, matches the response IU, writes the 16-byte
completion entry to the host and raises MSI-X after per-queue coalescing. It
is one flat ASAP7 block at 850 MHz with 17 SRAMs and all 1,352 pins on its
long south edge.

![Final nqe with fill, cell outlines](runs/nqe_final.png)

The block is **not signed off**. The whole chain now runs from RTL to GDS
and a whole sign-off run in both modes at both corners (run R12: SIGNOFF
FAIL, 14 checks passed and 14 failed). Detailed routing was capped at three
passes and left 37,693 router markers, most of them M3 shorts against the
grid's via stacks; a clock gate cloned by timing repair lost its clock pin;
setup is missed by 58.6 ps and hold by 62.9 ps. Every failed item of that
run now stands in signoff/pending, and a second whole run on the same
database with the list in place ended SIGNOFF OPEN (15 passed, 14 open).
The RTL is frozen.

## Targets and results

Bench figures are from `signoff run signoff/nqe.toml --only
lock,design,bench,coverage,mutants` in the CI run at commit 182ba55 (the RTL
has not changed since a61811c). Layout figures are from run R12 in
runs/runs.csv, made with the flow files of commit ed20ec3 (the route stage's bar for detailed routing changed during the run; runs/r12_route_to_gds.rst says how): clock tree and repair on placement
parasitics, global route on its own parasitics, the rest on parasitics
extracted from the routed database, all with 35 ps uncertainty, 5% derates
and 10% on the SRAMs. Figures that rest on the SRAMs' typical-only timing
views are estimates.

| Target                                     | Goal           | Measured            | Run                  |
|--------------------------------------------|----------------|---------------------|----------------------|
| Cycles per command issued, sustained       | at most 8      | 6.50                | bench +test=workload |
| Cycles per completion posted, sustained    | at most 8      | 6.43                | bench +test=workload |
| Last read beat to command IU               | at most 10     | 9 cycles            | bench +test=latency  |
| Response IU to completion write request    | at most 12     | 10 cycles           | bench +test=latency  |
| RTL coverage, lines and branches           | 90%, 90%       | 99.4%, 98.6%        | sign-off coverage    |
| Mutants caught, all and control            | 85%, 70%       | 90%, 100%           | sign-off mutants     |
| Standard cells                             | about 48,000   | 65,396 placed       | R12 placement        |
| Starting utilization                       | 53%            | 52.9%               | R12 floorplan        |
| Die outline (frozen)                       | 2.5:1          | 349.272 x 142.560 um | R12 floorplan       |
| Setup at SS, placed                        | met            | +3.3 ps             | R12 placement        |
| Register clock spread, placement RC        | 80 ps          | 49.6 ps             | R12 clock tree       |
| Clock insertion, placement RC              | at most 350 ps | 354.3 ps latest     | R12 clock tree       |
| SRAM clock lead on the registers           | 10 to 20 ps    | 0.9 to 19.2 ps      | R12 clock tree       |
| Global route overflow                      | 0              | 0                   | R12 global route     |
| Setup at SS, global route, repaired        | met            | -55.9 ps            | R12 global route     |
| Hold at FF, global route, repaired         | met            | -71.4 ps            | R12 global route     |
| Hold buffer area                           | under 10%      | 8.15%               | R12 global route     |
| Register clock spread, routed              | 80 ps          | 163.2 ps SS, 156.1 ps FF | R12 clock report |
| Clock insertion, routed                    | at most 350 ps | 422.0 ps at SS (port registers) | R12 clock report |
| SLVT share of cells                        | at most 35%    | 11.5%               | R12 cell mix         |
| Utilization, final                         |                | 58.3%               | R12 outline          |
| Router markers after detailed routing      | 0              | 37,693 (3 passes)   | R12 detailed route   |
| Setup at SS, routed                        | met            | -58.6 ps, 243 endpoints | R12 sign-off     |
| Hold at SS, TT, FF, routed                 | met            | -43.6, -55.7, -62.9 ps | R12 sign-off      |
| Cell area, routed                          |                | 14,604 um2          | R12 sign-off         |
| Static IR drop per rail                    | at most 3%     | not measured: the workload stalls on the final netlist | R12 sign-off ir |

The planned 48,000 cells were corrected to the first synthesis in the
specification (section 11). The largest item is the per-queue command
sequence number file of 8,192 flip-flops.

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
- Clock tree (R12): free roots on the trunk, padding at the leaves, every
  SRAM 1 to 19 ps ahead of the registers, register spread 49.6 ps on
  placement parasitics.
- A whole sign-off run in both modes at both corners on the routed database
  and its GDS (R12, `make signoff`), with each miss listed in
  signoff/pending.
- Own checks: four-state reset simulation, scan shift simulation, cell mix
  and hold buffer share, outline, floorplan, clock report and views check,
  each with a bad case that it rejects.
- Continuous integration (`make ci`): reference model tests, bench with
  coverage and mutants, the lean placement with its checks, the early
  sign-off run and the own checks.

Open (each sign-off miss is a row of signoff/pending):

- Power grid: each M2-to-M9 via stack under a 1.6 um M9 strap carries
  landing pads as wide as the strap on M3 to M8, which cut about 30% of the
  upright M3 tracks. Global routing does not see them and ends without
  overflow; detailed routing then leaves thousands of M3 shorts against VDD
  and VSS (routing, lvs, drc). The grid needs narrow intermediate straps so
  that the stacks are small, and every stage from the grid on must run
  again.
- Detailed routing: passes 0 to 2 took 72 minutes at 12 threads and left
  97,193, 38,240 and 37,693 markers; the run was capped at three passes
  (`DETAIL_ITERATIONS=2`) to reach a verdict in the session.
- Timing repair at global route cloned a clock gate and left the clone's
  clock pin unconnected, so two coalescer report registers take no clock.
  That fails structure, crossings, equiv, constrained and rtl, and the
  final netlist fails gate simulation, which in turn stops power and IR
  drop. Every setup repair now runs with `-skip_gate_cloning`; no stage has
  run with it yet.
- Setup -58.6 ps at SS and hold -62.9 ps at FF on the routed database. The
  clock tree has 50 ps of register spread on placement estimates but about
  110 ps of skew on routed parasitics on the worst paths; the tree is
  balanced on the wire estimate of M5. The ECO stage exists (`make eco`)
  but was left out of R12 for want of time.
- Clock slew: 132 clock pins over 60 ps at TT; signal slew: 325 to 676 pins
  over their limit, the worst the constant outputs' port buffers fed by one
  tie cell across the pin edge; 15 scan outputs have no port buffer, since
  chains are stitched after the ports are buffered.
- Own checks on the final database (R12): the clock report finds 53
  misses (register spread 163.2 ps at SS against 80, SRAM skews 82 to
  160 ps, insertion up to 422.0 ps at the port registers, and the two
  report registers without a clock), so the tree's balance on placement
  estimates (49.6 ps) does not survive routing; the scan shift simulation
  finds chain 7 of 16 stuck at 1. The four-state reset check, cell mix
  (SLVT 11.5%, hold buffers 8.15%) and outline pass. These misses are rows
  of signoff/pending under keys without a colon.
- The hand-off views have been built on the placed database only.
- Three mutants survive the bench (sign-off mutants, 27 of 30 caught): a
  clock inverted at one CSN clock gate, one FC transmit data bit stuck at
  1 in the port register, and one queue-number bit stuck at 1 in the
  arbiter's wake match. None has a better test yet.
- `make signoff` with its defaults (ECO stage, up to 64 router passes) has
  not been run from a clean checkout; at the router's present convergence
  it would not end in one session.
- Insertion delay on placement parasitics reached 354.3 ps at the latest
  register, 4.3 ps over the limit.

## Tools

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
| `make signoff`                          | the whole chain, a whole sign-off run, the clock report and the own checks on the final database |
| `make views`                            | LEF abstract, Liberty and SPEF at SS and FF, netlist, SDC |
| `make ci-place`                         | lean flow through global placement with its checks       |
| `make signoff-early`                    | early sign-off run on the placed database                |
| `make own-checks`, `make selftests`     | own checks, and their bad cases                          |
| `make clock-report`                     | insertion delay and skew per SRAM and port group         |
| `make image`, `make route-image`        | picture of the placed or the final layout                |

`build/` may be a link to a folder outside the checkout. Every result is
rebuilt from committed files. Run R12 was made with
`make signoff ROUTED_DB=6_route DETAIL_ITERATIONS=2 SIGNOFF_FLAGS=--record`:
fill from the detailed route's database, the router capped at pass 2, and
the figures recorded in runs/signoff.csv, which `signoff run --record`
generates and the sign-off check `record` compares against.

## Test command

    make ci
