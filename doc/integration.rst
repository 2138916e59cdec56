Milanor-DLF integration notes
=============================

Milanor-DLF is a hardened block of 1,211.76 x 237.06 um on ASAP7. It sits
between the correlator array on its south edge and the navigation processor on
its north edge, and runs on ``core_clk`` at 724 ps. It holds six lanes
(``u_lane0`` to ``u_lane5``, west to east) between a south band and a north
band. This guide tells you what the chip around it must provide and which views
you integrate it with. Figures name the run or the report they come from. The
timing reports, pins and clock figures are those of the release 1.0 build (run
r18, commit ``2df231e``), made from a clean checkout with ``make signoff``,
``make views`` and ``make timing-reports``.

Pins
----

Signal pins lie on the die edge, on M5 on the south and north edges and on M4 on
the west and east edges. Positions are the pins' x (or y) in um from the die's
south-west corner, read from the routed DEF.

South edge, correlator array and clock entry:

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Layer
     - x (um)
     - Interface
   * - ``tap_data[511:0]``
     - 512
     - M5
     - 545.9 to 596.3
     - Tap input
   * - ``tap_tag[11:0]``, ``tap_valid``, ``tap_ready``
     - 14
     - M5
     - 578.7 to 582.5, among the ``tap_data`` pins
     - Tap input
   * - ``core_clk``, ``core_rst_n``
     - 2
     - M5
     - 605.9, 606.3
     - Core clock and reset
   * - ``nco_valid``, ``nco_ready``, ``nco_tag[11:0]``
     - 14
     - M5
     - 641.7, 641.9 and 654.3 to 659.9
     - NCO updates
   * - ``nco_code_rate[31:0]``, ``nco_carr_rate[31:0]``
     - 64
     - M5
     - 643.7 to 665.8
     - NCO updates

North edge, navigation processor:

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Layer
     - x (um)
     - Interface
   * - ``meas_data[127:0]``, ``meas_valid``, ``meas_ready``
     - 130
     - M5
     - 565.9 to 578.3
     - Measurements
   * - ``reg_rst_n``
     - 1
     - M5
     - 580.2
     - Register-domain reset
   * - ``reg_clk_out``
     - 1
     - M5
     - 585.9
     - Clock of the AXI4-Lite manager
   * - ``s_axil_`` read and write channels
     - 118
     - M5
     - 578.5 to 645.9
     - AXI4-Lite configuration

West and east edges, test:

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Layer
     - Edge
     - y (um)
   * - ``scan_in[7:0]``
     - 8
     - M4
     - west
     - 6.2 to 232.8
   * - ``scan_en``, ``test_mode``
     - 2
     - M4
     - west
     - 28.6, 28.7
   * - ``scan_out[7:0]``
     - 8
     - M4
     - east
     - 41.6 to 170.4

``VDD`` and ``VSS`` are pins on the M9 straps, which run north to south over the
whole die (section Power). The ports' function and timing are in the interface
guide, section Top-level ports.

Clocks
------

``core_clk`` enters at the middle of the south edge. A root buffer at the port
drives a spine along each band, with repeaters on M6 and M7, and each lane's
clock pin and each band tap hangs on a branch of its own. The ``tap_``, ``nco_``
and ``meas_`` budgets (290, 290 and 326 ps) do not count from the ``core_clk``
pin. They count from the mean clock arrival at the engine's own registers, as
if the correlator array and the navigation processor clocked their interface
registers with the same insertion delay. You must therefore clock those
registers at the arrival in the table below. Any difference between their clock
and the mean comes out of the port budget, and the whole ``core_clk`` tree of the
chip must stay within the core skew of 120 ps that the specification allows.
The engine's own port registers lie within 30 ps of the mean at every corner:
the latest is an ingress register whose clock one buffer delays, which gives
its input path more setup time. Sign-off puts it 29.2 ps from its own mean of
their arrivals (SS, ``func_aged``, run r23), inside the bar that the
specification gives in section "Clocks, resets and modes".

