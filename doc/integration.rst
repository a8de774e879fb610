kanun-DEMOD integration notes
=============================

``kanun_demod`` is delivered as a hard block for the chip top of the LEO terminal modem. It is a flat
block of 2,165.68 x 1,445.52 um with six SRAM macros, its own power grid on met1, met4 and met5, and
signal routing on met1 to met4. The chip grid joins it on met5. The ports and registers are specified in
the kanun-DEMOD interface document, and the design in the kanun-DEMOD specification. Figures name the
run whose database and hand-off views (``make handoff``) gave them.

The block is not signed off. The views and figures below come from layout run final-16 (final-15, made
with the flow of commit 2bdeee1, with ``eco_trim`` of commit 5213763) of the current RTL, commit 0be9296:
the second freeze at commit 00635af with the lanes-gate change of commit 739604a and the configuration
words that arithmetic reads registered a cycle early. Its sign-off run passed every check except setup at
the aged slow corner (-0.173 ns at ss_100C_1v60_aged; ss_100C_1v60 passes). That item and the other open items
are listed in the README and in the sign-off pending list, and they apply to every view below. The RTL
behaves as the interface document describes: a pause inside a stream inserts no symbol, a load cut by
either reset is taken whole or not at all, and ``STATUS`` follows the Resets rules from the first cycle
of each clk reset. Release 1.0 (commit 7b4f7ff, run final-6) holds the RTL of the first freeze, which
does not.

Views
-----

``make handoff`` writes the views into ``build/handoff/`` from the final database. Each timing view is
written in an OpenROAD session that loads only its own corner, because with several corners loaded the
fast view gets the slow clock-to-output delays.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - corner or mode
   * - layout with fill
     - ``kanun_demod.gds``
     - copy of the final GDS
   * - abstract
     - ``kanun_demod.lef``
     - outline, pins, supply straps, obstructions
   * - netlist
     - ``kanun_demod.v``
     - without supply pins, fill and taps
   * - netlist with supplies
     - ``kanun_demod_pg.v``
     - supply pins on every cell, taps included, fill left out
   * - parasitics
     - ``kanun_demod_max.spef``, ``_nom.spef``, ``_min.spef``
     - max RC for ss_100C_1v60_aged and ss_100C_1v60, nom for tt_025C_1v80, min for ff_n40C_1v95
   * - constraints
     - ``kanun_demod_func.sdc``, ``kanun_demod_shift.sdc``
     - one file for each mode, includes resolved
   * - timing models
     - ``kanun_demod_ss_100C_1v60_aged.lib`` and one for each of ss_100C_1v60, tt_025C_1v80,
       ff_n40C_1v95
     - functional mode, ports timed against ``clk`` and ``pclk``
   * - power
     - ``kanun_demod_power.txt``
     - tt_025C_1v80, full load and idle (``make power-report``)

The SPEF files are extracted with the kit's OpenRCX rules for each extraction corner. The SDC files are
the sign-off constraints with the common file written in, and with the register that each port budget
counts from named as a ``-reference_pin``. That register is the one nearest the mean clock arrival at all
four corners at once. Sign-off picks it again in each corner's session, where it can be another register
near the mean.

The Liberty models are written by OpenSTA's ``write_timing_model`` from the functional SDC without its
``set_driving_cell``, since the model would otherwise count that cell into every arc. Each holds the input
pin capacitances, setup and hold arcs of every input against the clock that captures it, and
clock-to-output arcs of every output as a table over load. The models leave out the following.

* The 5% and 10% OCV derates and the clock uncertainty, which the chip top applies itself.
* A minimum clock-to-output arc. Each model gives the longest clock-to-output path at its corner, so
  hold at the chip's inputs from these outputs is optimistic with any model and must be checked flat
  with the netlist and SPEF.
* The shift mode, whose clocks run at 50 ns.
* Power, supply pins and the SRAMs' own transition limits.

``make handoff-compare`` compares a setup and a hold arc of each of eight inputs and the clock-to-output
arc of eight outputs in every model with ``report_checks`` on the routed database at the same corner,
with the derates and uncertainty taken out as the model writer does, and fails on a missing model or arc
or a value it cannot read. On the routed database of run final-16 it passed on 96 arcs at four corners,
and no arc differed by 0.5 ps or more.

Placement and pins
------------------

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
   * - west
     - ``s_axis_*``, ``clk`` (at y = 727.9 um), ``rst_n`` (at y = 721.1 um)
     - met3
   * - east
     - ``m_axis_*``
     - met3
   * - south
     - ``apb_*``, ``pclk`` (at x = 1,449.2 um), ``presetn``, ``irq_lock``
     - met2
   * - north
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - met2

