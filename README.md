# Malton-RTE echo-synthesis core

Malton-RTE is the echo-synthesis core of an eight-channel MIMO radar target emulator, built in
ASAP7 at 1.0625 GHz. It turns the radar's transmit signal (12-bit I/Q, one sample a cycle) into
the delayed, Doppler-shifted and steered echoes of eight scatterers on eight receive
antennas, with scenes loaded over APB3 and stepped by the chirp trigger. The core has three
levels: the top `rte_core`, one scene partition `rte_scene` and four channel partitions
`rte_channel`. It is delivered in two revisions in the same outline, pins and macro placement:
the azimuth-only base, and the final revision, which adds elevation steering and is built from
the base's sources by the patch set in `eco/drop`.

![Routed top level of the final revision with the scene partition and four channel partitions, top cells coloured by unit](runs/rte_core_drop_final.png)

The picture shows the routed top level of the final revision (run 16 in `runs/index.rst`), with
the partitions as blocks and the top's cells coloured by unit. The base's top is
`runs/rte_core_final.png` (run 15). The partitions' pictures are `runs/rte_channel_final.png`
and `runs/rte_channel_drop_final.png` for the channel of each revision, and
`runs/rte_scene_final.png` for the scene, whose layout both revisions share.

**The base is signed off and released; the final revision passes sign-off but one own check
misses.** `signoff run --record` gave SIGNOFF PASS at `rte_channel`, `rte_scene` and `rte_core`
of the base (run 15) and SIGNOFF PASS at every level of the final revision (run 16), and
`scripts/compare_layouts.tcl` found both revisions identical in outline, pins and macro and
partition placement at every level. The project's own checks passed on the base; on the final
revision, flat timing of the top with its partitions misses hold by 1.1 ps at FF on one path
from the scene into the top (FLAT TIMING FAIL), while scan, reset and targets pass. `signoff
run --release` gave SIGNOFF PASS at every level of the base and SIGNOFF PASS at the channel and the scene (the top's release run had not finished when this commit was made) of the final
revision.

The final revision's flow now repairs that miss with a third ECO round on its routed top
(`flow/flat_hold.tcl`, *Malton-RTE Echo-Synthesis Core: Block Specification*, section 15).
Run 17, one `make -j4 signoff` of both revisions from a clean checkout at commit `7260c7b`,
was stopped before either top was built (`runs/both_revisions.rst`): the channel and the scene
of both revisions were built again (the final revision's scene carried over after its proof) and
passed `signoff run --record` and `signoff run --release`, and the final revision's top, with
the new round, had not yet run. The final revision's channel and the base's scene repeated
runs 16 and 15 figure for figure; the base's channel did not (Status). The figures in the tables below stay those of runs 15 and 16, whose tops were built
on those partitions.

## Release 1.0

Release 1.0 is the commit that carries this section. The base is released with it; the final
revision is delivered with it but is not released while its flat timing misses (Status). The
figures come from two builds in one clone and one build folder:

- Run 15, the base: one `make -j3 signoff` from a clean checkout at commit `a9fe537`, 6 h 40 min
  on a machine shared with trial runs. The base's stage inputs (RTL, constraints, frozen
  floorplans, flow scripts) are the same at the release commit: a make at commits `7d018de`,
  `925efb3` and `f173e7d` ran the top's tree step again (its stamp lists
  `flow/balance.tcl`, edited and restored in between) and each time wrote a `cts.odb` with the
  MD5 sum of run 15, so no later stage ran.
- Run 16, the final revision: built by the same Makefile's targets (`drop-gds-rte_channel`,
  `drop-scene`, `drop-gds-rte_core`, `signoff-drop-rte_channel`, `signoff-drop-rte_scene`, the
  top's sign-off run and `make -C build/drop checks`) in that build folder, since each
  `[frozen]` table starts from the base's signed-off databases. The channel and scene were built at
  `7d018de`, the top at `f173e7d`.

