==========================
Rhinebeck-TLD interface
==========================

The block has three interfaces on its north edge: the AHB-Lite slave with the scan pins and
the interrupt, the raw tap from the ISP with the clocks and resets, and the lamp stream. All
behaviour seen at the ports and registers is given here, including the outcome wherever two
requests can meet on one address or resource. Arithmetic and timing rules are in the
specification.

Ports
=====

The ports are listed west to east, in the order of the stream switch placed beside the block.

===================  =====  ======  ==========  ==============================================
port                 dir    width   clock       function
===================  =====  ======  ==========  ==============================================
``scan_en``          in     1       (shift)     scan shift enable, low in functional mode
``scan_in``          in     18      (shift)     chain inputs: 15:0 ``clk_core``, 17:16 ``hclk``
``scan_out``         out    18      (shift)     chain outputs, same split
``hclk``             in     1                   AHB clock, 400 MHz
``hresetn``          in     1       ``hclk``    AHB reset, active low, released in step with ``hclk``
``ahb_hsel``         in     1       ``hclk``    slave select
``ahb_haddr``        in     12      ``hclk``    byte address
``ahb_htrans``       in     2       ``hclk``    transfer type
``ahb_hwrite``       in     1       ``hclk``    write
``ahb_hsize``        in     3       ``hclk``    transfer size, only 2 (word) is accepted
``ahb_hburst``       in     3       ``hclk``    ignored; every beat is decoded on its own
``ahb_hprot``        in     4       ``hclk``    ignored
``ahb_hwdata``       in     32      ``hclk``    write data
``ahb_hready``       in     1       ``hclk``    bus ready
``ahb_hreadyout``    out    1       ``hclk``    slave ready
``ahb_hrdata``       out    32      ``hclk``    read data
``ahb_hresp``        out    1       ``hclk``    error response
``irq``              out    1       ``hclk``    interrupt, high while an enabled status bit is set
``raw_tdata``        in     64      clk_core    four 12-bit pixels in 16-bit lanes, lane 0 first
``raw_tvalid``       in     1       clk_core    beat valid
``raw_tready``       out    1       clk_core    beat taken
``raw_tlast``        in     1       clk_core    last beat of a line
``raw_tuser``        in     1       clk_core    first beat of a frame
``clk_core``         in     1                   pixel clock, 1.1 GHz
``rst_core_n``       in     1       (async)     core reset, active low
``lamp_tdata``       out    128     clk_core    lamp or summary beat
``lamp_tvalid``      out    1       clk_core    beat valid
``lamp_tready``      in     1       clk_core    beat taken
``lamp_tlast``       out    1       clk_core    summary beat, last of a frame's list
===================  =====  ======  ==========  ==============================================

Stream ports follow AXI4-Stream: a beat moves in a cycle with valid and ready high, valid never
waits for ready, and a valid beat holds until taken. ``raw_tready`` rises only for a beat that
was valid in the cycle before. ``raw_tready`` and ``lamp_tvalid`` are low
from the first ``clk_core`` edge after the synchronized core reset is asserted until the edge
after it is released.

AHB-Lite slave
==============

Every access is a 32-bit word (``ahb_hsize = 2``) at a word address. NONSEQ and SEQ transfers
with ``ahb_hsel`` and ``ahb_hready`` high are decoded. IDLE and BUSY transfers get a zero-wait
OKAY and do nothing. Writes and reads have no wait state. The read data of a transfer comes from
the register selected by the address registered in its address phase.

An access gets the two-cycle ERROR response (``ahb_hreadyout`` low with ``ahb_hresp`` high, then
both high) and changes nothing when any of these hold:

* the address is not in the register map, including reserved words of an engine window;
* ``ahb_hsize`` is not 2;
* it writes a read-only register;
* it writes a configuration register (marked C below) while a commit is pending; a commit counts
  as pending from the data phase of its ``CTRL.COMMIT`` write.

An ERROR sets ``IRQ_STATUS.BUS_ERROR``.

