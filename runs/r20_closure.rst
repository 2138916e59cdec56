Run r20: closure of flat timing, clock slew and the views' check arcs
=====================================================================

This run takes the three misses that release 1.0 (run r18) left listed, and
the hand-off views' check arcs, to their causes. It lays out the lane and the
top again, signs off the lane whole with ``--record``, and runs the project's
checks on the top. The final layout is that of commit ``c2cc19f``. The top's
whole sign-off was not run in this run.

A first pass laid out the top on a lane that kept its release placement: the
place, clock tree and routing stages did not count the lane's constraints among
their inputs, so the new input budget changed only the lane's later stages. A
clean CI run placed the lane again and came out with another lane and a top 10.3
ps short of setup. Every stage now counts its level's constraints, and the
top's stages the lane's views (commit ``cd57403``), and both levels were laid
out again. Figures of the first pass are marked as such below.

Lane
----

The lane's inputs now have a hold budget of 20 ps (the specification, section
Clocks, resets and modes). A flat probe on the release layout gave the reason
and the number: with a minimum input delay of 0 ps, the lane padded every input
for a launch at its reference register's early clock, up to five hold buffers
(163.6 ps at SS) on ``vec_data[423]`` of ``u_lane3``, where the capture
register's late clock stands 23 ps after the reference at FF. The top's
earliest launch reaches a lane input 34.8 ps after that reference at FF
(``cfg_write`` of ``u_lane5``) and 75.1 ps after it at SS (``vec_data[122]``
of ``u_lane2``), the same in ``func_aged`` and ``shift``.

The lane's clock tree stage inserted 1,958 hold buffers in place of 2,623
(1,715 in the first pass). The lane's views for the top are written twice in each corner's session, and keep
the check arcs of the one written with the ``func_aged`` derates; its delay arcs
carry no derate, since the timing model leaves derates out of them.

Whole sign-off of the lane, in the first pass from 03:00 to 03:59 and on the
final lane from 05:50 to 06:56, each beside the top's layout:

