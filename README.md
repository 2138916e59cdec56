# Milanor-DLF

Milanor-DLF is the discriminator and loop-filter engine of a GNSS reference
receiver. It takes 16 complex correlator taps for each of 3,072 channels, forms
power-normalised code and carrier discriminators, runs a second-order code loop
and a third-order carrier loop for every channel, and returns NCO rate updates to
the correlator array and measurements to the navigation processor. It is built on
ASAP7 for 1,381.05 MHz (724 ps) with a 15-year aging derate, as six hardened lane
partitions (`dlf_lane`) in a row under a top level (`dlf_top`) with 48 SRAMs.

![The top as routed in run r23, drawn by `make routed-pictures`: six lanes in a row between the south and north bands of the top's cells](runs/r23_top_routed.png)

**Both levels pass the sign-off command, but the design is not signed off:**
two of the project's own checks miss and are listed, and clock gating is not
built. Both levels were laid out from an empty `build/` in run r23 (the
layout's inputs are those of commit `9ccf693`). The lane's whole sign-off with
the release bars gives `SIGNOFF PASS dlf_lane: 29 passed` (`signoff run
--release`), and the top's whole run gives `SIGNOFF PASS dlf_top: 29 passed`
(`signoff run --record -j 12`), both in run r23. The top's run was not made
with the release bars. The project's own checks on this layout judge what
sign-off does not: flat timing meets setup and hold in every mode and corner,
and clock insertion, skew and slew meet their limits.

Three targets that sign-off does not judge are missed:

- Clock gating: the design has no functional clock gating. Its one clock gate
  is the register-clock divider, so every flop is clocked in every core cycle.
  The specification (section Clocks, resets and modes) gives what the lane's
  registers and clock tree take of its power.
- `clock-layers-top` (listed in `signoff/pending`): 0.55 um of clock wire lies
  below M6 at the top, on two trunk nets and one register-tree net where the
  router changes M6 tracks through M5 and M4.
- `view-agreement-top` (listed): the top's views read the hold of four
  `tap_data` inputs up to 2.53 ps more optimistic than the top's own timing,
  against a 2-ps bound; the integration notes ask for 3 ps there. The lane's
  views pass.

Release 1.0 (commit `2df231e`, run r18) was the last release run of both levels
with `make views` and `make timing-reports`. The RTL is frozen (the
specification, section Design status, which also gives the reasons of the
three later top changes), and the outlines are derived there.

## Targets and results

Each figure names its run (records in `runs/`) and the commit it was made at.
Sign-off figures come from `signoff run`; the others are the flow's own or the
project's checks (`make checks`). Figures that rest on the lanes' Liberty views
or the SRAMs' typical-only Liberty are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Epoch, 3,072 vectors in tag order | at most 5,760 cycles | 5,670 | r18 (release), `2df231e`, both levels' whole runs; bench run `workload` |
| Beat-to-update latency | at most 48 + P = 59 cycles | 49 in tag order, 57 in random order | r18, `2df231e`; r05 for random order |
| Coverage, lines and branches | 90% | lane 99.6%, 99.0%; top 99.8%, 99.4% | r23, `9ccf693`, sign-off at both levels |
| Mutants caught, lane | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 | r23, `9ccf693`, sign-off |
| Mutants caught, top | 26 of 30, 14 of 20 control | 28 of 30, 17 of 20 (one control mutant equivalent) | r23, `9ccf693`, sign-off's whole run |
| Lane setup and hold, every mode and corner | 0 ps | +17.5 ps, +8.0 ps | r23, `9ccf693`, sign-off (release bars) |
| Top setup and hold, every mode and corner | 0 ps | sign-off's slack check passes (54 of 54): setup 0.0 ps at a lockup latch that borrows time, hold +7.1 ps | r23, `9ccf693`, sign-off |
| Flat timing across the hierarchy | 0 ps | met in every mode: setup 0.0 ps at a lockup latch that borrows, hold +7.5 ps (FF) | r23, `9ccf693`, `make timing-flat` |
| Clock insertion, port to any register, SS `func_aged` | at most 646 ps | 512.9 to 567.2 ps | r23, `9ccf693`, `make clock-tree-top` |
| Clock skew across the hierarchy | at most 120 ps | 54.3 ps | r23, `9ccf693`, `make clock-tree-top` |
| Trunk and lane shares of insertion | 380 ps, 250 ps (derived in the specification) | 311.7 to 332.3 ps to the lanes' pins; 201.1 to 227.9 ps inside a lane | r23, `9ccf693`, `make clock-tree-top` |
| Port register skew | sign-off's bar (the specification, section Clocks, resets and modes) | lane 8.5 ps; top 29.2 ps against 36.2 ps at SS in `func_aged` (`u_ingress.port_lane[3]`, of 764 port registers) | r23, `9ccf693`, sign-off at both levels |
| Clock slew at every clock pin | at most 55 ps | top 47.5 ps at SS (every mode and corner); lane 43.4 ps at SS; sign-off at TT: lane 31.4 ps, top 32.4 ps | top r23, `9ccf693`, `make clock-slew-top` and sign-off; lane r21, `83eec2d`, `make clock-slew-lane`, and r23 sign-off |
| Static IR drop, lane and top shares | 1%, 2% | lane 0.40%; top 1.34% VDD, 1.52% VSS | r23, `9ccf693`, sign-off |
| Router violations, DRC, LVS | 0 | lane: 0 router violations, DRC and LVS pass; top: 0 router violations, DRC (586 of 2,928 windows) and LVS pass | r23, `9ccf693`, sign-off |
| SLVT share | at most 32% of cells | lane 9.2%, top 1.4% | r23, `9ccf693`, `make vt-share-lane vt-share-top` |
| Lane utilization | 63% | 63.2% placed (r06), 64.2% routed | r23, `9ccf693`, sign-off |
| Channels between lanes | at most 12 um | 9.74 to 10.18 um | r23, `9ccf693`, `make floorplan-routed-top` |
| Outline | 5:1 strip | 1,211.76 x 237.06 um (5.11:1), lane 192 x 185 um | specification, Floorplan; sign-off's goals, r18 |
| Power, workload at TT | | lane 83.7 mW; top 563.7 mW with the six lanes | r23, `9ccf693`, sign-off |
| Clock wiring above the leaf buffers | M5-M6 in a lane, M6-M7 at the top | lane 0 um below M5 (r21, `83eec2d`); top 0.55 um below M6 (listed; r23, `9ccf693`) | `make clock-layers-lane clock-layers-top` |
| Scan chains | full scan, 8 chains through the lanes | as the specification's table Chains of the top gives, shifted through the routed netlists of both levels | r23, `9ccf693`, `make scan-top` |
| Clock gating | the requirements, Modes | not built (missed): the register-clock divider is the one gate, so every flop is clocked in every cycle; in the lane the registers and clock tree take 25.8 mW of 83.7 mW at TT, the most that gating could save there | r21, `83eec2d`, `make power-groups` on the lane's sign-off |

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
| `make checks` | The project's own checks: flat timing, clock insertion, skew and slew across the hierarchy, clock wire layers, SLVT share, utilization and channels, scan shift and four-state runs, equivalence, the views' agreement |
| `make signoff` | Whole `signoff run` of the lane, then of the top, then every project check (`make -k checks`, which runs on past a miss); release 1.0 ran `make -j2 signoff THREADS=4 SIGNOFF="signoff run -j 4 --release"` (run r18), whose checks were run again on the same build after a fix to the checks |
| `make timing-reports` | Setup and hold of both routed levels in `func_aged`, `func` and `shift` at SS, TT and FF, and the clock wire by layer, under `build/timing-reports/` |
| `make views` | Hand-off views of both levels (GDS, LEF, Liberty, netlists, SPEF, SDC) under `build/views/` |
| `make view-agreement` | Each level's Liberty views in a wrapper against the level's own timing at its ports, in `func` and `func_aged` at SS and FF; `make view-agreement-bad` shows it failing on a fresh view and on a view with fast output arcs |
| `make gds-picture` | The picture above, from the top's GDS |
| `bash .ci/run` | CI: the tests, the flow through routing at both levels, the proofs and the fast checks |

A stage is rebuilt when the content of its inputs changes, so a second `make`
does nothing.

`make signoff` needs 98 GB of memory and swap together. Before it builds
anything it checks the machine, and on a machine with less it adds the missing
swap itself when run as root: a swap file of the shortfall in whole gigabytes
under `build/machine/` (51 GB on a machine with 47 GB of memory and no swap),
which it turns off and deletes when the run ends, whatever the result. Without
root, or when the disk can't hold the file with 30 GB to spare beside it, the
check stops the run and prints the commands that add the swap by hand. `make
check-machine` runs the check alone and adds nothing. A run that is stopped
leaves the file on; `python3 scripts/check_machine.py --remove-swap
build/machine/signoff.swap` takes it off. At its peak the top's
sign-off run at `-j 12` had 89.3 GB in use (run r22, the machine's used memory
and swap sampled every 20 s): the RTL read and the two mutant proofs take about
20 GB each, and the sign-off command itself holds 30 to 46 GB while it compares
the RTL and traces the GDS (runs r19 and r22).
The lane runs at `-j 4` and the top at `-j 12` (`SIGNOFF_LANE_JOBS`,
`SIGNOFF_TOP_JOBS`): the top's DRC runs one of its 586 windows a job, and at
`-j 4` the whole run needs over six hours (run r22). The lane's run goes beside
the top's layout in 29 GB. In run r24, `make -j2 signoff` ran on a machine with
47 GB of memory and no swap, at commit `3b9caf1` with only the lane's synthesis built: the
check added 51 GB of swap, the lane's run gave `SIGNOFF PASS dlf_lane: 29
passed` and the top's `SIGNOFF PASS dlf_top: 30 passed`, with the record check
at the figures of run r23; memory and swap in use peaked at 75.4 GB, and the
top's run took 14,991 s. The project's checks that follow were stopped
unfinished for the session's time; their figures are run r23's.

## Test

`bash .ci/run` is the project's test command. It runs the model's unit tests,
the RTL lint, the unit benches of the lane and the top, the reset runs from random
start states, the machine check's bad inputs, the backpressure fill cases, the
cases of the listed-miss comparison, the sign-off function checks at both levels
(the testbench's twelve runs, coverage and the mutants), synthesis, placement,
clock tree and routing of both levels at full size, the floorplan check, the
early sign-off runs and the macro and grid checks, the lane's routing check, the
equivalence proofs of both routed netlists, the views' agreement at both levels
with its bad views, and the project's fast checks with their bad inputs. The
lane's checks run beside the top's layout, and the top's checks in two groups
side by side. A project check that misses is reported as a listed miss only if
it ran to its own verdict line and its figure is that of its row in
`signoff/pending` or better (`scripts/listed_miss.py`); a check that could not
run, a worse figure or a miss with no row fails. It ends with a line `N passed,
N failed, N listed misses` and takes about 40 minutes on 15 cores. On a clean
clone of commit `af34904` (run r23), with an empty HOME, it gave 38 passed,
0 failed, 2 listed misses in 34 minutes.
