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
macros each) under a top level (`pit_top`). The same block also comes
as a faster grade at 1.15 GHz, laid out again from the same sources
(below, "The 1.15 GHz grade").

<img src="runs/pit_lane_routed.png" alt="routed pit_lane" width="160">
<img src="runs/pit_top_routed.png" alt="routed pit_top" width="640">

The pictures are the routed lane and top of release 1.1, whose layouts
release 1.2 keeps. The lane has its eight macros in two columns with
their pins facing the centre, and the stream logic and the
completion-bus stage in the band along its south edge. The top has the
six lanes in a row over the strip of its own logic, with the
completion-bus buffer columns at the west and east edges.

## Release 1.3

Release 1.3 is commit `c613f3a`. It is release 1.2 with the 1.15 GHz
grade beside it (below): the 1.06 GHz RTL, testbench, constraints,
scripts and configurations build release 1.2's layouts byte for byte,
its ECO top included.

One uninterrupted `make signoff` in a clean clone, with the locked limits
beside it and an empty build folder linked as `build` (nothing else set
up by hand, no swap), built and signed off all five configurations
(lane, base top and ECO top at 1.06 GHz; lane and top at 1.15 GHz), ran
the project's checks on each top, and built and read back the hand-off
of both grades (`runs/release_1.3.rst`, "release 1.3 run" below). It ran
from 00:57 to 05:51 UTC on 2026-12-26 (4 h 54 min) and ended with 0
parts failed, with `lock` and `record` judged and passing in each
configuration; memory in use peaked at 42.2 GB of 47 GB.

- `pit_lane` and `pit_lane_1150` are signed off: SIGNOFF PASS, 29 checks.
- `pit_top`, `pit_top_eco` and `pit_top_1150` are not signed off:
  SIGNOFF OPEN, with `drc` open on its `tool:` row alone (2,796, 2,796
  and 2,716 M4.W.3 markers, all on the SRAMs' supply pins inside the
  lanes, tried again in this run).
- Open items, each in `signoff/pending`: those `tool:` rows and the
  clock arrival at two of the 1.06 GHz lane's SRAMs (a target missed
  three times).

## Release 1.2

Release 1.2 is commit `164ad2c`. It reports IDCODE 0x200A7001 (version
2) in place of 0x100A7001, and nothing else of the function changes.
The change is an ECO on the routed top of release 1.1: the RTL,
testbench, constraints and flow scripts stay as released, make rebuilds
the base layouts byte for byte, and `flow/eco_idcode_top.tcl` edits the
routed base top by one OR gate, one rewired gate input and four nets
(`runs/eco_idcode.rst`, doc/integration.rst section 1.1). The ECO top
is the hand-off's top.

One uninterrupted `make signoff` in a clean clone, with the locked limits
beside it and an empty build folder, built and signed off the lane, the
base top and the ECO top, ran the project's checks on both tops and
built and read back the hand-off (`runs/release_1.2.rst`, "release run"
below). It ran from 10:15 to 13:16 UTC on 2026-12-25 and ended with 0
parts failed, with `lock` and `record` judged and passing in each
configuration.

- `pit_lane` is signed off: SIGNOFF PASS in all three modes.
- `pit_top` and `pit_top_eco` are not signed off: SIGNOFF OPEN, with
  `drc` open on its `tool:` row alone, whose 2,796 markers all lie on the
  SRAMs' supply pins inside the lanes.
- Open items, each in `signoff/pending`: the tops' DRC markers on the
  SRAMs' supply pins (`tool:` rows) and the clock arrival at two of the
  lane's SRAMs (a target missed three times).

Release 1.1 is commit `79966f8` (`runs/release_1.1.rst`) and release 1.0
is commit `4751adc` (`runs/release_1.0.rst`).

## The 1.15 GHz grade