The arrivals are taken midway between the early and the late arrival, from the
rising edge at the ``core_clk`` pin, as the budgets take them (timing reports
``dlf_top/MODE_CORNER.rpt``). The shift mode carries the aged derates, so its
arrivals equal ``func_aged``.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Mean arrival (ps)
     - ``tap_`` registers (ps)
     - ``nco_`` registers (ps)
     - ``meas_`` registers (ps)
     - ``reg_clk_out`` pin (ps)
   * - ``func``
     - SS
     - 492.8
     - 483.7 to 519.5
     - 496.6 to 502.0
     - 492.6 to 496.4
     - 436.2
   * - ``func``
     - TT
     - 387.8
     - 373.7 to 401.2
     - 384.3 to 389.8
     - 384.9 to 390.8
     - 337.7
   * - ``func``
     - FF
     - 330.8
     - 313.1 to 336.1
     - 322.9 to 328.3
     - 326.2 to 333.7
     - 283.9
   * - ``func_aged``, ``shift``
     - SS
     - 503.2
     - 494.5 to 531.1
     - 507.7 to 513.1
     - 503.4 to 507.1
     - 445.6
   * - ``func_aged``, ``shift``
     - TT
     - 395.7
     - 381.9 to 409.9
     - 392.6 to 398.1
     - 393.1 to 398.9
     - 344.8
   * - ``func_aged``, ``shift``
     - FF
     - 337.3
     - 319.7 to 343.2
     - 329.8 to 335.1
     - 332.9 to 340.4
     - 289.6

The lanes' registers come later than the top's, up to 596.7 ps at SS in
``func_aged`` (run r18, ``make clock-tree-top``), because the trunk reaches
each lane's clock pin first. They have no ports of the block, so they do not move
the budgets.

``reg_clk`` is ``core_clk`` divided by two in a clock gate on the north spine,
and ``reg_clk_out`` forwards it to the north edge. The navigation processor's
AXI4-Lite manager must run on ``reg_clk_out``. The ``s_axil_`` budgets (580 ps
each way) count from the ``reg_clk_out`` pin, so your manager sees its clock and
its data with the same delay whatever the phase of the divider. The delay of
your own clock tree behind the pin counts against the 580 ps. Inside the engine
the 97 AXI4-Lite port registers sit at 500.9 to 502.2 ps at SS in
``func_aged``, 55 to 57 ps after the ``reg_clk_out`` pin.

Resets and power-up
-------------------

``core_rst_n`` and ``reg_rst_n`` are asynchronous, active low, and each enters a
two-stage synchronizer on its own clock. Each must stay low for at least 16
rising edges of ``core_clk``. Keep ``core_clk`` running during both resets,
because the register clock runs through them and the synchronizers need it.
What each reset clears, and when the ports take their first transfer after it,
is in the interface guide, section Resets.

Neither reset changes the memories, and their contents are undefined after
power-up. Before you send beats:

#. Start ``core_clk``, hold ``core_rst_n`` and ``reg_rst_n`` low for at least
   16 core cycles, and release them.
#. Write ``CLEAR`` through the broadcast window (``0x31020``) and wait for its
   response. Every channel's filter state and magnitudes are then zero, which
   selects profile 0 and gain set 0.
#. Load the weight profiles and the gain sets through the broadcast window.
#. Set each channel's profile index, gain set and integrator presets where they
   differ from zero.

Traffic
-------

The correlator array may offer beats in any tag order. The engine accepts them as
fast as its lanes allow, about six beats every ``P`` cycles in tag order, and
holds ``tap_ready`` low when a lane's queue is long enough that another beat could
miss the latency bound. Keep ``nco_ready`` high during an epoch, because the
latency bound holds only then. ``meas_ready`` can stall freely, and only lowers
``tap_ready`` once the eight measurement slots of a lane are reserved.

