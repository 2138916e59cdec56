Run r04: the CI script on a clean clone
=======================================

``bash .ci/run`` ran on a fresh clone of commit ``173600a`` with an empty home
folder and an empty ``build/``, as CI runs it. All 19 steps passed in about 26
minutes: the foreground steps took 25.5 minutes and the top's sign-off function
check, in the background, 22 minutes.

.. list-table::
   :header-rows: 1

   * - Step
     - Seconds
     - Result
   * - Model unit tests, RTL lint, lane and top unit benches
     - 86
     - pass
   * - Reset runs and workload from three random start states
     - 45
     - pass
   * - Synthesis, lane and top
     - 56
     - 57,192 and 60,043 cells
   * - Placement, lane and top
     - 124
     - +16.5 ps and 0.0 ps worst setup slack
   * - Floorplan and scan check
     - 87
     - 30 and 27 items pass
   * - ``signoff run --early`` on the placed DEFs
     - 545
     - PARTIAL, every judged check passes
   * - ``signoff run --only macros,grid`` on the placed DEFs
     - 205
     - pass
   * - Lane clock tree and routing
     - 93
     - +20.6 ps setup at SS, +8.8 ps hold at FF, 0 violations
   * - ``signoff run --only routing`` on the routed lane
     - 288
     - pass
   * - ``signoff run --only lock,design,bench,mutants``, lane
     - 333
     - 27 of 30 and 16 of 20 control mutants caught
   * - ``signoff run --only lock,design,bench,mutants``, top
     - 1307
     - 28 of 30 and 17 of 20 control mutants caught

The bench figures were ``epoch_cycles`` 5,670 and ``update_latency`` 49. The top's
worst setup slack of 0.0 ps at placement is set by the scan lockup latches, which
borrow time; its placed congestion estimate leaves 976 gcell edges over the
adjusted capacity, the tightest at 107% in the south band near (630, 23) um, and
21 pins over the 110-ps slew limit (worst 167 ps, in the configuration band
stages), which the clock-tree stage's repair must clear. The lane's routed clock
tree has 218 to 244 ps of insertion, 26.6 ps of skew and a slowest clock edge of
43.9 ps at SS; these are the flow's own figures on its own extraction, not
sign-off's.

Surviving mutants of this run:

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Place
   * - lane
     - 6
     - ``dlf_magnitude_port.sv:51``, ``magnitude_ce[2]`` stuck at 1
   * - lane
     - 9
     - ``dlf_state_port.sv:78``, ``~direct_go`` stuck at 1
   * - lane
     - 19
     - ``dlf_flight_table.sv:74``, channel compare stuck at 1
   * - lane
     - 90
     - ``dlf_config_engine.sv:123``, ``port_valid`` stuck at 1
   * - lane
     - 99
     - ``dlf_state_port.sv:84``, ``request_addr[10]`` stuck at 0
   * - lane
     - 102
     - ``dlf_magnitude_port.sv:49``, macro compare stuck at 1
   * - lane
     - 108
     - ``dlf_state_port.sv:77``, parked write-back compare stuck at 1
   * - top
     - 16, 25, 97, 101, 107
     - the lane's configuration idle state, lane 5's update return reset,
       the write-back buffer, a measurement FIFO write enable and a buffer age
       bit; each was tried with directed stimulus without a port-visible change

After this run, commit ``29f2a99`` widened the readback run so that it writes and
reads every magnitude word of two channels in two lanes, which catches lane
mutant 102 when it is built by hand. For the others, each was built by hand and
run against the bench:

- Lane 6 changes nothing at the ports: the extra read enable only reloads the
  macro's output register, and both of its users sample that register only in
  the cycle after their own read.
- Lanes 9 and 108 need a parked write-back and a second write-back of the same
  macro within about two cycles, while write-backs are at least ``P`` cycles
  apart; no stimulus reached that, and no proof was made.
- Lane 19 only delays a configuration access while an unrelated vector is in
  flight, and the interface guide sets no time bound on an access.
- Lane 90 lets the lane's held request follow its inputs, which the top changes
  only for a new request after the last has finished.
- Lane 99 needs a configuration access that meets a prefetch on the second
  filter-state macro in the same cycle; the runs gave only two such meetings,
  both on the first macro. A sweep of the access start against a beat of an
  upper channel is the test still to write.
