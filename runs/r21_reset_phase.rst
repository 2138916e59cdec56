Run r21: the register-clock phase at a core reset, and the top laid out again
=============================================================================

This run lays out the top again after one change to its RTL, signs off both
levels whole and runs the project's checks. It was built on a new machine from
an empty ``build/``, so the lane was laid out again as well. The layout's
inputs are those of commit ``83eec2d``; the later commits change documents,
checks and CI only.

Cause and fix
-------------

The AXI4-Lite slave decides at a ``reg_clk`` edge whether to take an address
and completes the handshake at the next ``reg_clk`` edge. When ``core_rst_n``
fell in the core cycle after a register edge, the slave still read the
synchronized reset high at the next register edge (edge 2 after the fall) and
raised its ready outputs. The first cycle of the core reset set the divider's
phase, which stretched that register period to three core cycles, so the
handshake completed at edge 5, against the interface guide's rule (section
Resets) that no address is taken at the fifth or a later edge after the fall.
The divider's phase is now set in the second cycle of the core reset, from
``!core_root_n && config_rst_n``. The last handshake then comes at edge 4 in
this phase and at edge 3 in the other.

The testbench run ``reset_address`` holds a read, or a write with its data,
before the fall, and drops ``core_rst_n`` 0 to 5 edges and 0.1, 0.5 or 0.9 of a
cycle after the register edge that offered it, in both divider phases (68
trials). On the earlier RTL it failed with 20 errors, all with the fall in the
offering edge's own cycle:

.. code-block:: text

   ERROR at cycle 1528: read address of 3f000 taken at edge 5 after the fall of
   a core reset 0.5 edges after its offer (after a register edge), before edge 5
   after the rise
   BENCH FAIL: 20 errors

On this RTL it passes, and the sign-off bench passes all twelve runs (epoch
5,670 cycles, update latency 49).

Lane
----

The lane's RTL and flow did not change, and its layout came out with the same
figures as run r20's final lane (1,958 hold buffers). Whole sign-off with the
release bars, from 15:25 to 17:25 beside the top's layout and checks:

.. code-block:: text

   make signoff-lane THREADS=4 SIGNOFF="signoff run --release"
   SIGNOFF PASS dlf_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +17.5 ps (SS, ``func_aged``), hold +8.0 ps (FF), 83.7 mW, IR drop 0.40%,
port register skew 8.5 ps, clock slew 31.4 ps at TT, mutants 27 of 30 and 18
of 20, coverage 99.6% and 99.0%: the figures of ``runs/signoff.csv``, which the
record check compared within 2%.

Of the 83.7 mW, sign-off's per-instance table gives 18.3 mW to the 10,469
registers and latches and 7.5 mW to the 287 clock tree buffers (``make
power-groups``), 30.8% together. The design has no functional clock gating, so
this is the share that gating of register groups could save at most in the lane.

Top
---

Synthesis, placement, clock tree, routing and the timing ECO ran from the new
netlist with the flow of run r20. The ECO split no clock net this time, since
no clock pin read over 50 ps at SS after routing.

.. list-table::
   :header-rows: 1

   * - Check
     - Run r20 (final)
     - Run r21
   * - Flow timing after the ECO
     - setup 0.0 ps (lockup latch), hold +7.5 ps
     - setup 0.0 ps (lockup latch), hold +7.5 ps (FF)
   * - ``timing-flat``
     - worst flop +5.8 ps, hold +4.9 ps
     - met in every mode: worst flop +4.0 ps (``u_ingress.port_lane[5]``,
       SS, ``func_aged``), hold +7.5 ps (FF); a lockup latch that borrows reads
       0.0 ps
   * - ``clock-tree-top``
     - insertion 500.9 to 582.0 ps, skew 81.1 ps
     - insertion 512.9 to 575.4 ps, skew 62.5 ps; trunk 311.7 to 332.3 ps
       (share 380 ps), inside a lane 201.1 to 227.9 ps (share 250 ps)
   * - ``clock-slew-top``
     - 81.6 ps at SS (listed)
     - 47.5 ps at SS at ``clkbuf_2_0_0_clock_trunk59611/A``, passes
   * - ``clock-layers-top``
     - 1.36 um below M6 (listed)
     - 0.55 um below M6 (0.46 um on M5, 0.10 um on M4; listed)
   * - ``view-agreement-top``
     - 2.34 ps optimistic (listed)
     - 2.53 ps optimistic on the hold of ``tap_data`` 125, 189, 409 and 416
       (listed)