Samples enter where the lanes sit and symbols leave where the output derotator sits, so the chip should
place the ADC interface to the west of the block and the symbol consumer to the east. APB and ``pclk``
enter through the gap of the south macro row next to the register file.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - relation
   * - clk
     - ``clk``, west edge, met3
     - 12.5 ns in func, 50 ns in shift
     - main
   * - pclk
     - ``pclk``, south edge, met2
     - 40 ns in func, 50 ns in shift
     - asynchronous to clk

Each clock pin drives a clkbuf_16 inside the block, which starts its tree. The transition at either pin
must be at most 0.5 ns. ``clk`` reaches three root clock gates (lanes, back end, carrier loops), each at
the centroid of its own registers, and their trees. The input stage, the gate enables, the
synchronizers and the ``pclk`` domain are not gated.

Inside the block the trunk (the ``clk`` port's net, the nets between its buffers and each root gate's
output net up to the first buffer of its tree) routes on met3 and met4 at twice the minimum width and
spacing, and ``make trunk-report`` lists every trunk segment that is not. The chip's route from its clock
source to the ``clk`` pin should follow the same rule.

On the routed database of run final-16 (extracted, ``make clock-skew``) the insertion delay is 5.04 ns at
ss_100C_1v60_aged, 4.59 ns at ss_100C_1v60, 2.55 ns at tt_025C_1v80 and 1.69 ns at ff_n40C_1v95, against
the specification's cap of 3.5 ns, which the two slow corners miss; the skew among the clk registers is
0.81, 0.73, 0.41 and 0.27 ns at the same corners (target 0.6 ns). No clk or pclk load inside the block
sees more than 0.43 ns of transition at any corner, against the constraints' clock path limit of 0.5 ns.
The port skew check of the sign-off run of final-16 passes for both clocks; the last ECO stage's own
reading at the aged corner puts the port registers of clk from 0.24 ns before to 0.35 ns after their
mean arrival, and those of pclk from 0.47 ns before to 0.45 ns after theirs. Port budgets count from the mean
arrival at the block's registers, so the chip top must balance its other sinks of each clock to that
latency. The Liberty models carry the latency inside their arcs.

Port timing
-----------

The table gives the external delays that the block's constraints assume, counted from the mean clock
arrival at its registers. The chip top must meet them, and the block meets the rest of each period.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - func
     - shift
   * - ``s_axis_*``
     - clk
     - inputs valid 5.0 ns after the edge, held 0.5 ns
     - as in func
   * - ``m_axis_*``
     - clk
     - outputs needed 6.0 ns before the next edge
     - as in func
   * - ``apb_*`` inputs
     - pclk
     - valid 20 ns after the edge, held 0.5 ns
     - as in func
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``irq_lock``
     - pclk
     - needed 20 ns before the next edge
     - as in func
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - clk
     - 2.5 ns (20% of 12.5 ns)
     - 10 ns (20% of 50 ns)
   * - ``scan_in[15]``, ``scan_out[15]``
     - pclk
     - 8.0 ns (20% of 40 ns)
     - 10 ns
   * - ``rst_n``, ``presetn``
     - none
     - asynchronous, released inside the block
     - held inactive
   * - ``scan_en``, ``test_mode``
     - none
     - held at 0
     - held at 1

Every input is driven by a buf_2 and every output loaded with 15 fF in the constraints.

Resets
------

``rst_n`` resets the clk domain and ``presetn`` the pclk domain. Both may be asserted at any time
without a clock and are released through two-stage synchronizers inside the block, so their release needs
no timing against either clock, but the clocks must run for it to take effect. Neither reset clears the
other domain. The interface document gives what each reset does at the ports.

The two resets may be released in either order. After ``rst_n`` is released the clk side takes the
configuration in an automatic load, and beats on ``s_axis`` are dropped until that load ends.
``STATUS.CLK_RESET`` or ``LOAD_BUSY`` reads 1 until then. Software configures the block by writing the
registers and ``CTRL`` with ``LOAD`` and ``RESTART`` set, and starts the sample stream once both bits read 0.
``presetn`` alone restores the register file from the clk side and leaves a running stream untouched,
while ``rst_n`` alone ends the stream.

In test mode (``test_mode`` high) the synchronizers pass the raw resets, so the tester must hold both
resets inactive through shift and change them only away from a capture edge.

Scan
----

There are 16 chains, stitched by location after placement. Chains 0 to 14 hold the clk registers, 427
to 431 each, and chain 15 holds the 522 pclk registers, so the longest chain takes 522 shift cycles.
Shift runs with ``scan_en`` and ``test_mode`` high, both resets inactive and both clocks at 50 ns (20 MHz).
Each ``scan_out`` follows its chain's last register through an output buffer, in functional mode too.
``make scan-shift`` shifts a pattern through every chain of the final netlist.

