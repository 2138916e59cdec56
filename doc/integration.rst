Milanor-DLF integration notes
=============================

Milanor-DLF is a hardened block of 1,211.76 x 237.06 um on ASAP7. It sits
between the correlator array on its south edge and the navigation processor on
its north edge, and runs on ``core_clk`` at 724 ps. It holds six lanes
(``u_lane0`` to ``u_lane5``, west to east) between a south band and a north
band. This guide tells you what the chip around it must provide and which views
you integrate it with. Figures name the run or the report they come from. The
timing reports are those of ``make timing-reports`` on the routed lane of runs
r06 and r10 and the top of runs r11 and r12.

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
     - 545.9 to 595.0
     - Tap input
   * - ``tap_tag[11:0]``, ``tap_valid``, ``tap_ready``
     - 14
     - M5
     - 595.1 to 602.8
     - Tap input
   * - ``core_clk``, ``core_rst_n``
     - 2
     - M5
     - 605.9, 606.3
     - Core clock and reset
   * - ``nco_tag[11:0]``, ``nco_valid``, ``nco_ready``
     - 14
     - M5
     - 658.4 to 659.9
     - NCO updates
   * - ``nco_code_rate[31:0]``, ``nco_carr_rate[31:0]``
     - 64
     - M5
     - 658.7 to 665.8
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
     - 565.9 to 593.8
     - Measurements
   * - ``reg_rst_n``
     - 1
     - M5
     - 575.2
     - Register-domain reset
   * - ``reg_clk_out``
     - 1
     - M5
     - 583.3
     - Clock of the AXI4-Lite manager
   * - ``s_axil_`` read and write channels
     - 117
     - M5
     - 575.3 to 645.9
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
The engine's own port registers lie within 16 ps of the mean at every corner,
and sign-off reads their skew as 35.8 ps (run r12).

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
     - 554.6
     - 560.4 to 567.3
     - 548.0 to 567.3
     - 542.4 to 567.1
     - 502.1
   * - ``func``
     - TT
     - 425.1
     - 421.2 to 428.1
     - 413.3 to 427.6
     - 413.8 to 439.6
     - 379.7
   * - ``func``
     - FF
     - 349.4
     - 339.9 to 347.4
     - 334.4 to 353.5
     - 338.8 to 365.1
     - 308.1
   * - ``func_aged``, ``shift``
     - SS
     - 566.8
     - 573.5 to 580.4
     - 560.5 to 580.3
     - 554.5 to 579.4
     - 513.2
   * - ``func_aged``, ``shift``
     - TT
     - 434.2
     - 430.8 to 437.6
     - 422.5 to 437.2
     - 422.8 to 448.8
     - 387.9
   * - ``func_aged``, ``shift``
     - FF
     - 356.5
     - 347.5 to 354.9
     - 341.6 to 360.4
     - 345.9 to 372.4
     - 314.5

The lanes' registers come later than the top's, up to 601 ps at SS in
``func_aged`` in run r15 (591 to 644 ps in run r12, the layout of the table
above), because the trunk reaches each lane's clock pin first
(``make clock-tree-top``). They have no ports of the block, so they do not move
the budgets.

``reg_clk`` is ``core_clk`` divided by two in a clock gate on the north spine,
and ``reg_clk_out`` forwards it to the north edge. The navigation processor's
AXI4-Lite manager must run on ``reg_clk_out``. The ``s_axil_`` budgets (580 ps
each way) count from the ``reg_clk_out`` pin, so your manager sees its clock and
its data with the same delay whatever the phase of the divider. The delay of
your own clock tree behind the pin counts against the 580 ps. Inside the engine
the 97 AXI4-Lite port registers sit at 567.9 to 569.0 ps at SS in
``func_aged``, 55 ps after the ``reg_clk_out`` pin.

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

The workload run draws 565.5 mW at TT (run r17), of which each lane draws 83.9
mW (run r17) and the top's own logic the other 62.2 mW. That is 0.81 A through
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
     - at most 0.43%
     - 0.43%
     - 1%
     - sign-off, runs r10 and r15
   * - Top, from the bumps to the lanes' pins
     - 1.28%
     - 1.52%
     - 2%
     - sign-off, run r17
   * - Sum
     - at most 1.71%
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
     - 2,666.1 um on M5 and M6
     - 0 um (run r15)
     - 36.4 um
     - 10,552.1 um on M2 to M6
   * - Top
     - 10,687.5 um on M6 and M7
     - 0.99 um on M3 to M5 (run r15, open)
     - 263.9 um
     - 22,642.9 um on M2 to M7

