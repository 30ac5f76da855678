========================================================================
148: make signoff with the 1.2 GHz grade, and release 3.0
========================================================================

One ``make signoff`` ran on a clean clone of commit 37b255f with the locked limits beside it:
the three 1.1 GHz revisions and the 1.2 GHz grade, built from synthesis to GDS and judged, with
the SRAM clock taps of run 147. ``signoff run --release`` then ran on all seven configurations
with the databases of this run.

Layouts
=======

SHA-256 of each ``6_final.def`` in this run's build (first 16 digits):

=====================  ======================  ==========================================
layout                 ``6_final.def``         against release 2.1 (run 144) and run 147
=====================  ======================  ==========================================
base engine            ``c3a2e4e9005b1c24``    same as release 2.1
base top               ``3a5a8edb3c3b7a56``    same as release 2.1
eco1 top               ``8f131f2ab5881be2``    same as release 2.1
eco2 engine            ``0ad40771d3ada8ed``    same as release 2.1
eco2 top               ``3a5a8edb3c3b7a56``    same as release 2.1 (the base database)
grade engine           ``2fad4ccbb22a2845``    same as runs 145, 146 and 147
grade top              ``a13cb5f0ffaa1bf1``    same as the scratch build of run 147
=====================  ======================  ==========================================

The tap script changed between release 2.1 and this run, so the 1.1 GHz revisions were signed
off again in this run; their layouts and every figure that sign-off records came out as in
release 2.1.

The run
=======

``make signoff`` passed all 36 steps in 185 minutes (08:25 after a 05:20 start), with the
engines' release runs beside it from the base top's sign-off on, and the first two tops' release
runs beside its last steps. Wall time of each step:

::

   PASS engine-build (104 s)           PASS clock-report (647 s)
   PASS top-build (196 s)              PASS grade-flat-timing (980 s)
   PASS eco-build (102 s)              PASS scan-shift (1332 s)
   PASS grade-build (320 s)            PASS hold-buffers (8 s)
   PASS eco-count (4 s)                PASS stage-margin (164 s)
   PASS floorplan-measure (3 s)        PASS grade-clock-report (719 s)
   PASS grade-floorplan-measure (3 s)  PASS eco1-top-signoff (1789 s)
   PASS xcheck (3 s)                   PASS eco1-flat-timing (1024 s)
   PASS grade-xcheck (3 s)             PASS eco1-stage-margin (154 s)
   PASS formal (310 s)                 PASS grade-scan-shift (1284 s)
   PASS slvt (1 s)                     PASS grade-hold-buffers (8 s)
   PASS grade-slvt (1 s)               PASS eco2-top-signoff (1695 s)
   PASS engine-signoff (922 s)         PASS eco2-flat-timing (629 s)
   PASS eco2-engine-signoff (923 s)    PASS eco1-scan-shift (1179 s)
   PASS grade-engine-signoff (823 s)   PASS eco2-stage-margin (86 s)
   PASS top-signoff (1709 s)           PASS eco2-scan-shift (972 s)
   PASS flat-timing (1156 s)           PASS handoff (288 s)
   PASS grade-top-signoff (1788 s)     PASS handoff-sdc-check (156 s)
   36 passed, 0 failed

The 1.2 GHz grade
=================

Both whole sign-offs of the grade gave SIGNOFF PASS with ``--record``: the engine 28 checks
passed and 6 had nothing to judge (frozen, antenna, rebuilt, levels, faults, record), the top
29 and 5 (frozen, antenna, rebuilt, faults, record). ``record`` had nothing to compare yet,
since the grade had no recorded figures; this run wrote them into ``runs/signoff.csv``.
Figures in ps unless named, the top of run 146 (before the tap fix) beside:

==========================  ===================  ===================  ===================
figure                      engine               top                  top, run 146
==========================  ===================  ===================  ===================
func setup, SS              +17.1                +41.2                +34.9
func hold, SS               +23.1                +29.4                +29.7
func setup / hold, TT       +236.9 / +13.1       +185.5 / +17.2       +173.2 / +17.4
func setup / hold, FF       +354.3 / +5.6        +240.9 / +9.6        +233.9 / +8.6
shift setup SS / hold FF    +6,256.3 / +5.6      +5,809.0 / +9.6      +5,845.1 / +8.6
TNS, every mode and corner  0                    0                    0
power at the workload       42.26 mW             309.38 mW            309.37 mW
leakage                     0.559 mW             1.925 mW             1.944 mW
IR drop VDD / VSS           0.41% / 0.44%        1.94% / 1.77%        1.94% / 1.77%
cells                       23,411               62,538               78,241
hold cells                  999                  1,005                17,291
SLVT share                  9.2%                 7.8% (block 8.6%)    7.3% (block 8.3%)
clock skew / port skew      33.3 / 14.7          40.9 / 22.4          41.6 / 16.9
==========================  ===================  ===================  ===================

