# Malton-RTE echo-synthesis core

Malton-RTE is the echo-synthesis core of an eight-channel MIMO radar target emulator, built in
ASAP7 at 1.0625 GHz. It turns the radar's transmit signal (12-bit I/Q, one sample a cycle) into
the delayed, Doppler-shifted and steered echoes of eight scatterers on eight receive
antennas, with scenes loaded over APB3 and stepped by the chirp trigger. The core has three
levels: the top `rte_core`, one scene partition `rte_scene` and four channel partitions
`rte_channel`.

![Routed channel partition, cells coloured by unit](runs/rte_channel_final.png)

The picture shows one routed channel partition (run 4 in `runs/index.rst`). The top level has not
been routed yet.

**The design is not signed off.** No level has passed sign-off yet.

## Targets and results

The targets of the specification are listed below with the measured results. Figures marked
RTL come from the testbench on the RTL (`+test=workload`). Figures marked placed come from run 2
(placed databases with ideal clocks, before clock tree and routing), and figures marked routed from
run 4 (the channel partition, extracted, in its whole sign-off run). The runs are listed in
`runs/index.rst`.

| Target                               | Specification                         | Measured                                               |
|--------------------------------------|---------------------------------------|--------------------------------------------------------|
| Core clock, setup at SS 0.63 V 100 C | 941 ps (1.0625 GHz), 5% OCV, 28 ps    | WNS +0.1 ps (placed); channel +25.3 ps (routed)        |
| Hold at SS and FF                    | 8 ps uncertainty, 5% OCV              | channel +5.4 ps at FF, every mode (routed, after ECO)  |
| APB clock                            | 10 ns, asynchronous                   | not yet run                                            |
| Throughput                           | 1 sample per cycle on every output    | 1.0 (RTL)                                              |
| Latency at minimum delay             | at most 44 cycles (36 planned)        | 36 (RTL)                                               |
| Latency spread across outputs        | 0 cycles                              | 0 (RTL)                                                |
| Port budgets                         | 380 ps in, 425 ps out, APB 4.0 ns     | not yet run                                            |
| Placed cells                         | about 121,000                         | 132,909 (placed)                                       |
| Utilization, both partitions         | 56% with the final revision           | channel 58.2% with taps (base, routed); scene 57.5% (placed) |
| SLVT share at each level             | at most 32% (25% planned)             | 2.3% or less (placed)                                  |
| Static IR drop per rail              | 3% (1.5% top, 1.5% partition)         | channel 0.28% (routed, after ECO); top not yet run     |
| Outline                              | rectangle about 1.5:1, channels 10 um | 185.66 x 287.55 um, 1.549:1, spine 9.72 um (derived; the top is not yet re-placed) |
| DRC and LVS                          | clean                                 | channel clean (routed); scene and top not yet run      |

## Status

Closed: the block specification, the interface with its register map and collision outcomes,
the design review of the plan, the reference model, the RTL of every level with eight
scatterers, and the testbench. Its twelve runs pass on the RTL in about 11 s, and the mutant and
coverage bars are met at every level (top: 30 of 30 and 18 of 20 mutants, 99.9% of lines and
99.7% of branches). The channel outline is taken from the final revision at 56% (design review
R10), which puts the base channel near 54% rather than the planned 52%, because the final
revision adds only 3.7% to the channel.

Open:

- The channel partition is routed to GDS. Its whole run (run 4) failed only on the scan enable
  tree, which a scripted ECO stage repaired; timing, power and IR pass after it, but the whole
  run has not been repeated. The scene is routed with three spacing markers at its SRAM joints
  and -21.6 ps of setup, and needs a gap between its stacked SRAMs. The top has not been routed.
- The final revision passes its bench at every level but has not been placed or routed.
- The two mutant survivors that remain change nothing at the ports (a steering value multiplied
  by an amplitude of zero, and extra reads in free slots). The bench does not reach the
  saturation of the dropped-trigger count (65,535 triggers).
- Every open sign-off item stands in `signoff/pending` with its figure.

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

| Command        | What it does                                                                                                        |
|----------------|---------------------------------------------------------------------------------------------------------------------|
| `make ci`      | what CI runs: the bench through `signoff`, placement of the channel partition, early checks and the floorplan check |
| `make signoff` | rebuilds every level from a clean checkout and runs `signoff` on each (hours)                                       |
| `make cases`   | regenerates the test vectors in `tests/cases/` from the model                                                       |
| `make handoff` | builds the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC)                                                   |

## Documents

The documents are kept in `doc/` as reStructuredText.

| Document                | Contents                                                  |
|-------------------------|-----------------------------------------------------------|
| `doc/specification.rst` | block specification, with floorplan, clocking and budgets |
| `doc/interface.rst`     | ports, registers, reset behaviour and collision outcomes  |
| `doc/design_review.rst` | design review findings, fixes and coverage                |
| `doc/integration.rst`   | integration notes for the chip                            |