.. code-block:: text

   make signoff-lane THREADS=4 SIGNOFF="signoff run -j 4 --record"
   SIGNOFF PASS dlf_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r18
     - First pass
     - Final
   * - Setup, hold (ps)
     - +21.3, +2.8
     - +20.7, +4.5
     - +17.5 (SS, ``func_aged``), +8.0 (FF)
   * - Power at TT (mW)
     - 83.9
     - 83.7
     - 83.7
   * - IR drop (sign-off's figure)
     - 0.43%
     - 0.43%
     - 0.40%
   * - Utilization, routed
     - 64.4%
     - 64.2%
     - 64.2%
   * - Mutants caught
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - Port register skew, clock slew at TT
     - 7.8 ps, 32.4 ps
     - 9.4 ps, 32.4 ps
     - 8.5 ps, 31.4 ps

The record in ``runs/signoff.csv`` holds the lane's figures of the final run.

Top
---

The top was laid out again from its floorplan, since the lane's views changed.
What changed in its flow:

- The tree stage fixes every trunk cell in the row it was put in, and lines up
  each head's pads beside the head in its row.
- The timing ECO splits every clock net above the leaf buffers whose slowest
  load is over 50 ps at SS, register-tree nets included, with a repeater of the
  driver's size halfway along.
- The nets that removed pads and hold buffers join are routed at once: left to
  the next repair round, they stayed open when that round was undone (231 open
  nets in two tries), and the stage stopped on the extraction.
- A last repair round at a higher price runs if setup still misses, and the
  clock buffer that the ECO puts in front of a short input register is RVT: with
  an SLVT one ``tap_ready`` ended 10.3 ps short (as in the clean CI run), with an
  LVT one 4.0 ps short.

Trials on the register trees' reach, each through the timing ECO, in the first
pass:

.. list-table::
   :header-rows: 1

   * - Reach limit
     - Result
   * - 50 um
     - insertion about 25 ps higher; the ECO ended at -2.2 ps on ``tap_ready``
       (on the release placement), then at -35.2 ps on the band stages once
       the trunk's rows were fixed
   * - 60 um
     - -122.2 ps after routing; stopped
   * - 70 um
     - 63.4 ps of clock slew at SS after routing; stopped
   * - 80 um
     - closed setup, but a split register-tree net read 87.3 ps at SS
   * - none
     - closed, chosen

Project checks on the top, in the first pass (``make -k -j2 checks``, 15 min,
every check but ``clock-layers-top`` passed) and on the final layout (the four
clock and timing checks below; CI ran the others):

.. list-table::
   :header-rows: 1

   * - Check
     - Run r18
     - First pass
     - Final
   * - ``timing-flat``
     - setup -15.7 ps on 7 ends into ``u_lane3`` (SS, ``func_aged``)
     - met; worst flop +13.7 ps, hold +5.6 ps
     - met in every mode: worst flop +5.8 ps (``u_ingress.tap_ready``, SS,
       ``func_aged``), hold +4.9 ps (SS); a lockup latch that borrows reads
       0.0 ps
   * - ``clock-slew-top``
     - 55.7 ps at SS
     - 48.9 ps at SS
     - 81.6 ps at SS, 78.3 ps at FF (listed)
   * - ``clock-tree-top``
     - insertion 531.2 to 596.7 ps, skew 65.5 ps
     - 507.9 to 560.7 ps, skew 52.8 ps
     - 500.9 to 582.0 ps, skew 81.1 ps; trunk to the lanes' pins 330.2 to
       345.2 ps (share 380 ps), inside a lane 201.2 to 227.9 ps (share 250 ps)
   * - ``clock-layers-top``
     - 0.45 um on M5
     - 1.36 um below M6
     - 1.36 um below M6 (1.07 um on M5, 0.29 um on M4; listed)

On the final layout the ECO split three register-tree nets. The far loads of
the first, ``clknet_0_clock_trunk65570`` (56.8 ps before the split), read
81.6 ps at SS and 78.3 ps at FF after it, nearly the same at every corner,
which points at the new net's wire rather than at the drive. The reading was
the same with the repeater in its driver's row or halfway along, and with or
without a hold on the trunk's layers; the cause is not found yet. The wire
below M6 lies on a split net (``clock_tree_split106125``) and on four
register-tree nets of the south band, where the router changes M6 tracks
through M5 and M4 in the middle of a run, and on one pad net; the jogs between
pads of run r18 are gone.

Views
-----

``make view-agreement`` compares each Liberty view, alone in a wrapper with the
block's port budgets, with the block's own routed timing in ``func`` and
``func_aged`` at SS and FF, and allows a port at most 2 ps more optimistic and
5 ps more pessimistic in the view. On the first pass all eight runs pass (view
minus own):

.. list-table::
   :header-rows: 1

   * - Level
     - Inputs
     - Outputs
   * - Lane
     - -1.20 to +1.08 ps
     - -3.40 to +0.09 ps
   * - Top
     - -2.32 to +1.96 ps
     - -4.00 to +0.08 ps

On the final layout (CI on commit ``ed691be``) the lane's four runs pass, and
the top's four fail on the hold of 2 to 6 ``tap_data`` inputs, which the views
read 2.0 to 2.34 ps more optimistic than the top's own timing; the miss is
listed in ``signoff/pending``, and the bound is kept.

The outputs read pessimistic in ``func_aged`` because a view's clock-to-output
arc takes the cell derate on the block's wires too. The fresh view timed
against the aged lane fails on its inputs by 5 to 9 ps, and a copy of the aged
view with its clock-to-output arcs 10 ps faster fails on its outputs, as they
must (``make view-agreement-bad``). The
release's hand-off views were found to differ between ``func`` and
``func_aged`` only in their check arcs: the aging derate that the views set
never reached the delay arcs, which the integration notes had claimed.

Pictures
--------

``make gds-picture`` draws the same picture of the top's GDS as for release 1.0
(``runs/layout_top.png``), since the floorplan is unchanged. The routed levels
as ``make routed-pictures`` draws them are ``runs/r20_top_routed.png`` and
``runs/r20_lane_routed.png`` (scaled to half size).

Not run
-------

The top's whole sign-off, ``make views`` and ``make timing-reports`` on this
layout, and the release run.

CI on a clean clone of commit ``ed691be``: 36 passed, 1 failed (the top's view
agreement, listed since), 2 listed misses, in 40 minutes; both routed DEFs were
byte for byte those of the main build. The top's figures in the README's table that come
from sign-off are still those of run r18.
