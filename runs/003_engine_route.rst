===============================
003: engine routing and views
===============================

From the clock tree of run 002 the engine was routed and finished with ``make grt-engine``,
``make route-engine`` and ``make final-engine``, its views for the top written with ``make
engine-final-views``, and the layout and timing groups of sign-off run with ``make
signoff-engine-layout``, then the decks with ``make signoff-engine-decks``. Every stage keeps
its database under ``build/scale_engine/flow/results``. Figures per stage come from ``make
engine-figures STAGE=...``, which times the saved database at the slow and fast corners.

The whole chain from the placed database to the GDS took under a minute on 8 threads: 12 s
for the clock tree and its repair, 6 s for global routing with repair, 4 s for detailed routing,
the rest for fill, extraction and the GDS merge. The three views took 15 s and the sign-off
runs about 3 and 4 minutes.

Global route
------------

The first routes overflowed by 811 tracks on 767 gcell edges, and the congestion iterations
cleared all of it. The tightest area, at (116, 60) um in
the middle of the logic, fills 79% of what detailed routing can use. Setup had 11 ps left at
the slow corner, so we went on to detailed routing. Repair at this stage added 495 hold
buffers: the routed clock wires moved hold slack at the fast corner from 10 ps to 5.5 ps, under
the 10 ps margin, and the repair padded those ends again.

Detailed route
--------------

The router started with 2,005 violations (1,768 of them M2 spacing) and reached zero in the
fifth iteration. It routed 143,400 um of wire on M2 to M6, nothing on M1 or above M6.

==================  =====  =====  =====  ========  ===  ======  =======  ======
stage               setup  TNS    hold   overflow  DRC  cells   um2      SLVT %
==================  =====  =====  =====  ========  ===  ======  =======  ======
clock tree          6.5    0      10.0                  23,955  4,132.8  8.6
global route        11.2   0      10.0   0              24,450  4,181.3  8.4
final, extracted    14.1   0      8.7    0         0    24,450  4,181.3  8.4
sign-off            19.8   0      8.6              0    24,450  4,181.3
==================  =====  =====  =====  ========  ===  ======  =======  ======

Setup is the worst slack at the slow corner and hold at the fast corner, both in ps. Cells
leave out the four DoG buffers, taps, fill and decaps. They include 2,357 hold buffers and
255 clock buffers. Area is standard-cell area.

Sign-off
--------

Every group that was run passed. From the layout run:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 104 s
   PASS  slack        36 of 36 items passed, 82 s
           note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
   PASS  clocks       10 of 10 items passed, 190 s
   figures: ... setup_slack_ns=0.01979 hold_slack_ns=0.008566 timed_endpoints=24472 ...
   SIGNOFF PARTIAL scale_engine (not signed off): 12 passed; not applicable: antenna; ...

and from the decks:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 56 s
   PASS  drc          3 of 3 items passed, 181 s
           note: the deck ran on 47 of the die's 231 windows; --seed draws others
           note: 16569 markers lie in 11 rules that stock blocks break too, and are not judged

=======  =========  ========  =========  ========
corner   setup ps   TNS ps    hold ps    TNS ps
=======  =========  ========  =========  ========
slow     19.8       0         22.2       0
typical  271.2      0         14.9       0
fast     402.0      0         8.6        0
=======  =========  ========  =========  ========

These are the functional mode's figures. The shift mode has the same hold and over 6.2 ns of
setup. Sign-off measured 34.6 ps of clock skew, 7.1 ps between the registers at the ports,
232 ps of latency at the slow corner and 27.6 ps of clock slew. Slack on paths through the
DoG buffers is an estimate, because the macros have a typical view only.

The views in ``build/scale_engine/flow/results/views`` come from the final database with its
extracted parasitics, one session a corner, from the constraints without their driving cells.
The engine's clock to output on ``cand_valid`` reads 335 ps in the slow view, 237 ps in the
typical and 181 ps in the fast one.

What was not run
----------------

The other sign-off groups (bench, equivalence, power and IR drop, crossings and the rest) were
left out of these two runs. The flow's own static IR estimate gave 5.0 mV of worst drop on each
rail, 0.8% of 0.63 V, against the engine's share of 1%; sign-off's ``ir`` check was not run.
The decks ran on a sample of windows, as sign-off does by default for a die this size.