Port 0 of every SRAM is deselected while ``scan_en`` is high, so shift never writes the macros. Capture
cycles (``scan_en`` low in test mode) can write them, so their contents are undefined after a scan test.
A reset of both domains and a new sample stream must follow before the demodulator is used, and the delay
line fills again before the first symbol leaves.

Power grid
----------

The grid has met1 rails, met4 straps running north to south and met5 straps running east to west, each
strap 1.6 um wide at a pitch of 54.4 um from an offset of 13.6 um. The SRAM supplies ``vccd1`` and
``vssd1`` are joined to ``VPWR`` and ``VGND`` inside the block.

.. list-table::
   :header-rows: 1

   * - supply pin
     - use
     - shapes
   * - ``VPWR``
     - power, 1.8 V
     - 25 met5 straps over the core width
   * - ``VGND``
     - ground
     - 26 met5 straps over the core width

Met5 belongs to the chip grid. The block's met5 straps are its supply pins, and the chip grid must join
every one of them. The chip may run its own met5 straps over the block only on the block's straps or
clear of them, and no chip signal should use met5 over the block. The met4 straps are internal and lie
under the met4 obstruction.

The specification allows a static drop of 2% of 1.8 V on each rail. The chip grid's drop up to the met5
pins and the block's own drop from them add, so the chip grid may use the 2% less the block's figure. The
block's drop was 0.89 mV (0.05%) on the worse rail (VGND; VPWR 0.50 mV) in the sign-off run of final-16,
static, fed over all its met5 pins, at the workload's power of that run (112.0 mW at tt_025C_1v80, the
SRAMs at what their Liberty states).

Abstract
--------

The LEF abstract has the block's outline as its size, every signal pin on its edge and layer as the
table above gives, and the supply pins as their met5 straps. Li1 and met1 to met4 are obstructed over the
whole outline, so the chip routes nothing through the block below met5. Met5 carries no obstruction,
only the supply straps. ``write_abstract_lef`` blocks every layer that holds a shape, met5 included, so
the flow rewrites the obstructions and then checks the abstract against the database (outline, pins,
sides, layers, straps and obstructions).

Power
-----

Power is computed on the final netlist with the extracted nom parasitics at tt_025C_1v80, with the
activity of gate-level runs of the testbench on that netlist (Verilator, zero delay, so glitches are not
counted). Full load is the sustained workload (``+test=workload``) over 16,000 clk cycles while samples
and symbols flow. Idle is the window of the ``idle`` run with no valid samples and APB quiet, after the
clock gates have closed, so the trunk, the gates, the ungated registers and leakage count. The SRAMs'
power is their Liberty's.

On the routed database of run final-16 (``make power-report``, nom parasitics from ``make handoff``):

.. list-table::
   :header-rows: 1

   * - part
     - full load (mW)
     - idle (mW)
   * - clock tree (1,117 buffers, inverters and gates)
     - 19.40
     - 2.95
   * - other standard cells
     - 64.38
     - 2.51
   * - standard cells, leakage included
     - 83.78
     - 5.47
   * - SRAMs, from their Liberty
     - 12.00
     - 0.09
   * - total
     - 95.78
     - 5.56

Idle standard-cell power is 6.52% of the full-load figure. The sign-off run's own power check, which
takes its activity from its own run of the bench, read 112.0 mW in all; the two sets of figures have not
been reconciled. The specification's figures for the SRAMs are 4 mW for each 512x32 macro and 3 mW for
each 256x32 macro, 22 mW for the six.

The specification limits idle standard-cell power to 15% of the full-load figure, which ``make
idle-power`` checks.

Known limits
------------

* The FLL sees only the wrapped phase step between references, so its pull-in range is about
  ``Rs / 3006``, +/-36 kHz at 108.75 MBd. ``NCO_FREQ`` must be loaded with the acquisition stage's
  estimate within that range. An offset of a whole turn per pilot period (``Rs / 1476``, 73.7 kHz at
  108.75 MBd) holds a false lock on 8PSK normal frames, with wrong symbols between pilots. The block has
  no detector for it (kanun-DEMOD design review, case S2).
* Symbols of a stream that leave before its first reference anchor are derotated with the output phase
  and step as they stand, zero after reset or those left by the previous stream, so their residual phase
  is not corrected. The consumer should not use the symbols of a stream before its first PLHEADER or
  pilot block after lock.
* Symbols between the last reference before a lock loss and the first reference after the next lock are
  not phase-corrected.
* SRAM contents are undefined after a scan test, and are not cleared by either reset (see scan).
* The timing views inherit the open timing items of the run they come from.
