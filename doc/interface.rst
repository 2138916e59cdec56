Milanor-DLF interface
=====================

This guide lists every port and register of ``dlf_top`` and of the hardened lane
``dlf_lane``, with the outcome of every case in which two requests can meet on one
address or resource. The arithmetic that produces the output values is defined in
the specification, section "Lane arithmetic".

Top-level ports
---------------

Every port except ``reg_clk_out``, the resets and the scan ports is synchronous to
the rising edge of ``core_clk`` or, for ``s_axil_``, of ``reg_clk_out``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``core_clk``
     - in
     - 1
     - south
     - Core clock, 1,381.05 MHz (724 ps), shared with the correlator array
   * - ``core_rst_n``
     - in
     - 1
     - south
     - Core-domain reset, asynchronous assertion, active low
   * - ``tap_valid``
     - in
     - 1
     - south
     - A beat is offered
   * - ``tap_ready``
     - out
     - 1
     - south
     - The engine accepts a beat in this cycle; driven from a register
   * - ``tap_tag``
     - in
     - 12
     - south
     - Channel tag, 0 to 4,095
   * - ``tap_data``
     - in
     - 512
     - south
     - 16 complex taps; tap ``k`` has I in bits ``32k+15:32k`` and Q in ``32k+31:32k+16``, both signed
   * - ``nco_valid``
     - out
     - 1
     - south
     - An NCO rate update is offered
   * - ``nco_ready``
     - in
     - 1
     - south
     - The correlator array takes the update
   * - ``nco_tag``
     - out
     - 12
     - south
     - Tag of the vector that produced the update
   * - ``nco_code_rate``
     - out
     - 32
     - south
     - Code NCO rate, signed
   * - ``nco_carr_rate``
     - out
     - 32
     - south
     - Carrier NCO rate, signed
   * - ``meas_valid``
     - out
     - 1
     - north
     - A measurement is offered
   * - ``meas_ready``
     - in
     - 1
     - north
     - The navigation processor takes the measurement
   * - ``meas_data``
     - out
     - 128
     - north
     - Measurement record (table below)
   * - ``reg_clk_out``
     - out
     - 1
     - north
     - Register clock, ``core_clk`` divided by two; clock of the AXI4-Lite manager
   * - ``reg_rst_n``
     - in
     - 1
     - north
     - Register-domain reset (ARESETn), asynchronous assertion, active low
   * - ``s_axil_awvalid``, ``s_axil_awready``, ``s_axil_awaddr[17:0]``
     - in, out, in
     - 
     - north
     - Write address channel
   * - ``s_axil_wvalid``, ``s_axil_wready``, ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``
     - in, out, in, in
     - 
     - north
     - Write data channel
   * - ``s_axil_bvalid``, ``s_axil_bready``, ``s_axil_bresp[1:0]``
     - out, in, out
     - 
     - north
     - Write response channel
   * - ``s_axil_arvalid``, ``s_axil_arready``, ``s_axil_araddr[17:0]``
     - in, out, in
     - 
     - north
     - Read address channel
   * - ``s_axil_rvalid``, ``s_axil_rready``, ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``
     - out, in, out, out
     - 
     - north
     - Read data channel
   * - ``scan_in``
     - in
     - 8
     - west
     - Scan chain inputs
   * - ``scan_en``
     - in
     - 1
     - west
     - Scan shift enable; also holds the register-clock gate open
   * - ``test_mode``
     - in
     - 1
     - west
     - Test mode; held high during scan test
   * - ``scan_out``
     - out
     - 8
     - east
     - Scan chain outputs

The AXI4-Lite protection signals are not implemented; every access is accepted
whatever its protection type.

Tap input
---------

``tap_valid`` and ``tap_ready`` follow the usual valid/ready rules: a beat is
accepted on a rising edge of ``core_clk`` at which both are high, and the
correlator array holds ``tap_tag`` and ``tap_data`` stable while ``tap_valid`` is
high and ``tap_ready`` is low. ``tap_ready`` does not depend on ``tap_valid`` or on
the tag offered.

The lane of a tag is ``tag mod 6`` and its channel is ``tag div 6``. A tag from
3,072 to 4,095 is accepted like any other beat, produces no update and no
measurement, and increments the ``DROPPED`` counter. It takes no time in any
lane and no output slot.

