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

Second freeze
-------------

The RTL was frozen again at commit 00635af, with four changes, each with its reason:

* The packer pads a waiting symbol only when the stream ends (no beat for ``DRAIN_TIMEOUT`` cycles), and
  the drain starts 10 cycles after the end. A pause of 24 cycles or more inside a running stream had
  inserted a zero symbol and moved every later symbol by one frame position.
* The clk side of the load handshake ignores a request until its 16-cycle reset hold has ended, captures
  the held words with the restore and restart flags, and commits them three cycles later only if the
  synchronized pclk reset has stayed low. A request left over from before a clk reset had been taken with
  every gate closed, and a take or a restore copy could mix written and reset values when the other
  domain's reset fell within the capture.
* ``STATUS`` reads its fields as zero in the first cycle with ``CLK_RESET`` 1, and ``LOAD_BUSY`` reads 1
  from the cycle in which ``CLK_RESET`` falls.
* The FLL forms its 16 x 25 product as two registered 16 x 12 partial products, because that multiply was
  the worst setup path of every routed run (final-7: -1.515 ns at the aged corner).

The bench gained the runs ``resets`` (the two earlier reset runs and three new directed reset tests) and
``pause`` (a generated case whose beats pause six times inside a locked stream), and checks of the stream
end in ``drain`` and ``lowrate``, so it still has 12 runs. On commit f49815a ``make bench`` passes 16 of 16
items, ``make coverage`` gives 99.5% of lines and 99.2% of branches, and ``make mutants`` 93.3% of 30 and
85% of 20 in control.

Registers taken a cycle early
-----------------------------

After the second freeze one RTL change was made, with its reason: the layout of the second freeze (run
final-11) missed setup by 4.787 ns at the aged corner and 3.279 ns at ss_100C_1v60, on paths that start at
configuration words or at the pilot unit's reference kind and end in arithmetic in the same cycle
(``recip_hp`` through the kind select into the FLL's partial products, ``timing_ki`` into ``mu_step``,
``rate_scale`` into the predictor's partial products). Each such word is now registered beside its
arithmetic one cycle early, from the word as it stands after that edge (the captured word in a commit
cycle that takes): the FLL's reciprocal operand with the kind that the pilot unit registers at the same
edge, the FLL's error and the timing loop's E each shifted by both gains, and the predictor's scale
operand. Function, model, bench and latencies are unchanged, and assertions in ``carrier_fll``,
``gardner_loop`` and ``doppler_predictor`` check in every bench run that each early register equals what
the configuration words give in the cycle that reads it. Each assertion was seen to fail on a copy of
the RTL with its register fed wrongly, in a ``make bench`` run of its own: the kind select read from the
registered kind (``operand_is_current``), the FLL's integral term shifted by the proportional gain
(``gains_are_current`` in ``carrier_fll``), E's proportional term shifted by the integral gain
(``gains_are_current`` in ``gardner_loop``) and the scale's lowest bit inverted (``scale_is_current``). On
commit 0be9296 ``make bench`` passes 16 of 16 items.

Measured area
-------------

Flow synthesis of the second freeze (run final-8) gives 88,177 standard cells, 7,385 flip-flops and six
macros. At the floorplan the standard cells and the 17,035 taps take 590,707 um2, 46.1% of the free rows,
and scan replacement brings this to 642,511 um2. The figures of the first freeze follow.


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
