Run r18: release 1.0
====================

Release 1.0 is cut from this run: one ``make signoff`` from a clean checkout of
commit ``2df231e``, then ``make views`` and ``make timing-reports`` on the same
build. Both levels give SIGNOFF PASS with the release bars (``--release``).

How it was run
--------------

A fresh clone of ``2df231e``, with ``build/`` a link to an empty folder, ran

.. code-block:: text

   make -j2 signoff THREADS=4 SIGNOFF="signoff run -j 4 --release"

from 16:26 to 19:58 (3:31:21). It synthesized both levels, laid them out to GDS
and ran the whole sign-off of the lane, then of the top, then ``make checks``.
The commit before it takes the top's pending RTL row out and raises the top's
time-outs to 60 minutes (``patience = 12``), since the RTL check had run out of
time in the last whole run (run r17) and passed when run alone.

A first start with ``--record --release`` stopped at once with ``SIGNOFF ERROR:
CI and releases compare figures with the record; write it in a run of your
own``. The record in ``runs/signoff.csv`` therefore stays that of run r17, and
the release run's ``record`` check compared its figures with it (lane 18 of 18,
top 19 of 19 within 2%). The ``lock`` check had nothing to compare in the clean
clone and printed N/A.

Both routed DEFs of the clean build are byte for byte those of the main build,
that is, the final layout of commit ``aa85290`` (M9 at 4 um) that run r17
judged check by check. The flow's stages took 30 s to 317 s each.

Memory: the top's run held 46 to 48 GB, its own process reaching 44 GB after
the RTL check's read, with two mutant proofs of 10 to 12 GB beside it. At 17:32
the 24 GB swap file was 22 GB full, and a second swap file of 16 GB was added
(both under ``/var/cache``, outside the repository); 24.9 GB of swap were in use
at 17:37, and no process was killed.

Lane
----

.. code-block:: text

   signoff run -j 4 --release signoff/dlf_lane.toml
   PASS  size / structure / placement / design / equiv / grid / crossings / lvs
   PASS  parasitics / electrical / slack (54 of 54) / corners / rtl / coverage
   PASS  macros / bench / routing / power / ir / gatesim / drc / constrained
   PASS  exceptions / clocks / sdc / mutants / goals / record
   figures: ... synth_cells=57195 ... cell_area_um2=10744 wire_length_um=5.9549e+05 power_mw=83.883
            period_ns=0.724 setup_slack_ns=0.021332 hold_slack_ns=0.002822 ...
   SIGNOFF PASS dlf_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Setup +21.3 ps, hold +2.8 ps over every mode and corner, 83.9 mW on the
workload at TT, static drop 0.37% (VDD) and 0.43% (VSS) against 1%, clock
slew 32.4 ps at TT, port registers at most 7.8 ps from their mean (SS,
``func_aged``), mutants 27 of 30 and 18 of 20.

Top
---

.. code-block:: text

   signoff run -j 4 --release signoff/dlf_top.toml
   PASS  size         2 of 2 items passed, 62 s
   PASS  structure    7 of 7 items passed, 69 s
   PASS  design       14 of 14 items passed, 76 s
   PASS  equiv        6 of 6 items passed, 143 s
   PASS  bench        14 of 14 items passed, 144 s
   PASS  placement    4 of 4 items passed, 491 s
   PASS  coverage     3 of 3 items passed, 619 s
   PASS  gatesim      22 of 22 items passed, 1888 s
   PASS  rtl          6 of 6 items passed, 2754 s
   PASS  lvs          7 of 7 items passed, 2804 s
   PASS  grid         7 of 7 items passed, 3216 s
   PASS  mutants      2 of 2 items passed, 3687 s
   PASS  crossings    5 of 5 items passed, 4177 s
   PASS  power        3 of 3 items passed, 5764 s
   PASS  macros       7 of 7 items passed, 5785 s
   PASS  parasitics   3 of 3 items passed, 6022 s
   PASS  electrical   19 of 19 items passed, 6023 s
   PASS  slack        54 of 54 items passed, 6028 s
   PASS  corners      14 of 14 items passed, 6028 s
   PASS  drc          3 of 3 items passed, 7872 s
   PASS  exceptions   3 of 3 items passed, 8455 s
   PASS  constrained  26 of 26 items passed, 8456 s
   PASS  clocks       24 of 24 items passed, 8456 s
   PASS  sdc          32 of 32 items passed, 8457 s
   PASS  ir           2 of 2 items passed, 8780 s
   PASS  routing      6 of 6 items passed, 9360 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=60469 ... cell_area_um2=17286 wire_length_um=2.0136e+06 power_mw=565.48
            period_ns=0.724 setup_slack_ns=0 hold_slack_ns=0.006284 timed_endpoints=1.2296e+05 ...
   SIGNOFF PASS dlf_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The RTL check, which had run out of time in run r17, passed inside the whole
