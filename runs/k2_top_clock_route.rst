..
   ----------------------------------------------------------------------------
   k2_top_clock_route.rst: clock tree and global route of the top on T9
   ----------------------------------------------------------------------------

=========================================================
Runs K2 and G2: Clock Tree and Global Route of the Top
=========================================================

K2 built the top's clock tree on placement T9 with the routed slice's views,
whose clock-tree arcs give 210.7 to 322.2 ps behind the slice pin at SS. The
trunk's ten inverters are SLVT INVx13 (LVT INVx11 in run K1). The trunk now
reaches the slice pins at 262.7 to 271.4 ps, against about 320 ps in K1:

::

   Before balance: slice pins up to 273.3 ps, latest clk_core branch 489.9 ps
   Targets: clk_core registers 539.8 ps, slice pins 273.3 ps, clk_apb 177.2 ps
   Balance round 6: worst error 21.8 ps before, 355 pads

The arrivals at SS, from the stage's clock report, are listed below.

=========================================  ================  ================
Sinks                                      before legalizing after repair
=========================================  ================  ================
slice clock pins                           261.8 to 271.0    262.8 to 271.4
slice registers (pin plus view)            472.6 to 593.2    473.5 to 593.6
top clk_core registers (12,134)            478.3 to 600.8    459.0 to 735.1
across the hierarchy, skew                 128.2             276.0
=========================================  ================  ================

The slices stay inside 595 ps. Legalizing the tree made the configuration
crossing's capture branch late. Its registers (dest_data) stand beside their
loads all over the die behind one clock gate, and the tree builder's buffers
for that branch stood over the slices, where no row is, and were moved off
them. After the move its last leaf drives 14 registers over a long wire:

::

   clkbuf_3_3_0_u_config_crossing.capture_clk/Y (BUFx16f_ASAP7_75t_L)  569.2
   u_config_crossing.dest_data[60]$_DFF_P_/CLK   slew 649.1   wire 215.3  784.5

The 13 latest registers of the top, at 687 to 735 ps, are all dest_data bits;
the next is at 565 ps. Without that branch the hierarchy spans 459 to 594 ps,
a skew of 135 ps, still over 100 ps.

G2 routed K2 globally with no overflow (M2 27%, M4 25%, M6 19% of tracks).
Its congestion map (runs/ohrid_twc_congestion.png) still shows the band
west of the fetch engine at the highest use, with the slices drawn full
because they block M1 to M6. The detailed route that followed (run D1) went
from 33,911 violations to 397 in 13 passes of about 13 minutes each, most of
them M2 end-of-line and spacing in that part of the band.
repair_design on global-route parasitics stopped with EST-0104 (inconsistent
parasitics state), and the router's incremental mode crashed in its callback
when a repaired cell moved (signal 11 in GlobalRouter::addDirtyNet). The
stage now repairs on placement estimates at the top's signal RC and routes
every net again after legalization. Its summary, on global-route parasitics,
reads setup -361.8 ps at SS and hold -161.9 ps at FF. The worst paths all
touch the late capture branch: setup from dest_data into the fetch engine, and
hold into dest_data from scan neighbours. The second group, frame_done of the
output collector to the frame counter (-355 ps), crosses the die.

The next tree must balance again after legalization, keep the branch buffers
in the bands, and give the capture gate a clone per band, so that no leaf
spans the die. Not run on K2 and G2: flat timing and the hierarchy's
insertion check on extracted parasitics.
