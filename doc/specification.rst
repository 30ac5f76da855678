=====================================
Rhinebeck-TLD specification
=====================================

Rhinebeck-TLD finds distant tail lamps in the short-exposure raw Bayer frame of a front camera.
It filters the frame at four scales, keeps local maxima that look like point lamps of one to four
pixels, classifies their color as red, amber or white, and confirms them over several frames in a
map of the horizon band. Confirmed lamps leave on a stream once per frame.
The block is closed in ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C, with 5% OCV) and has one instance on
the chip. Every number that a test or a model needs is given here once. Port and register
details are in the interface description.

Levels and data flow
====================

The block has two levels. The top ``tld`` holds the line store, the merge, the accumulation
map, the register file, the clock and reset logic and four instances of the hardened partition
``scale_engine`` (``u_engine0`` to ``u_engine3``). The four engines are the same netlist and
differ only in the coefficients that software loads into them.

.. code-block:: text

   raw tap -> line store -> column (7 rows) -> 4 x scale engine -> merge -> accumulation map -> lamp stream
                                                                               ^
   AHB-Lite (hclk) -> register file -> commit handshake -> configuration ------+
                                    <- snapshot handshake <- frame counters

Every partition boundary is registered on both sides, and every valid/ready link has a
registered ready with a two-entry skid buffer. The pixel pipeline takes one pixel per
``clk_core`` cycle. Each map bank takes one update every two cycles.

Arithmetic conventions
----------------------

All values are unsigned unless called signed. ``>>`` is an arithmetic shift that rounds toward
minus infinity. ``sat_n(v)`` clamps ``v`` to ``0 .. 2^n - 1``, and ``ssat_n(v)`` clamps to
``-2^(n-1) .. 2^(n-1) - 1``. Pixel positions ``(x, y)`` count from the top left pixel of the
frame. ``W`` and ``H`` are the programmed frame width and height.

Line store
==========

Unpacking
---------

The raw tap carries four 12-bit pixels per 64-bit beat. Pixel ``l`` of a beat is
``raw_tdata[16l+11:16l]``, and lane 0 is the leftmost pixel. Bits 15 to 12 of each lane are
ignored. ``raw_tuser`` marks the first beat of a frame and ``raw_tlast`` the last beat of a line.
The unpacker issues one pixel per cycle, so ``raw_tready`` is high at most one cycle in four
while a line streams, and also while beats are discarded (before the first ``raw_tuser``, past
``W``, past ``H``, configuration invalid). A source that is always valid sees no other stall
inside a frame. ``raw_tready`` rises only for a beat that was valid in the cycle before, so the
line store knows whether the beat that it takes is a first beat.

White balance
-------------

The Bayer phase of pixel ``(x, y)`` is ``phase = 2*(y & 1) + (x & 1)``. The color filter is
RGGB: phase 0 is red, phases 1 and 2 are green and phase 3 is blue. Each phase has a 10-bit
gain ``g`` (unity is 256). The balanced pixel is ``P(x, y) = min((p*g + 128) >> 8, 8191)``, a
13-bit value.

Row storage
-----------

Six ``fakeram7_2048x39`` macros keep the six previous rows of the frame. A row of up to 3,840
pixels packs three pixels per word in 1,280 words: word ``a`` holds pixels ``3a``, ``3a+1`` and
``3a+2`` in bits 12:0, 25:13 and 38:26. Each macro is single-port. A row is read once every
three pixels, and the word that the oldest row has just given up is rewritten with the newest
row in one of the two other cycles of the group. The six macros rotate their roles at each
line start.

Column
------

For each balanced pixel ``(x, y)`` the line store sends the column of rows ``y-6`` to ``y`` at
column ``x`` on ``col_data``: bits ``13r+12 .. 13r`` hold ``P(x, y-6+r)`` for ``r = 0 .. 6``, so
row ``y-6`` is in the low bits. A row above the frame (``y-6+r < 0``) reads as zero. The flags
are ``col_sof`` at ``(0, 0)``, ``col_sol`` at ``x = 0`` and ``col_eof`` at the last pixel of the
frame. The column is registered once in the spine and fans out to the four engines.

Frame start and frame errors
----------------------------

The line store takes the first beat of a frame only when all of these hold: the merge has
taken all four end-of-frame markers of the previous frame, no commit is pending or being
applied, and the configuration is valid. Until then ``raw_tready`` stays low for that beat. This
keeps at most one frame in flight between the engines and the merge, so the marker slot of
every engine FIFO is free when its marker arrives. While the configuration is invalid and no
commit is pending or being applied, the line store takes beats and discards them, so the stream
switch is not blocked, and sends no columns. A frame whose first beat arrives while a commit is
pending waits for it and is processed with it.

Lines and frames that disagree with the programmed size are handled so that the geometry
downstream stays that of the programmed frame:

