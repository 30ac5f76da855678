=================================
140: hold repair on global routes
=================================

Run 139 ended with 2,805 hold cells at the top, against 1,244 in run 127. Most came from the
repair on the global routes, which inserted 1,920 hold buffers for 147 endpoints after the
repair behind the clock tree had inserted 916. Its hold table shows the pattern: the worst
slack had passed zero after 537 buffers and then stood at 9.1 ps, under the 10 ps margin, while
the count rose to 1,920. The deepest chains, 6 and 7 buffers, sit on the spine's column
registers and on the merge's skid registers, which catch the engines' candidates.

The cause is the estimate. The router's estimates take the platform's layer RC, and on the
global routes they read the top's register clocks much later than extraction does, while an
engine or SRAM keeps the fixed delays of its view. A path out of a macro is launched on time
and captured late, so it looks short of hold. The clock tree database of run 139, routed
globally again in a scratch session, gives these mean arrivals at SS over the top's registers:

=================================================  ==============  ==============
estimate                                           top registers   engine 0 pin
=================================================  ==============  ==============
global routes, platform layer RC                   670.8 ps        390.1 ps
global routes, extraction rules                    589.4 ps        331.6 ps
extracted by the flow, routed (run 137's layout)   583.7 ps        305.3 ps
=================================================  ==============  ==============

Counted over both corners before repair, 27 endpoints are under the 10 ps hold margin with the
extraction rules and none fails, against 168 under the margin and 24 failing on the platform's
RC. The top's repair on the global routes now reads
the rules first (``tools/estimate_rules.tcl``, commits 5bc6e65 and 63dc496). The other stages
keep the platform's RC.

A second variant read the rules behind the clock tree as well. There the engine clock buffer
read 48 to 50 ps at SS on the new estimate, far past its 29 ps target, and the port registers'
leaves were judged on different arrivals, so it was dropped after the clock tree stage.

The top was built again with the engine of run 137 and judged with sign-off's ``slack``,
``electrical`` and ``clocks`` checks only (all passed), in a copy of the project:

==========================================  ====================  ====================
figure                                      run 139               this run
==========================================  ====================  ====================
hold buffers, repair on global routes       1,920 (147 ends)      438 (22 ends)
top hold cells                              2,805                 1,342
  scan shift                                311                   278
  SRAM inputs                               343                   185
  functional                                2,150                 878
sign-off setup, func SS                     +88.9 ps              +70.8 ps
sign-off hold, func SS / FF                 +17.3 / +9.1 ps       +19.3 / +8.2 ps
clock skew / port register skew, SS         81.0 / 22.9 ps        83.2 / 23.1 ps
global route overflow                       0                     0
==========================================  ====================  ====================

Setup lost 18 ps because the repair on the global routes now sees the shorter clock too. The
layout of this run is the one that the clean ``make signoff`` of run 142 rebuilds (the same
SHA-256 of ``6_final.def`` in the project's checkout), where every check runs on it.
