===========================================
100 to 110: top clock tree and SRAM clocks
===========================================

The top's ``clk_core`` tree has to reach 8,974 registers, the 14 SRAM clock pins about
50 ps ahead of the registers that feed each macro, and the four engine clock pins ahead by
the engines' own insertion delay. The hold buffers count how well the SRAM lead works,
because the macros' 50 ps input hold falls on about 2,440 SRAM inputs.

Runs
----

100. The SRAM clock pins were taken off before the tree and tapped afterwards from the tree
     net whose edge came nearest the lead. The search read an infinite arrival on the
     macros' pins and hung all 14 on the root net. They were then clocked 100 to 230 ps
     before their registers, and repair added 14,555 hold buffers, the most it was allowed.
101. The same with the pins moved (run 100) and a rewritten tap search. The search still
     picked the root net. It also loaded the port's net with 14 far taps, which put 270 ps
     on every register's clock and left hold at -187 ps after 16,296 buffers.
102. The SRAM pins stayed on the tree as sinks. The tree builder gave each one a leaf
     buffer of its own, within 10 ps of the mean arrival at its feeding registers. Each
     such leaf buffer was then hung one level higher at a time until it led by 50 ps. Hold
     buffers fell to 3,185. The ``hclk`` tree had a 152 ps edge at a register, because
     the register-file region kept the tree's buffers out of the strip. The region is now
     dropped before the tree.
103. The tree builder had spent up to 150 ps of skew on the SRAM read paths, delaying
     their capture registers, which cost every path out of them (white balance, map write
     words). ``-max_skew 40`` bounds it. The lifted leaf buffers, though, now drove long
     wires on the tree's own nets, and those spread the registers' arrivals over 128 ps.
104. A lifted buffer becomes ``BUFx4_ASAP7_75t_R`` and moves beside its new net's load
     nearest the macro. A lift stops where that load lies more than 60 um from the pin.
     The registers' arrivals stay within 22 to 28 ps.

==============================  =======  =======  =======  =======  =======
figure                          100      101      102      103      104
==============================  =======  =======  =======  =======  =======
hold buffers                    14,555   16,296   3,185    2,868    1,949
worst hold slack (ps)           -6.3     -187.1   8.5      10.0     10.0
worst setup slack (ps)          -50.3    -101.3   -84.7    -107.7   -101.3
SRAM lead, fast corner (ps)     root     root     42-62    40-59    -7-49
==============================  =======  =======  =======  =======  =======

In run 104 the lead reached 40 ps or more on six macros and stayed under 15 ps on six,
where no net higher up lies within 60 um of the pin. The clock pin of both macro types is
the top pin of its edge, so from run 108 on the map's upper halves and the line store stand
upside down, which brings the clock pins to the bank logic and the row store's registers.
In the routed run 110 the lead is 42 to 66 ps on 11 macros, 16 ps on one, and -12 and
-7 ps on two (line store row 0 and map bank 0 low). Their inputs take the hold buffers
that the lead was meant to save. The tree stage added 3,088 hold buffers, and global
route repair 2,588 more. Setup after the tree fails only on the at-speed scan paths into
the engines.

Engine clock pins
-----------------

The engines' views carry ``min_clock_tree_path`` and ``max_clock_tree_path``, and the tree
builder reaches each engine pin early by that insertion delay. In run 110 the engine pins
arrive 273 to 276 ps ahead of the mean top register at the slow corner and 122 to 127 ps
ahead at the fast corner. The routed engine's views give 262 to 320 ps and 110 to 152 ps
over their range of edge rates.

Not checked
-----------

The leads are read from placement estimates. After routing they were not measured again.
The ``hclk`` tree was checked for its edge rate (37 ps) and skew (11 ps). Its insertion
delay of about 390 ps was left as it came. Why global route repair adds about as many hold
buffers again as the tree stage was not looked into.
