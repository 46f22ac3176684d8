..
   ----------------------------------------------------------------------------
   t1_top_place.rst: first placement of the top
   ----------------------------------------------------------------------------

===================================
Run T1: First Placement of the Top
===================================

The top (RTL of commit 072a346) was synthesized to 36,659 cells with the slice
as a hardened block, floorplanned on a 546.3 x 283.2 um die with provisional
slice views of the planned 77 x 248 um outline, given its power grid and scan
chains (11,142 flops swapped, four core chains of about 2,736 flops and one
clk_apb chain of 280), and placed globally. repair_design added 3,559 buffers.
Setup repair was stopped in its first pass, at the following state.

.. code-block:: text

   worst setup slack  -1392 ps (func, SS, ideal clocks), 1526 failing endpoints

==================================================  ========  =============================================
Path (before legalization)                          Slack ps  Cause
==================================================  ========  =============================================
reset_slice_n[0] to the collector's lane FIFOs      -629      reset-tree registers merged into one flop,
                                                              about 500 um from the collector
fill bus to g_slice[0].u_slice/fill_data[113]       -246      one fill repeater stage for slices 0 to 2
fill bus to g_slice[2].u_slice/fill_data[113]       -173      the same
fill bus to g_slice[5]                              +258
pair repeater of slice 0                            +487
==================================================  ========  =============================================

The next run keeps the reset-tree registers in synthesis with a local reset
stage in the east band, adds a fill repeater stage near slices 0 to 2, and uses
the real slice views, for which the die must widen to about 707 um. Not
measured: hold, shift-mode timing, congestion, IR and utilization per band.