The slew miss of run r20 came from the ECO's split of one register-tree root
net. On this layout no net was slow enough to be split, and every clock pin
reads 47.5 ps or less at SS; the cause of the slow split net was not found, and
the split step stays in the ECO. The clock wire below M6 lies on two trunk nets
and one register-tree net, where the router changes M6 tracks through M5 and
M4. The view excess is nearly the same at SS and FF (2.04 to 2.53 ps) on four
inputs that have 26 ps or more of hold slack in the top's own timing.

The other project checks passed (``make -k -j2 checks``): scan shift through the
routed netlists of both levels (the chains of the specification's table),
four-state runs, both equivalence proofs, SLVT share (lane 9.2%, top 1.4%),
utilization and channels (9.74 to 10.18 um).

Whole sign-off of the top, from 17:26, beside a few short tests:

.. code-block:: text

   make -o signoff-lane THREADS=4 SIGNOFF="signoff run --record" signoff-top
   PASS  bench        15 of 15 items passed, 376 s
   PASS  coverage     3 of 3 items passed, 1958 s
   PASS  gatesim      24 of 24 items passed, 2893 s
   PASS  rtl          6 of 6 items passed, 4092 s
   PASS  placement    4 of 4 items passed, 4122 s
   PASS  mutants      2 of 2 items passed, 7349 s

The lock, size, structure, design and equivalence checks passed as well. The
mutants' table gives 28 of 30 caught and 17 of 20 control mutants (one more
control mutant is equivalent), as in run r18, and the new run ``reset_address``
caught the first two mutants drawn. Coverage left two points uncovered (a
``default`` branch of the lane's configuration engine and one condition of the
vector buffer's profile select). The run was stopped at 19:45, after 2 h 19 min:
its DRC had read 197 of its 586 windows in 84 minutes, three at a time, and
would have needed about four hours more. The run did not reach LVS, the grid,
timing, power or IR, and it wrote no report.

A second run took the remaining checks without DRC:

.. code-block:: text

   signoff run -j 6 signoff/dlf_top.toml --only lvs,grid,crossings,parasitics,electrical,slack,corners,power,ir,macros,routing,exceptions,constrained,clocks,sdc,levels,goals --out build/signoff/dlf_top_rest
   PASS  crossings    5 of 5 items passed, 860 s
   PASS  grid         7 of 7 items passed, 2048 s
   PASS  macros       7 of 7 items passed, 3254 s

It ran its checks mostly one at a time, and at the end of this session's time
the power analysis was running; LVS, parasitics, electrical, slack, corners,
IR, routing, the clock and constraint checks, levels and goals had not
reported. The early run on the placed top and the placed top's macro and grid
checks (``make early-top layout-top``, as CI runs them) passed. The top's sign-off figures in ``runs/signoff.csv`` are therefore still
those of run r17, and the README's table gives release 1.0's sign-off figures
for the top where no project check measured the new layout.

Memory of the whole run, sampled every 20 s: 84.2 GB of memory and swap in use
at 18:01 (48.3 GB and 36.0 GB), over the 80 GB that the machine check asked
for; a second swap file was added while it ran, and ``make signoff`` now needs
92 GB.

CI
--

CI now compares a listed miss's figure with its row in ``signoff/pending``. The
new step ``listed-cases`` runs 22 cases of ``scripts/listed_miss.py`` and the
real check scripts on bad inputs.

Not run
-------

The top's DRC, LVS, grid, timing, power, IR, macro, routing, constraint and
record checks on this layout (see above), ``make views`` and ``make
timing-reports``, and a release run of the top. The testbench's failing runs
end with BENCH FAIL but exit with status 0, in Verilator and in the simulator;
sign-off reads the verdict line, a script that judged only the exit status would
not. Mutant 101 (the measurement collector's lane-3 store write enable) still
survives, as in run r20.

CI on a clean clone was not run before this record was written.
