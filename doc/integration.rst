===============================
Rhinebeck-TLD integration notes
===============================

Rhinebeck-TLD is a hard block with one instance on the chip. It sits beside the stream switch,
takes the ISP's raw tap, and returns confirmed lamps on a second stream, while software sets it
up over AHB-Lite. Every port is on its north edge, which abuts the stream switch. The block is
closed in ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C, 5% OCV), and a 1.2 GHz grade of it fits the same
floorplan. Behaviour at the ports and registers is in the interface description, and the
function in the specification.

The block at a glance
=====================

The top ``tld`` holds the line store, the merge, the accumulation map, the register file and
four instances of the hardened partition ``scale_engine``. Its die is 433.08 x 408.24 um with a
core of 424.44 x 403.92 um, and each engine's die is 206.28 x 103.14 um with a core of
197.64 x 98.82 um (the specification, section RTL freeze, from runs 004 and 119). The engines
stand two by two below a north band that holds the line store and the map.

=================  =========  ===================================  ===========  ==============
level              instances  macros                               signals      supply pins
=================  =========  ===================================  ===========  ==============
``scale_engine``   4          4 ``fakeram_256x128``                M2 to M6     M6 straps
``tld``            1          6 ``fakeram7_2048x39``,              M2 to M7     M9 straps
                              8 ``fakeram7_256x256``
=================  =========  ===================================  ===========  ==============

The block holds 30 SRAM macros. Synthesis gives 20,734 cells per engine and 40,302 at the top
(runs 001 and 124). The top's grid covers the outline on M8 and M9, and its abstract is
written with the occupied layers bloated, so no chip wiring crosses the block.

``make handoff`` collects every revision under ``build/handoff/REVISION/LEVEL``, where
``REVISION`` is ``base``, ``eco1``, ``eco2`` or ``grade_1200`` (the 1.2 GHz grade) and ``LEVEL``
is ``scale_engine`` or ``tld``.
Each folder contains:

===============================  ===============================================================
file                             contents
===============================  ===============================================================
``LEVEL.gds``                    layout, in the top's case with the engines (the SRAMs have none)
``LEVEL.lef``                    abstract with pins and obstructions
``LEVEL_CORNER.lib``             timing views, ``CORNER`` slow (SS), typical (TT) or fast (FF)
``LEVEL.v``                      final netlist with scan chains and hold buffers
``LEVEL.spef``                   parasitics of the routed layout from sign-off's extraction, one
                                 set for every corner
``LEVEL_MODE_CORNER.sdc``        plain constraints, ``MODE`` func or shift, ``CORNER`` slow,
                                 typical or fast
``LEVEL.scandef``                scan chains in ScanDEF
``signoff_report.json``          the level's sign-off report
``MANIFEST``                     SHA-256 of every file and the commit they were built from
===============================  ===============================================================

The manifest also notes local changes in the checkout. The top's netlist instantiates
``scale_engine``, so a chip netlist takes both levels of one revision.

North-edge pin order
====================

All 334 signal pins lie on the north edge in three groups, west to east in the order of the
interface description, section Ports, which is also the pin order of the stream switch. Buses
run in ascending bit order from west to east. The pins are on M5 at a pitch of 0.24 um, five
M5 tracks a pin. The positions below follow from the pin placement rules and are measured from
the west die edge.

=======================  ====  ==============  =====================================================
group                    pins  x (um)          ports, west to east
=======================  ====  ==============  =====================================================
registers and scan       133   160.9 to 192.6  ``scan_en``, ``scan_in``, ``scan_out``, ``hclk``,
                                               ``hresetn``, the AHB-Lite slave from ``ahb_hsel`` to
                                               ``ahb_hresp``, ``irq``
raw tap, clocks, resets  70    193.8 to 210.4  ``raw_tdata``, ``raw_tvalid``, ``raw_tready``,
                                               ``raw_tlast``, ``raw_tuser``, ``clk_core``,
                                               ``rst_core_n``
