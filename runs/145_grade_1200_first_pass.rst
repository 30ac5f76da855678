========================================================================
145: the 1.2 GHz grade with the 1.1 GHz scripts
========================================================================

The grade was built first with nothing changed but the clock period: the base revision's RTL,
the 1.1 GHz block's floorplan, grid, flow settings and scripts, and ``clk_core`` at 833 ps in
the four constraint files that set it (flow and functional constraints of both levels). Both
levels were synthesized again at 833 ps and taken to GDS, the top over the grade's own engine
views. The aim was to read the worst paths at SS and plan the closure from them. They left
nothing to close.

Build
=====

Synthesis and layout took 5 min 50 s for both levels (8 threads). The grade's netlists differ
from the base revision's, because synthesis maps for the shorter period:

==============  ==========================  ==========================  ==================
level           synthesized cells           placed and routed cells     ``6_final.def``
==============  ==========================  ==========================  ==================
engine          21,015 (base 20,734)        23,411                      ``2fad4ccbb22a2845``
top             39,744 (base 39,383)        78,241                      ``09c75ddef908c8af``
==============  ==========================  ==========================  ==================

Synthesis estimated 6 ps (engine) and 2 ps (top) to spare at 833 ps. The flow's final report
gave worst slacks of +14.7 ps (engine) and +43.3 ps (top), against +14.6 and +58.4 ps at 909
ps, with TNS zero. The engine's starting utilization is 46.38% of its frozen core, within the
46% +/- 1 of the outline's derivation, and SLVT is 9.2% of the engine's cells, 7.3% of the
top's and 8.3% of the block's.

Sign-off
========

The engine took a whole sign-off run (``signoff/scale_engine_1200.toml``). Every check passed
but ``record``, since ``runs/signoff.csv`` had no row for the grade yet, and ``lock``, which the
scratch checkout without the locked limits beside it could not run. The top took the layout and
timing groups over the grade's engine views, then power and IR drop with the engine run's power.
DRC, LVS and the function checks of the top were left to run 146.

==========================  ===================  ===================
figure                      engine               top
==========================  ===================  ===================
func setup, SS              +17.1 ps             +34.9 ps
func hold, worst (FF)       +5.6 ps              +8.6 ps
shift hold, FF              +5.6 ps              +8.6 ps
power at the workload       42.26 mW             309.37 mW
IR drop VDD / VSS           0.41% / 0.44%        1.94% / 1.77%
==========================  ===================  ===================

The worst paths at SS, functional mode:

* Engine, +17.1 ps: ``u_refine.u_divider_y.remainder_2[2]`` to ``remainder_1[8]``, a carry
  ripple of 16 full adders (``FAx1`` in SLVT) and the quotient-bit AND that selects the next
  remainder. The launch flop is clocked at 248.8 ps and the capture flop at 214.0 ps after the
  period (1.047 ns less 0.833 ns), so the path pays 34.8 ps of negative skew.
* Top, +34.9 ps: the input ``lamp_tready`` (320 ps budget) to the enable of the lamp FIFO's
  output record, and, at the same slack, ``u_merge.previous_accepted`` to the merge's
  duplicate counter.

The worst hold paths at FF are the engine's input ``cfg_data[27]`` to its configuration
register (+5.6 ps) and, at the top, a path between two bits of one ``hclk`` register word
(``u_registers.window[3]...value[21]`` to ``value[4]``, +8.6 ps). The worst ``clk_core`` hold
paths at the top read +9.7 ps.

::

   setup_slack_func_SS_ns=0.017094 hold_slack_func_FF_ns=0.005617      (engine)
   Percentage drop  : 1.94 %                                            (top, VDD)
   Percentage drop  : 1.77 %                                            (top, VSS)
   note: each scale_engine counts with the 42.26 mW of its own run

IR drop
=======

The top's worst VDD drop lies on the rails of the map's 256x256 macros
(``u_map.bank_slice[1].u_bank.u_sram_low``, 0.6866 V at the first pass without the engines'
power, the same spot with it). Those macros' power rises from 5.0 to 5.5 mW with the clock,
and the drop rose from 1.78% to 1.94% of VDD, near the 2% limit but within it. The engines'
own power (4 x 42.26 mW) moves the worst point by 0.02 points only, because the engines feed
their current through their own M6 pins under the grid's M8 and M9 straps. No grid change was
made.

Decision
========

Every level met every target of the grade with the 1.1 GHz scripts, so none of the levers
(threshold voltage, sizing, placement of the filter trees or the map's recursive path, the
clock tree, the budgets between the levels) was applied, and no RTL patch was needed. The
grade keeps the 1.1 GHz flow settings and changes only ``CLK_CORE_PERIOD``. What stays thin is
the top's IR drop (0.06 points under the limit) and the engine's FF hold at its
configuration inputs (+5.6 ps). The whole sign-off of the grade, with the top's DRC, LVS and
function checks and the project's own scripts, is run 146.
