Integration notes
=================

These notes are for the cluster floorplan. The behaviour at the ports is given
in the interface specification (Hunstanton-RAST interface and behaviour).

Placement in the cluster
------------------------

The block is a 1.3:1 rectangle, taller than wide. Every signal pin is on the
south edge, in the order of ``flow/top/pin_order.txt``. The triangle bus is in
the west half, clock, reset and scan in the middle, and the four coverage
channels in the east half. The viewport stage and pixel dispatch abut that
edge across the shared channel. Supply pins are on M9. Signals route up to
M7 inside the block.

Clock and reset
---------------

``clk`` enters mid-south and feeds one tree. Tile clocks are gated inside the
block. ``rst_n`` may be asynchronous; it must stay low for at least 16 cycles
of ``clk``. ``tri_ready`` rises at the earliest 8 cycles after ``rst_n`` rises.

Pixel dispatch
--------------

Pixel dispatch must hold 16 entries for each coverage channel, drive
``cov_link_in`` high while it is out of reset, and grant its free entries as
``cov<k>_credit`` pulses each time both links have come up. Pulses sent while
either link is low are ignored.

Test
----

``test_mode`` opens every clock gate and bypasses the reset synchronizer.
``scan_en`` selects shift. There are 20 scan chains, ``scan_in[19:0]`` to
``scan_out[19:0]``, at 100 MHz in shift. Each ``scan_in`` feeds only its
chain, and each ``scan_out`` carries data only in shift: in function its value
is unspecified and ``scan_in`` is ignored.

Hand-off views
--------------

``make views`` writes the GDS, the LEF abstract, Liberty at SS, TT and FF
(each corner written in a session of its own, from an SDC without
``set_driving_cell``), the gate-level netlist, SPEF and SDC of each level into
``build/views/``.
