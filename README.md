# Malton-RTE echo-synthesis core

Malton-RTE is the echo-synthesis core of an eight-channel MIMO radar target emulator, built in
ASAP7 at 1.0625 GHz. It turns the radar's transmit signal (12-bit I/Q, one sample a cycle) into
the delayed, Doppler-shifted and steered echoes of eight scatterers on eight receive
antennas, with scenes loaded over APB3 and stepped by the chirp trigger. The core has three
levels: the top `rte_core`, one scene partition `rte_scene` and four channel partitions
`rte_channel`.

No layout picture is committed yet.

**The design is not signed off.** No level has passed sign-off yet.

## Targets and results

The targets of the specification are listed below with the measured results. Figures marked
RTL come from the testbench on the RTL (`+test=workload`). Figures marked placed come from the
placed databases with ideal clocks and placement parasitics, before clock tree and routing. No
sign-off figure exists yet.

| Target                               | Specification                         | Measured                                               |
|--------------------------------------|---------------------------------------|--------------------------------------------------------|
| Core clock, setup at SS 0.63 V 100 C | 941 ps (1.0625 GHz), 5% OCV, 28 ps    | WNS +0.1 ps (placed)                                   |
| Hold at SS and FF                    | 8 ps uncertainty, 5% OCV              | not yet run                                            |
| APB clock                            | 10 ns, asynchronous                   | not yet run                                            |
| Throughput                           | 1 sample per cycle on every output    | 1.0 (RTL)                                              |
| Latency at minimum delay             | at most 44 cycles (36 planned)        | 36 (RTL)                                               |
| Latency spread across outputs        | 0 cycles                              | 0 (RTL)                                                |
| Port budgets                         | 380 ps in, 425 ps out, APB 4.0 ns     | not yet run                                            |
| Placed cells                         | about 121,000                         | 132,909 (placed)                                       |
| Utilization, both partitions         | 56% with the final revision           | channel 52.8%, scene 57.5% (base, placed)              |
| SLVT share at each level             | at most 32% (25% planned)             | 2.3% or less (placed)                                  |
| Static IR drop per rail              | 3% (1.5% top, 1.5% partition)         | not yet run                                            |
| Outline                              | rectangle about 1.5:1, channels 10 um | 191.05 x 287.55 um, 1.505:1, spine 9.72 um (floorplan) |
| DRC and LVS                          | clean                                 | not yet run                                            |

## Status

Closed: the block specification, the interface with its register map and collision outcomes,
and the design review of the plan, whose eleven findings are fixed in the plan.

Open: every sign-off check at every level, for both the base and the final revision. The first
synthesis of the base with ten scatterers gave 167,080 cells before scan insertion and
placement, against the target of about 121,000, so the scatterer count was set to eight (an
estimated 136,000 cells), which places at 132,909. The eleven testbench runs pass on the RTL
with eight scatterers. The bench does not check scan shift, `test_mode`, saturation of the
dropped-trigger count or the final revision. The flow ends at placement, so clock tree, routing,
extraction, the power grid analysis, DRC and LVS have not been run, and the final revision has
not been built.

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