The grade is release 1.2 closed at a core period of 869 ps (1.15 GHz)
instead of 943 ps: release 1.2's RTL and testbench (release 1.1's with
the patches in `eco/`), the same lane footprint, top outline, lane
places, pins, supply grid and bumps, made by implementation alone. It
builds with `make GRADE=1150` into `build/pit_lane_1150` and
`build/pit_top_1150`, from its own constraints
(`constraints/*_1150_*.sdc`, which set the period and source the
release's port files) and settings files
(`flow/pit_lane_1150_settings.tcl`, `flow/pit_top_1150_settings.tcl`,
each setting with its reason), through the same stage scripts. Its
sign-off configurations are `signoff/pit_lane_1150.toml` and
`signoff/pit_top_1150.toml`, and its design files
(`make GRADE=1150 grade-designs`) run the testbench at 869 ps. The
1.06 GHz layouts are unchanged: the release lane and top rebuild to the
final DEFs of release 1.2 (`7cfe4672` and `29502dbc`, rebuilt with `make THREADS=8` while the stage scripts changed from `b5179ff` to `7b33038`; each change acts only where a grade's settings ask). doc/plan.rst section 9 gives
the grade's budgets and what changed in the implementation, and
doc/integration.rst section 10 the notes for integration. The runs that
decided each setting, failed ones too, are in `runs/grade_1150.rst`.

<img src="runs/pit_lane_1150_routed.png" alt="routed pit_lane, 1.15 GHz" width="160">
<img src="runs/pit_top_1150_routed.png" alt="routed pit_top, 1.15 GHz" width="640">

What the grade changed: layout repair may size the scan flops; the lane
repairs with 20 ps of setup margin and ten routed rounds; its
completion-bus inputs keep their port buffers in the stage region and
repair hold with the data 30 ps early, so that the top's bus columns
hold the top's share of hold buffers; the lanes' lockup latches stand
at their scan outputs; the SRAM clock buffers stand over the M5 supply
straps (IR); the top's scan outputs pass an AND gate with `test_mode` and a buffer, so
that no functional path reaches them; and both levels carry spare-cell
groups for metal-only ECOs (lane 5 groups of 45 cells, top 4 groups of
54 cells).

The grade's figures below are from the release 1.3 run of `c613f3a`
(`runs/release_1.3.rst`), whose clean build gave the layouts of the
grade's lane run 10 and top run 10 byte for byte: "lane run" and "top
run" are its sign-offs of `pit_lane_1150` and `pit_top_1150` (excerpts
in `runs/pit_lane_1150_signoff.txt` and `runs/pit_top_1150_signoff.txt`),
and "checks" the project's checks (`make GRADE=1150 checks`) in the same
run.

### Targets and measured results at 1.15 GHz

Timing is at SS with 5% derates and 28 ps setup uncertainty, hold also
at FF, at the grade's 869 ps. "Lane run", "top run" and "checks" are
parts of the release 1.3 run of `c613f3a`.

| Target | Limit | Measured at 869 ps | Commit, run | State |
|---|---|---|---|---|
| drive sector rate, plain and merged | at most 260 cycles | 260 and 260; 258 at the stated DMA latency | lane run, bench | met |
| merged rate per lane | about 18 GB/s | 4096 bytes x 1.15 GHz / 260 = 18.1 GB/s | lane run, bench | met |
| testbench, coverage, mutants | as at 1.06 GHz | pass; lines 99.2%, branches 98.6%; 27 of 30 and 19 of 20 mutants caught | lane run; top run | met |
| lane sign-off, three modes | SIGNOFF PASS | SIGNOFF PASS, 28 checks | lane run | met |
| lane setup and hold | not negative | +37.0 ps (SS), +12.7 ps (FF) | lane run | met |
| lane static IR drop, merged power | 0.4% | 0.346% VDD, 0.359% VSS at 73.8 mW | lane run | met |
| top sign-off, three modes | SIGNOFF PASS | SIGNOFF OPEN, 29 passed (`lock`, `levels` and `record` among them); open: `drc` on its `tool:` row | top run | open, `tool:` |
| top setup and hold | not negative | +0.8 ps setup (SS, func and mbist, `hst_tdata[264]` into host slice 2), +10.1 ps hold (FF) | top run, slack (66 of 66) | met, by 0.8 ps |
| top static IR drop, bumps to lane pins | 2.0% | 1.60% VDD, 1.72% VSS | top run, ir, lanes at 73.8 mW | met |
| both levels' IR at 1.25 times the merged power | under 3% | VSS 1.72% + 0.36% = 2.08% at the merged power, 2.60% at 1.25 times it; VDD 2.43% | lane and top runs | met |
| block power at SS, merged phase | corrected estimate 470.6 mW (doc/plan.rst 9.5) | 473.4 mW, 442.8 mW of it in the six lanes at 73.8 mW each | top run, power | estimate |
| top DRC | no marker | 2,716 M4.W.3 markers, all on SRAM supply pins | top run; `make GRADE=1150 checks-sram-pins` | open, `tool:` |
| flat timing, every mode, SS and FF | not negative, scan-out met with margin | setup +10.1 ps (SS, func and mbist, `hst_tdata[264]`), hold +10.1 ps (FF); `scan_out` held at 0 outside test by its gate, so no functional scan-out path | checks, `checks-flat-timing` (`runs/flat_timing_1150.txt`) | met |
| top's own cells | ceiling 48,000 | 46,727 (buffers and ties aside), 46,822 synthesized | top run, size | met |
| SLVT share | at most 25% | lane 4.54%, top 5.98% | checks, `make GRADE=1150 checks-slvt` | met |
| hold buffers | under 8% of cell area | lane 7.97%, top 5.65% | checks, `checks-hold` | met |
| scan chains | 8 per lane, 6 at top, within 3%, lockups | lane 601 to 602, top 2,512 own flops each, each chain ending in its lane's lockup latch and the scan output gate | checks, `checks-scan` | met |
| scan shift with capture, final netlists | every chain intact | lane 8 chains of 601 and 602, top 6 chains of 7,326, intact through load, capture and unload, scan_en within 4 ns of the edge | checks, `checks-scan-shift` | met |
| March C- BIST over the TAP, both final netlists | passes, 48 macros | all 48 pass, 2,562 core cycles | checks, `checks-bist-netlists` | met |
| X after reset, final netlists | no control output unknown | 13 outputs known in 2,000 samples | checks, `checks-xprop-netlists` | met |
| channels | at most 12 um | 10.8 um | checks, `checks-channels` | met |
| lane starting utilisation | 50% within 5 points | 48.12% | checks, `checks-utilisation` | met |
| SRAM clock arrival in the lane | about 40 ps ahead of the registers | 25.3 to 70.5 ps ahead, all eight | `make GRADE=1150 lane-sram-arrival` on the lane run's SS parasitics | met |
| spare cells | groups at both levels | lane 5 groups, 225 cells, 24.9 um2; top 4 groups, 216 cells, 23.9 um2 | detailed-placement logs of the grade build | met |
| hand-off of the grade, read back | pins agree, SDC stands alone, views agree with the netlists | pins agree (1,688 and 4,168); hand-off SDC within 0.0000 ps in every mode at both levels; views within 11.5 ps of the netlists under func; the top's six `scan_out` ports, which the gated netlist holds at 0 in func, within 12.8 ps under shift (`runs/release_1.3.rst` section 5) | release 1.3 run, `make GRADE=1150 handoff handoff-readback` | met |

Power by group over the merged phase (`scripts/power_groups.py` on each
sign-off folder) explains the block's power against the first estimate
of 300 mW, which counted the SRAMs' 4 mW allowance alone and not their
Liberty clock-pin charge (doc/plan.rst section 9.5):

| Group, mW | lane 1.06 GHz | lane 1.15 GHz | top's own 1.06 GHz | top's own 1.15 GHz |
|---|---|---|---|---|
| SRAMs, Liberty | 24.22 | 26.14 | -- | -- |
| SRAMs, 4 mW allowance each | 32.00 | 32.00 | -- | -- |
| clock network | 2.00 | 2.24 | 5.55 | 6.38 |
| registers | 6.69 | 7.74 | 9.91 | 10.69 |
| hold buffers | 0.66 | 1.24 | 0.96 | 0.94 |
| combinational logic | 4.49 | 4.43 | 11.99 | 12.59 |
| total | 70.06 | 73.80 | 449.0 with six lanes | 473.4 with six lanes |

The 1.06 GHz columns are from the release run of `164ad2c`, the grade's
from its lane and top runs.

## Targets and measured results at 1.06 GHz

Each figure names the commit and the run that produced it. Timing is at
the slow corner (SS, 0.63 V, 100 C) with 5% derates and 28 ps setup
uncertainty, hold also at the fast corner. Figures on paths through the
macros rest on their typical-only view and are estimates. "Release run"
is the clean-clone `make signoff` of `164ad2c` (`runs/release_1.2.rst`,
with excerpts in `runs/pit_lane_signoff.txt`, `runs/pit_top_signoff.txt`
and `runs/pit_top_eco_signoff.txt`). "Top" is the ECO top that is handed
off, and the base top gives the same figures but where stated.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| drive sector rate, plain | at most 260 cycles | 260, also for commands of one run | `164ad2c`, release run, `bench_sector_cycles` | met |
| drive sector rate, merged | at most 260 cycles | 260 (258.0 for commands of one run merging one sector) | same run, `bench_merged_sector_cycles` | met |
| merged rate at the stated DMA latency | 260 cycles at read + acknowledgement of 700 cycles | 258, at 692 + 8 and at 400 + 300 | same run, `bench_merged_sector_cycles_slow_dma` | met |
| testbench | 11 runs pass | 11 pass, with IDCODE 0x200A7001 on the ECO top | `164ad2c`, release run, bench | met |
| coverage | 90% lines and branches | passes (3 of 3) | `164ad2c`, release run | met |
| mutants | 85% of 30, 70% of 20 control | passes (2 of 2) at every level | `164ad2c`, release run; survivors in `runs/bench_mutants.rst` | met |
| lane sign-off, three modes | SIGNOFF PASS | SIGNOFF PASS, 29 checks | `164ad2c`, release run | met |
| lane setup and hold | not negative | +20.9 ps, +9.9 ps | `164ad2c`, release run | met |
| lane static IR drop, merged power | 0.4% | 0.33% VDD, 0.35% VSS at 70.1 mW | `164ad2c`, release run | met |
| top sign-off, three modes | SIGNOFF PASS | SIGNOFF OPEN, `drc` open (`tool:`) alone: base top 29 passed, ECO top 30 passed | `164ad2c`, release run | open, `tool:` |
| ECO: frozen start, cells and nets | 0 cells moved; 1 added, 0 removed, 4 nets rerouted (ECO plan) | placement, pins, pin order, outline and clock tree unchanged; 1, 0, 0 and 4 | `164ad2c`, release run, frozen and goals | met |
| ECO: equivalence to the patched RTL | every point proved | 15,170 registers and 1,679 outputs proved | `164ad2c`, release run, equiv and rtl | met |
| top setup and hold | not negative | +23.3 ps setup (SS; base top +24.5 ps), +3.5 ps hold (FF) | `164ad2c`, release run, slack (66 of 66) | met |
| top static IR drop, bumps to lane pins | 2.0% | 1.52% VDD, 1.63% VSS | `164ad2c`, release run, ir, lanes at 70.1 mW | met |
| block power at SS, merged phase | estimate 300 mW | 449.0 mW, 420.6 mW of it in the six lanes | `164ad2c`, release run, power | estimate |
| top DRC | no marker | 2,796 M4.W.3 markers, all on SRAM supply pins | `164ad2c`, release run; `make checks-sram-pins`, `make checks-eco` | open, `tool:` |
| top's own cells | plan: 47,000 | 46,665 synthesized (base 46,777; ceiling 48,000) | `164ad2c`, release run, size | met |
| flat timing, every mode, SS and FF | not negative | setup +0.1 ps (SS, `u_lane5/scan_lockup_7` to `scan_out[5]`, the thinnest margin), hold +3.5 ps (FF) | `164ad2c`, release run, `make checks-flat-timing`, `make checks-eco` | met |
| scan shift with capture, final netlists | every chain intact, scan_en rule held | lane 8 chains of 601 and 602, top 6 of 7,326 | `164ad2c`, release run, `make checks-scan-shift` | met |
| March C- BIST over the TAP, both final netlists | passes, 48 macros | all 48 pass, 2,562 core cycles | `164ad2c`, release run, `make checks-bist-netlists` | met |
| X after reset, final netlists | no control output unknown | 13 outputs known in 2,000 samples | `164ad2c`, release run, `make checks-xprop-netlists` | met |
| channels between partitions | at most 12 um | 10.8 um | `164ad2c`, release run, `make checks-channels` | met |
| SLVT share | at most 25% | lane 0.49%, top 4.81% | `164ad2c`, release run, `make checks-slvt` | met |
| hold buffers | under 8% of cell area | lane 4.66%, top 6.05% | `164ad2c`, release run, `make checks-hold` | met |
| scan chains | 8 per lane, 6 at top, within 3% | lane 601 to 602, top 2,512 own flops each | `164ad2c`, release run, `make checks-scan` | met |
| SRAM clock arrival in the lane | about 40 ps ahead of the registers | 5.3 ps behind to 49.7 ps ahead; upper SRAMs of the odd column 0.2 and 5.3 ps behind (routed, SS, sign-off parasitics) | lane of `796f297`, layout identical to the release run's; `make lane-sram-arrival`, `runs/lane_macro_clock.rst` | open, three attempts |
| lane starting utilisation | 50% within 5 points | 48.06% | `164ad2c`, release run, `make checks-utilisation` | met |
| hand-off views read back | pins agree, slacks follow | pins agree (1,688 and 4,168), slacks within 12.9 ps at one port | `164ad2c`, release run, `make handoff-readback` | met |
| hand-off SDC stands alone | each mode's port slacks as with the constraints | every port within 0.0000 ps, both levels, three modes, SS and FF | `164ad2c`, release run, `make handoff-readback` | met |

## Status

Closed: specification, reference model, RTL of both levels, the
self-checking testbench with coverage and mutants, constraints for the
three modes, the lane's sign-off, the top's timing in every mode, its
IR drop at the merged phase's power, its hold-buffer area
(`runs/top_hold_area.rst`), equivalence and the RTL comparison, the
drive DMA latency bound of the merged rate (700 core cycles,
`runs/command_depth.rst`), the IDCODE ECO (`runs/eco_idcode.rst`), the
hand-off views with stand-alone SDC (`make handoff`, read back by `make
handoff-readback`, doc/integration.rst section 1) and the integration
notes.

**RTL changes after the freeze at `92f6bb0`.** The command table holds
16 open commands (`3e9aebf`), because design review R1's own case,
commands of one run each, reached only 463.8 (plain) and 551.3 (merged)
cycles per drive sector with eight. Both tables then went to 32 entries
with 5-bit run ids (`0103772`), because 16 run slots held the merged
rate only up to 110 cycles of drive DMA latency; the run table retires
one run a cycle and the command table counts each command's open runs,
which keeps the top at 46,777 synthesized cells against the ceiling of
48,000 (`runs/command_depth.rst`). Release 1.2's IDCODE change stands as
patches in `eco/` over the RTL and testbench of release 1.1.

Open, each in `signoff/pending` with its figure:

- The tops' DRC (`tool:`). The SRAM's cell is empty in both levels' GDS,
  pins included. The lane's own sign-off takes it as its LEF pins, but
  the top's does not, so the M4 enclosures of the lane's via stacks on
  the SRAMs' supply pins stand alone under M4.W.3. Naming the SRAM's LEF
  and Liberty under the top's `[[macro]]` left every marker in place
  (`runs/top_drc_probe.rst`). `scripts/check_sram_pins.py`
  (`make checks-sram-pins`) stands in and places all 2,796 markers of
  each top in the release run on SRAM supply pins. Retried on
  2026-12-25 with sign-off 1.6d on the base top rebuilt to its released
  DEF: 2,796 markers again (`runs/top_drc_retry.txt`).
- The upper two SRAMs of the lane's odd column are clocked 0.2 and 5.3 ps
  after the registers instead of about 40 ps before them. Three layouts
  that moved them early were not kept (`runs/lane_macro_clock.rst`).
  Their inputs meet hold with buffers within the 8% budget.

The flat func-mode setup slack at the slow corner is +0.1 ps, on the
lane's scan-out port to the top's `scan_out`, the thinnest margin of the
release. doc/integration.rst section 4.1 states what the chip must
guarantee at that port outside shift.

The scan shift and BIST checks are zero-delay simulations, so shift hold
across the partitions rests on the sign-off's timing.

**The 1.15 GHz grade.** Both levels were built, signed off and checked
in the release 1.3 run. The lane is signed off (SIGNOFF PASS). The top
is SIGNOFF OPEN with `drc` open on its `tool:` row alone (2,716 M4.W.3
markers, all on the SRAMs' supply pins, as at 1.06 GHz); its project
checks pass, and the hand-off of the grade is built and read back. The
top's setup margin is +0.8 ps at SS: over the grade's ten top runs the
routed top's worst slack moved between -114 and +10 ps with the lane's
views or a few cells changed (`runs/grade_1150.rst`), so a change that
moves its placement asks for it to be judged again. The lane's hold
buffers take 7.97% of its cell area, against a bound of 8%.

## Building

| Command | What it does |
|---|---|
| `make lane-place` | synthesis, floorplan, grid, scan swap and placement of `pit_lane` |
| `make lane-route` | the lane's clock tree, routing, ECO, fill, GDS and views |
| `make top-place` | synthesis to placement of `pit_top`, on the lane's views |
| `make top-gds` | the top's clock tree, routing, ECO, fill and merged GDS |
| `make eco` | the IDCODE ECO on the routed base top, into `build/pit_top_eco` (`make eco-gds` streams it) |
| `make signoff` | both grades from a clean build: the 1.06 GHz lane, top and ECO top and the 1.15 GHz lane and top, the sign-off of each, the project's checks on each top and the hand-off of each grade |
| `make record` | the sign-off of the configurations in `RECORD` with its figures written into `runs/signoff.csv` |
| `make bumps` | the top's IR feed points, written from its routed grid into `signoff/pit_top.bumps.toml` |
| `make lane-power` | the lanes' power at the top, written from the lane's sign-off into `signoff/pit_top.lane_power.toml` |
| `make lane-sram-arrival` | the routed lane's SRAM clock arrival against its registers, on the parasitics of the lane's sign-off |
| `make handoff` | the hand-off views of the lane and the ECO top in `build/handoff`, with a manifest |
| `make handoff-readback` | each level's LEF and Liberty timed against its netlist, and each mode's SDC against the constraints |
| `make pictures` | the layout pictures in `runs/` |
| `make checks` | the project's own checks, on the base top |
| `make checks-eco` | the checks that judge the top, on the ECO top |
| `python3 scripts/count_top_units.py build/pit_top/synth.v` | the top's cells and flops by unit (doc/plan.rst section 2.4) |
| `make GRADE=1150 TARGET` | any of the targets above for the 1.15 GHz grade, in `build/pit_lane_1150`, `build/pit_top_1150` and `build/handoff_1150` |
| `make GRADE=1150 grade-designs` | the grade's design files, release 1.2's sources at 869 ps |
| `make GRADE=1150 lane-paths` | the routed lane's worst 300 setup paths grouped by cause, and the SRAMs' worst paths, on the lane's sign-off parasitics |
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
| `runs/` | run table and records; `runs/grade_1150.rst` for the 1.15 GHz grade |
