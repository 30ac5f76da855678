=====================================================================
142: one make signoff from a clean clone, every step passes
=====================================================================

``make signoff`` ran once on a fresh clone of commit ff65fa7 with an empty build folder, on a
newly installed machine. It rebuilt both levels from the RTL, made both late changes on the
routed databases, judged the five configurations with ``--record`` and ran the project's own
scripts on every revision. The layouts came out identical to those of runs 139 and 140 in the
project's checkout (the same SHA-256 of each ``6_final.def``: engine c3a2e4e9, top 3a5a8edb).
``signoff/pending`` was empty, since flat timing had passed on the delayed engine clock pins
(run 139), and this run confirms it in all three revisions.

=====================  ======  =====  ==================================================
step                   result  s      figures
=====================  ======  =====  ==================================================
engine-build           PASS    93     synthesis, flow to GDS, views
top-build              PASS    172    synthesis, flow to GDS; global route ends with no
                                      edge over the adjusted capacity
eco-build              PASS    108    both changes: synthesis, patch, route, GDS
eco-count              PASS    4      eco1 top 88, eco2 engine 84, eco2 top 0
floorplan-measure      PASS    3      channels and spine 11.88 um, straps on M8 and M9
                                      only
xcheck                 PASS    4      no control output unknown after reset
formal                 PASS    283    every proof passes, every visible task fails
slvt                   PASS    1      engine 8.6%, top 7.1%, block 8.0%
engine-signoff         PASS    976    SIGNOFF PASS, 27 checks; setup +21.7 ps (SS),
                                      hold +9.1 ps (FF), IR 0.39% / 0.48%
eco2-engine-signoff    PASS    977    SIGNOFF PASS, 28 checks; the same timing
top-signoff            PASS    1452   SIGNOFF PASS, 28 checks; setup +70.8 ps (SS), hold
                                      +8.2 ps (FF), IR 1.78% / 1.61%, 282.3 mW, DRC 0
flat-timing            PASS    909    func FF hold +1.15 ps, the other three sessions
                                      +0.39 ps and more
clock-report           PASS    678    port skew 23.1 ps, engines' flops 14.5 to 17.0 ps
                                      ahead of the top's at SS
eco1-top-signoff       PASS    1647   SIGNOFF PASS, 29 checks; setup +70.8, hold +7.2 ps
eco1-flat-timing       PASS    985    func FF hold +0.80 ps
eco1-stage-margin      PASS    163    score update +81.9 ps
scan-shift             PASS    1369   18 chains at the top, 4 in the engine
hold-buffers           PASS    9      engine 668, top 1,342 hold cells
stage-margin           PASS    155    local maximum +154.9 ps, score update +102.0 ps
eco2-top-signoff       PASS    1670   SIGNOFF PASS, 29 checks; setup +70.8, hold +8.2 ps
eco1-scan-shift        PASS    1240   18 chains at the top, 4 in the engine
eco2-flat-timing       PASS    777    func FF hold +1.57 ps
eco2-stage-margin      PASS    119    local maximum +90.2 ps
eco2-scan-shift        PASS    1180   18 chains at the top, 4 in the engine
handoff                PASS    47     base, eco1 and eco2, both levels each
=====================  ======  =====  ==================================================

The run took 143 minutes of wall time, and all 25 steps passed. The project's CI ran on a clean clone of the
same commit with an empty ``HOME`` beside it for its first 27 minutes (12 passed, 26.6
minutes). Short excerpts of the reports::

   scale_engine:       SIGNOFF PASS scale_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   scale_engine_eco2:  SIGNOFF PASS scale_engine_eco2: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   tld:                SIGNOFF PASS tld: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   tld_eco1:           SIGNOFF PASS tld_eco1: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   tld_eco2:           SIGNOFF PASS tld_eco2: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   tld ir:             drop/VDD 1.7799 % (at most 2), 12.5 mV; drop/VSS 1.6119 % (at most 2), 11.3 mV
   tld clocks:         port_skew/func/SS/clk_core 0.023065 ns (at most 0.04545), 0 of 173 port registers over
   tld routing:        0 of 64213 signal nets open, 0 shorts, 0 nets above M7
   tld lvs:            0 of 64215 nets open, 0 shorts, 0 of 336 ports lack their label
   scale_engine ir:    drop/VDD 0.39086 % (at most 1), 2.74 mV; drop/VSS 0.47986 % (at most 1), 3.36 mV
   scale_engine clocks: port_skew/func/SS/clk_core 0.0072404 ns (at most 0.04545), 0 of 194 port registers over
   figures (tld):      setup_slack_ns=0.07081 hold_slack_ns=0.008166 power_mw=282.267 synth_cells=39383 wire_length_um=841143

