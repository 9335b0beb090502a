# jinzhou-mou

The memory ordering unit (MOU) of a spatial dataflow accelerator, one at the south edge of each compute-array quadrant. It takes loads and stores from eight array request ports, holds each operation until the ordering token it waits for is present, issues it to one of four address-interleaved cache-bank channels, and returns load results in order on eight consumer ports. The quadrant's 576-bit DMA fill bus crosses the block with two register stages. The block is built flat in ASAP7 for a 900 MHz core clock and a 100 MHz APB clock, with twelve `fakeregfile_128x64` macros.

![Global placement](runs/img/global_place.png)

The design is **not signed off**. It has been taken through global placement on its designed floorplan. Clock tree, routing, GDS and a complete sign-off run are the next work (see Open items).

## Targets and results

| target | specification | measured | where |
|---|---|---|---|
| issues a cycle, workload run | at least 3.95 | 4.00 | `signoff --only bench`, runs/function_checks.rst |
| responses a cycle, workload run | at least 3.95 | 4.00 (3.998) | same run |
| token turnaround | at most 5 cycles | 5 | same run, `turnaround` |
| load response to consumer port | at most 7 cycles | 5 | same run, `latency` |
| mutants caught | 26 of 30, 14 of 20 | pass, 2 survivors of 50 | `signoff --only bench,mutants`, runs/function_checks.rst |
| RTL line and branch coverage | 90% | pass | `signoff --only coverage`, runs/function_checks.rst |
| core clock at SS with OCV | 1.111 ns | register paths +22.9 ps, ports -193.9 ps before repair (estimate) | global placement, runs/first_placement.rst |
| hold at FF | no negative slack | -2.1 ps, ideal clocks, before repair | same run |
| starting utilization | 53% | 53.2% | floorplan, runs/first_synthesis.rst |
| outline | about 2:1, long edges north and south | die 250.00 x 116.64 um (2.14:1) | flow/config.mk |
| placed cells | about 48,000 planned | 78,809 after scan and taps | same run |
| SLVT share | at most 32% | 16.6% at synthesis | runs/first_synthesis.rst |
| global route overflow | none | 0 | runs/first_placement.rst |
| static IR drop at peak | at most 2.4% of VDD | 1.75% VDD, 1.71% VSS rails, 2.37% at macro pins (resistive estimate) | runs/grid_estimate.rst |
| signal layers | M1 to M7, M8 and M9 power only | M2 to M7 routing, power on M8 and M9 | flow/config.mk |

Figures that pass through the register file rest on its typical-only Liberty view and are estimates. The IR figure is a resistive estimate made before placement, not a sign-off measurement. The block is one flat level, so flat timing across a hierarchy does not apply.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/mou.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks (unconstrained endpoints, constraints that match nothing, macro legality, supply connections), `signoff run --early` on the placed database, the floorplan and scan check `scripts/check_floorplan.py` with its test on a bad input, and the reference model's tests.

Other targets:

| target | what it does |
|---|---|
| `make synth`, `make floorplan`, `make global-place`, `make place` | flow stages; each reruns only when the content of its inputs changes |
| `make place-report` | timing at both corners, global route and a picture of the placed design |
| `make grid-estimate` | resistive estimate of the supply grid |
| `make model` | the two Murphi models (needs the rumur package; not run in CI) |

Build results go to `build/`, which is not committed.

## Tools

The project needs OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run signoff/mou.toml` is signed off.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `mou` |
| `sim/` | simulation model of the register file macro |
| `tb/` | self-checking top-level testbench (12 runs) |
| `model/` | Python reference model and the Murphi models of the token protocol and the issue pipeline |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`) and the flow's SDC |
| `flow/` | flow settings and the floorplan, pin, grid, scan and placement scripts |
| `scripts/` | flow checks, floorplan check, grid estimate, layout picture |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface and design review |
| `runs/` | run table and records |
| `tests/` | own tests and their inputs |

## Open items

- Clock tree, routing, GDS, the complete sign-off run in both modes, gate-level simulation, the scan shift simulation and the four-state reset simulation are not done yet.
- Placed timing is before repair: the scan outputs miss their budget in functional mode until they are buffered.
- The cell count is about 60% over the planned 48,000 (within the specification's ceiling of 96,000). The ingress depth is already at its lowest allowed value.
- Two mutants survive; neither can change a port (reasons in runs/function_checks.rst).
- With `INGRESS_DEPTH` 2 one port alone sustains two operations in three cycles (42 of 64 in the latency run). The aggregate rate of four a cycle is met, and the specification states the single-port rate, but a deeper queue or an ingress bypass would give one a cycle.