lamp stream              131   309.9 to 341.1  ``lamp_tdata``, ``lamp_tvalid``, ``lamp_tready``,
                                               ``lamp_tlast``
=======================  ====  ==============  =====================================================

The raw tap group ends at the west edge of the central channel (210.6 um), where the column
leaves the north band, and the register group ends 1 um west of it. The lamp stream is centred
over the map. The late changes keep the pins, their order and the outline, and the eco2 top
is the base layout (run 150).

The stream switch must abut the block with its pins facing these, in the same order. The
stream budgets of 320 ps outside the block in each direction rest on that abutment.

Bits 15 to 12 of each raw tap lane, ``ahb_hburst``, ``ahb_hprot`` and ``ahb_htrans[0]`` are not
read. The reserved bits of the lamp and summary beats are driven low (the specification,
section Lamp stream).

Power
=====

The block is fed from flip-chip bumps, each rail every 50 um in both directions, VDD from
25 um and VSS from 50 um of the block's origin. Sign-off feeds each bump at the points of its
net's M9 straps that lie under a 16 um pad, on the pad's centre line and 8 um either side of
it. On this outline that gives 72 VDD bumps with 648 feed points and 64 VSS bumps with 598
feed points, the set with which run 150 measured the drop. The chip's bump map must put each
rail's bumps at these places, or the drop must be analysed again.

The top keeps its supply metal on M8 and M9. M9 carries vertical straps of 1.2 um, VDD and
VSS alternating every 2.7 um, and each has an M8 strap of the same width under it. M8 also
carries horizontal bands of 1.6 um, each net every 10.8 um and the two nets 5.4 um apart.
Below M8 there are only the M1 and M2 rails and the pads of the via stacks that join the
rails, the engines' M6 pins and the SRAMs' M4 rails to the straps. The top's supply pins are
its M9 straps. The specification, section Clock, power and scan, derives these sizes.

Each engine has M1 and M2 rails and M5 straps of 0.12 um and M6 straps of 0.288 um, both every
5.4 um. Its M6 straps are its supply pins, and the DoG buffers' M4 rails reach the M5 straps.

The static IR-drop limit of 3% per rail is shared out between the levels, since drops add.

=================  ================  ============  ============  =====
level              share of the 3%   VDD           VSS           run
=================  ================  ============  ============  =====
``scale_engine``   1%                0.39%         0.48%         149
``tld``            2% (14 mV)        1.77%         1.61%         149
both, added        3%                2.16%         2.09%         149
=================  ================  ============  ============  =====

On the sustained workload the top takes 282.0 mW and each engine 38.5 mW (run 149). The
analysis assumes 5 mW per 256x256, 4 mW per 2048x39 and 3 mW per 256x128 macro, so the power
and drop figures are estimates.

Clocks
======

``clk_core`` runs the pixel pipeline, the engines, the merge, the map and the stream ports at
1.1 GHz. ``hclk`` runs AHB-Lite and the register file at 400 MHz. The two are asynchronous.
Every crossing goes through the handshakes and two-flop synchronizers of the specification,
section Crossings, and its path is bounded by one core period (909 ps). Uncertainty is 27 ps
for setup and 8 ps for hold on every clock in both modes, and the chip's clock jitter must fit
in it. In scan shift both clock pins run at 100 MHz, and because chains never mix clocks, no
phase between them is required.

``clk_core`` enters at its pin in the raw tap group, beside the raw tap's unpacker and the lamp
stream's output registers, and ``hclk`` at its pin in the register group. The top's
``clk_core`` tree reaches the top's flops, the 14 top SRAMs and the four engine clock pins. Each
engine pin is reached early by about the mean latency of the engine's registers, so flops in
both levels see nearly the same arrival. A buffer at each engine pin, added after the tree,
makes up for the tree builder, which balances a block's pin by the latency of its latest
registers. The ``hclk`` tree covers the register file only. The trees are built with a
skew bound of 40 ps at the top and 30 ps in the engine.

