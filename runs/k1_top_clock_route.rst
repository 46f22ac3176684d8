..
   ----------------------------------------------------------------------------
   k1_top_clock_route.rst: first clock tree and global route of the top
   ----------------------------------------------------------------------------

======================================================
Runs K1 and G1: Clock Tree and Global Route of the Top
======================================================

Both runs started from the placement of run T2 (setup -1,874 ps), because the
better placement T5 did not exist yet. They tried out the stage scripts, and
their figures show what the next top run must change.

K1 built the trunk from the clk_core pin up the west column, along the south
edge of the north band over the slice pins, and down the east band: 1,165 um
of LVT INVx11 every 120 um with the double-width rule on M6 and M7. The 31
register taps hang on hubs every 60 um, and 289 delay pads balance every
branch to the slice pin arrival plus the middle of the slice view's insertion
(210.3 to 324.4 ps at SS). The clock arrivals are listed below.

=====================================  ================  ================
Sinks                                  SS ps             FF ps
=====================================  ================  ================
slice clock pins                       307.2 to 325.6    183.1 to 203.9
top clk_core registers (12,134)        540.5 to 620.0    307.4 to 387.9
slice registers, pin plus view         517.5 to 650.0    307.4 to 419.1
skew across the hierarchy              132.5             111.8
=====================================  ================  ================

Insertion (595 ps) and skew (100 ps) are both missed. The trunk reaches the
farthest slice at about 320 ps against the specification's 270 ps share, and
the slice's own tree takes up to 328 ps against 280 ps. The capture gate of the
configuration crossing has registers across the whole die and alone spans
78 ps. Hold repair added 6,315 cells, mostly on scan hops and the axi_rdata
inputs. After repair, setup read -897.9 ps at SS on the cross-die pair paths of
the T2 placement.

G1 did not converge. With a layer reserve of 0.25 three passes left 58,517
overflowing gcells. With 0.10, thirty passes (73 minutes) left 12,861: M2
7,857, M4 3,548, M6 836. West of x = 370 um the north band holds the mesh
setup, the fetch engine and the repeaters at 42 to 55% cell utilization,
while its east third is at 5 to 15%. The router also dropped the trunk's
double-width rule net by net (GRT-0273).

The next top run must spread the band's logic east or give the band more
height, and the insertion budget must be shared again or both trees made
shallower. Found on the way and not yet fixed:

- rst_core_n and rst_apb_n get an input delay from the mean clock arrival, so
  their 888 ps bound leaves about 253 ps across the die (-318.4 ps at
  u_stream_port_enable).
- The slice's scan_en pin loads 6.35 pF in its view, because the slice flow
  does not buffer the constant net.
- One tie cell drove ten SETN pins across 550 um; the route stage now gives
  each load its own.

Not run: global-route repair, detailed route, DRC, finish and GDS of the top.
