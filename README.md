# Malton-RTE echo-synthesis core

Malton-RTE is the echo-synthesis core of an eight-channel MIMO radar target emulator, built in
ASAP7 at 1.0625 GHz. It turns the radar's transmit signal (12-bit I/Q, one sample a cycle) into
the delayed, Doppler-shifted and steered echoes of eight scatterers on eight receive
antennas, with scenes loaded over APB3 and stepped by the chirp trigger. The core has three
levels: the top `rte_core`, one scene partition `rte_scene` and four channel partitions
`rte_channel`. It is delivered in two revisions in the same outline, pins and macro placement:
the azimuth-only base, and the final revision, which adds elevation steering and is built from
the base's sources by the patch set in `eco/drop`.

![Routed top level of the final revision in release 1.1, with the scene partition and four channel partitions, top cells coloured by unit and spare cells in red](runs/rte_core_drop_run19_final.png)

The picture shows the routed top level of the final revision in release 1.1, with the
partitions as blocks, the top's cells coloured by unit and the spare cells in red. It was drawn
in run 19 (`runs/index.rst`, the second build of that run's top); run 20, the release's
one-piece build, drew a byte-identical picture. Run 19's other levels are
`runs/rte_core_run19_final.png` (base top), `runs/rte_channel_run19_final.png` and
`runs/rte_channel_drop_run19_final.png` (the channels of both revisions) and
`runs/rte_scene_run19_final.png` (the scene, whose layout both revisions share). The pictures
of release 1.0 (run 17) are `runs/rte_core_drop_run17_final.png`,
`runs/rte_core_run17_final.png` and `runs/rte_channel_run17_final.png`; runs 15 and 16's are
`runs/rte_core_final.png`, `runs/rte_core_drop_final.png`, `runs/rte_channel_drop_final.png`,
`runs/rte_channel_final.png` and `runs/rte_scene_final.png`.

**Both revisions are signed off and released as release 1.1**, with spare cells at every
level, from one flow and one `make -j4 signoff` in one piece (Release 1.1 below, run 20 in
`runs/release_1_1_one_piece.rst`). Release 1.0 (run
17, `runs/both_revisions.rst`) stays described below for comparison; its layouts have no spare
cells.

## Release 1.2

Release 1.2 is the first metal-only change of both revisions, made on release 1.1's routed
databases and spare cells (*Malton-RTE Echo-Synthesis Core: Block Specification*, section 17):

- F1, scene: the sticky bit `STATUS.PLAYED_CLAMPED` (bit 8, write 1 to clear, 0 after a core
  reset), set when the sequencer reads a record whose enable bit is 1 and whose delay is above
  1,984. `DELAY_CLAMPED` keeps its meaning; bit 8 reads 0 in release 1.1.
- F2, top: `ID[15:12]` counts metal-only changes and reads 1, so `ID` reads 0x5254_1108 in the
  base and 0x5254_1208 in the final revision (0x5254_0108 and 0x5254_0208 in release 1.1).

The change is the patch set `eco/metal1` (RTL, model, testbench), applied to copies of the
sources after the final revision's patches; the sources of release 1.1 are unchanged and still
build release 1.1. Each changed level's layout is a scripted stage (`flow/metal_eco.tcl`,
`flow/metal_route.py`, `flow/metal_check.tcl`, `flow/metal_finish.tcl`) on release 1.1's final
database: it connects spares by the change list of `eco/metal1/LEVEL.tcl`, destroys the wires
of the touched nets and routes only them, with every other net's wiring held, then extracts and
writes the GDS. No resizer, placer or clock tree step runs. The channels do not change.

**Release 1.2 is not yet released or signed off.** What stands (run 21,
`runs/release_1_2_development.rst`):

- The patch set, the bench runs for F1 and F2 (each new check fails on the 1.1 RTL, `make
  metal1-bench-1_1`), 13 mutants of the changed RTL all caught (`make metal1-mutants`), and the
  change lists of the scene (12 of its 330 spare gates and 1 of its 30 spare flops, clusters
  `spare_005` and `spare_006`) and of each top (`spare_013_oai21`, 1 of 198 spare gates), with
  every pin in the specification's section 17.5.
