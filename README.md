# Milanor-DLF

Milanor-DLF is the discriminator and loop-filter engine of a GNSS reference
receiver. It takes 16 complex correlator taps for each of 3,072 channels, forms
power-normalised code and carrier discriminators, runs a second-order code loop
and a third-order carrier loop for every channel, and returns NCO rate updates to
the correlator array and measurements to the navigation processor. It is built on
ASAP7 for 1,381.05 MHz (724 ps) with a 15-year aging derate, as six hardened lane
partitions (`dlf_lane`) in a row under a top level (`dlf_top`) with 48 SRAMs.

![The top's final GDS (drawn in run r17; release 1.0, run r18, has the same layout): six lanes (outlined) with their SRAMs (dark), between the south and north bands of the top's cells](runs/layout_top.png)

**Release 1.0 passes sign-off at both levels, but the design is not signed
off: three of the project's own checks still miss.** One `make signoff` from a
clean checkout of commit `2df231e`, with the release bars (`signoff run
--release`), gives `SIGNOFF PASS dlf_lane: 28 passed` and `SIGNOFF PASS dlf_top:
29 passed` (run r18, 3 h 31 min). `make views` and `make timing-reports` then
built every hand-off view and timing report of both levels from the same build.
Both routed DEFs are byte for byte those of the final layout of commit
`aa85290`.

The three misses stand in `signoff/pending`; CI runs two of them
(`timing-flat`, `clock-layers-top`) and reports them as listed misses:

- `timing-flat`: flat setup misses by 15.7 ps at SS in `func_aged` on seven
  band-bus paths into `u_lane3`, which sign-off passes by the lane's Liberty
  view. The view holds five of the lane's hold buffers inside its setup arcs,
  where the derates do not reach them (14.9 ps of their 163.6 ps is derate).
- `clock-slew-top`: two register-tree buffer inputs see 55.7 and 55.2 ps of
  clock slew at SS against 55 ps; the root net below one tap spans 157 um with
  the largest buffer already driving it. Sign-off's clock check reads 33.1 ps at
  TT and passes.
- `clock-layers-top`: 0.45 um of clock trunk wire lies on M5, in jogs at the
  pins of spine repeaters, against none below M6.

A weakness of the hand-off views, found after the release run: their Liberty
setup and hold arcs carry no OCV, and a derate set on them reaches only delay
arcs, so at SS the functional inputs' arcs read 31 to 43 ps (setup) and 32 to
39 ps (hold) optimistic against a view written with the 5% OCV. The
integration notes give the margin to add.

The RTL is frozen (the specification, section Design status, which also gives
the reasons of the two later top changes), and the outlines are derived there.

## Targets and results

