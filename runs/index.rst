Runs
====

Each run that decided something has a record beside this table. Timing is the
flow's own at SS in ``func_aged`` (setup) and at FF (hold), with OCV, the aging
derate, the SRAM derate and 22 ps of uncertainty; before the clock tree it uses
ideal clocks. Figures that rest on the SRAMs' typical-only Liberty are
estimates. Overflow counts global-route gcell edges over their adjusted
capacity; DRC counts the router's own violations. The rows of whole sign-off
runs (r06, r10, r12, r17, r18, r22, r23, r24) give sign-off's own setup, TNS and hold, over every mode
and corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - r01
     - ``6b785dd``
     - lane
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 57,195 cells
   * - r01
     - ``6b785dd``
     - top
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 63,409 cells
   * - r02
     - ``4e1c50c``
     - lane
     - placement
     - +15.6
     - 0
     - 
     - 15
     - 
     - 21,936 um2, 63.0%
   * - r02
     - ``4e1c50c``
     - top
     - placement
     - -501.0
     - -1,569
     - 
     - 18,638
     - 
     - 229,070 um2, 80.6%
   * - r02
     - ``1c01e88``
     - top
     - placement
     - 0.0
     - 0
     - 
     - 
     - 
     - 228,236 um2, 80.3%
   * - r03
     - ``75b5195``
     - lane
     - detailed route
     - +20.6
     - 0
     - +8.8
     - 16
     - 0
     - 22,375 um2, 64%
   * - r04
     - ``173600a``
     - lane
     - detailed route
     - +20.6
     - 0
     - +8.8
     - 16
     - 0
     - 57,192 cells; 64% routed
   * - r04
     - ``173600a``
     - top
     - placement
     - 0.0
     - 0
     - 
     - 976
     - 
     - 60,043 cells; 228,189 um2, 80.3%
   * - r05
     - ``aede196``
     - lane
     - detailed route
     - +20.6
     - 0
     - +8.8
     - 16
     - 0
     - 57,192 cells; 64% routed
   * - r05
     - ``aede196``
     - top
     - placement
     - 0.0
     - 0
     - 
     - 976
     - 
     - 60,043 cells; 228,189 um2, 80.3%
   * - r06
     - ``f5487c2``
     - lane
     - GDS, whole sign-off (third run)
     - +21.5
     - 0
     - +4.0
     - 36
     - 0
     - 10,744 um2 of cells, 64.4%
   * - r07
     - ``f5487c2``
     - top
     - GDS
     - -85.3
     - -2.05
     - +8.8
     - 7,387
     - 0
     - 230,221 um2, 81%
   * - r08
     - ``216d3c1``
     - top
     - whole sign-off, stopped for memory
     -
     -
     -
     -
     -
     -
   * - r09
     - ``07fa1e8``
     - lane
     - detailed route (CI, clean clone)
     - +16.9
     - 0
     - +5.2
     - 36
     - 0
     - 57,195 cells
   * - r09
     - ``07fa1e8``
     - top
     - detailed route (CI, clean clone)
     - -85.3
     - -2.05
     - +8.8
     - 7,387
     - 0
     - 59,779 cells
   * - r10
     - ``916918b``
     - lane
     - whole sign-off, SIGNOFF PASS
     - +21.5
     - 0
     - +4.0
     - 
     - 0
     - 10,744 um2 of cells
   * - r11
     - ``2e82357``
     - top
     - timing ECO on the routed top
     - -10.1
     - -0.09
     - +7.3
     - 
     - 0
     - 230,282 um2, 81%
   * - r12
     - ``2e82357``
     - top
     - whole sign-off (SIGNOFF FAIL: power and IR configuration; open: slack, equiv, rtl)
     - -13.8
     - -0.13
     - +4.2
     - 
     - 0
     - 16,745 um2 of cells, 81.0%
   * - r13
     - ``b5fe5db``
     - both
     - CI, clean clone: 30 passed, 0 failed, 4 listed misses
     - -10.1 (top)
     - -0.09
     - +7.3
     - 
     - 0
     - 
   * - r14
     - ``fe64f46``
     - top
     - closure trials a to d through the ECO stage (best: d, SLVT trunk and pads)
     - -18.1
     - 
     - +5.5
     - 
     - 0
     - 
   * - r15
     - ``b6f9906``
     - lane
     - whole sign-off, SIGNOFF PASS
     - +21.3
     - 0
     - +2.8
     - 
     - 0
     - 10,744 um2 of cells
   * - r15
     - ``d93eace``
     - top
     - whole sign-off, stopped for memory after 21 checks (19 pass; open: slack, IR, rtl)
     - -70.5
     - 
     - +7.3
     - 
     - 0
     - 
   * - r16
     - ``c2185ad``
     - both
     - CI, clean clone: 32 passed, 0 failed, 2 listed misses, 32 minutes
     - -7.3 (top, flow)
     - 
     - +7.4
     - 
     - 0
     - 
   * - r17
     - ``b6f9906``
     - lane
     - whole sign-off, SIGNOFF PASS (28 checks)
     - +21.3
     - 0
     - +2.8
     - 
     - 0
     - 10,744 um2 of cells
   * - r17
     - ``3e4a107``
     - top
     - whole sign-off, SIGNOFF FAIL: 26 pass; DRC (8-um M9) and a stale IR row fail; RTL open (time-out)
     - +4.1
     - 0
     - +6.2
     - 
     - 0
     - 17,286 um2 of cells
   * - r17
     - ``aa85290``
     - top
     - final layout (M9 at 4 um): sign-off's DRC, power and IR, and slack run alone
     - +3.7
     - 
     - +6.3
     - 
     - 0
     - 
   * - r18
     - ``2df231e``
     - lane
     - release 1.0: whole sign-off with ``--release`` from a clean checkout, SIGNOFF PASS (28 checks)
     - +21.3
     - 0
     - +2.8
     - 
     - 0
     - 10,744 um2 of cells
   * - r18
     - ``2df231e``
     - top
     - release 1.0: whole sign-off with ``--release`` from a clean checkout, SIGNOFF PASS (29 checks)
     - +3.7
     - 0
     - +6.3
     - 
     - 0
     - 17,286 um2 of cells
   * - r19
     - ``2f989b9``
     - both
     - memory of ``make signoff``: single checks measured on the release build; machine check at its start
     - 
     - 
     - 
     - 
     - 
     - 
   * - r20
     - ``c2cc19f``
     - lane
     - 20-ps input hold budget, derated check arcs: whole sign-off with ``--record``, SIGNOFF PASS (28 checks)
     - +17.5
     - 0
     - +8.0
     - 
     - 0
     - 10,665 um2 of cells
   * - r20
     - ``c2cc19f``
     - top
     - laid out again on the new lane views; trunk fixed in its rows, slow clock nets split; flat timing met, clock slew and clock wire below M6 listed
     - 0.0
     - 0
     - +7.7
     - 
     - 0
     - 
   * - r21
     - ``83eec2d``
     - lane
     - laid out again on a new machine, unchanged: whole sign-off with the release bars, SIGNOFF PASS (29 checks)
     - +17.5
     - 0
     - +8.0
     - 
     - 0
     - 10,665 um2 of cells
   * - r21
     - ``83eec2d``
     - top
     - divider phase set in the second core-reset cycle; laid out again: flat timing met, clock slew met, clock wire below M6 and view agreement listed; sign-off's function, RTL and placement checks pass, its DRC and later checks not reached
     - 0.0
     - 0
     - +7.5
     - 
     - 0
     - 
   * - r22
     - ``6186eca``
     - top
     - whole sign-off at ``-j 12`` on the layout of run r21: every check that reported passes but sign-off's port register skew, 36.4 ps against 36.2 ps at one of 764 port registers (listed)
     - 
     - 
     - 
     - 
     - 0
     - 
   * - r23
     - ``9ccf693``
     - lane
     - laid out again on a new machine, unchanged: whole sign-off with the release bars, SIGNOFF PASS (29 checks)
     - +17.5
     - 0
     - +8.0
     - 
     - 0
     - 10,665 um2 of cells
   * - r23
     - ``9ccf693``
     - top
     - the ECO holds each delayed input register within the port skew bar (one buffer made LVT); whole sign-off at ``-j 12``, SIGNOFF PASS (29 checks): port register skew 29.2 ps against 36.2 ps
     - 0.0
     - 0
     - +7.1
     - 
     - 0
     - 17,260 um2 of cells
   * - r24
     - ``3b9caf1``
     - both
     - ``make -j2 signoff`` on a machine with 47 GB of memory and no swap: the machine check adds 51 GB of swap; SIGNOFF PASS for the lane (29 checks) and the top (30 checks, record 19 of 19)
     - 0.0
     - 0
     - +7.1
     - 
     - 0
     - 17,260 um2 of cells
