=============
Design review
=============

The plan was reviewed before design work by reading the requirements and the plan only, and
working concrete cases through it. A second reading of the plan found cases S1 to S6. Rows D1
and later come from faults found while the specification, the design and its layout were made,
rows G1 to G3 from a review of the top's power grid of row D5, rows G4 to G7 from the same
review of the M8 and M9 grid that replaced it, and rows G8 to G10 from the top's last global
routes and clock checks. Rows M1 and M2 list known weaknesses of the bench, rows E1 to E6 come from
faults found while the late changes were made, rows F1 and F2 from bench runs at the ports after
the freeze, and rows P1 to P3 from the 1.2 GHz grade's builds.
Each row names the run or test that covers it. Bench runs are the ``+test=`` runs of the
top-level testbench; model tests are in ``tests/model``.

=====  ========  ====================================================  ====================================================  =====================================
id     severity  failing case                                          fix, or reason for none                               covered by
=====  ========  ====================================================  ====================================================  =====================================
R1     high      A map update read in cycle 1 and wrote in cycle 5,    Write in cycle 4. Reads fall on odd cycles and        bench ``map_rate``; ``make formal``,
                 so updates two cycles apart read and wrote one        writes on even ones, three cycles apart.              a proof by induction that neither
                 single-port macro in the same cycle.                                                                        macro of a bank is read and written
                                                                                                                             in one cycle, reads fall on odd and
                                                                                                                             writes on even cycles
R2     high      Forwarding compared records, but a write rewrites     Forwarding compares word addresses and takes the      bench ``map_rate``
                 the whole 256-bit word. An update to another lane     whole word from the write register.
                 of the same word two cycles later restored the
                 first lane's old value.
R3     high      Two lamps confirmed in one slot, with the lamp        Lamp FIFO of 16 beats. The sweep issues a slot only   bench ``lamps_held``
                 stream taking one beat a cycle and the sweep          when the FIFO can take every lamp in flight, so a
                 unable to stall, lost a lamp.                         held-off stream pauses the sweep.
R4     high      With synchronous resets only, ``raw_tready`` and      The synchronized core reset gates ``raw_tready``      bench ``resets``
                 ``lamp_tvalid`` stayed high into reset. A release     and ``lamp_tvalid``. ``hresetn`` is used directly.
                 synchronizer on ``hresetn`` lost an AHB write in
                 the first cycle after release.
R5     high      ``hresetn`` alone during a configuration load left    The core keeps a load only if the synchronized        bench ``reset_window``
                 the engines with mixed settings, and a core reset     request stays high until three cycles after it.
                 during the snapshot transfer did the same to the      Otherwise the configuration is invalid until a
                 snapshot.                                             complete commit, or the snapshot is discarded and
                                                                       flagged.
R6     medium    A commit at the line store's frame boundary landed    A commit is applied only where the whole pipeline     bench ``commit_held``
                 while the map was still sweeping the previous         is idle, and the next frame's first beat waits for
                 frame, so one frame's records were judged with two    it.
                 sets of thresholds.
R7     medium    The 64-bit record had no field widths, and sums       Field table, saturation on every field, and halving   model tests; bench ``halving``
                 wrapped for a lamp followed over many frames.         of hits, sums and counts in the sweep.
R8     medium    The counter snapshot carried the previous frame's     Drop counts ride on each engine's marker, which has   bench ``overflow``
                 lamp count, and the engines' drop counts had no       a reserved FIFO entry. The snapshot is taken at the
                 way to the top.                                       end of the frame's sweep (see D1).
R9     medium    All 16 scan pins were taken by ``clk_core``           ``scan_in`` and ``scan_out`` have 18 bits, two of     scan shift simulation; floorplan
                 chains, leaving the ``hclk`` chains without pins.     them for ``hclk`` chains.                             and scan check in CI
R10    medium    The outline was fixed at seven taps before the tap    Trial syntheses at five and seven taps come first;    sizing run record; floorplan check
                 count was chosen, and five taps gave 43.5%            the outline follows the chosen count.                 in CI
                 starting utilization.
