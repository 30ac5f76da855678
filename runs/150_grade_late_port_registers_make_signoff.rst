=====================================================================
150: the grade's late port registers, and make signoff of every level
=====================================================================

Run 149's whole sign-off of the grade's top failed one item. Sign-off holds every ``clk_core``
register on a port path, the scan chains' first and last flops among them, within 5% of the
period of the mean clock arrival, which is 41.65 ps at 833 ps:

::

   fail port_skew/func/SS/clk_core: 0.04688 ns (at most 0.04165),
   u_map.bank_slice[3].u_bank.data_high[16]$_DFF_P_/CLK at 0.4714, mean 0.4245;
   2 of 178 port registers over

``data_high[16]`` of bank slice 3 is the last flop of scan chain 12. The top's port clock step
gives a leaf that clocks port registers too early a buffer of its own, but leaves late ones to
the tree. After the grade's tree, five leaves clocked port registers 30 to 43.1 ps after the
mean at the placement estimate, among them the lamp FIFO's output registers and that chain end,
and the routed design added a few ps more. The 1.1 GHz tops, with 45.45 ps allowed, keep their
port registers within 27.6 ps after the tree and 23.0 ps at sign-off.

Fix
===

Where ``PORT_CLOCK_LATE_WINDOW`` is set, the step now feeds the buffer of each leaf that clocks
a port register more than that late from the net above its parent buffer, and then runs its
early rounds as before. Only buffers are passed over, so no leaf loses its clock gate or its
phase. The grade sets the window to 30 ps, and the 1.1 GHz tops leave it unset and are
unchanged (commit 3e68f81).

We tried moving the late registers themselves to the net above their leaf first. That loaded
the net, which drives the leaves of every other lamp register, and each move made the rest
later: with a window of 30 ps it moved 60 registers and the latest then came 116.5 ps after the
mean. Feeding the whole leaf from higher adds one buffer input to the net above. In a trial
build of the grade's top it moved five leaves in one round, and the port registers came to
-12.0 to +18.1 ps of the mean (481.1 ps) at the placement estimate. Sign-off's ``clocks`` and
``slack`` checks on that trial build passed: port skew 28.7 ps at SS against 41.65 ps (0 of 178
over), setup +54.6 ps, hold +8.9 ps.

The run
=======

``make signoff`` ran on a clean clone of commit 3e68f81 with the locked limits beside it, from
23:20 to 02:41 (201 minutes). The base top's clock tree stage ran again, since the port clock
script had changed, and gave run 149's layout, as did the engines and the late changes. Only
the grade's top came out new. The release run of ``tld`` on run 149's databases shared the
machine until 01:01, that of ``tld_eco1`` until we stopped it at 00:05 to leave the run the
cores, and a CI run from 23:38 to 00:18. Wall time of each step:

::

   PASS engine-build (0 s)             PASS clock-report (646 s)
   PASS top-build (161 s)              PASS grade-flat-timing (954 s)
   PASS eco-build (47 s)               PASS scan-shift (1525 s)
   PASS grade-build (194 s)            PASS hold-buffers (8 s)
   PASS eco-count (3 s)                PASS grade-clock-report (672 s)
   PASS floorplan-measure (2 s)        PASS stage-margin (138 s)
   PASS grade-floorplan-measure (3 s)  PASS eco1-top-signoff (1690 s)
   PASS xcheck (4 s)                   PASS eco1-flat-timing (944 s)
   PASS grade-xcheck (3 s)             PASS eco1-stage-margin (154 s)
   PASS formal (388 s)                 PASS grade-scan-shift (1465 s)
   PASS slvt (1 s)                     PASS grade-hold-buffers (10 s)
   PASS grade-slvt (1 s)               PASS eco2-top-signoff (1581 s)
   PASS eco2-engine-signoff (1281 s)   PASS eco2-flat-timing (682 s)
   PASS engine-signoff (1309 s)        PASS eco2-stage-margin (93 s)
   PASS grade-engine-signoff (1182 s)  PASS eco1-scan-shift (1358 s)
   PASS top-signoff (2300 s)           PASS eco2-scan-shift (1268 s)
   PASS flat-timing (1117 s)           PASS handoff (346 s)
   PASS grade-top-signoff (1774 s)     PASS handoff-sdc-check (180 s)
   36 passed, 0 failed

Layouts
=======

SHA-256 of each ``6_final.def`` (first 16 digits):

================  ======================  ==========================================
layout            ``6_final.def``         against run 149 and release 3.0
================  ======================  ==========================================
base engine       ``c3a2e4e9005b1c24``    same as both
eco2 engine       ``0ad40771d3ada8ed``    same as both
grade engine      ``2fad4ccbb22a2845``    same as both
base top          ``469e12abd8d350ef``    same as run 149, new against release 3.0
eco1 top          ``11b6277e6f0c05ea``    same as run 149, new against release 3.0
eco2 top          ``469e12abd8d350ef``    the base database
grade top         ``156f556b2e7fd7f1``    new, the trial build's layout
================  ======================  ==========================================

Verdicts
========

=====================  ================================================================
configuration          whole sign-off with ``--record``
=====================  ================================================================
``scale_engine``       SIGNOFF PASS, 28 passed
``scale_engine_eco2``  SIGNOFF PASS, 29 passed
``scale_engine_1200``  SIGNOFF PASS, 28 passed
``tld``                SIGNOFF PASS, 29 passed
``tld_eco1``           SIGNOFF PASS, 30 passed
``tld_eco2``           SIGNOFF PASS, 30 passed
``tld_1200``           SIGNOFF PASS, 29 passed
=====================  ================================================================

