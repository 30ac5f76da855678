========================================================================
147: SRAM clock taps of the 1.2 GHz grade's top
========================================================================

The hold-buffer report of run 146 showed the grade's top with 17,291 hold cells, against
1,342 in the 1.1 GHz top. 15,535 of them sat on paths from the 14 top SRAMs, and the same
report gave those macros' clock 107 to 161 ps ahead of the registers that feed them (-28 to 59
ps in the 1.1 GHz top). Sign-off passed, since repair had mended every hold path, but the top
carried 17,100 more cells than it needed (78,241 against 62,538 below).

Cause
=====

Each top SRAM's clock pin comes off the tree before it is built and goes back on a buffer
tapped from the register tree. The tap script walks the tree down from the root net and
shortlists the nets near the macro and those whose arrival comes near the wanted lead. The
walk followed buffers only. At 833 ps the tree builder put an inverter (``INVx11``) right under
the top's root buffer, so the walk ended at the root net, which was then the only candidate
for all 14 macros:

::

   [INFO FLW-0965] u_map.bank_slice\[1\].u_bank.u_sram_low.u_ram clocked 93.6 ps ahead of the
   277 registers that feed it (fast corner), from clknet_0_clk_core, hold shortfall 391376 ps

Every candidate of every macro reported the same shortfall, because there was only one. The
typical-only SRAM view keeps its 218 ps clock-to-output at every corner, so data read that
early reaches the registers before their hold window closes, and post-route repair added
15,189 hold buffers.

Fix
===

The walk now passes inverters as well as buffers, tracks the phase, and keeps only nets in the
clock's own phase as candidates. The script stops with an error (FLW 972) when a macro is
offered no tap but the root. With the old walk and the new stop, the grade's top build fails
at the clock tree step with ``[ERROR FLW-0972] the tree below clk_core offers
u_line_store.u_row_store.row\[0\].u_sram.u_ram no tap but the root``.

Results
=======

Scratch build of commit 44a5fb7 (both grades rebuilt from synthesis, 8 threads):

==============================  =====================  =====================
grade's top                     run 146 (e782403)      this run (44a5fb7)
==============================  =====================  =====================
SRAM lead over the registers    107.0 to 160.6 ps      2.8 to 56.8 ps
hold buffers added after CTS    15,189                 487
hold cells, routed              17,291                 1,005
placed cells                    78,241                 62,538
SLVT share                      7.3%                   7.8%
flow worst slack, setup         +43.3 ps               +34.4 ps
``6_final.def``                 ``09c75ddef908c8af``   ``a13cb5f0ffaa1bf1``
==============================  =====================  =====================

The 1.1 GHz trees have no inverter, so their five layouts are unchanged (``6_final.def``
engine ``c3a2e4e9``, top ``3a5a8edb``, eco1 top ``8f131f2a``, eco2 engine ``0ad40771``), and
so is the grade's engine (``2fad4ccb``, 999 hold cells).

Not yet run on this layout: a whole ``make signoff``. Run 146, the clean ``make signoff`` of
commit e782403, was cut off before its last steps, so the figures of the grade's top before
this fix are those of the steps it finished (run record 146). The grade is judged on this
layout by the next whole ``make signoff`` (run record 148).
