Run r15: sign-off of the closure layout
=======================================

Both levels were built again with the closure changes of run r14, the scan
chains linked through the lanes in the RTL, the registered-ready output stage,
and every clock trunk net held to the clock layers in routing. The lane was
routed at commit ``b6f9906`` and the top's ECO stage ran at commit ``d93eace``;
the whole runs below read those databases.

Lane
----

Whole ``signoff run -j 6 signoff/dlf_lane.toml``, 05:23 to 06:13:

.. code-block:: text

   figures: ... power_mw=83.883 period_ns=0.724 setup_slack_ns=0.021332 hold_slack_ns=0.002822 ...
   SIGNOFF PASS dlf_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup is +21.3 ps and hold +2.8 ps over ``func``, ``func_aged`` and ``shift`` at
SS, TT and FF, the static drop 0.43%, the clock slew 32.4 ps and the port
register skew 9.2 ps. The clock trunk wiring below M5 went from 2.61 um to 0
(``make clock-layers-lane``), and the flow's own slack stayed at +16.5 ps and
+4.6 ps. The run was made without ``--record``, so ``runs/signoff.csv`` keeps
the lane's figures of run r10.

Top
---

Whole ``signoff run -j 6 --record signoff/dlf_top.toml``, from 06:13. A first
start at ``-j 10`` beside the end of the lane's run lost its RTL check to the
machine's memory and was stopped. At ``-j 6`` with nothing else running the
RTL check was stopped for memory again: its read of the RTL takes about 20 GB
and ran beside the mutants' proofs of about 18 GB, with the run's own process
at 13 GB, and memory peaked at 48.1 GB. The run was then itself stopped for
memory at 08:10, after 7,100 s, when a CI run began beside it. The checks that
had finished:

.. code-block:: text

   PASS  size         2 of 2 items passed, 51 s
   PASS  structure    7 of 7 items passed, 63 s
   PASS  design       14 of 14 items passed, 74 s
   PASS  bench        14 of 14 items passed, 112 s
   PASS  equiv        6 of 6 items passed, 117 s
   PASS  coverage     3 of 3 items passed, 150 s
   ERROR rtl          0 of 1 items passed, 363 s
   PASS  gatesim      22 of 22 items passed, 468 s
   PASS  crossings    5 of 5 items passed, 833 s
   PASS  grid         7 of 7 items passed, 951 s
   PASS  placement    4 of 4 items passed, 1335 s
   PASS  macros       7 of 7 items passed, 1345 s
   PASS  mutants      2 of 2 items passed, 1565 s
   PASS  lvs          7 of 7 items passed, 1786 s
   PASS  power        3 of 3 items passed, 4020 s
   PASS  drc          3 of 3 items passed, 4671 s
   FAIL  ir           0 of 2 items passed, 4982 s
           fail drop/VDD: 2.3063 % (at most 2), 16.1 mV at u_lane0 (100.737, 121.749)
           fail drop/VSS: 2.0769 % (at most 2), 14.5 mV at u_lane1 (302.481, 121.365)
   PASS  parasitics   3 of 3 items passed, 5273 s
   PASS  electrical   19 of 19 items passed, 5273 s
   PASS  corners      14 of 14 items passed, 5278 s

Slack, clocks, routing, sdc, constrained, exceptions, levels, goals and record
did not finish, so the run gave no verdict and wrote no record. Its timing
sessions had written every mode and corner's reports before it stopped:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - ``func``
     - -34.8 / 0.0 / +32.0
     - +21.9 / +11.9 / +7.3
   * - ``func_aged``
     - -70.5 / 0.0 / +13.3
     - +21.9 / +11.9 / +7.3
   * - ``shift``
     - +477.0 / +560.5 / +604.2
     - +21.9 / +11.9 / +7.3

A TT setup of 0.0 ps is a scan lockup latch that borrows time. Every setup
miss that the reports list starts at ``meas_ready`` and ends at the measurement
collector's output registers.
The path carries about 200 ps of hold buffers at SS, which hold repair put in
for FF, where the capture register's late clock stands about 60 ps after the
reference register's early one. Run r12 missed by 13.8 ps on 20 input paths
through the old arbiter; the registered-ready stage took ``meas_ready`` off the
arbiter, but its enable tree now carries the hold delay.

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Before (runs r11, r12)
     - After (runs r14, r15)
   * - Equivalence and RTL on the lane scan pins
     - 48 pins differ
     - equiv passes; rtl stopped for memory
   * - Clock wire below the upper pair
     - lane 2.61 um, top 379.8 um
     - lane 0, top 0.99 um
   * - Insertion across the hierarchy, SS
     - 591.4 to 643.5 ps, skew 52.1 ps
     - 526.5 to 601.1 ps, skew 74.6 ps
   * - Trunk to the lanes' pins
     - 399 to 419 ps
     - 321 to 341 ps (split 380 / 250 ps)
   * - Top setup, sign-off, SS ``func_aged``
     - -13.8 ps
     - -70.5 ps
   * - Flat hold, FF ``shift``
     - -22.2 ps
     - +5.9 ps
   * - Static IR drop, top (VDD / VSS)
     - 3.26% / 3.09%
     - 2.31% / 2.08%
   * - Routed top before the ECO, setup
     - -85.3 ps
     - -32.5 ps

Not run
-------

Sign-off's RTL check of the top did not complete in any run of this session;
run alone, its own process grew to 28.5 GB beside the whole run's and was
stopped for memory at 07:34. The checks that the whole run left unfinished were
started again with ``--only`` at 08:21 and stopped at 08:50, to leave the
machine's memory to a CI run. ``make timing-reports`` and ``make views`` were not
run on these databases.