run in 46 minutes with its 60-minute time-out.

Sign-off's own timing, worst of each mode and corner (the 0.0 ps at SS and TT
is a scan lockup latch that borrows time; the next end is given):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - ``func``
     - +36.7 / +125.6 / +30.2
     - +22.2 / +11.7 / +6.3
   * - ``func_aged``
     - +3.7 / +104.3 / +11.4
     - +20.8 / +11.7 / +6.3
   * - ``shift``
     - +476.1 / +559.9 / +603.9
     - +20.8 / +11.7 / +6.3

Other figures of the run: 565.5 mW on the workload at TT (503.3 mW of it in the
six lanes); static drop 1.28% on VDD (9.0 mV at ``u_lane3``) and 1.52% on VSS
(10.7 mV at ``u_lane0``) against 2%, which with the lane's drops gives 1.66% and
1.95% against 3%; clock slew 33.1 ps at TT; port registers at most 24.4 ps from
their mean against 36.2 ps (SS, ``func_aged``); mutants 28 of 30 and 17 of 20;
DRC on 586 of the die's 2,928 windows, as the check draws them.

Project checks
--------------

The ``make checks`` at the end of ``make signoff`` stopped early: under
``make -j2`` the ``scan-lane`` and ``scan-top`` checks wrote the same routed lane
netlist at once, and one of them moved the other's file away (``scan: writing
build/checks/sim/dlf_lane_routed.v failed``). Commit ``34e54c8`` makes the writer
hold a lock on the netlist; it changes no layout or sign-off input. With it,
``make -k -j2 checks THREADS=4`` ran on the same build from 20:06 to 20:18,
after the netlists were deleted so that both were written afresh under the
lock. Every check passed but the three that ``signoff/pending`` lists:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scan-lane``, ``scan-top``
     - pass: lane chains 1,307 and 1,308 flops, top chains 10,170 to 10,177,
       two seeds each; ``scan-cases`` fails its broken link as it must
   * - ``xprop-lane``, ``xprop-top``, ``scan-xprop-lane``, ``scan-xprop-top``,
       ``xprop-cases``
     - pass
   * - ``equiv-lane``, ``equiv-top``
     - pass (19 s and 66 s)
   * - ``clock-tree-lane``
     - pass: insertion 214.4 to 238.8 ps, skew 24.4 ps
   * - ``clock-tree-top``
     - pass: insertion 531.2 to 596.7 ps, skew 65.5 ps at SS; trunk 331.9 to
       372.1 ps to the lanes' pins, 200.2 to 224.7 ps inside a lane
   * - ``clock-slew-lane``
     - pass: 43.8 ps at SS
   * - ``clock-slew-top``
     - listed miss: 55.7 and 55.2 ps at two register-tree buffer inputs at SS
   * - ``timing-flat``
     - listed miss: setup -15.7 ps (total -41.1 ps) on 7 ends at SS in
       ``func_aged``; hold met in every mode, +5.9 ps in ``shift`` at FF
   * - ``clock-layers-lane``
     - pass: 0 um below M5
   * - ``clock-layers-top``
     - listed miss: 0.45 um on M5
   * - ``vt-share-lane``, ``vt-share-top``
     - pass: SLVT 9.9% and 2.0% of cells
   * - ``floorplan-routed-lane``, ``floorplan-routed-top``
     - pass: lane 64.4% routed; channels 9.74 to 10.18 um, bands 29.6 and 20.3 um

Views and timing reports
------------------------

