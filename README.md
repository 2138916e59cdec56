# Milanor-DLF

Milanor-DLF is the discriminator and loop-filter engine of a GNSS reference
receiver. It takes 16 complex correlator taps for each of 3,072 channels, forms
power-normalised code and carrier discriminators, runs a second-order code loop
and a third-order carrier loop for every channel, and returns NCO rate updates to
the correlator array and measurements to the navigation processor. It is built on
ASAP7 for 1,381.05 MHz (724 ps) with a 15-year aging derate, as six hardened lane
partitions (`dlf_lane`) in a row under a top level (`dlf_top`) with 48 SRAMs.

![The top's GDS: six lanes (outlined) with their SRAMs (dark), between the south and north bands of the top's cells](runs/layout_top.png)

**The design is not signed off.** The lane is: its whole `signoff run` gives
SIGNOFF PASS with 29 checks passed (run r15, commit `b6f9906`). The top is
routed at full size with GDS and has had a whole run in every mode and corner
(run r15, commit `d93eace`), but that run gave no verdict: it was stopped for
the machine's memory after 21 of its checks had finished. Of those, 19 pass,
DRC, LVS, equivalence, electrical, power and mutants among them. Open at the
top (`signoff/pending`):

- setup misses by 70.5 ps at SS in `func_aged` on paths from `meas_ready`,
  which carry about 200 ps of hold buffers for FF (run r15); hold is met in
  every mode and corner;
- static IR drop reads 2.31% (VDD) and 2.08% (VSS) against the top's 2% share,
  down from 3.26% and 3.09%; with the lane's 0.43% each rail stays under the
  specification's 3%;
- sign-off's RTL check needs more memory than this machine has beside the rest
  of a whole run (a fault of the command, listed as `tool:`); started on its own
  beside the tail of that run, it was stopped for memory as well, so it has not
  run to the end on this layout;
- among the project's own checks, flat setup (-71.5 ps, the same `meas_ready`
  paths), 0.99 um of clock trunk wire below M6, and the routed top's slack
  before its ECO stage (-32.5 ps).

The RTL is frozen (the specification, section Design status, which also gives
the reasons of the two later top changes), and the outlines are derived there.
Release 1.0 has not been cut: it waits for one `make signoff` from a clean
checkout.

## Targets and results

