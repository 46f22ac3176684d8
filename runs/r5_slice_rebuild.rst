..
   ----------------------------------------------------------------------------
   r5_slice_rebuild.rst: the slice rebuilt with its tree and scan enable fixed
   ----------------------------------------------------------------------------

===============================================================
Runs S4 to E3: the Slice Rebuilt for its Clocks and Scan Enable
===============================================================

The second whole sign-off run of the slice (W2) left two checks open: the
clock slew at TT on one crossbar leaf (105.7 ps against 60 ps) and the scan
enable's slew (566 ps at the trunk buffers' inputs, 4,217 SE pins over the
320 ps limit at SS). The build folder was empty at the start of this pass, so
the slice was built again from synthesis at six threads. Placement (S4)
reproduced S3 exactly: -2.4 ps, 45,608 cells, 46.1%.

The clock-tree stage then changed in three ways (run C2):

- Sink clusters of at most 24 registers within 40 um, instead of 30 within
  60 um. On placement estimates at TT, the worst register clock pin fell from
  104.7 ps (34 pins over 60 ps) to 62.0 ps (two pins of the window-mapping
  leaf).
- The scan enable gets its tree in this stage: 152 cluster buffers of at most
  50 SE pins in 15 um bins, ten BUFx12f trunk buffers and a BUFx16f in the row
  under the port. repair_design with the case analysis released had left the
  first attempt unbuffered, because the port itself drove the clusters. The
  worst SE pin is now at 205 ps; the port buffer's trunk still reached 772 ps
  at the trunk buffers' inputs, which the closure stage repairs (two buffers
  in a trial on C2, no violation left in shift mode).
- The SRAMs are clocked 30 ps ahead of the registers' mean instead of 50 ps,
  so that they take less of the 100 ps of skew allowed across the hierarchy.

==========================  ===============  ===============
Clock tree at SS            C1               C2
==========================  ===============  ===============
registers                   272 to 328 ps    273.6 to 324.6 ps
SRAM clock pins             not recorded     251.8 to 329.9 ps
setup / hold (FF)           -13.5 / +7.5 ps  -33.4 / +7.4 ps
cells                       50,745           51,358
==========================  ===============  ===============

The global route (R4) left the same two gcells one vertical track over as R2,
where the row table's slot clocks cross the central channel. The stage now
stops only above four such gcells; R3 had routed the same case clean. R4 read
-4.1 ps at SS and +5.0 ps at FF with the conflict check at 80.7 ps. The
detailed route (R5) took 76 minutes and 20.9 GB at six threads, from 18,040
violations after the first pass to 0 after the sixth, and reads +1.8 ps at
SS and -3.3 ps at FF on its own extraction, with the conflict check at
95.9 ps.

The closure stage's extraction of R5 (in a session of its own) reads
-19.9 ps at SS, -29.0 ps of hold at FF and the conflict check at 76.2 ps. Its
first attempt inserted 341 cells, resized 112 and routed 948 nets again, then
stopped in the router's second pass:

::

   [ERROR DRT-1231] Pin u_reset.reset_n$_DFF_P_/SI does not have access point
   Error: slice_closure.tcl, 262 DRT-1231

The Tcl error carried only the code, so the retry that destroys the named
net's wire found nothing to do. The router now runs under tee and the retry
reads the pin from its log. The second attempt destroyed that net's wire
(net10785) and routed again, and stopped in the same pass on another flop
pin, u_pair_buffer.g_entry[1].entry_q[2]$_DFF_P_/D, whose net the ECO had
changed, so no wire was left to take away. Both pins belong to untouched
flops with new hold buffers legalized against them. The closure stage then
legalized its new cells with a site clear on each side (run E3). That did not
help: the router stopped in its second pass again, on u_reset.reset_n SI in
the first attempt and on the pair buffer's D pin and
u_strip_control.row_next_block[6] SE in the second. The stage now falls back
to removing every signal wire and routing the whole slice again on the global
route's guides when a named pin's net has no wire left. That fallback has not
run yet, and the slice's third whole sign-off run waits for it.

Found on R5's extraction and not yet repaired: the clock feed of SRAM 5
(g_bank[5]) was taken from a leaf 250 um away, and its first buffer's input
sees 361 ps of slew, over the 320 ps limit. That SRAM is clocked at 359.5 ps,
some 30 ps after the latest register, which makes it the latest sink of the
slice. A bound of 120 um on the feed's distance was tried on
C2's placement (clock-tree stage only, eight threads, not kept): within that
reach banks 5 and 7 find only register leaves at 324.3 and 328.0 ps, which
would clock them some 60 ps after the registers. The next try keeps the early
feed and puts a third buffer halfway along the long wire.
