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

The pictures are the routed lane and top of release 1.0. The lane has
its eight macros in two columns with their pins facing the centre, and
the stream logic and the completion-bus stage in the band along its
south edge. The top has the six lanes in a row over the strip of its own
logic, with the completion-bus buffer columns at the west and east
edges.

## Release 1.0

Release 1.0 is commit `4751adc` (tag `v1.0`). One `make signoff` from a clean clone
of it, with an empty build folder, built both levels and ran both
sign-offs and the project's checks (`runs/release_1.0.rst`; "release
run" below).

- `pit_lane` is signed off: SIGNOFF PASS in all three modes.
- `pit_top` is not signed off: SIGNOFF OPEN, 27 checks passed. Its one
  open check is `drc`, whose 2,902 markers all lie on the SRAMs' supply
  pins inside the lanes (a `tool:` row).
- Open items, each in `signoff/pending`: the top's DRC markers on the
  SRAMs' supply pins (a `tool:` row), the drive DMA latency bound of the
  merged rate, and the clock arrival at two of the lane's SRAMs.

The clone has no locked limits beside it, so its runs report `lock` as
not applicable; `signoff lock` in the working repository passes.

## Targets and measured results

Each figure names the commit and the run that produced it. Timing is at
the slow corner (SS, 0.63 V, 100 C) with 5% derates and 28 ps setup
uncertainty, hold also at the fast corner. Figures on paths through the
macros rest on their typical-only view and are estimates. "Release run"
is the clean-clone `make signoff` of `4751adc` (`runs/release_1.0.rst`,
with excerpts in `runs/pit_lane_signoff.txt` and
`runs/pit_top_signoff.txt`).

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| drive sector rate, plain | at most 260 cycles | 260, also for commands of one run | `4751adc`, release run, `bench_sector_cycles` | met |
| drive sector rate, merged | at most 260 cycles | 260 (258.0 for commands of one run merging one sector) | same run, `bench_merged_sector_cycles` | met at the stated DMA latency |
| merged rate at the stated DMA latency | 260 cycles at read + acknowledgement of 110 cycles | 258 | same run, `bench_merged_sector_cycles_slow_dma` | met; the bound itself is open (see Status) |
| testbench | 11 runs pass | 11 pass | `4751adc`, release run, bench | met |
| coverage | 90% lines and branches | passes (3 of 3) | `4751adc`, release run | met |
| mutants | 85% of 30, 70% of 20 control | passes (2 of 2) | `4751adc`, release run | met |
| lane sign-off, three modes | SIGNOFF PASS | SIGNOFF PASS, 27 checks | `4751adc`, release run | met |
| lane setup and hold | not negative | +24.2 ps, +7.4 ps | `4751adc`, release run | met |
| lane static IR drop, merged power | 0.4% | 0.35% at 70.0 mW | `4751adc`, release run | met |
| top sign-off, three modes | SIGNOFF PASS | SIGNOFF OPEN: 27 passed, `drc` open (`tool:`) | `4751adc`, release run | open, `tool:` |
| top setup and hold | not negative | +5.4 ps setup (SS), +10.3 ps hold (FF) | `4751adc`, release run, slack (66 of 66) | met |
| top static IR drop, bumps to lane pins | 2.0% | 1.52% VDD, 1.63% VSS | `4751adc`, release run, ir, lanes at 70.0 mW | met |
| block power at SS, merged phase | estimate 300 mW | 447.3 mW, 420 mW of it in the six lanes | `4751adc`, release run, power | estimate |
| top DRC | no marker | 2,902 M4.W.3 markers, all on SRAM supply pins | `4751adc`, release run; `make checks-sram-pins` | open, `tool:` |
| top's own cells | plan: 43,000 | 42,139 synthesized | `4751adc`, release run, size | met |
| flat timing, every mode, SS and FF | not negative | setup +10.8 ps, hold +10.3 ps | `4751adc`, release run, `make checks-flat-timing` | met |
| scan shift with capture, final netlists | every chain intact, scan_en rule held | lane 8 chains of 600 and 601, top 6 of 6,974 and 6,975 | `4751adc`, release run, `make checks-scan-shift` | met |
| March C- BIST over the TAP, both final netlists | passes, 48 macros | all 48 pass, 2,562 core cycles | `4751adc`, release run, `make checks-bist-netlists` | met |
| X after reset, final netlists | no control output unknown | 13 outputs known in 2,000 samples | `4751adc`, release run, `make checks-xprop-netlists` | met |
| channels between partitions | at most 12 um | 10.8 um | `4751adc`, release run, `make checks-channels` | met |
| SLVT share | at most 25% | lane 0.73%, top 6.48% | `4751adc`, release run, `make checks-slvt` | met |
| hold buffers | under 8% of cell area | lane 4.30%, top 5.99% | `4751adc`, release run, `make checks-hold` | met |
| scan chains | 8 per lane, 6 at top, within 3% | lane 600 to 601, top 2,170 to 2,171 own flops | `4751adc`, release run, `make checks-scan` | met |
| SRAM clock arrival in the lane | about 40 ps ahead of the registers | 9.1 to 57.6 ps ahead, upper SRAMs 9.1 and 11.9 ps (routed, SS, sign-off parasitics) | lane layout of `31cc797`, released unchanged; `runs/lane_macro_clock.rst` | open, three attempts |
| lane starting utilisation | 50% within 5 points | 48.02% | `4751adc`, release run, `make checks-utilisation` | met |
| hand-off views read back | pins agree, slacks follow | pins agree (1,686 and 4,166), slacks within 13.9 ps at one port | `4751adc`, `make handoff-readback` (`runs/handoff_readback.txt`) | met |