Power
-----

The block has one supply, ``VDD`` at 0.7 V with ``VSS``. The top's grid carries
it on M7, M8 and M9 over the whole strip, and each lane takes it on its M6
straps from the top's M7. You feed the block through a bump array over its M9
straps, which ``scripts/bump_map.py`` derives from the grid script (``python3
scripts/bump_map.py table``) and which sign-off reads from
``signoff/dlf_top.bumps.toml``:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Pitch
     - 43.2 um in x, 39.6 um in y
   * - Pad
     - 20 x 20 um, over M9
   * - Array
     - 28 columns x 6 rows, VDD and VSS in a checkerboard
   * - VDD bumps
     - 84, the first at (29.18, 19.53) um
   * - VSS bumps
     - 84, the first at (29.18, 59.13) um
   * - Contact
     - Each pad over one M9 strap of its own rail, joined along the length under the pad

The workload run draws 565.5 mW at TT (run r18), of which each lane draws 83.9
mW (run r18) and the top's own logic the other 62.2 mW. That is 0.81 A through
each rail, about 9.6 mA for each bump.

The specification shares the 3% static IR drop limit as 1% inside a lane and 2%
from the bumps to the lanes' pins. The drops add:

.. list-table::
   :header-rows: 1

   * - Part
     - VDD
     - VSS
     - Limit
     - Source
   * - Lane, from its M6 pins
     - 0.37%
     - 0.43%
     - 1%
     - sign-off, run r18
   * - Top, from the bumps to the lanes' pins
     - 1.28%
     - 1.52%
     - 2%
     - sign-off, run r18
   * - Sum
     - 1.66%
     - 1.95%
     - 3%
     -

Both are sign-off's static drops at the workload's power, with 3.0 mW for each
256x128 SRAM and 2.5 mW for each 64x256 SRAM.

Routing layers
--------------

The lanes route signals on M2 to M6 and take their supply on M6, and their clock
wiring above the leaf buffers runs on M5 and M6. The top routes signals on M2 to
M7, its clock trunk on M6 and M7, and its supply on M7 to M9. Over a lane only the
top's M7 (north to south) and its M8 and M9 straps pass, and every east-west run
of the top lies in a band.

The block's abstract closes M1 to M9 over the whole die, so nothing of the chip
may cross it. You reach it only at its edge pins and at the M9 supply straps
under the bumps. The clock wire by layer of each routed level is in
``build/timing-reports/LEVEL/clock_wire_layers.txt``:

.. list-table::
   :header-rows: 1

   * - Level
     - Trunk on the trunk layers
     - Trunk below them, outside pin access
     - Pin access
     - Leaf nets
   * - Lane
     - 2,704.8 um on M5 and M6
     - 0 um
     - 14.6 um
     - 10,545.5 um on M2 to M6
   * - Top
     - 12,351.6 um on M6 and M7
     - 0.45 um on M5 (open)
     - 131.8 um
     - 23,533.8 um on M2 to M7

The figures of this table come from run r18. The top's trunk wire below M6
misses the specification by 0.45 um, in jogs at the pins of spine repeaters,
and is listed in ``signoff/pending``; the lane's is 0.

Timing
------

