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
   PASS  lvs          7 of 7 items passed, 2264 s
   PASS  macros       7 of 7 items passed, 2763 s
   FAIL  parasitics   3 of 4 items passed, 3137 s     (only the pending row, now removed)
   OPEN  electrical   15 of 19 items passed, 3138 s
   OPEN  slack        52 of 54 items passed, 3146 s
   FAIL  corners      14 of 15 items passed, 3148 s   (only the pending row, now removed)

   fail setup/func_aged/SS: -0.074021 ns (at least 0), u_vector_east.g_stage[0].data[277]$_DFFE_PP_/QN
        to u_vector_east.g_stage[1].data[277]$_DFFE_PP_/D; 209 of 40285 endpoints miss, by 2.325 ns in all
   fail setup/func/SS: -0.024875 ns (at least 0), same path; 11 of 40285 endpoints miss
   fail slew/func_aged/SS: 12 pins over; worst load_slew64908/A 0.1274 ns (at most 0.11),
        u_vector_east.g_stage[1].data[305]$_DFFE_PP_/SE 0.1248 ns
   fail port_buffers: 1 ports meet logic with no buffer or pad between: reg_clk_out

Sign-off reads the top's setup at -74.0 ps in ``func_aged`` and -24.9 ps in
``func`` at SS, against the flow's -85.3 ps, and finds every hold check met in
every mode and corner. The slew misses are on the east band bus's second stage
and its scan enables, and ``reg_clk_out`` leaves the register clock gate's tree
with no buffer of its own. Clocks, constraints, routing, DRC, power, IR drop and
levels had not finished, so their rows in ``signoff/pending`` still stand; the
flow's and the project's own figures for them are in runs r07 and r09. The RTL
check was not run again.
