# Malton-RTE echo-synthesis core

Malton-RTE is the echo-synthesis core of an eight-channel MIMO radar target emulator, built in
ASAP7 at 1.0625 GHz. It turns the radar's transmit signal (12-bit I/Q, one sample a cycle) into
the delayed, Doppler-shifted and steered echoes of eight scatterers on eight receive
antennas, with scenes loaded over APB3 and stepped by the chirp trigger. The core has three
levels: the top `rte_core`, one scene partition `rte_scene` and four channel partitions
`rte_channel`.

![Routed top level with the scene partition and four channel partitions, top cells coloured by unit](runs/rte_core_final.png)

The picture shows the routed top level of the clean build (run 15 in `runs/index.rst`), with the
partitions as blocks and the top's cells coloured by unit. The partitions' own pictures are `runs/rte_scene_final.png` and
`runs/rte_channel_final.png`.

**The base is signed off.** One `make -j3 signoff` from a clean checkout (run 15) gave SIGNOFF
PASS at `rte_channel`, `rte_scene` and `rte_core`, and the project's own checks passed on it. The
final revision has not been placed or routed, so the block as delivered in both revisions is not
yet signed off.

## Targets and results

The targets of the specification are listed below with the measured results. Figures marked RTL
come from the testbench on the RTL (`+test=workload`). The others come from the whole sign-off
runs of the clean build (run 15 in `runs/index.rst`, `make -j3 signoff` from a clean checkout of
commit `a9fe537`), on extracted parasitics, except the placed cell counts and
utilizations, which the flow reports.

| Target                               | Specification                         | Measured (routed, extracted)                                                                                |
|--------------------------------------|---------------------------------------|-------------------------------------------------------------------------------------------------------------|
| Core clock, setup at SS 0.63 V 100 C | 941 ps (1.0625 GHz), 5% OCV, 28 ps    | channel +22.4 ps, scene +8.6 ps, top +143.7 ps                                                              |
| Hold at SS and FF, every mode        | 8 ps uncertainty, 5% OCV              | channel +7.3 ps, scene +1.1 ps, top +10.2 ps                                                                |
| APB clock                            | 10 ns, asynchronous                   | setup met in both modes at every level                                                                      |
| Throughput                           | 1 sample per cycle on every output    | 1.0 (RTL)                                                                                                   |
| Latency at minimum delay             | at most 44 cycles (36 planned)        | 36 (RTL)                                                                                                    |
| Latency spread across outputs        | 0 cycles                              | 0 (RTL)                                                                                                     |
| Port budgets                         | 380 ps in, 425 ps out, APB 4.0 ns     | met in both modes at every level                                                                            |
| Port skew (5% of the period)         | 47.05 ps at SS, TT and FF             | top 31.0 / 33.9 / 35.3 ps at SS / TT / FF; channel 19.6 ps; scene 28.4 ps                                   |
| Placed cells                         | about 121,000                         | 132,796 placed, 146,221 after trees, repair and ECO (top 3,197 of its own)                                  |
| Utilization, both partitions         | 56% with the final revision           | channel 55.3% placed, 57.9% final; scene 57.7% placed, 62.1% final                                          |
| SLVT share at each level             | at most 32% (25% planned)             | channel 1.6%, scene 4.5%, top 0.1%                                                                          |
| Static IR drop per rail              | 3% (1.5% top, 1.5% partition)         | channel 0.71%, scene 0.49%, top 1.48% (79.0 mW at TT on the workload, top and partitions)                   |
| Outline (frozen)                     | rectangle about 1.5:1, channels 10 um | 189.97 x 287.55 um (54,626 um2), 1.514:1, spine 9.72 um; scene 36.94 x 269.73 um, channel 126.58 x 69.12 um |
| DRC and LVS                          | clean                                 | DRC 0 violations and LVS pass at every level                                                                |

## Sign-off verdicts

Each level's verdict from the whole `signoff run --record` of the clean build is given below.

| Level         | Verdict            | Checks                       | Run    |
|---------------|--------------------|------------------------------|--------|
| `rte_channel` | SIGNOFF PASS       | 28 pass                      | run 15 |
| `rte_scene`   | SIGNOFF PASS       | 28 pass                      | run 15 |
| `rte_core`    | SIGNOFF PASS       | 29 pass                      | run 15 |

The project's own checks ran in the same run (`make checks`) on the final netlists, databases
and extracted parasitics: scan shift through every chain passes at every level; the four-state
reset simulation passes on the RTL, synthesized and final netlists of every level; the target
check passes (utilization, SLVT share, outline, channels between partitions, layers, orientation,
pin edges; insertion and skew are reported); flat timing of the top with all five partitions
passes in both modes at SS, TT and FF (setup +8.6 ps at SS, hold +1.1 ps at FF, every loaded
driver annotated). Its worst boundary paths are +12.0 ps of hold at FF and +172.1 ps of setup
at SS.

The hand-off set of the base (`make handoff`: GDS, netlists, SPEF, LEF, Liberty at SS, TT and FF,
stand-alone SDC of each mode read back in a clean timer session, outline DEF, pin table and the
partitions' port budgets) was built from the databases of run 15, and its check passed on all
47 files.

The top's clock tree is the one designed in the specification's clock tree section: the output
alignment registers are placed beside their pins, a trunk placed by script feeds nine register
taps, and the partitions are balanced on their own mean clock arrival. Before its hold repair
the tree step found 101 endpoints (worst -24.9 ps at SS, -21.1 ps at FF) against 896 in run 12;
it inserted 162 hold buffers against 3,316, and the whole top holds 3,197 cells of its own
against 7,329. `flow/port_balance.tcl` is removed.

## RTL freeze

The RTL is frozen at commit `6e3f7c6` (the rising-edge trigger and the staged APB request were
its last changes, each from a case of the design review). Later RTL changes need a reason from a
report, a review or a failing test, and CI runs coverage from this point on. The die outline that
the utilization targets give is derived in *Malton-RTE Echo-Synthesis Core: Block Specification*,
section 12.3: 189.97 x 287.55 um (1.514:1), with the channel outline taken from the final
revision at 56% and a 4.32 um strip for the stream inputs' port buffers west of the scene.

## Status

Closed: the block specification, the interface with its register map and collision outcomes,
the design review with its nineteen findings (four of them from the review of the top's clock
structure), the reference model, the RTL of every level with eight scatterers, and the
testbench. Its twelve runs pass on the RTL, and the mutant and coverage bars are met at every
level. The registers run drives `DROPPED_TRIGGERS` to its limit of 65,535 and checks that it
holds there and clears. The outline, pins and macro placement of every level are frozen in
`flow/frozen` and read back by the floorplan; in run 15 `scripts/compare_layouts.tcl` found each
level's final database and its floorplan identical in outline, pins and macro placement. The
top's port skew and the flat hold at the reset input, open after run 12, are closed by the
designed clock trunk (records of runs 13 and 15).

Open:

- The final revision is built by the make targets and checked by the sign-off configurations
  with their `[frozen]` tables, but none of its levels has been placed or routed (record of run
  14), so the comparison of both revisions and their release runs have not been made.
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
| `make signoff`           | rebuilds every level of both revisions from a clean checkout, runs `signoff` and the own checks on each, then compares them (hours)       |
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