Sign-off times every mode at SS, TT and FF with extracted parasitics and 5% OCV,
``func_aged`` with 5% more on every late cell delay. ``make timing-reports``
times the routed databases the same way with the mode's own constraints, one
corner a session, and writes each level's reports with the ten worst setup and
hold paths:

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Corner
     - Setup WNS (ps)
     - TNS (ps)
     - Failing
     - Hold WNS (ps)
     - TNS (ps)
     - Failing
   * - Lane
     - ``func_aged``
     - SS, TT, FF
     - +16.5, +109.5, +155.0
     - 0
     - 0
     - +21.6, +13.7, +5.0
     - 0
     - 0
   * - Lane
     - ``func``
     - SS, TT, FF
     - +39.6, +123.5, +165.7
     - 0
     - 0
     - +23.7, +15.6, +8.6
     - 0
     - 0
   * - Lane
     - ``shift``
     - SS, FF
     - +1,815.8, +1,898.0
     - 0
     - 0
     - +21.6, +5.0
     - 0
     - 0
   * - Top
     - ``func_aged``
     - SS, TT, FF
     - +7.5, +117.1, +165.9
     - 0
     - 0
     - +20.5, +11.8, +6.4
     - 0
     - 0
   * - Top
     - ``func``
     - SS, TT, FF
     - +39.6, +142.7, +186.9
     - 0
     - 0
     - +22.5, +11.8, +6.4
     - 0
     - 0
   * - Top
     - ``shift``
     - SS, FF
     - +477.0, +605.1
     - 0
     - 0
     - +20.5, +6.4
     - 0
     - 0

At the top a scan lockup latch borrows time and shows a setup slack of 0.0 ps
at SS and TT (4.1 ps at FF in ``func_aged``, 22.9 ps in ``func``), so the table
gives the worst flop. Every report of run r18 meets setup and hold, with no
failing endpoint. The worst top flop at SS in ``func_aged`` is an ingress
register behind ``tap_data`` (+7.5 ps), and the worst hold at FF is a scan
link between two registers of the east band bus (+6.4 ps). Sign-off's own slack check reads
+3.7 ps of setup at the first flop (SS, ``func_aged``) and +6.3 ps of hold
(FF) over every mode and corner (run r18).

These reports, of release 1.0, time each lane by its Liberty view. Flat timing,
with every lane's netlist and parasitics under the top (``make timing-flat``),
missed setup there by 15.7 ps at SS in ``func_aged`` on band-bus paths into
``u_lane3``, because the view's setup arcs held the lane's own hold buffers
without the derates. On the layout of run r20, whose lane views carry the
derates in their check arcs and whose lane inputs have a hold budget of 20 ps,
flat timing meets setup and hold in every mode: the worst flop has +5.8 ps at
SS in ``func_aged`` and the worst hold is +4.9 ps at SS. The reports above will
be written again for that layout with the next release.

The SRAMs have typical-only models (``fakeram``), so every figure on a path
through an SRAM is an estimate at SS and FF, and the SRAM cells carry a 10%
derate in place of 5%. The top is timed with each lane's own Liberty view, whose
arcs hold the lane's SRAM paths, so the top's figures on lane pins are estimates
too. The worst ten paths of every report above start and end on flops or ports,
apart from the scan outputs in ``shift``.

Scan test
---------

Full scan runs in eight chains, each from ``scan_in[k]`` on the west edge to
``scan_out[k]`` on the east edge. A chain passes through lanes 0 to 5 in order
and then through the top's own flops. Every lane segment ends in a lockup latch,
so the next segment takes its data half a cycle later. The length of each chain
and whether ``scan_out`` delivers it inverted are in the specification, table
"Chains of the top" in section Test.

The test sequence is:

#. Hold ``test_mode`` high for the whole test.
#. Set ``scan_en`` high and shift each pattern in at 125 MHz (8 ns) on
   ``core_clk``, as many cycles a load as the longest chain has flops.
   ``scan_en`` also holds open the register-clock gate, the block's only clock
   gate, so ``reg_clk`` is the shift clock.
#. Set ``scan_en`` low for the capture cycles, then high again to shift the
   response out while the next pattern shifts in.
#. After the last pattern, hold both resets low for at least 16 cycles, then
   clear the memories and load the profiles and gain sets again as after
   power-up. A shift writes arbitrary data into every flop, and the SRAM enables
   that those flops drive can write the lanes' memories until the next core
   reset.

Hand-off views
--------------

