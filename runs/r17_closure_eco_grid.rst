Run r17: top timing ECO and final power grid
============================================

Run r15 left the top at -70.5 ps of setup at SS in ``func_aged`` and at 2.31%
(VDD) and 2.08% (VSS) of static drop against its 2% share. This run found the
cause of the first, changed the top's timing ECO and power grid, and made a
whole sign-off run of each level on the result.

Cause of the setup miss
-----------------------

The miss of run r15 was not in the flow's functional session. That session ended
at -7.3 ps, and a fresh timing session on the final database, with the layout's
own extraction and the reference register chosen on it, read -71.5 ps on the
same ``meas_ready`` path that sign-off reported at -70.5 ps. The difference came
from the shift-mode session that follows: it timed ``shift`` alone, in which
every path has hundreds of picoseconds of setup slack, and its hold repair put
255 buffers in, some of them on the ``meas_ready`` paths into the collector's
output registers. Sign-off's own FF timing of those paths showed 27.5 to 59 ps of
hold slack to spare.

Trials
------

Each trial ran the top's ECO stages from the routed database of run r15 (route
stage unchanged, -32.5 ps before the ECO), and was judged by a fresh timing
session at SS and FF in ``func_aged``.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Flow setup, SS ``func_aged``
     - Sign-off
   * - a
     - The shift session leaves alone every net with under 100 ps of
       ``func_aged`` setup slack (21,578 nets)
     - -7.1 ps, on ``tap_data`` inputs carrying seven hold buffers (320 ps at
       SS) with 63 ps of hold slack left at FF
     -
   * - b
     - Hold buffers on setup-short paths taken out where 10 ps of hold slack
       stays at every corner (409 of 2,311); repair rounds judged on a full
       extraction
     - -1.6 ps, ``tap_tag`` decode into ``u_ingress.port_lane``
     - ``--only slack``: -3.4 ps at SS in ``func_aged``
   * - c
     - Repair aiming 20 ps past zero instead of 10 ps; one more round
     - -2.1 ps; -1.9 ps after the extra round
     -
   * - d
     - One clock buffer in front of each input register whose path keeps under
       5 ps of setup slack (seven registers on three leaves)
     - 0.0 ps at a borrowing lockup latch, +7.7 ps at the first flop
     - ``--only slack``: 54 of 55 items pass, the last one asking to remove the
       pending row; +0.6 ps at SS in ``func_aged``, +34.2 ps in ``func``, hold
       +5.5 ps
   * - e
     - Final M8 and M9 laid in the floorplan
     - Global route failed: 1,097 nets across 855 tracks between ``u_lane3``
       and ``u_lane4``, after the placement had changed
     -
   * - f
     - Floorplan grid of run r15, final M8 and M9 laid after the ECO
     - 38 M7 signal wires shorted by M7 straps that reached a new M8 strap by
       the north pins; with the M8 straps kept within the floorplan's rows, 0
       violations but -4.3 ps at ``tap_ready`` from the added capacitance
     -
   * - g
     - Final grid laid after routing, before the ECO; a closing ``func_aged``
       session after the shift session
     - The closing session stopped at -16.5 ps: the shift session had sized
       cells down on kept nets. With those cells kept too: 0.0 ps at the
       latch, +3.3 ps at the first flop, hold +6.3 ps (+5.1 ps in ``shift``)
     - whole run below

The guard of the shift session was seen to stop on a bad input: with the kept
nets left free, its repair changed 28 of them and the stage stopped.

Power grid
----------

Sign-off feeds each lane's current into its M6 supply pins on the lane's centre
line, about 3.5 mA a pin. In the currents of run r15 the drop built up on the M7
strap from there to the next M8 strap, up to 5.4 um away, and along M8 and M9,
which sign-off takes at 0.4 ohm a square. The final grid runs M8 at the M6
straps' pitch of 5.4 um, 1.7 um wide, with each VDD strap over a row of the
lanes' M6 VDD pins, and M9 at 8 um. Laid on the routed top of trial d, it read
1.17% on VDD and 1.43% on VSS in sign-off's IR check (``--only power,ir``,
565.7 mW), from 2.31% and 2.08%.

The rule deck flags M9 over 4 um (M9.W.5), which the whole run below found on the
8-um straps. The final grid therefore runs M9 at 4 um and a pair pitch of
10.8 um, the same metal, and keeps the bump map of run r15.

Lane
----

Whole ``signoff run -j 4 --record signoff/dlf_lane.toml`` on the lane layout of
commit ``b6f9906``, 10:29 to 11:16, beside the top's ECO trials:

.. code-block:: text

   figures: ... power_mw=83.883 period_ns=0.724 setup_slack_ns=0.021332 hold_slack_ns=0.002822 ...
   SIGNOFF PASS dlf_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +21.3 ps and hold +2.8 ps over every mode and corner, static drop 0.43%,
mutants 27 of 30 and 18 of 20, coverage 99.6% of lines and 99.0% of branches.
``runs/signoff.csv`` carries this run's lane figures.

Top, whole run
--------------

Whole ``signoff run -j 6 --record signoff/dlf_top.toml`` on the layout of trial g
(commit ``3e4a107``, M9 at 8 um), 12:39 to 14:58 (8,333 s), with 24 GB of swap
added to the machine. It wrote the top's figures to ``runs/signoff.csv``. Memory peaked at 48.3 GB with 23.4 GB of swap in use, while the RTL
check's read and two mutant proofs ran together.