S1     high      The duplicate history survived the frame end. A       The history is cleared when the merge forwards the    bench ``duplicates_glints``;
                 steady lamp reported by engine 0 in one frame and     frame marker.                                         model tests
                 by engine 1 in the next was dropped as a duplicate
                 in every later frame and then pruned.
S2     high      No field counted frames, so four glints in one        ``frames`` counts frames with a hit (3 bits, from     bench ``duplicates_glints``;
                 tile in one frame confirmed a lamp.                   the old 7-bit age), and confirmation needs a          model tests
                                                                       programmable minimum of it.
S3     high      A long lamp-stream stall filled an engine FIFO, so    The line store takes a frame's first beat only        bench ``overflow``; FIFO assertion
                 its next marker found the reserved entry taken and    after the merge has all four markers of the
                 was lost, and the merge paired markers of different   previous frame, so one frame at most is in flight
                 frames from then on.                                  between the engines and the merge.
S4     medium    An asynchronously asserted core reset changed         The reset synchronizer synchronizes assertion as      bench ``resets``; crossings check
                 ``raw_tready`` and ``lamp_tvalid`` inside the setup   well as release, and its delay is part of the
                 window of the stream switch's flops.                  minimum reset length.
S5     medium    Three-bit class counts saturated at 7 long before     Hits 5 bits, sums 12 bits, class counts 4 bits,       model tests; bench ``halving``
                 halving at 32 hits, so a 20:8 red lead read as a      halving at 8 hits.
                 tie.
S6     medium    A six-tap kernel has no center tap, so a one-pixel    ``TAPS`` is chosen from five and seven only.          model tests (one-pixel lamp);
                 lamp gave a 2x2 block of equal DoG values and no                                                            sizing run record
                 strict maximum.
D1     medium    A snapshot taken when the summary beat leaves a       The snapshot is taken when the sweep writes the       bench ``lamps_held``
                 held-off stream could include counts of the next      summary beat, before any unit sees the next frame's
                 frame, whose candidates flow once the sweep ends.     marker.
D2     medium    A short frame with few candidates fitted in the       The merge holds the marker that completes a frame     bench ``errors``
                 buffers ahead of the map, so the merge took its last  until the previous frame's summary beat is written.
                 marker while the map still swept the previous frame,
                 and that frame's snapshot read the next frame's
                 counts and flags.
D3     medium    The plan tapped SRAM clock pins 50 ps early. With     Each SRAM clock pin takes the tree tap that leaves    engine clock tree run record
                 typical-only SRAM views the read side then broke      the least hold to repair (leads of -3 to +9 ps in
                 hold at the slow corner, and 768 hold buffers landed  the engine).
                 on the engine's capture registers.
D4     low       Chains of about 1,100 flops assumed fewer flops. The  None: the pin split is fixed by the port list, and    sizing run record; scan shift
                 first synthesis gives 2,010 to 2,012 on the 16        16 and 2 already gives the shortest longest chain,    simulation
                 clk_core chains and 1,312 on the two hclk chains.     since chains never mix clocks.
D5     high      The plan's grid stacked vias from the rails straight  M7 straps (0.288 um) every 2.7 um with alternating    DRC in the top's sign-off runs 118
                 up to the 1.6 um M9 straps. Their M7 landing pads     nets take the stacks, M8 covers the whole core, V6    and 119; make ir-drop; top power grid
                 were 1.5 um wide against the deck's 0.64 um maximum   and V7 cuts stand 0.08 um apart and the stacks' cuts  run record
                 (8,109 markers), the engines' V6 cuts stood 34 nm     0.12 um. At 0.114 um the M5 pads were 0.48 um, an
                 apart (970), and with M8 over the macros only, the    even multiple of M5's minimum width (18,058
                 rows hung on those stacks: 6.06% drop against 2%.     markers). Taps every 10.8 um left rails beside
                                                                       macros fed from one end (2.67% at 0.1 activity).