=====================================  ===========================================================
event                                  action
=====================================  ===========================================================
``raw_tlast`` before ``W`` pixels      the rest of the line is filled with zero pixels (short line)
more than ``W`` pixels in a line       pixels past ``W`` are discarded up to ``raw_tlast`` (long line)
``raw_tuser`` in mid-frame             the current line is filled with zeros and its last pixel
                                       carries ``col_eof``; where the current line has no pixel
                                       yet, a whole line of zeros is added and ends the frame; the
                                       beat with ``raw_tuser`` waits at the port as the first beat
                                       of the next frame (early frame start)
more than ``H`` lines                  lines after line ``H-1`` are discarded up to the next
                                       ``raw_tuser``
beats before the first ``raw_tuser``   discarded
=====================================  ===========================================================

Each of the three named errors sets its flag in the frame's snapshot. The long-line flag is set
when the first excess beat is discarded, so the excess of a frame's last line that arrives after
that frame's markers are in is flagged in the next frame's snapshot. Filling takes one cycle a
pixel with ``raw_tready`` low.

Scale engine
============

Each engine computes two separable Gaussians ``A`` and ``B`` of the column stream and their
difference ``D``, finds strict local maxima of ``D``, refines their position to 1/8 pixel,
classifies their color and sends them to the merge. The engine pipeline never stalls. It moves
on ``col_valid``, and a candidate that finds the FIFO full is dropped and counted.

Filters
-------

The kernel has ``TAPS`` symmetric taps, ``TAPS = 2R+1`` with ``R = 3`` (seven taps, chosen in the
sizing run record from the accepted five and seven). Six taps are not used because a kernel
without a center tap turns a one-pixel lamp into a 2x2 block of equal values, which has no
strict maximum. Each filter has four 10-bit coefficients ``K[0]`` (center) to ``K[3]``. With
five taps ``K[3]`` is stored and not used.

The vertical pass of filter ``F`` at column ``x`` is centered on row ``y-3`` of the column that
arrives with pixel ``(x, y)``::

   Vsum_F(x, c) = sum over j = -R .. R of K_F[|j|] * P(x, c+j)
   V_F(x, c)    = Vsum_F(x, c) >> 8                               (18 bits)

The horizontal pass is centered on column ``x-3``::

   Hsum_F(c_x, c) = sum over i = -R .. R of K_F[|i|] * V_F(c_x+i, c)
   G_F(c_x, c)    = Hsum_F(c_x, c) >> 12                         (19 bits)
   D(c_x, c)      = ssat_16(G_A(c_x, c) - G_B(c_x, c))

``D(x-3, y-3)`` is therefore complete when pixel ``(x, y)`` arrives. Symmetric taps are added
before they are multiplied, so each filter pass has ``R+1`` multipliers. The widths hold the
largest sums exactly (seven taps of 1,023 times 8,191 fit 26 bits), so nothing wraps.

Local maximum
-------------

A peak candidate stands at ``(cx, cy)`` when all of these hold:

* ``4 <= cx <= W-5`` and ``4 <= cy <= H-5``, so that every value used lies inside the frame;
* ``D(cx, cy) > T``, with ``T`` the engine's 15-bit threshold;
* ``D(cx, cy)`` is strictly greater than each of its eight neighbors.

The test for ``(cx, cy)`` is complete when pixel ``(cx+4, cy+4)`` arrives. The two previous rows
of ``D`` are held in four ``fakeram_256x128`` macros, eight 16-bit values a word and two macros
a row (words 0 to 255 in the first, 256 to 479 in the second), 480 words for 3,840 pixels.

Subpixel refinement
-------------------

A parabola through the peak and its two neighbors gives the offset in each axis. In x, with
``a = D(cx-1, cy)``, ``c = D(cx, cy)`` and ``b = D(cx+1, cy)``::

   den   = 2c - a - b                                  (> 0, since c is a strict maximum)
   q     = floor((8*|b - a| + den) / (2*den))          (0 .. 4)
   off_x = q if b >= a, else -q                        (4 bits signed, in 1/8 pixel)

``off_y`` is the same with ``a = D(cx, cy-1)`` and ``b = D(cx, cy+1)``. Because ``|b - a| < den``,
the quotient has three bits and the divider is three restoring steps.

Color classification
--------------------

The classifier sums the balanced pixels of the 3x3 window around the peak by color,
``S_r``, ``S_g`` and ``S_b``, using the Bayer phase of each pixel. It then corrects the sums for the
demosaic bias of the peak's phase and subpixel position with a programmable table of 16
entries. Entry ``e = 4*phase(cx, cy) + 2*(off_x > 0) + (off_y > 0)`` holds three 8-bit gains
(unity is 128)::

   C_r = (S_r * Gr[e]) >> 7,   C_g = (S_g * Gg[e]) >> 7,   C_b = (S_b * Gb[e]) >> 7

The color ratios are compared with five 8-bit thresholds (unity is 16) by multiplication:

