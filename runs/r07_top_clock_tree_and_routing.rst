Run r07: clock trunk, routing and GDS of the top
=================================================

The top was taken from placement through its clock tree and routing to GDS
(``make route-top gds-top``, four threads), on the lane views of run r06. Setup is
read at SS in ``func_aged`` and hold at SS and FF, on global-route estimates up to
detailed routing and on wires extracted with the platform's rules after it.
Every figure that involves a lane rests on its Liberty view, and every figure
that involves an SRAM on the typical-only macro model, so both are estimates.

First tree: one tree with the lanes as sinks
--------------------------------------------

The tree builder was first given the whole clock, with the six lane clock pins as
sinks whose view carries about 210 ps of insertion. It balanced them, but at a
high level:

.. code-block:: text

   clock tree: slow corner, 18415 register clock pins, insertion 553.7 to 654.7 ps, mean 595.2 ps
   clock tree: slow corner, 6 macro clock pins, insertion 364.3 to 425.1 ps, mean 389.5 ps
   clock tree: slow corner, 19693 pins of the tree, slowest edge 178.1 ps at u_clock_reset.u_reg_gate.u_icg/GCLK
   clock tree repaired: slow corner, worst setup slack -116.0 ps, worst hold slack 20.3 ps

The registers spread over 100 ps, the register clock gate (the kit's smallest
ICG) drove the whole register clock domain from the south band to the north band
with a 178-ps edge, and the tree from one root crossed the lane row without
repeaters.

Built trunk
-----------

``flow/cts.tcl`` now builds the trunk from the floorplan: a root buffer at the
port, a spine along the south band to each side, and a riser up the middle
channel to a spine along the north band, with a BUFx24 repeater at most every
105 um. Each lane gets a drop buffer to its clock pin and a tap for each band's
registers nearest to it; the clock gate moves to the north band, is sized to
ICGx4 and gets a tap of its own. The tree builder grows the register trees below
the taps (``-clk_nets``, at most 30 ps of skew), and each branch is then padded
with BUFx4 cells until it meets the branch that came latest before padding:

.. code-block:: text

   cts: trunk round 0, branch registers at u_lane0 drop 575.7, u_lane0 south 512.8, u_lane0 north 628.1,
        ... u_lane2 drop 374.0, u_lane2 south 327.1, ... u_lane3 gate 472.7, ... u_lane5 north 567.5 ps
   cts: trunk round 1, branch registers at u_lane0 drop 628.5, u_lane0 south 619.5, u_lane0 north 626.2,
        ... u_lane3 gate 636.3, ... u_lane5 north 622.2 ps

A lane branch counts the pin's arrival plus the view's insertion at the pin's
slew. The far lanes' drops set the level: their pins are six repeaters from the
root.

Two spacings were tried on the same placement. Repeaters every 75 to 100 um with
short pieces at each lane left the far lane pins at about 380 to 450 ps. Every 65 um
kept every trunk edge under 55 ps on the estimates but took the registers to 696
to 810 ps. Every 105 um, with the short pieces merged, gave the lowest insertion
and is kept; its worst trunk edge came out at 54.5 ps after extraction.

Timing by stage
---------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
   * - Placement, ideal clock
     - 0.0
     -
     -
   * - Clock tree, repaired
     - -63.4
     - +1.1
     - +0.2
   * - Global route, repaired
     - -116.5
     - +21.1
     - +10.0
   * - Detailed route, extracted
     - -85.3
     - +21.8
     - +8.8

An earlier placement's worst path ran from the top's last lockup latch into
``u_lane0/scan_in[3]`` (-11.3 ps). After the tree, the links between lanes and to the scan
outputs, which start at a falling-edge lockup latch and so meet the trunk's
duty-cycle error, missed by up to 116 ps in the functional modes; their setup is
now dropped there, as the comment in the SDC says, and the shift mode times them.
The routed top's worst endpoints are band-bus and port paths:

.. code-block:: text

   u_vector_east.g_stage[1].data[277]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1234.1 1319.4  -85.3 (VIOLATED)
   u_measure_collector.grant_copy[9]$_SDFF_PP0_/D (SDFHx3_ASAP7_75t_R) 1193.8 1239.9  -46.1 (VIOLATED)
   u_measure_collector.g_lane[5].valid$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_SL) 1216.9 1259.5  -42.6 (VIOLATED)

Routed top
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Router violations
     - 0 (detailed routing 86 s, the route stage 298 s)
   * - Register insertion at SS, extracted
     - 591.4 to 672.6 ps, mean 629.8 ps
   * - Lane clock pins at SS
     - 415.2 to 446.7 ps
   * - Slowest clock edge at SS
     - 54.5 ps
   * - Clock trunk wire
     - M6 7,475 um, M7 3,217 um; M2-M5 624 um
   * - Area
     - 230,221 um2, 81% of the core with the lanes
   * - Static IR drop from the bumps
     - 1.73% VDD, 1.60% VSS at TT (``make ir-top``)
   * - SLVT share
     - 2.0% of 116,836 cells (``make vt-share-top``)

The first routed top dropped 2.69% from the bumps against its 2% share. M8 was
widened to 2 um on a 10.8-um pitch and M9 to 4 um, which brought the same layout
to 1.79% and the final one to 1.73%.

Open
----

Setup misses by 85 ps in band-bus and port paths, and the top's registers reach
673 ps against the 646-ps insertion budget, because a far lane's pin arrives at
about 430 ps and every branch is padded to its level. The clock layer check finds
374 um of trunk wire on M4 and M5 in the trees below the taps. These stand in
``signoff/pending`` with their figures.
