Run r23: the port skew bar in the timing ECO, and both levels signed off again
=============================================================================

This run lays out both levels from an empty ``build/`` on a new machine, with
one change to the top's timing ECO, and runs the whole sign-off of each level
and the project's checks. The layout's inputs are those of commit ``9ccf693``.

Cause and fix
-------------

Sign-off allows a register on a port path 36.2 ps (5% of the period) from the
mean clock arrival of the port registers, at every corner. On the layout of run
r21 the ingress register ``u_ingress.port_lane[3]`` stood 36.4 ps after
sign-off's mean at SS in ``func_aged`` (run r22). Its clock is the one that the
ECO delays by an RVT buffer, since its input path from ``tap_tag`` had under
5 ps of setup slack; the ECO did not measure where the buffer left it.

The ECO now takes the port registers from the timing paths that start at an
input or end at an output, reads each one's late clock arrival at SS and FF,
and where a delayed register stands more than 33 ps after their mean it makes
the buffer LVT, then SLVT, or takes it out, and then runs one more setup repair
round with the clock tree kept. Its own count has 863 port registers, where
sign-off's has 764. Its log on this layout:

.. code-block:: text

   eco: clock of 1 input registers on clknet_leaf_64_clock_trunk59614 delayed by a buffer at (603.8, 76.0): u_ingress.port_lane[3]$_SDFF_PP0_/CLK
   eco: 863 port registers in scene slow, mean clock arrival 538.6 ps, latest 36.8 ps after it
   eco: 863 port registers in scene fast, mean clock arrival 348.7 ps, latest 21.3 ps after it
   eco: clock_skew90346 leaves u_ingress.port_lane[3]$_SDFF_PP0_/CLK slow 36.8 ps past the mean
   eco: 863 port registers in scene slow, mean clock arrival 538.6 ps, latest 28.6 ps after it
   eco: 863 port registers in scene fast, mean clock arrival 348.7 ps, latest 17.9 ps after it
   eco: 0 rule violations, 0 wiring faults, worst setup slack -0.0 ps, worst hold slack 7.5 ps

The setup slack of -0.0 ps is the scan lockup latch that borrows time, as in
run r21.

Build
-----

``make`` with ``THREADS=4``, the lane's stages and the top's synthesis side by
side: both netlists by 04:34, the lane's layout, views and GDS by 04:37, and the
top's layout from 04:44 to 05:07 (placement 88 s, clock tree 274 s, routing
353 s, final grid 27 s, ECO 442 s, shift session 48 s, closing timing 53 s).
The lane came out with the figures of run r21, and the top's
``clock-layers-top``, ``clock-slew-top`` and ``view-agreement-top`` read run
r21's figures (below).

Lane
----

Whole sign-off with the release bars, from 04:47 to 06:39, beside the top's
layout and, from 05:08, beside the top's run:

.. code-block:: text

   make signoff-lane THREADS=4 SIGNOFF="signoff run --release"
   SIGNOFF PASS dlf_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +17.5 ps, hold +8.0 ps, 83.7 mW, IR drop 0.40%, port register skew
8.5 ps, clock slew 31.4 ps at TT: run r21's figures, which the record check
compared.

Top
---

Whole sign-off, from 05:08 to 08:45 (12,098 s), the lane's run beside it until
06:39:

.. code-block:: text

   make -o signoff-lane THREADS=4 SIGNOFF="signoff run --record" signoff-top

The lines of the run, notes left out, in the order the checks ended:

.. code-block:: text

   signoff 1.6d: dlf_top (block, asap7); logs in /var/cache/dlf/build/signoff/dlf_top
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 78 s
   PASS  structure    7 of 7 items passed, 83 s
   PASS  design       14 of 14 items passed, 98 s
   PASS  bench        15 of 15 items passed, 119 s
   PASS  equiv        6 of 6 items passed, 121 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed, 192 s
   PASS  placement    4 of 4 items passed, 415 s
   PASS  gatesim      24 of 24 items passed, 446 s
   PASS  crossings    5 of 5 items passed, 1359 s
   PASS  mutants      2 of 2 items passed, 3956 s
   PASS  grid         7 of 7 items passed, 4776 s
   PASS  rtl          6 of 6 items passed, 4871 s
   PASS  macros       7 of 7 items passed, 5332 s
   PASS  power        3 of 3 items passed, 6027 s
   PASS  lvs          7 of 7 items passed, 6686 s
   PASS  drc          3 of 3 items passed, 7227 s
   PASS  parasitics   3 of 3 items passed, 7452 s
   PASS  electrical   19 of 19 items passed, 7453 s
   PASS  slack        54 of 54 items passed, 7462 s
   PASS  corners      14 of 14 items passed, 7462 s
   PASS  ir           2 of 2 items passed, 9085 s
   PASS  exceptions   3 of 3 items passed, 10978 s
   PASS  clocks       24 of 24 items passed, 10979 s
   PASS  constrained  26 of 26 items passed, 10979 s
   PASS  sdc          32 of 32 items passed, 10981 s
   PASS  routing      6 of 6 items passed, 12098 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dlf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The clock check's port register items in ``func`` and ``func_aged``, at
