Run r09: the CI script on a clean clone, through both levels' routing
======================================================================

``bash .ci/run`` ran on a fresh clone of commit ``07fa1e8``, with an empty home
folder and an empty ``build/``, beside a sign-off run of the top. It took 39
minutes 45 seconds and ended with ``30 passed, 0 failed, 4 listed misses``.

The flow rebuilt both levels from the RTL and gave the same figures as the
working build: the lane routed with no router violation, +16.9 ps of setup and
+5.2 ps of hold, and the top with no router violation, -85.3 ps of setup and
+8.8 ps of hold, which ``signoff/pending`` lists, so the route stage reported it
and went on. Both routed netlists were proved equal to the RTL (42 s and 88 s).

.. list-table::
   :header-rows: 1

   * - Level
     - Lines, branches covered
     - Mutants caught
     - Control mutants caught
   * - ``dlf_lane``
     - 99.62%, 99.04%
     - 27 of 30
     - 18 of 20 (3 more proved equivalent)
   * - ``dlf_top``
     - 99.78%, 99.42%
     - 28 of 30
     - 18 of 20 (1 more proved equivalent)

The four listed misses are project checks whose misses stand in
``signoff/pending``: the clock wire layers of both levels (2.61 um of lane trunk
below M5, 374 um of top trunk below M6), the top's clock insertion (672.6 ps
against 646 ps, trunk 415.5 to 446.9 ps against 280 ps) and the flat timing
(-85.3 ps of setup).

The longest steps were the top's sign-off function checks (1,255 s, in the
background), the top's clock tree and routing (480 s) and the early sign-off run
of the top (317 s).
