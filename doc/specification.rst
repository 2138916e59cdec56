Milanor-DLF specification
=========================

Milanor-DLF is the discriminator and loop-filter engine of a GNSS reference
receiver. It takes correlator taps for 3,072 channels from the correlator array,
forms code and carrier discriminators, runs a second-order code loop and a
third-order carrier loop for every channel, and returns NCO rate updates to the
correlator array and measurements to the navigation processor. It is built on
ASAP7 for 1,381.05 MHz (724 ps) with a 15-year aging derate, as six identical
hardened lanes (``dlf_lane``, instances ``u_lane0`` to ``u_lane5``) in a row and a
top level (``dlf_top``) that holds the ingress distributor, the update and
measurement collectors and the AXI4-Lite slave.

Ports, registers and the address map are in the interface guide. This document
gives the data flow, the arithmetic, the memories, the timing and the physical
plan.

Data flow
---------

A vector is one 512-bit beat with a 12-bit tag: 16 taps, each with a 16-bit I and
a 16-bit Q. The lane of a tag is ``tag mod 6`` and its channel within the lane is
``tag div 6``, so a burst in tag order visits the lanes in turn.

.. list-table::
   :header-rows: 1

   * - Step
     - Where
     - Work
   * - Ingress
     - top, south band centre
     - Port register, lane decode and admission, broadcast bus with one register
       stage per lane pitch towards each end
   * - Vector buffer
     - lane
     - Three entries: one in the multiply array and two waiting
   * - Profile prefetch
     - lane
     - Filter-state read for the profile index and gain set, then the four weight
       words of that profile, registered after the SRAM
   * - Multiply array
     - lane
     - ``M`` signed 16x16 multipliers; 128 products a vector in ``P = ceil(128 / M)``
       passes into eight 40-bit accumulators
   * - Slope estimator
     - lane
     - Updates the 16 smoothed tap magnitudes and forms the early and late slopes
   * - Operand formation
     - lane
     - Block exponent, 16-bit operands, power and the two numerators
   * - Divider
     - lane
     - Pipelined, one quotient a cycle, two quotient bits a stage; normalises the
       code and carrier numerators by the power
   * - Loop filters
     - lane
     - Code and carrier loops; read the filter state at this stage and write it back
   * - Output
     - lane, then top
     - Update to the south band, measurement to the north band; round-robin
       collectors with FIFOs and a skid register in front of the ``nco_`` and
       ``meas_`` ports

``M`` is the lane parameter ``MULTIPLIERS`` in the package ``dlf_lane_pkg``. It is
never overridden at instantiation; the top reads it from the same package.

Lane arithmetic
---------------

All quantities are integers. ``>>>`` is an arithmetic right shift (rounding towards
minus infinity) and ``sat32`` clamps a value to the range of a signed 32-bit word.

Multiply array
~~~~~~~~~~~~~~

For tap ``k`` (0 to 15) the beat gives ``I[k]`` and ``Q[k]``. The channel's profile
gives four weight sets ``W[s][k]``: set 0 early-minus-late, set 1 double-delta,
set 2 strobe (prompt), set 3 slope. The array forms the eight sums

.. code-block:: text

   A[s][I] = sum over k of W[s][k] * I[k]
   A[s][Q] = sum over k of W[s][k] * Q[k]

exactly, in 40-bit two's complement (the largest magnitude is ``2^34``). The order
in which the array takes the 128 products is free.

Operand formation
~~~~~~~~~~~~~~~~~

The eight sums share one block exponent, so that the ratios below keep their
precision over the whole dynamic range of the taps:

.. code-block:: text

   U = OR over the eight sums of (A xor (A >>> 39))      -- 40-bit ones' complement magnitudes
   e = max(0, bitlength(U) - 15)                          -- 0 to 20; bitlength(0) = 0
   x[s][c] = A[s][c] >>> e                                -- fits in 16 bits, signed

   pw = x[2][I]^2 + x[2][Q]^2                             -- unsigned, at most 2^31
   nc = (x[0][I] + x[1][I]) * x[2][I] + (x[0][Q] + x[1][Q]) * x[2][Q]
   np = x[2][I] * x[2][Q]
   ns = x[3][I] * x[2][I] + x[3][Q] * x[2][Q]

