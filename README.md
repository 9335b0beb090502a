# jinzhou-mou

The memory ordering unit (MOU) of a spatial dataflow accelerator, one at the south edge of each compute-array quadrant. It takes loads and stores from eight array request ports, holds each operation until the ordering token it waits for is present, issues it to one of four address-interleaved cache-bank channels, and returns load results in order on eight consumer ports. The quadrant's 576-bit DMA fill bus crosses the block with two register stages. The block is built flat in ASAP7 for a 900 MHz core clock and a 100 MHz APB clock, with twelve `fakeregfile_128x64` macros.

![Routed layout of the design](runs/img/routed.png)

The picture is the detailed route of the RTL with the write-pool fix of R16 (runs/routed_head.rst), made by `scripts/layout_image.tcl` without the supply wiring.

The design is **not signed off**. The latest sign-off run, with `--record` on the build of commit 3b5797d (`build/signoff/mou-record`, recorded in runs/signoff.csv), judged the detailed route of the RTL of 495a8d5 without its ECO stage. It passes routing, DRC, LVS, IR drop, power, hold, port skew and every function, structure and constraint check. Three local misses are open: setup by 10.1 ps on the enable of one clock gate from `req7_valid`, slew of 0.332 ns at SS on 21 loads of one 64-input select net, and clock-pin slew of 82.4 ps at TT on the 11 registers of one leaf buffer placed 34 um from them. The ECO stage repairs them on estimates, but its route ran away and was stopped. Every open item stands in `signoff/pending` and below.

## Targets and results