.. code-block:: text

   PASS  size / structure / design / equiv / bench / coverage / gatesim / placement
   OPEN  rtl          0 of 1 items passed, 973 s
           error run: read_slang: yosys had not finished after 15 minutes (patience = 3 ...)
   PASS  mutants      2 of 2 items passed, 1773 s
   PASS  grid / crossings / power / lvs / electrical / parasitics
   PASS  slack        54 of 54 items passed, 4611 s
   PASS  corners / macros / exceptions / constrained / sdc / routing / levels / goals
   FAIL  ir           2 of 3 items passed, 4885 s
           fail pending/*: nothing fails under the pending row dlf_top:ir: remove the row
   FAIL  drc          3 of 4 items passed, 5973 s
           fail rule/M9.W.5: 112 of 'Max. width of M9 : 2000nm' at (674.68, 118.53) in dlf_top, ...
   PASS  clocks       24 of 24 items passed, 7446 s
   figures: ... synth_cells=60469 ... power_mw=565.47 period_ns=0.724 setup_slack_ns=0 hold_slack_ns=0.006196 ...
   SIGNOFF FAIL dlf_top (not signed off): 26 passed; failed: ir, drc; open: rtl; not applicable: frozen, antenna, rebuilt, faults, record

Sign-off's own timing, worst of each mode and corner (the 0.0 ps at SS and TT
is a scan lockup latch that borrows time; the next end is given):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - ``func``
     - +37.8 / +125.2 / +33.2
     - +22.1 / +11.6 / +6.2
   * - ``func_aged``
     - +4.1 / +103.9 / +14.6
     - +22.1 / +11.6 / +6.2
   * - ``shift``
     - +476.0 / +559.9 / +603.8
     - +22.1 / +11.6 / +6.2

The run's three misses:

- ``drc``: 112 markers of M9.W.5 on the 8-um M9 straps, which the final grid
  replaces with 4-um straps.
- ``ir``: both drops pass, 1.17% (VDD, 8.2 mV) and 1.43% (VSS, 10.0 mV) against
  2%; the third item failed because ``signoff/pending`` still listed the top's IR
  row, which was then removed.
- ``rtl``: its read of the RTL ran past the 15-minute time-out while the machine
  swapped. Run alone on the same layout afterwards (``--only rtl``, 13:03 to
  13:30), it passed 6 of 6 items. The top's configuration now doubles the
  time-outs.

Top, final layout
-----------------

The final layout (commit ``aa85290``, M9 at 4 um) was built from the same routed
database. The flow's closing ``func_aged`` timing reads 0.0 ps at the latch and
+7.3 ps at the first flop, hold +6.4 ps (``func_aged``) and +5.9 ps (``shift``).
Sign-off's checks that the change of M9 touches were run on it alone:

.. code-block:: text

   final-power-ir: PASS  power        3 of 3 items passed, 698 s
                   PASS  ir           2 of 2 items passed, 1597 s
                   figures: power_mw=565.48
   final-slack:    PASS  slack        54 of 54 items passed, 2509 s
                   figures: period_ns=0.724 setup_slack_ns=0 hold_slack_ns=0.006284
   final-drc:      PASS  drc          3 of 3 items passed, 3228 s

The static drop reads 1.28% on VDD and 1.52% on VSS (1.71% and 1.95% with the
lane's 0.43%). Setup at SS in ``func_aged`` is +3.7 ps at the first flop (the
latch reads 0.0), +36.7 ps in ``func``, and hold +6.3 ps at FF.

A whole run of the final layout has not been made.

Project checks
--------------

On the final layout, ``make clock-tree-top`` passes: insertion 531.2 to
596.7 ps and skew 65.5 ps at SS, 331.9 to 372.1 ps of trunk to the lanes' pins
and 200.2 to 224.7 ps inside a lane. ``make clock-layers-top`` finds 0.45 um of
trunk wire on M5 at repeater pins (listed). ``make timing-flat`` misses by
15.7 ps at SS in ``func_aged`` on seven band-bus paths from ``u_vector_east``
into ``u_lane3``'s input registers, which carry the lane's own hold buffers
(listed); flat hold is met in every mode. ``make clock-slew-top`` finds two
register-tree buffer inputs at 55.7 and 55.2 ps at SS against 55 ps (listed); it
read 55.4 ps in run r15 as well, which was not listed then. The own checks of
trial g's layout gave the same figures but 0.64 um of trunk wire and six flat
ends.

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Before (run r15)
     - After (run r17)
   * - Top setup, sign-off, SS ``func_aged``
     - -70.5 ps
     - +4.1 ps (whole run, trial g)
   * - Top setup, sign-off, SS ``func``
     - -34.8 ps
     - +37.8 ps
   * - Flat setup, SS ``func_aged``
     - -71.5 ps
     - -15.7 ps
   * - Static IR drop, top (VDD / VSS)
     - 2.31% / 2.08%
     - 1.28% / 1.52% (final layout; 1.17% / 1.43% with M9 at 8 um)
   * - Clock wire below M6 at the top
     - 0.99 um
     - 0.45 um
   * - Insertion across the hierarchy, SS
     - 526.5 to 601.1 ps, skew 74.6 ps
     - 531.2 to 596.7 ps, skew 65.5 ps
   * - Flow setup after the top's last stage
     - -7.3 ps (-71.5 ps on the final database)
     - +7.3 ps at the first flop

CI
--

``.ci/run`` on a fresh clone of commit ``c12eefb`` with an empty ``HOME`` and only
the system's own paths, 15:19 to 15:48:

.. code-block:: text

   ci: failed steps: none
   32 passed, 0 failed, 2 listed misses

The listed misses are ``clock-layers-top`` (0.45 um) and ``timing-flat``
(-15.7 ps). The routed DEFs of both levels were byte for byte those of the main
build. The run took 1,765 s; memory peaked at 48.2 GB with 8.5 GB of swap in use,
with sign-off's DRC of the final layout running beside it until 15:29. The
commits after ``c12eefb`` change only ``README.md`` and ``runs/``.
