===============================================
151: register map testbench at the ports of tld
===============================================

An RTL copy without the reset of ``gain_phase1`` (the phase 1 gain, bits 25:16 of
``WB_GAIN_A``) passed every test of CI on commit 0705522. The fault is seen at the ports: the
field reads back unknown after power-up in a four-state simulator, and after ``hresetn`` alone
it keeps the value written before, which a commit without a new ``WB_GAIN_A`` write would load
into the white balance. The top-level testbench reads only ``IRQ_ENABLE``, ``FRAME_SIZE``,
``CTRL`` and ``ID`` after ``hresetn`` alone, and every case writes ``WB_GAIN_A`` before it
commits, so nothing it compares depends on that reset. The testbench is locked, so the missing
test is a testbench of its own. No RTL was changed.

The new test
============

``tests/registers/register_map.sv`` drives the block at its ports from the interface
description's register map and the specification's engine configuration table. It reads every
top register and every word of the four engine windows after power-up, writes and reads back
every field with all ones, 0xAAAAAAAA, 0x55555555 and a pattern of the word's index, checks
the ERROR response outside the map, for read-only registers and for sizes other than a word,
then sets every bit of every read-write register (all ones, then 0x55555555), holds ``hresetn``
low alone for the minimum of seven ``hclk`` cycles, and reads every register again. A last
phase holds ``rst_core_n`` alone and checks that the register file keeps its values. ``irq`` is
compared with ``IRQ_STATUS & IRQ_ENABLE`` throughout. ``make register-map`` runs it in Icarus
Verilog, and ``tests/registers/test_register_map.py`` runs it on two RTL copies with one fault
each and passes only when the testbench reports that fault. CI runs both.

Results
=======

=====================================  ========================  ===========================================
RTL                                    CI before (reported)      register map testbench
=====================================  ========================  ===========================================
as committed                           pass                      ``REGISTER PASS`` (8.4 us simulated, 9 s)
``gain_phase1`` reset removed          pass                      exit 1, ``REGISTER FAIL: WB_GAIN_A``
window word 8 one bit narrower         not run                   exit 1, ``REGISTER FAIL: engine 0 word 8``
=====================================  ========================  ===========================================

The fault copy's run ends at its first phase::

   REGISTER FAIL: WB_GAIN_A, read 0x0Xxx0000, expected 0x00000000 (power-up)
   FATAL: tests/registers/register_map.sv:388: register checks failed: 1 (power-up)

With the end of each phase disabled in a scratch copy of the testbench, both ``hresetn``
phases report the fault with defined values too, so it is also found where registers start at
zero::

   REGISTER FAIL: WB_GAIN_A, read 0x03ff0000, expected 0x00000000 (hresetn alone after 0xffffffff)
   REGISTER FAIL: WB_GAIN_A, read 0x01550000, expected 0x00000000 (hresetn alone after 0x55555555)

The CI column of the fault copy is as reported for commit 0705522, and the copy was not run
through CI again here. The testbench was written from the documents alone and found no
statement that the RTL contradicts. Writing it showed that the specification gave the 16 ns
reset minimum as 18 ``clk_core`` cycles for both grades, where the 1.2 GHz grade needs 20, so
the specification and the integration notes now give both figures.

CI on a clean clone of commit a6c02e5 with an empty ``HOME``, alone on a new machine: 13 steps
passed in 1,725 s (28.8 minutes). The register map step took 9 s and the model step, which now
holds the two fault runs, 29 s. The formal proofs took 557 s and the top's bench checks 548 s,
against 19.4 minutes for the whole of CI in run 150, so CI is above its 20 minute aim on this
machine for reasons outside the new steps.

Not run
=======

No layout, sign-off or release run was made, since no RTL, constraint, flow or sign-off
configuration file has changed. Sign-off's mutant check runs the locked top-level testbench only,
so its mutant figures do not count this testbench.
