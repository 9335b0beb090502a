# jinzhou-mou

The memory ordering unit (MOU) of a spatial dataflow accelerator, one at the south edge of each compute-array quadrant. It takes loads and stores from eight array request ports, holds each operation until the ordering token it waits for is present, issues it to one of four address-interleaved cache-bank channels, and returns load results in order on eight consumer ports. The quadrant's 576-bit DMA fill bus crosses the block with two register stages. The block is built flat in ASAP7 for a 900 MHz core clock and a 100 MHz APB clock, with twelve `fakeregfile_128x64` macros.

![Routed layout of the design](runs/img/routed.png)

The picture is the routed layout of release 1.0.1, made by `scripts/layout_image.tcl` without the supply wiring.

The current RTL is release 1.0.1, signed off with `SIGNOFF PASS` for `mou` (28 passed). It is release 1.0 with two mends, and its layout is a new run of the whole flow, `make signoff` from a clean checkout, started at commit a00a2e7, run on from the global route at f47d5b6 and from global placement at 8d99c26. Its sign-off run failed only the record check, because `runs/signoff.csv` still held release 1.0's figures, and a run with `--record` on the same database ended with `SIGNOFF PASS` and wrote them. A `--release` run on that database, at commit f14489d with the current bench, then ended with `SIGNOFF PASS mou: 29 passed` under the release bars, and `make signoff` at a032694, every stage up to date, passed its plain sign-off run (`SIGNOFF PASS mou: 29 passed`) and its own checks and exited 0 (runs/release_1_0_1.rst, Release run and hand-off views). The mends:

- A head load waiting in its channel while its lane's share of the write pool held later results reached its consumer port 8 or 9 cycles after its first offer, against the 7-cycle bound. The completion bank is now read at the offered tag, and an offered head raises its lane's `chN_rsp_ready` on its own credit one edge after its offer while the bank keeps its offers, with one entry of each share kept back for it (doc/spec.rst, Shared write pool and Latency bound). The bench measures every head from its first offer, with no exception.
- `rst_n` falling just after the core answered the `INTERLEAVE` reload that follows `presetn` started a second reload, so reads changed from the reloaded value to 6 with no write. No reload now starts in the cycle of the reload finish.

Release 1.0 is `make signoff` from a clean checkout at commit df4490f, recorded at commit 55a4d1b (runs/release.rst; the releases are listed in runs/releases.rst). It ended with `SIGNOFF PASS` for `mou` on the RTL before these mends, and its layout figures below are from that run.

Release 1.1 adds the `ERROR_CAPTURE` register (doc/interface.rst, doc/spec.rst section Error capture) and is **not signed off**. Its RTL and bench change is a patch in `eco/error_capture/` that make applies to a copy in `build/error_capture/src`. The patch applies to the current RTL, and the copy passes `signoff run signoff/mou_error_capture.toml --only lock,design,bench,coverage,mutants` and the four-state reset simulation, both in CI. Its physical change was a functional ECO on the release 1.0 database: the stages `make eco-error-capture` and `error-capture-own-checks` run at commit 331dd94 on that database, because the tap table names release 1.0's instances, and they are not part of `make signoff` or CI. The ECO's third trial, at commit 958a09b, passed equivalence, the frozen checks, LVS, the goals, the bench, gate-level simulation, IR and power, and left the items below open (runs/error_capture_eco.rst).

| release 1.1 ECO trial, on release 1.0 | specification | measured | run |
|---|---|---|---|
| setup at SS, func | no negative slack | -286.7 ps at `u_scoreboard.error_id` (new logic); -1.2 ps at the ingress gate enables (+1.1 in release 1.0) | sign-off, ECO third trial, 958a09b |
| hold at FF | no negative slack | -89.4 ps at new scan inputs | same |
| slew, clock-pin slew | Liberty's and the SDC's limits; 60 ps at TT | 103 pins over at SS (0.389 ns); 192.0 ps on the capture gate's clock | same |
| routing, DRC, LVS | none beyond a stock block's | 844 corner-spacing markers (DRC M2.S.6, M3.S.6); LVS passes | same |
| cells added, moved, nets rerouted | goals: at most 1,000, none, at most 3,600 | 815, 0, 2,334 | same |

## Targets and results

