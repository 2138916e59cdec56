Run r11: timing ECO on the routed top
=====================================

The routed top of run r07 missed setup by 85.3 ps at SS in ``func_aged`` in the
flow (-74.0 ps in sign-off, run r08), had 12 scan enable pins over the 110-ps
slew limit, and left ``reg_clk_out`` on the register clock gate's own net. The
flow's repair on the global routes had stopped where its price of area for
period said so:

.. code-block:: text

   RSZ-9933 Room was not short (46224 um^2 free, 275.2 % of the cells): further steps gained
            less than they cost (rows marked x). At this slack 1 % of the period is worth 1.7 % of area.

Trials
------

Each trial loaded the routed database of run r07 (``build/dlf_top/5_route.odb``),
repaired on extracted wires with the router's own repair-and-route command, and
routed what it changed; four threads, about two minutes each. Setup is the
flow's at SS in ``func_aged`` after extraction, TNS over all endpoints.

.. list-table::
   :header-rows: 1

   * - Trial
     - Settings
     - Setup (ps)
     - TNS (ns)
   * - a
     - default repair
     - -85.3
     - -2.04
   * - b
     - area worth 20% for 1% of period, every gaining round routed
     - -45.7
     - -2.13
   * - c
     - b at high effort, six rounds
     - -45.5
     - -2.13
   * - d, e
     - b after evening out the routed clock tree (30 ps of skew)
     - -45.2
     - -2.25
   * - f
     - b after a round of limit repair with ``scan_en`` and ``test_mode`` free
     - -44.9
     - -2.02
   * - g
     - f with a sizing pass before it
     - stopped
     -
   * - h
     - f with the port buffers free to be sized (not removed)
     - -24.9
     - -0.46
   * - i
     - h and a second repair with buffer removal allowed
     - -24.8
     - -0.45

The tree repair in d and e undid its own round (its skew measure took in the
lanes' clock pins, 139.6 ps, and setup fell to -92.8 ps). Trial g stopped in
legalization because the routed rows hold fillers. In f the slew misses went
to none. In h the port buffers that routing had put in (``BUFx2``, RVT) grew:
``meas_ready``'s went to ``BUFx6f`` and took 22.4 ps in place of 38.8 ps. Trial
i gained 0.1 ps and was not kept.

Balancing the trunk
-------------------

After routing, the branches of the trunk (the drops to the lanes' pins and the
taps of the top's registers, each padded at the clock tree stage from wire
estimates) came out over 60 ps apart. Read on the extracted wires, the
registers of each branch (a lane's: its pin's arrival plus the view's insertion
for the pin's slew) were at:

.. code-block:: text

   eco: before balancing: branch registers at clock_trunk60893 631.8 (2 pads), clock_trunk60894 627.2 (4 pads),
        clock_trunk60895 611.7 (0 pads), clock_trunk60896 646.5 (6 pads), ... clock_trunk60906 652.5 (6 pads),
        clock_trunk60910 665.5 (5 pads), clock_trunk60911 613.7 (2 pads) ps

Only one branch had no pads (611.7 ps). Taking out pads from the others, nearest
their heads, while a pad's delay leaves the branch at most 10 ps early, took out
10 pads and brought every branch to 604.8 to 630.8 ps. The trials on the
balanced trunk, with the port budgets' reference read again on it:

.. list-table::
   :header-rows: 1

   * - Trial
     - Order and settings
     - Setup (ps)
     - TNS (ns)
     - Slowest clock edge (ps)
   * - j, k
     - balance, then h's repair (k with 5 ps of hold margin); reference not read again
     - +0.6 (reads -3.9 once read again)
     -
     - 54.5
   * - m, n, o
     - balance, read the reference again, then h's repair, the clock tree kept
     - -12.2
     - -0.09
     - 61.9
   * - q
     - m, then the slow trunk nets routed again
     - -12.2
     - -0.09
     - 76.5
   * - t
     - m with one repair round
     - -34.6
     - 
     - 54.5
   * - u
     - h's repair first, then balance, read the reference again, repair two rounds
     - -10.1
     - -0.09
     - 54.5

In m to o the second repair round rerouted part of the south spine's net
``clock_trunk60746`` onto M2 and M4, which slowed the edge at the next repeater
to 61.9 ps, over the 55-ps limit; routing it again (q) took it further round.
Order u repairs setup before balancing, when its rounds leave the trunk alone,
and then repairs what balancing moved.

The stage
---------

``flow/eco.tcl`` runs order u as the top's last layout stage (``make route-top``
now ends with it): it buffers ``reg_clk_out`` at its port, repairs limits with
the scan enable free, repairs setup and hold with the port buffers free to be
sized and the clock tree kept, balances the trunk, reads the constraints again,
repairs once more, and checks the final wiring with the router's rule check and
an open check. ``flow/balance.tcl`` holds the procedures that find the trunk's
branches and time them. The flow result:

.. code-block:: text

   eco: 10 trunk pads taken out, aiming at 611.7 ps
   eco: slow corner, worst setup slack -10.1 ps, worst hold slack 21.8 ps
   eco: fast corner, worst setup slack -0.0 ps, worst hold slack 7.3 ps
   clock tree: slow corner, 18415 register clock pins, insertion 591.4 to 633.4 ps, mean 617.2 ps
   clock tree: slow corner, 6 macro clock pins, insertion 399.1 to 418.8 ps, mean 412.4 ps
   clock tree: slow corner, 19975 pins of the tree, slowest edge 54.5 ps at clock_trunk60926/A
   Design area 230282 um^2 81% utilization.
   eco: 0 rule violations, 0 wiring faults, worst setup slack -10.1 ps, worst hold slack 7.3 ps

TNS is -88 ps. No slew, capacitance or fanout limit is broken with the scan
enable free. The lanes' pins still take 399 to 419 ps of the trunk, against its
280-ps share.

What is left
------------

The paths that still miss start at input ports. Their budgets count from the
late clock arrival at the reference register, while the capture registers read
their clock early, so about 100 ps of the period goes to the clock's variation
and aging derates over some 600 ps of insertion. Before balancing (trial h):

.. code-block:: text

   end                                             start        slack  skew    launch  logic  buffer  wire
   u_measure_collector.grant_copy[9]$_SDFF_PP0_/D  meas_ready   -24.9  -108.1  326.0   71.2   170.6   16.5
   u_measure_collector.out_data[61]$_DFFE_PP_/D    meas_ready   -23.0  -108.8  326.0   43.4   217.9    6.7
   u_ingress.port_lane[2]$_SDFF_PP0_/D             tap_tag[8]   -20.3  -101.9  290.0  186.3    94.2   19.3

``meas_ready``'s fan-out runs through a hold buffer and four ``BUFx12f`` stages
in series before it splits. The east band bus, whose stage 0 to 1 path missed
by 74 ps at sign-off, meets in the flow. Lower insertion would give these ports
back part of the derated clock.

``flow/balance.tcl`` repeats, in procedures of its own, the reading of the lane
view's insertion table and the late-arrival query that ``flow/cts.tcl`` does
inline. Moving the clock tree stage onto those procedures reruns that stage at
both levels, and was left for the next change to it.
