==========================================================================
149: first-beat gate and commit handshake, and make signoff of every level
==========================================================================

The testbench's errors, resets and reset_window commit runs failed on the top's RTL at the ports.
Frames stalled after their first beat: 105 cycles in frame 1 of the frame_cut case, 1,015
cycles after a core reset with a commit pending, and up to 3,932 cycles when a commit request
reached the core as frame 1's first beat was taken. A commit written after ``hresetn`` had cut
a clear pass was acknowledged without its load, so frame 0 read ``SNAP_CANDIDATES`` 0 instead of 1.
We mended both faults in the top's RTL (commit 75c61bb). One ``make signoff`` on a clean clone
of commit 66a2316 then rebuilt every level of the three revisions and of the 1.2 GHz grade: every
1.1 GHz level it judged passed, and the grade's top failed one item of port skew, so we stopped
the run after the eco1 top's sign-off and mended the grade (run 150).

Causes and fixes
================

The unpacker raised ``raw_tready`` a cycle ahead from its next state and did not know whether
the beat that it would take carried ``raw_tuser``. Inside a frame, or in the excess of a long
line, it took any beat, so a first beat that came early was taken and then waited in the beat
register until the zero fill and the previous frame's markers were done. For a first beat it
read the start conditions at the ready decision and again one cycle later at classification,
so a commit request that arrived in between turned a taken beat into a held one, and the line
store counted as idle with that beat in its register, so the commit started behind it. After a
core reset the request synchronizer restarts at 0, so for two cycles a pending commit was not
seen and the first beat was taken before it.

Now a register notes the beat that waits at the port (valid and not taken, so the stream rules
keep it there), and ``raw_tready`` rises only for such a beat. A first beat is taken only
where the previous frame's markers are in and no commit is pending or being applied, and it is
then classified without reading those conditions again. In mid-frame it stays at the port and
starts the zero fill from there. From the cycle in which ``raw_tready`` is high until a taken
first beat has started its frame or been discarded, the line store is not idle, so no commit
can start. The commit unit holds frame starts for the two cycles after the core reset.

The commit unit treated a fall of the request as a cut only in the load and the three settle
cycles after it. A fall in the clear pass was ignored, and the acknowledge state took whatever
request was high when the pass ended, which after ``hresetn`` was the next commit. Now a fall in
the clear pass moves to ``STATE_CLEAR_CUT``. The loaded configuration stays valid, the pass
finishes, and the unit returns to idle without an acknowledge. The next request then starts
a full load. The register file's side and the snapshot handshake already wait for the other
side's signal to fall before a new request, and the 16 ns minimum reset covers the
synchronizers, so neither changed.

Tests
=====

The three runs that the testbench added fail on the RTL before the fix and pass after it, in
both simulators (the simulator's own runs and sign-off's bench in Verilator), at 0.909 and
0.833 ns:

=============================  ==============================================  =========
run                            before the fix                                  after
=============================  ==============================================  =========
``errors`` (seed 1)            beat taken 105 cycles after the one before it   pass
                               inside a frame (frame 1 of ``frame_cut``)
``resets`` (seed 2)            beat taken 1,015 cycles after the one before    pass
                               it inside a frame
``reset_window commit``        frame 0 ``SNAP_CANDIDATES`` 0x00000000, the     pass
(seed 3)                       case expects 0x00000001
=============================  ==============================================  =========

The ``reset_window`` run stops at the clear-pass fault, so its race part (a commit whose request
reaches the core in each of 16 cycles around frame 1's first beat) ran only on the fixed RTL.
On the fixed RTL all twelve bench runs pass in the simulator at both periods, and sign-off's
bench passes 16 of 16 items on ``tld`` and ``tld_1200``; before the fix it passed 13 of 16 on
both. The late changes' bench runs pass too (12 of 12 in the simulator at both periods, 16 of
16 items on ``tld_eco1`` and ``tld_eco2``), with their testbench patches regenerated on the new
testbench. The formal proofs pass (``make formal``), with the commit unit's mutant patches
regenerated on its new header.

Mutants: the draw of the top's sign-off keeps the survivors 7, 11, 20, 24, 91 and 94, and adds
108, ``~beat_last`` inverted in ``long_after_next``. That mutant takes the first excess beat
of a frame's last long line one cycle later, which ``raw_tready`` shows but no check of the
bench times. It stays open (design review, row M1). The control score is 85.0% (limit 70%)
and all mutants 86.7% (limit 85%).

Synthesis gives the top 40,302 cells (39,383 before): 4 more flops (the port's valid and
``raw_tuser`` register and the two reset settle flops), and a mapping that differs throughout
the netlist (369 more ``INVx1``, 291 more ``AO32x1`` in RVT, 154 fewer in LVT). With the line
store's idle term left as before, the count was 39,601.