- The scene's edited netlist passed sign-off's `equiv` against the resynthesized 1.2 RTL before
  routing in run 21 (`6 of 6 items passed`); in the previous development build both tops' did
  too, and release 1.1's unchanged scene netlist failed it.
- Release 1.1 rebuilt on a new machine in run 21 gave the same channel, scene and top databases
  as run 20, byte for byte, and the same sign-off figures.

Open:

- The layout stage of the scene with the current change list, its two-run repeat, the tops'
  stages, the sign-off runs of all six levels of 1.2, its own checks, comparisons, hand-off sets
  and ECO notes, and the one-piece release run. On run 21's machine every stage took about twice
  run 20's time, so release 1.1 alone took about 4 h 30 min; `make -j4 signoff` now builds both
  releases in one make graph so that release 1.2 starts as soon as its inputs exist, which has
  not yet been run.
- The scene's first route pass in run 21 left five misses: four Metal2 markers where two
  input pins of one spare cell are joined on one net (`spare_005_aoi21`'s A1 and A2) and one
  Metal3 corner spacing. The change lists still join pins this way in three cells; they need
  a list without such joins, or the blockage passes must be shown to clear them.
- The figures of the change (ECO figures, layers touched, endpoint slacks) come only from the
  previous development build with an earlier layout method and are not claimed for release 1.2.

Release 1.1 alone is rebuilt and signed off from the same checkout by `make signoff-1_1`.

## Release 1.1

Release 1.1 is commit `4ce7735`, for both revisions, in the same outline, pins and macro
placement as Release 1.0 (`flow/frozen` is unchanged). Later commits add run 20's record and
documents; they change no RTL, constraint, stage script or sign-off configuration. What changed
from 1.0:

- Spare cells at every level (`flow/spares.tcl`; *Malton-RTE Echo-Synthesis Core: Block
  Specification*, section 16): clusters of thirteen cells (inverters and buffers in two drives,
  NAND2, NOR2, AOI21, OAI21, XOR2, XNOR2, AO22 as the 2:1 multiplexer, a scan flop, and a tie
  cell), three fifths on a grid and two fifths in the regions where late changes land. Each
  revision's hand-off set holds a spare-cell map of every level, and the integration notes
  (section 7) say how a metal-only change uses it. `scripts/check_spares.tcl` checks every
  cluster against the rule (`make check-spares`, part of `make checks`).
- A flow that repeats: the placer's mirroring step is gone from placement and the clock tree
  stage, and `make stamps` checks in CI that each stage's stamp hashes every script it sources.
- One flow for both revisions: the core reset synchronizer's clock step and the flat hold round
  run on both tops, and the flat hold round also holds the slew limit (specification, sections
  12.4 and 15). The final revision's patch set holds only its RTL, model, testbench and sizing
  variant.

The figures come from run 20 (`runs/release_1_1_one_piece.rst`). It was one `make -j4
signoff` in a fresh clone at `4ce7735`, on a machine of the same kind with nothing else running,
from 23:11 to 02:00 (2 h 49 min), with exit status 0. Its level times, from start to the end of
each recorded sign-off run:

- channels: 60 and 59 min;
- scene: 1 h 55 min;
- base top: 48 min, from 00:56;
- final revision's top: 60 min, from 00:56.

That one invocation did the following:

- built both revisions;
- signed off all six levels;
- passed both revisions' own checks;
- compared the revisions with each other and with `flow/frozen`;
- built and checked both hand-off sets.

The release runs followed in the same folder. Every sign-off figure equals run 19's, and every
stage output of every level, from synthesis to GDS, is identical to run 19's (record, section
6). Run 19 (`runs/release_1_1.rst`) was the first one-piece attempt, at `9176d93`. It stopped
on two faults that commit `674ccf6` fixes: a slew miss on one buffer of the final revision's
top, and a missing Makefile step before that revision's hand-off set.