``make -j2 views timing-reports THREADS=4`` ran on the same build from 16:52 to
16:55, once the top's layout was done and while the lane's sign-off ran. It
wrote 34 views (``build/views/README.txt``): for each level the GDS (the top's
with the lane merged in), the LEF abstract, the netlist with and without supply
pins, the SPEF, the committed and the routed SDC of ``func``, ``func_aged`` and
``shift``, and Liberty of ``func`` and ``func_aged`` at SS, TT and FF, each
written in a session of its own. It wrote 16 timing reports and the two clock
wire reports; their summary:

.. code-block:: text

   level     mode       corner setup WNS       TNS failing  hold WNS       TNS failing  on SRAM/lane
   dlf_lane  func_aged  SS          16.5       0.0       0      21.6       0.0       0      0, 0 of 10
   dlf_lane  func_aged  TT         109.5       0.0       0      13.7       0.0       0      0, 0 of 10
   dlf_lane  func_aged  FF         155.0       0.0       0       5.0       0.0       0      0, 0 of 10
   dlf_lane  func       SS          39.6       0.0       0      23.7       0.0       0      0, 0 of 10
   dlf_lane  func       TT         123.5       0.0       0      15.6       0.0       0      0, 0 of 10
   dlf_lane  func       FF         165.7       0.0       0       8.6       0.0       0      0, 0 of 10
   dlf_lane  shift      SS        1815.8       0.0       0      21.6       0.0       0      0, 0 of 10
   dlf_lane  shift      FF        1898.0       0.0       0       5.0       0.0       0      0, 0 of 10
   dlf_top   func_aged  SS           0.0       0.0       0      20.5       0.0       0      4, 0 of 10
   dlf_top   func_aged  TT           0.0       0.0       0      11.8       0.0       0      0, 0 of 10
   dlf_top   func_aged  FF           4.1       0.0       0       6.4       0.0       0      0, 0 of 10
   dlf_top   func       SS           0.0       0.0       0      22.5       0.0       0      1, 0 of 10
   dlf_top   func       TT           0.0       0.0       0      11.8       0.0       0      0, 0 of 10
   dlf_top   func       FF          22.9       0.0       0       6.4       0.0       0      0, 0 of 10
   dlf_top   shift      SS         477.0       0.0       0      20.5       0.0       0      0, 0 of 10
   dlf_top   shift      FF         605.1       0.0       0       6.4       0.0       0      0, 0 of 10

The 0.0 ps at the top is the borrowing lockup latch; the worst top flop at SS in
``func_aged`` is the ingress register behind ``tap_data[279]`` at +7.5 ps.
Clock wire above the leaf buffers: lane 2,704.8 um on M5 and M6 and 0 um below
M5; top 12,351.6 um on M6 and M7 and 0.45 um on M5 outside pin access.

The clock wire reports (``clock_wire_layers.txt`` of each level):

.. code-block:: text

   Clock wire by layer: dlf_lane
   tree from core_clk: 64 trunk nets, 238 leaf nets, 238 leaf buffers, 8 SRAM sinks, 10469 register or latch sinks
   layer      trunk um    access um      leaf um
   M2              0.0          4.1       2054.0
   M3              0.0          2.4       3907.0
   M4              0.0          8.1       3071.8
   M5           1395.8          0.0       1350.4
   M6           1309.0          0.0        162.3
   total        2704.8         14.6      10545.5
   trunk layers: M5-M6; trunk wire below M5 outside pin access: 0.00 um and 0 vias and patches

   Clock wire by layer: dlf_top
   tree from core_clk: 289 trunk nets, 543 leaf nets, 543 leaf buffers, 1 clock gate sinks, 18633 register or latch sinks, trunk ends at 6 dlf_lane clock pins, 1 output port
   layer      trunk um    access um      leaf um
   M2              0.0         19.4       4660.8
   M3              0.0         27.7       9523.7
   M4              0.0         23.7       6025.2
   M5              0.5         61.0       2228.1
   M6           8277.0          0.0        712.3
   M7           4074.6          0.0        383.7
   total       12352.1        131.8      23533.8
   trunk layers: M6-M7; trunk wire below M6 outside pin access: 0.45 um and 8 vias and patches

Clock slew at two register-tree buffers
---------------------------------------

