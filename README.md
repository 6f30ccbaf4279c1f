# Malton-RTE echo-synthesis core

Malton-RTE is the echo-synthesis core of an eight-channel MIMO radar target emulator, built in
ASAP7 at 1.0625 GHz. It turns the radar's transmit signal (12-bit I/Q, one sample a cycle) into
the delayed, Doppler-shifted and steered echoes of eight scatterers on eight receive
antennas, with scenes loaded over APB3 and stepped by the chirp trigger. The core has three
levels: the top `rte_core`, one scene partition `rte_scene` and four channel partitions
`rte_channel`. It is delivered in two revisions in the same outline, pins and macro placement:
the azimuth-only base, and the final revision, which adds elevation steering and is built from
the base's sources by the patch set in `eco/drop`.

![Routed top level of the final revision with the scene partition and four channel partitions, top cells coloured by unit](runs/rte_core_drop_run17_final.png)

The picture shows the routed top level of the final revision (run 17 in `runs/index.rst`, its
second build of the top), with the partitions as blocks and the top's cells coloured by unit.
The base's top of run 17 is `runs/rte_core_run17_final.png` (runs 15 and 16's tops are
`runs/rte_core_final.png` and `runs/rte_core_drop_final.png`). The partitions' pictures are
`runs/rte_channel_run17_final.png` for the base's channel of run 17,
`runs/rte_channel_drop_final.png` and `runs/rte_channel_final.png` for the channels of runs 16
and 15 (run 17's final channel repeats run 16's), and `runs/rte_scene_final.png` for the scene,
whose layout both revisions share.

**Both revisions are signed off and released.** In run 17 (`runs/both_revisions.rst`), both
revisions were built from a clean checkout in one clone and one build folder. `signoff run
--record` gave SIGNOFF PASS at `rte_channel`, `rte_scene` and `rte_core` of each revision,
`signoff run --release` gave SIGNOFF PASS at every level of each revision, the project's own
checks (scan shift, four-state reset simulation, flat timing of the top with its partitions,
targets) passed on both, and `scripts/compare_layouts.tcl` found the revisions identical in
outline, pins and macro and partition placement at every level. `make handoff` and `make
handoff-drop` built the hand-off set of each revision, and each passed its check.

Run 17 began as one `make -j4 signoff` at commit `7260c7b`, which was stopped after 5 h and
resumed target by target in the same build folder (Release 1.0). The final revision's top
was built twice: with one flat hold round (`flow/flat_hold.tcl`) it signed off but its flat
timing missed hold by 2.9 ps at FF on a register that the round had not touched, so commit
`8e847e2` repeats the round until it finds nothing to repair, and the second build, from the
same second ECO round's database, passed everything.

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

One `make signoff` of both revisions has not run from start to end in one invocation. From the
stage times of run 17, one uninterrupted `make -j4 signoff` is estimated at about 8 h on
this machine (the base's scene alone took 4 h 28 min to its views beside the two channels and a
CI check); that figure is an estimate, not a measurement. The detailed router's CPU times put a
floor under it: at the best parallel speed-up measured at eight threads, the scene's routing
and the final revision's top after it need about 6 h even on a free machine, and jobs here are
stopped after at most 6 h (run record, section 9). A stopped run resumes where it ended, since
every stage is redone only when its inputs' content changes.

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

## Targets and results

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

## Sign-off verdicts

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
7.3 to 7.4 ps) and the scene 2.9 ps (2.7 ps), from the tree step's `cts_balance.txt`; the final
revision's flow gives the core reset synchronizer one step ahead of each of its two registers
(`eco/drop/flow.patch`; run 16 record, section 3).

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

- Release 1.1 is not built. The flow for it has landed: spare cells at every level
  (`flow/spares.tcl`, specification section 16), no mirroring step, the core reset
  synchronizer's clock step and the flat hold round in both revisions, and a CI check of the
  stage stamps (`make stamps`, `make stamps-bad`). Only the base's two partitions have been
  built with it, to global routing (channel 44 spare clusters, 70.6 um2, 1.69% of the cells at
  insertion, setup -14.6 ps at SS; scene 27 clusters, setup -32.7 ps at SS and hold -3.4 ps at
  FF before the ECO rounds). The one-piece `make -j4 signoff` of both revisions, the repeated
  builds and the spare-cell checks that the design review's third section lists have not run.
  Until then the release is 1.0, whose layouts have no spare cells, and the items below that
  name the flow of 1.0 describe it.
- One `make signoff` of both revisions has not run from start to end in one invocation (Release
  1.0 above): run 17 was stopped after 5 h and resumed target by target, and its final revision's top was
  built again after a flow change.
- The base's channel did not repeat run 15 in run 17 from unchanged inputs: global routing's
  repair gave hold +16.2 ps at SS where runs 11 and 15 gave +16.4 ps, and the routed channel
  differs (31,163 cells, setup +22.9 ps, hold +7.8 ps at FF, still signed off). The base's top
  of run 17 differs from run 15's with it. Run 18 found the cause: the placer's mirroring step
  at the end of the clock tree stage (`optimize_mirroring`) gives one of two databases from a
  byte-identical input, also with one thread. Without the step, two channel builds side by side
  gave byte-identical databases at every stage to GDS, and the channel signed off (SIGNOFF PASS,
  29 checks, not recorded; setup +20.6 ps, hold +7.3 ps, 31,121 cells). Taking the step out
  changes every level's layout and needs a new run of both revisions to a release, so the flow
  keeps it. Until then a rebuild can differ from the signed-off databases.
- Flat hold at FF has little margin in both revisions: +0.9 ps on the base's scene-to-top
  paths, which its flow does not repair against flat timing, and +1.1 ps inside the scene in
  both. The top met hold on the partitions' views by +7.4 ps (base) and +10.4 ps (final).
- The final revision's top differs from the base's flow by one patch, `eco/drop/flow.patch`,
  which names the two registers of the core reset synchronizer for a clock step and turns on
  the flat hold rounds. A rule that decided the step from a measured lead was tried and could
  not tell the revisions apart on estimates before routing (run 16 record, section 3).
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
| `make -j4 signoff`       | rebuilds every level of both revisions from a clean checkout, runs `signoff` and the own checks on each, then compares them (hours)       |
| `make props`             | runs the bench with the properties of `tb/props/rte_props.sv` bound into the RTL, from all-zeros and all-ones starts                  |
| `make props-bad`         | applies each mutant survivor of `tests/cases/mutants` to a copy of the RTL and requires its property to fail                             |
| `make cases`             | regenerates the test vectors in `tests/cases/` from the model                                                                              |
| `make handoff`           | builds and checks the base hand-off set of every level: GDS, netlist, SPEF, LEF, Liberty, stand-alone SDC, outline DEF, pin table, budgets |
| `make handoff-drop`      | the same for the final revision, from the databases of `build/drop/build`                                                                  |
| `make handoff-check-bad` | shows that the hand-off check and both read-backs fail on damaged copies of the base set                                                   |
| `make drop-tree`         | writes the final revision's tree, a patched copy of the repository, in `build/drop`                                                        |
| `make drop-gds`          | builds the final revision's levels in the tree, with the scene carried over from the base once `make drop-scene-equiv` passes              |
| `make drop-checks`       | runs the own checks (scan, reset, flat timing, targets) on the final revision in the tree                                                  |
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
