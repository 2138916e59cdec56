Run r12: whole sign-off run of the top
======================================

The top as the ECO stage of run r11 left it (commit ``2e82357``; the lane of
runs r06 and r10) was given a whole ``signoff run signoff/dlf_top.toml -j 12
--record`` run, with the machine to itself. It took 6,672 s and wrote the top's
16 figures to ``runs/signoff.csv``. Later commits moved the stage's own router
commands into ``tools/eco_hooks.tcl``; the stage then wrote the same DEF byte
for byte.

An earlier whole run at ``-j 8`` (commit ``9f4aadf``, on the ECO result before
the trunk was balanced) was stopped by hand after 35 minutes, once the balanced
trunk was ready; it had passed lock, size, structure, design, bench, coverage,
placement, gatesim and mutants, with rtl stopped for memory and equiv open as
below.

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL dlf_top (not signed off): 24 passed; failed: power, ir; open: equiv, rtl, slack;
   not applicable: frozen, antenna, rebuilt, faults, record

The run's lines, in the order the checks ended, with the notes left out but for
those that say what a check did not do:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 57 s
   PASS  structure    7 of 7 items passed, 64 s
   PASS  design       14 of 14 items passed, 67 s
   PASS  bench        14 of 14 items passed, 87 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed, 182 s
   OPEN  rtl          0 of 1 items passed, 303 s
           error run: read_slang: yosys exited with -9: no output; ...
   OPEN  equiv        5 of 6 items passed, 357 s
           fail macros: 48 of 3528 macro inputs differ from the synthesised netlist: u_lane5/scan_in[0],
                u_lane5/scan_in[1], u_lane5/scan_in[2], u_lane5/scan_in[3], u_lane5/scan_in[4] and 43 more
   PASS  gatesim      22 of 22 items passed, 379 s
   PASS  placement    4 of 4 items passed, 599 s
   PASS  mutants      2 of 2 items passed, 1183 s
           note: survivors were not tried for equivalence: yosys exited with -9: ...
   PASS  drc          3 of 3 items passed, 2293 s
           note: the deck ran on 586 of the die's 2928 windows; --seed draws others
           note: 490959 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  grid         7 of 7 items passed, 2623 s
   PASS  macros       7 of 7 items passed, 2876 s
   PASS  parasitics   3 of 3 items passed, 3136 s
   PASS  electrical   19 of 19 items passed, 3136 s
   OPEN  slack        53 of 54 items passed, 3138 s
           fail setup/func_aged/SS: -0.013839 ns (at least 0), meas_ready to
                u_measure_collector.grant_copy[9]$_SDFF_PP0_/D; 20 of 40285 endpoints miss, by 0.1275 ns in all
   PASS  corners      14 of 14 items passed, 3140 s
   PASS  crossings    5 of 5 items passed, 3174 s
   PASS  lvs          7 of 7 items passed, 4085 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device
                 was extracted
           note: traced to their pins, and not checked inside: dlf_lane
   PASS  constrained  26 of 26 items passed, 5690 s
   PASS  exceptions   3 of 3 items passed, 5690 s
   PASS  clocks       24 of 24 items passed, 5691 s
   PASS  sdc          32 of 32 items passed, 5691 s
   ERROR power        0 of 1 items passed, 6005 s
           error run: power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power above zero
   ERROR ir           0 of 1 items passed, 6005 s
           error run: power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power above zero
   PASS  routing      6 of 6 items passed, 6672 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared

Among the figures: setup -13.8 ps and hold +4.2 ps (worst over all modes and
corners), clock latency 578 ps, clock skew 82.7 ps and port skew 35.8 ps by
sign-off's measure, clock slew 35.5 ps, coverage 99.8% of lines and 99.4% of
branches, mutants 93.3% (28 of 30) and 90% of control (18 of 20), 59,773
synthesized cells and 399,600 across both levels.

The open and failed checks
--------------------------

- ``slack``: 20 endpoints miss setup at SS in ``func_aged``, all on paths from
  input ports: ``meas_ready`` (grant copies, lane valid flags, output data),
  ``nco_ready``, ``tap_tag`` and ``tap_data``. The worst is -13.8 ps; the flow
  read -10.1 ps. Every other mode and corner meets setup, and hold is met in all.
