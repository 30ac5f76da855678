=======================
113: top whole sign-off
=======================

The first whole sign-off of the top ran with ``signoff run signoff/tld.toml`` on the routed
database of run 112 at commit 61d56e6, beside the engine's passing run (004). It took 27
minutes and ended in SIGNOFF FAIL with 21 checks passed, among them bench, coverage, mutants,
gatesim, slack, routing, lvs and levels.

.. code-block:: text

   FAIL  clocks       15 of 16 items passed, 679 s
           fail port_skew/func/SS/clk_core: 0.049393 ns (at most 0.04545), ...; 123 of 175 port registers over
   ERROR power        0 of 1 items passed, 650 s
           error run: power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power above zero
   FAIL  drc          3 of 6 items passed, 1401 s
           fail rule/M7.W.2: 8109 of 'Max. horizontal width of M7 : 640nm' ...
           fail rule/V6.S.1-2-3: 970 of 'Min. spacing between V6 : 45nm' ... (give add_pdn_connect a wider -cut_pitch)
           fail rule/M5.W.3: 20 of 'M5 horizontal width may not be an even integer multiple of its minimum width'
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL tld (not signed off): 21 passed; failed: equiv, rtl, structure, crossings, power, ir, drc, clocks, record

Four of the failures were configuration: the scan chains, which synthesis does not insert,
were compared as logic in equiv and rtl; the reserved bits of the lamp beat and the ignored
AHB inputs were reported as constant outputs and unread inputs; and the handshake crossings
had no entries. With ``[[inserted]]``, ``[[allow]]`` and ``[[crossing]]`` entries (commit
after 193f2cf), a run of only those four checks passed: structure 7 of 7, equiv 6 of 6,
crossings 7 of 7 (hresetn listed as "other", not verified), rtl 6 of 6.

The rest is open and listed in ``signoff/pending``. The port skew comes from the raw-tap
unpacker's registers, clocked 49 ps ahead of the mean at SS. The DRC markers lie on the power
grid: M7 wider than 640 nm and V6 cuts 45 nm apart in the M6-to-M7 via arrays, which the
closing notes mend with a wider cut pitch. Power and IR cannot run at this level as the
locked limits stand, because they give a power to an SRAM that only the engines place; a
scratch run without that line gave a drop of 6.06% on VDD against 2%.

=======================  ============  =================================
figure                   value         note
=======================  ============  =================================
setup slack, SS          +25.7 ps      func; shift +5.7 ns
hold slack, FF           +8.3 ps
cells                    39,383        synthesized; engines apart
cell area                10,475 um2
die                      176,800 um2   433.08 x 408.24 um
wire                     946,390 um    M2 to M7
=======================  ============  =================================