========  =====================================================================================
class     condition, tested in this order
========  =====================================================================================
reject    ``C_r = 0``
white     ``t_wlo*C_r <= 16*C_g <= t_whi*C_r`` and ``t_wlo*C_r <= 16*C_b <= t_whi*C_r``
red       ``16*C_b < t_bmax*C_r`` and ``16*C_g < t_red*C_r``
amber     ``16*C_b < t_bmax*C_r`` and ``16*C_g < t_amber*C_r``
reject    otherwise
========  =====================================================================================

Class codes are 1 for red, 2 for amber and 3 for white. A rejected peak is discarded and not
counted.

Candidate link and FIFO
-----------------------

Candidates enter an eight-entry FIFO and leave on the ``cand_*`` link in raster order of their
peak. Both ends of the link are registered at the partition boundary, so the engine sees
``cand_ready`` one cycle late. An item moves in a cycle with ``cand_valid`` and ``cand_ready``
both high. The engine raises ``cand_valid`` only if ``cand_ready`` was high two cycles earlier
and it offered nothing in the two cycles before, and the merge's two-entry buffer lowers
``cand_ready`` only after taking an item, so every offer is taken. The link therefore moves at
most one item every three cycles. Peaks of one row are at least two columns apart, and the
FIFO absorbs the difference for a short run of dense peaks. ``cand_data`` is 51 bits:

==========  ===============  ============
bits        candidate        marker
==========  ===============  ============
50          0                1
49:38       ``cx``           0
37:26       ``cy``           0
25:22       ``off_x``        0
21:18       ``off_y``        0
17:2        ``D(cx, cy)``    see below
1:0         class            see below
==========  ===============  ============

In a marker, bits 15:0 hold the frame's drop count and bits 49:16 are zero.

A candidate is written only while the FIFO holds at most six entries, so one entry is always
free for the marker. Otherwise the candidate is dropped and the engine's 16-bit saturating drop
counter counts it. Once the ``col_eof`` column has passed the whole pipeline and the frame's last
candidate has been offered, the engine writes the marker with the drop count and clears the
counter. The frame start rule of the line store keeps the marker's entry free.

Engine configuration
--------------------

The engine has 64 configuration words, written one per cycle on ``cfg_valid``, ``cfg_addr`` and
``cfg_data``. All reset to zero, which makes ``D = 0`` and so gives no candidates. Unlisted
addresses are ignored.

=========  ==================  ==============================================================
address    field               bits of ``cfg_data``
=========  ==================  ==============================================================
0 to 3     ``K_A[0..3]``       9:0
4 to 7     ``K_B[0..3]``       9:0
8          ``T``               14:0
9          thresholds          ``t_red`` 7:0, ``t_amber`` 15:8, ``t_wlo`` 23:16, ``t_whi`` 31:24
10         threshold           ``t_bmax`` 7:0
16 to 31   bias entry 0..15    ``Gr`` 7:0, ``Gg`` 15:8, ``Gb`` 23:16
=========  ==================  ==============================================================

Merge
=====

The merge serves the four links round robin. Its pointer starts at link 0. Each cycle it
takes at most one item, from the first link at or after the pointer whose head holds a
candidate or a marker, and moves the pointer past that link.

A taken candidate counts in the frame's candidate counter. It is a duplicate across scales
when the history holds an entry of another engine with ``|cx - hx| <= 1`` and ``|cy - hy| <= 1``.
A duplicate is dropped and counted. Any other candidate is accepted, enters the history and
goes on to the map. The history keeps the positions and engine numbers of the last 16
accepted candidates of the current frame.

A taken marker records that engine's drop count. Once the markers of all four engines are in,
the merge forwards one frame marker, behind the frame's last accepted candidate, and clears
the history. Clearing at the frame end keeps a candidate of one frame from being judged a
duplicate of the previous frame's.

Accumulation map
================

Tiles and banks
---------------

The horizon band is 512 rows starting at the programmed row ``band_top``. A candidate with
``cy < band_top`` or ``cy >= band_top + 512`` is out of band, dropped and counted. Otherwise::

   tx   = cx >> 4                     (0 .. 239)
   ty   = (cy - band_top) >> 4        (0 .. 31)
   bank = tx & 3
   i    = 60*ty + (tx >> 2)           (record index in the bank, 0 .. 1919)
   word = i >> 2,  lane = i & 3       (0 .. 479, 0 .. 3)

Each bank has two ``fakeram7_256x256`` macros, words 0 to 255 in the first and 256 to 479 in
the second (address ``word - 256``). Lane ``l`` of a word is bits ``64l+63 .. 64l``.

Record
------

Each 64-bit record describes one 16x16 tile. Every field saturates.

=========  ======  ============================================================
bits       field   meaning
=========  ======  ============================================================
15:0       score   sum of responses, decayed each frame
20:16      hits    candidates taken (at most 31)
32:21      xsum    x position in the tile in 1/8 pixel, summed over hits
44:33      ysum    y position in the tile in 1/8 pixel, summed over hits
48:45      red     red candidates
52:49      amber   amber candidates
56:53      white   white candidates
60:57      age     sweeps since the last hit (at most 15)
63:61      frames  frames with at least one hit (at most 7)
=========  ======  ============================================================