``nc`` is the dot-product code discriminator of the early-minus-late and
double-delta sets against the prompt (a profile with zero double-delta weights
gives the plain early-minus-late form). ``np`` is the Costas carrier
discriminator. ``ns`` projects the slope set on the prompt and measures the
slope of the correlation shape at the prompt.

Divider
~~~~~~~

Both numerators are normalised by the power with one rule:

.. code-block:: text

   norm(n) = 0                         if pw = 0
           = 32767                     if |n| >= pw
           = floor(|n| * 2^15 / pw)    otherwise
   disc(n) = -norm(n) if n < 0, else norm(n)     -- signed 16 bits

   dc = disc(nc)
   dp = disc(np)
   ds = disc(ns)

The first of the 16 quotient bits is the comparison ``|n| >= pw``; the other 15 are
the fraction. The code, carrier and slope divisions pass through the one divider
in consecutive cycles.

Loop filters
~~~~~~~~~~~~

The channel's gain set ``g`` selects one of the lane's eight gain-set registers,
whose fields are shift counts from 0 to 31. A gain term is

.. code-block:: text

   term(d, k) = (d * 2^16) >>> k       -- 32-bit signed; d * 2^16 always fits

With the filter state ``ci``, ``c1``, ``c2`` read at this stage:

.. code-block:: text

   ci' = sat32(ci + term(dc, code_k2))
   code_rate = sat32(ci' + term(dc, code_k1))

   c2' = sat32(c2 + term(dp, carr_k3))
   c1' = sat32(c1 + sat32(c2' + term(dp, carr_k2)))
   carr_rate = sat32(c1' + term(dp, carr_k1))

``ci'``, ``c1'`` and ``c2'`` are written back. The update carries ``code_rate`` and
``carr_rate``.

Lock flags
~~~~~~~~~~

.. code-block:: text

   present      = pw >= 2^20
   code_lock    = present and |dc| < 2048
   carrier_lock = present and |dp| < 2048

The flags go into the measurement and into the filter state.

Slope estimator
~~~~~~~~~~~~~~~

Each tap has a smoothed magnitude ``m[k]``, an unsigned 16-bit value in the
magnitude memory:

.. code-block:: text

   mag[k] = (|I[k]| + |Q[k]|) >> 1                  -- 0 to 32768
   m'[k]  = m[k] + ((mag[k] - m[k]) >>> 3)          -- written back, stays within 16 bits

   slope_early = sum for k = 0..7  of c[k]     * m'[k]
   slope_late  = sum for k = 8..15 of c[k - 8] * m'[k]
   c = (-7, -5, -3, -1, 1, 3, 5, 7)

Both slopes are least-squares fits (scaled by 2) of the correlation shape's two
flanks; their difference shows multipath on the early or late side.

Measurement
~~~~~~~~~~~

The measurement record holds the tag, the lock flags, ``e``, ``dc``, ``dp``,
``ds``, the power and the two slopes (interface guide, section "NCO updates and
measurements"). The power field is ``min(pw >> 15, 65535)``; with ``e`` it gives the
prompt power to 16 significant bits. Slopes are sign-extended to 22 bits.

Memories
--------

Every SRAM sits behind a wrapper (``sram_64x256``, ``sram_256x128``) around the kit
macro. The macros have no write mask, so a 32-bit write from the AXI4-Lite slave
is a read-modify-write done by the lane.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count per lane
     - Organisation
   * - Weight profiles
     - ``fakeram7_64x256``
     - 2
     - Row ``p * 2 + (s mod 2)`` of macro ``s div 2`` holds set ``s`` of profile
       ``p``; weight ``k`` in bits ``16k+15:16k``
   * - Smoothed tap magnitudes
     - ``fakeram_256x128``
     - 4
     - Macro ``2 * (c div 256) + h`` holds taps ``8h`` to ``8h + 7`` of channel
       ``c`` at row ``c mod 256``; tap ``8h + t`` in bits ``16t+15:16t``
   * - Filter state
     - ``fakeram_256x128``
     - 2
     - Macro ``c div 256``, row ``c mod 256``: ``ci`` in 31:0, ``c1`` in 63:32,
       ``c2`` in 95:64, profile index in 100:96, gain set in 103:101, lock flags
       in 106:104, zero in 127:107

A macro reads on every rising edge with ``ce_in`` high and gives the word of
that address (the old word on a write) after the edge; a write with ``we_in`` high
replaces the whole word. The kit's Liberty for both macros is typical-only, so
every figure that depends on their timing is an estimate and carries a 10% derate.
The project keeps its own behavioural models of both macros.

Filter-state access order
~~~~~~~~~~~~~~~~~~~~~~~~~

Each filter-state macro serves, for each vector of its channels, a prefetch read,
a loop-filter read and a write-back, and the configuration path in between. The
array's start times must never move, so the accesses have a fixed priority:

#. Prefetch read. It is never delayed.
#. Write-back. A write-back that meets a prefetch read waits in a one-entry write
   buffer and is written in the next free cycle.
#. Loop-filter read. It may take any free cycle in a window of at least six
   cycles that ends two cycles before the loop filters need the word. The word is
   then held in a register, and a write-back of the same channel that happens
   later (from the write buffer or from the previous vector) replaces it.
#. Configuration read-modify-write, in a free cycle, only while no vector of the
   addressed channel is in flight. If a vector of that channel is prefetched
   between the configuration read and its write, the write is dropped and the
   access starts again once that vector has finished.

Prefetch reads happen at most once a cycle and at most three times in any window
of six cycles (the buffer holds three vectors), and write-backs at most once
every ``P`` cycles, so the loop-filter read always finds a free cycle in its
window.

The profile index and the gain set are read once, at prefetch, and travel with
the vector. The write-back writes back the values that the vector carries, which
equal the stored ones because a configuration write never changes them while the
channel is in flight.

Magnitudes are read and written only by the slope estimator, whose
read-modify-write of a channel ends within ``P`` cycles, and by the configuration
path under the same in-flight rule.

Admission
---------

A lane never stalls, so the ingress admits a beat by time. For each lane it keeps
the cycle ``f`` at which the lane's array will be free. A beat whose vector
reaches the lane's input register at edge ``a`` starts its first pass at
``s = max(a + 4, f)``, and ``f`` becomes ``s + P``; the four cycles are the profile
prefetch. The wait of the vector is ``s - a``.

``tap_ready`` is registered. It is high in the next cycle only if, for each lane,
a beat accepted then would wait at most ``W = 14`` cycles and has an unreserved
slot in its update FIFO and in its measurement FIFO. The ingress computes the
next ``tap_ready`` for each possible lane of the beat being accepted and selects
one with the accepted tag.

``W`` must be at least ``P + 3`` for a lane to keep a vector waiting in a tag-order
burst: the beat after a beat of lane ``L`` may be for lane ``L`` again and then
waits ``P + 3`` cycles. With ``W = 14`` the array can have up to 16 multipliers and no
fewer than 12 (``P`` from 8 to 11).

Latency and throughput
----------------------

The bound is ``48 + P`` rising edges from the edge at which a beat is accepted to
the edge at which its update is accepted, with ``nco_ready`` high, for any tag
order. The table counts edges after the accepting edge, which loads the tap port
register.

.. list-table::
   :header-rows: 1

   * - Stage
     - Edges, farthest lane
   * - Lane decode and admission register
     - 1
   * - Band pipeline (three stages to lanes 0 and 5) and lane input register
     - 3 + 1
   * - Wait for the array, profile prefetch included
     - at most ``W`` = 14
   * - Multiply passes
     - ``P``
   * - Adder tree, accumulator drain, operand formation, divider, loop filters
       and the lane output register
     - 18
   * - Band return
     - 3
   * - Collector input register, round-robin wait (at most 5), ``nco_`` port
       register and the handshake
     - at most 8
   * - Total
     - at most ``48 + P``

The lane fixes its own timing: the update leaves the lane output register at edge
``s + P + 18`` for a vector that starts at ``s``. The stages inside that figure are
the lane's choice.

A lane takes a vector every ``P`` cycles. A 3,072-vector burst in tag order with
both outputs ready drains in about ``512 * P + 40`` cycles: 5,672 at ``M`` = 12,
against the limit of 5,760.

Each collector holds an 8-entry FIFO for each lane, 48 entries in all, and the
round-robin arbiter chooses among the six FIFO heads. A lane holds at most
``ceil((48 + P) / P)`` vectors between admission and its port at the full rate
(6 at ``M`` = 12, 7 at ``M`` = 16), so the slots never limit the rate. A FIFO of 8
entries keeps the read select to eight inputs, where one shared 48-entry FIFO
missed the clock by 501 ps after placement.

Behind the arbiter, each collector has an output register that drives the port
and a skid register of one entry. The arbiter takes a FIFO head at every edge at
which the skid register is empty, whatever the port does. An entry taken while
the port holds its own entry waits in the skid register, and the arbiter stops
until it has moved on to the output register. ``nco_ready`` and ``meas_ready``
therefore load only the output register, the two valid bits and the slot
release, and never reach the arbiter or the FIFOs. With the ready input high the
skid register stays empty, and the latency and the rate are those given above.
An entry in the skid register keeps its slot, which is released only when the
entry is accepted at the port.

Configuration path
------------------

The AXI4-Lite protocol engine runs on ``reg_clk``. It passes one request at a time
to a configuration engine in the core domain, which decodes the address and sends
a one-cycle request over the north band to one lane, or to all six for the
broadcast window, and waits for each lane's ``cfg_done``. The request reaches a
lane's ``cfg_`` input register no earlier than five rising edges of ``core_clk``
after its address handshake, so a beat accepted before that handshake is already
in flight in its lane when the request arrives.

A write to ``CLEAR`` lowers ``tap_ready`` at the edge after its address handshake,
at which the configuration engine takes the request, so the last beat that can
reach a lane is accepted at that edge. Each addressed lane waits until it has no
vector in flight, writes zero into rows 0 to 255 of its six 256x128 macros, one
row a cycle, and raises ``cfg_done``. The response bound follows from the longest
time a vector stays in flight, ``W + P + 18`` edges from the lane's input register
to its filter-state write-back, the 256 rows and the return of the completions.
The table counts rising edges of ``core_clk`` after the address handshake, for a
far lane (``u_lane0`` or ``u_lane5``) with no reset.

.. list-table::
   :header-rows: 1

   * - Step
     - Edge, at most
   * - Configuration engine takes the request, last beat accepted
     - 1
   * - That beat in the far lane's input register (admission register, three
       band stages, lane input register)
     - 6
   * - Its first pass, after a wait of at most ``W`` = 14
     - 20
   * - Its filter-state write-back, ``P + 18`` edges after its start; the lane
       is empty
     - ``38 + P``
   * - Clear starts (the lane's engine has held the request since edge 9)
     - ``39 + P``
   * - Row 255 written and ``cfg_done``
     - ``295 + P``
   * - Completion band, three stages
     - ``298 + P``
   * - Configuration engine's response
     - ``299 + P``
   * - ``BVALID``, at the next edge of ``reg_clk``
     - ``300 + P``, rounded up to an even count

The edges of ``reg_clk`` fall on even counts, because the address handshake is
one of them and the divider keeps its phase while no reset occurs. At ``P`` = 11
``BVALID`` therefore rises at most 312 edges after the address handshake. A near
lane finishes four edges earlier, since its beats and its completion each pass
two band stages fewer. With no vector in flight a far lane's clear starts at
edge 10, which gives 272.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Domain
   * - ``core_clk``
     - port, shared with the correlator array
     - 724 ps
     - lanes, ingress, collectors, configuration engine, top registers
   * - ``reg_clk``
     - ``core_clk`` through a clock-gate wrapper whose enable toggles every cycle
       (generated clock, divide by 2)
     - 1,448 ps
     - AXI4-Lite protocol engine
   * - ``reg_clk_out``
     - ``reg_clk`` forwarded to a north-edge port
     - 1,448 ps
     - clock of the navigation processor's AXI4-Lite manager; the ``s_axil_``
       budgets count from this pin
   * - shift clock
     - port ``core_clk`` in scan shift
     - 8,000 ps
     - every scan flop; the register-clock gate is forced on by its test enable

Both clocks share one root, so their crossing is synchronous and has no
synchroniser. Every configuration register sits in the core domain, so a
register-domain reset never changes what the lanes use.

The engine has no functional clock gating. Its one clock gate is the
register-clock divider (``u_reg_gate`` in ``dlf_clock_reset``), so every flop of
the lanes and of the top is clocked in every core cycle, whether it loads new data
or holds. Of the lane's power at TT in the workload (83.7 mW in sign-off),
the registers take 18.3 mW and the clock tree 7.5 mW, 31% together, and gating
can save at most that share (``make power-groups``, run r21). Clock gating of
register groups, which the requirements ask for in the modes, is a miss of this
release.

``core_rst_n`` and ``reg_rst_n`` are asynchronous inputs. Each passes through a
two-stage synchroniser on its own clock and is then distributed as a registered
synchronous reset, since no ASAP7 scan flop has an asynchronous reset. The
core reset reaches the lanes through two more registers. The divider enable
toggles through every reset, so both domains keep their clocks. The second cycle
of the synchronised core reset forces it low, which sets its phase and may
stretch one register-clock period. A register edge that still saw the core out
of reset then has its next edge by the fourth rising edge of ``core_clk`` after
``core_rst_n`` falls, so an address that the protocol engine chose there is
taken no later than that. Each reset must last at least 16 core cycles,
which covers the synchroniser (2), the reset pipeline (3) and a margin for the
register-domain handshakes.

A core reset alone ends an accepted, unfinished AXI4-Lite access with SLVERR,
after any outstanding write data has been taken. A register reset alone lets the
core side finish an access that it has started and then drops its response;
until then the reset protocol engine accepts no address.

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Derates
   * - ``func``
     - ``scan_en = 0``, ``test_mode = 0``
     - 5% OCV early and late on cells and nets
   * - ``func_aged``
     - as ``func``
     - as ``func``, plus 5% late aging on every cell delay
   * - ``shift``
     - ``scan_en = 1``, ``test_mode = 1``
     - as ``func_aged``

Setup binds at SS (0.63 V, 100 C) in ``func_aged``; hold is checked at SS and FF in
all three modes. Clock uncertainty is 22 ps for setup and 8 ps for hold.

The ``tap_`` and ``nco_`` budgets (290 ps) and the ``meas_`` budgets (326 ps)
count from the mean clock arrival over the top's own registers, taken at the
register nearest that mean at every corner, as the correlator array and the
navigation processor see a clock with the same insertion delay. The lanes'
registers are left out of the mean, since each lane is a macro at the top. The
top's SDC, sign-off and the flat timing script take this one reference.
Sign-off holds every register on a port path within 36.2 ps (5% of the period)
of its own mean of their arrivals, at every corner. The ``s_axil_`` budgets
(580 ps) count from the ``reg_clk_out`` pin in ``func`` and ``func_aged``. In
``shift`` the test enable holds the register clock gate open, so every port,
``s_axil_`` included, counts from the core clock's mean arrival. The gated
register clock reaches the AXI4-Lite registers about 60 ps before that mean at
FF, so the routed top's timing ECO times ``shift`` in a session of its own and
repairs hold at those outputs, on nets with at least 100 ps of setup slack in
``func_aged``.

The derates put a capture register's early clock about 85 ps before the
reference register's late one at SS, so an input budget of 290 ps leaves about
310 ps inside the block. The ``tap_tag`` decode into the ingress port registers
(``port_lane`` and ``tap_ready``) uses nearly all of it, so the ECO delays the
clock of each such register whose setup slack stays under 5 ps by one RVT
buffer of about 25 ps at SS. It then measures every port register's clock
arrival at SS and FF, and where a delayed register stands more than 33 ps after
the mean of the port registers, 3.2 ps inside sign-off's bar, it makes that
buffer LVT, then SLVT, or takes it out, and repairs setup again. In the layout
of run r23 one register, ``u_ingress.port_lane[3]``, is delayed, by an LVT
buffer, and stands 28.6 ps after the flow's mean at SS.

Each lane's ports have half the period (362 ps) outside the lane for setup, and
the scan ports a tenth of it in the functional modes. Every lane input also has
a hold budget of 20 ps: data launched by the top may reach a lane pin no sooner
than 20 ps after the early arrival of the clock, with the early derate, at the
register that the lane's constraints take as reference at that corner, in every
mode. The budget follows from the top's fastest launch, a top register's clock,
its clock-to-output delay and the wire to the lane. Timed flat on the release
top with the lane laid out under the budget, the earliest lane input is
``cfg_write`` of ``u_lane5`` at FF, 34.8 ps after that arrival, and
``vec_data[122]`` of ``u_lane2`` at SS, 75.1 ps after it, the same in
``func_aged`` and ``shift`` (run r20). The ``scan_in`` pins of lanes 1 to 5 are
fed by the lockup latches after the falling edge, and no lane input is launched
by the register clock. With no hold budget the lane padded its inputs for a
launch at the reference itself, up to five hold buffers (163.6 ps at SS) on a
band-bus input, which took that delay from setup. Flat hold at the top, at SS
and FF in every mode, holds the budget.

Test
----

Full scan with eight chains at the top. Chain ``k`` runs from ``scan_in[k]``
through lanes 0 to 5 in order and then through the top's own segment to
``scan_out[k]``. The RTL links the lanes' chains to each other and to the ports,
and the top's segment is stitched in by location after global placement, between
the ``scan_out[k]`` pin of ``u_lane5`` and the ``scan_out[k]`` port. It starts
at the east end of its stripe, on the side of that lane pin, and its lockup
latch is placed next to the port on the east edge. Flops are swapped to
``SDFHx1`` after the floorplan. The one clock gate, the register-clock
divider's, is the kit's ICG behind the ``clock_gate`` wrapper, and ``scan_en``
drives its test enable, so ``reg_clk`` takes every edge of the shift clock.

Every segment, a lane's or the top's, ends in a lockup latch (``DLLx1``) that is
clocked like the segment's last flop and is transparent while the clock is low.
A segment's output therefore changes after the falling edge of the shift clock,
and the next segment takes it at the following rising edge. At the ports you
change ``scan_in`` between 0.6 ns and 2.3 ns after a rising edge of ``core_clk``
and sample ``scan_out`` late in the low phase. The window allows for the clock's
insertion: ``u_lane0`` takes the rising edge about 215 to 350 ps after the port
and holds ``scan_in`` for up to 100 ps after that at FF. Each flop shifts from
the ``QN`` output of the one before it, and six identical lane segments add an
even number of inversions, so the top's segment decides whether a chain delivers
its input inverted or as shifted in, as the table gives.

.. list-table:: Chains of the top
   :header-rows: 1

   * - Chain
     - Flops in each lane
     - Flops of the top
     - Length
     - ``scan_out``
   * - 0
     - 1,308
     - 2,329
     - 10,177
     - inverted
   * - 1, 3, 4, 6
     - 1,308
     - 2,328
     - 10,176
     - as shifted in
   * - 2, 5, 7
     - 1,307
     - 2,328
     - 10,170
     - as shifted in

The lengths follow from the netlists, since the stitch cuts each level's flops
into eight stripes of equal count. The scan shift check reads them from the
stitch reports of both levels and shifts a pattern through every chain of the
placed or routed top.

In the functional modes the links out of a lockup latch have half a period and
carry no data, because ``scan_en`` is low, so only the shift mode checks their
setup time. The link from ``scan_in`` into ``u_lane0`` is timed in every mode.

No state survives a scan shift. Every flop takes its chain's data, and the SRAM
enables that those flops drive can write the lanes' memories until the next core
reset, so scan test ends with both resets and a fresh clear and load, as the
interface guide's section Resets says.

Floorplan
---------

The die is a strip with the six lanes in a row between two bands. Lanes route on
M1 to M6, so the top crosses a lane only on M7, which runs north to south, and
every east-west run of the top lies in a band.

.. list-table::
   :header-rows: 1

   * - Region
     - Size
     - Contents
   * - South band
     - full width x 30 um
     - Tap port register and ingress at the centre, broadcast bus and update
       return towards both ends, ``tap_`` and ``nco_`` pins in the middle
   * - Lane row
     - 6 x 192 x 185 um, 10-um channels
     - ``u_lane0`` to ``u_lane5``, west to east, all R0
   * - North band
     - full width x 20 um
     - Measurement collector, AXI4-Lite slave, configuration engine and bus,
       ``meas_`` and ``s_axil_`` pins in the middle

The lane outline follows from its measured area and is fixed at RTL freeze
(section Design status). At freeze the placed lane holds 21,928 um2 of cells,
taps and macros, of which the eight macros are 11,539 um2 (run r06). At 63%
utilization that needs a core of 34,806 um2. The core keeps the width of 189.8 um
that the row of six 256x128 macros (16.7 um wide) and their 10-um pin channels
takes along the north edge, so it needs 183.4 um of height. With the 1.1-um edge
around the core, the lane is 192 x 185 um (35,520 um2). Its core of 189.8 x
182.8 um (34,695 um2, 677 rows) is two rows short of the exact figure and holds
the placed lane at 63.2%. Clock tree, hold buffers and repair bring the routed
lane to 64.4%.

The strip follows from the lane. Six lanes with 10-um channels (at most 12 um)
and a 5-um edge at each end are 6 x 192 + 5 x 10 + 2 x 5 = 1,212 um, snapped to
1,211.76 um on the 0.432-um grid of the lane origins. The bands are as tall as
their routing needs: with a 30-um south band and a 20-um north band the routed
top's global routes leave 0.2% of the die above the real capacity of its layers,
all of it in the bands' horizontal layers (M2, M4 and M6), and detailed routing
ends with no violation (run r07), so a lower band would overflow. With the 1.08-um
core margin the strip is 185 + 30 + 20 + 2.16 = 237.06 um tall, so the die is
1,211.76 x 237.06 um (287,260 um2), a ratio of 5.11 to 1.

Inside a lane the two weight SRAMs sit in the southern third against the west
and east edges, with their pin edges facing each other and the multiply array
between them, just north of the vector buffer. The six 256x128 macros form a row
along the north edge with their pins facing west, the four magnitude macros west
of the two filter-state macros; the divider, slope estimator and loop filters
fill the middle. The wide channel in front of the third magnitude macro carries
the north pins.

Clock tree and power grid
-------------------------

The top's clock enters at the middle of the south edge. A root buffer at the
port feeds a spine along the south band to each side and a riser up the middle
channel to a spine along the north band, with a repeater at most every 105 um on
M6 and M7. Under each lane the south spine feeds a drop buffer to the lane's
clock pin and a tap for the south band's registers nearest to that lane, and
over each lane the north spine feeds a tap for the north band's registers. The
register clock gate sits on the north spine with a tap of its own. The tree
builder grows the register trees below the taps, held to 30 ps of skew and
aimed at a 50-ps clock slew, so that their edges keep 5 ps from the limit once
the wires are extracted. Each
branch is then padded with buffers until its registers, counted for a lane as
the pin's arrival plus the insertion that the lane's view gives, arrive within
about 15 ps of the branch that came latest. After routing, the top's last stage
times the branches again on the extracted wires and takes pads out of the
branches that came late, until each is within about 10 ps of the latest branch
that has no pad left; the branches then lie within 26 ps of each other (run
r11). Inside a lane the wiring above the leaf buffers is on M5 and M6, and SRAM
clock pins hang on the register tree.

The budgets hold at SS in ``func_aged``: insertion at most 646 ps from the port
to any register, skew at most 120 ps across the hierarchy (50 ps inside a lane),
and clock slew at most 55 ps at every clock pin and corner. The strip makes the
trunk the longest part: a far lane's pin lies 505 um from the root, six
repeaters away at the 105-um spacing that the slew limit allows on M6, so its
arrival sets the insertion of every branch. The root, spine, drop and tap
buffers are SLVT, which took the lanes' pins from 399 to 419 ps down to 325 to
349 ps (runs r11 and r14); a trunk wire of twice the least width gained nothing,
since the repeaters' own delay dominates. The lane's tree is frozen with the
lane and takes 214 to 238 ps from the lane's own port. The insertion budget is
therefore split as 380 ps for the top's trunk, up to each lane's clock pin, and
250 ps for the lane, which keeps 16 ps of the 646 ps in hand.

The lane grid has M1 and M2 rails and M5 and M6 straps, with supply pins on M6.
The top's grid has M8 and M9 straps over the whole strip, fed from a bump array
on M9, with M7 vias onto each lane's M6 straps and stacks down to the bands'
rails. M8 runs east to west at the lanes' M6 pitch of 5.4 um, 1.7 um wide, with
each VDD strap over a row of the lanes' M6 VDD pins, and M9 runs north to south
in 4-um straps (the widest that the rule deck allows) at a pair pitch of 10.8 um.
Neither layer carries signals. The floorplan lays M8 and M9 at a pair pitch of
10.8 um and 21.6 um, since the final M8 laid there changed the placement and the
routed top overflowed between two lanes, and the final M8 and M9 are laid after
routing, ahead of the timing ECO. The static IR drop limit of 3% is split as 1% inside a lane and 2% from
the bumps to the lane pins, with 3.0 mW for each 256x128 macro and 2.5 mW for
each 64x256 macro.

The bumps carry only the supplies and stand in a checkerboard of VDD and VSS over
the whole strip. The columns lie over every fourth M9 strap pair, so that each pad
lies over one M9 strap of its own rail, to which it is joined along the length
under the pad. The rows are centred on the die, and their pitch puts the outer
rows over the two bands, where the dense logic of the top sets the worst drop.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Pitch
     - 43.2 um in x, 39.6 um in y
   * - Pad
     - 20 x 20 um, over M9
   * - Array
     - 28 columns x 6 rows
   * - VDD bumps
     - 84, the first at (29.18, 19.53) um
   * - VSS bumps
     - 84, the first at (29.18, 59.13) um
   * - Feed points
     - 5 a bump, 4 um apart on the rail's M9 strap under the pad

Sign-off solves each level's drop at the typical corner (0.7 V) with the power of
the workload run: the lane's from its M6 supply pins, and the top's from the bumps
to every top cell and lane, with each lane drawing the power of its own run. The
top's analysis feeds a lane's current into each of its M6 supply pins at the lane's
centre line, so a pair of M7 straps (VSS west, VDD east of the line) runs over the
centre of each lane whose centre lies more than 0.6 um from a regular pair (lanes
1 to 5), and joins its M6 pins to the M8 straps right there. The strip's regular
M7 straps stay over the lanes as well. The drop of a rail is the sum of the two
levels' figures: 0.43% in the lane and 1.28% (VDD) and 1.52% (VSS) at the top in
run r17, so 1.71% and 1.95% in all.

Design status
-------------

The RTL is frozen as it stands after commit ``1c01e88``, the RTL of runs r06 and
r07. The first whole sign-off runs of both levels called for no RTL change: their
misses lie in the layout, the testbench and the clock trunk. Coverage stands at
99.6% of lines and 99.0% of branches in the lane, and 99.8% and 99.4% at the top.
From now on an RTL change needs a reason from a report, a review finding or a
failing test, and its commit gives that reason. The lane outline and the strip
above are fixed with the RTL.

Three changes to the top's RTL followed, each with its reason. The lanes' scan
chains are linked in the RTL, since sign-off's equivalence and RTL checks found
the 48 lane ``scan_in`` pins that layout had stitched differing from the RTL
(run r12). The collectors' output stage gained its skid register, since
sign-off's setup miss of run r12 ran from ``meas_ready`` and ``nco_ready``
through the arbiter. The register-clock divider takes its phase in the second
cycle of a core reset rather than the first, since the period that the first
cycle stretched let the protocol engine take an address at the fifth rising edge
of ``core_clk`` after ``core_rst_n`` fell, against the interface guide's section
Resets. The lane's RTL is unchanged.