One `make signoff` of both revisions from a clean checkout has not yet run in one piece: the
base's part took 6 h 40 min (run 15), and the final revision's part about 4 h in run 16
(channel 1 h 42 min, top 1 h 1 min, its sign-off run 76 min, checks about 45 min). Run 17
started one with `-j4`, which builds the final revision's channel beside the base's
partitions, and was stopped after 5 h 1 min, 13:46 to 18:47 (`runs/both_revisions.rst`). Its
longest chain is the base's scene, the final revision's top after it, and that top's sign-off
run: the scene alone took 4 h 28 min to its views beside the two channels and a CI check
(detailed route 2 h 3 min, the two ECO rounds 1 h 6 min and 52 min), so a whole run takes
about seven hours or more on this machine; that figure is an estimate from run 17's stages, not
a measurement.

`signoff run --release` (each in a folder of its own, after the recorded runs):

| Level         | Base                          | Final revision                |
|---------------|-------------------------------|-------------------------------|
| `rte_channel` | SIGNOFF PASS, 29 checks       | SIGNOFF PASS, 30 checks       |
| `rte_scene`   | SIGNOFF PASS, 29 checks       | SIGNOFF PASS, 30 checks       |
| `rte_core`    | SIGNOFF PASS, 30 checks       | not finished when this commit was made |

The base's release runs were made at commit `7d018de` on run 15's databases, the final
revision's partitions at `925efb3` and its top at `f173e7d`, on run 16's. The final
revision's runs count `frozen` among their checks, which the base's configurations do not have.

