# jinzhou-mou

The memory ordering unit (MOU) of a spatial dataflow accelerator, one at the south edge of each compute-array quadrant. It takes loads and stores from eight array request ports, holds each operation until the ordering token it waits for is present, issues it to one of four address-interleaved cache-bank channels, and returns load results in order on eight consumer ports. The quadrant's 576-bit DMA fill bus crosses the block with two register stages. The block is built flat in ASAP7 for a 900 MHz core clock and a 100 MHz APB clock, with twelve `fakeregfile_128x64` macros.

![Routed layout of the design](runs/img/routed.png)

The picture is the detailed route of the RTL with the write-pool fix of R16 after its ECO stage (runs/routed_eco.rst), made by `scripts/layout_image.tcl` without the supply wiring.

The design is **not signed off**. The latest sign-off run, with `--record` on the build of commit eff6115 (`build/signoff/mou-record`, recorded in runs/signoff.csv and runs/routed_eco.rst), judged the detailed route of the RTL of 495a8d5 after its ECO stage, which repaired setup, slew and one far leaf clock buffer and then routed the whole design again. It passes setup, hold, port skew, clock-pin slew, routing, DRC, LVS, IR drop, power and every function, structure and constraint check. One local miss is open: slew of 0.330 ns at FF (0.32 allowed) on 16 loads of one BUFx10 select net of reorder buffer 6; SS and TT pass. That run's verdict reads FAIL only because the pending list still held rows for slack and clocks, whose items all passed; the rows are removed. Every open item stands in `signoff/pending` and below. A release run from a clean checkout has reached the end of its ECO stage with the ECO's new margins: 0 router markers, and at the stage check setup +3.6 ps, hold +2.8 ps and no slew miss (runs/release.rst); its finishing, sign-off and views have not run yet.

## Targets and results

