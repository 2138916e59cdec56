# Milanor-DLF

Milanor-DLF is the discriminator and loop-filter engine of a GNSS reference
receiver. It takes 16 complex correlator taps for each of 3,072 channels, forms
power-normalised code and carrier discriminators, runs a second-order code loop
and a third-order carrier loop for every channel, and returns NCO rate updates to
the correlator array and measurements to the navigation processor. It is built on
ASAP7 for 1,381.05 MHz (724 ps) with a 15-year aging derate, as six hardened lane
partitions (`dlf_lane`) in a row under a top level (`dlf_top`) with 48 SRAMs.

![The routed top: six lanes between the south and north bands, with the top's M7 straps](runs/layout_top_routed.png)

**The design is not signed off.** Both levels are routed at full size and have
GDS, and each has had a whole `signoff run`. The lane is signed off: SIGNOFF
PASS with 27 checks passed (run r10). The top's whole run passed 24 checks,
DRC, LVS, clocks, electrical and routing among them, and its power check passes
at 563.1 mW (run r12). Open at the top: setup misses by 13.8 ps at SS in
`func_aged` on 20 paths from input ports; static IR drop reads 3.26% against its
2% share; and the equivalence and RTL checks find the 48 lane `scan_in` pins
that layout stitches into the chains, where the RTL ties them low. The
project's own checks still miss the trunk's share of clock insertion (the
lanes' pins at 399 to 419 ps against 280), the clock wire layers and flat
timing, and its IR check under-reads sign-off's drop (1.73%).
`signoff/pending` lists each open item with its figure. The RTL is frozen (the
specification, section Design status), and the lane and strip outlines are
derived there.

## Targets and results

Figures name the run behind them; the records are in `runs/`. Sign-off figures
come from `signoff run`; the others are the flow's own or the project's checks
(`make checks`). Figures that rest on the lanes' Liberty views or the SRAMs'
typical-only Liberty are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Epoch, 3,072 vectors in tag order | at most 5,760 cycles | 5,670 | r10, r12, bench run `workload` |
| Beat-to-update latency | at most 48 + P = 59 cycles | 49 in tag order, 57 in random order | r10, r12; r05 for random order |
| Coverage, lines and branches | 90% | lane 99.6%, 99.0%; top 99.8%, 99.4% | r10, r12 |
| Mutants caught, lane | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 | r06, r10 |
| Mutants caught, top | 26 of 30, 14 of 20 control | 28 of 30, 18 of 20 | r12 |
| Lane setup and hold, every mode and corner | 0 ps | +21.5 ps, +4.0 ps | r10, sign-off |
| Top setup and hold, every mode and corner | 0 ps | -13.8 ps setup at SS in `func_aged` on 20 input paths, met elsewhere; hold +4.2 ps (sign-off); -10.1 ps, +7.3 ps (flow) | r12, r11 |
| Flat timing across the hierarchy | 0 ps | -21.0 ps setup at SS in `func_aged`, -22.2 ps hold at the AXI4-Lite outputs in shift | r12, `make timing-flat` |
| Clock insertion, port to any register, SS `func_aged` | at most 646 ps | 591 to 644 ps | r12, `make clock-tree-top` |
| Clock skew across the hierarchy | at most 120 ps | 52.1 ps | r12, `make clock-tree-top` |
| Top trunk and lane shares of insertion | 280 ps, 320 ps | 399 to 419 ps, 200 to 224 ps | r12, `make clock-tree-top` |
| Clock slew at every clock pin | at most 55 ps | lane 43.7 ps (SS); top 54.5 ps (SS, flow), 35.5 ps (sign-off) | r06, r11, r12 |
| Static IR drop, lane and top shares | 1%, 2% | lane 0.43% (sign-off), 0.61% / 0.69% (own); top 3.26% / 3.09% (sign-off), 1.73% / 1.60% (own, under-reads) (VDD / VSS) | r06, r10, r12, `make ir-lane ir-top` |
| Router violations, DRC, LVS | 0 | 0 at both levels; DRC and LVS pass at both levels | r10, r12 |
| SLVT share | at most 32% of cells | lane 9.9%, top 2.0% | r06, r12, `make vt-share-lane vt-share-top` |
| Lane utilization | 63% | 63.2% placed, 64.4% routed | r06 |
| Channels between lanes | at most 12 um | 9.7 to 10.2 um | r12, `make floorplan-routed-top` |
| Outline | 5:1 strip | 1,211.76 x 237.06 um (5.11:1), lane 192 x 185 um | specification, Floorplan |
| Power, workload at TT | | lane 83.9 mW; top 563.1 mW with the six lanes | r10, r12, sign-off |
| Clock wiring above the leaf buffers | M5-M6 in a lane, M6-M7 at the top | 2.6 um below M5 in the lane, 380 um below M6 at the top | r06, r12, `make clock-layers-lane clock-layers-top` |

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
| `make route-lane route-top` | Clock tree and routing, and at the top a timing ECO on the routed wires; stops on a router violation, or on negative slack unless `signoff/pending` lists the level's flow slack (`route-slack-LEVEL`) |
| `make lane-views` | The routed lane's abstract and Liberty views, one corner a session |
| `make gds-lane gds-top` | GDS of each level, the top with the lane's layout |
| `make check-floorplan` | Holds the placed levels to the floorplan and scan targets |
| `make function-lane function-top` | `signoff run --only lock,design,bench,coverage,mutants` at each level |
| `make early` | `signoff run --early` on each placed level |
| `make checks` | The project's own checks: flat timing, clock insertion, skew and slew, clock wire layers, SLVT share, utilization and channels, IR drop shares, scan shift and four-state runs, equivalence |
| `make signoff` | Whole `signoff run` of the lane, then of the top, then `make checks` |
| `bash .ci/run` | CI: the tests, the flow through routing at both levels, the proofs and the fast checks |

A stage is rebuilt when the content of its inputs changes, so a second `make`
does nothing.

## Test

`bash .ci/run` is the project's test command. It runs the model's unit tests,
the RTL lint, the unit benches of the lane and the top, the reset runs from random
start states, the sign-off function checks at both levels (the testbench's eleven
runs, coverage and the mutants), synthesis, placement, clock tree and routing of
both levels at full size, the floorplan check, the early sign-off runs and the
macro and grid checks, the lane's routing check, the equivalence proofs of both
routed netlists, and the project's fast checks with their bad inputs. A project
check whose miss `signoff/pending` lists is reported as a listed miss. It ends
with a line `N passed, N failed, N listed misses` and takes about 45 minutes on
15 cores (run r13, commit `b5fe5db`: 30 passed, 0 failed, 4 listed misses).
