==========================
004: engine whole sign-off
==========================

The whole sign-off of the engine ran with ``signoff run signoff/scale_engine.toml --record``
at commit 24344e5, on the engine rebuilt from that RTL (``make final-engine engine-final-views``)
and the twelve-run testbench. It took 8 minutes on this machine and ended in SIGNOFF PASS.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 124 s
   PASS  slack        36 of 36 items passed, 73 s
   PASS  drc          3 of 3 items passed, 368 s
   PASS  gatesim      24 of 24 items passed, 414 s
   PASS  ir           2 of 2 items passed, 473 s
   PASS  mutants      2 of 2 items passed, 492 s
   SIGNOFF PASS scale_engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

==========================  ==================  ==========================================
figure                      value               note
==========================  ==================  ==========================================
setup slack, SS             +19.8 ps            func mode; shift has far more
hold slack, FF              +8.6 ps
clock skew, latency, slew   34.6 ps, 232 ps,
                            27.6 ps
power                       38.6 mW             24.4 mW of it the DoG buffers' stated 3 mW
                                                each and their Liberty
IR drop                     0.39% (2.7 mV)      fed at the engine's 57 M6 pin shapes per
                                                rail; limit 1%
coverage                    100% lines and      engine modules, from the top-level bench
                            branches
mutants                     90% and 80%         general and control draws
cells                       20,734              synthesized; 24,450 placed and routed
==========================  ==================  ==========================================

Two earlier attempts of the same week failed and led to fixes. The gate-level runs stopped
at time 0 on RTL assertions that a random start state fired before the reset synchronizer had
acted; those assertions were removed and the map bank's port rule is now proved formally
(``make formal``). The bench then judged the lamp stream at the first two edges, before the
reset had acted, and was corrected. The mutant check first failed because the RTL as Yosys
reads it lost the DoG buffer's lane writes (a variable part-select that Yosys writes as a
shift by a negative amount, which Verilator evaluates wrongly). The buffer now decodes the
lane with one constant part-select a lane, with the same logic. The engine's DoG-buffer paths
and its power rest on the typical-only SRAM model and are estimates.
