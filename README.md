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

The pictures are the routed lane and top at 1.06 GHz of the layouts
signed off below (`make pictures`). The lane has its eight macros in two columns with
their pins facing the centre, and the stream logic and the
completion-bus stage in the band along its south edge. The top has the
six lanes in a row over the strip of its own logic, with the
completion-bus buffer columns at the west and east edges.

## Current design

The four configurations are the lane and top at 1.06 GHz and at
1.15 GHz, built from the RTL of commit `7b0ccfa` with `make THREADS=8`
and signed off on their own with its testbench. The 1.06 GHz lane is
laid out by the flow of `cf7b5d9` (rebuilt at `b098f91` to the same
DEF), the 1.15 GHz lane by that of `29a3a6c`, and the tops by the flow
of `7b0ccfa` (1.06 GHz) and `29a3a6c` (1.15 GHz), whose later commits
change no stage input of these layouts.

| Configuration | Layout (final DEF) | Sign-off |
|---|---|---|
| `pit_lane` | `03c2589f`, built at `cf7b5d9` | SIGNOFF PASS, 28 checks (`record` not applicable in a recording run) |
| `pit_top` | `512d2146`, built at `7b0ccfa` | SIGNOFF OPEN: 28 checks passed; `drc` open on its `tool:` row (2,664 M4.W.3 markers, all on SRAM supply pins) |
| `pit_lane_1150` | `b2c12668`, built at `29a3a6c` | SIGNOFF PASS, 28 checks |
| `pit_top_1150` | `b5ce0410`, built at `29a3a6c` | SIGNOFF OPEN: 28 checks passed; `drc` open on its `tool:` row (2,848 M4.W.3 markers, all on SRAM supply pins) |

Each was signed off in a run of its own with `--record` (`make record`),
the 1.06 GHz lane and top side by side and then the 1.15 GHz lane beside
the two tops, so `runs/signoff.csv` holds these runs' figures. A whole
`make signoff` of the four configurations from a clean clone was not
run.

The rules below are those that the latest records
(`runs/rate_lane_rounds.rst`, `runs/rate_lane_rank.rst`,
`runs/rate_run_end_reset.rst`) cover:

- Lane choice. Each drive's runs go to its home lanes, the enabled
  lanes whose rank among the enabled lanes equals the drive modulo the
  drive count, and a run waits for a home lane with a free run slot.
  While fewer lanes than drives are enabled, the dispatcher plans the
  runs in rounds of one drive sector and gives each run to the lane free
  first among those free no earlier than its drive (interface
  specification section 7). The testbench's workload run holds 260
  cycles per drive sector per lane for commands whose runs differ in
  length on six drives, for four and five drives, for six drives with
  lane 0, 3 or 5 fenced off, for seven- and nine-strip commands with
  lane 1 or 4 off, and for merged one-run commands at 692 cycles of read
  latency with lane 2 off (`runs/rate_lane_rounds.rst`).
- End of run. A run's slot is reused, and its command's status sent,
  only once its last beat (PI of the last sector, or the abort beat) has
  been accepted on `dwr_`, and a lane reads busy until then (sections 7
  and 9).
- Reset gating. The host, drive and command ports open from registers
  set one core edge after the core synchroniser's output rises, which
  also close the input slices (section 8.1).

The IDCODE of release 1.2 (0x200A7001) stands in the RTL, so no
configuration takes an ECO.

Releases: release 1.3 is commit `c613f3a` (`runs/release_1.3.rst`),
release 1.2 commit `164ad2c` (`runs/release_1.2.rst`), release 1.1
`79966f8` and release 1.0 `4751adc`. Release 1.2's IDCODE ECO, its
stage script `flow/eco_idcode_top.tcl`, the patches in `eco/`,
`scripts/eco_sources.py` and `signoff/pit_top_eco.toml` stay in the tree
and run at `164ad2c`; the build and CI no longer call them.

## The 1.15 GHz grade

