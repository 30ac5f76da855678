=====================================
139: engine clock pins after the tree
=====================================

Run 137 left one miss, in flat timing at FF: ``lamp_tready`` to the lamp FIFO's read pointer
failed hold by 0.80 ps. The flat session counts the port delays from the mean clock arrival
over every ``clk_core`` register, and the engines' 23,204 registers were clocked 28.0 to 29.8
ps ahead of the top's at SS and 15.4 to 17.5 ps at FF, which pulled that reference early.

The cause is in the top's clock tree. The tree builder balances a macro's clock pin by the
insertion delay in its Liberty view at zero input slew, and for the engine that is the
``max_clock_tree_path`` of its latest registers: 246.2 ps rising and 251.2 ps falling in the
slow view. The engine's own registers arrive at 216.5 to 252.6 ps, 231.9 ps on average (clock
report, engine level, SS). The tree therefore reached each engine pin about 17 ps early by
construction, and a little more once routed (294.0 ps against 550.6 - 231.9 = 318.7 ps).

The fix is a buffer of its own at each engine clock pin after the tree, ahead of the timing
repair, so that hold repair sees the new arrivals (``flow/scripts/tld_engine_clock.tcl``,
commit 384c5b3). Buffers go in until the delay that they add at the slow corner is within half
a buffer of a target of 29 ps, the lead measured in run 137. The added delay is measured at
the pin before and after on one placement estimate. One ``BUFx4_ASAP7_75t_L`` at each pin read
+26.5 to +30.5 ps at SS and +13.4 to +14.7 ps at FF there. Once routed it adds 19.9 ps at SS,
so the engines still lead the top's registers by 12.3 to 14.6 ps at SS and 5.6 to 7.8 ps at FF.
That lead is left as it is: the flat hold it protects now has 5.6 ps, and a second buffer would
take the same again from the top's paths into the engines.

The top was built again from placement and judged in the project's checkout, without
``--record``, with the engine of run 137 unchanged. Then the base's own scripts ran on it.

==========================================  ====================  ====================
figure (sign-off extraction)                run 137               this run
==========================================  ====================  ====================
engine clock pins, SS                       293.0 to 295.0 ps     312.7 to 315.0 ps
engines' registers ahead of the top's, SS   28.0 to 29.8 ps       12.3 to 14.6 ps
engines' registers ahead of the top's, FF   15.4 to 17.5 ps       5.6 to 7.8 ps
flat, func, SS setup / hold                 +21.7 / +7.0 ps       +21.7 / +17.3 ps
flat, func, FF hold                         -0.80 ps (miss)       +5.60 ps
flat, shift, SS hold / FF hold              +7.0 / +1.2 ps        +17.3 / +6.3 ps
top sign-off, setup SS                      +105.6 ps             +88.9 ps
top sign-off, hold SS / FF                  +7.0 / +9.5 ps        +17.3 / +9.1 ps
top port register skew, SS                  24.3 ps               22.9 ps
score update stage, SS                      +144.1 ps             +105.0 ps
top hold cells                              2,309                 2,805
==========================================  ====================  ====================

The top's sign-off ended ``SIGNOFF PASS tld: 30 passed; not applicable: frozen, antenna,
rebuilt, faults`` in 26 minutes. IR drop (1.78% and 1.61%), power (282.4 mW), DRC and LVS are
as in run 137. The worst setup at the top moved to the paths out of the engines, which are now
launched later. The score update stage lost 39 ps on a path inside the map
(``data_low[64]`` to ``write_lamp``) that the change does not touch, since the timing repair
placed its cells differently. It keeps 45 ps over its 60 ps margin.

The hold cells rose by 496. SRAM inputs took 122 fewer (343), and the functional paths 598 more
(2,150), 371 of them on paths that start at an engine output. Most of the rise comes from the
repair on the global routes, which added 1,920 hold buffers for 147 endpoints, against 1,451
for 90 in run 137. Both runs' clock tree databases were routed globally once more in a scratch
session: before that repair the worst hold reads -16.3 ps here (at SS) against -3.1 ps in run
137, on the merge's skid registers behind the engines' candidate outputs, the spine's column
registers and the line store's row registers. Why those paths lose more hold on the global
routes than once extracted was not read further, and the count is not fixed here.

Not run in this checkout: the eco revisions' sign-off and scripts, and the scan shift, which
the clean ``make signoff`` of run 142 runs on every revision.