========================================  ================================  =====
figure, SS, routed                        value                             run
========================================  ================================  =====
register pins in the flat clock report    32,179                            149
insertion delay, flat                     393.8 to 482.1 ps (mean 457.6)    149
skew, flat                                88.3 ps                           149
engines' mean against the top's           12.7 to 13.1 ps later             149
engine clock pins, flat                   239.1 to 239.5 ps                 149
port register skew, top (limit 45.45)     23.0 ps, 0 of 176 over            149
port register skew, engine                7.2 ps                            149
========================================  ================================  =====

The timing views carry the latency from the clock pin to the registers and no source latency.
The chip's tree must therefore treat the block's ``clk_core`` pin as a sink whose insertion
delay is in its view and reach it early by that delay, as the top does with its engines. Note
that the view's ``max_clock_tree_path`` is the latency of the latest registers, about 25 ps
above the mean at SS, so a tree that balances by it clocks the block's registers early by that
much. The
stream budgets are taken against the clock at the block's port registers, so the stream
switch's flops must be clocked in step with them.

Resets
======

``rst_core_n`` and ``hresetn`` are active low, and each clears its own domain only. Every
functional flop has a synchronous reset, so a domain's clock must run while its reset is held.

``rst_core_n`` may be asserted and released at any time. It passes through a two-flop
synchronizer for both assertion and release, and the engines register the core reset once
more at their input. The synchronized reset gates ``raw_tready`` and ``lamp_tvalid`` after
their flops, so both are low from the first ``clk_core`` edge after the synchronized reset is
asserted until the edge after it is released, and the stream switch never sees an
asynchronous edge. ``hresetn`` must be released in step with ``hclk``, as AHB requires. It is
used directly as the register file's synchronous reset, so an access in the first cycle after
its release is taken.

Each reset must be held low for at least 16 ns, which is 18 ``clk_core`` cycles at 909 ps, 20 at
833 ps, and 7 ``hclk`` cycles. That covers the two synchronizer stages and the engines' input
register with margin, and lets the other domain's synchronizer see a handshake signal fall (the
specification, section Resets).

==============================  ================================================================
event                           outcome
==============================  ================================================================
``rst_core_n`` alone            The core restarts with its configuration invalid, the map
                                cleared and the frame number at 0. A pending commit stays
                                pending and is applied once the core is out of reset. A
                                snapshot copied in ``hclk`` and not yet visible is discarded and
                                ``IRQ_STATUS.SNAPSHOT_LOST`` is set; one whose request the
                                ``hclk`` side has not yet seen is lost without a flag.
``hresetn`` alone               The registers return to their reset values, and the core keeps
                                running with the configuration it has. A commit cut during its
                                load, or within three cycles after it, leaves the configuration
                                invalid; one cut later keeps the configuration it loaded and
                                finishes its clear pass without an acknowledge, so a commit
                                written after the reset is applied in full. A snapshot not yet
                                taken is taken after the reset.
both                            As after power-up, the configuration is invalid until a commit.
==============================  ================================================================

After a core reset, while the configuration is invalid and no commit is pending or being
applied, the line store takes raw tap beats and discards them, so the stream switch is never
blocked. A frame whose first beat arrives while a commit is pending waits for it and is
processed with it. Software writes the configuration, writes 1
to ``CTRL.COMMIT``, and waits for ``STATUS.PENDING`` to read 0 and ``STATUS.CONFIG_VALID`` to read
1 before it relies on lamps (the interface description, section Example). ``CONFIG_LOST`` in
``IRQ_STATUS`` reports a configuration that became invalid. The SRAMs are not reset. The map is
cleared by the clear pass that follows ``rst_core_n``.

Port budgets and timing views
=============================

Each budget is the time outside the block, against the mean clock arrival at the block's port
registers. The minimum delay of every port is 0, so an input must hold until that clock edge.
Inputs are driven by a ``BUFx2_ASAP7_75t_R`` in sign-off, and outputs see the load in the table.