Layout figures come from the sign-off run on the build of commit 3b5797d, on the detailed route without its ECO stage (runs/routed_head.rst). Function figures come from `make function` at commit 495a8d5, the RTL of that route. Figures that pass through the register file rest on its typical-only Liberty view and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| issues a cycle, workload run | at least 3.95 | 4.00 | `make function` at commit 495a8d5 |
| responses a cycle, workload run | at least 3.95 | 3.998 | same run |
| responses a cycle, loads to consecutive channels | at least 3.95 | 3.997 | same run |
| token turnaround | at most 5 cycles | 4 | same run, `turnaround` |
| load response to consumer port | at most 7 cycles | 6, with the flood step | same run, `latency +flood` |
| RTL line and branch coverage | 90% each | 100% lines, 99.54% branches | same run |
| mutants caught | sign-off's bars | 30 of 30, 19 of 20 (survivor 97 is equivalent, doc/spec.rst, Test plan) | same run |
| core clock at SS with 5% OCV, func | 1.111 ns, no negative slack | -10.1 ps on 4 endpoints (enables of ingress 7's entry-0 clock gate and its copy from `req7_valid`); shift mode passes | sign-off on the build of 3b5797d, runs/routed_head.rst |
| hold at FF, both modes | no negative slack | +4.3 ps | same |
| slew, capacitance, fanout | Liberty's and the SDC's limits | slew over 0.32 ns on 21 pins at SS and 27 at FF, worst 0.350 ns at FF, all on one net; capacitance passes | same |
| port-register skew | sign-off's clocks check | 40.2 ps at SS against 55.5 (passes) | same |
| clock-pin slew | 60 ps at TT | 82.4 ps on 11 pins of one leaf net | same |
| SLVT share | at most 32% | 9.38% | `make cell-report` on the same database |
| starting utilization | 53% | 52.8% of the core by the current synthesis | doc/spec.rst, Outline |
| outline | about 2:1, long edges north and south; die at most 29,160 um2 | die 250.00 x 116.64 um (2.14:1), 29,160 um2 | flow/config.mk |
| cells | about 95,000 placed | 77,364 synthesized, 93,555 placed | sign-off on the build of 3b5797d |
| signal layers | M1 to M7, M8 and M9 power only | signal nets M2 to M7, none above M7 | same |
| static IR drop at peak | at most 2.4% of VDD (3% at 1.25 times peak) | 1.30% VSS, 1.30% VDD at 61.2 mW, register files 21.4 mW (estimate) | same, runs/img/ir_map.svg |
| router markers, DRC, LVS | none beyond a stock block's | 0 markers in 10 iterations, 0 DRC beyond stock classes (60 of 300 windows), LVS clean | same |
| scan chains | every register but synchronizer first stages | 33 chains, 13,466 flops shift correctly | `make scan-shift` on the same database |
| no control output unknown after reset | none | none in 5 runs | `make reset-x` after the sign-off run on the build of 3b5797d |

The block is one flat level, so flat timing across a hierarchy does not apply.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/mou.toml --only lock,design,bench,coverage,mutants`, the own checks' tests on bad inputs and the four-state reset simulation, the flow through global placement with its checks (unconstrained endpoints, constraints that match nothing, macro legality, supply connections), `signoff run --early` on the placed database, the floorplan and scan check `scripts/check_floorplan.py` with its test on a bad input, and the reference model's tests.

`make signoff` rebuilds the design from the checkout to GDS, runs `signoff run signoff/mou.toml` on it and then the own checks. It takes several hours. Other targets:

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `global-place`, `place`, `cts`, `global-route`, `grt`, `route`, `eco`, `final` | flow stages; each reruns only when the content of its inputs changes. `global-route` is the flow's global route with its own repair; `grt` then sizes the register-file clock gates, balances the port registers' clocks and repairs slew, setup (with a margin for the route) and hold, each judged on a fresh estimate (runs/grt_repair.rst). `eco` balances the port registers' clocks, moves leaf clock buffers that stand away from their registers, repairs slew, setup and hold on the routed database with extracted parasitics, and routes the whole design again within the new guides (`ECO_INCREMENTAL_NETS=N` routes up to N changed nets with the other wires kept instead, a mode that has not finished on this block) (runs/eco.rst, runs/routed_copies.rst, runs/routed_head.rst). `SKIP_ECO=1` finishes the detailed route without it |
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

- Setup -10.1 ps at SS on the enable of ingress 7's entry-0 clock gate (and one of its copies) from `req7_valid`. The gate is clocked 110 ps ahead of the registers that set the port budget's reference, and its enable runs through an AND5 and eight buffers from the north pin. A threshold swap of the gate alone met that path in a scratch session but made another miss by 9.6 ps.
- Slew over 0.32 ns on 21 pins at SS (27 at FF, worst 0.350 ns), all loads of one BUFx10 net: a select of reorder buffer 6's 64-bit write-data multiplexer, 64 inputs over 41 um. The net has to be split, which needs a routed ECO.
- Clock-pin slew 82.4 ps at TT against 60 on 11 registers of ingress 5, whose leaf buffer stands 34 um from them. The clock steps only move sinks farther than 40 um.
- The ECO stage's route has not converged on this block. On this route its repair cleared setup and slew on placement estimates with 5 new cells, one threshold swap and one moved leaf buffer (14 changed nets), but the route of those nets with the other wires kept ran away to 2.07 million markers at 30% of its first pass and 42 GB and was stopped (runs/routed_head.rst). The repair session's extraction had reordered the wire of every net before it wrote the database; extraction now runs in a session of its own and leaves the wires as routed, but the ECO's route has not been run with that change. Above 500 changed nets the stage removes every wire and routes the whole design again, which has not been run to the end.
- Global routing converges only at a density of 0.56 (22 extra iterations), with the overflow at 0.58 beside reorder buffer 3's register file. The placer puts the write pool east of the middle, so the write data of the western reorder buffers cross the north row; centring the pool or holding those buses below the north row has not been tried.
- No release run: `make signoff` from a clean checkout and the `--release` run have not been run, so release 1.0 is not named. `make views VIEWS_ONLY=1` has been run on this route (runs/routed_head.rst).
- With `INGRESS_DEPTH` 2 one port alone sustains two operations in three cycles. The aggregate rate of four a cycle is met.
- The clock report records insertion and skew at the port registers without judging them, because sign-off's clocks check does.
