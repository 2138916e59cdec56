Run r20: closure of flat timing, clock slew and the views' check arcs
=====================================================================

This run takes the three misses that release 1.0 (run r18) left listed, and
the hand-off views' check arcs, to their causes. It lays out the lane and the
top again at commit ``3ef0bcf``, signs off the lane whole with ``--record``,
and runs every project check on the top. The top's whole sign-off was not run
in this run.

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

The lane's clock tree stage inserted 1,715 hold buffers in place of 2,574. The
lane's views for the top are written twice in each corner's session, and keep
the check arcs of the one written with the ``func_aged`` derates; its delay arcs
carry no derate, since the timing model leaves derates out of them.

Whole sign-off of the lane, from 03:00 to 03:59 beside the top's layout:

.. code-block:: text

   make signoff-lane THREADS=4 SIGNOFF="signoff run -j 4 --record"
   SIGNOFF PASS dlf_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r18
     - Run r20
   * - Setup, hold (ps)
     - +21.3, +2.8
     - +20.7 (SS, ``func_aged``), +4.5 (FF)
   * - Power at TT (mW)
     - 83.9
     - 83.7
   * - IR drop
     - 0.37% VDD, 0.43% VSS
     - 0.43% (sign-off's figure)
   * - Utilization, routed
     - 64.4%
     - 64.2%
   * - Mutants caught
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - Port register skew, clock slew at TT
     - 7.8 ps, 32.4 ps
     - 9.4 ps, 32.4 ps

The record in ``runs/signoff.csv`` holds the lane's figures of this run.

Top
---

The top was laid out again from its floorplan, since the lane's views changed.
What changed in its flow:

- The tree stage fixes every trunk cell in the row it was put in, and lines up
  each head's pads beside the head in its row (96 pads).
- The timing ECO splits every clock net above the leaf buffers whose slowest
  load is over 50 ps at SS, register-tree nets included, with the repeater in
  its driver's row and held to M6-M7. It split ``clknet_0_clock_trunk60199``
  (60.2 ps) and ``clknet_2_3_0_clock_trunk60199`` (55.4 ps).
- The nets that removed pads and hold buffers join are routed at once: left to
  the next repair round, they stayed open when that round was undone (231 open
  nets in two tries), and the stage stopped on the extraction.
- A last repair round at a higher price runs if setup still misses.

Four trials on the register trees' reach, each through the timing ECO:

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

Project checks on the final top (``make -k -j2 checks THREADS=4``, 15 min):
every check passes but ``clock-layers-top``.

.. list-table::
   :header-rows: 1

   * - Check
     - Run r18
     - Run r20
   * - ``timing-flat``
     - setup -15.7 ps on 7 ends into ``u_lane3`` (SS, ``func_aged``)
     - pass: 0 failing ends in every mode; the worst flop +13.7 ps
       (``u_ingress.port_lane[4]``), inside the lanes +14.3 ps; hold +5.6 ps
       (``shift`` at FF); a lockup latch that borrows reads 0.0 ps
   * - ``clock-slew-top``
     - 55.7 ps at SS
     - pass: 48.9 ps at SS, 42.8 ps at TT, 41.5 ps at FF
   * - ``clock-tree-top``
     - insertion 531.2 to 596.7 ps, skew 65.5 ps
     - insertion 507.9 to 560.7 ps, skew 52.8 ps; trunk to the lanes' pins
       315.0 to 335.5 ps (share 380 ps), inside a lane 200.0 to 225.2 ps
       (share 250 ps)
   * - ``clock-layers-top``
     - 0.45 um on M5
     - 1.36 um below M6 (listed)
   * - SLVT share, channels
     - 2.0%, 9.74 to 10.18 um
     - 1.3%, 9.74 to 10.18 um
   * - Equivalence of the routed netlists
     - proved
     - proved (lane 30 s, top 87 s)

The pad jogs of run r18 are gone. What is left below M6 lies on a register-tree
net that the ECO split (``clock_tree_split85762``, 36 pieces) and the net above
it, where the router changes M6 tracks through M5, M4 and M3 in the middle of a
run, and on one pad net (0.1 um). The router reported that it could not keep
two clock nets to their layers.

Views
-----

``make view-agreement`` compares each Liberty view, alone in a wrapper with the
block's port budgets, with the block's own routed timing in ``func`` and
``func_aged`` at SS and FF, and allows a port at most 2 ps more optimistic and
5 ps more pessimistic in the view. All eight runs pass (view minus own):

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

The outputs read pessimistic in ``func_aged`` because a view's clock-to-output
arc takes the cell derate on the block's wires too. The fresh view timed
against the aged lane fails on its inputs by 5 to 9 ps, and a copy of the aged
view with its clock-to-output arcs 10 ps faster fails on its outputs, as they
must (``make view-agreement-bad``). The
release's hand-off views were found to differ between ``func`` and
``func_aged`` only in their check arcs: the aging derate that the views set
never reached the delay arcs, which the integration notes had claimed.

Not run
-------

The top's whole sign-off, ``make views`` and ``make timing-reports`` on this
layout, and the release run. The top's figures in the README's table that come
from sign-off are still those of run r18.