Register map
============

All registers reset to zero on ``hresetn``, except ``ID``.

Top registers
-------------

=======  ====================  ======  ===================================================================
offset   name                  access  fields
=======  ====================  ======  ===================================================================
0x000    ``ID``                RO      0x544C4401
0x004    ``CTRL``              RW      0 ``COMMIT``: writing 1 starts a commit (ignored while one is pending);
                                       reads as ``STATUS.PENDING``. 1 ``CLEAR``: a commit with CLEAR
                                       also clears the map. CLEAR reads as last written; a commit
                                       uses the CLEAR written with its COMMIT, and CLEAR is reset
                                       when a commit with CLEAR completes
0x008    ``STATUS``            RO      0 ``PENDING`` commit pending; 1 ``SNAP_VALID`` a snapshot has arrived
                                       since ``hresetn``; 2 ``CONFIG_VALID`` the core's configuration is
                                       valid (synchronized)
0x00C    ``IRQ_STATUS``        W1C     0 ``SNAPSHOT`` new snapshot; 1 ``BUS_ERROR`` an ERROR was given;
                                       2 ``SNAPSHOT_LOST`` a snapshot was cut by a core reset; 3 ``FRAME_ERROR``
                                       the new snapshot has an error or ``MISSED`` flag; 4 ``CONFIG_LOST``
                                       ``CONFIG_VALID`` fell: a fall seen since ``hresetn``; a
                                       configuration cut by ``hresetn`` sets no ``CONFIG_LOST``, since
                                       ``STATUS.CONFIG_VALID`` restarts at 0
0x010    ``IRQ_ENABLE``        RW      same bits as ``IRQ_STATUS``
0x020    ``FRAME_SIZE``        RW C    11:0 width ``W`` (multiple of 4, 16 to 3,840); 27:16 height ``H``
                                       (16 to 4,095)
0x024    ``BAND_TOP``          RW C    11:0 first row of the band
0x028    ``WB_GAIN_A``         RW C    9:0 phase 0 gain; 25:16 phase 1 gain (unity 256)
0x02C    ``WB_GAIN_B``         RW C    9:0 phase 2 gain; 25:16 phase 3 gain
0x030    ``MAP_CONFIRM``       RW C    15:0 ``confirm_score``; 18:16 ``confirm_frames``
0x034    ``MAP_PRUNE``         RW C    15:0 ``prune_score``; 19:16 ``max_age``; 26:24 ``decay``
0x040    ``SNAP_FRAME``        RO      15:0 frame number; 16 ``MISSED``; 17 short line; 18 long line;
                                       19 early frame start
0x044    ``SNAP_CANDIDATES``   RO      15:0 candidates taken by the merge
0x048    ``SNAP_DUPLICATES``   RO      15:0 duplicates dropped
0x04C    ``SNAP_OUT_OF_BAND``  RO      15:0 candidates outside the band
0x050    ``SNAP_LAMPS``        RO      15:0 lamps sent
0x054    ``SNAP_DROPS0``       RO      15:0 candidates dropped at engine 0's full FIFO
0x058    ``SNAP_DROPS1``       RO      engine 1
0x05C    ``SNAP_DROPS2``       RO      engine 2
0x060    ``SNAP_DROPS3``       RO      engine 3
=======  ====================  ======  ===================================================================

Fields not listed read as zero and ignore writes. The snapshot registers change only when a
new snapshot arrives, all in the same ``hclk`` cycle, in which ``IRQ_STATUS.SNAPSHOT`` is set.

Engine windows
--------------

Engine ``e`` (0 to 3) has a window at ``0x400 + 0x100*e``. Word ``a`` of the window, at offset
``4*a``, is the engine's configuration word ``a`` in the specification's engine configuration
table. Words 0 to 10 and 16 to 31 are RW C; the other words of the window are reserved. Each
word stores only its fields, and the rest reads as zero.

Commit
------

