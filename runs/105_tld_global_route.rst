=========================================
104 to 110: top global and detailed route
=========================================

The clock tree stage of run 104 went on to global routing, which failed (GRT-0116)::

   [WARNING GRT-1285] 3226 nets must cross the edge of the area from (0.0, 0.0) to (38.2, 408.2) um,
   but at these settings the router counts 2818 tracks across it

The register file's region (run 100) held its registers in the west strip, but not the muxes
behind them. Those were placed near ``u_commit``, so all 2,184 window bits left the strip.
The strip's only ways out are over the line store's first macro, which blocks M1 to M4, and
over the engines, which leave only M7. Runs 104 to 109 then took one cause at a time.

105. The fanin of ``u_commit.cfg_data`` (the configuration load mux) and of ``ahb_hrdata``
     (the read mux) joined the region, which then held 7,099 cells. The strip's edge cleared.
     The next tightest place was the 25 um gap between bank columns 0 and 1, where four
     256x256 macros face each other with about 530 pins each::

        [WARNING GRT-1285] 2537 nets must cross the edge of the area from (265.6, 289.0) to (291.8, 330.0) um,
        but at these settings the router counts 2410 tracks across it

106. The map columns turn their backs to the channel and to each other, so the strips there
     were cut to 4.32 um and both pair gaps grew to 32.4 um. Global routing passed. The
     detailed route of run 107 then ended with 163 markers. About 80 of them lay where the
     central channel crosses the spine (more nets than tracks, x 211 to 213 um), and 80 were
     V8 cut shorts and cut spacings along the west edge of column 3. There an M9 strap crossed
     the macro's pin edge, and the SRAM grid's M8-M9 vias met the core grid's stacked rail vias.
     Extraction then refused the layout (RCX-0577), and no GDS was written.
108. The channel-spine crossing got a soft placement blockage (a hard one stopped detailed
     placement on the rows' end cells, DPL-0033). Column 3 was moved 2.52 um west, and both
     map halves and the line store were turned upside down, so that the SRAM clock pins come
     to the registers. The new column edges put straps across two other pin edges, and 3,064
     markers were left (V8 cut spacing and M4 pin access at column 2).
109. Every SRAM column now takes a place whose pin edge keeps 0.2 um from both M9 straps of a
     pair. The places are searched in site steps, for the widest narrower pair gap, and both
     gaps come to 33.2 um. Four markers were left, one M4 spacing along each column where the
     upper half abutted the lower one.
110. The halves of a column stand 0.48 um apart. The detailed route closed with no marker, and
     the final report, the GDS and the DEF were written.

==================================  ========  ========  =======  =========  ========  ========
figure                              104       105       107      108        109       110
==================================  ========  ========  =======  =========  ========  ========
global route                        failed    failed    passed   passed     passed    passed
edges over free tracks at the end   (51,642)  (4,621)   0        11         0         0
setup WNS at global route (ps)                          -103.3   -55.4      -2.6      +6.1
detailed route markers                                  163      3,064      4         0
hold buffers (tree + global route)  1,949               6,517    5,462      4,603     5,676
==================================  ========  ========  =======  =========  ========  ========

The figures in brackets are the congestion totals of the failed first route. Edges over
their adjusted capacity, but within their free tracks, remain in run 110 (2,479 gcell
edges, by 3,381 tracks). The setup figures are the flow's global-route report at the slow
corner, which times the engines by their views. Run 107 repeats run 106 up to global
routing, with 8 threads, and takes it on to the detailed route.

In run 110 the detailed route took 2 min 35 s on 8 threads, and the whole chain from
floorplan to GDS about 5 min. Its flow report, on extracted parasitics, gives a setup
slack of +35.0 ps and a hold slack of +8.6 ps, with no failing end. The at-speed
``scan_in`` paths into the engines, the worst at every stage up to run 106, met once the
channel-spine crossing was kept free of cells, since their repeaters could then take the
straight way.