The widths were settled in the design review. Class counts of four bits with halving at eight
hits keep the class proportions, and the frame count lets a lamp be confirmed only over
several frames, never from several glints in one frame.

Update
------

A candidate with response ``r``, class ``k`` and offsets adds to its record::

   px     = clamp(8*(cx & 15) + off_x, 0, 127)
   py     = clamp(8*((cy - band_top) & 15) + off_y, 0, 127)
   score  = sat_16(score + r)
   hits   = sat_5(hits + 1)
   xsum   = sat_12(xsum + px),   ysum = sat_12(ysum + py)
   count of class k = sat_4(count + 1)
   age    = 0

All addends are positive, so the record after a frame does not depend on the order of its
updates.

Each bank has a four-entry queue. The merge holds its output while the queue of the
candidate's bank is full. A candidate is accepted by the bank when it leaves the queue, and it
then runs through a read-modify-write pipeline with fixed slots:

=====  ===========================================================================================
cycle  step
=====  ===========================================================================================
0      accepted; word address, lane and addend registered
1      SRAM read (odd cycles only)
2      read word registered at the macro
3      forwarding mux, lane select, saturating score add, position and class update, result
       registered as the write word
4      SRAM write (even cycles only)
=====  ===========================================================================================

The read-to-write distance is three cycles, so reads and writes of updates two cycles apart
never meet on the single port, and the bank takes one update every two cycles. The SRAM has no
write mask, so every write rewrites all four records of a word. When the update two cycles
older wrote the same word, the forwarding mux takes the whole 256-bit word from the write
register, which still holds it in cycle 3. The recursive path runs from the write register
through the forwarding mux and the add back to the write register in one cycle.

Sweep
-----

After the frame marker, once every candidate ahead of it has been written, the sweep visits
each record of the programmed width through the same pipelines. All four banks step together,
one record per bank per two-cycle slot, in ascending ``i``. A record whose tile lies outside the
width (``tx >= ceil(W/16)``) is skipped in its slot. A record with ``hits = 0`` is empty and is
left as it is. Any other record ``R`` becomes ``R'``::

   hit     = (age == 0)
   frames' = hit ? sat_3(frames + 1) : frames
   age'    = sat_4(age + 1)
   score'  = decay == 0 ? score : score - (score >> decay)
   if hits >= 8:  hits, xsum, ysum, red, amber, white are each shifted right by one
   prune   = score' < prune_score  or  age' > max_age
   confirm = not prune and hit and score' >= confirm_score and frames' >= confirm_frames

A pruned record is written as zero. Any other is written as ``R'``. A confirmed record also
produces a lamp beat. Lamps therefore leave in ascending ``i`` and, within one slot, in bank
order 0 to 3.

The sweep issues a slot only while the lamp FIFO (16 beats) has room for four lamps beyond
every lamp that the slots in flight can still produce, so a held-off lamp stream pauses the
sweep and loses nothing. After the last slot the summary beat follows the frame's lamps into
the FIFO, and the sweep is finished. Candidates of the next frame wait at the map until then.

Lamp stream
-----------

Each lamp is one 128-bit beat with ``lamp_tlast`` low. Each frame's list ends with the summary
beat, which has ``lamp_tlast`` high.

=========  ==========================================  ==================
bits       lamp beat                                   summary beat
=========  ==========================================  ==================
63:0       record ``R'``                               lamp count in 15:0
71:64      ``tx``                                      zero
76:72      ``ty``                                      zero
81:80      color: the largest class count of ``R'``,     zero
           ties to red, then amber, then white; 0 if
           all zero
111:96     frame number                                frame number
127        0                                           1
other      zero                                        zero
=========  ==========================================  ==================

The frame number is 0 for the first frame after ``rst_core_n`` and counts up by one with each
summary beat, wrapping at 16 bits. The lamp's position in the frame in 1/8 pixel is
``128*tx + xsum/hits`` and ``128*ty + 8*band_top + ysum/hits``, which software computes.

Clear pass
----------

After ``rst_core_n`` and on a commit with ``CTRL.CLEAR`` set, every word of every bank is written
with zero (480 writes a bank), before the first update.

Frame counters
--------------

The core counts, for each frame, the candidates taken by the merge, the duplicates, the
out-of-band candidates and the lamps sent, each in 16 saturating bits, and receives each
engine's drop count with its marker. Each unit latches its counts when the frame marker
passes it: the merge when it forwards the marker, the map when it takes it, and the line
store's error flags when the merge has taken all four markers. When the sweep writes the
frame's summary beat into the lamp FIFO, these counts with the frame number and the lamp
count are copied into the snapshot, which crosses to ``hclk`` (see Clock crossings). At that
moment no unit has yet seen the next frame's marker: the merge holds the marker that completes
a frame until the previous frame's summary beat has been written, so a short frame whose few
candidates fit in the buffers ahead of the map cannot overtake the sweep. A snapshot taken later, when the summary beat leaves
a held-off stream, could mix in the next frame's counts.

