kanun-DEMOD integration notes
=============================

``kanun_demod`` is delivered as a hard block for the chip top of the LEO terminal modem. It is placed as one
flat macro with its own power grid up to met5, and the chip grid joins it on met5. This document gives
what the chip integrator needs beyond the interface document.

Views
-----

The hand-off views are the GDS, the LEF abstract, a Liberty view for each corner, the netlist, the SPEF
for each corner and the SDC of each mode. They are built from the routed database, which does not exist
yet: the block has been carried through detailed placement. Each timing view will be written in an
OpenROAD session that loads only its own corner, so that the fast view carries the fast clock-to-output
delays.

Placement and pins
------------------

Samples enter on the west edge, with ``clk`` and ``rst_n`` at its middle. Symbols leave on the east edge.
APB, ``pclk``, ``presetn`` and ``irq_lock`` sit on the south edge in the gap of the south macro row, and the
scan ports on the north edge. Signal pins are on met2 and met3. The block routes signals on met1 to met4,
so the chip may route over it on met5 only.

Power
-----

The block's supply pins ``VPWR`` and ``VGND`` are its met5 straps, which run east to west over the whole
block. The chip grid must join every strap. The SRAM supplies ``vccd1`` and ``vssd1`` are tied to
``VPWR`` and ``VGND`` inside the block. The block's static IR-drop limit is 2% of 1.8 V a rail, measured
from its met5 pins, and the chip grid's own drop adds to it.

Clocks and resets
-----------------

``clk`` must reach the pin with at most 0.5 ns transition. Its insertion delay inside the block is held
under 3.5 ns at the aged slow corner, and the chip top should balance its other ``clk`` sinks to the
block's timing views. ``pclk`` is asynchronous to ``clk``. Both resets may be asserted asynchronously and
are released through synchronizers inside the block. In test mode the synchronizers pass the raw resets, so
the tester must release them away from the capture edge.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget given to the block
   * - ``s_axis_*``
     - clk
     - inputs arrive at most 5.0 ns after the clock
   * - ``m_axis_*``
     - clk
     - outputs are needed 6.0 ns before the next clock
   * - ``apb_*``, ``irq_lock``
     - pclk
     - 20 ns of the 40 ns period in each direction
   * - ``scan_in``, ``scan_out``
     - clk (chain 15: pclk)
     - 20% of the 50 ns shift period

Port delays are counted from the mean clock arrival at the block's registers, so the chip top sees them at
the block's clock pins after its own insertion delay.

Scan
----

There are 16 chains. Chain 15 holds the pclk registers and chains 0 to 14 the clk registers. Shift runs
with ``scan_en`` and ``test_mode`` high and both clocks at 50 ns. ``scan_out`` is driven low in functional
mode by the RTL and by the chains' last flip-flops once stitched.
