Run r22: the top's whole sign-off on the layout of run r21
===========================================================

The top as laid out in run r21 (layout inputs of commit ``83eec2d``) was given
a whole sign-off run at commit ``6186eca``, whose changes since ``83eec2d`` are
documents, checks and CI only. The lane's run of record is run r21's
(``SIGNOFF PASS dlf_lane: 29 passed``, with the release bars).

Jobs
----

A first whole run at ``-j 4`` from 21:45 was stopped at 22:56, after 71
minutes: its DRC had started 55 minutes in and read 30 of its 586 windows in
16 minutes, with one to three windows running beside the other checks, so the
run would have ended after the session's time. The second run, at ``-j 12``
with the machine to itself, is the run of record:

.. code-block:: text

   signoff run --record -j 12 signoff/dlf_top.toml      (22:56 to 03:27)

Memory and swap in use, sampled every 20 s: 89.3 GB at its peak (48.3 GB and
41.0 GB, at 23:18, while the RTL read and both mutant proofs ran), against
87.1 GB in the first 71 minutes of the ``-j 4`` run. A third swap file of 16 GB
was added for the run and taken off after it. ``make signoff`` now runs the
top at twelve jobs and needs 98 GB.

Verdict
-------

The lines of the run, notes left out, in the order the checks ended:

.. code-block:: text

   signoff 1.6d: dlf_top (block, asap7); logs in /var/cache/dlf/build/signoff/dlf_top
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 79 s
   PASS  structure    7 of 7 items passed, 86 s
   PASS  design       14 of 14 items passed, 93 s
   PASS  bench        15 of 15 items passed, 125 s
   PASS  equiv        6 of 6 items passed, 155 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed, 236 s
   PASS  gatesim      24 of 24 items passed, 689 s
   PASS  placement    4 of 4 items passed, 2415 s
   PASS  rtl          6 of 6 items passed, 4415 s
   PASS  mutants      2 of 2 items passed, 4462 s
   PASS  grid         7 of 7 items passed, 4924 s
   PASS  drc          3 of 3 items passed, 6855 s
   PASS  crossings    5 of 5 items passed, 7566 s
   PASS  lvs          7 of 7 items passed, 7924 s
   PASS  power        3 of 3 items passed, 8488 s
   PASS  electrical   19 of 19 items passed, 8908 s
   PASS  parasitics   3 of 3 items passed, 8914 s
   PASS  slack        54 of 54 items passed, 8926 s
   PASS  corners      14 of 14 items passed, 8928 s
   PASS  macros       7 of 7 items passed, 10958 s
   PASS  exceptions   3 of 3 items passed, 14201 s
   PASS  constrained  26 of 26 items passed, 14202 s
   FAIL  clocks       23 of 24 items passed, 14203 s
           fail port_skew/func_aged/SS/core_clk: 0.036419 ns (at most 0.0362), u_ingress.port_lane[3]$_SDFF_PP0_/CLK at 0.5319, mean 0.4955; 1 of 764 port registers over
   PASS  sdc          32 of 32 items passed, 14206 s
   PASS  ir           2 of 2 items passed, 14617 s
   PASS  routing      6 of 6 items passed, 16204 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL dlf_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

The run ended at 03:27 (16,204 s) and wrote its 17 figures to
``runs/signoff.csv``: power 563.74 mW at TT, hold slack +7.1 ps, setup slack
0.0 ps (the scan lockup latch that borrows time), 60,536 synthesized cells.

The one miss is sign-off's port register skew at SS in ``func_aged``: the
ingress register ``u_ingress.port_lane[3]`` is clocked at 531.9 ps, 36.4 ps
after the mean of the top's 764 port registers (495.5 ps), against the bar of
36.2 ps; every other port register is within it. Release 1.0's top read 24.4 ps
there (run r18). The project's ``clock-tree-top`` check, which bounds insertion
and skew over all registers, passes on the same layout (run r21). The item is
listed in ``signoff/pending`` under ``dlf_top:clocks``, as it was measured here;
the run itself was made without that row. No fix was tried: moving that
register's clock pin to an earlier branch of the ingress tree by ECO, and a
second whole run, did not fit in the session's time.

Not run
-------

A run of the top with the release bars, ``make views``, ``make
timing-reports`` and the project's checks on this layout again (they ran in
run r21 on the same DEF). CI on a clean clone was not run before this record
was written.