The function figures (bench, coverage, mutants) are those of the current RTL, from `make function` at commit 800a89a, run by `.ci/run` in a clean clone (runs/function_checks.rst). The layout figures are those of release 1.0.1: the sign-off run with `--record` on the final database of `make signoff` (stage keys of 8d99c26, sign-off in a clean clone at 7331586) and the own checks that `make signoff` ran after it (runs/release_1_0_1.rst). Figures that pass through the register file rest on its typical-only Liberty view and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| issues a cycle, workload run | at least 3.95 | 4.00 | sign-off's bench, `make function`, 800a89a |
| responses a cycle, workload run | at least 3.95 | 3.998 | same |
| responses a cycle, loads to consecutive channels | at least 3.95 | 3.997 | same |
| token turnaround | at most 5 cycles | 4 | same |
| load response to consumer port | at most 7 cycles | 7, every head measured from its first offer | same |
| RTL line and branch coverage | 90% each | 100% lines, 99.54% branches | same |
| mutants caught | sign-off's bars | 100%, and 95% of control mutants (survivor 97 is equivalent, doc/spec.rst, Test plan); a second draw (`--seed 2`, at ca1b21d with the new bench steps) 100% and 95%, with control survivor 107 equivalent under the minimum reset lengths on two assumptions that were not proved | same |
| core clock at SS with 5% OCV, func | 1.111 ns, no negative slack | +7.5 ps (estimate: the ECO stage's own check puts its worst endpoint at reorder buffer 1's register-file write data); shift mode +659 ps | sign-off `--record` run, release 1.0.1 |
| hold at FF, both modes | no negative slack | +4.6 ps | same |
| slew, capacitance, fanout | Liberty's and the SDC's limits | 0 pins over (sign-off's electrical check) | same |
| port-register skew | sign-off's clocks check | 36.1 ps at SS | same |
| clock-pin slew | 60 ps at TT | 45.1 ps | same |
| SLVT share | at most 32% | 8.34% | `make cell-report` in `make signoff`, release 1.0.1 |
| starting utilization | 53% | 54.0% of the core at the floorplan of the current RTL: the die is at its 29,160 um2 limit, and the write pool's eighth entries, which the latency bound needs, take the rest | `make floorplan`, a00a2e7; doc/spec.rst, Outline |
| outline | about 2:1, long edges north and south; die at most 29,160 um2 | die 250.00 x 116.64 um (2.14:1), 29,160 um2 | sign-off `--record` run, release 1.0.1 |
| cells | about 95,000 placed | 79,563 synthesized; 89,937 placed | sign-off `--record` run, release 1.0.1 |
| signal layers | M1 to M7, M8 and M9 power only | signal nets M2 to M7, none above M7 | same |
| static IR drop at peak | at most 2.4% of VDD (3% at 1.25 times peak) | 1.16% (8.1 mV) at 61.4 mW, register files 21.4 mW (estimate) | sign-off `--record` run, release 1.0.1 |
| router markers, DRC, LVS | none beyond a stock block's | 0 markers after 21 iterations of the ECO's route (3 h 55 min at 12 threads), DRC and LVS pass | sign-off `--record` run, release 1.0.1 |
| scan chains | every register but synchronizer first stages | 33 chains, 13,842 flops shift correctly | `make scan-shift` in `make signoff`, release 1.0.1 |
| no control output unknown after reset | none | none in 5 runs | `make reset-x` in `make signoff`, release 1.0.1 |

The block is one flat level, so flat timing across a hierarchy does not apply.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/mou.toml --only lock,design,bench,coverage,mutants` and the same groups of `signoff/mou_error_capture.toml` on the patched copy of release 1.1, the own checks' tests on bad inputs and the four-state reset simulation of both releases, the flow through global placement with its checks (unconstrained endpoints, constraints that match nothing, macro legality, supply connections), `signoff run --early` on the placed database, the floorplan and scan check `scripts/check_floorplan.py` with its test on a bad input, and the reference model's tests.

`make signoff` rebuilds the design from the checkout to GDS, runs `signoff run signoff/mou.toml` on it and then the own checks. It takes several hours. Other targets:

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `global-place`, `place`, `cts`, `global-route`, `grt`, `route`, `eco`, `final` | flow stages; each reruns only when the content of its inputs changes. `global-route` is the flow's global route with its own repair; `grt` then sizes the register-file clock gates, balances the port registers' clocks and repairs slew, setup (with a margin for the route) and hold, each judged on a fresh estimate (runs/grt_repair.rst). `eco` balances the port registers' clocks, moves leaf clock buffers that stand away from their registers, repairs slew and capacitance within 10% of their limits, setup to a margin of 5 ps, and hold, on the routed database with its extraction read ahead of the SDC as sign-off reads it, and routes the whole design again within the new guides (`ECO_INCREMENTAL_NETS=N` routes up to N changed nets with the other wires kept instead, a mode that has not finished on this block) (runs/eco.rst, runs/routed_copies.rst, runs/routed_head.rst). `SKIP_ECO=1` finishes the detailed route without it |
| `make views` | hand-off views into `build/views`, from the final database (`VIEW_LEVEL=mou_error_capture` takes the error capture ECO's): GDS with the register files drawn as the kit's LEF abstracts (the kit has no layout of `fakeregfile_128x64`), abstract LEF checked against the database and the GDS, Liberty at SS, TT and FF, SPEF at each corner, netlists with and without physical cells, mode SDCs, pin table and IR map. `VIEWS_ONLY=1` builds them from the database as it stands |
| `make pin-order`, `make ir-map`, `make test-views` | the pin table (doc/pin_order.rst), the IR map from sign-off's voltage files, and the tests of the view scripts |
| `make error-capture-source`, `error-capture-function`, `error-capture-reset-x` | the patched copy of release 1.1 in `build/error_capture/src`, its function groups of sign-off, and its four-state reset simulation |
| `make error-capture-synth`, `eco-error-capture`, `error-capture-own-checks` | synthesis of the patched RTL (the reference of the change), the ECO on the finished release 1.0 database into `build/error_capture` in three stamped steps (`eco-error-capture-place`, `-route`, then fill, report and GDS; doc/spec.rst, ECO on the release database), and the own checks on its database; they run at commit 331dd94, whose final database is release 1.0's |
| `make error-capture-image`, `error-capture-timing` | pictures of the change's cells and routed nets, and the worst slack of the endpoints that it reaches, before and after, from both sign-off runs |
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
| `flow/` | flow settings and the floorplan, pin, grid, scan, placement, clock tree, routing and finishing scripts; `flow/error_capture/` holds the ECO's steps |
| `scripts/` | flow checks, floorplan check, own checks, grid estimate, bump feed points, layout picture |
| `signoff/` | sign-off configurations (`mou`, `mou_error_capture` and their shared settings), the specification's limits and the pending list |
| `eco/error_capture/` | release 1.1: RTL and bench patches, the change's own logic for the ECO, its tap table and design file |
| `doc/` | specification, interface, design review, integration notes and pin order |
| `runs/` | run table and records |
| `tests/` | own tests and their inputs |

## Open items

The current RTL:

- The 7-cycle load latency holds while each bank keeps a response on offer until it is taken. A bank may change its offer (doc/interface.rst, Handshakes), and each offer that it changes after the ready has risen for a head adds a result to the lane's share, so a later head of that lane may then wait longer for the ready (doc/spec.rst, Latency bound); no result is lost. The bench changes an offer once per round (`+test=latency`), not twice or more.
- The `presetn` minimum of 3 `pclk` cycles plus 5 `clk` cycles, which binds when a `clk` cycle is longer than a fifth of a `pclk` cycle (the `shift` mode's clocks, for instance), is derived and not simulated: the bench runs at the rated clocks, where 4 `pclk` cycles bind (doc/spec.rst, Minimum reset lengths).
- The starting utilization is 54.0% against the plan's 53%, because the die is at its area limit and the write pool's eighth entries are needed for the latency bound.

`signoff/pending` lists the checks that the ECO level `mou_error_capture` failed in its third trial on release 1.0's database (rows slack, electrical, clocks, routing and drc, below). Release 1.1 is open:

- Setup: the token identity's priority select follows the release select stage in the same cycle and misses by 286.7 ps at SS. The identities must be registered and the priority resolved in the capture stage a cycle later, which changes the RTL patch, the bench and the model.
- Hold, slew and clock-pin slew: the ECO stage has no repair step for the new logic, and `apb_psel` needs a buffer between port and new logic.
- Routing and DRC: 844 corner-spacing markers between frozen and routed wires remain, and the DRC deck sees the same faults (M2.S.6, M3.S.6), because the router does not apply corner spacing against the frozen copy's special wiring.
- A frozen clock net keeps its wires but not its non-default rule's double spacing, so the clock arrives about 15 ps later at every register at SS.
- The stage takes 2 h 11 min against an aim of one hour, and its tap table names release 1.0's instances, so it must be bound again to the current RTL's layout.

These are known limits of release 1.0, measured on its run:

- Setup at SS has 1.1 ps of slack on the input paths from `reqN_valid` to the ingress clock gates. The gate's clock pin sits higher in the tree than the register that the port budgets count from, so these paths lose about 0.1 ns of the array ports' 445 ps budget. The full route in the ECO stage took 7.4 ps from the repaired estimate.
- The ECO's route with the other wires kept (`ECO_INCREMENTAL_NETS`) has not finished on this block: it stopped twice with DRT-1231 on pins of unchanged nets whose kept wires end a few nanometres from their access points (runs/routed_eco.rst). The stage therefore routes the whole design again, so `make signoff` from a clean checkout takes two full detailed routes, about seven and a half hours in all with sign-off (1 h 7 min to global route, 2 h 54 min for the first route, 2 h 46 min for the ECO stage and finishing, 47 min for sign-off and the own checks, in the release run).
- The router's own count missed one corner-spacing marker on the first ECO route of the release run, which sign-off found (runs/release.rst). The flow has no DRC check of the whole die of its own, because one `check_drc` session of the whole die exceeded 35 GB.
- Global routing converges only at a density of 0.56 (22 extra iterations), with the overflow at 0.58 beside reorder buffer 3's register file. The placer puts the write pool east of the middle, so the write data of the western reorder buffers cross the north row; centring the pool or holding those buses below the north row has not been tried.
- With `INGRESS_DEPTH` 2 one port alone sustains two operations in three cycles. The aggregate rate of four a cycle is met.
- The clock report records insertion and skew at the port registers without judging them, because sign-off's clocks check does.
