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
<img src="runs/pit_top_routed.png" alt="routed pit_top" width="640">

The pictures are the routed lane and the routed top of the clean build
of `make signoff` at commit `d19ed8f`. The lane has its eight macros in
two columns with their pins facing the centre, and the stream logic and
the completion-bus stage in the band along its south edge. The top has
the six lanes in a row over the strip of its own logic, with the
completion-bus buffer columns at the west and east edges.

**The design is not signed off.** The lane (`pit_lane`) gives SIGNOFF
PASS in all three modes from a clean build. The top (`pit_top`) is
routed to GDS, and its whole sign-off passes timing in all three modes,
IR drop, LVS, routing, clocks and the bench. It fails on DRC markers
that the sign-off command sees only because the SRAMs' pins are not
drawn at the top (a `tool:` row, with a project check standing in), and
its hold-buffer area is over its limit (see Status).

## Targets and measured results

Each figure names the commit and the run that produced it. Timing is at
the slow corner (SS, 0.63 V, 100 C) with 5% derates and 28 ps setup
uncertainty, hold also at the fast corner. Figures on paths through the
macros rest on their typical-only view and are estimates. "make signoff"
is the clean build and sign-off of both levels at `d19ed8f`.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| drive sector rate, plain | at most 260 cycles | 260 | `d19ed8f`, make signoff, `bench_sector_cycles` | met |
| drive sector rate, merged | at most 260 cycles | 260 | `d19ed8f`, same run | met |
| testbench | 11 runs pass | 11 pass (17 items) | `d19ed8f`, make signoff, bench | met |
| coverage | 90% lines and branches | 99.0% lines, 95.6% branches (top); 99.2%, 98.6% (lane) | `d19ed8f`, make signoff, coverage (also in CI) | met |
| mutants | 85% of 30, 70% of 20 control | 90.0%, 100% (top); 90.0%, 95.0% (lane) | `d19ed8f`, make signoff, mutants | met |
| lane sign-off, three modes | SIGNOFF PASS | SIGNOFF PASS, 28 checks | `d19ed8f`, make signoff | met |
| lane setup and hold | not negative | +24.2 ps, +7.4 ps | `d19ed8f`, same run (layout byte-identical to `31cc797`) | met |
| lane static IR drop | 0.4% | 0.33% VDD, 0.35% VSS | `d19ed8f`, same run | met |
| top sign-off, three modes | SIGNOFF PASS | SIGNOFF FAIL: 26 passed; drc (`tool:`), and equiv and rtl, which stopped on a configuration key and pass in a rerun of the two (see Status) | `d19ed8f`, make signoff | open |
| top setup and hold | not negative | +16.6 ps setup (func, SS), +7.6 ps hold (FF) | `d19ed8f`, make signoff, slack (66 of 66) | met |
| top static IR drop, bumps to lane pins | 2.0% | 1.49% VDD, 1.60% VSS | `d19ed8f`, make signoff, ir, lanes at 68.8 mW each | met |
| block power at SS | estimate 300 mW | 435 mW, 413 mW of it in the six lanes | `d19ed8f`, make signoff, power | estimate |
| top DRC | no marker | 2,848 M4.W.3 markers in 324 of 1,620 windows, all on SRAM supply pins | `d19ed8f`, make signoff, drc; `make checks-sram-pins` | open, `tool:` |
| top's own cells | plan ceiling 32,000 (sign-off size bar 48,000) | 40,715 synthesized | `d19ed8f`, make signoff, size | open against the plan |
| flat timing, both levels, every mode, SS and FF | not negative | setup +23.2 ps, hold +7.6 ps (worst of 6 runs) | `d19ed8f`, `make checks-flat-timing` | met |
| scan shift through every chain, final netlists | every chain intact | lane 8 chains of 600 and 601, top 6 chains of 6,946 and 6,947, all intact | `d19ed8f`, `make checks-scan-shift` | met |
| March C- BIST over the TAP, both final netlists | passes, 48 macros | all 48 macros pass, 2,562 core cycles | `d19ed8f`, `make checks-bist-netlists` | met |
| X after reset, final netlists | no control output unknown | 13 outputs known in 2,000 samples | `d19ed8f`, `make checks-xprop-netlists` | met |
| lane starting utilisation | 50% | 50.0% | `fccfcce`, `make lane-layout-check` | met |
| channels between partitions | at most 12 um | 10.8 um | `d19ed8f`, `make checks-channels` | met |
| SLVT share | at most 25% | lane 0.73%, top 5.66% | `d19ed8f`, `make checks-slvt` | met |
| hold buffers | under 8% of cell area | lane 4.30%, top 8.52% | `d19ed8f`, `make checks-hold` | open at the top |
| scan chains | 8 per lane, 6 at top, within 3% | lane 600 to 601, top 2,142 to 2,143 own flops | `d19ed8f`, `make checks-scan` | met |

## Status

Closed: specification, reference model, RTL of both levels, the
self-checking testbench (eleven runs, both throughput figures at 260),
coverage and mutants (coverage runs in CI), constraints for the three
modes, the lane, which signs off from a clean build, and at the top the
completion-bus port buffers, the unread APB inputs, the clock and reset
crossings, timing in every mode and IR drop.

**RTL freeze.** The RTL is frozen at commit `92f6bb0`. From there on an
RTL change needs a reason from a report, a review or a failing test,
written in its commit message.

Open, each in `signoff/pending` with its figure:

- The top's DRC (`tool:`). The SRAMs inside each lane have an empty
  layout. The lane's own sign-off draws their LEF pins, but the top's
  does not, so the M4 enclosures of the lane's via stacks on the SRAMs'
  supply pins stand alone and are marked under M4.W.3.
  `scripts/check_sram_pins.py` (`make checks-sram-pins`) stands in and
  finds every marker on an SRAM supply pin.
- The top's hold buffers. The routed ECO's 8 ps hold margin, taken for
  the 5.3 ps by which sign-off read hold worse than the flow, padded
  about 3,400 scan-input paths. The lane is at 4.3%.
- The top's equivalence and RTL comparison stopped in the clean run on
  an `[[inserted]]` pattern that named the lanes' pins. With the lanes'
  scan inputs held at 0 instead, both pass in a rerun of the two checks
  on the same layout (`runs/pit_top_signoff.txt`); the whole top
  sign-off has not run again since.
- The top's own cells against the plan's ceiling of 32,000 (the
  sign-off's size bar of 1.5 times the plan passes), the margin of the
  merged rate against a slow DMA, and a BIST start during a core
  reset, which the specification leaves undefined.

The flow's constraints carry a setup multicycle of 10 on `scan_en` into
core-clock and APB registers, because `scan_en` changes only at the
shift clock's pace; the sign-off modes do not have it. The scan shift
and BIST checks are zero-delay simulations, so shift hold across the
partitions rests on the sign-off's timing.

## Building

| Command | What it does |
|---|---|
| `make lane-place` | synthesis, floorplan, grid, scan swap and placement of `pit_lane` |
| `make lane-route` | the lane's clock tree, routing, ECO, fill, GDS and views |
| `make top-place` | synthesis to placement of `pit_top`, on the lane's views |
| `make top-gds` | the top's clock tree, routing, ECO, fill and merged GDS |
| `make signoff` | every level from a clean build, then the sign-off (recorded in `runs/signoff.csv`) and the project's checks |
| `make bumps` | the top's IR feed points, written from its routed grid into `signoff/pit_top.bumps.toml` |
| `make pictures` | the layout pictures in `runs/` |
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
