=====================================================
136: change 1 on the new base layout
=====================================================

The late changes are scripts on the routed base, so the new top of run 135 takes them again.
Change 2 went through unchanged (84 cells added and 64 swept in the engine, none at the top).
Change 1 failed twice before it closed.

Scan inputs behind a buffer
===========================

The ECO stage stopped with ``hold31548 on _09373_ also feeds a scan input``. In the new layout
26 of the 64 addend nets reach their logic loads through a hold, repair or length buffer that
also drives the next flop's scan input. Moving the whole buffer to the new mux would put the
mux into the scan path, so the stage now leaves such a buffer on the register for its scan
input and moves its logic loads in its place, one level down. An inverter on that way still
stops the edit, since its loads would take the wrong polarity. The scan chains are thus those
of the base revision, which the scan shift simulation of each revision checks.

Select timing
=============

With the old decode (an inverter and a NAND2 on the class, an INVx3 for the other polarity,
each select driving all 16 muxes of a bank) the score-update stage came out at -76.6 ps. In the
new placement bank 2's addend bit 23 already had only 210.9 ps, because its adder input lies
four buffers away, and the NAND2 drove 24 fF at a 165 ps slew. The decode was rebuilt step by
step, each step read from the worst path of the stage report (flow parasitics, SS, functional
constraints):

========================================================  ===========  ==============
decode                                                    stage slack  paths below 60
========================================================  ===========  ==============
inverter, NAND2x2 and INVx3, AO22x1 (76 cells, as in run  -76.6 ps     128
131)
both polarities two gates deep, a pair of selects for     +31.7 ps     61
each half of the mux
the same with AO22x2 in SLVT                              +40.7 ps     60
amber select AND2x2 straight from bit 0's complement      +51.3 ps     12
AND2x4                                                    +59.8 ps     1
other select OR2x4 straight from bit 1's complement       +68.0 ps     0
========================================================  ===========  ==============

The final decode in each bank is two inverters, and for each half of the mux an AND2x4 for the
amber select and an OR2x4 for the other one, each one gate from one class register and two from
the other: 22 cells a bank, 88 in all (limit 400). The decode and the 15 AO22 muxes are SLVT. On
the final base of run 135 the stage keeps +149.5 ps in the base and +99.8 ps with the change, at
the flow's parasitics. Sign-off's figures are in runs 137 and 138.