Registers and configuration
===========================

The register file is an AHB-Lite slave on ``hclk``. All configuration lives there: frame size,
band top, white-balance gains, map thresholds and each engine's 27 words. Software writes it
and then sets ``CTRL.COMMIT``. The core applies a commit only at a frame boundary where the whole
pipeline is idle: the line store between frames, the engines and the merge drained, the sweep
finished and the lamp FIFO empty. It holds the next frame's first beat until then. Applying a
commit copies the top's fields into ``clk_core`` registers, writes words 0 to 31 of all four
engines in parallel over their ``cfg_*`` buses (32 cycles), runs the clear pass if ``CTRL.CLEAR``
is set, and then acknowledges. The register map is in the interface description.

Clocks, resets and crossings
============================

Clocks
------

==========  ===========  ==========  ==============================================================
clock       ``func``     ``shift``   domain
==========  ===========  ==========  ==============================================================
clk_core    0.909 ns     10 ns       pixel pipeline, engines, merge, map, stream ports
hclk        2.5 ns       10 ns       AHB-Lite and the register file, asynchronous to ``clk_core``
==========  ===========  ==========  ==============================================================

The modes are ``func`` and ``shift``. In ``shift`` ``scan_en`` is high and both clock pins run at
100 MHz. Uncertainty is 27 ps for setup and 8 ps for hold on every clock in both modes.

Resets
------

``rst_core_n`` and ``hresetn`` are active low, and each clears its own domain only. All
functional flops use a synchronous reset, because no ASAP7 scan flop has an asynchronous
reset.

``rst_core_n`` passes through a two-flop synchronizer for both assertion and release, so the
core reset and the port gating change only on ``clk_core`` edges and the stream switch never
sees an asynchronous edge. The synchronizer output ANDs ``raw_tready`` and ``lamp_tvalid`` after
their flops, so no stream transfer is taken or offered while the core is in reset. The engines
register the core reset at their input. ``hresetn`` is released in step with ``hclk`` by the
system, as AHB requires, and is used directly as the ``hclk`` domain's synchronous reset, so an
access in the first cycle after its release is taken.

Each reset must be held low for at least 16 ns, which is 18 ``clk_core`` cycles at 909 ps, 20 at
833 ps, and 7 ``hclk`` cycles. That covers the two synchronizer stages and the engines' input
register (four cycles) with margin, and lets the other domain's two-flop synchronizer see a
handshake signal fall. The SRAMs are not reset. Row storage above the first row reads as zero,
the DoG buffers are read only for positions outside the candidate window until they are written,
and the map is cleared by the clear pass.

==============================  ================================================================
event                           outcome
==============================  ================================================================
``rst_core_n`` alone            the core restarts: configuration invalid, map cleared, frame
                                number 0; ``STATUS.CONFIG_VALID`` reads 0 in ``hclk``; a pending
                                commit stays pending and is applied once the core is out of
                                reset; a snapshot copied in ``hclk`` and not yet visible is
                                discarded and ``SNAPSHOT_LOST`` set; one whose request the
                                ``hclk`` side has not yet seen is lost without a flag; the next
                                snapshot has ``MISSED`` clear
``hresetn`` alone               registers return to their reset values; the core keeps
                                running with the configuration it has; a commit cut during
                                its load, or within three cycles after it, leaves the
                                configuration invalid; one cut later keeps the configuration
                                it loaded and finishes its clear pass without an acknowledge,
                                so a commit written after the reset is applied in full; a
                                snapshot not yet taken is taken after the reset
both                            as after power-up: configuration invalid until a commit
==============================  ================================================================

Crossings
---------

Two four-phase request/acknowledge handshakes cross between the domains, each through
``sync_2ff`` synchronizers. The data that they carry is held stable by the handshake and
crosses as qualified data.

The commit request rises in ``hclk`` on the ``CTRL.COMMIT`` write. The core applies the commit,
raises the acknowledge, and the request and the acknowledge then fall in turn. If the
synchronized request falls at any time from the start of the load until three cycles after its
end, which only a reset of ``hclk`` alone can cause, the core marks the configuration invalid
and sends no columns until a complete commit. If it falls later, in the clear pass, the loaded
configuration stays valid, the clear pass finishes, and the core returns to idle without an
acknowledge.

The snapshot request rises in ``clk_core`` when the summary beat is written. The ``hclk`` side copies
the snapshot into a holding register, waits three cycles with the synchronized request still
high, then makes it visible, sets ``IRQ_STATUS.SNAPSHOT`` and acknowledges. If the request falls
in that window, which only a reset of the core alone can cause, the copy is discarded and
``IRQ_STATUS.SNAPSHOT_LOST`` is set. A summary beat that is written while the previous snapshot is
still in transfer is not copied, and the next snapshot has its ``MISSED`` flag set. Both
handshakes return to idle when either domain is reset alone.