The other figures of this table come from run r12. The top's trunk wire below
M6 misses the specification by 0.99 um in run r15, at repeater pins beside the
south spine, and is listed in ``signoff/pending``; the lane's is 0.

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
     - +16.9, +109.6, +155.3
     - 0
     - 0
     - +21.9, +13.8, +5.3
     - 0
     - 0
   * - Lane
     - ``func``
     - SS, TT, FF
     - +39.6, +123.7, +166.0
     - 0
     - 0
     - +23.7, +15.8, +8.5
     - 0
     - 0
   * - Lane
     - ``shift``
     - SS, FF
     - +1,821.4, +1,898.3
     - 0
     - 0
     - +21.9, +5.3
     - 0
     - 0
   * - Top
     - ``func_aged``
     - SS
     - -10.4
     - -82.1
     - 16
     - +21.8
     - 0
     - 0
   * - Top
     - ``func_aged``
     - TT, FF
     - +90.1, +148.6
     - 0
     - 0
     - +13.2, +5.8
     - 0
     - 0
   * - Top
     - ``func``
     - SS, TT, FF
     - +24.8, +116.8, +169.1
     - 0
     - 0
     - +21.8, +14.8, +9.8
     - 0
     - 0
   * - Top
     - ``shift``
     - SS, FF
     - +559.2, +643.7
     - 0
     - 0
     - +21.8, -4.0
     - 0, -8.4
     - 0, 3

At the top the scan lockup latches borrow time and show a setup slack of 0.0 ps
in ``func`` and at TT and FF in ``func_aged``, so the table gives the worst flop
there. The setup misses at SS in ``func_aged`` start at ``meas_ready``,
``tap_tag`` and ``tap_data``, whose capture registers read the clock earlier
than the late reference. Sign-off reads -13.8 ps on 20 endpoints there and
+4.2 ps of hold over all modes (run r12). The report's hold miss in ``shift`` at
FF lies at the ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready``
outputs, which sign-off passed. No AXI4-Lite transfer takes place during a scan
shift.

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
so the next segment takes its data half a cycle later. The placement stage's
stitch reports give the lengths:

.. list-table::
   :header-rows: 1

   * - Segment
     - Flops in each chain
   * - Lane, each of six
     - 1,307 or 1,308
   * - Top
     - 2,300 or 2,301
   * - Whole chain
     - 10,142 to 10,149

The test sequence is:

#. Hold ``test_mode`` high for the whole test.
#. Set ``scan_en`` high and shift each pattern in at 125 MHz (8 ns) on
   ``core_clk``, 10,149 cycles a load. ``scan_en`` also opens every clock gate,
   the register-clock gate included, so ``reg_clk`` is the shift clock.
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

The Liberty views are written from constraints without port drivers and
derates, because a driver on the clock port would count in every arc and you
derate the arcs with your own variation. The ``func`` views are fresh. The
``func_aged`` views carry the 5% late aging derate on every cell delay, so you
must not age the block's cells again. The views leave ``scan_en`` and
``test_mode`` free, so the ``func_aged`` views serve the shift mode too, whose
arcs differ from them only in rounding. The top's views leave out the
exceptions on the chains' links into the lanes and out to ``scan_out``, so their
scan arcs are tighter than in the top's own timing. The arcs through the SRAMs are estimates at SS and FF, as is every
top arc that passes a lane.

The kit has one extraction rule set, so the SPEF is the only parasitics corner:
read it at every corner. The committed SDC files source the sign-off SDC procedures
that place the port budgets at the mean clock arrival. The ``_routed.sdc``
files hold the same constraints as read on the routed level at SS, with the
reference register written out, and need none of them.

The lane's own views for the top (``make lane-views``, in
``build/dlf_lane/views``) are those that the top's layout and sign-off read.
``make views`` writes the lane afresh and leaves them unchanged.
