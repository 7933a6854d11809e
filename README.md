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

The pictures are the routed lane (layout of `31cc797`, rebuilt
byte-identical since) and the routed top of `91a2030`. The lane has its
eight macros in two columns with their pins facing the centre, and the
stream logic and the completion-bus stage in the band along its south
edge. The top has the six lanes in a row over the strip of its own
logic, with the completion-bus buffer columns at the west and east
edges.

**The design is not signed off.** The lane (`pit_lane`) gives SIGNOFF
PASS in all three modes (28 checks). The top (`pit_top`) passes 27 checks of its
whole sign-off, timing in all three modes, equivalence, the RTL
comparison, IR drop, LVS and routing among them. Its DRC markers all lie
on the SRAMs' supply pins, which the sign-off command draws at the lane
but not at the top (a `tool:` row, with a project check standing in).
That run also failed `levels`, because the lane's GDS had been written
again before the lane's own run judged it; after the lane's run,
`levels` passes on its own (see Status). No clean-clone
`make signoff` has run since these changes.

## Targets and measured results

Each figure names the commit and the run that produced it. Timing is at
the slow corner (SS, 0.63 V, 100 C) with 5% derates and 28 ps setup
uncertainty, hold also at the fast corner. Figures on paths through the
macros rest on their typical-only view and are estimates. "top run" is
`signoff run signoff/pit_top.toml --record` on the top of `91a2030`
with the configuration of `4fc2650` (`runs/pit_top_signoff.txt`);
"lane run" is the lane's own whole run after it; "make signoff" is the
clean build and sign-off of both levels at `d19ed8f`.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| drive sector rate, plain | at most 260 cycles | 260 | `91a2030`, top run, `bench_sector_cycles` | met |
| drive sector rate, merged | at most 260 cycles | 260 (258.9 one-sector merged) | same run | met for the bench's DMA latencies |
| merged rate, slow drive DMA | 260 cycles at the stated latency | 259.8 at 102 + 8 cycles; above 110 cycles it fails | `04359d9`, bench, `merged_sector_cycles_slow_dma` | open: the bound is short (see Status) |
| testbench | 11 runs pass | 11 pass (17 items) | `91a2030`, top run, bench | met |
| coverage | 90% lines and branches | passes (3 of 3) | `91a2030`, top run | met |
| mutants | 85% of 30, 70% of 20 control | passes (2 of 2); the TAP survivor is now caught | `91a2030`, top run | met |
| lane sign-off, three modes | SIGNOFF PASS | SIGNOFF PASS, 28 checks | `4fc2650`, lane run (`runs/pit_lane_signoff.txt`) | met |
| lane setup and hold | not negative | +24.2 ps, +7.4 ps | `4fc2650`, lane run | met |
| lane static IR drop, merged power | 0.4% | 0.33% VDD, 0.35% VSS at 70.0 mW | `4fc2650`, lane run | met |
| top sign-off, three modes | SIGNOFF PASS | SIGNOFF FAIL: 27 passed; `levels` failed, `drc` open (`tool:`); `levels` passes in a rerun after the lane run | `91a2030`, top run | open |
| top setup and hold | not negative | +4.8 ps setup (func, SS), +6.8 ps hold (FF) | `91a2030`, top run, slack (66 of 66) | met |
| top static IR drop, bumps to lane pins | 2.0% | 1.52% VDD, 1.63% VSS | `91a2030`, top run, ir, lanes at 70.0 mW | met |
| block power at SS, merged phase | estimate 300 mW | 447 mW, 420 mW of it in the six lanes | `91a2030`, top run, power | estimate |
| top DRC | no marker | 3,058 M4.W.3 markers, all on SRAM supply pins | `91a2030`, top run; `make checks-sram-pins` | open, `tool:` |
| top's own cells | plan: 41,000 | 40,715 synthesized | `91a2030`, top run, size | met |
| flat timing, every mode, SS and FF | not negative | setup +17.2 ps, hold +6.8 ps | `91a2030`, `make checks-flat-timing` | met |
| scan shift with capture, final netlists | every chain intact, scan_en rule held | lane 8 chains of 600 and 601, top 6 of 6,946 and 6,947 | `91a2030`, `make checks-scan-shift` | met |
| March C- BIST over the TAP, both final netlists | passes, 48 macros | all 48 pass, 2,562 core cycles | `91a2030`, `make checks-bist-netlists` | met |
| X after reset, final netlists | no control output unknown | 13 outputs known in 2,000 samples | `91a2030`, `make checks-xprop-netlists` | met |
| lane starting utilisation | 50% | 50.0% | `fccfcce`, `make lane-layout-check` | met |
| channels between partitions | at most 12 um | 10.8 um | `91a2030`, `make checks-channels` | met |
| SLVT share | at most 25% | lane 0.73%, top 6.62% | `91a2030`, `make checks-slvt` | met |
| hold buffers | under 8% of cell area | lane 4.30%, top 5.29% | `91a2030`, `make checks-hold` | met |
| scan chains | 8 per lane, 6 at top, within 3% | lane 600 to 601, top 2,142 to 2,143 own flops | `91a2030`, `make checks-scan` | met |
| hand-off views read back | pins agree, slacks follow | pins agree (1,686 and 4,166), slacks within 13.7 ps | `91a2030`, `make handoff-readback` | met |