Each figure names its run (records in `runs/`) and the commit it was made at.
Sign-off figures come from `signoff run`; the others are the flow's own or the
project's checks (`make checks`). Figures that rest on the lanes' Liberty views
or the SRAMs' typical-only Liberty are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Epoch, 3,072 vectors in tag order | at most 5,760 cycles | 5,670 | r15, `b6f9906`; bench run `workload` |
| Beat-to-update latency | at most 48 + P = 59 cycles | 49 in tag order, 57 in random order | r15, `b6f9906`; r05 for random order |
| Coverage, lines and branches | 90% | lane 99.6%, 99.0%; top 99.8%, 99.4% | r15 |
| Mutants caught, lane | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 | r15, `b6f9906` |
| Mutants caught, top | 26 of 30, 14 of 20 control | 28 of 30, 17 of 20 | r15, `d93eace` |
| Lane setup and hold, every mode and corner | 0 ps | +21.3 ps, +2.8 ps | r15, `b6f9906`, sign-off |
| Top setup and hold, every mode and corner | 0 ps | setup -70.5 ps at SS in `func_aged` (`meas_ready`), met elsewhere; hold +7.3 ps (sign-off's timing reports); -7.3 ps, +7.4 ps (flow) | r15, `d93eace` |
| Flat timing across the hierarchy | 0 ps | setup -71.5 ps at SS in `func_aged`; hold met in every mode, +5.9 ps in `shift` at FF | r15, `d93eace`, `make timing-flat` |
| Clock insertion, port to any register, SS `func_aged` | at most 646 ps | 526.5 to 601.1 ps | r15, `d93eace`, `make clock-tree-top` |
| Clock skew across the hierarchy | at most 120 ps | 74.6 ps | r15, `d93eace`, `make clock-tree-top` |
| Trunk and lane shares of insertion | 380 ps, 250 ps (derived in the specification) | 321 to 341 ps to the lanes' pins; 214 to 238 ps inside a lane | r15, `make clock-tree-top clock-tree-lane` |
| Clock slew at every clock pin | at most 55 ps | lane 32.4 ps (sign-off, TT); top 55.4 ps at SS in the flow, electrical check passed in sign-off | r15 |
| Static IR drop, lane and top shares | 1%, 2% | lane 0.43%; top 2.31% VDD, 2.08% VSS; sum 2.74% and 2.51% against 3% | r15, sign-off |
| Router violations, DRC, LVS | 0 | 0 at both levels; DRC and LVS pass at both levels | r15 |
| SLVT share | at most 32% of cells | lane 9.9%, top about 2% | r06, r14, `make vt-share-lane vt-share-top` |
| Lane utilization | 63% | 63.2% placed, 64.4% routed | r06 |
| Channels between lanes | at most 12 um | 9.7 to 10.2 um | r12, `make floorplan-routed-top` |
| Outline | 5:1 strip | 1,211.76 x 237.06 um (5.11:1), lane 192 x 185 um | specification, Floorplan |
| Power, workload at TT | | lane 83.9 mW; top with the six lanes passes sign-off's power check | r15 |
| Clock wiring above the leaf buffers | M5-M6 in a lane, M6-M7 at the top | lane 0 um below M5; top 0.99 um below M6 | r15, `make clock-layers-lane clock-layers-top` |
| Scan chains | full scan, 8 chains through the lanes | 10,142 to 10,149 flops each, shifted on the placed top | scan-order change, `make scan-top` |

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | Data flow, lane arithmetic, memories, admission, latency, clocks, resets, modes, test, floorplan, clock tree and power grid |
| `doc/interface.rst` | Every port and register, the address map, and the outcome of requests that meet |
| `doc/integration.rst` | Pins, clock entry and insertion, resets, bumps, power and IR drop, scan, layers and the hand-off views, for the chip team |
| `doc/design_review.rst` | Review findings with their fixes and the runs that cover them |
| `runs/` | The table of runs and a record of each run that decided something |
| `tools/README.rst` | The tools that run each step, with their versions; `tools/` holds everything that names them |

## Building

You need the tools listed in `tools/README.rst`, the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, Verilator, Yosys with read_slang,
KLayout's Python module, and the sign-off command `signoff`, which judges every
result of the project: only its SIGNOFF PASS counts as signed off. `build/` holds
every generated file and may be a link to a larger disk. Pass `THREADS=4` to
every layout target, as CI does: the thread count is part of each stage's
settings, so another count builds the layout again.

| Command | What it does |
|---|---|
| `make rtl-lint` | Lints and elaborates the RTL of both levels |
| `make synth-lane synth-top` | Synthesizes the lane and the top |
| `make place-lane place-top` | Floorplan, power grid, scan and placement of both levels |
| `make route-lane route-top` | Clock tree and routing, and at the top a timing ECO and a shift-mode hold session on the routed wires; stops on a router violation, or on negative slack unless `signoff/pending` lists the level's flow slack (`route-slack-LEVEL`) |
| `make lane-views` | The routed lane's abstract and Liberty views for the top, one corner a session |
| `make gds-lane gds-top` | GDS of each level, the top with the lane's layout |
| `make check-floorplan` | Holds the placed levels to the floorplan and scan targets |
| `make function-lane function-top` | `signoff run --only lock,design,bench,coverage,mutants` at each level |
| `make early` | `signoff run --early` on each placed level |
| `make checks` | The project's own checks: flat timing, clock insertion, skew and slew across the hierarchy, clock wire layers, SLVT share, utilization and channels, scan shift and four-state runs, equivalence |
| `make signoff` | Whole `signoff run` of the lane, then of the top, then `make checks` |
| `make timing-reports` | Setup and hold of both routed levels in `func_aged`, `func` and `shift` at SS, TT and FF, and the clock wire by layer, under `build/timing-reports/` |
| `make views` | Hand-off views of both levels (GDS, LEF, Liberty, netlists, SPEF, SDC) under `build/views/` |
| `make gds-picture` | The picture above, from the top's GDS |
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
routed netlists, and the project's fast checks with their bad inputs. The lane's
checks run beside the top's layout, and the top's checks in two groups side by
side. A project check whose miss `signoff/pending` lists is reported as a listed
miss. It ends with a line `N passed, N failed, N listed misses` and takes about 32 minutes on 15 cores (run r16, commit `c2185ad`: 32 passed, 0 failed, 2 listed misses).
