Integration notes
=================

Nakhodka-DRM is delivered as one hard block, ``nakhodka_drm``, with its GDS,
LEF abstract, Liberty timing views, netlist, parasitics and constraints. This
note gives what the modem's top level must provide and keep.

Placement and pins
------------------

The block is a rectangle of about 3,362 x 1,692 um, long east to west. The
equalizer stream (``eq_*``) enters on the west edge at the height of the
spine between the macro rows, and the decoder stream (``dec_*``) leaves on the
east edge at the same height. APB, test, scan, clock and reset pins sit on
the south edge near its centre, with ``clk`` in the channel between banks B1
and B2, where the clock trunk rises. Signals use met1 to met4 inside the
block. Met5 carries the block's power straps and its clock trunk, so the top
level must not route over the block on met5.

Power
-----

The block has one supply pair, ``VPWR`` and ``VGND``, which also feeds the
SRAMs (``vccd1`` and ``vssd1``). The supply enters at the ends of the met5
straps on the west and east edges, where the parent's ring must meet them.
The block's static IR drop is analysed with those points alone as sources and
is held within 2% of the supply. The parent's own drop adds to it, so the
parent's budget must leave room for the block's.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Requirement
   * - ``clk``
     - 80 MHz, duty cycle near 50%, because the SRAMs launch read data after
       the falling edge
   * - ``pclk``
     - 25 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - asynchronous assertion, released inside the block through a two-flop
       synchronizer
   * - ``presetn``
     - asynchronous assertion, released inside the block through a two-flop
       synchronizer

Assert ``presetn`` only while the core is idle or ``rst_n`` is low. The
descriptor FIFO's read side is cleared asynchronously, and a ``presetn`` edge
that meets the clock edge on which the core takes a descriptor can deliver a
partly changed descriptor.

Timing budgets
--------------

The block was closed with these budgets outside it, counted from the mean
clock arrival at the block's registers. The top level must meet them.

.. list-table::
   :header-rows: 1

   * - Interface
     - Input delay
     - Output delay
   * - equalizer (``eq_*``)
     - 5.0 ns
     - 5.0 ns
   * - decoder (``dec_*``)
     - 6.0 ns
     - 6.0 ns
   * - APB (``apb_*``)
     - 16 ns
     - 18 ns
   * - scan (``scan_*``, shift mode)
     - 16 ns
     - 18 ns

Every port was timed with a sky130_fd_sc_hd__buf_2 driver and a 10 fF load.
``test_mode`` and ``scan_en`` must be held at 0 in functional operation.

Test
----

Scan has eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, shifted at
25 MHz with ``test_mode`` and ``scan_en`` at 1. In ``test_mode`` the reset
synchronizers pass the reset ports straight through. The SRAMs are not in the
chains.
