Run r10: whole sign-off run of the lane, after the testbench fix
================================================================

The routed lane of run r06 (unchanged since: the flow rebuilt nothing) was given
a whole ``signoff run signoff/dlf_lane.toml -j 8 --record`` run at commit
``916918b``, with the testbench's readback run as fixed in run r08. It ran alone
on the machine and took 1,494 s. The record in ``runs/signoff.csv`` was written
again with the same 16 figures. The run's lines, in the order the checks ended,
with their notes left out but for the mutants':

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 34 s
   PASS  structure    7 of 7 items passed, 44 s
   PASS  placement    4 of 4 items passed, 50 s
   PASS  grid         7 of 7 items passed, 66 s
   PASS  design       14 of 14 items passed, 88 s
   PASS  crossings    4 of 4 items passed, 106 s
   PASS  equiv        6 of 6 items passed, 181 s
   PASS  lvs          7 of 7 items passed, 222 s
   PASS  bench        14 of 14 items passed, 322 s
   PASS  macros       11 of 11 items passed, 338 s
   PASS  rtl          7 of 7 items passed, 438 s
   PASS  parasitics   3 of 3 items passed, 454 s
   PASS  electrical   19 of 19 items passed, 454 s
   PASS  slack        54 of 54 items passed, 456 s
   PASS  corners      14 of 14 items passed, 456 s
   PASS  coverage     3 of 3 items passed, 549 s
   PASS  routing      6 of 6 items passed, 830 s
   PASS  power        3 of 3 items passed, 1105 s
   PASS  gatesim      22 of 22 items passed, 1206 s
   PASS  drc          3 of 3 items passed, 1210 s
   PASS  ir           2 of 2 items passed, 1238 s
   PASS  mutants      2 of 2 items passed, 1337 s
           note: survivor 6 (all): rtl/lane/dlf_magnitude_port.sv:51: u_magnitude_port.magnitude_ce[2] stuck at 1
           note: survivor 9 (all): rtl/lane/dlf_state_port.sv:78: '~direct_go' stuck at 1 in 'fs_wr & ~direct_go',
                 in the logic of u_state_port.direct_park
           note: survivor 19 (all): rtl/lane/dlf_flight_table.sv:74: 'record_channel[i] == query_channel' stuck at 1,
                 in the logic of u_flight_table.record_match
           note: survivor 90 (control): rtl/lane/dlf_config_engine.sv:123: u_config_engine.port_valid stuck at 1 as
                 the condition of 'if (port_valid) begin', in the logic of u_config_engine.request_write
           note: survivor 108 (control): rtl/lane/dlf_state_port.sv:77: '~(parked_go & (parked_channel[8] ==
                 fs_wr_channel[8]))' stuck at 1, in the logic of u_state_port.direct_go
   PASS  exceptions   3 of 3 items passed, 1492 s
   PASS  constrained  26 of 26 items passed, 1493 s
   PASS  clocks       15 of 15 items passed, 1493 s
   PASS  sdc          32 of 32 items passed, 1494 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_epoch_cycles=5670 bench_update_latency=49 bench_epoch_start_ns=4938 bench_epoch_end_ns=9044
   synth_cells=57195 die_area_um2=35520 core_area_um2=34695 cell_area_um2=10744 wire_length_um=5.9546e+05
   power_mw=83.881 period_ns=0.724 setup_slack_ns=0.021485 hold_slack_ns=0.003967 timed_endpoints=67602
   exceptions=6 excepted_endpoints=0
   SIGNOFF PASS dlf_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The lane is signed off. The notes that the run printed and this record leaves
out say what the checks estimated or left out: the SRAMs have a typical view
only, so their paths, power and IR drop are estimates; the kit has no LVS
deck, so LVS traced metal and vias to the cells' pins; the DRC deck ran on 76
of the die's 380 windows; 34 of 32,987 compare points of the RTL check rest on
20,000 random cycles rather than a proof; glitch power is left out. Its
figures equal those of run r06's third run, which had gatesim open.