Excerpts of the grade's sign-off logs and reports (``make signoff``)::

   PASS  equiv        6 of 6 items passed, 122 s
   PASS  slack        36 of 36 items passed, 241 s
   PASS  lvs          7 of 7 items passed, 693 s
   PASS  power        4 of 4 items passed, 735 s
   PASS  ir           2 of 2 items passed, 1088 s
   PASS  drc          3 of 3 items passed, 1785 s
   SIGNOFF PASS tld_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS scale_engine_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup/func/SS 0.041204 ns (at least 0), u_merge.previous_slot[0]$_DFFE_PP_/QN to u_merge.duplicate_count[7]$_SDFFE_PP0P_/D
   hold/func/FF 0.0096 ns (at least 0), u_commit.cfg_data[73]$_DFFE_PP_/QN to u_line_store.u_row_store.word[0][21]$_DFFE_PP_/SI
   drop/VDD 1.9404 % (at most 2), 13.6 mV at u_map.bank_slice[1].u_bank.u_sram_low.u_ram (308.819, 267.648)
   drop/VSS 1.7687 % (at most 2), 12.4 mV at u_map.bank_slice[2].u_bank.u_sram_high.u_ram (344.243, 352.344)

Release runs::

   SIGNOFF PASS tld_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS scale_engine_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tld_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS tld_eco2: 31 passed; not applicable: antenna, rebuilt, faults

Worst paths at sign-off:

* Engine setup, SS, +17.1 ps: ``u_refine.u_divider_y.remainder_2[2]`` to ``remainder_1[8]``,
  the divider's 16-bit remainder ripple, with 34.8 ps of negative skew (run 145).
* Engine hold, FF, +5.6 ps: the input ``cfg_data[27]`` to ``config_data[27]``.
* Top setup, SS, +41.2 ps: ``u_merge.previous_slot[0]`` to the merge's duplicate counter
  ``duplicate_count[7]``. The port path from ``lamp_tready`` into the lamp FIFO, which bound the
  top in run 146, keeps more here and binds only at TT and FF (+185.5 and +240.9 ps).
* Top hold, FF, +9.6 ps: ``u_commit.cfg_data[73]`` to the scan input of a line-store word
  register (``u_line_store.u_row_store.word[0][21]``), the same in shift mode.

The top's VDD drop stays at 1.94% (13.6 mV) on the rails of ``u_map.bank_slice[1]``'s low
256x256 macro and VSS at 1.77% (12.4 mV) at ``bank_slice[2]``'s high macro: the drop follows
the macros' assumed power, which the tap fix does not change. The margin to the 2% limit stays
0.06 points (design review, row P1).

Clock tree and hold cells
-------------------------

The grade's clock report (``make grade-clock-report``) gives ``clk_core`` at the top's
registers 436.3 to 477.2 ps at SS (mean 453.9; 517.0 in run 146), and at the 14 top SRAMs'
clock pins 343.7 to 453.3 ps (mean 392.8; 249.3 in run 146). The hold-buffer report
(``make grade-hold-buffers``) gives each top SRAM's clock 2.8 to 56.8 ps ahead of the registers
that feed it (107 to 161 ps in run 146), against -28.1 to 59.0 ps in the 1.1 GHz top. The top's
1,005 hold cells are 301 on SRAM inputs, 127 on scan links across clock leaves, 4 on crossings
and 573 functional; the engine's 999 are 285, 96, 0 and 618.

Flat timing across the hierarchy
--------------------------------

``make grade-flat-timing`` reads the grade's top and four engine copies with their sign-off
parasitics. No endpoint is unconstrained, and every TNS is zero:

============  =========  =========  =========  =========  =========  =========
mode          SS setup   SS hold    FF setup   FF hold    boundary   boundary
                                                          setup SS   hold FF
============  =========  =========  =========  =========  =========  =========
func          +17.09     +23.10     +228.56    +6.09      +126.24    +26.25
shift         +5,797.56  +23.10     +6,398.81  +6.09      +5,797.56  +26.25
============  =========  =========  =========  =========  =========  =========