In the clone the ``lock`` check had no locked limits to compare with and was not applicable.
The engine's base run counts one check fewer than its eco2 run because it freezes nothing.

Timing per mode and corner (sign-off, ps):

============  =========  =========  =========  =========  =========  =========
level         func SS    func SS    func FF    func FF    shift SS   shift FF
              setup      hold       setup      hold       setup      hold
============  =========  =========  =========  =========  =========  =========
engine        +21.7      +25.2      +396.9     +9.1       +6,242     +9.1
eco2 engine   +21.7      +25.2      +396.9     +9.1       +6,242     +9.1
top           +70.8      +19.3      +303.1     +8.2       +5,777     +8.2
eco1 top      +70.8      +19.3      +301.3     +7.2       +5,777     +7.2
eco2 top      +70.8      +19.3      +303.1     +8.2       +5,777     +8.2
============  =========  =========  =========  =========  =========  =========

No slack of the sign-off runs is negative, so every TNS is zero there.

Flat timing of both levels together (ps, every TNS zero):

============  =========  =========  =========  =========  =========  =========  =========
revision      func SS    func SS    func FF    func FF    shift SS   shift SS   shift FF
              setup      hold       setup      hold       setup      hold       hold
============  =========  =========  =========  =========  =========  =========  =========
base          +21.7      +19.3      +307.2     +1.15      +5,785     +19.3      +0.39
eco1          +21.7      +19.3      +306.1     +0.80      +5,785     +19.3      +0.41
eco2          +21.7      +19.3      +307.7     +1.57      +5,785     +19.3      +2.58
============  =========  =========  =========  =========  =========  =========  =========

The worst flat hold path at FF, in both modes, is the input ``lamp_tready`` to
``u_map.u_lamps.out_valid``. Its input delay counts from a clock arrival of 282.6 ps, and the
flop is clocked at 332.6 ps, 28 ps after the mean of the 32,175 register pins (304.8 ps), so
two hold cells give it +1.15 ps. Paths across the partition boundary, from the engines'
output FIFOs into the merge's skid buffers, keep +16.2 ps and more. Run 137's miss (-0.80 ps,
``lamp_tready`` to the lamp FIFO's read pointer) is gone, because the
engines' flops are now clocked 14.5 to 17.0 ps ahead of the top's at SS and 6.5 to 9.0 ps at
FF, against 28.0 to 29.8 ps and 15.4 to 17.5 ps before. Flat hold at FF keeps only 0.39 to
2.58 ps, against 7.2 to 9.1 ps in each level's own sign-off, and that thin margin is listed as
a weakness.

Clock report (flat, SS, ps): ``clk_core`` insertion delay 490.8 to 574.0 over 32,175 register
pins (mean 538.6, skew 83.2), engine clock pins 311.0 to 313.5, port registers 23.1 from the
mean at the top's own sign-off (limit 45.45); ``hclk`` 359.6 to 375.9.

Hold cells by the path they repair (``make hold-buffers``, routed databases):

==================  ========  ========  ========  ========  ========
level and run       scan      SRAM      function  crossing  total
==================  ========  ========  ========  ========  ========
engine, run 137     76        22        570       0         668
engine, this run    76        22        570       0         668
top, run 137        291       465       1,553     0         2,309
top, this run       278       185       878       1         1,342
==================  ========  ========  ========  ========  ========

Run 139 left 2,805 at the top, not classified. Run 140's repair on global routes, with
estimates read from the extraction rules, brought the count down to this layout's.

The setup margins kept for the late changes, at SS on sign-off's extracted parasitics, are
+154.9 ps in the engine's local-maximum stage and +102.0 ps in the top's score-update stage
(+76.2 ps on the paths into its ``write_lamp`` registers, which start outside the stage). With
the changes they are +90.2 ps (eco2) and +81.9 ps (eco1).

Not run: the release runs (``signoff run --release``), which last ran on the layouts of
release 1.0. The four-state reset check runs on the base only, since neither late change
touches a reset or a register.
