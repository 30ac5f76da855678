=====================================================
138: change 1 again, with the scan chains whole
=====================================================

Run 137's scan shift of eco1 found chain 5 cut after 1,697 flops, at a net that one of change
1's muxes drives. On that addend net a repair buffer drove logic and a second buffer, and the
second buffer fed the next flop's scan input. The ECO stage looked for a scan input one buffer
deep, so it moved the first buffer with the logic loads, and the chain then ran through the
mux, whose select shifts with the chain.

The stage now follows buffers to any depth: a buffer that reaches a scan input, directly or
through further buffers, stays on the register, and its logic loads move to the mux one level
down (commit 9fea933). 27 buffers stay instead of 26, and the edit is otherwise the same (88
cells added, none moved or removed). The eco1 top was made again from the base database of run
137, which is unchanged, and judged with ``--record`` in the project's checkout, and the
revision's own scripts ran on the result.

=====================  ======  =================================================
step                   result  figures
=====================  ======  =================================================
eco1 build             PASS    88 cells added, 27 buffers kept for scan inputs
scan shift, flow       PASS    18 chains, 34,797 flops, on the flow's netlist
netlist
tld_eco1 sign-off      PASS    SIGNOFF PASS, 30 checks; setup +105.9 ps, hold +7.0 ps
flat timing            PASS    func FF hold +0.13 ps, SS setup +21.7, hold +7.0 ps
stage margin           PASS    score update +106.1 ps
scan shift             PASS    18 chains at the top and 4 in the engine shift, on sign-off's netlists
=====================  ======  =================================================

Sign-off's last line::

   SIGNOFF PASS tld_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

Here ``lock`` passed, since the project's checkout has the locked limits to compare with. Flat
timing of this eco1 passes the FF hold of ``lamp_tready`` to the lamp FIFO's read pointer by
0.13 ps, where run 137's eco1 missed it by 0.85 ps. The touched nets were routed again, which
moved that path by about 1 ps; which wires changed was not read. The cause of the miss (run 137)
is unchanged, and the margin is thin. Not run again: the base and eco2 levels, which this change
does not touch, and the hand-off of eco1, which ``make handoff`` rebuilds from these files.