The worst flat setup path is the engine's divider ripple above, in all four engines alike, and
the worst across the boundary ``spine_col_data[53]`` into engine 3's column register. The worst
flat hold path at FF is inside engines 0 and 2: ``u_dog_buffer.assembly[78]`` into the DoG
buffer's high SRAM of row 1 (+6.09 ps, against +5.6 ps in the engine's own sign-off at its
input ``cfg_data[27]``). Across the boundary, hold is worst from engine 0's colour window delay
line into the merge's skid buffer scan input (+26.25 ps at FF). The grade's engines' registers
are clocked 8.8 to 10.3 ps after the top's on average.

Scan shift and the other scripts
--------------------------------

The grade's scan shift simulation (``make grade-scan-shift``) flushed all 18 chains of the top,
34,797 of 34,797 scan flops with the engines' chains inside, against the scan description it
wrote, and passed. The floorplan measure (engine starting utilization 46.38%), the SLVT share
and the four-state reset check passed on the grade's own netlists and layouts.

Hand-off
--------

``make handoff`` wrote the folders ``base``, ``eco1``, ``eco2`` and ``grade_1200``, each with
its engine and top views, plain SDC for every mode and corner and the scan description. The
manifests name commit 37b255f with local changes, which are the figures that this run's
sign-offs wrote into ``runs/signoff.csv``. The hand-off constraint check loaded every plain SDC
into a timer session of its own (32 sessions, none failed): the grade's slacks came within
0.06 ps of sign-off's at SS and 0.26 ps at FF, and the 1.1 GHz revisions' within 0.1 ps at SS
and 1.52 ps at FF, as in run 144.

The 1.1 GHz revisions
=====================

All five 1.1 GHz sign-offs gave SIGNOFF PASS with ``--record`` and the figures of release 2.1:
engine setup +21.7 ps and hold +9.1 ps (FF), top +70.8 and +8.2 ps, top IR drop 1.78% /
1.61%, power 38.46 mW (engine) and 282.27 mW (top). Flat timing gave func SS setup +21.67 ps
and hold +19.26 ps in every revision, and FF hold +1.15 (base), +0.80 (eco1) and +1.57 ps
(eco2), as in run 144. The late changes' stages kept +154.9 ps (engine) and +102.0 ps (top) in
the base, and +90.2 and +81.9 ps with the changes; ``make eco-count`` gave 84 cells added in
the eco2 engine and none moved. Hold cells: engine 668, top 1,342, as before.

Release 3.0
===========

``signoff run --release`` ran on the seven configurations in the clean clone, on the databases
of this run, three threads each. All seven gave SIGNOFF PASS, with the lock and the recorded
figures compared (``record`` passed on each, the grade's figures being those this run wrote):

=========================  ===============================================  ==========
configuration              verdict                                          wall time
=========================  ===============================================  ==========
``scale_engine``           SIGNOFF PASS, 29 passed                          40 min
``scale_engine_eco2``      SIGNOFF PASS, 30 passed                          43 min
``scale_engine_1200``      SIGNOFF PASS, 29 passed                          30 min
``tld``                    SIGNOFF PASS, 30 passed                          97 min
``tld_1200``               SIGNOFF PASS, 30 passed                          103 min
``tld_eco1``               SIGNOFF PASS, 31 passed                          114 min
``tld_eco2``               SIGNOFF PASS, 31 passed                          113 min
=========================  ===============================================  ==========

Release 3.0 is commit 3935d72. Its design, flow, constraint and sign-off files are those of
commit 37b255f, on which this run and the release runs ran; it adds the grade's recorded
figures in ``runs/signoff.csv`` that this run wrote and the release runs compared, the record
of run 146 and the grade top's routed picture. The three engines' release runs ran beside
``make signoff``'s tops, the four tops' from the last top's sign-off on, at most three at once.

Memory and time
===============

The run was scheduled as commit e782403 sets it: two 1.1 GHz engines side by side, then the
grade's engine beside the base top, then the other tops one at a time with each revision's
scripts beside the next top. The release runs of the engines ran beside the tops, three
threads each, and those of the tops from the last top's sign-off on, at most three at once.
The machine's memory in use peaked at 33.2 GB of 47 while the two 1.1 GHz engines were judged
side by side, and at 30.7 GB with three top release runs at once.

CI
==

The project's CI passed on a clean clone of commit 37b255f with an empty ``HOME``, beside this
run's first steps: 12 steps passed in 22.3 minutes. It passed again on a clean clone of commit
692d2bf (the records and documents of this run so far) beside the top release runs: 12 steps
in 17.9 minutes.
