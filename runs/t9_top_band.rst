..
   ----------------------------------------------------------------------------
   t9_top_band.rst: north band, regions and the stream port enable
   ----------------------------------------------------------------------------

=================================================
Runs T6 to T9: North Band and Regions of the Top
=================================================

The global route of run G1 overflowed in a north band of 35 um whose western
half held the mesh setup and the fetch engine at 42 to 55% cell utilization,
while its eastern third was nearly empty. Placement T5 had the same layout
with regions only 20 um tall, so its band was denser still. Runs T6 to T9
placed the top again on the routed slice's abstract with a taller band.

T6 and T7 raised the band to 45 um and let the two regions share its whole
width in proportion to their synthesized area, the mesh setup from the west
edge of slice 0 to x = 390 um and the fetch engine from there to the east
edge of slice 5, each 17% full. Global placement diverged in both, at a
target density of 0.45 (T6) and of 0.60 (T7). The regions' phase ended with
a half-perimeter wire length four times that of T5, and the cells outside the
regions then failed to spread:

=====  =======  ==================  ====================  ==================
Run    Density  Iteration           Overflow (top level)  HPWL
=====  =======  ==================  ====================  ==================
T5     0.60     449 (converged)     0.10                  0.62 m
T6     0.45     760 (stopped)       0.61                  2.45 m
T7     0.60     690 (stopped)       0.61                  2.42 m
T8     0.60     461 (converged)     0.10                  0.60 m
=====  =======  ==================  ====================  ==================

T8 kept the 45 um band and the layout of T5, the fetch engine at the centre
under the AXI pins and the mesh setup west of it, with the regions 30 um tall
instead of 20 um: the fetch engine's is sized for 25% and the mesh setup's is
29% full. Placement converged, but setup read -263.2 ps at axis_tvalid:

::

   u_stream_port_enable.enable$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_L)   80.0
   u_output_collector/wire13619/Y (BUFx24_ASAP7_75t_SL)                 353.0
   u_output_collector/wire13616/Y (BUFx16f_ASAP7_75t_SL)                711.7
   axis_tvalid (out)                                                    804.2
   slack (VIOLATED)                                                     -263.2

The stream port's enable register belongs to no region. The placer left it
near its reset pin in the west, about 600 um from the lane FIFOs and the
axis_tvalid gate that it serves. In T9 the repair session first moves the
register, and the inverters right behind it, to the centroid of the loads that
they reach (581.9, 141.7 um, then legalized into the east band). T9 placed at
-7.9 ps with 6 failing endpoints, the worst from rst_core_n to that register,
and a TNS of -23.6 ps.

The top's repair buffers in T8 and T9 include SLVT sizes, because the
placement stage now reads the SLVT buffer library that the trunk needs. Global
route on the clock tree of T9 (run K2) ended with no overflow in 197 s: M2 at
26.7% of its tracks, M4 at 25.1% and M6 at 19.4%.

Not checked in these runs: the congestion of T6 and T7, which were stopped in
global placement.