``core_clk`` (sign-off's own mean over its 764 port registers):

.. code-block:: text

   port_skew/func/SS/core_clk: 0.028154 ns (at most 0.0362), u_ingress.port_lane[3]$_SDFF_PP0_/CLK at 0.5133, mean 0.4851; 0 of 764 port registers over
   port_skew/func/TT/core_clk: 0.016352 ns (at most 0.0362), u_ingress.port_lane[3]$_SDFF_PP0_/CLK at 0.3985, mean 0.3821; 0 of 764 port registers over
   port_skew/func/FF/core_clk: 0.014795 ns (at most 0.0362), u_ingress.port_data[78]$_DFF_P_/CLK at 0.3113, mean 0.3261; 0 of 764 port registers over
   port_skew/func_aged/SS/core_clk: 0.029236 ns (at most 0.0362), u_ingress.port_lane[3]$_SDFF_PP0_/CLK at 0.5247, mean 0.4955; 0 of 764 port registers over
   port_skew/func_aged/TT/core_clk: 0.017129 ns (at most 0.0362), u_ingress.port_lane[3]$_SDFF_PP0_/CLK at 0.4071, mean 0.39; 0 of 764 port registers over
   port_skew/func_aged/FF/core_clk: 0.01445 ns (at most 0.0362), u_ingress.port_data[78]$_DFF_P_/CLK at 0.3181, mean 0.3325; 0 of 764 port registers over

``u_ingress.port_lane[3]`` moved from 36.4 ps to 29.2 ps after the mean at SS
in ``func_aged`` (run r22 to this run). In ``shift`` the bar is 400 ps and the
farthest register, a scan lockup latch, stands 44.3 ps from the mean; that is
the figure ``port_skew_ns``. The other figures: setup 0.0 ps (the lockup latch
that borrows time), hold +7.1 ps, 563.7 mW at TT on the workload, IR drop
1.34% on VDD and 1.52% on VSS, clock slew 32.4 ps at TT, mutants 28 of 30 and
17 of 20 (one control mutant proved equivalent), coverage 99.8% and 99.4%; DRC
ran its deck on 586 of the die's 2,928 windows. The 17 figures that the run
wrote to ``runs/signoff.csv`` equal run r22's at the file's precision, so the
file did not change.

Memory and swap in use, sampled every 20 s, peaked at 86.9 GB at 05:37, with
both runs going (72 GB of swap had been added).

Project checks
--------------

Run on this layout while the sign-off runs went on:

.. list-table::
   :header-rows: 1

   * - Check
     - Run r21
     - Run r23
   * - ``timing-flat``
     - met in every mode; a lockup latch that borrows reads 0.0 ps; hold +7.5 ps (FF)
     - met in every mode; a lockup latch that borrows reads 0.0 ps; hold +7.5 ps (FF)
   * - ``clock-tree-top``
     - insertion 512.9 to 575.4 ps, skew 62.5 ps
     - insertion 512.9 to 567.2 ps, skew 54.3 ps; the latest sink is
       ``u_ingress.port_lane[3]``; trunk 311.7 to 332.3 ps, inside a lane
       201.1 to 227.9 ps
   * - ``clock-slew-top``
     - 47.5 ps at SS
     - 47.5 ps at SS
   * - ``clock-layers-top``
     - 0.55 um below M6 (listed)
     - 0.55 um below M6 on the same three nets (listed)
   * - ``view-agreement-top``
     - 2.53 ps optimistic (listed)
     - 2.53 ps optimistic on the hold of ``tap_data`` 125, 189, 409 and 416
       (listed)
   * - ``vt-share-lane``, ``vt-share-top``
     - 9.2%, 1.4%
     - 9.2%, 1.4%
   * - ``floorplan-routed-top``
     - channels 9.74 to 10.18 um
     - channels 9.74 to 10.18 um, 8 chains of 2,328 or 2,329 flops
   * - ``equiv-top``, ``scan-top``
     - pass
     - pass

Not run
-------

``make views``, ``make timing-reports``, the lane's project checks other than
its SLVT share and floorplan, the four-state runs, and a top run with the
release bars.

CI on a clean clone of commit ``af34904``, with an empty HOME, from 09:02 to
09:36: ``38 passed, 0 failed, 2 listed misses`` (``clock-layers-top`` at
0.55 um and ``view-agreement-top`` at 2.53 ps, their rows' figures). Its timing
ECO made the same buffer LVT, with the same figures as above.