The run
=======

``make signoff`` started at 20:50 on a clean clone of commit 66a2316 with the locked limits
beside it. These steps passed before we stopped it at 23:19, when the grade's top had failed:

::

   PASS engine-build (85 s)            PASS grade-engine-signoff (1152 s)
   PASS top-build (181 s)              PASS top-signoff (2423 s)
   PASS eco-build (100 s)              PASS flat-timing (1194 s)
   PASS grade-build (275 s)            PASS clock-report (861 s)
   PASS eco-count (3 s)                FAIL grade-top-signoff (2211 s)
   PASS floorplan-measure (3 s)        PASS grade-flat-timing (1043 s)
   PASS grade-floorplan-measure (2 s)  PASS scan-shift (1944 s)
   PASS xcheck (4 s)                   PASS hold-buffers (11 s)
   PASS grade-xcheck (3 s)             PASS grade-clock-report (802 s)
   PASS formal (376 s)                 PASS stage-margin (209 s)
   PASS slvt (1 s)                     PASS eco1-top-signoff (2104 s)
   PASS grade-slvt (1 s)
   PASS engine-signoff (1000 s)
   PASS eco2-engine-signoff (1036 s)

Not run: the eco2 top's sign-off, the eco1 and eco2 scripts, the grade's scan shift and hold
buffers, and the hand-off. The grade's top gave 28 passed and one failed::

   FAIL  clocks       15 of 16 items passed, 985 s
           fail port_skew/func/SS/clk_core: 0.04688 ns (at most 0.04165),
           u_map.bank_slice[3].u_bank.data_high[16]$_DFF_P_/CLK at 0.4714, mean 0.4245;
           2 of 178 port registers over

Layouts
=======

SHA-256 of each ``6_final.def`` (first 16 digits): the engines are those of release 3.0, and
every top is new.

================  ======================  =============================
layout            ``6_final.def``         against release 3.0
================  ======================  =============================
base engine       ``c3a2e4e9005b1c24``    same
eco2 engine       ``0ad40771d3ada8ed``    same
grade engine      ``2fad4ccbb22a2845``    same
base top          ``469e12abd8d350ef``    new (was ``3a5a8edb3c3b7a56``)
eco1 top          ``11b6277e6f0c05ea``    new (was ``8f131f2ab5881be2``)
grade top         ``520d5b4df6dd3060``    new, failed port skew
================  ======================  =============================

The base top
============

Figures of the top's whole sign-off, before (release 3.0, run 148) and after:

===========================  ===================  ===================
figure                       release 3.0          run 149
===========================  ===================  ===================
setup, func, SS              +70.8 ps             +119.5 ps
hold, func, FF               +8.2 ps              +9.1 ps
shift setup, SS              +5,777 ps            +5,922 ps
synthesized cells            39,383               40,302
placed cells                                      60,621
hold cells                   1,342                469
power at the workload        282.27 mW            281.95 mW
IR drop VDD / VSS            1.78% / 1.61%        1.77% / 1.61%
port skew, clk_core, SS      23.1 ps              23.0 ps
flat func FF hold            +1.15 ps             +9.09 ps
===========================  ===================  ===================

The worst setup path is now ``u_line_store.u_unpacker.pixel_gain[9]`` into the white balance
product (+119.5 ps), and the worst hold path at FF a scan link between two map bank write
registers (+9.1 ps). The top's 469 hold cells are 246 on scan links across leaves, 14 on SRAM
inputs and 209 functional, and the SRAMs' clocks lead the registers that feed them by 5.1 to
63.0 ps. Flat timing gives func SS setup +21.67 ps (a tap product of engine 2's horizontal
filter) and hold +25.21 ps, FF hold +9.09 ps on a scan link between two of engine 2's
configuration registers (+9.1 ps in the engine's own sign-off), and shift SS setup +5,909.6
ps, with no unconstrained endpoint. The thin flat hold margin of the port path ``lamp_tready``
to the lamp FIFO (+1.15 ps in release 3.0) is gone: the engines' registers now come 12.7 to
13.1 ps after the top's at SS, where they came 14.5 to 17.0 ps ahead. The scan shift flushed
18 chains, 34,801 scan flops.

The eco1 top passed its whole sign-off (30 checks, ``record`` written). ``make eco-count`` gave
88 cells added in the eco1 top and none moved, 84 added in the eco2 engine, and none in the
eco2 top. The late changes' stages keep +154.9 ps (engine) and +155.7 ps (top) in the base.