Layout figures come from the `--record` sign-off run on the build of commit eff6115, on the detailed route after its ECO stage (runs/routed_eco.rst). Function figures come from `make function` at commit 495a8d5, the RTL of that route. Figures that pass through the register file rest on its typical-only Liberty view and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| issues a cycle, workload run | at least 3.95 | 4.00 | `make function` at commit 495a8d5 |
| responses a cycle, workload run | at least 3.95 | 3.998 | same run |
| responses a cycle, loads to consecutive channels | at least 3.95 | 3.997 | same run |
| token turnaround | at most 5 cycles | 4 | same run, `turnaround` |
| load response to consumer port | at most 7 cycles | 6, with the flood step | same run, `latency +flood` |
| RTL line and branch coverage | 90% each | 100% lines, 99.54% branches | same run |
| mutants caught | sign-off's bars | 30 of 30, 19 of 20 (survivor 97 is equivalent, doc/spec.rst, Test plan) | same run |
| core clock at SS with 5% OCV, func | 1.111 ns, no negative slack | +0.1 ps (enable of ingress 7's entry-0 clock gate from `req7_valid`); shift mode passes | sign-off on the build of eff6115, runs/routed_eco.rst |
| hold at FF, both modes | no negative slack | +3.3 ps | same |
| slew, capacitance, fanout | Liberty's and the SDC's limits | slew over 0.32 ns on 16 pins at FF, worst 0.330 ns, all on one net; SS (0.308 ns) and TT (0.312 ns) pass; capacitance passes | same |
| port-register skew | sign-off's clocks check | 38.4 ps at SS against 55.5 (passes) | same |
| clock-pin slew | 60 ps at TT | 44.6 ps (passes) | same |
| SLVT share | at most 32% | 9.38% | `make cell-report` on the ECO's database, build of eff6115 |
| starting utilization | 53% | 52.8% of the core by the current synthesis | doc/spec.rst, Outline |
| outline | about 2:1, long edges north and south; die at most 29,160 um2 | die 250.00 x 116.64 um (2.14:1), 29,160 um2 | flow/config.mk |
| cells | about 95,000 placed | 77,364 synthesized, 93,555 placed before the ECO's 5 cells | sign-off on the build of 3b5797d; synthesized count again on the build of eff6115 |
| signal layers | M1 to M7, M8 and M9 power only | signal nets M2 to M7, none above M7 | same |
| static IR drop at peak | at most 2.4% of VDD (3% at 1.25 times peak) | 1.30% VSS, 1.30% VDD at 61.2 mW, register files 21.4 mW (estimate) | sign-off on the build of eff6115, runs/img/ir_map.svg |
| router markers, DRC, LVS | none beyond a stock block's | 0 markers in 10 iterations of the ECO's route (2 h 43 min at 12 threads), DRC and LVS pass | sign-off on the build of eff6115 |
| scan chains | every register but synchronizer first stages | 33 chains, 13,466 flops shift correctly | `make scan-shift` on the same database |
| no control output unknown after reset | none | none in 5 runs | `make reset-x` after the sign-off run on the build of eff6115 |

The block is one flat level, so flat timing across a hierarchy does not apply.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/mou.toml --only lock,design,bench,coverage,mutants`, the own checks' tests on bad inputs and the four-state reset simulation, the flow through global placement with its checks (unconstrained endpoints, constraints that match nothing, macro legality, supply connections), `signoff run --early` on the placed database, the floorplan and scan check `scripts/check_floorplan.py` with its test on a bad input, and the reference model's tests.

`make signoff` rebuilds the design from the checkout to GDS, runs `signoff run signoff/mou.toml` on it and then the own checks. It takes several hours. Other targets:

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `global-place`, `place`, `cts`, `global-route`, `grt`, `route`, `eco`, `final` | flow stages; each reruns only when the content of its inputs changes. `global-route` is the flow's global route with its own repair; `grt` then sizes the register-file clock gates, balances the port registers' clocks and repairs slew, setup (with a margin for the route) and hold, each judged on a fresh estimate (runs/grt_repair.rst). `eco` balances the port registers' clocks, moves leaf clock buffers that stand away from their registers, repairs slew and capacitance within 10% of their limits, setup to a margin of 5 ps, and hold, on the routed database with extracted parasitics, and routes the whole design again within the new guides (`ECO_INCREMENTAL_NETS=N` routes up to N changed nets with the other wires kept instead, a mode that has not finished on this block) (runs/eco.rst, runs/routed_copies.rst, runs/routed_head.rst). `SKIP_ECO=1` finishes the detailed route without it |
| `make views` | hand-off views from the routed database into `build/views`: GDS with the register files drawn as the kit's LEF abstracts (the kit has no layout of `fakeregfile_128x64`), abstract LEF checked against the database and the GDS, Liberty at SS, TT and FF, SPEF at each corner, netlists with and without physical cells, mode SDCs, pin table and IR map. `VIEWS_ONLY=1` builds them from the database as it stands |
| `make pin-order`, `make ir-map`, `make test-views` | the pin table (doc/pin_order.rst), the IR map from sign-off's voltage files, and the tests of the view scripts |
| `make own-checks` | scan shift simulation through every chain, four-state reset simulation, cell report (SLVT share, utilization), clock report (insertion and skew at port registers at each corner) |
| `make place-report` | timing at both corners, global route and a picture of the placed design |
| `make grid-estimate` | resistive estimate of the supply grid on the floorplan database, solved in ngspice, with cells at a placed run's power |
| `make model` | the Murphi models, token messages and the issue pipeline at three sizes (needs the rumur package; not run in CI); `make model-counterexamples` runs the earlier arbitration rules and passes when each breaks the turnaround bound |

`THREADS` (default 8) sets the threads of the flow steps up to global routing, and `ROUTE_THREADS` (default 12) those of detailed routing, the ECO and finishing. Results repeat exactly only at the same counts. The detailed route needs about 37 GB at 12 threads and must run alone on the machine. `DRT_ITERATIONS=1` stops detailed routing after the first repair iteration that follows the initial route, as in the first full pass. Build results go to `build/`, which is not committed.

## Tools

The project needs OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with pytest and numpy, ngspice for `make grid-estimate` (not run in CI), and the `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run signoff/mou.toml` is signed off.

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
| `doc/` | specification, interface, design review, integration notes and pin order |
| `runs/` | run table and records |
| `tests/` | own tests and their inputs |

## Open items

Every open sign-off item stands in `signoff/pending` with its figure.

- Slew of 0.330 ns at FF against 0.32 on 16 loads of `net14429`, a BUFx10 select of reorder buffer 6's write-data multiplexer whose 63 loads reach 40 um north of its driver; SS (0.308 ns) and TT (0.312 ns) pass. On the route that the ECO read, this net was under the limit; the ECO split its neighbour, and the route of the whole design that followed moved this one over. The ECO stage now repairs slew within 10% of the limit, which splits this net on the same route (runs/routed_eco.rst, repair step only); the release run's ECO route shows no slew miss at its stage check (runs/release.rst), and sign-off has not judged it yet.
- The ECO's route with the other wires kept (`ECO_INCREMENTAL_NETS`) has not finished on this block: it stopped twice with DRT-1231 on pins of unchanged nets whose kept wires end a few nanometres from their access points (runs/routed_eco.rst). The stage therefore routes the whole design again by default, so `make signoff` from a clean checkout takes two full detailed routes, about 6.5 hours in all.
- Global routing converges only at a density of 0.56 (22 extra iterations), with the overflow at 0.58 beside reorder buffer 3's register file. The placer puts the write pool east of the middle, so the write data of the western reorder buffers cross the north row; centring the pool or holding those buses below the north row has not been tried.
- Release run incomplete: `make signoff` from a clean checkout has run to the end of its ECO stage (runs/release.rst); `make final`, sign-off, the own checks, `make views` and the `--release` run have not run on it, so release 1.0 is not named. `make views VIEWS_ONLY=1 SIGNOFF_OUT=build/signoff/mou-record` built every view from the ECO's route on the build of eff6115, and the abstract check passed (runs/routed_eco.rst).
- With `INGRESS_DEPTH` 2 one port alone sustains two operations in three cycles. The aggregate rate of four a cycle is met.
- The clock report records insertion and skew at the port registers without judging them, because sign-off's clocks check does.
