Run r08: sign-off runs of the top
=================================

The routed top of run r07 (commit ``f5487c2``, with the lane of run r06) was given
whole ``signoff run signoff/dlf_top.toml -j 4 --record`` runs. None ran to its
end: each was stopped by the machine's memory limit while other large jobs ran
beside it. The sign-off command's own process holds about 14 GB at the top and its
RTL check's read of the design needs about 20 GB, so a whole run of the top must
have the machine to itself. The checks that these runs did not reach were then run
with ``--only`` into ``build/signoff/dlf_top_layout``.

Whole runs
----------

The first run (commit ``fcb8bf4``) ended after 46 minutes, at the mutants. The
second (commit ``216d3c1``, with the testbench's readback run fixed) ended after
65 minutes, at the DRC. Its lines, in the order the checks ended:

.. code-block:: text

   PASS  size         2 of 2 items passed, 51 s
   FAIL  structure    7 of 8 items passed, 59 s      (only the pending row, now removed)
   PASS  design       14 of 14 items passed, 64 s
   FAIL  antenna      0 of 1 items passed, 99 s      (only the pending row, now removed)
   PASS  bench        14 of 14 items passed, 257 s
   OPEN  equiv        5 of 6 items passed, 288 s
   OPEN  rtl          0 of 1 items passed, 377 s
   PASS  coverage     3 of 3 items passed, 388 s
   OPEN  crossings    5 of 6 items passed, 516 s
   FAIL  gatesim      22 of 23 items passed, 682 s   (only the pending row, now removed)
   FAIL  placement    4 of 5 items passed, 867 s     (only the pending row, now removed)
   PASS  mutants      2 of 2 items passed, 2004 s
   FAIL  lvs          7 of 8 items passed, 2390 s    (only the pending row, now removed)
   PASS  grid         7 of 7 items passed, 2795 s
   PASS  macros       7 of 7 items passed, 3636 s

The open items:

.. code-block:: text

   fail macros: 48 of 3528 macro inputs differ from the synthesised netlist: u_lane5/scan_in[0], ...
   error run: read_slang: yosys exited with -9: no output
   fail other/core_rst_n: core_rst_n, reg_rst_n: matches no crossing that an earlier entry has not taken

- ``equiv``: the synthesized top ties each lane's ``scan_in`` low, and layout
  stitches the chains through them, so the 48 lane scan inputs differ. The
  project's own proof of the routed top against the RTL, with ``scan_en`` held
  low, passes (``make equiv-top``).
- ``rtl``: yosys was stopped for memory (exit -9) in both runs.
- ``crossings``: the configuration's second reset entry, for the shift mode,
  matched nothing and has been removed.

The first run's structure check also found the four AXI4-Lite byte-select
address bits unread; the interface guide ignores them, and they are listed under
``[[allow]]``. The testbench's readback run, which failed on the routed lane in
run r06, passes on the routed top from every start state, with the scan shift
followed by both resets and a fresh clear and load.

Layout checks
-------------

The checks that follow the layout ran again with ``--only`` into
``build/signoff/dlf_top_layout`` (commit ``07fa1e8``), beside the CI run of run
r09. When this record was written they had given:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 67 s
   N/A   antenna      the kit has no antenna rules
   OPEN  equiv        5 of 6 items passed, 142 s
   FAIL  crossings    5 of 6 items passed, 451 s      (only the pending row, now removed)
   PASS  grid         7 of 7 items passed, 881 s
   PASS  placement    4 of 4 items passed, 1051 s

Parasitics, slack, corners, electrical, clocks, constraints, routing, DRC, power,
IR drop and levels had not finished, so sign-off has not yet judged the top's
timing, DRC or power, and their rows in ``signoff/pending`` still stand. The
flow's and the project's own figures for them are in run r07 and run r09. The
RTL check was not run again.