==================================================  ==========  ========  ========  ===========
ports                                               clock       func      shift     output load
==================================================  ==========  ========  ========  ===========
``raw_*``, ``lamp_*``                               clk_core    320 ps    320 ps    5 fF
``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``  clk_core    320 ps    3 ns      10 fF
``scan_in[17:16]``, ``scan_out[17:16]``             hclk        1.1 ns    3 ns      10 fF
``ahb_*``, ``irq``                                  hclk        1.1 ns    1.1 ns    10 fF
==================================================  ==========  ========  ========  ===========

``rst_core_n`` has one core period (909 ps) from its pin to the synchronizer's first stage.
``hresetn`` has the 1.4 ns of the ``hclk`` cycle that the AHB-Lite budget leaves inside the
block. Neither has a hold check. In functional mode ``scan_en`` is held at 0, and its setup is
judged in shift mode only. The engine's boundary budget gives 35% of the period (318 ps) to
the top's side of each boundary path, and flat timing across both levels closes with the same
budgets.

===========================  ================  ================  =====
figure                       ``scale_engine``  ``tld``           run
===========================  ================  ================  =====
setup, func, SS              +21.7 ps          +119.5 ps         149
hold, func, SS               +25.2 ps          +27.1 ps          149
hold, func, FF               +9.1 ps           +9.1 ps           149
setup, shift, SS             +6,242 ps         +5,922 ps         149
===========================  ================  ================  =====

Flat timing of both levels together gives +21.7 ps setup and +25.2 ps hold at SS in
functional mode, +9.09 ps hold at FF in functional mode, and +5,910 ps setup, +25.2 ps hold at
SS and +9.09 ps hold at FF in shift mode (run 149). The worst flat paths lie inside the
engines: a tap product of the horizontal filter at SS, and at FF a scan link between two of the
engine's configuration registers, which the engine's own sign-off gives +9.1 ps. Paths across
the partition boundary keep +34.2 ps and more at FF.

Hand-off constraints
--------------------

The constraints in the hand-off are plain SDC, written by the timer from the sign-off
constraints on the final netlist and sign-off's extraction, with the clock tree built. Each
file holds the mode's clocks, uncertainty, case analysis, port delays, exceptions, derates,
drivers and loads, and nothing else: no ``source``, variable or procedure. The reasons for the
exceptions are given above and in the specification, section Clocks, resets and crossings.

A port delay counts from the mean clock arrival at the port registers, so each budget names a
register clock pin as its ``-reference_pin``. That pin is chosen at each corner, which is why
there is one file per corner. Load the slow file at SS, the typical one at TT and the fast one
at FF. ``make handoff-sdc-check`` loads every file into a plain OpenSTA session with the kit's
Liberty, the SRAM and engine views, the level's netlist and extraction. It fails on a command
outside SDC, an object that matches nothing or an unconstrained endpoint, and compares the
worst setup and hold with the level's sign-off. In all 32 sessions they agree to 0.3 ps at
SS and at FF (run 150).

The kit's clock gates (``ICGx*``) give one of the falling arcs from ``CLK`` to ``GCLK`` the
condition ``ENA + !ENA * SE``. In shift mode ``scan_en`` holds ``SE`` at 1, OpenSTA takes that
condition as true and disables the gate's unconditional rising arc, and every register behind a
gate is left unclocked. The project's own timing sessions therefore read run-time copies of the
sequential libraries without that condition, and a chip timer must either do the same or be
checked to time the gated registers in shift mode.

The timing views are written one session a corner, because with several corners loaded the
fast view took the slow clock-to-output. Each session reads the routed database, the
functional constraints with the clock tree built and without their driving cells, and the
flow's extracted parasitics. The engine's are its flow constraints, which carry the same
clock, derates and boundary budgets. The driving cells are left out because the model would
add the clock port's driver to every arc. Source latency is set to zero before the model is
written, so a view carries the latency to the registers only. The engine's views come from
its routed database (run 142), and the top's are written over the engine views of their own
revision.

