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

**The design is not signed off.** The lane (`pit_lane`) gives SIGNOFF
PASS in all three modes. The top (`pit_top`) is routed to GDS, but a
partial sign-off still fails on the completion-bus port buffers, 25
unread inputs and two small timing misses, and no whole top sign-off has
run (see Status).

## Targets and measured results

Each figure names the commit and the run that produced it. Timing is at
the slow corner (SS, 0.63 V, 100 C) with 5% derates and 28 ps setup
uncertainty, hold also at the fast corner. Figures on paths through the
macros rest on their typical-only view and are estimates.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| drive sector rate, plain | at most 260 cycles | 260 | `31cc797`, lane sign-off `bench_sector_cycles` | met |
| drive sector rate, merged | at most 260 cycles | 260 | `31cc797`, same run | met |
| testbench | 11 runs pass | 11 pass, both simulators | `b40274a`, `signoff run --only lock,design,bench` and the project's simulator | met |
| coverage | 90% lines and branches | 99.0%, 95.6% | `1a39caf`, `signoff run --only mutants,coverage` | met |
| mutants | 85% of 30, 70% of 20 control | 86.7%, 95.0% | `e62f2e4`, `signoff run --only mutants` | met, 5 survivors reasoned in runs/bench_mutants.rst |
| lane sign-off, three modes | SIGNOFF PASS | SIGNOFF PASS, 28 checks | `31cc797`, `signoff run signoff/pit_lane.toml --record` | met |
| lane setup and hold | not negative | +24.2 ps, +7.4 ps | `31cc797`, same run | met |
| lane static IR drop | 0.4% | 0.33% VDD, 0.35% VSS | `31cc797`, same run | met |
| lane cells | ceiling 52,000 | 18,656 synthesized, 23,702 placed | `31cc797`, same run | met |
| top's own cells | ceiling 32,000 | 40,664 synthesized | `d35856a`, `make top-synth` | open |
| lane starting utilisation | 50% | 50.0% | `fccfcce`, `make lane-layout-check` | met |
| channels between partitions | at most 12 um | 10.8 um | `372fab5`, `scripts/check_channels.py` | met |
| top placed setup | no worse than -47 ps | +18.2 ps (ideal clocks) | `977d2fd`, `make top-place` | met |
| top routed setup and hold | not negative | -11.8 ps, -14.0 ps | `977d2fd`, `signoff run --only slack,...` | open |
| top sign-off | SIGNOFF PASS | partial run fails electrical, structure, slack | `977d2fd` | open |
| SLVT share | at most 25% | lane 0.8%, top 1.9% | `372fab5`, flow reports | met |
| hold buffers | under 8% of cell area | lane 4.3%, top 5.97% | `372fab5` and `977d2fd`, `scripts/check_hold_area.py` | met |
| scan chains | 8 per lane, 6 at top, within 3% | lane 600 to 601, top 1,735 each | `fccfcce`, `scripts/check_scan_chains.py` | met |
| X after reset | no control output unknown | 13 outputs known, RTL and netlists | `bcc49cd`, `make checks-xprop` | met |
| top static IR drop | 2.0% | not measured | | open |
| memory BIST on final netlist | passes | passes on the final lane netlist inside the top RTL (lane sign-off gatesim, `bist` run); top netlist not run | `31cc797` | open at the top |

The whole-block flat timing, the scan shift simulation through every
chain and the BIST run on both final netlists together have not run.

## Status

Closed: specification, reference model, RTL of both levels, the
self-checking testbench (eleven runs, both throughput figures at 260),
coverage and mutants, constraints for the three modes, and the lane,
which signs off.

Open, each in `signoff/pending`: the top's sign-off (port buffers on the
completion bus, unread inputs, setup -11.8 ps on a host slice, hold
-14.0 ps into the first lane's completion-bus pins, its IR drop), the
top's cell count over its ceiling, the margin of the merged rate against
a slow DMA, and a BIST start during a core reset, which the
specification leaves undefined. The flow's constraints carry a setup
multicycle of 10 on `scan_en` into core-clock and APB registers, because
`scan_en` changes only at the shift clock's pace; the sign-off modes do
not have it. RTL is not frozen yet.

## Building

| Command | What it does |
|---|---|
| `make lane-place` | synthesis, floorplan, grid, scan swap and placement of `pit_lane` |
| `make lane-route` | the lane's clock tree, routing, ECO, fill, GDS and views |
| `make top-place` | synthesis to placement of `pit_top`, on the lane's views |
| `make top-gds` | the top's clock tree, routing, ECO, fill and merged GDS |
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
