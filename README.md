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

<img src="runs/pit_lane_placed.png" alt="placed pit_lane" width="160">

The picture is one placed lane (commit `fccfcce`, `make lane-place`):
the eight macros in two columns with their pins facing the centre, the
stream logic and the completion-bus stage in the band along the south
edge.

**The design is not signed off.** Both levels are placed; clock trees,
routing, GDS and whole sign-off runs are the next work (see Status).

## Targets and measured results

Each figure names the commit and the run that produced it. Timing is at
the slow corner (SS, 0.63 V, 100 C) with 5% derates and 28 ps setup
uncertainty, with ideal clocks before the clock tree.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| drive sector rate, plain | at most 260 cycles | 260 | `1a39caf`, `signoff run --only bench` (`bench_sector_cycles`) | met |
| drive sector rate, merged | at most 260 cycles | 260 | `1a39caf`, same run (`bench_merged_sector_cycles`) | met |
| testbench runs | 11 pass | 11 pass, both simulators | `1a39caf`, `signoff run --only lock,design,bench` | met |
| lane cells, first synthesis | plan 26,000, ceiling 52,000 | 18,183 | `fccfcce`, `make lane-synth` | met |
| top's own cells, first synthesis | plan 16,000, ceiling 32,000 | 35,726 | `fccfcce`, `make top-synth` | open |
| placed cells, whole block | about 172,000 | 177,371 (6 x 21,560 + 48,011) | `fccfcce`, `make lane-place top-place` | estimate |
| lane starting utilisation | 50% | 50.0% | `fccfcce`, `make lane-layout-check` | met |
| channels between partitions | at most 12 um | 10.8 um | `fccfcce`, `scripts/check_channels.py` | met |
| lane placed setup slack | no worse than -47 ps | +48.5 ps (hold +29.1 ps) | `fccfcce`, `make lane-place` | met |
| top placed setup slack | no worse than -47 ps | -1,167 ps (TNS -5,674 ps, hold -462 ps) | `fccfcce`, `make top-place` | open |
| SLVT share | at most 25% | lane 3.2%, top 6.6% | `fccfcce`, `scripts/check_slvt.py` | met |
| scan chains | 8 per lane, 6 at top, within 3% | lane 600 to 601, top 1,735 own flops each | `fccfcce`, `scripts/check_scan_chains.py` | met (chain stitching still adds lockup latches at clock gates) |
| X after reset | no control output unknown | 13 outputs known | `d4c258c`, `scripts/check_xprop.sh` (RTL) | met |
| equivalence, placed lane | proved | equivalent | `fccfcce`, `make lane-equivalence` | met |
| early sign-off | SIGNOFF PARTIAL at both levels | PARTIAL, both | `fccfcce`, `make ci` | met |
| static IR drop | top 2.0%, lane 0.4% | not run | | open |
| hold buffers | under 8% of cell area | not run (no hold repair yet) | | open |
| memory BIST on final netlist | passes | RTL only (testbench `bist` run) | `1a39caf` | open |
| whole sign-off, three modes | SIGNOFF PASS at both levels | not run | | open |

## Status

Closed: specification, reference model, RTL of both levels, the
self-checking testbench (all eleven runs pass with both throughput
figures at 260), constraints for the three modes, and the flow through
detailed placement at both levels on the designed floorplan.

Open: the top's placed timing (the hazard search of the dispatcher is a
58-level path), the top's cell count, the clock trees, routing, GDS,
shift-mode hold repair, and every check of a whole sign-off run. Each
miss stands in `signoff/pending`.

## Building

| Command | What it does |
|---|---|
| `make lane-place` | synthesis, floorplan, grid, scan swap and placement of `pit_lane` |
| `make top-place` | the same for `pit_top`, on the lane's views |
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