## Status

Closed: specification, reference model, RTL of both levels, the
self-checking testbench, coverage and mutants, constraints for the three
modes, the lane, the top's timing in every mode, its IR drop at the
merged phase's power, its hold-buffer area (`runs/top_hold_area.rst`),
equivalence and the RTL comparison, and the hand-off views
(`make handoff`, `doc/integration.rst` section 1).

**RTL freeze.** The RTL is frozen at commit `92f6bb0`. From there on an
RTL change needs a reason from a report, a review or a failing test,
written in its commit message.

Open, each in `signoff/pending` with its figure:

- The top's DRC (`tool:`). The SRAM's cell is empty in both levels' GDS,
  pins included. The lane's own sign-off takes it as its LEF pins, but
  the top's does not, so the M4 enclosures of the lane's via stacks on
  the SRAMs' supply pins stand alone under M4.W.3. Naming the SRAM's LEF
  and Liberty under the top's `[[macro]]` left every marker in place
  (`runs/top_drc_probe.rst`). `scripts/check_sram_pins.py`
  (`make checks-sram-pins`) stands in and finds every marker on an SRAM
  supply pin.
- The merged rate against a slower drive DMA. The rate holds only while
  the DMA's read plus acknowledgement latency is at most 110 core
  cycles, because the eight open commands bind, and commands of a
  single run never reach 260 cycles. A deeper command table is an RTL
  change that has not been made.
- The lane's upper SRAMs are clocked up to 48 ps after the registers
  instead of about 40 ps before them. Two layouts that moved them early
  were not kept (`runs/lane_macro_clock.rst`).

The top's `levels` item failed in its run because the lane's GDS had
been written again; the lane's own run, listed above, judges that file.
The whole top sign-off has not run again after it, and no clean-clone
`make signoff` has run with these changes. The scan shift and BIST
checks are zero-delay simulations, so shift hold across the partitions
rests on the sign-off's timing.

## Building

| Command | What it does |
|---|---|
| `make lane-place` | synthesis, floorplan, grid, scan swap and placement of `pit_lane` |
| `make lane-route` | the lane's clock tree, routing, ECO, fill, GDS and views |
| `make top-place` | synthesis to placement of `pit_top`, on the lane's views |
| `make top-gds` | the top's clock tree, routing, ECO, fill and merged GDS |
| `make signoff` | every level from a clean build, then the sign-off (recorded in `runs/signoff.csv`) and the project's checks |
| `make bumps` | the top's IR feed points, written from its routed grid into `signoff/pit_top.bumps.toml` |
| `make lane-power` | the lanes' power at the top, written from the lane's sign-off into `signoff/pit_top.lane_power.toml` |
| `make handoff` | the hand-off views of both levels in `build/handoff`, with a manifest |
| `make handoff-readback` | each level's LEF and Liberty timed against its netlist |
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
