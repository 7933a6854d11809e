<!-- =====================================================================
     README.md
     Horehound-PIT implementation repository
     ===================================================================== -->

# Horehound-PIT

Horehound-PIT is the write path of a RAID-on-chip controller for drives
with T10 Type 1 protection information. It checks host writes in 520-byte
sectors, gathers them into 4104-byte drive sectors with a new guard, and
writes them across a striped set of up to six drives, merging old data
where a write starts or ends inside a drive sector. It is built in ASAP7
at 1.06 GHz as six hardened lanes (`pit_lane`, eight 256 x 64 SRAM
macros each) under a top level (`pit_top`).

<img src="runs/pit_lane_routed.png" alt="routed pit_lane" width="160">

The picture is one routed lane (commit `372fab5`, `make lane-route`):
the eight macros in two columns with their pins facing the centre, the
stream logic and the completion-bus stage in the band along the south
edge.

**The design is not signed off.** The lane is routed to GDS and passes
every check of a whole sign-off but its IR drop share; the top is placed
and its clock tree, routing and GDS are the next work (see Status).

## Targets and measured results

Each figure names the commit and the run that produced it. Timing is at
the slow corner (SS, 0.63 V, 100 C) with 5% derates and 28 ps setup
uncertainty, hold also at the fast corner. Figures on paths through the
macros rest on their typical-only view and are estimates.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| drive sector rate, plain | at most 260 cycles | 260 | `372fab5`, lane sign-off `bench_sector_cycles` | met |
| drive sector rate, merged | at most 260 cycles | 260 | `372fab5`, same run | met |
| testbench | 11 runs pass | 11 pass, both simulators | `b40274a`, `signoff run --only lock,design,bench` and the project's simulator | met |
| coverage | 90% lines and branches | 99.0%, 95.6% | `1a39caf`, `signoff run --only mutants,coverage` | met |
| mutants | 85% of 30, 70% of 20 control | 86.7%, 95.0% | `e62f2e4`, `signoff run --only mutants` | met, 5 survivors reasoned in runs/bench_mutants.rst |
| lane cells | ceiling 52,000 | 18,656 synthesized, 23,730 routed | `372fab5`, lane sign-off | met |
| top's own cells | ceiling 32,000 | 40,664 synthesized | `d35856a`, `make top-synth` | open |
| lane starting utilisation | 50% | 50.0% | `fccfcce`, `make lane-layout-check` | met |
| channels between partitions | at most 12 um | 10.8 um | `372fab5`, `scripts/check_channels.py` | met |
| lane setup and hold, three modes | not negative | +32.9 ps, +7.5 ps | `372fab5`, whole lane sign-off | met |
| top placed setup | no worse than -47 ps | +24.7 ps (hold +20.2 ps, ideal clocks) | `372fab5`, `make top-place` | met |
| SLVT share | at most 25% | lane 0.8%, top 1.9% | `372fab5`, flow reports | met |
| hold buffers | under 8% of cell area | lane 4.3% | `372fab5`, `make lane-route` | met at the lane, top open |
| scan chains | 8 per lane, 6 at top, within 3% | lane 600 to 601, top 1,735 each | `fccfcce`, `scripts/check_scan_chains.py` | met |
| X after reset | no control output unknown | 13 outputs known, RTL and netlists | `bcc49cd`, `make checks-xprop` | met |
| lane DRC and LVS | clean | clean (macro as black box) | `372fab5`, whole lane sign-off | met |
| static IR drop | lane 0.4%, top 2.0% | lane 0.50% | `372fab5`, whole lane sign-off | open |
| memory BIST on final netlist | passes | RTL and lane netlist gate simulation (testbench `bist` run) | `372fab5`, lane sign-off gatesim | open at the top |
| whole sign-off, three modes | SIGNOFF PASS at both levels | lane FAIL (ir, record), top not run | `372fab5` | open |

## Status

Closed: specification, reference model, RTL of both levels, the
self-checking testbench (eleven runs, both throughput figures at 260),
coverage and mutants, constraints for the three modes, the lane from
synthesis to GDS, and the top through placement.

Open, each in `signoff/pending`: the lane's IR drop, the sign-off record
file, the top's clock tree, routing, GDS and sign-off, the top's cell
count over its ceiling, and the margin of the merged rate against a slow
DMA. The flow's constraints carry a setup multicycle of 10 on
`scan_en` into core-clock registers, because `scan_en` changes only at
the shift clock's pace; the sign-off modes do not have it.

## Building

| Command | What it does |
|---|---|
| `make lane-place` | synthesis, floorplan, grid, scan swap and placement of `pit_lane` |
| `make lane-route` | the lane's clock tree, routing, ECO, fill, GDS and views |
| `make top-place` | synthesis to placement of `pit_top`, on the lane's views |
| `make signoff` | every level from a clean build, then the sign-off and the project's checks |
| `make checks` | the project's own checks |
| `make ci` | the test command of CI, run by `.ci/run` |

The build folder is `build/`. Stages are redone when the content of
their inputs changes.

## Tools

The flow needs the tools named in `tools/README.rst` (synthesis, layout,
simulation and equivalence, with their versions), OpenROAD for pictures,
and the `signoff` command, which is the project's sign-off and is
configured in `signoff/`. The ASAP7 platform is read from the installed
flow scripts (`$FLOW_HOME/platforms/asap7`).

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | specification: structure, sizes and margins, clocking, floorplan, power |
| `doc/interface.rst` | ports, formats, registers, TAP, checks, ordering rules and resets |
| `doc/integration.rst` | notes for chip integration |
| `doc/design_review.rst` | findings of the plan review and the test or run of each |
| `tb/README.rst` | testbench runs |
| `tests/checks.rst` | the project's own checks and their failing cases |
| `runs/` | run table and records |