The two pins of ``clock-slew-top`` are the far loads of the register tree's root
net below the tap of ``clock_trunk70662``: one BUFx24 at x = 710.6 um drives
three buffers at x = 632.3, 718.1 and 789.2 um in the south band, 36.5 ps at its
output and 55.7 ps at the west load at SS. Trials on the final database,
each rerouting only the nets it touched and timing them on a fresh extraction:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Slowest edge at SS
   * - Larger driver
     - None possible: the driver is already the largest buffer; BUFx16f and
       BUFx12 read 59.1 and 67.5 ps
     - 55.7 ps
   * - Second driver
     - A second BUFx24 on the tap net, a third of the way to the west load,
       drives that load alone
     - 69.0 ps at the west load (its input net grew), 42.1 ps at the east one
   * - Shorter root net
     - The west and east buffers 20 um nearer the driver
     - 51.1 ps on the root net, but 78.3 ps at the next level of the west branch
   * - Wider root net
     - The root net rerouted under a rule of twice the width on M6 and M7
     - 55.7 ps: the router wrote the wire at the minimum width (219 um as taper)

The tree stage gives this register tree too few levels for its 157-um span;
the fix lies there, with a shorter buffer distance below the taps. Sign-off's
clock check, which reads the slew at TT, passes (33.1 ps). The miss stays
listed.

Flat setup into ``u_lane3``
---------------------------

``timing-flat`` misses by 15.7 ps at SS in ``func_aged`` on band-bus paths from
``u_vector_east`` into ``u_lane3``'s input registers, which sign-off passes by
the lane's Liberty view. On the worst path five of the lane's own hold buffers
take 163.6 ps, of which 14.9 ps is the 10% late cell derate of ``func_aged``. The view holds
these buffers inside its setup arc, and the derates act on delay arcs, so the
top's timing by the view leaves that derate out, and the early derate on the
lane's clock as well. A probe after the release run confirms it: the lane's
slow view written with the ``func_aged`` derates kept (the driving cell still
left out) tightens the setup arc of ``vec_data[423]`` by 21.5 ps (-32.5 to
-11.0 ps at the smallest slew), and the top's ``func_aged`` report at SS on that
view reads -15.7 ps over 7 ends (TNS -41.8 ps), the same ends as flat timing,
with hold unchanged (+20.5 ps) and no other end failing. The fix for a later run
is to write the lane's views with each mode's derates and let the top's repair
see them. The miss stays listed.

Clock wire below M6 at the top
------------------------------

``clock-layers-top`` finds 0.45 um of trunk wire on M5 outside pin access, in
eleven pieces on four nets (``clock_trunk70819``, ``clock_trunk70675``,
``clock_trunk70883``, ``clknet_4_6__f_clock_trunk70659``). As a trial, these four
nets were rerouted alone on the final database, held to M6 and M7: the router
reported that it could not keep them to those layers, and the check read
0.56 um (0.10 um on M4, 0.47 um on M5). The jogs belong to the router's access
paths onto the repeaters' pins, just past the check's 0.5-um window around a
pin. The miss stays listed, at 0.45 um.

Derates and the views' check arcs
---------------------------------

The same cause reaches the hand-off Liberty views, which are written without
derates so that the chip's own variation can be set on them: such a derate acts
on delay arcs only, while the setup and hold arcs at the inputs hold the block's
clock insertion to its port registers. A probe wrote the top's SS ``func`` view
once more with the mode's 5% OCV kept and compared it with the released view:
on the functional inputs (``tap_``, ``nco_``, ``meas_ready``, ``s_axil_``) the
setup arcs grow by 31.0 to 43.0 ps and the hold arcs by 31.6 to 38.8 ps
(``scan_en`` setup by 167 ps, through its own tree). The integration notes give
the margin to add until views with derated check arcs are built; it is listed
as a weakness of the release's views.

CI
--

``.ci/run`` on a fresh clone of commit ``ec618dd`` with an empty ``HOME`` and only
the system's own paths, 20:21 to 20:49:

.. code-block:: text

   32 passed, 0 failed, 2 listed misses

The listed misses are ``clock-layers-top`` (0.45 um) and ``timing-flat``
(-15.7 ps). The run took 1,683 s, and memory peaked at 47.3 GB. Both routed DEFs
were byte for byte those of the release build. The commits after ``ec618dd``
change only ``README.md``, ``doc/``, ``runs/`` and the reasons in
``signoff/pending``.