``make views`` writes every view of both levels from the final databases,
``build/dlf_lane/5_route.odb`` and ``build/dlf_top/6_eco.odb``, into
``build/views/LEVEL/``, and lists them with their sizes. Each view is written
in a session of its own.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Written by
     - Use
   * - GDS
     - ``LEVEL.gds``
     - ``make gds-lane gds-top`` (the top's with the lane merged in), copied
     - Mask data for the chip's GDS merge
   * - Abstract
     - ``LEVEL.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
     - Placement and routing of the chip; every layer is closed but the pins
   * - Liberty
     - ``LEVEL_func_CORNER.lib``, ``LEVEL_func_aged_CORNER.lib`` at SS, TT and FF
     - ``write_timing_model``, one corner a session, on the extracted wires
     - Timing of the chip, fresh and aged
   * - Netlist
     - ``LEVEL.v``
     - ``write_verilog``, without fillers and taps
     - Gate-level simulation and timing
   * - Netlist with supplies
     - ``LEVEL_pg.v``
     - ``write_verilog -include_pwr_gnd``
     - LVS and power-aware checks
   * - Parasitics
     - ``LEVEL.spef``
     - ``extract_parasitics`` with the kit's one rule set
     - Flat timing of the chip with the block inside
   * - Constraints
     - ``LEVEL_MODE.sdc``, ``LEVEL_MODE_routed.sdc`` for ``func``, ``func_aged``
       and ``shift``
     - The committed file, and ``write_sdc`` after reading it on the routed level
     - Timing of the block inside the chip

Each Liberty view is written twice in its session, from constraints without
port drivers, because a driver on the clock port would count in every arc: once
without derates and once with the mode's derates of the specification (5% early
and late on cells and nets, 5% late aging on every cell in ``func_aged``, and 10%
in place of 5% on the SRAMs). The view takes its setup, hold and pulse-width arcs
from the second and its delay arcs from the first. The timing model leaves
derates out of delay arcs in any case, so the two differ only in the check arcs.

.. list-table::
   :header-rows: 1

   * - Arcs
     - Carry
     - You apply
   * - Setup and hold at the inputs, pulse width at the clock
     - the block's own variation and, in the ``func_aged`` views, its aging
     - nothing, since no derate reaches a check arc
   * - Clock to output
     - no derate
     - the mode's derates on the view's cell, as on your own cells: 0.95 early
       and 1.05 late in ``func``, 0.95 and 1.10 in ``func_aged``

The views leave ``scan_en`` and ``test_mode`` free, so the ``func_aged`` views
serve the shift mode too, which has the same derates. The top's views leave out
the exceptions on the chains' links into the lanes and out to ``scan_out``, so
their scan arcs are tighter than in the top's own timing. The arcs through the
SRAMs are estimates at SS and FF, as is every top arc that passes a lane.

``make view-agreement`` puts each view alone in a wrapper with the block's port
budgets and compares its port slacks with the block's own routed timing, in
``func`` and ``func_aged`` at SS and FF, both sides counting the budgets from
the reference register's arrivals as numbers. No port may read more than 2 ps
more optimistic or 5 ps more pessimistic in the view: a clock-to-output arc
takes your cell derate on the block's wires too, and a check arc is a table of
the pin's slew. On the layout of run r23 the lane's views pass, and the top's
read the hold of four ``tap_data`` inputs (125, 189, 409 and 416) up to 2.53 ps
more optimistic than the top's own timing, so allow 3 ps more hold on those
inputs of the top's views until this is mended.

The kit has one extraction rule set, so the SPEF is the only parasitics corner:
read it at every corner. The committed SDC files source the sign-off SDC procedures
that place the port budgets at the mean clock arrival. The ``_routed.sdc``
files hold the same constraints as read on the routed level at SS, with the
reference register written out, and need none of them.

The lane's own views for the top (``make lane-views``, in
``build/dlf_lane/views``) are those that the top's layout and sign-off read.
``make views`` writes the lane afresh and leaves them unchanged.
