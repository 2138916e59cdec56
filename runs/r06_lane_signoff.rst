Run r06: whole sign-off runs of the lane
========================================

The routed lane was given three whole ``signoff run signoff/dlf_lane.toml -j 4``
runs, each on a new layout from the flow (``make route-lane lane-views
gds-lane``): the first on the layout of run r03, the second after the slew and
scan-output fixes, the third after the port buffers. The second and third were
run with ``--record`` and wrote ``runs/signoff.csv``. A run took 49 to 63
minutes and up to 11 GB in one process. The third run's verdict:

.. code-block:: text

   SIGNOFF OPEN dlf_lane (not signed off): 26 passed; open: gatesim; not applicable: frozen,
   antenna, rebuilt, levels, goals, faults, record

First run
---------

Every check of the layout passed but two, and the rest failed only because
``signoff/pending`` still listed them.

.. code-block:: text

   fail slew/func/SS: 1322 pins over; worst rebuffer705/A 0.2453 ns (at most 0.11)
   fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[1], scan_out[4],
        scan_out[5], scan_out[6]
   fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode

The slew misses were all on the scan enable tree (``SE`` pins and the buffers
that feed them). The functional constraints hold ``scan_en`` low, so the flow's
repair after the clock tree and on the global routes never looked at those nets,
while sign-off judges every pin in every mode. Repair now frees ``scan_en`` and
``test_mode`` at placement, clock tree and global route. The scan outputs were
stitched after synthesis buffered the ports, so each chain's last lockup latch
drove its port bare; placement now buffers them. ``test_mode`` is read by no
logic of the lane and is listed under ``[[allow]]`` with its reason.

Second run
----------

.. code-block:: text

   fail port_buffers: 1 ports meet logic with no buffer or pad between: cfg_valid
   SIGNOFF FAIL dlf_lane (not signed off): 25 passed; failed: electrical; open: gatesim

Repair had taken away the buffer that synthesis put on ``cfg_valid``. The route
stage now buffers every port whose net meets a cell other than a buffer or an
inverter, before repair and kept from it. Placed after repair at first, these
buffers left three input paths 13.9 ps short on the global routes.

Third run
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst of func, func_aged and shift at SS, TT and FF
     - +21.5 ps (func_aged, SS)
   * - Hold slack, worst
     - +4.0 ps (func_aged and shift, FF)
   * - Clock insertion at the lane's port registers, func_aged SS
     - 208.3 ps mean
   * - Clock skew at the port registers
     - 14.1 ps; 9.5 ps of port skew
   * - Slowest clock edge at TT
     - 32.5 ps at ``u_magnitude_port.mag_rdata[77]$_DFFE_PP_/CLK``
   * - Power of the workload run, TT
     - 83.9 mW, of which the SRAMs 53.8 mW
   * - Static IR drop at its own M6 pins
     - 0.43% (VSS), 2.98 mV
   * - DRC, LVS, routing
     - 0 violations; LVS traced metal and vias to the cells' pins
   * - Coverage
     - 99.6% of lines, 99.0% of branches
   * - Mutants
     - 27 of 30, 18 of 20 in control logic
   * - Area
     - 10,744 um2 of cells and 11,539 um2 of SRAMs in 34,695 um2 of core, 64.4%

The one open check is gatesim. The testbench's readback run passes on the RTL
and on the synthesized netlist, and fails on the routed netlist from every start
state:

.. code-block:: text

   fail final/test=readback: fails from seed1, seed2, seed3, ones: %Error: dlf_ingress.sv:268:
        Assertion failed in dlf_tb.dut.u_ingress.g_check[2].update_slot_limit

The readback run is the only one that shifts the scan chains. In the RTL a lane
ignores ``scan_en``, but the routed netlist's scan flops load their chain during
the shift, so the lanes sent made-up updates and the SRAM enables wrote arbitrary
data. Before the shift the netlist and the RTL matched at every port for 16,327
cycles, and with the lanes' ``scan_en`` tied low the routed netlist passed the run
from all four start states. This is the design behaving as scan logic does, not a
fault, and the equivalence proofs at ``scan_en`` = 0 pass. The specification and
the interface guide now say that no state survives a shift and that scan test
ends with both resets and a fresh clear and load; the testbench's readback run
must follow that, and stays in ``signoff/pending`` until it does.