## Status

Closed: specification, reference model, RTL of both levels, the
self-checking testbench with coverage and mutants, constraints for the
three modes, the lane's sign-off, the top's timing in every mode, its
IR drop at the merged phase's power, its hold-buffer area
(`runs/top_hold_area.rst`), equivalence and the RTL comparison, the
hand-off views (`make handoff`, read back by `make handoff-readback`,
doc/integration.rst section 1) and the integration notes.

**RTL changes after the freeze at `92f6bb0`.** The command table holds
16 open commands (`3e9aebf`), because design review R1's own case,
commands of one run each, reached only 463.8 (plain) and 551.3 (merged)
cycles per drive sector with eight (`runs/command_depth.rst`).

Open, each in `signoff/pending` with its figure:

- The top's DRC (`tool:`). The SRAM's cell is empty in both levels' GDS,
  pins included. The lane's own sign-off takes it as its LEF pins, but
  the top's does not, so the M4 enclosures of the lane's via stacks on
  the SRAMs' supply pins stand alone under M4.W.3. Naming the SRAM's LEF
  and Liberty under the top's `[[macro]]` left every marker in place
  (`runs/top_drc_probe.rst`). `scripts/check_sram_pins.py`
  (`make checks-sram-pins`) stands in and places all 2,902 markers of
  the release run on SRAM supply pins.
- The drive DMA latency bound. The rate of 260 cycles holds, for
  commands of one run and of several, only while the DMA's read plus
  acknowledgement latency is at most 110 core cycles (104 ns), because
  the 16 run slots of the 4-bit `cmd_run_id` bind. That is shorter than
  a DMA that reaches buffer memory can be expected to meet. 32 slots
  (`bc3fc56`) held the rate to 700 cycles but took the top to 51,061
  synthesized cells against the sign-off ceiling of 48,000, so they were
  not kept (`runs/command_depth.rst`).
- Two of the lane's upper SRAMs are clocked 9.1 and 11.9 ps before the
  registers instead of about 40 ps before them. Three layouts that moved
  them early were not kept (`runs/lane_macro_clock.rst`). Their inputs
  meet hold with buffers within the 8% budget.

The scan shift and BIST checks are zero-delay simulations, so shift hold
across the partitions rests on the sign-off's timing.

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
| `python3 scripts/count_top_units.py build/pit_top/synth.v` | the top's cells and flops by unit (doc/plan.rst section 2.4) |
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