The configuration written over AHB reaches the core only with a commit. Writing 1 to
``CTRL.COMMIT`` sets ``PENDING``. The core applies the commit at the next frame boundary where the
whole pipeline is idle, holding the first beat of the next frame until it is done, and
``PENDING`` falls a few ``hclk`` cycles after the core has acknowledged. On an idle pipeline
``PENDING`` reads 0 about 6 ``hclk`` cycles plus 44 ``clk_core`` cycles after the data phase of
the ``CTRL.COMMIT`` write, and 6 ``hclk`` cycles plus 1,015 ``clk_core`` cycles with ``CLEAR``:
22 and 375 ``hclk`` cycles at 909 ps, 21 and 344 at 833 ps (commit latency probe run record).
After ``rst_core_n`` the configuration is invalid until a commit completes.

Snapshots and interrupt
-----------------------

When the sweep has written a frame's summary beat, the frame's counters cross to ``hclk``
and appear in the ``SNAP_*`` registers, with ``IRQ_STATUS.SNAPSHOT`` set. ``irq`` is high while
``IRQ_STATUS & IRQ_ENABLE`` is not zero, and comes from a flop: it follows
``IRQ_STATUS & IRQ_ENABLE`` one ``hclk`` cycle after they change.

Outcomes where requests meet
============================

==============================================  =================================================================
case                                            outcome
==============================================  =================================================================
two updates to one map word, two cycles apart   the later reads the whole word from the write register, so both
                                                updates land, whatever their lanes
update and sweep on one word                    cannot meet: the sweep starts after every candidate ahead of the
                                                frame marker is written, and later candidates wait for the sweep
two engines with candidates in one cycle        the merge takes them one a cycle in round-robin order; which of
                                                two duplicates survives follows that order
a candidate while its bank queue is full        the merge holds it, and the links back up into the engine FIFOs
a candidate at a full engine FIFO               dropped and counted in that engine's drop count; the marker's
                                                entry is never used by a candidate
lamp stream held off across frames              the sweep pauses when the lamp FIFO cannot take its lamps, the next
                                                frame's candidates wait at the map and then back up into the
                                                engines, where they may be dropped and counted; no lamp is lost,
                                                and every lamp leaves in order
a commit against a running frame                applied at the first idle frame boundary; the next frame's first
                                                beat waits until it is applied
a commit that reaches the core as a frame's     that frame runs whole with either the old or the new configuration,
first beat arrives                              with no stall after its first beat
AHB write to a C register while a commit        ERROR, and nothing changes
is pending
AHB write of ``CTRL.COMMIT`` while pending      OKAY, no effect
AHB read and write of one register in           the read in the data phase of the write returns the old value
consecutive transfers
a summary beat written while a snapshot is      the frame's counts are not copied; the next snapshot has ``MISSED``
in transfer
write to ``IRQ_STATUS`` in the cycle a bit is   the bit is set (setting wins)
set
a line shorter or longer than ``W``             filled with zeros or cut at ``W``; flag in the snapshot
a frame longer than ``H``                       lines past ``H`` discarded up to the next first beat
a first beat in mid-frame                       the frame ends at the current line, filled with zeros (where the
                                                current line has no pixel yet, a whole line of zeros is added);
                                                flag in the snapshot; the beat waits at the port and starts the
                                                next frame
``rst_core_n`` alone                            see the specification's reset table
``hresetn`` alone                               see the specification's reset table
==============================================  =================================================================

Example
=======

A host that streams 64 x 32 test frames with one engine enabled writes ``FRAME_SIZE`` with
0x0020_0040, ``BAND_TOP`` with 0, the four gains with 256, the engine window words and the map
thresholds, and then ``CTRL`` with 1. It polls ``STATUS.PENDING`` until it reads 0 and
``STATUS.CONFIG_VALID`` until it reads 1, and then starts the raw stream. After each frame it
reads one summary beat and the frame's lamps from the lamp stream, and the snapshot after
``IRQ_STATUS.SNAPSHOT`` is set.
