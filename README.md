# Milanor-DLF

Milanor-DLF is the discriminator and loop-filter engine of a GNSS reference
receiver. It takes 16 complex correlator taps for each of 3,072 channels, forms
power-normalised code and carrier discriminators, runs a second-order code loop
and a third-order carrier loop for every channel, and returns NCO rate updates to
the correlator array and measurements to the navigation processor. It is built on
ASAP7 for 1,381.05 MHz (724 ps) with a 15-year aging derate, as six hardened lane
partitions (`dlf_lane`) in a row under a top level (`dlf_top`) with 48 SRAMs.

![The placed top: six lanes between the south and north bands](runs/layout_top_placed.png)

**The design is not signed off.** Both levels are synthesized and placed at full
size, and the lane is routed; the top's clock tree and routing, the GDS of both
levels and the whole `signoff run` are still to come. `signoff/pending` lists
every open check.

## Targets and results

Every figure comes from run r05 (`runs/r05_ci_clean_clone.rst`), the CI script
on a clean clone of commit `aede196`, unless the row names another run. Timing is
the flow's own at SS in `func_aged` for setup and at FF for hold, not yet
sign-off's; figures that rest on the SRAMs' typical-only Liberty are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Epoch, 3,072 vectors in tag order | at most 5,760 cycles | 5,670 | r05, bench run `workload` |
| Beat-to-update latency | at most 48 + P = 59 cycles | 49 in tag order, 57 in random order | r05, bench runs `workload`, `random_order` |
| Mutants caught, lane | 26 of 30, 14 of 20 control | 27 of 30, 17 of 20 | r05 |
| Mutants caught, top | 26 of 30, 14 of 20 control | 28 of 30, 17 of 20 | r05 |
| Lane cells (`MULTIPLIERS` = 12) | 50,000 planned | 57,192 | r05, synthesis |
| Top cells | 28,000 planned | 60,043 | r05, synthesis |
| Lane setup after placement | within 5% of 724 ps | +16.5 ps | r05 |
| Top setup after placement | within 5% of 724 ps | 0.0 ps | r05 |
| Lane setup and hold after routing | 0 ps | +20.6 ps setup, +8.8 ps hold | r05 |
| Lane router violations | 0 | 0 | r05, `signoff run --only routing` |
| Lane clock insertion, skew, slowest edge | 320, 50, 55 ps | 244, 26.6, 43.9 ps | r05 (r03 for the method) |
| Lane utilization | 63% | 63.0% placed, 64% routed | r05 |
| Channels between lanes | at most 12 um | 9.7 to 10.2 um | r05, floorplan check |
| Outline | 5:1 strip | 1,211.8 x 237.1 um (5.11:1), lane 192 x 185 um | r05 |
| SLVT share | at most 32% of cells | lane 13.1%, top 3.0% (synthesis) | r05 |
| Top clock tree, routing, IR drop, DRC, LVS | `SIGNOFF PASS` | not run yet | |

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | Data flow, lane arithmetic, memories, admission, latency, clocks, resets, modes, test |
| `doc/interface.rst` | Every port and register, the address map, and the outcome of requests that meet |
| `doc/integration.rst` | Clocking, power-up and traffic rules for the chip around the engine |
| `doc/design_review.rst` | Review findings with their fixes and the runs that cover them |
| `runs/` | The table of runs and a record of each run that decided something |
| `tools/README.rst` | The tools that run each step, with their versions |

## Building

You need the tools listed in `tools/README.rst`, the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, Verilator, Yosys with read_slang, and
the sign-off command `signoff`, which judges every result of the project.
`build/` holds every generated file and may be a link to a larger disk.

| Command | What it does |
|---|---|
| `make rtl-lint` | Lints and elaborates the RTL of both levels |
| `make synth-lane synth-top` | Synthesizes the lane and the top |
| `make place-lane place-top` | Floorplan, power grid, scan and placement of both levels |
| `make check-floorplan` | Holds the placed levels to the floorplan and scan targets |
| `make route-lane` | Clock tree and routing of the lane; stops on a router violation or negative slack |
| `make layout-lane layout-top routing-lane` | `signoff run --only macros,grid` on the placed levels, `--only routing` on the routed lane |
| `make function-lane function-top` | `signoff run --only lock,design,bench,mutants` at each level |
| `make early` | `signoff run --early` on each placed level |
| `bash .ci/run` | Everything above, as CI runs it; the test command of the project |

A stage is rebuilt when the content of its inputs changes, so a second `make`
does nothing.

## Test

`bash .ci/run` is the project's test command. It runs the model's unit tests,
the RTL lint, the unit benches of the lane and the top, the reset runs from random
start states, the sign-off function checks at both levels (the testbench's eleven
runs and the mutants), synthesis and placement at full size, the floorplan check,
the early sign-off run and the macro and grid checks on each placed level, and the
lane's clock tree, routing and routing check. It ends with a line
`N passed, N failed` and takes about 30 minutes on 15 cores.
