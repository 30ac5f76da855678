=====================
001: sizing synthesis
=====================

The engine was synthesized at five and seven taps (``make size-taps``) before the outline was
derived, and the top once with the engines as black boxes (``make synth-top``). Six taps were
not tried for the choice, because a kernel without a center tap gives no strict maximum for a
one-pixel lamp (design review row S6).

======  ===========  ======  ======  ========  =====
level   ``TAPS``     cells   flops   area um2  SLVT
======  ===========  ======  ======  ========  =====
engine  5            18,159  5,389   3,024.7   11.2%
engine  7            20,734  5,801   3,397.1   11.2%
top     (black box)  39,145  11,594  6,211.2   3.2%
======  ===========  ======  ======  ========  =====

Cells count standard cells only; the engine's four DoG buffers and the top's 14 SRAMs are
apart. Seven taps comes nearest the estimate of 24,000 cells per engine and stays in use.
The engine is 14% under that estimate, and the synthesis timing estimate meets 0.909 ns
with no spare.

The top is 2.3 times its estimate of 17,000 cells. The map alone is about 21,700 cells, of
which 6,200 are flops: each bank registers both macros' 256-bit read words at the macro, holds a
256-bit write register for forwarding, and the 16-beat lamp FIFO takes up to four lamps a
cycle. The register file holds about 2,600 flops of configuration and snapshot. Nothing was
cut or padded. The top stays within 1.5 times the specification's planned 34,000 cells.

Outline
-------

The engine core follows from the seven-tap netlist at 46% starting utilization::

   core area = (3,382.5 + 4 x 1,404.5) / 0.46 = 19,566 um2,  about 197.64 x 98.82 um

with die margins to 206.28 x 103.14 um. That netlist (3,382.5 um2) is the one the floorplan
was derived from. The area in the table above comes from a later synthesis of the same
RTL with small wrapper changes, 0.4% larger.

Scan chains
-----------

The seven-tap engine has 5,801 flops, 1,450 on each of its four chains. The top's
``clk_core`` flops add about 560 to each of the 16 ``clk_core`` chains, which come to about
2,010 flops, and its 2,624 ``hclk`` flops give two chains of about 1,310. The plan's chains of
about 1,100 assumed fewer flops. The pins are fixed at 16 and 2 by the port list, and this split
is already the one with the shortest longest chain, since chains never mix clocks.
