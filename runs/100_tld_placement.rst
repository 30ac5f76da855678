===========================
100: top placement, causes
===========================

The top was placed again once the flow constraints stopped timing ``scan_en``'s setup at the
core period (``make place-top``). Placement runs no timing repair, so these are the paths
before repair, at the slow corner with ideal clocks::

   scan_out[4] (output)                                 -371.77   15 buffers over 429 um
   u_commit.frame_width[1]$_SDFFE_PP0P_/D               -119.86   from u_line_store.u_unpacker.pixel_valid
   ahb_hrdata[7] (output)                                -95.3    20 buffers, 670 um of wire for 263 um
   u_engine3/scan_in[3] (scale_engine)                   -70.99   from scan_in[15], 578 um

``scan_en`` no longer showed. What stood out was where the register file had gone: the
placer had pulled its 2,184 window registers and both muxes into the mouth of the central
channel (x 175 to 228 um), between the line store and the map, because the configuration
load mux feeds the spine from there. That is the column's and the candidates' way, and the
AHB-Lite and scan ports sat 200 um away at the west edge. The at-speed scan ports were
the other cause. Their paths to the engines' chains run from the north edge down the
central channel, at least 300 um, and the placer's repeaters spent about 0.75 ps a um on
them.

Fix
---

* The register group of the north pins now ends just west of the raw tap, and the raw tap
  ends at the channel. The order is unchanged. The scan ports lie 150 um nearer the channel.
* The register file, the configuration load mux (the fanin of ``u_commit.cfg_data``) and
  the AHB read mux are held to the strip west of the line store by a region. That is 7,099
  cells in a strip of 6,000 um2. The region is dropped again before the clock tree (run 102).

The same placement, repaired after the clock tree in runs 101 to 104, no longer has a
register-file path, an AHB path, a ``scan_out`` path or the unpacker's fan-out among its
failing ends.

============================  ==========  ==========
figure                        before      after (104)
============================  ==========  ==========
worst setup slack (ps)        -371.8      -101.3
total negative slack (ps)     -9,529      -831
failing ends after the tree   29          12
============================  ==========  ==========

The figures before are from placement without repair, and those after are from the clock
tree stage with repair, so they compare causes rather than the steps. Every end that still
fails after the tree is an at-speed path from ``scan_in[15:0]`` to an engine's ``scan_in``.
They ran through the square where the channel crosses the spine, which the placer had
filled with spine registers, so their repeaters took detours. With that square kept free
of cells (run 108, see the route record) they met, and the clock tree stage of run 110
ends at +25 ps.
