=======================================
002: engine clock tree and SRAM taps
=======================================

The engine was placed with ``make place-engine`` (setup met at the slow corner) and its
clock tree built with ``make cts-engine``, first with the flow's stock tree settings and then
with skew bounded to 30 ps and the four DoG buffers' clock pins hung on the register tree
after it was built (``flow/scripts/pre_cts.tcl`` and ``flow/scripts/sram_clock_tap.tcl``).
Setup and hold were repaired at the slow and fast corners together, with the constraints read
again once the tree stood, so the port budgets count from the registers' real arrival. The
variants between the two flow runs were timed in scratch sessions on the same placement.
Slack below is from placement estimates.

Hold buffers
------------

The stock tree put the DoG buffers' clock pins on leaves like any register, about 40 ps
after the address and data registers that feed them at the fast corner. Their 50 ps input
hold then took 102 hold buffers. Most hold buffers were elsewhere, though: 1,319 of the
1,778 sit on scan shift paths (``QN`` to ``SI``). These miss the 10 ps hold margin by the
clock reconvergence pessimism of the 5% derates, about 10% of the diverging clock path,
plus the 8 ps hold uncertainty, so a tighter tree does not remove them.

The plan taps each SRAM about 50 ps ahead. We tried that first, and it moved the problem to
the read side. The macro's model is typical only, so its 218 ps clock to output stays the
same at the slow corner while the registers' clock latency nearly doubles there. An SRAM
50 ps early at the fast corner is about 100 ps early at the slow one, and the registers that
capture its read data then missed hold at the slow corner: 768 hold buffers on the
``captured_*`` registers, where the stock tree needed none.

The tap script therefore times a shortlist of taps (the twelve tree nets nearest the clock pin
and the four whose guessed arrival is nearest 50 ps ahead) and keeps, for each macro, the
one with the least hold shortfall over the whole block at the repair's margin. It chose:

.. code-block:: text

   u_dog_buffer.u_row0.u_sram_high.u_ram clocked -2.7 ps ahead of the 138 registers that feed it (fast corner)
   u_dog_buffer.u_row0.u_sram_low.u_ram clocked -1.7 ps ahead of the 138 registers that feed it (fast corner)
   u_dog_buffer.u_row1.u_sram_high.u_ram clocked 9.3 ps ahead of the 138 registers that feed it (fast corner)
   u_dog_buffer.u_row1.u_sram_low.u_ram clocked 8.1 ps ahead of the 138 registers that feed it (fast corner)

With the macros level with their registers, rather than 40 ps behind as in the stock tree,
their input hold needs 4 buffers instead of 102, and the read side keeps its margin. After
global routing the repair added 21 more at the macro inputs (run 003).

=============================================  ==========  ======  ======  ============  =========
tree (same placement)                          skew ps     setup   hold    hold buffers  at SRAMs
=============================================  ==========  ======  ======  ============  =========
stock (flow run)                               37.6        16.0    10.0    1,778         102
skew bound 15 ps (scratch)                     14.3        \-      \-      \-            \-
skew bound 30 ps, SRAMs in the tree (scratch)  26.8        17.3    10.0    1,779         142
bound 30 ps, taps 19 to 80 ps ahead (scratch)  32.7        17.7    10.0    2,215         0
bound 30 ps, taps 37 to 69 ps ahead (scratch)  32.7        16.9    10.0    2,671         0
bound 30 ps, taps balancing both (scratch)     32.7        2.4     10.0    2,030         0
bound 30 ps, least block shortfall (flow run)  32.7        6.5     10.0    1,862         4
=============================================  ==========  ======  ======  ============  =========

Setup is the worst slack at the slow corner and hold at the fast corner, in ps, after repair
and in the repair's own session. The row of 37 to 69 ps is the one with 768 buffers on the
read side. A bound of
15 ps lengthened the insertion delay from about 276 to 301 ps and left more registers under
the hold margin (1,608 against 1,496), because the derate pessimism grows with the latency,
so 30 ps was kept. That is also the spread that sign-off allows the registers at the ports.
Taking the SRAMs out of the tree before it is built changes the tree itself: with nothing
reconnected, 1,614 ends were under the margin against 1,504 with the SRAMs in it. That
spread, not the taps, accounts for most of the difference in the totals.

What stays open
---------------

The 1,300 to 1,500 scan hold buffers are the real cost. The chains are stitched by location
after the first global placement, before the tree exists, so neighbours in a chain often sit
on different leaves. Stitching again by clock leaf after the tree, or a smaller hold margin,
would cut them. Neither was tried here.
