# jinzhou-mou

The memory ordering unit (MOU) of a spatial dataflow accelerator, one at the south edge of each compute-array quadrant. It takes loads and stores from eight array request ports, holds each operation until the ordering token it waits for is present, issues it to one of four address-interleaved cache-bank channels, and returns load results in order on eight consumer ports. The quadrant's 576-bit DMA fill bus crosses the block with two register stages. The block is built flat in ASAP7 for a 900 MHz core clock and a 100 MHz APB clock, with twelve `fakeregfile_128x64` macros.

![Placed and clocked layout](runs/img/global_route.png)

The design is **not signed off**. The first full pass reached a routed GDS, but its detailed route was stopped after the router's first repair iteration, so the layout still carries the router's markers. The first complete sign-off run on it, in both modes, lists every miss in `signoff/pending` (runs/first_signoff.rst). The RTL is frozen at commit 45fbaf0 (runs/function_checks.rst), and from there an RTL change needs a reason from a report, a review or a failing test.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| issues a cycle, workload run | at least 3.95 | 4.00 | first complete sign-off run, runs/first_signoff.rst |
| responses a cycle, workload run | at least 3.95 | 4.00 (3.998) | same run |
| token turnaround | at most 5 cycles | 5 | same run, `turnaround` |
| load response to consumer port | at most 7 cycles | 5 | same run, `latency` |
| RTL line and branch coverage | 90% each | 100% lines, 99.56% branches | same run |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | same run |
| core clock at SS with 5% OCV, func | 1.111 ns, no negative slack | -27.3 ps setup (9 endpoints) | same run |
| hold at FF, both modes | no negative slack | -5.3 ps (1 endpoint) | same run |
| scan shift at 10 ns | no negative slack | +669.6 ps setup at SS, hold as above | same run |
| skew of port registers from the mean | sign-off's clocks check | 56.2 ps at SS against 55.5, 45.2 ps at FF | same run, `make clock-report` |
| SLVT share | at most 32% | 9.20% | `make cell-report` |
| starting utilization | 53% | 53.28% at floorplan, 60.44% routed | cell report, same run |
| outline | about 2:1, long edges north and south | die 250.00 x 116.64 um (2.14:1), core 245.59 x 112.32 um | flow/config.mk |
| placed cells | about 48,000 planned | 95,082 | same run |
| signal layers | M1 to M7, M8 and M9 power only | signal nets M2 to M7, clock nets M4 to M7, no signal above M7 | same run |
| static IR drop at peak | at most 2.4% of VDD at peak (3% at 1.25 times) | 5.35% VSS, 5.12% VDD at 129.5 mW, macros at 7.5 mW each (estimate) | same run |
| router markers, DRC, LVS | none beyond a stock block's | 14,538 markers, 374 DRC, 733 shorts (routing stopped early) | same run |
| scan chains | every register but synchronizer first stages | 33 chains, 12,829 flops shift correctly | `make scan-shift` on the final netlist |
| no control output unknown after reset | none | none in 5 runs | `make reset-x` |

Figures that pass through the register file rest on its typical-only Liberty view and are estimates. The block is one flat level, so flat timing across a hierarchy does not apply.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/mou.toml --only lock,design,bench,coverage,mutants`, the own checks' tests on bad inputs and the four-state reset simulation, the flow through global placement with its checks (unconstrained endpoints, constraints that match nothing, macro legality, supply connections), `signoff run --early` on the placed database, the floorplan and scan check `scripts/check_floorplan.py` with its test on a bad input, and the reference model's tests.

`make signoff` rebuilds the design from the checkout to GDS, runs `signoff run signoff/mou.toml` on it and then the own checks. It takes several hours. Other targets:

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `global-place`, `place`, `cts`, `grt`, `route`, `final` | flow stages; each reruns only when the content of its inputs changes |
| `make views` | hand-off views: GDS, abstract LEF, netlist, SPEF, SDC and a Liberty model for each corner |
| `make own-checks` | scan shift simulation through every chain, four-state reset simulation, cell report (SLVT share, utilization), clock report (insertion and skew at port registers at each corner) |
| `make place-report` | timing at both corners, global route and a picture of the placed design |
| `make grid-estimate` | resistive estimate of the supply grid |
| `make model` | the two Murphi models (needs the rumur package; not run in CI) |

`THREADS` (default 8) sets the threads of every flow step, and results repeat exactly only at the same count. `DRT_ITERATIONS=1` stops detailed routing after the first repair iteration that follows the initial route, as in the first full pass. Build results go to `build/`, which is not committed.

## Tools

The project needs OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run signoff/mou.toml` is signed off.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `mou` |
| `sim/` | simulation model of the register file macro |
| `tb/` | self-checking top-level testbench (12 runs) and the four-state reset testbench |
| `model/` | Python reference model and the Murphi models of the token protocol and the issue pipeline |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`) and the flow's SDC |
| `flow/` | flow settings and the floorplan, pin, grid, scan, placement, clock tree, routing and finishing scripts |
| `scripts/` | flow checks, floorplan check, own checks, grid estimate, bump feed points, layout picture |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface and design review |
| `runs/` | run table and records |
| `tests/` | own tests and their inputs |

## Open items

Every miss of the first complete sign-off run stands in `signoff/pending` with its figure.

- Detailed routing did not finish. At 8 threads its initial route took 48 minutes and left 57,347 markers, and the first repair iteration took about an hour. The first full pass stopped after that iteration (15,733 markers). The markers gather in the centre band at x 150 to 200 um below the north macro row, around the write-pool clock nets.
- The IR drop misses by a factor of two. Sign-off counts each register file at 7.5 mW, its Liberty view's 5.0 mW plus the limits' 2.5 mW, which it adds to each instance, where the specification takes 2.5 mW. The limit cannot be changed in the project.
- Setup (-27.3 ps at a reorder macro's write data), hold (-5.3 ps), slew and port skew (56.2 against 55.5 ps) miss by small margins on the unfinished route. The ECO stage on the routed database is not written yet.
- The cell count is about twice the planned 48,000 (95,082 placed cells, within the specification's ceiling of 96,000). The ingress depth is already at its lowest allowed value.
- Two mutants survive; neither can change a port (reasons in runs/function_checks.rst).
- With `INGRESS_DEPTH` 2 one port alone sustains two operations in three cycles (42 of 64 in the latency run). The aggregate rate of four a cycle is met, and the specification states the single-port rate, but a deeper queue or an ingress bypass would give one a cycle.
- The clock report records insertion and skew at the port registers without judging them, because sign-off's clocks check does.
- `make views` is written but has not run yet.
