RTL freeze
==========

The RTL is frozen at commit 48093b4. Against the first freeze (af3fa9a) it holds two changes, each with
its reason:

* Each root gate's enable is computed a cycle ahead and registered in a flop beside its gate, because the
  worst setup path of final-1 (-3.13 ns at the aged corner) was the carrier-loop gate's enable gathered
  from the whole channel. Assertions check that every edge the busy flags ask for passes its gate and
  that a history access, an oscillator update, a drain and a configuration load hold their gates open.
* The SRAM wrappers deselect port 0 while ``scan_en`` is high, because the macros were written at random
  during scan shift.

The bench passes 12 of 12 runs on it. From here on an RTL change needs a reason from a report, a review
finding or a failing test, named in its commit.

Measured area
-------------

Flow synthesis of the frozen RTL with Brent-Kung carries and register names kept (run final-2,
``build/kanun_demod/reports/synth_stat.txt``) gives 86,867 standard cells and six macros. At the
floorplan the standard cells and the 17,035 taps take 579,940 um2, and scan replacement brings this to
628,911 um2.

Outline
-------

The plan defines utilization as standard-cell area with taps over the row area left after the macros and
their halos, and starts at 46%. The sign-off limits now lock the outline at most 3,150,000 um2 of die and
a width to height ratio of 1.45 to 1.55. The core stays at 2,125 x 1,393 um and the die at 2,165.7 x
1,445.5 um (3,130,494 um2, ratio 1.498). With the frozen RTL the starting utilization is 45.3% at the
floorplan (final-1: 47.5%). A later change of cell area leaves the outline as it is.