D6     medium    The clock enters at the north edge, beside the raw-   A step after the tree buffers any leaf whose port     sign-off clocks check; make clock-
                 tap unpacker and the lamp FIFO's output registers,    registers lead the mean by more than 20 ps. On the    report
                 which were clocked 49.4 ps ahead of the mean at SS    layout with the new grid none needed it, and the
                 against a 45.45 ps limit.                             routed skew is 25.0 ps.
G1     medium    The requirements put the top's power on M8 and M9,    M9 straps with M8 under them and M8 bands drawn by    floorplan measure (strap layers);
                 and the grid of row D5 draws M7 straps too, about     a script after the grid builder. Below M8 only rails  sign-off drc, grid and ir; grid run
                 17% of M7's tracks, also over the engines, where M7   and stack pads remain.                                record
                 is the top's only routing layer.
G2     medium    Each rail's stacked vias under an M7 strap block the  M7 is free of straps, SRAM stacks are thinned to one  global and detailed route of the grid
                 horizontal tracks at that rail. In the spine about    rail in four, and M4 to M7 take a layer adjustment    run record
                 265 M4 and M6 tracks stay usable by long routes,      of 0.10. Re-pitching the M4 and M6 tracks to the
                 against about 256 wires crossing at the channel's     rows was not tried. The last edges over capacity are
                 west edge.                                            rows G8 and G9.
G3     low       The specification said top signals route on M1 to     The specification now says M2 to M7.                  specification, floorplan
                 M7; the flow routes them on M2 to M7.
G4     high      The deck wants 1 um between long M8 shapes, so no     Bands break at every second strap of the other net    grid script (stops on a rail that
                 stack may pass within 1 um of a band of the other     and the next band at the others. A rail between two   crosses no strap of its net); sign-off
                 net. A band running over rows cut off the other       macros with no tap left gets a break of its own.      grid and ir
                 net's rails under it: in the first draw 188 VDD and
                 167 VSS rail pieces between macros had no tap.
G5     medium    A strap that ends over a rail or pin end gets a       Stacks off their strap's centre are removed, and the  sign-off drc of the grid run record
                 stack with shortened arrays, whose M5 pads came out   kit's wide power vias are not used.
                 at even widths (66 M5.W.3). On the engines' pins
                 the kit's wide V6 cuts made 0.93 um M7 pads (429
                 M7.W.2, 2,358 V6.S).
G6     medium    Chains stitched by location before the tree joined    Chains are stitched again by clock leaf after the     ``make hold-buffers``
                 flops on different leaves in half their links, and    tree, before hold repair.
                 three quarters of all hold buffers sat on them.
G7     low       Rows of 0.34 um east of the last map column get no    None: the grid builder removes those rows and their   grid run record
                 strap and no stack.                                   1,266 tap cells. No logic fits on them.
G8     medium    The register file's region held its flops and two     The D pins of every register-file flop join the       top global route run record (no edge
                 muxes, but not the next-state logic of its flops,     fan-in that the region holds (7,795 cells, 7,137      over the adjusted capacity)
                 which synthesis names by number. The snapshot's       before).
                 capture and hold muxes and the settings' write muxes
                 stood outside, so each bit crossed the region's edge
                 twice beside the first line-store SRAM, where only
                 M6 runs east. Global routing ended over the adjusted
                 capacity there.
G9     medium    Every wire between the crossing square and an engine  Both mouths are kept clear like the square, from the  top global route run record
                 turns into the spine within 5.4 um of the square,     engines' pin positions, and the whole design is
                 where the engines' nearest pins stand. Cells placed   routed again after the repair.
                 there took the turns' tracks, and with one mouth
                 kept clear the other filled. After the timing repair
                 the incremental update left a few edges over
                 capacity that the first route did not have.
