Run r14: closure trials on the top
==================================

The top of runs r11 and r12 missed sign-off on port setup (-13.8 ps), static IR
drop (3.26%), equivalence and RTL on the lane scan pins, and the project's own
clock-layer, trunk-share and flat-timing checks. Each trial below rebuilt the
top from the floorplan with four threads and was judged on the flow's own
figures after the ECO stage, at SS in ``func_aged`` (setup) and FF (hold), on
extracted wires. The lane stayed as signed off in run r10 until the clock-layer
change of the last row.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Routed setup (ps)
     - After ECO, setup / hold (ps)
     - Lane pins (ps)
     - Top registers (ps)
     - Slowest clock edge (ps)
   * - base
     - run r11 (LVT trunk)
     - -85.3
     - -10.1 / +7.3
     - 399.1 to 418.8
     - 591.4 to 633.4
     - 54.5
   * - a
     - trunk nets at twice the least width, a lane-centre M7 pair in the lanes'
       macro grid
     - -94.0
     - -14.7 / +9.7
     - 391.6 to 423.2
     - 594.7 to 635.2
     - 75.7
   * - b
     - a without the wider wire; root, spine, drop and tap buffers SLVT
     - -62.2
     - -23.3 / +8.7
     - 324.8 to 349.2
     - 520.9 to 556.7
     - 56.0
   * - c
     - b with the output stage's skid register, the strip's M7 kept over the
       lanes (review finding T1) and the register trees aimed at 50 ps
     - -103.5
     - -76.5 / +8.4
     - 321.4 to 343.6
     - 518.5 to 553.2
     - 67.9
   * - d
     - c with SLVT balancing pads
     - -57.1
     - -18.1 / +5.5
     - 321.0 to 341.2
     - 516.5 to 550.0
     - 66.2

Trial a gained nothing on the trunk: on extracted wires the repeaters' own
delay dominates each 105-um run, and the wider register-tree nets slowed their
edges to 75.7 ps. Trial b took 70 ps out of the trunk, so insertion across the
hierarchy fell from 591-644 ps to 521-574 ps (``make clock-tree-top``), with
52.8 ps of skew. The specification's split of the 646-ps budget was then
derived from the built tree (trunk 380 ps, lane 250 ps).

The design review of these changes found that the lanes' own macro grid had
taken the strip's M7 straps off the lanes, leaving each lane fed only at its
centre line (finding T1). The centre pair moved into the strip's grid, over
each lane whose centre lies away from a regular pair.

Trial c moved the worst paths. The skid register took ``meas_ready`` off the
arbiter, but the new netlist placed differently: the ingress reset register's
600-ps buffer chain to the east band's last stage missed by 76.5 ps, and
``nco_ready`` reached the output registers through eight hold buffers. The hold
buffers came from the trunk's mixed threshold voltages. The LVT pads that
delay the middle branches scaled unlike the SLVT spine between SS and FF, so
at FF the padded branches arrived late against the port reference, and hold
repair loaded the port inputs. Trial d made the pads SLVT, which left the
routed top at -57.1 ps and the ECO at -18.1 ps:

.. code-block:: text

   u_ingress.port_lane[4]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_SL) 1135.5 1153.6  -18.1 (VIOLATED)
   u_ingress.port_data[151]$_DFF_P_/D (SDFHx2_ASAP7_75t_R) 1131.7 1140.3   -8.6 (VIOLATED)
   u_update_collector.g_lane[1].head[55]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1120.4 1128.9   -8.5 (VIOLATED)

The misses that remain start at input ports. Their budgets count from the
mean clock arrival, late at SS and early at FF, against a capture register
early at SS and late at FF, so the derates take about 15% of the 530-ps
insertion from setup and demand about 60 ps of delay at FF for hold. A direct
input such as ``tap_data[151]`` then carries six hold buffers, 270 ps at SS.

In trials c and d one spine run through the crowded south band zigzagged
between M6 and M7 and left its repeater's input at 66 ps. The ECO stage now
splits any trunk run whose slowest load passes 50 ps at SS with a repeater
halfway along, before the branches are balanced. Its first version stopped in
legalization among the fillers (DPL-0038), so the fillers are taken out and
laid again around it.

Shift hold and flat timing
--------------------------

On trial b, flat timing with its port reference taken among the top's own
registers, as the top alone and sign-off take it, read -23.3 ps setup at SS in
``func_aged`` (the top's own figure) and -10.0 ps hold at FF in ``shift`` on
``s_axil_wready``, ``s_axil_arready`` and ``s_axil_awready``. In shift those
outputs count from the core clock's mean arrival, which the gated register
clock reaches about 60 ps earlier. A session of the ECO stage with the shift
constraints alone repaired them to +7.6 ps in 64 s.

Not run
-------

No sign-off check ran on trials a to d; the power and IR check of the first
grid trial counted no lane power, since the lane's GDS had been written again,
and was stopped once finding T1 showed the grid to be wrong.
