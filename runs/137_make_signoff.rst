===============================================================
137: one make signoff from a clean clone, on the new top layout
===============================================================

``make signoff`` ran once on a fresh clone of commit b412671 with an empty build folder. It
rebuilt every level from the RTL, made both late changes on the routed databases, judged the
five configurations with ``--record`` and ran the project's own scripts on every revision. The
layouts came out identical to those of runs 135 and 136 in the project's checkout (the same
SHA-256 of each ``6_final.def``). Two earlier starts of the same run were stopped: with all
three tops judged side by side, the three runs were killed for memory after about four
minutes, and with the layout-free checks beside the engines' runs, a formal proof timed out at
its 300 s limit (it takes 120 s alone). The Makefile now judges the tops one at a time and runs
those checks first.

=====================  ======  =====  ==================================================
step                   result  s      figures
=====================  ======  =====  ==================================================
engine-build           PASS    91     synthesis, flow to GDS, views
top-build              PASS    190    synthesis, flow to GDS; global route ends with no
                                      edge over the adjusted capacity
eco-build              PASS    93     both changes: synthesis, patch, route, GDS
eco-count              PASS    3      eco1 top 88, eco2 engine 84, eco2 top 0
floorplan-measure      PASS    3      channels 11.88 um, straps on M8 and M9 only
xcheck                 PASS    3      no control output unknown after reset
formal                 PASS    120
slvt                   PASS    1      engine 8.6%, top 12.6%, block 10.3%
engine-signoff         PASS    962    SIGNOFF PASS, 28 checks; setup +21.7 ps (SS),
                                      hold +9.1 ps (FF), IR 0.39% / 0.48%
eco2-engine-signoff    PASS    965    SIGNOFF PASS, 28 checks; the same timing
top-signoff            PASS    1726   SIGNOFF PASS, 28 checks; setup +105.6 ps, hold
                                      +7.0 ps (SS), IR 1.78% / 1.61%, 282.4 mW, DRC 0
flat-timing            FAIL    1000   func FF hold -0.80 ps at one endpoint; the other
                                      three sessions pass
clock-report           PASS    703    port skew 24.3 ps, engines' flops 28.0 to 29.8 ps
                                      ahead of the top's at SS
eco1-top-signoff       PASS    1752   SIGNOFF PASS, 29 checks; setup +104.9, hold +7.0
                                      ps
eco1-flat-timing       FAIL    1146   func FF hold -0.85 ps at the same endpoint
eco1-stage-margin      PASS    190    score update +104.9 ps
scan-shift             PASS    1473   18 chains at the top, 4 in the engine
hold-buffers           PASS    10     engine 668, top 2,309 hold cells
stage-margin           PASS    213    local maximum +154.9 ps, score update +144.1 ps
eco2-top-signoff       PASS    1974   SIGNOFF PASS, 29 checks; setup +105.6, hold +7.0
                                      ps
eco1-scan-shift        FAIL    1341   chain 5 cut after 1,697 flops, at a new mux
eco2-flat-timing       FAIL    897    func FF hold -0.16 ps at the same endpoint
eco2-stage-margin      PASS    150    local maximum +90.2 ps
eco2-scan-shift        PASS    1237   18 chains at the top, 4 in the engine
handoff                PASS    73     base, eco1 and eco2, both levels each
=====================  ======  =====  ==================================================

The run took 155 minutes of wall time (21 steps passed, 4 failed), with the project's CI on a clean clone of commit
952965f beside it for its first 16 minutes (12 passed). Every sign-off run ended in SIGNOFF
PASS. Short excerpts of the reports::

   scale_engine:       SIGNOFF PASS scale_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   tld:                SIGNOFF PASS tld: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   scale_engine_eco2:  SIGNOFF PASS, 28 passed
   tld_eco1:           SIGNOFF PASS tld_eco1: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   tld_eco2:           SIGNOFF PASS, 29 passed
   tld ir:             drop/VDD 1.78 % (at most 2), 12.5 mV; drop/VSS 1.6119 % (at most 2), 11.3 mV
   tld clocks:         port_skew/func/SS/clk_core 0.024263 ns (at most 0.04545), 0 of 173 port registers over

In the clone the ``lock`` check had no locked limits to compare with and was not applicable.

Timing per mode and corner (sign-off, ps):

============  =========  =========  =========  =========  =========  =========
level         func SS    func SS    func FF    func FF    shift SS   shift FF
              setup      hold       setup      hold       setup      hold
============  =========  =========  =========  =========  =========  =========
engine        +21.7      +25.2      +396.9     +9.1       +6,242     +9.1
top           +105.6     +7.0       +315.2     +9.5       +5,561     +9.5
eco1 top      +104.9     +7.0       +314.6     +9.5       +5,561     +9.5
eco2 top      +105.6     +7.0       +315.2     +9.5       +5,561     +9.5
============  =========  =========  =========  =========  =========  =========

No slack of the sign-off runs is negative, so every TNS is zero there.

Misses
======

Flat timing failed on every revision at FF in functional mode, on one endpoint:
``lamp_tready`` to ``u_map.u_lamps.read_pointer[0]``, -0.80 ps in the base, -0.85 ps in eco1 and
-0.16 ps in eco2. The top's own sign-off passes the path. In the flat session the input delay
counts from the mean arrival over all 32,175 ``clk_core`` register pins, the engines' 23,204
included, and the clock report shows the engines' flops clocked 15.4 to 17.5 ps ahead of the
top's at FF and 28.0 to 29.8 ps at SS (run 128 had 20.5 ps at SS). The reference of the path's
input delay thus lies at 276.0 ps, where the top's own run counts from 310.9 ps, and a path
with about 35 ps of hold at the top comes out 0.8 ps short. The cause lies in the top's tree,
which reaches each engine clock pin about 25 ps earlier at SS than the engine's view asks
(294 ps against 550.6 - 231.9 = 318.7 ps). The fix is a delay at each engine clock pin after the
tree, with the top and both revisions routed and judged again. It stands in ``signoff/pending``
under ``flat-timing``.

The eco1 scan shift failed because chain 5 ran through one of change 1's new muxes: a repair
buffer on an addend net drove a second buffer that fed the next flop's scan input, and the ECO
stage looked for scan inputs one buffer deep only. It now follows buffers to any depth (run
138).

The hold cells at the top rose from 1,244 (run 127) to 2,309 on this layout, 465 of them on
SRAM inputs, where the SRAM clock taps now lead the registers that feed them by up to 59.4 ps.
That target asks for the fewest and has no bound, and the SRAM taps were not chosen again.
