Run r02: first placement of both levels, and the output FIFOs
=============================================================

Both levels were taken through floorplan, power grid, scan swap and stitch, and
timing-driven placement with repair, at full size, with four threads. Timing is
at SS in ``func_aged`` with ideal clocks, OCV, the aging derate, the SRAM derate
and 22 ps of uncertainty.

The lane placed at 63.0% utilization in its 192 x 185 um outline with a worst
slack of +15.6 ps and no failing endpoint. Its congestion estimate left 15 gcell
edges one track over, the tightest spot at 110% of what detailed routing can fill
near (77.5, 126.5) um, below the magnitude macros.

The top did not close. Its worst slack was -501 ps (total -1,569 ns), and 378 of
the 400 worst endpoints were in the measurement collector:

.. code-block:: text

   [INFO LPN-0116] The worst path runs from u_measure_collector.read_slot\[36\]$_SDFFE_PP0P_/CLK
   to u_measure_collector.out_data\[117\]$_DFFE_PP_/D, with slack -501.031.
   It needs a period of 1225.031 of core_clk.

The path runs from one bit of the read pointer of the shared 48-entry, 128-bit
FIFO through the 48:1 read select to the port register. The 6,144 flops of that
FIFO spread along the 20-um north band, so the select crossed long wires as well
as six levels of logic, and the pointer bit drove 128 gates.

The collectors were rebuilt with an 8-entry FIFO for each lane (commit
``1c01e88``): a head register loaded through an 8:1 select from a registered
one-hot pointer, a registered round-robin grant among the six heads, and a 6:1
select into the port register, with the wide selects copied once for every 32
bits. Admission now reserves a slot in the beat's own lane. The storage is the
same 6,144 bits a collector, the latency budget is unchanged (3 band stages, then
at most 8 edges to the handshake), and a lane never holds more than seven
vectors at the full rate, so the change costs no throughput.

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - Utilization
     - Worst slack
     - Total negative slack
     - Worst endpoint
   * - ``dlf_lane``
     - ``4e1c50c``
     - 63.0%
     - +15.6 ps
     - 0
     - none failing
   * - ``dlf_top``, shared 48-entry FIFOs
     - ``4e1c50c``
     - 80.6% (lanes included)
     - -501 ps
     - -1,569 ns
     - ``u_measure_collector.out_data[117]``
   * - ``dlf_top``, eight entries a lane
     - ``1c01e88``
     - 80.3% (lanes included)
     - 0.0 ps
     - 0
     - scan lockup latches; the worst flop endpoint +21.1 ps

Open after this run: the top's placement leaves 6 slew violations (worst 125.5
ps against 110 ps) and 3 hold endpoints (worst -6.6 ps) before the clock tree,
and its congestion estimate shows 18,638 gcell edges over capacity in the bands
on M2, M4 and M6, the pressure that the plan's review predicted for the south
band. Both are for the clock-tree and routing stages.