Each figure names its run (records in `runs/`) and the commit it was made at.
Sign-off figures come from `signoff run`; the others are the flow's own or the
project's checks (`make checks`). Figures that rest on the lanes' Liberty views
or the SRAMs' typical-only Liberty are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Epoch, 3,072 vectors in tag order | at most 5,760 cycles | 5,670 | r18 (release), `2df231e`, both levels' whole runs; bench run `workload` |
| Beat-to-update latency | at most 48 + P = 59 cycles | 49 in tag order, 57 in random order | r18, `2df231e`; r05 for random order |
| Coverage, lines and branches | 90% | lane 99.6%, 99.0%; top 99.8%, 99.4% | r18, `2df231e` |
| Mutants caught, lane | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 | r18, `2df231e` |
| Mutants caught, top | 26 of 30, 14 of 20 control | 28 of 30, 17 of 20 | r18, `2df231e` |
| Lane setup and hold, every mode and corner | 0 ps | +21.3 ps, +2.8 ps | r18, `2df231e`, sign-off |
| Top setup and hold, every mode and corner | 0 ps | setup +3.7 ps at SS in `func_aged` (a lockup latch that borrows time reads 0.0), +36.7 ps in `func`; hold +6.3 ps at FF (sign-off's slack check, 54 of 54 items) | r18, `2df231e`, sign-off |
| Flat timing across the hierarchy | 0 ps | setup -15.7 ps at SS in `func_aged` on 7 band-bus ends into `u_lane3` (listed); hold met in every mode, +5.9 ps in `shift` at FF | r18, `34e54c8` (same build), `make timing-flat` |
| Clock insertion, port to any register, SS `func_aged` | at most 646 ps | 531.2 to 596.7 ps | r18, `34e54c8` (same build), `make clock-tree-top` |
| Clock skew across the hierarchy | at most 120 ps | 65.5 ps | r18, `34e54c8` (same build), `make clock-tree-top` |
| Trunk and lane shares of insertion | 380 ps, 250 ps (derived in the specification) | 331.9 to 372.1 ps to the lanes' pins; 200.2 to 224.7 ps inside a lane | r18, `34e54c8` (same build), `make clock-tree-top` |
| Port register skew | sign-off's bar: 36.2 ps from the registers' mean | lane 7.8 ps; top 24.4 ps (SS, `func_aged`) | r18, `2df231e`, sign-off |
| Clock slew at every clock pin | at most 55 ps | sign-off at TT: lane 32.4 ps, top 33.1 ps; at SS: top 55.7 ps at two register-tree buffer inputs (listed) | r18, `2df231e`, sign-off; r18, `34e54c8` (same build), `make clock-slew-top` |
| Static IR drop, lane and top shares | 1%, 2% | lane 0.37% VDD, 0.43% VSS; top 1.28% VDD, 1.52% VSS; sum 1.66% and 1.95% against 3% | r18, `2df231e`, sign-off |
| Router violations, DRC, LVS | 0 | 0 router violations at both levels; DRC and LVS pass at both levels | r18, `2df231e`, sign-off |
| SLVT share | at most 32% of cells | lane 9.9%, top 2.0% | r18, `34e54c8` (same build), `make vt-share-lane vt-share-top` |
| Lane utilization | 63% | 63.2% placed (r06), 64.4% routed | r18, `34e54c8` (same build), `make floorplan-routed-lane` |
| Channels between lanes | at most 12 um | 9.74 to 10.18 um | r18, `34e54c8` (same build), `make floorplan-routed-top` |
| Outline | 5:1 strip | 1,211.76 x 237.06 um (5.11:1), lane 192 x 185 um | specification, Floorplan; sign-off's goals, r18 |
| Power, workload at TT | | lane 83.9 mW; top 565.5 mW with the six lanes | r18, `2df231e`, sign-off |
| Clock wiring above the leaf buffers | M5-M6 in a lane, M6-M7 at the top | lane 0 um below M5; top 0.45 um on M5 (listed) | r18, `2df231e`, `make timing-reports`, `make clock-layers-lane clock-layers-top` |
| Scan chains | full scan, 8 chains through the lanes | 10,170 to 10,177 flops each, shifted through the routed netlists of both levels | r18, `34e54c8` (same build), `make scan-top` |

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
| `make route-lane route-top` | Clock tree and routing; at the top also the final M8 and M9 of the grid, a timing ECO, a shift-mode hold session and a closing `func_aged` timing on the final wires; stops on a router violation, or on negative slack at the level's last stage unless `signoff/pending` lists the level's flow slack (`route-slack-LEVEL`) |
| `make lane-views` | The routed lane's abstract and Liberty views for the top, one corner a session |
| `make gds-lane gds-top` | GDS of each level, the top with the lane's layout |
| `make check-floorplan` | Holds the placed levels to the floorplan and scan targets |
| `make function-lane function-top` | `signoff run --only lock,design,bench,coverage,mutants` at each level |
| `make early` | `signoff run --early` on each placed level |
| `make checks` | The project's own checks: flat timing, clock insertion, skew and slew across the hierarchy, clock wire layers, SLVT share, utilization and channels, scan shift and four-state runs, equivalence |
| `make signoff` | Whole `signoff run` of the lane, then of the top, then every project check (`make -k checks`, which runs on past a miss); release 1.0 ran `make -j2 signoff THREADS=4 SIGNOFF="signoff run -j 4 --release"` (run r18), whose checks were run again on the same build after a fix to the checks |
| `make timing-reports` | Setup and hold of both routed levels in `func_aged`, `func` and `shift` at SS, TT and FF, and the clock wire by layer, under `build/timing-reports/` |
| `make views` | Hand-off views of both levels (GDS, LEF, Liberty, netlists, SPEF, SDC) under `build/views/` |
| `make gds-picture` | The picture above, from the top's GDS |
| `bash .ci/run` | CI: the tests, the flow through routing at both levels, the proofs and the fast checks |

A stage is rebuilt when the content of its inputs changes, so a second `make`
does nothing.

`make signoff` needs 80 GB of memory and swap together, and it checks the
machine before it builds anything (`make check-machine` runs that check alone).
At its peak the top's sign-off run had 73.2 GB in use (run r18, measured in
run r19): the RTL read and the two mutant proofs take about 20 GB each, and the
sign-off command itself takes 46 GB while it compares the RTL and traces the
GDS. On a machine with 47 GB of memory you must therefore add at least 33 GB of
swap. Both levels run at `-j 4` (`SIGNOFF_LANE_JOBS`, `SIGNOFF_TOP_JOBS`),
because fewer jobs make the top's run longer without keeping these apart. The
lane's run goes beside the top's layout in 29 GB.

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
miss. It ends with a line `N passed, N failed, N listed misses` and takes about 30 minutes on 15 cores (run r18, commit `ec618dd`: 32 passed, 0 failed, 2 listed misses in 28 minutes).