The core's configuration-valid flag and frame error flags reach ``hclk`` through ``sync_2ff``.

Sizes and budgets
=================

Timing budget
-------------

At 0.909 ns, 27 ps goes to setup uncertainty and about 45 ps to the 5% derates on a
full-cycle path, which leaves about 650 ps of logic between flops at the slow corner.
Multiplies take two stages and adder trees at most one more. SRAM reads (218 ps clock to output
in the typical-only model, with a 10% derate) are registered at the macro before any logic.
Stream ports have 320 ps outside in each direction and AHB-Lite ports 1.1 ns of the 2.5 ns
``hclk`` period, so all go straight to or from flops at the pins. Scan ports have 3 ns of the
10 ns shift period.

The engine's ports are registered inside it and driven or captured by flops in the spine. Its
boundary budget gives 35% of the period (318 ps) to the top's side of each boundary path and
leaves the rest to the short path inside the engine. Flat timing across both levels must
close with the same budgets.

Sizes
-----

The engine is estimated at 24,000 cells and the top at 17,000. The cell counts of the first
synthesis, the chosen ``TAPS`` and the outline derived from them are in the runs record of the
sizing run.

Floorplan
=========

Engine
------

The engine core is a 2:1 rectangle at 46% starting utilization::

   core area = (cell area of the first synthesis + 4 x 1,404 um2) / 0.46

