========================================================================
146: make signoff with the 1.2 GHz grade, cut off before its last steps
========================================================================

One ``make signoff`` ran on a clean clone of commit e782403 with the locked limits beside it,
the first to build and judge the 1.2 GHz grade with the three 1.1 GHz revisions. The machine
was shut down 3 h 5 min into the run, while the eco2 top's sign-off ran, and the build folder
was lost with it. The run therefore decides nothing on its own: its figures stand as the
grade's state before the SRAM clock tap fix of run 147, and the whole run is repeated on the
fixed scripts as run 148.

Layouts
=======

SHA-256 of each ``6_final.def`` (first 16 digits):

=====================  ======================  ==================================
layout                 ``6_final.def``         against release 2.1 (run 144)
=====================  ======================  ==================================
base engine            ``c3a2e4e9005b1c24``    same
base top               ``3a5a8edb3c3b7a56``    same
eco1 top               ``8f131f2ab5881be2``    same
eco2 engine            ``0ad40771d3ada8ed``    same
eco2 top               ``3a5a8edb...``         same (the base database)
grade engine           ``2fad4ccbb22a2845``    new; as run 145
grade top              ``09c75ddef908c8af``    new; as run 145
=====================  ======================  ==================================

Steps
=====

The 27 steps that finished all passed; wall time in seconds:

::

   PASS engine-build (90)          PASS engine-signoff (1001)
   PASS top-build (201)            PASS eco2-engine-signoff (1054)
   PASS eco-build (114)            PASS grade-engine-signoff (893)
   PASS grade-build (347)          PASS top-signoff (1925)
   PASS eco-count                  PASS flat-timing (1474)
   PASS floorplan-measure          PASS clock-report (912)
   PASS grade-floorplan-measure    PASS grade-top-signoff (2646)
   PASS xcheck                     PASS grade-flat-timing (1197)
   PASS grade-xcheck               PASS scan-shift (1734)
   PASS formal (289)               PASS hold-buffers
   PASS slvt                       PASS stage-margin (197)
   PASS grade-slvt                 PASS grade-clock-report (801)
                                   PASS eco1-top-signoff (2066)

Not finished when the machine stopped: ``eco2-top-signoff``, the eco1 and eco2 revisions'
own scripts, ``grade-scan-shift``, ``grade-hold-buffers``, ``handoff`` and
``handoff-sdc-check``. The 1.1 GHz sign-off reports that finished read as in run 144, apart
from the time of the RTL simulation.

The grade at sign-off
=====================

Both whole sign-offs of the grade gave SIGNOFF PASS with ``--record`` (engine 28 checks
passed and 6 with nothing to judge, top 29 and 5). Figures in ps, power at the workload:

==========================  ===================  ===================
figure                      engine               top
==========================  ===================  ===================
func setup, SS              +17.1                +34.9
func hold, SS               +23.1                +29.7
func setup / hold, TT       +236.9 / +13.1       +173.2 / +17.4
func setup / hold, FF       +354.3 / +5.6        +233.9 / +8.6
shift setup SS / hold FF    +6,256.3 / +5.6      +5,845.1 / +8.6
power                       42.26 mW             309.37 mW
leakage                     0.559 mW             1.944 mW
IR drop VDD / VSS           0.41% / 0.44%        1.94% / 1.77%
cells                       23,411               78,241
SLVT share                  9.2%                 7.3% (block 8.3%)
clock skew / port skew      33.3 / 14.7          41.6 / 16.9
==========================  ===================  ===================

The worst paths are those of run 145: the engine's divider remainder ripple at SS setup (34.8
ps of negative skew) and its ``cfg_data[27]`` input at FF hold; at the top, ``lamp_tready`` to
the lamp FIFO's output record at SS setup and a ``hclk`` register word at FF hold, with the
worst ``clk_core`` hold path at +9.7 ps.

Flat timing of the grade across the hierarchy (every TNS zero, no unconstrained endpoint):
func SS setup +7.06 ps (``lamp_tready`` to the lamp FIFO's output record), func SS hold +23.1
ps, func FF setup +211.1 ps, func FF hold +6.09 ps (engine 0's DoG buffer assembly into its
SRAM), shift SS setup +5,814.7 ps, shift FF hold +6.09 ps. At the engine boundary, setup kept
+157.0 ps (``spine_col_data[64]`` into engine 3) and hold +61.7 ps.

The grade's clock report gave the registers' mean ``clk_core`` insertion at 517.0 ps (SS) and
the SRAM clock pins' at 249.3 ps, and the top held 17,291 hold cells, 15,535 of them on paths
from the top's SRAMs. That finding is the cause worked out in run 147.

Release runs beside it
======================

``signoff run --release`` on the same databases gave SIGNOFF PASS for ``scale_engine`` (29
checks), ``scale_engine_eco2`` (30) and ``scale_engine_1200`` (29). The first ``tld`` release
run was killed for memory while a whole top sign-off ran at full thread count beside it; it and
the other tops' release runs did not finish before the machine stopped. No release was stated
from this run.

Memory
======

Three engine sign-offs at once ran out of memory in the routing check (seen in a trial before
this run), which is why commit e782403 runs the grade's engine beside the first top instead.
A top's sign-off beside a release run of a top at 3 threads peaked at 42.8 GB of the
machine's 47.

CI
==

The project's CI passed on a clean clone of commit e782403 with an empty ``HOME`` beside this
run: 12 steps passed in 23.8 minutes.