``tap_ready`` is high in a cycle only when each of the six lanes could take one
more vector and start it within the wait allowance (specification, section
"Admission"), when each lane has a slot in its update FIFO and in its measurement FIFO
that is not reserved by a vector in flight, when the core domain is out of reset,
and when no memory clear is running. A beat that is accepted therefore always
leaves within the latency bound, whatever its tag, as long as ``nco_ready`` is
high. A slot is free for ``tap_ready`` from the edge after the handshake that
accepts its entry at the port, so a beat that needs it can be accepted at the
second edge after that handshake.

NCO updates and measurements
----------------------------

``nco_valid`` with ``nco_ready`` and ``meas_valid`` with ``meas_ready`` follow the
same valid/ready rules as the tap port. An update or a measurement is accepted
on a rising edge of ``core_clk`` at which both signals of its port are high. Once
the valid output is high, it stays high and the data stay unchanged until they
are accepted or a core reset clears them. Neither valid output depends on its
ready input within a cycle.

Every accepted beat with a valid tag produces exactly one update and exactly one
measurement. Updates of one tag leave in the order of their beats, and so do
measurements of one tag; outputs of different tags may leave in any order. The
update and the measurement of one vector are independent: ``meas_ready`` low
never delays an update, and ``nco_ready`` low never delays a measurement.

With ``nco_ready`` held high, an update is accepted at most ``48 + P`` rising edges
of ``core_clk`` after its beat was accepted, where ``P`` is the number of multiply
passes (11 at ``MULTIPLIERS`` = 12). With ``meas_ready`` held high, a measurement
is accepted within the same bound. ``nco_ready`` low holds the update FIFOs and,
once the eight slots of any lane are reserved, lowers ``tap_ready``.

