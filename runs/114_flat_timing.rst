=============================
114: flat timing, both levels
=============================

``make flat-timing`` read the top's and the engines' final netlists with the parasitics that
the whole sign-off runs 004 and 113 extracted (the engines' SPEF by instance path), linked the
four engines as netlists, and timed the top's sign-off SDC in each mode at the slow and fast
corners, one session each. It took 11.5 minutes.

The run before it failed func setup at SS by 720.9 ps on 16 paths from ``scan_in[15:0]`` into
the engines' first scan flops. ASAP7's scan flop has an SI setup arc that no ``scan_en`` case
analysis removes, and the top's exception named the engine pins with ``-to``, which matches a
macro pin but not the hierarchical pin of a flat netlist. With ``-through`` on the same pins it
matches both, and the flat run passes:

=====  ======  ==========  =========
mode   corner  setup WNS   hold WNS
=====  ======  ==========  =========
func   SS      +19.79 ps   +21.71 ps
shift  SS      +5,760 ps   +22.17 ps
func   FF      +284.8 ps   +8.31 ps
shift  FF      +6,381 ps   +8.31 ps
=====  ======  ==========  =========

The worst setup path across a partition boundary is the spine's column register into engine 1
at +146 ps, and the worst hold path across one is +58.9 ps. TNS is zero everywhere.