Both releases side by side, from their recorded sign-off runs (release 1.0: run 17; release
1.1: run 20, whose figures equal run 19's) and, for flat hold, from the project's flat timing check. Slacks are the worst of
both modes; hold is over SS, TT and FF; port skew is the top's in the functional mode at SS / TT
/ FF; cells are placed cells (the top's own); utilization is the flow's final figure over the
placeable rows (for 1.1 with / without the spares); power at TT; IR is the worst rail's static
drop.

| Figure                    | 1.0 base          | 1.1 base                  | 1.0 final revision | 1.1 final revision        |
|---------------------------|-------------------|---------------------------|--------------------|---------------------------|
| Channel setup / hold      | +22.9 / +7.8 ps   | +25.3 / +7.8 ps           | +31.6 / +6.2 ps    | +27.0 / +7.6 ps           |
| Scene setup / hold        | +8.6 / +1.1 ps    | +2.0 / +3.6 ps            | +8.6 / +1.1 ps     | +2.0 / +3.6 ps            |
| Top setup / hold          | +161.5 / +7.4 ps  | +124.2 / +9.6 ps          | +82.8 / +10.4 ps   | +53.8 / +8.9 ps           |
| Flat hold, worst (FF)     | +0.9 ps           | +5.9 ps                   | +1.1 ps            | +5.9 ps                   |
| Top port skew SS/TT/FF    | 39.6 / 40.2 / 40.1 ps | 31.1 / 19.5 / 13.0 ps | 27.9 / 28.7 / 32.6 ps | 23.4 / 18.6 / 22.9 ps |
| Channel cells, utilization| 31,163, 57.9%     | 31,701, 58.8% / 57.9%     | 32,591, 60.1%      | 33,097, 60.9% / 60.0%     |
| Scene cells, utilization  | 18,380, 62.1%     | 18,774, 62.6% / 61.6%     | 18,380, 62.1%      | 18,774, 62.6% / 61.6%     |
| Top cells (own)           | 3,214             | 3,453                     | 3,233              | 3,458                     |
| Spare clusters ch/sc/top  | none              | 44 / 30 / 18              | none               | 43 / 30 / 18              |
| Power (top with partitions)| 79.0 mW          | 79.0 mW                   | 78.8 mW            | 78.7 mW                   |
| IR drop ch / sc / top     | 0.71 / 0.49 / 1.48% | 0.46 / 0.45 / 1.48%     | 0.47 / 0.49 / 1.48% | 0.46 / 0.45 / 1.47%      |

Sign-off verdicts of release 1.1 in run 20 (the recorded runs of `make signoff`, then `signoff
run --release` each in a folder of its own):

| Level         | Base, recorded / release        | Final revision, recorded / release |
|---------------|---------------------------------|------------------------------------|
| `rte_channel` | SIGNOFF PASS 28 / PASS 29       | SIGNOFF PASS 29 / PASS 30          |
| `rte_scene`   | SIGNOFF PASS 28 / PASS 29       | SIGNOFF PASS 29 / PASS 30          |
| `rte_core`    | SIGNOFF PASS 29 / PASS 30       | SIGNOFF PASS 30 / PASS 31          |

The project's own checks passed on both revisions: scan shift through every chain, the
four-state reset simulation on RTL, synthesized and final netlists, flat timing of each top with
its partitions in both modes at SS, TT and FF, the targets, and the spare-cell check, all within
`make signoff` (run 20 record, section 4). `make compare` found the revisions identical in outline, pins and macro and
partition placement at every level, and `make compare-frozen` each level identical to
`flow/frozen`. `make handoff` and `make handoff-drop` built each revision's set (HANDOFF CHECK PASS: 50 of 50
files each), now with a spare-cell map of every level, and every SDC and pin read-back passed.

The spare cells' counts, areas and the partitions' utilization with and without them are in the
run 19 record, section 6: at placement, against the specification's 56% starting figure, the
channel stands at 56.1% with spares and 55.3% without, the final revision's channel at 58.0% and
57.2%, and the scene at 58.2% and 57.7%.

![Routed channel partition of release 1.1 (base), cells coloured by unit, spare cells in red](runs/rte_channel_run19_final.png)

## Release 1.0

Release 1.0 is commit `6a8c6bb`. Both revisions are released with it. Later commits add the
property bench, run records and documents, and change no RTL, constraint or flow script. The
figures come from run 17, in one fresh clone of the repository with an empty build folder:

- `make -j4 signoff` at commit `7260c7b` from 13:46, stopped at 18:47 with both revisions'
  partitions built, signed off (`--record`) and released (`--release`).
- In the same folder, target by target: both tops to GDS, the base's scene's recorded run
  again (its folder had been emptied), the tops' recorded and release runs, `make checks` and
  `make -C build/drop checks`, `make abstracts`, `make compare`, `make handoff` and `make
  handoff-drop` (the run record, section 9, lists the commands).
- At 22:00 the clone moved to `8e847e2`, whose flat hold rounds built the final revision's top
  again from its second ECO round's database; that top's recorded sign-off run, its own checks
  (scan shift, reset check of `final.v`, flat timing, targets), the comparison and its hand-off
  set ran again on it. The clone then moved to `0fe1e37`, which makes the final revision's
  target check hold its channel to the final revision's sizing; that check and the top's release
  run ran again there.

No stage input of the base changed between `7260c7b` and the release commit: the later
commits touch `flow/flat_hold.tcl`, which only the final revision's top runs, the Makefile's
final-revision settings, the target check's bar, and the documents. In the clone at `0fe1e37`,
`make gds abstracts` ran no stage of the base (every stage stamp matched its inputs' content),
and `make drop-gds` copied and patched the final revision's tree again and ran none of its
stages.

One `make signoff` of both revisions did not run from start to end in one invocation for
Release 1.0. The estimate of about 8 h given here before, with a 6 h floor from the detailed
router's times, came from run 17's stage times on a machine shared with other builds and CI,
and was wrong. On the same kind of machine with nothing else running, the one-piece `make -j4
signoff` runs of release 1.1 took 2 h 49 min each, with the scene as the longest chain (1 h 44
to 1 h 45 min to its GDS). Run 19 stopped on two faults; run 20, at the release commit, ended
with exit status 0. A clean clone of commit `1941cdb`
(Release 1.0's flow) is reported to have run `make -j4 signoff` in one invocation in 2 h 54 min
on such a machine (exit 0, every sign-off figure equal to run 17's); that run is not among this
repository's run records.

`signoff run --release` (each in a folder of its own, after the recorded run of its level or,
for the scenes, 20 s after it):

| Level         | Base                          | Final revision                |
|---------------|-------------------------------|-------------------------------|
| `rte_channel` | SIGNOFF PASS, 29 checks       | SIGNOFF PASS, 30 checks       |
| `rte_scene`   | SIGNOFF PASS, 29 checks       | SIGNOFF PASS, 30 checks       |
| `rte_core`    | SIGNOFF PASS, 30 checks       | SIGNOFF PASS, 31 checks       |

The partitions' and the base top's release runs were made at commit `7260c7b`, the final
revision's top's at `0fe1e37`, all on run 17's databases (the final revision's top from its
second build). The final revision's runs count
`frozen` among their checks, which the base's configurations do not have.

Hand-off: `make handoff` and `make handoff-drop` built the set of each revision from run 17's
databases (GDS, netlist, SPEF at SS, TT and FF, LEF, Liberty at SS, TT and FF, stand-alone SDC
of each mode read back in a clean timer session, outline DEF, pin table, and the partitions'
port budgets). The check passed on all 47 files of each revision (HANDOFF CHECK PASS: 47 of 47
in `build/handoff/base` at 22:13 and in `build/handoff/drop` at 23:00, the latter from the
final revision's second top build), and each of the six SDC read-backs and three pin
definition read-backs of each revision passed.

## Targets and results of release 1.0

The targets of the specification are listed below with the measured results of both
revisions, base first. Figures marked RTL come from the testbench on the RTL
(`+test=workload`); the final revision's bench gives the same three figures in its sign-off
runs. The others come from the whole recorded sign-off runs of run 17 (the final revision's
top from its second build), on extracted parasitics, except the utilizations, which the flow
reports and the own target check repeats.

| Target                               | Specification                         | Base (run 17)                                             | Final revision (run 17)                                   |
|--------------------------------------|---------------------------------------|-----------------------------------------------------------|-----------------------------------------------------------|
| Core clock, setup at SS 0.63 V 100 C | 941 ps (1.0625 GHz), 5% OCV, 28 ps    | channel +22.9 ps, scene +8.6 ps, top +161.5 ps            | channel +31.6 ps, scene +8.6 ps, top +82.8 ps            |
| Hold at SS and FF, every mode        | 8 ps uncertainty, 5% OCV              | channel +7.8 ps, scene +1.1 ps, top +7.4 ps               | channel +6.2 ps, scene +1.1 ps, top +10.4 ps               |
| Flat timing, top with partitions     | setup and hold met                    | setup +8.6 ps at SS, hold +0.9 ps at FF                   | setup +8.6 ps at SS, hold +1.1 ps at FF                   |
| APB clock                            | 10 ns, asynchronous                   | met in both modes at every level                          | met in both modes at every level                          |
| Throughput                           | 1 sample per cycle on every output    | 1.0 (RTL)                                                 | 1.0                                                       |
| Latency at minimum delay             | at most 44 cycles (36 planned)        | 36 (RTL)                                                  | 36                                                        |
| Latency spread across outputs        | 0 cycles                              | 0 (RTL)                                                   | 0                                                         |
| Port budgets                         | 380 ps in, 425 ps out, APB 4.0 ns     | met in both modes at every level                          | met in both modes at every level                          |
| Port skew (5% of the period)         | 47.05 ps at SS, TT and FF             | top 39.6 / 40.2 / 40.1 ps; channel 17.3; scene 28.4       | top 27.9 / 28.7 / 32.6 ps; channel 12.3; scene 28.4       |
| Placed cells                         | about 121,000                         | 146,246 after trees, repair and ECO (top 3,214 own)       | 151,977 after trees, repair and ECO (top 3,233 own)       |
| Utilization, both partitions         | 56% with the final revision           | channel 57.9%, scene 62.1% final                          | channel 57.2% placed, 60.1% final; scene 62.1% final     |
| SLVT share at each level             | at most 32% (25% planned)             | channel 1.6%, scene 4.5%, top 0.1%                        | channel 1.7%, scene 4.5%, top 0.1%                        |
| Static IR drop per rail              | 3% (1.5% top, 1.5% partition)         | channel 0.71%, scene 0.49%, top 1.48% (79.0 mW)           | channel 0.47%, scene 0.49%, top 1.48% (78.8 mW)             |
| Outline (frozen)                     | rectangle about 1.5:1, channels 10 um | 189.97 x 287.55 um (54,626 um2), 1.514:1, spine 9.72 um   | the same, compared at every level                         |
| DRC and LVS                          | clean                                 | DRC 0 and LVS pass at every level                         | DRC 0 and LVS pass at every level                         |

Port skew is given at SS, TT and FF for the top and at SS for the partitions, in the functional
mode. The base's top skew is the core reset synchronizer's second register, 40 ps ahead of the
mean of the top's port registers; in run 15 it was 31.0 / 33.9 / 35.3 ps. The channel's
utilization with the final revision is 57.2% after placement against the specification's
starting figure of 56%, and 60.1% once the tree, hold buffers and ECO are in; the scene's
netlist and layout are the base's. The base's channel did not repeat run 15 (Status), so
the base's figures differ from run 15's by a few picoseconds and cells.

## Sign-off verdicts of release 1.0

| Level         | Base (run 17)               | Final revision (run 17)       |
|---------------|-----------------------------|-------------------------------|
| `rte_channel` | SIGNOFF PASS, 28 checks     | SIGNOFF PASS, 29 checks       |
| `rte_scene`   | SIGNOFF PASS, 28 checks     | SIGNOFF PASS, 29 checks       |
| `rte_core`    | SIGNOFF PASS, 29 checks     | SIGNOFF PASS, 30 checks       |

The final revision's runs add the `frozen` check: each layout keeps the ports, pin shapes, pin
order and outline of the base's signed-off database (the scene's table starts from the base's
DEF, since its layout is the base's). The final revision's channel was placed and routed
again in the frozen outline (5,010 cells added, 3,582 removed against the base's layout); the
scene was carried over after `make drop-scene-equiv` proved its netlist equal to the base's
(16,832 of 16,832 points); the top was built again on the final revision's partition views
(135 cells added, 116 removed, 152 resized and 2,573 moved against the base's top).

The project's own checks pass on both revisions: scan shift through every chain at every
level, the four-state reset simulation on the RTL, synthesized and final netlists of every
level, flat timing of the top with all five partitions in both modes at SS, TT and FF, and the
target check (run 17 record, section 5). The final revision's worst flat hold is +1.1 ps at FF
inside the scene (its worst path across a partition boundary +5.2 ps); the base's is +0.9 ps at
FF from the scene's `tap_phase[63]` to the top's `channel_tap_phase[255]` register.

`make compare` found each level's final databases of both revisions identical in die and core
outline, every signal and supply pin (name, layer, shape, edge) and every macro and partition
instance (master, origin, orientation): 262 pins and 1 SRAM in the channel, 231 pins and 4 SRAMs
in the scene, 367 pins and 5 partitions at the top (run 17; LAYOUT COMPARISON PASS at each
level).

The top's clock tree is the one designed in the specification's clock tree section. In run 17
the final revision's channels stand 10.8 to 10.9 ps after the top's registers at SS (the base's
7.3 to 7.4 ps) and the scene 2.9 ps (2.7 ps), from the tree step's `cts_balance.txt`; release
1.0's final revision gave the core reset synchronizer one step ahead of each of its two
registers through `eco/drop/flow.patch` (run 16 record, section 3). In release 1.1 both
revisions' flows take that step in `flow/balance.tcl`, and the patch set holds no flow change.

## RTL freeze

The RTL is frozen at commit `6e3f7c6` (the rising-edge trigger and the staged APB request were
its last changes, each from a case of the design review). Later RTL changes need a reason from a
report, a review or a failing test, and CI runs coverage from this point on. The die outline that
the utilization targets give is derived in *Malton-RTE Echo-Synthesis Core: Block Specification*,
section 12.3: 189.97 x 287.55 um (1.514:1), with the channel outline taken from the final
revision at 56% and a 4.32 um strip for the stream inputs' port buffers west of the scene.

## Status

Closed: the block specification, the interface with its register map and
collision outcomes, the design review with its nineteen findings, the reference model, the RTL
of every level with eight scatterers, the testbench (its twelve runs pass on the RTL, and the
mutant and coverage bars are met at every level), the layout, sign-off and release runs of
every level of both revisions, the project's own checks on both, the comparison of the
revisions, and the hand-off set of each revision. The outline, pins and macro placement of
every level are frozen in `flow/frozen` and read back by the floorplan of both revisions. The
registers run drives `DROPPED_TRIGGERS` to its limit of 65,535 and checks that it holds there
and clears.

Open:

- The repeat of the whole flow (run 20 record, section 6) compares run 20 with run 19's folder,
  whose tops' last stages came from a second build; no second one-piece build was made beside
  run 20. Every stage output of every level of both revisions was identical.
- The core reset synchronizer's clock step is one buffer ahead of each of its two registers,
  placed by `flow/balance.tcl` in both revisions. In runs 19 and 20 both registers lie within the top's
  worst port skew (at most 31.1 ps at SS against 47.05 ps), but the step is a fixed buffer and
  not a construction that holds the registers within the limit whatever the tree.
- Hold has little margin in the scene: +3.6 ps at FF in its own sign-off run, and the worst flat
  hold of each top with its partitions is +5.9 ps at FF. Every endpoint of the tops' own is at
  least +5 ps in flat timing, as the flat hold round requires.
- The spare cells have been checked against their rule and their exclusion from the scan and
  floorplan checks has been seen to fail on a spare flop taken into the logic, but no trial
  metal-only change has been routed with them (design review, section 3).
- Eight mutants survive the sign-off command's check, listed below. None changes a port, so
  the sign-off bench cannot catch them. The project's property bench, which binds assertions
  into the RTL, catches each of them, but the command does not count it. The lost reset of
  channel mutant 21 shows only from an all-ones start, because no run resets the core while a
  steering pass is in flight.

### Mutant survivors

The scores below are from `signoff run --only bench,mutants` on commit `f367589` for each level.
They equal those of the same run on commit `9c2565f`, before the dropped-trigger count was added,
with the same survivors. The recorded sign-off runs of run 17 list the same survivors at every
level of both revisions (the final revision's channel numbers the lost reset 23, not 21).

| Level         | All modules      | Control logic  | Survivors     |
|---------------|------------------|----------------|---------------|
| `rte_core`    | 30 of 30, 100%   | 18 of 20, 90%  | 95, 106       |
| `rte_scene`   | 29 of 30, 96.7%  | 19 of 20, 95%  | 27, 97        |
| `rte_channel` | 28 of 30, 93.3%  | 18 of 20, 90%  | 8, 21, 95, 97 |

Sign-off refuses a bench that names `dut.` or uses `bind`, and it runs every mutant on a flat
netlist of its level, read without the RTL's assertions. The following table gives the reason
that each survivor stays hidden from the ports, found from the RTL and not proved.

| Level         | Mutant | Change                                                  | Why the ports and registers do not show it |
|---------------|--------|---------------------------------------------------------|--------------------------------------------|
| `rte_core`    | 95     | `~rst_n` stuck at 0 in the steering gate enable of `u_channel2.u_antenna1` | The steering registers keep their value through a core reset. The amplitude registers reset to 0, and the first commit after the reset loads new steering on the edge that takes the commit beat, so the old value only meets an amplitude of 0. |
| `rte_core`    | 106    | `prefetch_start` inverted in the scan of `u_scheduler1` | The scan restarts whenever it is idle and adds reads in free slots. A tap loads a word only while it waits for that word number, and the words that taps wait for are never old enough to be overwritten, so each load gets the word that the tap needs. |
| `rte_scene`   | 27     | reset value 1 in `load_enable[2]` of tap 5              | A word buffer of tap 5 loads during reset. Word buffers have no reset, every word is loaded again before it plays, and the outputs are 0 until the first commit. |
| `rte_scene`   | 97     | `prefetch_valid` of `u_scheduler0` inverted             | As for 106, reads are added in free slots and a fetch can move within its frame. A word read before it is written is loaded again from the packer's write, which comes later in the same window. |
| `rte_channel` | 8, 95  | result gate of scatterer 7 always open (`SE` stuck at 1, or the index compare stuck at 1) | The result register reloads from the last steering stage. That stage holds scatterer 7's values from the end of each pass until the next pass, so the commit at T + 256 takes the right values. |
| `rte_channel` | 97     | `final_valid` stuck at 1                                | The result register that the final index selects reloads the values that it already holds. |
| `rte_channel` | 21     | no reset on `partial_valid`                             | It takes the reset `fetch_valid` one cycle later, so it can open the last stage's gate for one cycle in reset, while `final_valid` stays 0 and no result register loads. |

### Property bench

`make props` runs the twelve runs of the bench with the assertions of `tb/props` bound into the
RTL, each from an all-zeros and an all-ones start. Because the bench holds `scan_en` at 0, a
bench of the clock gate alone (`rte_clock_gate_tb`) drives its enable and `scan_en` at random
under the same gate property. `make props-bad` applies each survivor as a patch
(`tests/cases/mutants`) to a copy of the RTL and requires the run to fail on the named property.
One more patch, which cuts `scan_en` from every clock gate, must fail the clock gate's bench.
Both targets are part of `make ci`, and `make props-drop` runs the first on the final
revision's tree. The table below gives the property that catches each survivor and the
share of the runs that catch it, from `make props props-bad` on 22 December (PROPERTY BENCH
PASS and MUTANT PROPERTIES PASS). `make props-drop` gave PROPERTY BENCH PASS on the same day.

| Survivor      | Property               | What it requires                                                    | Runs that catch it |
|---------------|------------------------|---------------------------------------------------------------------|--------------------|
| core 95       | `antenna_gate_reset`   | the steering and amplitude gates of every antenna open in reset      | 24 of 24           |
| core 106      | `scan_start`           | the prefetch scan leaves its idle state only with `prefetch_start`  | 24 of 24           |
| scene 27      | `tap_load_reset`       | `load_enable` of every tap is 0 after a reset cycle                  | 24 of 24           |
| scene 97      | `prefetch_issue_wait`  | a prefetch read is issued only while the scan waits for it           | 24 of 24           |
| channel 8     | `clock_gate_pulse`     | every gate pulses in a cycle exactly when its enable or `scan_en` was high | 24 of 24     |
| channel 95    | `result_gate_select`   | a result gate opens only with `final_valid` and its own index, one gate at a time | 22 of 24 |
| channel 97    | `steering_stage_valid` | each stage valid flag repeats the one before it a cycle later, 0 after reset | 24 of 24  |
| channel 21    | `steering_stage_valid` | the same                                                            | 12 of 24, all from ones |
| `scan_en` cut | `clock_gate_pulse`     | (clock gate's bench) every gate opens while `scan_en` is high        | 2 of 2             |

The property `prefetch_count` (at most eight prefetch reads after each `prefetch_start`) is the
assertion on the fetch count. It also catches core 106 and scene 97, but it fires after
`scan_start` and `prefetch_issue_wait`, and the first failure ends a run. The property bench
has these weaknesses:

- `antenna_gate_reset` and `tap_gate_reset` restate the RTL's enable expressions. The
  register-value properties beside them (`antenna_register_reset`, `tap_register_reset`) check
  the outcome.
- The core's bench holds `scan_en` at 0, so the half of `clock_gate_pulse` that opens a gate
  while `scan_en` is high is exercised only on the clock gate's own bench, not inside the core.
  The own scan shift check shifts every chain of each level's netlists with `scan_en` high.
- Channel 95 is not caught in `reset_pulses`, which has no steering pass, and channel 21 only
  from the all-ones start (Status above).
- The property bench runs outside the sign-off command, so the scores in the first table stay
  as they are.

## Tools

The following tools are needed and are expected on the machine:

- Yosys with the built-in `read_slang` front end
- OpenROAD
- Verilator 5 and Icarus Verilog 13
- KLayout
- Python 3 with numpy
- the sign-off command `signoff`

Only a `signoff` verdict of SIGNOFF PASS at every level counts as signed off.

## Running

| Command                  | What it does                                                                                                                               |
|--------------------------|--------------------------------------------------------------------------------------------------------------------------------------------|
| `make ci`                | what CI runs: the bench, mutants and coverage through `signoff`, placement of the channel partition, early checks, the floorplan check, the comparison's bad case, and the property bench on the RTL and its mutants |
| `make -j4 signoff`       | rebuilds release 1.1 of every level of both revisions from a clean checkout and release 1.2 on it in one make graph, runs `signoff` and the own checks on each, then compares them and builds the hand-off sets (release 1.1 alone: 2 h 49 min in run 20; release 1.2 not yet run in one piece) |
| `make signoff-1_1`       | rebuilds and signs off release 1.1 alone, as it was released |
| `make props`             | runs the bench with the properties of `tb/props/rte_props.sv` bound into the RTL, from all-zeros and all-ones starts                  |
| `make props-bad`         | applies each mutant survivor of `tests/cases/mutants` to a copy of the RTL and requires its property to fail                             |
| `make cases`             | regenerates the test vectors in `tests/cases/` from the model                                                                              |
| `make handoff`           | builds and checks the base hand-off set of every level: GDS, netlist, SPEF, LEF, Liberty, stand-alone SDC, outline DEF, pin table, budgets |
| `make handoff-drop`      | the same for the final revision, from the databases of `build/drop/build`                                                                  |
| `make handoff-check-bad` | shows that the hand-off check and both read-backs fail on damaged copies of the base set                                                   |
| `make drop-tree`         | writes the final revision's tree, a patched copy of the repository, in `build/drop`                                                        |
| `make drop-gds`          | builds the final revision's levels in the tree, with the scene carried over from the base once `make drop-scene-equiv` passes              |
| `make drop-checks`       | runs the own checks (scan, reset, flat timing, targets, spares) on the final revision in the tree                                          |
| `make check-spares`      | checks every level's spare cells against the rule of the specification's section 16 (part of `make checks`)                               |
| `scripts/compare_builds.py A B LEVEL STAGE` | compares one level's stage outputs in two build folders, byte for byte (global routing by its DEF and guides) |
| `make compare`           | compares outline, pins and macro placement of both revisions at every level                                                                |
| `make freeze`            | writes the frozen outline, pin and macro files of `flow/frozen` again from the signed-off databases (on purpose only)                      |

## Documents

The documents are kept in `doc/` as reStructuredText.

| Document                | Contents                                                  |
|-------------------------|-----------------------------------------------------------|
| `doc/specification.rst` | block specification, with floorplan, clocking and budgets |
| `doc/interface.rst`     | ports, registers, reset behaviour and collision outcomes  |
| `doc/design_review.rst` | design review findings, fixes and coverage                |
| `doc/integration.rst`   | integration notes for the chip                            |