Measurement record (``meas_data``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 11:0
     - ``tag``
     - Tag of the vector
   * - 14:12
     - ``lock``
     - Bit 12 signal present, bit 13 code lock, bit 14 carrier lock
   * - 19:15
     - ``exponent``
     - Block exponent ``e`` of the accumulators, 0 to 20
   * - 35:20
     - ``code_disc``
     - Normalised code discriminator, signed
   * - 51:36
     - ``carr_disc``
     - Normalised carrier discriminator, signed
   * - 67:52
     - ``power``
     - Prompt power ``min(pw >> 15, 65535)``, unsigned
   * - 83:68
     - ``slope_disc``
     - Normalised slope discriminator, signed
   * - 105:84
     - ``slope_early``
     - Early slope of the smoothed tap magnitudes, signed
   * - 127:106
     - ``slope_late``
     - Late slope of the smoothed tap magnitudes, signed

AXI4-Lite slave
---------------

The slave is an AXI4-Lite subordinate with an 18-bit byte address and 32-bit
data, clocked by ``reg_clk_out``. It handles one access at a time. The slave
chooses at a rising edge of ``reg_clk_out`` at which it is idle and takes that
address at the next edge: the write if its address and data are both valid at
the choosing edge, otherwise a read whose address is valid then. Address bits
1:0 are ignored. ``s_axil_wstrb`` selects the bytes written; a byte
whose strobe is low keeps its value. ``BRESP`` and ``RRESP`` are OKAY (``00``) or
SLVERR (``10``); an access to an unmapped address gets SLVERR, a write to it has
no effect and a read returns zero.

An access to a lane memory takes a variable number of cycles, because the lane
performs it only in an SRAM cycle that the vector pipeline leaves free and only
when no vector of the addressed channel is in flight (section "Accesses that meet
traffic"). The slave keeps ``s_axil_awready`` and ``s_axil_arready`` low while an
access is outstanding.

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Byte address
     - Size
     - Contents
   * - ``0x00000 + 0x8000 * L``
     - 32 KB
     - Lane ``L`` (0 to 5), lane map below
   * - ``0x30000`` to ``0x31FFF``
     - 8 KB
     - Broadcast window: lane offsets ``0x0000`` to ``0x1FFF`` of all six lanes
   * - ``0x3F000`` to ``0x3F00B``
     - 12 B
     - Top registers
   * - others
     - 
     - Unmapped (SLVERR)

A write into the broadcast window is performed in all six lanes, and its
response is returned when the last lane has finished. A read from the broadcast
window returns lane 0's word.

Lane map (offset ``A`` within the lane's 32 KB):

.. list-table::
   :header-rows: 1

   * - Offset
     - Contents
     - Word address
   * - ``0x0000`` to ``0x0FFF``
     - Weight profiles
     - profile ``p`` (0 to 31), set ``s`` (0 to 3), word ``w`` (0 to 7): ``A = ((p * 4 + s) * 8 + w) * 4``
   * - ``0x1000`` to ``0x101F``
     - Gain table
     - gain set ``g`` (0 to 7): ``A = 0x1000 + g * 4``
   * - ``0x1020``
     - ``CLEAR``
     - any write starts a memory clear of this lane; reads return zero
   * - ``0x1024`` to ``0x1FFF``
     - unmapped (SLVERR, also through the broadcast window)
     - 
   * - ``0x2000`` to ``0x3FFF``
     - Filter state
     - channel ``c`` (0 to 511), word ``w`` (0 to 3): ``A = 0x2000 + (c * 4 + w) * 4``
   * - ``0x4000`` to ``0x7FFF``
     - Smoothed tap magnitudes
     - channel ``c``, word ``w`` (0 to 7): ``A = 0x4000 + (c * 8 + w) * 4``

Weight word ``w`` of a set holds weight ``2w`` in bits 15:0 and weight ``2w + 1``
in bits 31:16, both signed. Magnitude word ``w`` holds tap ``2w`` in bits 15:0 and
tap ``2w + 1`` in bits 31:16, both unsigned.

Filter-state words of a channel:

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
     - Access
   * - 0
     - 31:0
     - Code integrator ``ci``, signed
     - read, write (preset)
   * - 1
     - 31:0
     - Carrier rate integrator ``c1``, signed
     - read, write (preset)
   * - 2
     - 31:0
     - Carrier acceleration integrator ``c2``, signed
     - read, write (preset)
   * - 3
     - 4:0
     - Profile index
     - read, write
   * - 3
     - 7:5
     - Gain set
     - read, write
   * - 3
     - 10:8
     - Lock flags of the channel's last vector, as in ``meas_data`` bits 14:12
     - read only; a write leaves them unchanged
   * - 3
     - 31:11
     - Reserved, read as zero
     - 

Gain-set register (one of eight in each lane). Each field is a right-shift count
that sets one loop gain (specification, section "Loop filters"); the register
resets to zero.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 4:0
     - ``code_k1``
   * - 9:5
     - ``code_k2``
   * - 14:10
     - ``carr_k1``
   * - 19:15
     - ``carr_k2``
   * - 24:20
     - ``carr_k3``
   * - 31:25
     - Reserved, read as zero

Top registers. A write to a top register is ignored and gets OKAY.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - ``0x3F000``
     - ``ID``
     - read only
     - ``0x444C_4601``
   * - ``0x3F004``
     - ``PARAMS``
     - read only
     - bits 4:0 ``MULTIPLIERS``, bits 11:8 ``P``, bits 15:12 number of lanes (6)
   * - ``0x3F008``
     - ``DROPPED``
     - read only
     - Number of beats with an invalid tag since the core reset, wrapping at 2\ :sup:`32`.
       A read counts every invalid beat accepted before its address handshake,
       and may count those accepted up to its response.

Memory clear
~~~~~~~~~~~~

A write to ``CLEAR`` (through a lane's map or the broadcast window) sets every
word of the lane's filter-state and magnitude memories to zero. From the moment
the write is taken by the core domain until it ends, ``tap_ready`` is low. The
lane first lets every vector in flight finish, then writes 256 words into each of
its six 256x128 macros in parallel. The write response is returned when the clear
has ended. With no reset and ``MULTIPLIERS`` = 12, ``BVALID`` rises at most 312
cycles of ``core_clk`` after the write's address handshake (specification,
section "Configuration path"). Weight profiles and the gain table are not
cleared. Memory contents are not changed by either reset, so after power-up you
clear the memories and load at least one weight profile and one gain set before
you send beats.

Accesses that meet traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~

A vector is in flight in its lane from the cycle it enters the lane's input
register to the cycle its filter-state write-back has been written into the SRAM.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Write or read of a filter-state or magnitude word of a channel that has a
       vector in flight
     - The lane waits until no vector of that channel is in flight and then
       performs the access. A vector admitted while the access waits is in flight
       too, so under an unbroken stream of one tag the access waits for a gap.
   * - Write of profile index or gain set of a channel, against that channel's
       vectors
     - Each vector uses the profile index and the gain set that it read at its
       profile prefetch, and writes them back unchanged. A vector whose beat is
       accepted after the write response uses the new values; a vector whose
       beat was accepted before the write address uses the old values. A beat
       accepted at the edge of the address or of the response handshake may see
       either value.
   * - Write of an integrator preset, against that channel's vectors
     - As for the profile index: the preset is seen by the first vector of the
       channel whose beat is accepted after the write response, and by none
       whose beat was accepted before the write address. A beat accepted at the
       edge of the address or of the response handshake may see either value.
   * - Write of a weight word, against vectors of any channel
     - The lane changes the SRAM word in one cycle. A vector that reads that
       profile's weights before this cycle uses the old word, later ones the new.
       The order against vectors in flight is free; to change a profile that is
       in use without a mixed result, write a different profile and then switch
       the channels' profile index.
   * - Write of a gain-set register, against vectors in flight
     - The register changes in one cycle; a vector takes its gains from the
       register when it reaches the loop filters. The order against vectors in
       flight is free.
   * - Repeated tag (two beats of one tag, at any distance)
     - The second vector's loop filters start from the first vector's
       written-back state. Neither vector waits for the other beyond the normal
       admission.
   * - Two accesses to one lane memory word through the broadcast window and the
       lane's own map
     - Accesses are performed one at a time, in the order of their responses.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does
   * - ``core_rst_n`` low
     - Clears the ingress, the lanes' pipelines, the collectors, the gain tables,
       ``DROPPED`` and the core side of the configuration path. Vectors in flight
       are lost. Each may already have written back its magnitudes, or its
       magnitudes and its filter state, in the order of its channel's vectors.
       ``tap_ready``, ``nco_valid`` and ``meas_valid`` go low at the fourth
       rising edge of ``core_clk`` after ``core_rst_n`` falls. ``tap_ready``
       rises again at the fourth rising edge after it rises, so a beat offered
       then is accepted at the fifth. An AXI4-Lite access that was accepted and
       has not had its response ends with SLVERR; for a write, whether it took
       effect is not defined. The slave takes no address at the fifth or a
       later rising edge of ``core_clk`` after ``core_rst_n`` falls, and an
       address offered then is taken at the first rising edge of
       ``reg_clk_out`` from the fifth rising edge of ``core_clk`` after it
       rises.
   * - ``reg_rst_n`` low
     - Clears the AXI4-Lite protocol engine. ``BVALID``, ``RVALID`` and the three
       ready outputs go low at the third rising edge of ``reg_clk_out`` after
       ``reg_rst_n`` falls (the fifth to seventh rising edge of ``core_clk``). The
       lanes keep tracking. An access that the core side has already started is
       finished there and its response is discarded. The first address after
       the reset is taken at the fifth rising edge of ``reg_clk_out`` after
       ``reg_rst_n`` rises, or once that access has ended if that is later.
   * - Both low
     - Both of the above.

Each reset must stay low for at least 16 rising edges of ``core_clk``. The
register clock runs through every reset, and the second cycle of a core reset
may stretch one ``reg_clk_out`` period once.

A scan shift (``scan_en`` high) loads every flop from its chain, so the outputs
carry no valid transfer while it lasts, and the lanes' memories can be written
with arbitrary data during it and until the next core reset. After scan test you
hold both resets low, then clear the memories and load the weight profiles and
gain sets again as after power-up.

Lane ports
----------

Every lane port is registered inside the lane. Each lane input and output has
half the clock period for its path outside the lane.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``core_clk``
     - in
     - 1
     - south, middle
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - south, middle
     - Synchronous reset from the top's reset pipeline, active low
   * - ``vec_valid``, ``vec_tag``, ``vec_data``
     - in
     - 1, 12, 512
     - south
     - Vector from the ingress; ``vec_tag`` is the full tag
   * - ``upd_valid``, ``upd_tag``, ``upd_code_rate``, ``upd_carr_rate``
     - out
     - 1, 12, 32, 32
     - south
     - Update, one cycle wide
   * - ``msr_valid``, ``msr_data``
     - out
     - 1, 128
     - north
     - Measurement record, one cycle wide
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``cfg_wstrb``
     - in
     - 1, 1, 13, 32, 4
     - north
     - One-cycle request; ``cfg_addr`` is the 32-bit word address within the lane map
   * - ``cfg_done``, ``cfg_error``, ``cfg_rdata``
     - out
     - 1, 1, 32
     - north
     - One-cycle completion of the request; ``cfg_error`` for an unmapped offset
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - in
     - 8, 1, 1
     - west
     - Scan
   * - ``scan_out``
     - out
     - 8
     - east
     - Scan

The lane has no ready or credit output. The top sends a lane at most one
configuration request at a time and waits for ``cfg_done``.