Hand-off: `make handoff` and `make handoff-drop` built the set of each revision (GDS, netlist,
SPEF at SS, TT and FF, LEF, Liberty at SS, TT and FF, stand-alone SDC of each mode read back in
a clean timer session, outline DEF, pin table, and the partitions' port budgets). The checks
passed on all 47 files of each revision (HANDOFF CHECK PASS: 47 of 47 in build/handoff/base and in build/handoff/drop; each of the six SDC read-backs and three pin read-backs of each revision passed).

## Targets and results

The targets of the specification are listed below with the measured results of both
revisions, base first. Figures marked RTL come from the testbench on the RTL
(`+test=workload`); the final revision's bench gives the same three figures in its sign-off
runs. The others come from the whole recorded sign-off runs, run 15 for the base and run 16 for
the final revision, on extracted parasitics, except the utilizations, which the flow reports
and the own target check repeats.

| Target                               | Specification                         | Base (run 15)                                             | Final revision (run 16)                                   |
|--------------------------------------|---------------------------------------|-----------------------------------------------------------|-----------------------------------------------------------|
| Core clock, setup at SS 0.63 V 100 C | 941 ps (1.0625 GHz), 5% OCV, 28 ps    | channel +22.4 ps, scene +8.6 ps, top +143.7 ps            | channel +31.6 ps, scene +8.6 ps, top +82.6 ps            |
| Hold at SS and FF, every mode        | 8 ps uncertainty, 5% OCV              | channel +7.3 ps, scene +1.1 ps, top +10.2 ps              | channel +6.2 ps, scene +1.1 ps, top +5.3 ps              |
| APB clock                            | 10 ns, asynchronous                   | met in both modes at every level                          | met in both modes at every level                          |
| Throughput                           | 1 sample per cycle on every output    | 1.0 (RTL)                                                 | 1.0                                                       |
| Latency at minimum delay             | at most 44 cycles (36 planned)        | 36 (RTL)                                                  | 36                                                        |
| Latency spread across outputs        | 0 cycles                              | 0 (RTL)                                                   | 0                                                         |
| Port budgets                         | 380 ps in, 425 ps out, APB 4.0 ns     | met in both modes at every level                          | met in both modes at every level                          |
| Port skew (5% of the period)         | 47.05 ps at SS, TT and FF             | top 31.0 / 33.9 / 35.3 ps; channel 18.4; scene 28.4       | top 28.0 / 28.5 / 32.3 ps; channel 12.3; scene 28.4       |
| Placed cells                         | about 121,000                         | 146,221 after trees, repair and ECO (top 3,197 own)       | 151,960 after trees, repair and ECO (top 3,216 own)                         |
| Utilization, both partitions         | 56% with the final revision           | channel 57.9%, scene 62.1% final                          | channel 57.2% placed, 60.1% final; scene 62.1% final     |
| SLVT share at each level             | at most 32% (25% planned)             | channel 1.6%, scene 4.5%, top 0.1%                        | channel 1.7%, scene 4.5%, top 0.1%                        |
| Static IR drop per rail              | 3% (1.5% top, 1.5% partition)         | channel 0.71%, scene 0.49%, top 1.48% (79.0 mW)           | channel 0.47%, scene 0.49%, top 1.48% (78.8 mW)             |
| Outline (frozen)                     | rectangle about 1.5:1, channels 10 um | 189.97 x 287.55 um (54,626 um2), 1.514:1, spine 9.72 um   | the same, compared at every level                         |
| DRC and LVS                          | clean                                 | DRC 0 and LVS pass at every level                         | DRC 0 and LVS pass at every level                         |

The base channel's port skew was given as 19.6 ps in earlier versions of this file; run 15's
report gives 18.4 ps at SS. The channel's utilization with the final revision is 57.2% after
placement against the specification's starting figure of 56%, and 60.1% once the tree, hold
buffers and ECO are in; the scene's netlist and layout are the base's.

## Sign-off verdicts

| Level         | Base (run 15)               | Final revision (run 16)       |
|---------------|-----------------------------|-------------------------------|
| `rte_channel` | SIGNOFF PASS, 28 checks     | SIGNOFF PASS, 29 checks       |
| `rte_scene`   | SIGNOFF PASS, 28 checks     | SIGNOFF PASS, 29 checks       |
| `rte_core`    | SIGNOFF PASS, 29 checks     | SIGNOFF PASS, 30 checks |

The final revision's runs add the `frozen` check: each layout keeps the ports, pin shapes, pin
order and outline of the base's signed-off database (the scene's table starts from the base's
DEF, since its layout is the base's). The final revision's channel was placed and routed
again in the frozen outline (5,010 cells added, 3,580 removed against the base's layout); the
scene was carried over after `make drop-scene-equiv` proved its netlist equal to the base's
(16,832 of 16,832 points); the top was built again on the final revision's partition views.

The project's own checks: scan shift through every chain at every level, the four-state
reset simulation on the RTL, synthesized and final netlists of every level, and the target
check pass on both revisions. Flat timing of the top with all five partitions, in both modes at
SS, TT and FF, passes on the base (setup +8.6 ps at SS, hold +1.1 ps at FF; run 15) and fails on
the final revision: setup +8.6 ps at SS, hold -1.1 ps at FF on the path from the scene's
`rec_index[3]` to the top's `channel_rec_index[11]` register (run 16).

`make compare` found each level's final databases of both revisions identical in die and core
outline, every signal and supply pin (name, layer, shape, edge) and every macro and partition
instance (master, origin, orientation): 262 pins and 1 SRAM in the channel, 231 pins and 4 SRAMs
in the scene, 367 pins and 5 partitions at the top (run 16; LAYOUT COMPARISON PASS at each
level).

The top's clock tree is the one designed in the specification's clock tree section. In the
final revision the channels stand 10.9 ps after the top's registers at SS (the base's 7.6 ps),
and the final revision's flow gives the core reset synchronizer one step ahead of each of its
two registers (`eco/drop/flow.patch`; run 16 record, section 3).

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
mutant and coverage bars are met at every level), the layout and sign-off of every level of both
revisions, the comparison of the revisions, the hand-off set of each revision, and the release
runs of the base. The
outline, pins and macro placement of every level are frozen in `flow/frozen` and read back by
the floorplan of both revisions. The registers run drives `DROPPED_TRIGGERS` to its limit of
65,535 and checks that it holds there and clears.

Open:

- Flat timing of the final revision's top with its partitions misses hold by 1.1 ps at FF (func
  and shift) on one path, `u_scene/rec_index[3]` to the top's `channel_rec_index[11]` register
  (run 16 record, section 5). The top met it on the partitions' views. The repair is now a third
  ECO round of the final revision's top, `flow/flat_hold.tcl`, which puts a hold cell on each of
  the top's own endpoints that flat timing lists below 5 ps. Run 17 was stopped before the
  final revision's top was built, so the round has not yet run in a recorded build. Until a
  build with the round is signed off and its flat timing passes, the final revision is not
  released.