The grade is the same RTL closed at a core period of 869 ps (1.15 GHz)
instead of 943 ps, with the same lane footprint, top outline, lane
places, pins, supply grid and bumps, made by implementation alone. It
builds with `make GRADE=1150` into `build/pit_lane_1150` and
`build/pit_top_1150`, from its own constraints
(`constraints/*_1150_*.sdc`, which set the period and source the
release's port files) and settings files
(`flow/pit_lane_1150_settings.tcl`, `flow/pit_top_1150_settings.tcl`,
each setting with its reason), through the same stage scripts. Its
sign-off configurations are `signoff/pit_lane_1150.toml` and
`signoff/pit_top_1150.toml`, and its design files
(`make GRADE=1150 grade-designs`) run the testbench at 869 ps.
doc/plan.rst section 9 gives the grade's budgets and what changed in
the implementation, and doc/integration.rst section 10 the notes for
integration. The runs that decided each setting, failed ones too, are
in `runs/grade_1150.rst`.

<img src="runs/pit_lane_1150_routed.png" alt="routed pit_lane, 1.15 GHz" width="160">
<img src="runs/pit_top_1150_routed.png" alt="routed pit_top, 1.15 GHz" width="640">

What the grade changes: the lane repairs with 20 ps of setup margin and
ten routed rounds; its completion-bus inputs keep their port buffers in
the stage region and repair hold with the data 30 ps early, so that the
top's bus columns hold the top's share of hold buffers; the lanes'
lockup latches stand at their scan outputs; each SRAM clock buffer
stands over the strap pair next to its tree buffer's, and each relay
over the second pair from its SRAM (IR); the lane's clock pin drives
one buffer, so that its timing views put the registers' clock where the
netlist does (hand-off read-back); the lane's flow gives each side of
the top's half-period hop between its chains a quarter of the period;
`u_bist_control.running`, which gates
every `hst_tready`, takes its clock one tree stage earlier (flat timing);
the top's lockup latch ahead of each lane stands below the lane's first
scan input (flat timing); the top's
scan outputs pass an AND gate with `test_mode` and a buffer, so that no
functional path reaches them; and both levels carry spare-cell groups
for metal-only ECOs (lane 5 groups of 45 cells, top 4 groups of 54
cells).

The grade's figures below are from the layouts signed off above: "lane run"
and "top run" are the sign-offs of `pit_lane_1150` and `pit_top_1150`
(excerpts in `runs/pit_lane_1150_signoff.txt` and
`runs/pit_top_1150_signoff.txt`), and "checks" the project's checks
(`make GRADE=1150 checks`) on them.

### Targets and measured results at 1.15 GHz

Timing is at SS with 5% derates and 28 ps setup uncertainty, hold also
at FF, at the grade's 869 ps. "Lane run", "top run" and "checks" are
the runs on the layouts named above.

| Target | Limit | Measured at 869 ps | Commit, run | State |
|---|---|---|---|---|
| drive sector rate, plain and merged | at most 260 cycles | 260 and 260, the worst over every workload, unequal runs, four and five drives, fenced lanes, and unequal and merged runs on five lanes included; 258 at the stated DMA latency | `7b0ccfa`, lane run, bench | met |
| merged rate per lane | about 18 GB/s | 4096 bytes x 1.15 GHz / 260 = 18.1 GB/s | lane run, bench | met |
| testbench, coverage, mutants | as at 1.06 GHz | pass, 27.2 s of simulation for the 11 runs beside both tops' sign-offs; lines 99.2%, branches 98.7%; 27 of 30 and 19 of 20 mutants caught | lane run | met |
| lane sign-off, three modes | SIGNOFF PASS | SIGNOFF PASS, 28 checks (`record` not applicable in a recording run) | lane run | met |
| lane setup and hold | not negative | +28.2 ps (SS), +3.5 ps (FF) | lane run | met |
| lane static IR drop, merged power | 0.4% | 0.359% (VSS; VDD 0.346%) at 73.0 mW | lane run | met |
| top sign-off, three modes | SIGNOFF PASS | SIGNOFF OPEN: 28 checks passed, `record` written (not compared); `drc` open on its `tool:` row (2,848 M4.W.3 markers, all on SRAM supply pins) | top run | open, `tool:` |
| top setup and hold | not negative | +13.2 ps setup (SS, func and mbist, `drd_tvalid[2]` into a read slice's clock gate), +5.5 ps hold (FF); port skew 27.4 ps against 43.45 ps | top run, slack and clocks | met |
| top static IR drop, bumps to lane pins | 2.0% | 1.58% VDD, 1.70% VSS | top run, ir, lanes at 73.0 mW | met |
| block power at SS, merged phase | corrected estimate 470.6 mW (doc/plan.rst 9.5) | 467.5 mW with six lanes at 73.0 mW (the run's power report) | top run, power | estimate |
| top DRC | no marker | 2,848 M4.W.3 markers, all on the SRAMs' supply pins inside the lanes (`make GRADE=1150 checks-sram-pins`: 2,848 of 2,848) | top run; `make GRADE=1150 checks-sram-pins` | open, `tool:` |
| flat timing, every mode, SS and FF | not negative | setup +21.1 ps (SS, func and mbist), hold +5.5 ps (FF); registers' mean clock 435.2 ps (top) and 424.8 ps (lanes) (`runs/flat_timing_1150.txt`) | checks, `checks-flat-timing` | met |
| top's own cells | ceiling 48,000 | 47,819 synthesized | top run, size | met |
| SLVT share | at most 25% | lane 8.81%, top 5.48% | checks, `checks-slvt` | met |
| hold buffers | under 8% of cell area | lane 3.60%, top 5.46% | checks, `checks-hold` | met |
| scan chains | 8 per lane, 6 at top, within 3% | lane 603 to 604, top 2,551 to 2,552 flops each | checks, `checks-scan` | met |
| scan shift with capture, final netlists | every chain intact | lane 8 chains, top 6, through load, capture and unload | checks, `checks-scan-shift` | met |
| March C- BIST over the TAP, both final netlists | passes, 48 macros | all 48 pass, 2,562 core cycles | checks, `checks-bist-netlists` | met |
| X after reset, final netlists | no control output unknown | 13 outputs known in 2,000 samples | checks, `checks-xprop-netlists` | met |
| channels | at most 12 um | 10.8 um | checks, `checks-channels` | met |
| lane starting utilisation | 50% within 5 points | 48.12% | checks, `checks-utilisation` | met |
| SRAM clock arrival in the lane | about 40 ps ahead of the registers (check: 20 to 80) | 33.3 to 59.5 ps ahead, all eight | `make GRADE=1150 checks-sram-arrival` on the lane run's SS parasitics | met |
| hand-off of the grade, read back | pins agree, SDC stands alone, views agree with the netlists (at most 5 ps better) | pins agree (1,688 and 4,168); hand-off SDC within 0.0000 ps in every mode at both levels; the lane's views within 0.4 ps of its netlist at the worst slacks, the top's within 3.0 ps, its held `scan_out` within 0.9 ps on shift hold (`runs/handoff_readback_1150.txt`) | `make GRADE=1150 handoff handoff-readback` on these layouts, excerpt of `a17a807` | met |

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
from the release 1.3 run of `c613f3a`. In the runs of the layouts above
the lanes draw 69.8 and 73.0 mW and the tops 447.6 and 467.5 mW; their
groups were not split again.

## Targets and measured results at 1.06 GHz

Each figure names the commit and the run that produced it. Timing is at
the slow corner (SS, 0.63 V, 100 C) with 5% derates and 28 ps setup
uncertainty, hold also at the fast corner. Figures on paths through the
macros rest on their typical-only view and are estimates. "Lane run" and
"top run" are the sign-offs of `pit_lane` and `pit_top` on the layouts
of the table above (excerpts in `runs/pit_lane_signoff.txt` and
`runs/pit_top_signoff.txt`), and "checks" the project's checks
(`make checks`) on them.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| drive sector rate, plain | at most 260 cycles | 260, the worst over long, one-sector and one-run commands, seven- and nine-strip commands on six drives, four drives (259.4), five drives (260.0), six drives with lane 0, 3 or 5 fenced off (260.0), and seven- and nine-strip commands with lane 1 or 4 off (260.0) | `7b0ccfa`, lane run, `bench_sector_cycles` | met |
| drive sector rate, merged | at most 260 cycles | 260, the worst over every merged workload: 258.0 for one-run commands of two merged sectors of 12 and 6 host sectors in turn, 259.5 for six-run commands whose first run is merged at both ends, 257.9 for merged one-run commands at 692 cycles of read latency with lane 2 off | same run, `bench_merged_sector_cycles` | met |
| merged rate at the stated DMA latency | 260 cycles at read + acknowledgement of 700 cycles | 258, at 692 + 8 and at 400 + 300 | same run, `bench_merged_sector_cycles_slow_dma` | met |
| testbench | every run passes | 12 runs pass (39.3 s of simulation for the lane run's 11 beside the 1.06 GHz top's sign-off, 37.6 s for the 12 in a bench run at `deb2a0d`), and both runs of the late-synchroniser bench (`make bench-reset-skew`, run at `9a53b59`) | same run, bench; `make bench-reset-skew` | met |
| coverage | 90% lines and branches | lane run: lines 99.2%, branches 98.7%; top run: lines 99.1%, branches 95.7% | lane and top runs | met |
| mutants | 85% of 30, 70% of 20 control | lane run 90% and 95% (27 of 30, 19 of 20); top run 93% and 100% (28 of 30, 20 of 20); survivors in the runs' reports | lane and top runs | met |
| lane sign-off, three modes | SIGNOFF PASS | SIGNOFF PASS, 28 checks (`record` not applicable in a recording run) | lane run | met |
| lane setup and hold | not negative | +6.6 ps, +11.3 ps | lane run | met |
| lane static IR drop, merged power | 0.4% | 0.39984% at 69.8 mW | lane run | met |
| top sign-off, three modes | SIGNOFF PASS | SIGNOFF OPEN: 28 checks passed, `record` written (not compared); `drc` open on its `tool:` row (2,664 M4.W.3 markers, all on SRAM supply pins) | top run | open, `tool:` |
| top setup and hold | not negative | +14.7 ps setup (SS, func and mbist), +10.9 ps hold (FF) | top run, slack | met |
| top static IR drop, bumps to lane pins | 2.0% | 1.51% VDD, 1.63% VSS | top run, ir, lanes at 69.8 mW | met |
| block power at SS, merged phase | estimate 300 mW | 447.6 mW: the top's own cells and six lanes at 69.8 mW (the run's power report) | top run, power | estimate |
| top DRC | no marker | 2,664 M4.W.3 markers, all on the SRAMs' supply pins inside the lanes (`make checks-sram-pins`: 2,664 of 2,664) | top run; `make checks-sram-pins` | open, `tool:` |
| top's own cells | plan: 47,000; ceiling 48,000 | 47,533 synthesized | top run, size | met |
| flat timing, every mode, SS and FF | not negative | setup +22.7 ps (SS, func and mbist), hold +10.9 ps (FF), on the sign-off runs' parasitics | checks, `make checks-flat-timing` | met |
| scan shift with capture, final netlists | every chain intact, scan_en rule held | lane 8 chains, top 6, through load, capture and unload | checks, `make checks-scan-shift` | met |
| March C- BIST over the TAP, both final netlists | passes, 48 macros | all 48 pass, 2,562 core cycles | checks, `make checks-bist-netlists` | met |
| X after reset, final netlists | no control output unknown | 13 outputs known in 2,000 samples | checks, `make checks-xprop-netlists` | met |
| channels between partitions | at most 12 um | 10.8 um | checks, `make checks-channels` | met |
| SLVT share | at most 25% | lane 3.66%, top 5.44% | checks, `make checks-slvt` | met |
| hold buffers | under 8% of cell area | lane 2.35%, top 6.24% (with the port buffers that hold repair made delay cells, lane 3.39%) | checks, `make checks-hold` | met |
| scan chains | 8 per lane, 6 at top, within 3% | lane 603 to 604, top 2,551 to 2,552 flops each | checks, `make checks-scan` | met |
| SRAM clock arrival in the lane | about 40 ps ahead of the registers (check: 20 to 80) | 38.6 to 72.3 ps ahead, all eight | lane run's SS parasitics, `make checks-sram-arrival` | met |
| lane starting utilisation | 50% within 5 points | 48.07% | checks, `make checks-utilisation` | met |
| hand-off views read back, SDC stands alone | pins agree, slacks follow, every port within 0.0000 ps | pins agree (1,688 and 4,168); hand-off SDC within 0.0000 ps in every mode at both levels; worst slacks of the views within 5.1 ps of the netlists, 8.1 ps (lane) and 8.4 ps (top) at the worst single port, `cpl_in[95]` (`runs/handoff_readback.txt`) | `make handoff handoff-readback` on these layouts, excerpt of `f75694e` | met |

## Status

Closed: specification, reference model, RTL of both levels, the
self-checking testbench with coverage and mutants, constraints for the
three modes, both lanes' sign-offs, equivalence and the RTL comparison,
the drive DMA latency bound of the merged rate (700 core cycles,
`runs/command_depth.rst`), the rate on commands whose runs differ, with
one to six drives and with lanes fenced off, merged or not
(`runs/rate_lane_rounds.rst`), the end of a run at its last beat's
acceptance, the ports' opening after the core reset, the lanes' SRAM
clock arrival and hold-buffer share, the hand-off views of both grades
with stand-alone SDC, and the integration notes.

Not signed off: both tops. Each top's run gives SIGNOFF OPEN: 28 checks
pass and only `drc` is open, on its `tool:` row. Both tops' runs, and
both lanes', renewed `runs/signoff.csv`.

**RTL changes after the freeze at `92f6bb0`.** The command table holds
16 open commands (`3e9aebf`), because design review R1's own case,
commands of one run each, reached only 463.8 (plain) and 551.3 (merged)
cycles per drive sector with eight. Both tables then went to 32 entries
with 5-bit run ids (`0103772`), because 16 run slots held the merged
rate only up to 110 cycles of drive DMA latency (`runs/command_depth.rst`).
Release 1.2's IDCODE stands in the RTL from `ee990b3`. The repair of
`a0fce09` to `c989b2e` adds the home lanes, the run ends at `dwr_` and
the port enables, `2906281` takes the home lanes by rank among the
enabled lanes, and `a7c68b9` to `7b0ccfa` plan the runs in rounds while
fewer lanes than drives are enabled. The top synthesizes to 47,533
cells (47,819 at 1.15 GHz) against the ceiling of 48,000.

Open, each in `signoff/pending` with its figure:

- The tops' DRC (`tool:`): 2,664 M4.W.3 markers in the top's run of
  these layouts at 1.06 GHz and 2,848 at 1.15 GHz, all on the SRAMs' supply pins
  inside the lanes. The SRAM's cell is empty in both levels' GDS, pins
  included. The lane's own sign-off takes it as its LEF pins, but the
  top's does not, so the M4 enclosures of the lane's via stacks on the
  SRAMs' supply pins stand alone under M4.W.3. Naming the SRAM's LEF
  and Liberty under the top's `[[macro]]` left every marker in place
  (`runs/top_drc_probe.rst`). `scripts/check_sram_pins.py`
  (`make checks-sram-pins`) stands in and places every marker on an
  SRAM supply pin.
- The thinnest margins that pass: the 1.06 GHz lane's setup (+6.6 ps)
  and IR drop (0.39984% against 0.4%), the 1.15 GHz lane's hold
  (+3.5 ps at FF, from +12.2 ps before its scan inputs took the
  quarter-period budgets), the 1.15 GHz top's hold (+5.5 ps) and the 12 bench runs, which
  took 37.6 s of simulation together in a bench run at `deb2a0d`
  against the 40 s that the sign-off's guide asks for (the lanes' 11
  runs 39.3 s and 27.2 s in their sign-offs). The cases with a fenced
  lane measure 260.0, the lanes' own rate and the limit.
- Runs of more than three drive sectors count as three rounds in the
  lane plan; unequal runs longer than that on fewer lanes than drives
  were not run (`runs/rate_lane_rounds.rst`). Two drives on one lane
  with three-strip commands measure exactly 260.0, and the testbench's
  check reads the floating-point slope as over 260.0 there; that case
  is in a probe only.
- `make checks-hold` counts the cells that hold repair names. Port
  buffers that hold repair turned into delay cells are not counted:
  with them the 1.06 GHz lane's share is 3.39%; the 1.15 GHz lane's was
  not counted again.
- The dispatch rule gives a descriptor within 30 cycles only while a
  lane that may take the next run has a free slot; with drives chosen at
  random, a run can wait for its home lane while other lanes have slots
  (interface specification sections 2.5 and 7).

The scan shift and BIST checks are zero-delay simulations, so shift hold
across the partitions rests on the sign-off's timing.

## Building

| Command | What it does |
|---|---|
| `make lane-place` | synthesis, floorplan, grid, scan swap and placement of `pit_lane` |
| `make lane-route` | the lane's clock tree, routing, ECO, fill, GDS and views |
| `make top-place` | synthesis to placement of `pit_top`, on the lane's views |
| `make top-gds` | the top's clock tree, routing, ECO, fill and merged GDS |
| `make signoff` | both grades from a clean build: the lane and top at 1.06 GHz and at 1.15 GHz, the sign-off of each, the project's checks on each top and the hand-off of each grade |
| `make record` | the sign-off of the configurations in `RECORD` with its figures written into `runs/signoff.csv` |
| `make bumps` | the top's IR feed points, written from its routed grid into `signoff/pit_top.bumps.toml` |
| `make lane-power` | the lanes' power at the top, written from the lane's sign-off into `signoff/pit_top.lane_power.toml` |
| `make lane-sram-arrival` | the routed lane's SRAM clock arrival against its registers, on the parasitics of the lane's sign-off, failing outside 20 to 80 ps ahead (also `make checks-sram-arrival`) |
| `make handoff` | the hand-off views of the lane and the top in `build/handoff`, with a manifest |
| `make handoff-readback` | each level's LEF and Liberty timed against its netlist, and each mode's SDC against the constraints |
| `make pictures` | the layout pictures in `runs/` |
| `make checks` | the project's own checks |
| `make bench-reset-skew` | the testbench with the core synchroniser's first stage held one edge longer at each release (tb/README.rst section 5) |
| `python3 scripts/count_top_units.py build/pit_top/synth.v` | the top's cells and flops by unit (doc/plan.rst section 2.4) |
| `make GRADE=1150 TARGET` | any of the targets above for the 1.15 GHz grade, in `build/pit_lane_1150`, `build/pit_top_1150` and `build/handoff_1150` |
| `make GRADE=1150 grade-designs` | the grade's design files, the same sources at 869 ps |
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