Scan
====

Each engine has four ``clk_core`` chains. The top has 16 ``clk_core`` chains on bits 15 to 0 of
``scan_in`` and ``scan_out`` and two ``hclk`` chains on bits 16 and 17. Top chain ``4e + c``
enters chain ``c`` of engine ``e`` straight from its pin and then runs through a share of the
top's ``clk_core`` flops. The 18 top chains hold 34,801 flops (run 149). At first synthesis the
``clk_core`` chains held 2,010 to 2,012 flops each and the two ``hclk`` chains 1,312 (the
design review, row D4). Chains never mix clocks and never end on a synchronizer's first
stage, and the reset synchronizer flops are the only flops off the chains. In shift mode
``scan_en`` is high in both levels, both clocks run at 10 ns, and the scan ports have 3 ns
outside the block.

The flops are ``SDFH`` cells, which have only an inverted output, so a chain may invert.
Test patterns must take each chain's inversion from the netlist. The chains are stitched by
location after the first global placement and stitched again after the clock tree, leaf by
leaf in the order of the tree and by location within a leaf, with their flops, ports and
engine segments unchanged. Each chain keeps its first and last flop next to the scan ports
(run 127). Scan shift then needs 76 hold cells in the engine and 246 at the top (run 150).

Each level's chains are delivered as a scan description, ``scale_engine.scandef`` and
``tld.scandef``, in the SCANCHAINS form of DEF 5.8. They are written from the netlists of the
routed databases, for each revision. Every chain runs from ``scan_in[k]`` to ``scan_out[k]`` as
one ORDERED list that names each flop with its scan input (``SI``) and output (``QN``), in
shift order. The engine's four chains hold 1,450, 1,450, 1,450 and 1,451 flops on
``clk_core``. In the top, chain ``4e + c`` begins with chain ``c`` of engine ``e``, listed as one
element of the engine instance with its ``BITS``, and goes on through top flops to 2,010 to
2,012 flops in all. Chains 16 and 17 hold 1,312 flops each on ``hclk``. Every flop captures on
the rising edge and no chain mixes clocks, so there is no lockup latch. DEF has no field for a
chain's clock, edge, length and inversion, so a comment line above each chain gives them, for
example ``# chain4 clock clk_core edge rising length 2011 inverts yes lockup none``. The
``PARTITION`` of a chain names its clock and edge. The revisions' chains are identical, since
neither late change adds a flop (run 144).

The project's scan shift simulation traces each chain through the final netlists and first
compares it with the scan description, position by position, with its ports, clock, length,
inversion and engine segments. It then shifts random patterns through every chain with
``scan_en`` high at 10 ns and checks that each chain shifts out with the traced length and
inversion. A description with two flops swapped fails the comparison. The order in the file
and the order that the check traces come from the same tracing code, so the simulation, which
confirms only length and inversion, is the independent part of the check.

The three revisions
===================

Two late changes are delivered as patches of the routed base databases, and the three
revisions are kept apart in the hand-off (the specification, section Late changes). Neither
change adds a flop, so the clock tree and scan chains are those of the base revision.

========  ===============================  =============================  ==========================
revision  change                           cells (run 150)                views that differ
========  ===============================  =============================  ==========================
base      none                             none                           none
eco1      amber candidates add half their  88 added at the top, none      top GDS, netlist, SPEF
          response to the score            moved                          and Liberty
eco2      non-strict local maximum         84 added and 64 swept in the   engine GDS, netlist, SPEF
          against the later neighbours     engine, none at the top        and Liberty, top GDS and
                                                                          Liberty
========  ===============================  =============================  ==========================

In eco2 the engine's abstract is identical to the base one, and the build stops if the two
differ. The eco2 top keeps the base database, netlist and parasitics, and only its GDS and
timing views are made again over the new engine. In eco1 the engine files are the base ones.