The DoG buffers (16.7 x 84 um) stand in pairs at the two short ends, flush with the south edge,
with their pins (M4, on the macro's west edge) facing inward and a pin-access channel in each
pair. The filter trees sit between them, and the local maximum, refinement and classifier logic
near the port edge. All ports lie on the north edge, grouped at the end that lands next to the
central channel after mirroring. The engine routes on M1 to M6, with M1 and M2 rails, M5 and M6
straps and its supply pins on M6.

Top
---

The top is a 2 x 2 arrangement of engines below a north band:

.. code-block:: text

    north edge:  scan, AHB, irq  |  raw tap, clocks, resets  |  lamp stream
    +--------------------------------------------------------------------+
    | registers | line store, 6 x 2048x39     | map, 8 x 256x256 in four  |
    |           | (three facing pairs)   col | cand  bank columns          |
    +--------------------------------+--------+--------------------------+
    | u_engine0, MX, ports south     |channel | u_engine1, R180           |
    +--------------------------------+--------+--------------------------+
    | spine: column pipeline, merge, configuration fan-out                |
    +--------------------------------+--------+--------------------------+
    | u_engine2, R0, ports north     |channel | u_engine3, MY             |
    +--------------------------------------------------------------------+

The spine and the channels are at most 12 um wide. The column goes from the line store down
the central channel to the spine, is registered once there and fans out to the four engines.
Merged candidates and the frame marker go up the same channel to the map. All top ports lie on
the north edge, west to east in the order of the port table of the interface description,
which is also the pin order of the stream switch beside the block. Top signals route on M2 to
M7 and may cross the engines on M7.

The register file stands in the strip between the west edge and the line store, together with
the configuration load mux, the AHB read mux and the next-state logic of its flops, so that
only its own inputs and outputs leave the strip. Where the central channel crosses the spine,
every column, candidate and configuration wire turns, so that square and the 5.4 um of spine
on each side of it, up to the engines' nearest pins, are kept free of cells. Global routing
keeps 25% of M2 and M3 for the cells' pin access and 10% of M4 to M7 for the vias of lower
routes. After the timing repair on the global routes the whole design is routed again, and
detailed routing starts from a global route with no edge over that capacity.

Clock, power and scan
=====================

The top's ``clk_core`` tree starts at the north-edge pin and reaches the top's flops, the 14
top SRAMs and the four engine clock pins. Each engine pin should be reached early by the mean
latency of that engine's registers (231.9 ps at SS), so that flops in both levels see the same
arrival. The tree builder balances the pin by the view's latency at zero input slew instead,
which is that of the engine's latest registers (about 249 ps), and so reaches the pin early. Each
engine pin therefore gets a buffer of its own after the tree, which brings the engines' mean
to 14.5 to 17.0 ps ahead of the top's at SS and 6.5 to 9.0 ps at FF (run record 142). SRAM clock pins hang on the
register tree, not on a separate macro tree. The plan tapped them about 50 ps ahead of the
flops around them to cover the macros' 50 ps input hold, but the SRAM views are typical-only:
their 218 ps clock-to-output stays fixed while the register tree's latency nearly doubles at
the slow corner, so an early tap breaks hold on the read side. Each SRAM clock pin therefore
takes the tap, among the nearest tree nets, that leaves the least hold to repair over the whole
level. On the engine that gave leads of -3 to +9 ps and cut the hold buffers on SRAM inputs
from 102 to 4 (see the engine clock tree run record). The ``hclk`` tree covers the register
file only.

The top grid keeps its supply metal on M8 and M9. Below M8 there are only the M1 and M2 rails
and the pads of the via stacks that join the rails, the engines' M6 pins and the SRAMs' M4
rails to the straps, so the top's signals have M2 to M7 to themselves. M9 carries vertical
straps of 1.2 um, VDD and VSS alternating every 2.7 um, and each has an M8 strap of the same
width under it, on which the stacks land. M8 also carries horizontal bands of 1.6 um, each net
every 10.8 um and the two nets 5.4 um apart, which spread the bumps' current across the die.

The sizes follow from the deck and the load. The deck wants 1 um between M8 or M9 shapes
whose edges are 1 um or longer, so straps 2.7 um apart can be at most 1.7 um wide, and 1.2 um
leaves 1.5 um between them. With a strap of each net every 5.4 um, no rail runs more than
5.4 um to a tap of its net. The bands lie midway between the engines' pin pairs, which repeat
every 5.4 um, so no engine pin falls within a micron of a band of the other net. No stack may
come within 1 um of a band of the other net either, so where a band crosses rows it is broken
at every second strap of the other net, and the next band of its net at the others. A rail
under a band is then tapped at least every 10.8 um, and a rail between two macros that would
be left with no tap gets a break of its own. Over the macros the bands run unbroken. Each stack
has three columns of cuts at 0.12 um, which gives M5 pads of 0.264 um and M7 pads of 0.272 um,
neither an even multiple of the layer's minimum width as the deck requires. The SRAM stacks sit
on one M4 rail in four of each net, because on every rail their M6 pads filled the only
horizontal routing layer over the macros. The grid builder draws the rails, the M9 straps and
the stacks, and the M8 shapes are drawn by a script after it (``tld_m8.tcl``), because the
builder stops on M8 straps that run parallel to the rails.

The top takes about 283 mW on the workload, about 0.4 A on each rail at 0.7 V, of which the
four engines take 155 mW through their M6 pins. The static IR-drop limit of 3% per rail is
split 1% inside an engine and 2% (14 mV) in the top. Power analysis uses 5 mW per 256x256,
4 mW per 2048x39 and 3 mW per 256x128 macro. The block is fed from flip-chip bumps, each rail
every 50 um in both directions (VDD from 25 um, VSS from 50 um), and the feed points are the
M9 strap points under a 16 um pad. The drop measured by sign-off is given in the README with
its run.

Each engine has four scan chains. The top has 16 ``clk_core`` chains on ``scan_in[15:0]`` and
``scan_out[15:0]``, each through one engine chain and a share of the top's ``clk_core`` flops,
and two ``hclk`` chains on bits 16 and 17. Chains never mix clocks and never end on a
synchronizer's first stage. The reset synchronizer flops are the only flops off the chains.
Flops are swapped to ``SDFH`` cells after the floorplan and stitched by location after the
first global placement. Once the clock tree stands, each chain is stitched again leaf by leaf,
with its flops, ports and engine segment unchanged, so that nearly every link joins two flops
on one clock leaf and needs no hold buffer. ``SDFH`` has only an inverted output, so a chain
may invert.

RTL freeze
==========

The RTL is frozen as it stands at commit 75c61bb, the last commit that changed ``rtl/``. The
README names the commit that declared the freeze. From then on an RTL change needs a reason
from a report, a review or a failing test, written in its commit message. Figures at freeze,
from the engine's whole sign-off (run record 004) and the top's (run record 149):

======================  ===============================  ===============================
figure                  engine (``scale_engine``)        top (``tld``)
======================  ===============================  ===============================
synthesized cells       20,734 (``TAPS = 7``)            40,302, engines apart
placed cells            24,450                           60,621
die                     206.28 x 103.14 um               433.08 x 408.24 um
core                    197.64 x 98.82 um (2:1)          424.44 x 403.92 um
utilization at start    46.16% (46.08% at sizing)        78.21%
utilization routed      50.4%                            80.2%
======================  ===============================  ===============================

Utilization is the cells', taps' and macros' area over the core's; at start it counts the
synthesized netlist's cells and the macros (the floorplan measure, run record 120), and the
engine outline was derived at 46.08% from the sizing netlist. The whole block has
123,238 synthesized cells, four engines and the top. The top's channels and spine are 11.88
um wide.

Late changes
============

After netlist freeze, macros, pins, clock tree and power grid stay fixed, and at most 300
cells per engine and 400 at the top may be added or moved. Both stages that the changes land
in keep at least 60 ps of setup slack in the base revision. Three revisions are delivered:

========  ==============  ==================================  =========================
revision  engine          top                                 change
========  ==============  ==================================  =========================
base      frozen          frozen                              none
eco1      base            changed                             amber half score
eco2      changed         base netlist, new engine views      non-strict local maximum
========  ==============  ==================================  =========================

The two changes lie at different levels and touch no common signal, so either can ship
without the other. A chip with both takes the top of eco1 and the engine of eco2: the engine's
pins and abstract are unchanged by change 2, and change 1 reads only the candidates' class and
response, which change 2 leaves as they were.

Amber half score (eco1)
-----------------------

An amber candidate (class 2) adds ``r >> 1``, half its response rounded down, to its record's
score. Red and white candidates still add ``r``, and every other field of the update and the
sweep is unchanged. The score line of section Update then reads::

   score = sat_16(score + (k == amber ? r >> 1 : r))

An amber lamp therefore confirms later than a red or white lamp of the same response. With
``decay = 2``, ``confirm_score = 350`` and ``confirm_frames = 2``, a red lamp of response 331
confirms in frame 1 (score 435) and an amber lamp of the same response in frame 4 (score 378).

The mux sits in cycle 3 of each bank, between the addend register and the saturating add, with
the class from the same register as its select. The addend comes straight from a register, so
the recursive path through the forwarding mux and the add keeps its length, and the stage pays
one mux delay out of its margin.

Non-strict local maximum (eco2)
-------------------------------

The local-maximum test stays strict against the four neighbors that come before the center in
raster order (upper left, upper, upper right, left) and becomes non-strict against the four that
come after it (right, lower left, lower, lower right). The threshold test is unchanged. A pixel
of a plateau of equal values is then a peak only where no earlier neighbor equals it. For a 2x1,
1x2 or 2x2 square, or a diagonal pair, that is the plateau's first pixel in raster order, so a
flat, saturated lamp core that gave no peak before gives exactly one.

The refinement is unchanged. The left and upper neighbors stay below ``c``, so
``den >= c - a > 0`` on both axes and ``|b - a| <= den``, with equality only where ``b = c``. An
equal right or lower neighbor gives ``q = 4``, an offset of exactly half a pixel toward it, and
the quotient stays within 0 to 4, inside the divider's three steps. Note that the argument of
section Filters against six taps (a 2x2 block of equal values has no strict maximum) holds only
for the base revision.

Netlist patches
---------------

Each change is a patch of the routed base database, not a new layout. The patched RTL is
synthesized with the frozen script and is the reference of the equivalence check. For change 2
the fan-in cones of the four changed comparison flags are copied from that synthesis into the
routed engine down to its registers (84 cells), and the 64 cells of the old comparators are
swept. For change 1 the cones of the four banks' write words would have taken 6,926 cells,
because the new addend changes the function of every adder and lane mux behind it, so the edit
is written by hand: a decode and 16 two-input muxes in each bank on the registered addend (88
cells in all). Each of the two selects is one gate from one class register and two from the
other, and each half of the mux has its own pair. Where a buffer on an addend net also drives a
scan input, the buffer stays for the scan input and only its logic loads move to the mux. New
cells are placed in free sites beside the cells they join, with every other cell locked, and
only the touched nets are routed again. Neither change adds a flop, so clock tree and scan
chains are those of the base revision.

1.2 GHz grade
=============

The grade is the base revision's RTL closed with ``clk_core`` at 833 ps, so that a chip can
take it in place of the 1.1 GHz block without changing its floorplan. Outline, pins, north-edge
pin order, bump feed points, macro placement and power grid are those of the 1.1 GHz block, and
the grade's layout is built by the same scripts and settings. The one added setting brings the
top's latest port registers within 5% of the shorter period (a window of 30 ps in the port
clock step). Only the clock period in the constraints changes, and with it every budget that
is a share of the period:

