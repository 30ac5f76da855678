=====================================================
135: top global route without overflow
=====================================================

Run 128's top ended global routing 52 tracks over the adjusted capacity on 50 gcell edges,
and run 132's wider keep-out only moved them. This run traced the demand on those edges to the
signals behind it, changed the floorplan at the two causes, and routed the whole design again
after the timing repair. Global routing now ends with no edge over the adjusted capacity, and
detailed routing with no marker. Each try ran from placement to global routing at 8 threads.

Causes
======

The congestion report of run 128 already showed both clusters after the first global route,
before any repair (44 tracks), so placement set them up.

At the register file's corner (x 37 to 41 um, y 220 to 250 um) the route guides show 532 nets
crossing the strip's east edge on M2, M4 and M6 below y 262 um, 530 of them distinct signals.
Their far ends lie at x 40 to 80 um, right beside the strip, so this was local traffic, not a
through route. Traced through the buffers, it was the register file's own next-state logic:
the capture and hold muxes of the 148-bit snapshot and its held copy (252 signals) and the write
muxes of the settings (gain, confirm score, band, prune score), placed outside the strip beside
the first line-store SRAM while their flops stood inside it. Each bit crossed the edge twice,
where only M6 runs east over the SRAM. The region held the registers by name and the two read
and load muxes by fan-in, but synthesis names the next-state cells by number.

At the spine's mouths the same tracing gave 474 nets, 450 signals, crossing x = 224 um inside
the spine: column and configuration wires into the east engines (161), the merge link's skid
registers (97) and merge logic. Every wire between the crossing square and an engine turns into
the spine within 5.4 um of the square, because that is where the engines' nearest pins stand.
Cells placed in those 5.4 um took the horizontal tracks that the turns need. With only the east
mouth kept clear the west one filled, and the reverse.

Fixes
=====

* The D pins of every register-file flop join the fan-in that the region holds, so the
  next-state logic stands with its flops (7,795 cells held, 7,137 before).
* Both mouths of the spine, from the crossing square to the nearest signal pins of the engines
  on each side (205.22 to 227.86 um), are kept clear like the square, with soft blockages
  computed from the engines' pin positions in the database.
* After the timing repair the incremental update left a few edges over capacity where the first
  route had none, so the hook routes the whole design again with the flow's congestion rounds
  and writes the guides anew.

The layer adjustments are unchanged (run 126): M2 and M3 keep 0.25 for the cells' pin access;
on M4 to M7 the grid's pads already stand as obstructions and only the lower routes' via
landings take tracks, so they keep 0.10.

==========================================  ===========  ===========  ===========  =======
try                                         first route  after        whole route  setup at
                                            (tracks)     repair       again        global
                                                                                   route
==========================================  ===========  ===========  ===========  =======
run 128 layout                              44           52           101          +74.9 ps
next-state logic held with the registers    35           39           24           +74.5 ps
the same, and both mouths kept clear        0            13           0            +67.9 ps
the same, and the whole route in the flow   0            21           0            +47.0 ps
(with the port clock change below)
==========================================  ===========  ===========  ===========  =======

Setup at global routing is the flow's estimate after the repair. After detailed routing the
flow's report gives +89.4 ps at SS and hold +8.6 ps at FF, and detailed routing ends with 0
markers.

Port registers
==============

The first sign-off run of the new layout failed one clock item: at SS a scan chain ended on a
row-store register 59.4 ps ahead of the mean clock arrival, against a window of 45.45 ps. The
flow's port clock step held only the stream ports' registers to the window, while sign-off
holds every clk_core register on a port path, the chains' first and last flops included (173
registers, the flow had 162). The step now walks from the scan ports too, keeps to clk_core
registers and stops at macros. With it, port skew at SS is 24.3 ps, setup +105.6 ps and hold
+7.0 ps in sign-off's ``clocks`` and ``slack`` groups.

Not checked in this run: the whole sign-off, which the clean ``make signoff`` of run 137 gives.
