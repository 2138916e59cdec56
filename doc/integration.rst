Milanor-DLF integration notes
=============================

Milanor-DLF sits between the correlator array on its south edge and the
navigation processor on its north edge. This guide tells you what the chip around
it must provide.

Clocking
--------

``core_clk`` is shared with the correlator array. The ``tap_`` and ``nco_`` budgets
(290 ps each way) and the ``meas_`` budgets (326 ps) count from the mean clock
arrival at the engine's port registers, not from the ``core_clk`` pin. The
correlator array's and the navigation processor's interface registers must
therefore be clocked with the same insertion delay, within the skew that the
sign-off run reports for the port registers; the run records in runs/ give that
arrival for each corner.

The navigation processor's AXI4-Lite manager runs on ``reg_clk_out``, half the
core frequency. The ``s_axil_`` budgets (580 ps) count from the ``reg_clk_out`` pin,
so the manager sees its clock and its data with the same delay whatever the
phase of the divider.

Power-up
--------

Neither reset changes the memories, and their contents are undefined after
power-up. Before you send beats:

#. Release ``core_rst_n`` and ``reg_rst_n``, each after at least 16 core cycles low.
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
miss the latency bound. Keep ``nco_ready`` high during an epoch: the latency bound
holds only then. ``meas_ready`` can stall freely, and only lowers ``tap_ready``
once the eight measurement slots of a lane are reserved.

Test
----

Scan shift runs at 125 MHz on ``core_clk`` with ``scan_en`` and ``test_mode`` high.
The eight chains run from ``scan_in[k]`` through the top and then lanes 0 to 5 to
``scan_out[k]``. ``scan_en`` also forces the register-clock gate on.