- One `make signoff` of both revisions from a clean checkout was not run in one piece (Release
  1.0 above): the base's part ran as run 15, the final revision's part as run 16 in the same
  build folder, and run 17, which started one, was stopped before the final revision's top
  was signed off.
- The base's channel did not repeat run 15 in run 17 from unchanged inputs: global routing's
  repair gave hold +16.2 ps at SS where runs 11 and 15 gave +16.4 ps, and the routed channel
  differs (31,163 cells, setup +22.9 ps, hold +7.8 ps at FF, still signed off). The cause was
  not found (run 17 record, section 2).
- The final revision's top differs from the base's flow by one patch, `eco/drop/flow.patch`,
  which names the two registers of the core reset synchronizer for a clock step. A rule that
  decided the step from a measured lead was tried and could not tell the revisions apart on
  estimates before routing (run 16 record, section 3).
- Eight mutants survive, listed below. None changes a port or a register, so the bench cannot
  catch them.

### Mutant survivors

The scores below are from `signoff run --only bench,mutants` on commit `f367589` for each level.
They equal those of the same run on commit `9c2565f`, before the dropped-trigger count was added,
with the same survivors.

| Level         | All modules      | Control logic  | Survivors     |
|---------------|------------------|----------------|---------------|
| `rte_core`    | 30 of 30, 100%   | 18 of 20, 90%  | 95, 106       |
| `rte_scene`   | 29 of 30, 96.7%  | 19 of 20, 95%  | 27, 97        |
| `rte_channel` | 28 of 30, 93.3%  | 18 of 20, 90%  | 8, 21, 95, 97 |

An assertion inside the design cannot catch them either. Sign-off refuses a bench that names
`dut.` or uses `bind`, and it runs every mutant on a flat netlist of its level, read without the
RTL's assertions, so neither the clock-gate wrappers nor the scheduler's scan exist there by name.
The following table gives the reason that each survivor stays hidden, found from the RTL and not
proved.

| Level         | Mutant | Change                                                  | Why the ports and registers do not show it |
|---------------|--------|---------------------------------------------------------|--------------------------------------------|
| `rte_core`    | 95     | `~rst_n` stuck at 0 in the steering gate enable of `u_channel2.u_antenna1` | The steering registers keep their value through a core reset. The amplitude registers reset to 0, and the first commit after the reset loads new steering on the edge that takes the commit beat, so the old value only meets an amplitude of 0. |
| `rte_core`    | 106    | `prefetch_start` inverted in the scan of `u_scheduler1` | The scan restarts whenever it is idle and adds reads in free slots. A tap loads a word only while it waits for that word number, and the words that taps wait for are never old enough to be overwritten, so each load gets the word that the tap needs. |
| `rte_scene`   | 27     | reset value 1 in `load_enable[2]` of tap 5              | A word buffer of tap 5 loads during reset. Word buffers have no reset, every word is loaded again before it plays, and the outputs are 0 until the first commit. |
| `rte_scene`   | 97     | `prefetch_valid` of `u_scheduler0` inverted             | As for 106, reads are added in free slots and a fetch can move within its frame. A word read before it is written is loaded again from the packer's write, which comes later in the same window. |
| `rte_channel` | 8, 95  | result gate of scatterer 7 always open (`SE` stuck at 1, or the index compare stuck at 1) | The result register reloads from the last steering stage. That stage holds scatterer 7's values from the end of each pass until the next pass, so the commit at T + 256 takes the right values. |
| `rte_channel` | 97     | `final_valid` stuck at 1                                | The result register that the final index selects reloads the values that it already holds. |
| `rte_channel` | 21     | no reset on `partial_valid`                             | It takes the reset `fetch_valid` one cycle later, so it can open the last stage's gate for one cycle in reset, while `final_valid` stays 0 and no result register loads. |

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
| `make ci`                | what CI runs: the bench, mutants and coverage through `signoff`, placement of the channel partition, early checks, the floorplan check and the comparison's bad case |
| `make -j4 signoff`       | rebuilds every level of both revisions from a clean checkout, runs `signoff` and the own checks on each, then compares them (hours)       |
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