G10    medium    Sign-off holds every clk_core register on a port      The step walks from the scan ports too, keeps to      sign-off ``clocks`` of the top
                 path within 45 ps of the mean arrival, the scan       clk_core registers and stops at macros (173
                 chains' first and last flops included. The flow's     registers, as sign-off counts).
                 port clock step held only the stream ports'
                 registers, and a chain that ended on an early leaf
                 missed by 14 ps.
G11    medium    The tree builder balances each engine clock pin by    A buffer at each engine clock pin after the tree,     flat timing and clock report of the
                 its view's latency at zero slew, that of the          ahead of the hold repair (29 ps aimed at SS on the    base and the grade (make flat-timing,
                 engine's latest registers. The engines' registers     placement estimate, 20 ps once routed). On the        make clock-report, run 150)
                 came out 28 to 30 ps ahead of the top's at SS, and    current tops the engines' registers come 12.7 to
                 in flat timing a port path that counts from the mean  13.1 ps after the top's at SS, and 36.0 to 41.0 ps
                 arrival over both levels missed hold at FF by 0.8     in the grade. Flat hold at FF keeps +9.09 ps, and
                 ps.                                                   +6.09 ps in the grade, both inside the engines.
M1     low       Six mutants survive the bench (top 7, 11, 24, 94;     No legal stimulus shows the first six at the ports.   mutant proof run records; make
                 engine 99, 104). Each is argued invisible at the      Engine 99 and 104 and top 11 are now proved equal,    formal; top 7, 24, 94 and 108 open
                 ports, but not proved. With the first-beat gate of    as top 20 and 91 were (make formal). Top 24 is        weakness
                 row F1 top 108 survives too: the first excess beat    proved only in part. Top 108 is seen at raw_tready,
                 of a frame's last long line is taken one cycle        but no check of the bench times discarded beats. Top
                 later.                                                7, 24, 94 and 108 stay open.
M2     medium    The bench reads only ``IRQ_ENABLE``, ``FRAME_SIZE``,  A register map testbench reads every register and     ``make register-map``; its fault
                 ``CTRL`` and ``ID`` after ``hresetn`` alone, and      engine window word after power-up and after           runs in ``tests/registers``
                 every case writes ``WB_GAIN_A`` before it commits.    ``hresetn`` alone, with every bit set before the
                 An RTL copy without the reset of ``WB_GAIN_A``'s      reset, and writes and reads back every field. It is
                 phase 1 gain, seen at ``ahb_hrdata``, passed every    seen to fail on that copy and on one with a window
                 test of CI.                                           word one bit narrower.
E1     medium    Change 1 with one halving mux at the map's queue      The mux sits in cycle 3 of each bank on the           change 1's sign-off (``tld_eco1``),
                 entry: its 16 nets fan out to the entries of four     registered addend, and the stage pays one mux out     ``make stage-margin`` on its
                 queues on the routed top, and the change leaves the   of its margin.                                        databases
                 score-update stage, whose margin was kept for it.
E2     medium    Change 1 as a copy of the patched synthesis's         A hand edit of 88 cells, proved equal to the          ``make eco-count``; sign-off
                 cones: the new addend changes every adder and lane    patched synthesis.                                    ``equiv`` of ``tld_eco1``
                 mux behind it, 6,926 cells against the top's 400.
E3     low       Change 2 makes a 2x2 plateau a single peak, so the    None for the base revision. The specification notes   specification, late changes
                 argument of section Filters against six taps holds    that the argument holds for the base revision only.
                 for the base revision only.
E4     low       The bench takes at most twelve runs, and the base     Each change's case is played inside an existing run   bench ``duplicates_glints`` (eco1),
                 list has twelve, so a change's directed case can't    (and alone with ``+test=``).                          ``scenes`` (eco2)
                 be a run of its own in sign-off.