``record`` had nothing to compare on the tops, whose figures moved: the runs wrote them into
``runs/signoff.csv``. The engines' figures were those already recorded.

The grade
=========

Figures in ps unless named, release 3.0's grade (run 148) beside:

==========================  ===================  ===================  ===================
figure                      engine               top                  top, run 148
==========================  ===================  ===================  ===================
func setup, SS              +17.1                +54.6                +41.2
func hold, SS               +23.1                +22.4                +29.4
func setup / hold, TT       +236.9 / +13.1       +166.9 / +15.4       +185.5 / +17.2
func setup / hold, FF       +354.3 / +5.6        +225.0 / +8.9        +240.9 / +9.6
shift setup SS / hold FF    +6,256.3 / +5.6      +5,668.0 / +8.9      +5,809.0 / +9.6
power at the workload       42.26 mW             309.62 mW            309.38 mW
IR drop VDD / VSS           0.41% / 0.44%        1.95% / 1.76%        1.94% / 1.77%
synthesized / placed cells  21,011 / 23,411      39,679 / 61,139      / 62,538
hold cells                  999                  892                  1,005
SLVT share                  9.2%                 10.7% (block 9.8%)   7.8% (block 8.6%)
port skew, clk_core, SS     14.7                 28.7                 22.4
==========================  ===================  ===================  ===================

The worst setup path of the grade's top is the port path from ``lamp_tready`` into the lamp
FIFO's ``used`` count (+54.6 ps), and the worst hold path a scan link between two of bank 3's
write registers (+8.9 ps). The top's VDD drop stays on the rails of bank slice 1's low 256x256
macro, 13.7 mV, which leaves 0.05 points to the 2% limit (design review, row P1). The grade's
892 hold cells at the top are 218 on scan links, 55 on SRAM inputs and 619 functional, and its
SRAMs' clocks come from 13.2 ps after to 56.9 ps ahead of the registers that feed them.

Flat timing of the grade (``make grade-flat-timing``): func SS setup +17.09 ps, hold +22.35 ps;
FF setup +197.13 ps, hold +6.09 ps; shift SS setup +5,634.9 ps, FF hold +6.09 ps; no
unconstrained endpoint; across the boundary +122.6 ps of setup at SS and +24.5 ps of hold at
FF. The clock report gives the top's registers 394.4 to 479.5 ps at SS (mean 423.4, 453.9 in
run 148) and the engines' 36.0 to 41.0 ps after them on average (8.8 to 10.3 in run 148): the
engine pin buffers were set for the earlier tree, and the boundary paths keep their margins.
The scan shift flushed 18 chains, 34,801 scan flops, and the floorplan measure, SLVT share and
four-state reset check passed on the grade's netlists and layouts.

The 1.1 GHz revisions
=====================

The base and eco1 tops are run 149's layouts, and their sign-off figures are those of run 149
(setup +119.5 ps, hold +9.1 ps at FF, 281.95 and 281.97 mW, IR 1.77% / 1.61%). The eco2 top
gives the same timing and IR over the eco2 engine views, and 282.06 mW. Flat timing gives FF
hold +9.09 ps in every revision (+9.06 ps in eco2). The late changes' stages keep +154.9 ps
(engine) and +155.7 ps (top) in the base, and +90.2 ps (eco2 engine) and +155.7 ps
(eco1 top) with the changes. ``make eco-count`` gave 88 cells added in the eco1 top, 84 added
and 64 swept in the eco2 engine, and nothing moved.

Global routing of the tops ends with a few tracks over the adjusted capacity, each on a gcell
edge with free tracks left: 4 tracks on 3 edges in the 1.1 GHz top and 7 on 7 in the grade.
Detailed routing leaves no violation, and DRC and LVS pass at every level.

Hand-off
--------

``make handoff`` wrote the folders ``base``, ``eco1``, ``eco2`` and ``grade_1200``, each with its
engine and top views, plain SDC for every mode and corner and the scan description. The
manifests name commit 3e68f81 with local changes, which are the figures that this run's
sign-offs wrote into ``runs/signoff.csv``. The hand-off constraint check loaded every plain SDC
into a timer session of its own (32 sessions, none failed), and its worst slacks came within
0.3 ps of sign-off's at SS and at FF in every revision and in the grade.

CI beside the run
-----------------

A CI run (``bash .ci/run`` on a clean clone of commit 675e11d, empty ``HOME``) ran beside this
run from 23:38 to 00:18, with a release run also on the machine. Eleven steps passed, and
the formal step failed: ``spine_frame_start prove: TIMEOUT``. That proof took 275 s of process
time in this run's own ``make formal``, against a limit of 300 s, so its limit is now 900 s
(commit 3791647). Every other task of the formal step passed. After the run, CI on a clean
clone of commit d9daf5e, alone on the machine, passed 12 steps in 19.4 minutes, the formal step
in 357 s.

Release runs
============

On databases byte-identical to this run's, ``signoff run --release`` (three threads each) gave
SIGNOFF PASS on ``scale_engine`` (29 passed) and ``scale_engine_eco2`` (30 passed) with run
149's engines, and on ``tld`` (30 passed) with run 149's base top, the lock and the recorded
figures compared. The release runs of ``scale_engine_1200``, ``tld_1200``, ``tld_eco1`` and
``tld_eco2`` were not run (``tld_eco1``'s was stopped after 10 checks), so the mended design has
no release, and release 3.0 stays the last one.