The two changes lie at different levels and touch no common signal, so either can ship
without the other. A chip with both takes the top of eco1 and the engine of eco2, because
change 2 leaves the engine's pins and abstract as they were and change 1 reads only the
candidates' class and response. The hand-off holds no revision with both changes. The eco1
top's GDS contains the base engine, so a chip with both must merge the eco2 engine's layout
and time the eco1 top over the eco2 engine views, which has not been done here.

==============================  ===================================  ==========
revision and level              sign-off, as the README states it    run
==============================  ===================================  ==========
base, engine and top            SIGNOFF PASS at both levels          150
eco1, top                       SIGNOFF PASS (30 checks)             150
eco2, engine                    SIGNOFF PASS (29 checks)             150
eco2, top                       SIGNOFF PASS (30 checks)             150
==============================  ===================================  ==========

Setup and hold of every revision are within 1 ps of the base figures above. The changed stages
keep +90.2 ps of setup slack at SS in the engine's local maximum (+154.9 ps in the base) and
+155.7 ps in the top's score update (+155.7 ps in the base), from run 150.

The 1.2 GHz grade
=================

The grade is the base revision closed with ``clk_core`` at 833 ps (1.2 GHz), with ``hclk``,
scan shift and every port budget as in the 1.1 GHz block (the specification, section 1.2 GHz
grade). It keeps the outline, the pins and their order, the bump feed points and the grid on
M8 and M9, so a chip takes it in place of the 1.1 GHz block with the same floorplan. The
grade's engine abstract is identical to the 1.1 GHz engine's. Its netlists, parasitics, timing
views and GDS are its own, because both levels were synthesized and laid out again at 833 ps,
and its top is timed over its own engine views. The hand-off folder ``grade_1200`` holds the
same files as the other revisions, with the plain constraints written at 833 ps.

The chip must time the grade with its own views and constraints. The grade's Liberty views
carry the grade's delays, and its plain SDC sets ``clk_core`` to 833 ps and the engine port
budgets to 35% of it (291.6 ps). The grade has no late changes, since those were made on the
1.1 GHz databases.

The grade's top clocks its 14 SRAMs 13.2 ps after to 56.9 ps ahead of the registers that feed
them and carries 892 hold cells; its engine carries 999 (run 150). Its ``clk_core`` insertion at
the top's registers is 394 to 480 ps at SS and 222 to 261 ps at FF, and the engines' registers
are clocked 36.0 to 41.0 ps after the top's on average. These are the insertion delays that a
chip's tree sees behind the block's ``clk_core`` pin (the grade's clock report, run 150). The
grade's top feeds the leaves of its latest port registers from one level higher in the tree,
so that they stay within 41.65 ps of the mean (28.7 ps at SS).

Known limits
============

* Four mutants survive the testbench and are neither caught nor proved equal (top 7, 24, 94
  and 108, runs 143 and 149, and the design review, row M1).
* The hand-off constraints were loaded into OpenSTA only, and only with sequential libraries
  whose clock gates lose the ``SE`` condition described above.
* The SRAM views are typical only. Their 218 ps clock-to-output stays fixed at every corner,
  and they get a derate of 10% instead of 5%, so every path that starts or ends at an SRAM is
  an estimate at SS and FF.
* LVS traces the GDS's metal and vias to the cells' pins, and at the top the engines are not
  checked inside (run 111). A device-level LVS is not characterised. The GDS holds no SRAM
  layout, since the kit's SRAM macros have none. Sign-off's antenna check does not apply at
  either level (run 142).
* Power and IR drop rest on the assumed macro powers, so they are estimates. In the 1.2 GHz
  grade the top's VDD drop is 1.95% against the 2% limit (run 150), on the rails of
  the map's 256x256 macros.
* The four-state reset check is not run on the revisions, since neither edit touches a reset
  or a register.