=================================  ===================  ===================
figure                             1.1 GHz              1.2 GHz grade
=================================  ===================  ===================
``clk_core`` period                909 ps               833 ps
engine port budget (35%)           318.2 ps             291.6 ps
crossing and reset bounds          909 ps               833 ps
macro power, 256x256               5.0 mW               5.5 mW
macro power, 2048x39               4.0 mW               4.4 mW
macro power, 256x128               3.0 mW               3.3 mW
=================================  ===================  ===================

``hclk`` stays at 400 MHz and scan shift at 100 MHz, and the stream ports keep their 320 ps
and the AHB-Lite ports their 1.1 ns, because the stream switch's and the fabric's own delays do
not change with the grade. Setup and hold uncertainty stay at 27 ps and 8 ps, and the static
IR-drop limits at 1% in an engine and 2% in the top.

No RTL change was needed, so every latency and the pixel rate of one pixel per cycle are those
of the base revision. At the grade the engines, the spine and the map met timing with the 1.1
GHz scripts unchanged (run record 145). The grade is synthesized again at its own period, so
its netlists differ from the base revision's, and its top is timed over the grade's own engine
views.

The top's worst static drop lies on the rails of the map's 256x256 macros, whose power rises
with the clock, so the grade keeps less margin to the 2% limit than the 1.1 GHz block. The
drop that sign-off measures is given in the README with its run.
