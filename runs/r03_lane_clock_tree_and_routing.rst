Run r03: clock tree and routing of the lane
===========================================

The placed lane of run r02 was taken through the new clock tree and routing
stages (``make route-lane``) with four threads. Setup is read at SS in
``func_aged`` and hold at SS and FF, on global-route estimates up to detailed
routing and on wires extracted with the platform's rules after it. The routed
DEF passed the routing check of ``signoff run --only routing``: no router
violation, no open among 87,131 signal nets, no short and no net above M6.

The first route, with the state SRAMs in orientation R0, missed the clock slew
limit at one SRAM. The clock pin of a 256x128 macro is at its north-west corner,
at the north end of a pin channel that has no rows. The nearest row point for
``u_fs1`` was at the top of the wide channel, so its clock wire ran 90 um on M6
over three macros, and the non-default rule could not widen it, because the
router keeps the least width on this kit. After extraction:

.. code-block:: text

   clock tree: slow corner, 8 sram clock pins, insertion 236.4 to 265.9 ps, mean 249.6 ps
   clock tree: slow corner, skew 51.8 ps over all clock pins
   clock tree: slow corner, 11047 pins of the tree, slowest edge 69.3 ps at u_fs1.u_macro/clk

The state SRAMs are now placed MX, mirrored top to bottom with the pins still
on the west edge (commit ``7416b5c``). Their clock, enable and address pins face
the logic at the south end of the channels, and every SRAM clock buffer stands
2.8 um from its pin. Placement slack went from +15.6 to +16.5 ps. The tree's
trunk keeps double spacing only, since the wider wire was dropped by the router.

Clock tree
----------

The tree has 286 buffers in six levels from a root buffer at the south-edge
clock pin, and 58 trunk nets above the leaf buffers. Each SRAM clock pin has a
buffer of its own on the input net of its nearest leaf buffer. Insertion counts
the late arrival of the rising edge from the ``core_clk`` pin, with the port's
driving cell and the derates of the mode. Skew is the spread of those arrivals
over all register and SRAM clock pins. The last column is the clock report's
worst launch-to-capture skew with the 5% early and 10% late derates, less CRPR
and the 22-ps uncertainty.

.. list-table:: Routed lane, extracted wires, ``func_aged``
   :header-rows: 1

   * - Corner
     - Register insertion (ps)
     - SRAM insertion (ps)
     - Skew (ps)
     - Slowest clock edge (ps)
     - Derated skew (ps)
   * - SS
     - 217.8 to 244.4
     - 228.0 to 234.7
     - 26.6
     - 43.9
     - 47.6
   * - FF
     - 133.1 to 152.1
     - 138.4 to 143.5
     - 19.0
     - 37.6
     - 29.4
   * - Limit
     - 320
     - 320
     - 50
     - 55
     -

Every register and SRAM is within 15 ps of the mean arrival at SS, well inside
the spread that sign-off allows at the port registers.

Timing by stage
---------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wires
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
   * - Placement, ideal clock
     - placement estimate
     - +16.5
     -
     -
   * - Clock tree, before repair
     - global routes
     - -25.5
     - -74.2
     - -53.6
   * - Clock tree, repaired
     - global routes
     - +12.8
     - +24.0
     - +10.0
   * - Global route
     - global routes
     - +13.4
     - +23.2
     - +8.5
   * - Global route, repaired
     - global routes
     - +13.3
     - +24.5
     - +10.0
   * - Detailed route
     - extracted
     - +20.6
     - +23.5
     - +8.8

Repair after the tree added 1,089 buffers for setup and 2,870 for hold with a
10-ps margin at both corners. Repair on the global
routes added 29 buffers for slew and 119 for hold. The routed lane has 80,884
cells (fill and taps aside), 10.9% of them SLVT, on 22,375 um2 at 64%.

Routing
-------

Global routing used the capacity adjustments M2 0.45, M3 and M4 0.25, M5 and M6
0.15, chosen from the placed lane's congestion. A uniform 0.25, tried on the
same clock tree, left fewer edges over the adjusted capacity (10 against 16)
but gave +12.1 ps of setup after detailed routing against +20.6 ps. Both routed
without violations, so the adjustments stay.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Edges over the adjusted capacity after repair
     - 16, none over the real capacity
   * - Tightest area
     - 112% near (68, 138) um, 0.8% of the die above 100%
   * - Router violations at each pass
     - 5,100, 1,136, 351, 98, 60, then 0
   * - Signal wire
     - 600,251 um, 759,636 vias
   * - Clock trunk wire
     - M5 1,370 um, M6 1,317 um, M2-M4 42 um of pin access
   * - Clock leaf wire
     - M2 2,138, M3 4,043, M4 2,902, M5 1,307, M6 143 um
   * - Antenna violations
     - none (the kit has no antenna rules)

Run times were 30 s for placement, 44 s for the clock tree stage and 70 s for
routing, of which detailed routing took 16 s. The routing check took 322 s.

Open
----

The routing check reports the pending row ``dlf_*:routing`` as unused for the
lane, which now passes; the row must name the top alone. Sign-off's timing,
clock and slew checks were not run on this layout, and no GDS was made. The
slacks above come from the flow's own extraction, and every figure that
involves an SRAM rests on the typical-only macro model, so it is an estimate.