- ``equiv`` and ``rtl``: the 48 ``scan_in`` pins of the lanes are driven by the
  chains that layout stitches, where the synthesized netlist and the RTL tie them
  low. ``[[inserted]]`` takes only ports: a trial that listed ``u_lane*/scan_in*``
  there stopped with "matches no port of the final netlist". The project's own
  proof of the routed top against the RTL, with ``scan_en`` held low, passes
  (``make equiv-top``, 70.6 s). The rtl check's read of the RTL, about 20 GB, was
  stopped for memory beside the equivalence check; run alone at commit
  ``2e82357`` (``--only rtl -j 1``, 1,660 s), it found the same 48 pins:

  .. code-block:: text

     FAIL  rtl          5 of 6 items passed, 1660 s
             fail macros: 48 of 3528 macro inputs differ from the RTL: u_lane5/scan_in[0], u_lane5/scan_in[1],
                  u_lane5/scan_in[2], u_lane5/scan_in[3], u_lane5/scan_in[4] and 43 more

- ``power`` and ``ir``: the configuration named the SRAMs' power for the top,
  whose layout holds no SRAM (they are the lanes'). The entries are gone (commit
  ``b5fe5db``), and each lane counts at the top with its own run's power. The two
  checks were then run alone on the same layout (``--only power,ir -j 4``, into
  ``build/signoff/dlf_top_power``); power passes and IR drop fails:

  .. code-block:: text

     PASS  power        3 of 3 items passed, 616 s
             note: activity comes from a run without cell delays, so glitch power is left out
             note: each dlf_lane counts with the 83.88 mW of its own run
     FAIL  ir           0 of 2 items passed, 1338 s
             fail drop/VDD: 3.2566 % (at most 2), 22.8 mV at u_lane1 (302.481, 121.749)
             fail drop/VSS: 3.0917 % (at most 2), 21.6 mV at u_lane1 (302.481, 121.365)
             note: static, with ideal supplies: VDD at the 420 points of power.sources; VSS at the 420 points
                   of power.sources
     figures: power_mw=563.09

  The worst drop sits at the supply pins in the middle of lane 1, fed through the
  top's M9, M8 and M7 straps from the bumps. The project's own check (``make
  ir-top``) reads 1.73% and 1.60% on the same layout with the same feed points
  (572.3 mW): it under-reads sign-off by a factor near two, and why (the straps'
  resistance, or how the lanes' current is spread over their pins) has not been
  found. The grid needs more metal or more feed points over the lanes; that is a
  floorplan change, not made here.

The project's own checks on the same layout
-------------------------------------------

Run at commit ``2e82357`` and after, each in ``make checks``:

.. code-block:: text

   clock-tree-top: insertion 591.4 to 643.5 ps, mean 626.1 ps, skew 52.1 ps
        top  18415 sinks, 591.4 to 633.4 ps; u_lane0 to u_lane5: trunk 399.3 to 419.0 ps, lane 199.9 to 224.4 ps
   clock-tree-top: FAIL: u_lane0: trunk 399.3 ps over 280 ps (and the five other lanes)
   clock-slew-top: PASS
   timing-flat: func_aged SS setup -21.0 ps over 50 ends; shift FF hold -22.2 ps over 12 ends; the rest met
   clock-layers-top: FAIL trunk wiring below M6 outside pin access: 379.82 um
   vt-share-top: PASS SLVT 2348 cells, 2.0%, at most 32%
   floorplan-routed-top: PASS channels 9.74, 10.18, 10.18, 9.74, 10.18 um, at most 12.0; utilization 81.0%
   ir: VDD worst drop 12.09 mV, 1.73% of 0.70 V; VSS 11.22 mV, 1.60%; top passed, both rails within 2.0%
        (sign-off reads 3.26% and 3.09%, above)
   scan: top chains 10,142 to 10,149 flops, 2 runs each; scan: top passed
   equiv: dlf_top proof exit 0, EQUIVALENT with scan_en = 0, test_mode = 0

Flat timing reads the ports' reference at the mean arrival of all registers,
the lanes' included, so its setup miss at ``meas_ready`` and its shift hold miss
at the AXI4-Lite outputs differ from the top's own. The scan bench needed a model
of ``ICGx4``, which the clock tree stage gives the top's register clock gate.
