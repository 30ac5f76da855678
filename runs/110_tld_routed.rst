=======================
110: top routed, judged
=======================

``make final-top`` took the top from the synthesized netlist to GDS and DEF in about five
minutes on 8 threads, against the engine's routed views (placement 35 s, clock tree 19 s,
global route 38 s, detailed route 2 min 35 s, final report and GDS 25 s). The detailed
route closed with no marker. The run records 104 to 110 (clock tree, global and detailed
route) give the way there.

The layout checks of the sign-off command (placement, macros, grid, routing, slack, clocks,
electrical, sdc, constrained, exceptions) were run on it. With the configuration as it
stands every group fails at once::

   ERROR placement    0 of 1 items passed, 0 s
           error run: macro scale_engine: there is no file (no lef given)

The engine's ``[[macro]]`` entry names no LEF, GDS or Liberty yet. In a scratch copy of the
configuration that names the routed engine's views (LEF and slow, typical and fast Liberty
from the engine's views folder, the engine's final GDS), all ten groups pass::

   PASS  slack        36 of 36 items passed, 244 s
           note: paths that touch fakeram7_2048x39, fakeram7_256x256 are estimates: the timing views are typical only
           note: timed by the project's Liberty views as given, not flat: scale_engine
   PASS  routing      6 of 6 items passed, 398 s
   PASS  clocks       16 of 16 items passed, 597 s
   SIGNOFF PARTIAL tld (not signed off): 10 passed

====================================  ==========  ==========  ==========
figure                                SS          TT          FF
====================================  ==========  ==========  ==========
setup slack, func (ps)                +45.5       +207.3      +280.7
hold slack, func (ps)                 +23.9       +14.6       +7.8
setup slack, shift (ns)               +5.70       +6.13       +6.37
hold slack, shift (ps)                +23.9       +14.6       +7.8
====================================  ==========  ==========  ==========

=====================================  ==================================
figure                                 value
=====================================  ==================================
die                                    433.08 x 408.24 um
channels and spine                     11.88 um each
ports                                  334, all on the north edge, in order
placed cells (no taps, no fill)        72,801, of them 7,110 SLVT (9.8%)
cell area                              10,233 um2 (utilization 80.7% with macros)
hold buffers                           3,088 at the tree, 2,588 at global route
global route                           no gcell edge over its free tracks
router markers                         0
signal wire                            916,571 um, M2 to M7, none on M8 or M9
clock skew, latency, slew              45 ps, 506 ps, 26 ps
port skew                              27 ps
=====================================  ==================================

Not run or not judged
---------------------

The engine is timed by its Liberty views, not flat, and the SRAM paths rest on their
typical-only models, so those figures are estimates. Antennas, power, IR drop, DRC and LVS
were not run (they were outside the groups asked for). The SRAM clock leads were not
measured after routing. Two macros (line store row 0 and map bank 0 low) lag their
feeding registers by 7 to 12 ps at the fast corner, and hold buffers stand on their
inputs. The scratch configuration is not part of the project.
