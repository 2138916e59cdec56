Milanor-DLF design review
=========================

The plan was reviewed before design work against the requirements alone. Each
finding below was worked through a concrete case, and each names the fix in the
specification and the test or run that must show it. R1 to R11 come from the first review of the plan, S1 to S6 from a second one,
T1 to T7 from the reviews of the closure changes, U1 to U4 from the review
of the changes made since release 1.0, and V1 to V3 from faults found in the
built design after run r20.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 25

   * - #
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R1
     - high
     - With credits returned through the lane output and the band, the next vector
       read its filter state and weights only after the credit came back. In a
       tag-order burst at M = 12 the array idled three cycles in every other
       vector: about 6,440 cycles against 5,760, and tag 12 left after 60 cycles
       against 59.
     - Admission by time. The ingress models each lane's array from the fixed
       pass count, with no returned credit; a lane buffers three vectors and
       prefetches the profile while a vector waits.
     - Testbench run ``workload``: ``epoch_cycles`` at most 5,760 and
       ``update_latency`` at most 59
   * - R2
     - high
     - Tags 0, 6 and 12 back to back, all for lane 0: a rule that looked only at
       beats ahead of the next one accepted tag 12 behind two waiting vectors, and
       it left after 61 cycles.
     - ``tap_ready`` is high only when every lane could start one more vector
       within the wait allowance and has output slots for it.
     - Testbench run streaming every beat to one lane, with the latency assertion
       on every vector
   * - R3
     - high
     - The same tag at cycles 0 and 1: the second vector waited for the first's
       write-back and left at cycle 71.
     - Filter state is read at the loop filters, with a bypass from later
       write-backs of the same channel, and magnitudes are updated within ``P``
       cycles, so a repeated tag never waits.
     - Testbench run with one tag repeated at gaps of 1 to 40 cycles
   * - R4
     - high
     - Both resets asserted together stopped a divider that was held in reset, so
       ``reg_clk`` stopped and the register domain's synchronous reset never took
       effect.
     - The divider toggles through every reset, and the second cycle of a core
       reset sets its phase (see V1). Each reset lasts at least 16 core cycles.
     - Testbench reset runs; four-state simulation with no unknown control output
       after reset
   * - R5
     - medium
     - After a reset the divider could start on either core edge, and the
       AXI4-Lite manager could not know which; its inputs would then have 122 ps
       instead of 846 ps.
     - ``reg_clk`` is forwarded on ``reg_clk_out``, and the ``s_axil_`` budgets count
       from that pin.
     - Sign-off timing of the ``s_axil_`` ports in ``func`` and ``func_aged``; the
       testbench runs the manager on ``reg_clk_out``
   * - R6
     - medium
     - A write of a channel's gain set while its vector was in flight was
       overwritten by the lane's full-word write-back after OKAY had been
       returned.
     - A configuration access to a channel waits until no vector of that channel
       is in flight, and is retried if a prefetch reads the word between its read
       and its write.
     - Testbench run writing the profile index and gain set at every cycle offset
       of the channel's vector
   * - R7
     - medium
     - ``meas_ready`` held low for 300 cycles in a burst stalled every lane with
       its next update formed, and an update left about 280 cycles after its beat.
     - A measurement slot is reserved at admission, so ``meas_ready`` only lowers
       ``tap_ready`` and never holds an update.
     - Testbench run with ``meas_ready`` held low and toggling
   * - R8
     - medium
     - A 16-bit address reaches 64 KB, but the six lanes' memories and tables need
       about 172 KB.
     - 18-bit byte address, 32 KB a lane, and a broadcast window for profiles and
       gain sets.
     - Testbench run reading back the last word of every memory of every lane
   * - R9
     - medium
     - The insertion budget of 300 ps a level with 46 ps kept was set without
       derates. At SS in ``func_aged`` a 600 ps path that is 80% cell delay reads
       654 ps, over 646.
     - The sub-budgets are aged SS figures: top trunk 280 ps, lane 320 ps.
     - The hierarchy clock script on each routed database, ``func_aged`` at SS
   * - R10
     - medium
     - The latency table allowed a wait of one full vector, so the bound failed
       for small ``M`` (94 cycles against 80 at M = 4).
     - The wait allowance is stated (14 cycles) and bounds ``M`` from below.
     - The testbench's latency runs at the chosen ``M``
   * - R11
     - medium
     - The limits set ``cells`` to twice the estimates (100,000 and 56,000).
     - Not changed. ``cells`` is the ceiling of the size check, and the sizing rule
       and the outline at RTL freeze hold the design to 50,000 and 28,000.
     - Cell counts at the first synthesis, in the run records
   * - S1
     - high
     - With the allowance at 13 cycles, the beat after any accepted beat could be
       for the same lane and would wait 14 cycles, so ``tap_ready`` fell after every
       beat and the burst needed at least 6,143 cycles.
     - The allowance is 14 cycles (``P + 3``). The lane's fixed stages are cut to
       18 cycles, because the write-back is off the update path, and the next
       ``tap_ready`` is computed for each possible lane and selected with the tag.
     - Testbench run ``workload``
   * - S2
     - high
     - A core reset alone, while an accepted AXI4-Lite read was on the
       configuration path, lost the request, and ``RVALID`` never came.
     - A core reset ends every accepted, unfinished access with SLVERR once its
       write data has been taken.
     - Testbench reset runs
   * - S3
     - high
     - A register reset of 16 cycles during a held filter-state write: the core
       side still completed the old write after the reset, and its completion was
       taken as the response to the next access.
     - After a register reset the slave accepts no address until the core side
       is idle, and drops the old response.
     - Testbench reset runs
   * - S4
     - medium
     - The ``tap_``, ``nco_`` and ``meas_`` budgets named no reference edge. Counted
       from the clock pin, an ``nco_`` output launched 600 ps after the pin cannot
       meet 290 ps, and tap data would be captured one cycle early.
     - The budgets count from the mean clock arrival at the port registers; the
       correlator array and the navigation processor are clocked with the same
       insertion delay, as the integration notes state.
     - Sign-off timing with ``at_mean_arrival`` in the SDC, and its check of port
       register arrivals
   * - S5
     - medium
     - A prefetch read of one vector met the loop-filter read of another on the
       same filter-state macro. Delaying the prefetch moved the array's start and
       broke the ingress's model; delaying the loop filter stalled the pipeline.
     - The prefetch read has fixed priority; the loop-filter read takes any free
       cycle in a window of at least six cycles, and the write-back waits in a
       write buffer with a bypass.
     - Lane unit bench with forced collisions; testbench repeated-tag run
   * - S6
     - medium
     - A write of profile index and gain set arrived between two vectors of one
       channel. The second vector used the old profile's weights and the new gain
       set.
     - Profile index and gain set are read together at prefetch and carried with
       the vector, and a configuration write waits until no vector of the channel
       is in flight.
     - Testbench run writing the profile index and gain set at every cycle offset
   * - T1
     - high
     - The lanes' own pair of M7 straps replaces the strip's M7 straps over every
       lane, because a macro grid takes over the layers that it draws. Over
       ``u_lane0`` the floorplan holds 2 M7 straps instead of 34, so the lane's 34
       VDD straps on M6 are fed only at its centre line. At the workload's
       83.9 mW (119.8 mA at 0.7 V), spread evenly over the 189.8-um width, the
       lane's M6 straps (0.288 um at 0.38 ohm per square) with its M1 and M2 rails
       have about 2.5 ohm from the centre to an edge, so the edges drop
       59.9 mA x 2.5 ohm / 2 = 75 mV (10.7%), against 0.2 mV with a pair every
       10.8 um. Neither analysis sees this drop, because the lane's is fed over
       the whole length of its M6 pins and the top's feeds each pin at the centre
       line, right under the new straps.
     - Fixed. The strip's M7 straps stay over the lanes, and the centre pair is
       part of the strip's own grid, added over each lane whose centre lies more
       than 0.6 um from a regular pair (lanes 1 to 5), so every lane is fed every
       10.8 um as well as at its centre line.
     - The lane's sign-off drop analysis fed only at the points where the top's M7
       straps cross its M6 pins; with the centre pair alone it reads about 10%
   * - T2
     - medium
     - With the SLVT trunk the routed top has the lane clock pins at 324.8 to
       349.2 ps at SS in ``func_aged``, 45 to 69 ps over the trunk's share of
       280 ps, while the lanes take 199.9 to 224.4 ps of their 320 ps. The total
       of about 574 ps meets 646 ps, but the hierarchy clock script holds each
       part to its share and still fails, as it did at 399.3 to 419.0 ps with the
       LVT trunk.
     - Fixed. The specification's Clock tree section derives the split from the
       built tree: 380 ps for the trunk and 250 ps for the lane (its own tree
       takes 214 to 238 ps), keeping 16 ps of the 646 ps; the script's limits
       follow it.
     - The hierarchy clock script on the routed top, ``func_aged`` at SS
   * - T3
     - low
     - In shift the constraints and the sign-off configuration count the
       ``s_axil_`` budgets from the core clock's mean arrival, while the
       specification counts them from ``reg_clk_out`` in every mode. Against that
       mean, ``s_axil_wready``, ``s_axil_arready`` and ``s_axil_awready`` missed
       hold at FF by 10.0, 9.0 and 8.8 ps, and the shift ECO session put 34 hold
       buffers on them. The same outputs meet hold at FF in ``func``, where they
       count from ``reg_clk_out`` through the same clock path.
     - Fixed in the specification. Its Clocks section states that in ``shift``
       every port, ``s_axil_`` included, counts from the core clock's mean
       arrival, since the test enable holds the register clock gate open, and
       that the layout's shift session repairs hold at those outputs.
     - Sign-off timing of the ``s_axil_`` ports in ``shift`` at FF
   * - T4
     - low
     - The Test section tells you to drive ``scan_in`` while the clock is high.
       A tester that changes ``scan_in`` 100 ps after the rising edge at the
       ``core_clk`` port does so at FF before ``u_lane0`` takes that edge. The
       lanes' clock pins see the edge at 215 to 236 ps, and the lane's view wants
       ``scan_in`` held for 58 to 102 ps after that, so the lane's first flop
       takes the new bit one shift early. The constraints allow a change only from
       the mean clock arrival (about 351 ps at FF and 542 ps at SS) until
       2,000 ps after it.
     - Fixed. The Test section gives the window at the port, between 0.6 ns and
       2.3 ns after the rising edge of ``core_clk``, which holds at both corners.
     - Sign-off timing of the ``scan_in`` ports in ``shift`` at SS and FF
   * - T5
     - medium
     - The shift-mode session leaves free every net whose driver has 100 ps
       or more of setup slack in ``func_aged``, on the premise that its hold
       repair adds about 50 ps at SS. In run r17 it mended a 19.7-ps miss at FF
       on ``s_axil_wready`` with seven RVT hold buffers (three BUFx4, four
       BUFx2) and a 19.2-ps miss on ``s_axil_awready`` with four (three BUFx4,
       one BUFx2). By the kit's Liberty these add about 137 and 84 ps at FF,
       and about 268 and 164 ps at SS with the 10% late derate. Sign-off shows
       the difference in ``func_aged`` at SS: 361.9 ps of output setup slack on
       ``s_axil_wready`` against 487.8 ps on ``s_axil_awready``. A free net with
       100 to 268 ps of slack that took the same repair would end up to 168 ps
       short, and the session's closing check times shift alone (478.4 ps of
       setup slack), so the stage would write that database, as it did with the
       ``meas_ready`` paths before this change.
     - Fixed. A last session times ``func_aged`` on the final wires and stops
       on negative slack. Its first run stopped at -16.5 ps on the ``tap_tag``
       inputs, where the shift session's hold repair had sized cells down on
       kept nets, so the cells on those nets are kept as well.
     - The flow's closing ``func_aged`` timing (+3.3 ps at the first flop,
       run r17) and sign-off's timing of the final top
   * - T6
     - low
     - The clock buffer put in front of a late input register is meant to
       move it towards the mean arrival. The other registers on the leaves that
       feed ``u_ingress.port_lane`` and ``u_ingress.tap_ready`` sit 3.7 to
       6.5 ps before sign-off's mean at SS in ``func_aged``, and 13 to 16 ps
       before it at FF. Behind the BUFx2 (25.3 ps at SS) the six delayed
       registers sit 21.5 to 23.3 ps after the mean at SS and 0.7 to 2.0 ps
       after it at FF. At SS the buffer moved them 28 ps, 23 ps past the mean,
       which leaves 12.9 ps of the 36.2 ps that sign-off lets a port register
       stand from it. The script checks neither the mean nor that window, and it takes
       the 20-ps hold test before the buffer, which costs about 16 ps of hold
       at FF. A register that already stood 7 ps late (the top's registers
       span -15.6 to +43.9 ps at SS) would be placed outside the window.
     - Fixed. After the buffers are in and routed, the ECO takes the port
       registers from the paths that start at an input or end at an output,
       measures each one's late clock arrival at SS and FF, and where a
       delayed register stands more than 33 ps after their mean it makes the
       buffer LVT, then SLVT, or takes it out, and repairs setup again. The
       case arose in run r21: one delayed register stood 36.4 ps after
       sign-off's mean at SS, against the bar of 36.2 ps (run r22). In run r23
       the ECO made its buffer LVT, which left it 28.6 ps after the flow's
       mean.
     - Sign-off's check of port register arrivals against the mean at every
       corner, and its hold timing at FF (run r23)
   * - T7
     - low
     - The wider M9 moved every bump column 2 um east, so the bump map that
       sign-off reads starts at (31.18, 19.53) um for VDD and (31.18, 59.13) um
       for VSS. The specification's bump table and the integration notes'
       Power table still give (29.18, 19.53) and (29.18, 59.13) um, so a
       package drawn from either document puts every pad centre 2 um from
       the feed points that sign-off analysed. Both documents also still give
       run r15's drop at the top (2.31% and 2.08%, over the 2% share) rather
       than the 1.17% and 1.43% of the new grid.
     - Fixed. M9 went back to 4 um, which the rule deck requires, at twice the
       density, so the map is again the one that both tables give, (29.18,
       19.53) and (29.18, 59.13) um; both documents give the drop of the final
       top's sign-off run.
     - The bump map script's table output compared with the specification
       and the integration notes
   * - U1
     - low
     - The Clocks section lets data from the top reach a lane pin no sooner
       than 20 ps after the clock reaches the lane's reference register, but it
       does not say which arrival at that register it means. Only the early
       arrival, with the early derate, holds, and it is the one that the lane's
       constraints take for a minimum input delay. At FF in ``func_aged`` the
       reference of ``u_lane5`` takes the edge at 342.8 ps early and 405.7 ps
       late, and ``cfg_write`` of ``u_lane5`` arrives at 377.7 ps. That is 34.8
       ps after the early arrival, 3.4 ps after the midway arrival, which is
       how the section takes its mean arrivals, and 28.0 ps before the late
       one. Read from the midway arrival, 266 lane inputs break the budget. The
       section cites run r19 for the 34.8 ps, which has no run record, and it
       gives no SS figure.
     - Fixed. The Clocks section counts the budget from the early arrival,
       with the early derate, at the register that the lane's constraints take
       as reference at each corner, and gives both corners: the earliest launch
       from the top comes 34.8 ps after that arrival at FF (``cfg_write`` of
       ``u_lane5``) and 75.1 ps after it at SS (``vec_data[122]`` of
       ``u_lane2``), the same in ``func_aged`` and ``shift``, with the lanes'
       other ``scan_in`` pins fed by the lockup latches after the falling edge
       (run r20).
     - Flat hold at SS and FF in every mode (``make timing-flat``, run r20:
       +5.6 ps at worst, in ``shift`` at FF), which times the real paths
       whatever the budget; the probe's record, run r20
   * - U2
     - medium
     - ``make view-agreement`` cannot fail on an output arc that is too fast by
       less than the clock reconvergence credit inside the lane. The lane's own
       timing credits the clock path that an output's register shares with the
       reference register, which a view cannot carry, so every output of the
       lane's views reads 3.8 to 18.2 ps more pessimistic than the level (15.5
       to 17.5 ps for setup on the functional outputs at SS in ``func_aged``).
       The check fails an output only where the view is more than 2 ps more
       optimistic. A copy of the ``func_aged`` SS view with every
       clock-to-output arc 10 ps faster passes, with its outputs still 4.5 to
       6.5 ps more pessimistic than the level for setup.
     - Fixed. Both sides now take the budgets from the reference's arrivals as
       numbers, so the level's own timing carries no credit that a view cannot.
       Every port may read at most 2 ps more optimistic and 5 ps more
       pessimistic in the view: a clock-to-output arc takes the cell derate on
       the level's wires as well (the lane's outputs read 1.7 to 3.1 ps
       pessimistic for setup at SS in ``func_aged``), and a check arc is a table
       of the pin's slew (the top's ``tap_data`` inputs read up to 2.3 ps
       pessimistic). The copy with
       clock-to-output arcs 10 ps faster, written by ``scripts/fast_view.py``,
       now fails beside the fresh view.
     - ``make view-agreement-bad`` with the fresh view and the copy with fast
       output arcs, which CI runs with the lane's ``make view-agreement``
   * - U3
     - medium
     - Lining up each head's pads cures only the links between pads. Of the
       four release nets with M5 wire outside pin access, two join pads on
       adjacent rows (``clock_trunk70819`` and ``clock_trunk70883``), one joins
       a spine repeater to the next repeater and to the first pads of two
       chains on three other rows (``clock_trunk70675``), and one is a
       register-tree net (``clknet_4_6__f_clock_trunk70659``). Routed with this
       change (``TREE_DISTANCE`` at 70, before its ECO), the top still has 0.12
       um below M6 outside pin access, 0.10 um of it on M5, on two spine nets
       whose BUFx24 repeaters stand about 100 um apart on different rows
       (``clock_trunk60213`` from the row at 26.73 um to the one at 23.22 um,
       ``clock_trunk60219`` from 27.00 um to 23.22 um). The ECO's split
       repeaters are placed halfway along a run and legalized with the other
       cells, so they can add more.
     - Done as asked, and not cured. The tree stage fixes every trunk cell in
       the row it was put in before the register trees are built, and lines
       up each head's pads in its row. On the final top of run r20 the trunk
       reads 1.36 um below M6 outside pin access (1.07 um on M5, 0.29 um on
       M4): on a register-tree net that the ECO split, on four register-tree
       nets of the south band where the router changes M6 tracks through M5
       and M4 in the middle of a run, and on one pad net. The jogs between
       pads are gone. The row stays in the pending list with this and the
       earlier trials.
     - ``clock-layers-top`` on the final top (run r20: 1.36 um, listed)
   * - U4
     - medium
     - The 55-ps clock slew limit now rests on ``TREE_DISTANCE`` alone, and the
       tree builder does not keep to it everywhere. With the default of 50 um,
       the root buffer below one tap (a BUFx24 on
       ``clknet_0_clock_trunk60201``) drives its one load 95.4 um away. The ECO
       splits only nets driven by trunk cells, and no stage stops on a clock
       pin over the limit, so a register-tree net that routing makes slow
       reaches sign-off. Built with ``TREE_DISTANCE`` at 70, the tree stage
       already read 55.8 ps at ``clkbuf_2_0_0_clock_trunk60199/A``, the same
       kind of pin as the release's 55.7 ps (a level-2 input of a band register
       tree), and the ECO ended without an error with 63.8 ps there at SS and
       58.6 ps at FF. With 50 the routed top reads 49.0 ps at worst at SS, 1 ps
       inside the trees' 50-ps aim, before the ECO's repair and reroutes.
     - Done in the ECO, and not cured. Its split step takes every clock net
       above the leaf buffers, register trees included, that is slower than
       50 ps at SS. The reach limit was tried at 50, 60, 70 and 80 um and
       dropped: at 50 um the insertion rose by about 25 ps, which the derates
       took from the port budgets, and at 60 to 80 um tree inputs read 55.8 to
       87.3 ps after the ECO. With the split step the slowest clock pin read
       48.9 ps at SS on the first layout of run r20, but on the final one the
       split of ``clknet_0_clock_trunk65570`` (56.8 ps) left its far loads at
       81.6 ps at SS and 78.3 ps at FF, whether the repeater stood in its
       driver's row or halfway along. No stage stops on a slow clock pin;
       ``make clock-slew-top`` judges every clock pin at SS, TT and FF, CI now
       runs it, and the row is in the pending list.
     - ``clock-slew-top`` on the final top, every mode at SS, TT and FF
       (run r20)
   * - V1
     - medium
     - With the slave idle and an address held, ``core_rst_n`` falls in the
       cycle after a ``reg_clk_out`` edge (edge 0). At edge 2 the slave still
       reads the synchronized reset high and raises its ready output. The
       first cycle of the core reset set the divider's phase, so the next
       register edge came at edge 5, and the handshake completed there, against
       the interface guide's rule that no address is taken at the fifth or a
       later edge after the fall.
     - The second cycle of the core reset sets the divider's phase
       (``!core_root_n && config_rst_n``), so the last handshake comes at edge 4
       in this phase and at edge 3 in the other.
     - Testbench run ``reset_address``: 68 trials, the fall 0 to 5 edges and
       0.1, 0.5 and 0.9 of a cycle after the offering edge, in both phases (20
       errors on the earlier RTL)
   * - V2
     - medium
     - The requirements ask for clock gating in the modes. Only the
       register-clock divider is gated, so every flop of the six lanes and the
       top is clocked in every core cycle, also while a lane has no vector, and
       the documents spoke of several gates.
     - Not built in this release and listed as a miss in the README's table of
       targets. The specification states it with its power cost, and the
       documents and the lane's ``test_mode`` waiver describe the one gate
       that is built.
     - None: no check judges gating
   * - V3
     - medium
     - CI reported any project check that exited non-zero as a listed miss
       when ``signoff/pending`` had a row of its name, so a miss could grow, or
       a check could stop running (a missing netlist, a crash), without CI
       failing.
     - Each such check ends with one verdict line and its figure, and CI fails
       the step unless the line is there and the figure is the pending row's or
       better.
     - ``tests/cases/ci_listed/run.sh`` in CI: a missing input and a worse
       figure fail
