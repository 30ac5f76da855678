======================================================
111 and 112: top global route, repair for timing only
======================================================

After the merge fix, the removal of the RTL assertions and new views of the rebuilt engine,
``make final-top`` stopped in global routing (netlist of 39,463 cells)::

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The router put the worst spot at 148% of what detailed routing can fill, near (367, 300 to
315) um, and 2% of the die over it. That is the gap between map columns 2 and 3, at the height
where the two halves of each column meet and the bank logic gathers. The gap between columns 0
and 1 was nearly as full, and so was the channel-spine crossing.

Cause
-----

Placement and the first global route were not at fault. The first route of that run ended
with 1,346 gcell edges over their adjusted capacity by 1,438 tracks, all within their free
tracks, which is no worse than run 110. The design repair that the flow runs on the global
routes came next. It buffered 14,019 nets for their edge rates and added 18,326 buffers
(12,687 cells resized), although only one slew limit was broken. Of the new buffers, 18,134
sat on nets of the map's 256x256 SRAMs, so they landed in the two pair gaps::

   new buffers by 20 um bin    x 360, y 300   1,234
                               x 280, y 300     820
                               x 360, y 280     760
                               x 360, y 320     732

The router sharpens edges on nets into and over blocks, which no slew or load limit of the
design asks for. The re-route after the repair then overflowed. Timing repair alone on the
same routes added 892 buffers and 2,599 hold buffers and met setup (+28 ps), about what the
global route stage of run 110 had added.

Fix
---

The flow's own repair on the global routes is skipped (``SKIP_INCREMENTAL_REPAIR``), and a
hook after global routing (``tld_post_grt.tcl``) repairs setup and hold, legalizes, and routes
the changed nets again. Run 111 routed with it. Its extracted setup missed by up to 12.6 ps
in the flow, all on the map's write-word registers, which the flow constraints now hold to
87 ps of uncertainty (27 ps plus the 60 ps that the first late change needs). Detailed
routing had taken up to 36 ps from those paths. Run 112 therefore repairs setup with a
margin of 40 ps after the tree and on the global routes (``SETUP_SLACK_MARGIN``), and its
layout passed the sign-off groups that were run.

Run 111's layout, judged by the same groups, failed slack (func, SS, -10.4 ps from
``lamp_tready`` to ``u_map.u_lamps.used[2]``, one endpoint) and clocks (port skew 49.4 ps
against 45.5 ps at the slow corner, 124 of 175 port registers over).

=======================================  ==========  ==========  ==========  ==========
figure                                   110         rebuild     111         112
=======================================  ==========  ==========  ==========  ==========
global route                             passed      failed      passed      passed
edges over adjusted capacity (final)     2,479                   2,031       1,542
buffers of the design repair there                   18,326      skipped     skipped
hold buffers, tree and global route      5,676                   8,091       11,438
placed cells (no taps, no fill)          72,801                  79,228      83,434
detailed route markers                   0                       0           0
flow setup slack, extracted (ps)         +35.0                   -12.6       +20.2
flow hold slack, extracted (ps)          +8.6                    +7.0        +8.1
=======================================  ==========  ==========  ==========  ==========

The flow's setup figures for 111 and 112 include the 87 ps on the write-word registers. All
edges over their adjusted capacity keep free tracks. Run 112 took 4 min 16 s from synthesis
result to GDS on 8 threads (placement 1 min 10 s, tree 39 s, global route 36 s, detailed
route 36 s).

Sign-off of run 112
-------------------

The layout groups (placement, macros, grid, routing, slack, clocks, electrical, sdc,
constrained, exceptions, corners, parasitics) were run on the routed top of run 112. All
passed except clocks::

   FAIL  clocks       15 of 16 items passed, 700 s
           fail port_skew/func/SS/clk_core: 0.049393 ns (at most 0.04545),
           u_line_store.u_unpacker.beat_pixels[42]$_DFFE_PP_/CLK at 0.4041, mean 0.4535;
           123 of 175 port registers over

The raw tap's unpacker registers are clocked about 49 ps ahead of the mean port register at
the slow corner (run 110 had 27 ps). At the typical and fast corners the skew is 42.5 and
37.5 ps, within the limit.

====================  ==========  ==========  ==========
slack (ps)            SS          TT          FF
====================  ==========  ==========  ==========
setup, func           +25.7       +199.6      +282.7
hold, func            +21.7       +14.7       +8.3
setup, shift          +5,744      +6,157      +6,379
hold, shift           +21.7       +14.7       +8.3
====================  ==========  ==========  ==========

The worst setup path runs from ``lamp_tready`` to the lamp FIFO (``u_map.u_lamps.used``).
The score-update stage, timed by the functional sign-off constraints on the sign-off's own
slow-corner extraction, keeps +91.0 ps at its worst end
(``u_map.bank_slice[0].u_bank.data_high[1]`` to ``u_map.bank_slice[0].u_bank.write_data[247]``),
above the 60 ps that the first late change needs. In run 110 it had +52.8 ps.

DRC and LVS: LVS passed (the GDS's metal and vias traced to the cells' pins, the engines
not checked inside). DRC failed in three rules, on 361 of the die's 1,804 windows::

   fail rule/M5.W.3: 20 of 'M5 horizontal width may not be an even integer multiple of its minimum width'
   fail rule/M7.W.2: 8109 of 'Max. horizontal width of M7 : 640nm'
   fail rule/V6.S.1-2-3: 970 of 'Min. spacing between V6 : 45nm'

All three look like the power grid's stacked vias (the first markers lie at the map and at
the engines' edges), and the grid is as it was in run 110, whose decks were not run. They
were not diagnosed in this run. The checks took 19 min (DRC) and 8 min (LVS).

Static IR drop was judged with feed points on the M9 straps under a bump of each rail every
50 um, VSS 25 um off VDD in both directions, taking the straps within a 16 um landing pad
(336 points for VDD, 299 for VSS, generated from the routed DEF). With the configuration as
committed, power and IR drop cannot run, because the top's locked limits give a power to
``fakeram_256x128``, which is placed only inside the engines::

   error run: power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power above zero

In a scratch copy of the limits without that line, power passed (283.8 mW, each engine with
the 38.65 mW of its own run) and IR drop failed::

   fail drop/VDD: 6.0636 % (at most 2), 42.4 mV at _46585_ (93.096, 235.71)
   fail drop/VSS: 4.8379 % (at most 2), 33.9 mV at clkbuf_leaf_102_clk_core (148.77, 240.3)

Both worst points lie in the line store, just above the bottom edge of its SRAMs. The grid
is unchanged since run 110, which was never judged for IR drop, and the cause was not looked
into in this run.

Not checked or open
-------------------

Hold buffers doubled against run 110 (11,438), most of them on scan inputs in the map, and
why was not looked into. The SRAM clock leads were not measured after routing. The engines
are timed by their Liberty views, and the SRAM paths rest on typical-only models, so those
slacks are estimates. Antennas were not run. The clock port skew, the IR drop and the three
DRC rules above are open, and so is the top's locked power figure for a macro it does not
place.