E5     medium    In the new base layout 27 of the 64 addend nets       A buffer that reaches a scan input, directly or       ``make scan-shift`` on eco1 (run
                 reach their logic loads through a buffer that also    through further buffers, stays on the register, and   records 137 and 138)
                 leads to the next flop's scan input, in one case      its logic loads move in its place. An inverter on
                 through a second buffer. Moving the buffer to the     that way stops the edit.
                 new mux would put the mux into the scan path, and a
                 first edit that looked one buffer deep cut chain 5
                 after 1,697 flops.
E6     medium    On the new base the old decode (a NAND2 driving all   Each select is one gate from one class register and   ``make stage-margin`` on eco1,
                 16 muxes of a bank at a 165 ps slew) left the         two from the other, with a pair of selects for each   sign-off of ``tld_eco1``
                 score-update stage at -76.6 ps, because bank 2's      half of the mux (88 cells).
                 addend already had only 210.9 ps.
F1     high      The line store raised raw_tready a cycle ahead        raw_tready rises only for a beat valid in the cycle   bench errors (every run checks that
                 without knowing the beat, so a first beat was taken   before, so its raw_tuser is known. A first beat is    an always-valid source sees no stall
                 as the continuation of a frame or of a long line's    taken only under the start conditions and is not      inside a frame), resets and
                 excess, or by a start decision that a commit request  judged again. In mid-frame it waits at the port       reset_window commit (run 149)
                 arriving one cycle later overturned, and after a      through the zero fill. The line store is not idle
                 core reset before the request synchronizer showed a   from the take to the frame start, and frame starts
                 pending commit. The beat then waited in the beat      are held for two cycles after the core reset.
                 register and the frame stalled after its first beat
                 (105 to 3,932 cycles).
F2     high      hresetn in a commit's clear pass dropped the          A request that falls in the clear pass keeps the      bench reset_window commit (run 149)
                 request, and the acknowledge state then took a new    loaded configuration valid, lets the pass finish and
                 request, written after the reset, as done. PENDING    returns to idle without an acknowledge, so the new
                 fell without a load, and the core kept the cut        request starts a full load. Both handshakes wait for
                 commit's configuration.                               the other side's signal to fall before a new
                                                                       request.
P1     medium    At 833 ps the map's 256x256 macros take 5.5 mW        None. The grid stays as it is on M8 and M9, and the   sign-off ir of tld_1200 (1.95% VDD,
                 instead of 5.0, and the top's worst drop lies on      grade's drop is judged by sign-off at the scaled      run 150)
                 their rails: scaled from 1.78%, it reaches about      macro powers. Widening the M9 straps is the reserve,
                 1.96% of VDD, so the top's 2% would hold by less      within the 1.7 um that the deck allows at the 2.7 um
                 than a tenth of a point.                              pitch.
P2     medium    The grade's first whole sign-off passed with 17,291   The walk passes inverters as well as buffers, keeps   make grade-hold-buffers (892 hold
                 hold cells in the top, 15,535 of them on paths from   only nets in the clock's own phase, and stops with    cells, SRAM lead -13.2 to 56.9 ps,
                 the 14 top SRAMs, whose clock came 107 to 161 ps      an error when a macro is offered no tap but the       run 150); the stop seen to fail on
                 ahead of the registers that feed them: the tap        root. The 1.1 GHz layouts and the grade's engine are  the old walk (run 147)
                 script's walk down the register tree stopped at the   unchanged.
                 inverter under the root buffer, so every macro was
                 tapped from the root net.
P3     medium    On the mended top RTL the grade's top failed port     Where a window for late registers is set, each leaf   sign-off clocks of tld_1200 (port
                 skew by 5.2 ps (46.88 ps against 41.65 ps) at the     that clocks a port register more than that late is    skew 28.7 ps, run 150)
                 last flop of scan chain 12. The port clock step       fed from the net above its parent buffer, which adds
                 brought only early leaves to the mean, and after the  one buffer input there. The grade sets 30 ps, and
                 tree five leaves clocked port registers up to 43.1    the 1.1 GHz tops none.
                 ps late.
=====  ========  ====================================================  ====================================================  =====================================
