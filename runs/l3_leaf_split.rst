..
   ----------------------------------------------------------------------------
   l3_leaf_split.rst: the slice's clock leaves, the top's route repair
   ----------------------------------------------------------------------------

================================================================================
Runs L3S, W10, W11, FX1 to FX3, V20D, SC4, H9, CI20: Leaves and Repair
================================================================================

Input: L2's databases (``runs/l2_band_marker.rst``, a build of ``08eb06d``)
and the flow scripts of ``b051db2`` and ``cc344ce``. Thread counts as the makefiles pin them.

The slice's clock leaves
========================

W9 failed the slice's clock slew at TT at 4 of 5,110 register clock pins
(98.2 ps against 60 ps): two leaves of the tree ran 134 and 139 um, each
with registers 36 to 86 um from its buffer. A new stage after the closure,
``make slice-clock`` (``flow/scripts/slice_clock.tcl``, 7_3_clock), reads
the closure's database and SPEF at TT and takes each register clock pin over
58 ps:

- to a sibling leaf of the same parent net whose buffer lies within 35 um
  and at least 10 um nearer than its own, or else,
- if it lies more than 40 um (the tree's cluster diameter) from its own
  buffer, to a copy of that buffer placed at the middle of such pins and
  driven by the same parent net.

On L2's closure the stage found five pins over 58 ps::

   Clock pin slew at TT before: 98.2 ps at u_window_map.map_strip_end$_DFF_P_/CLK
     over: u_window_map.map_strip_end$_DFF_P_/CLK       98.2 ps on clknet_leaf_1_u_window_map.map_clock
     over: u_window_map.map_last$_DFF_P_/CLK            87.0 ps on clknet_leaf_1_u_window_map.map_clock
     over: width_last[11]$_DFF_P_/CLK                   65.0 ps on clknet_leaf_6_clknet_clk_core_pin_regs
     over: u_window_map.map_weight_y[10]$_DFF_P_/CLK    60.5 ps on clknet_leaf_1_u_window_map.map_clock
     over: u_window_map.slot_ready[26]$_SDFF_PN0_/CLK   58.1 ps on clknet_leaf_6_clknet_clk_core_pin_regs
     clkbuf_split_1_clkbuf_leaf_1_u_window_map.map_clock at (40.6, 246.5) um takes 2 pins of clknet_leaf_1_u_window_map.map_clock
     width_last\[11\]$_DFF_P_: to sibling clknet_leaf_7_clknet_clk_core_pin_regs, 9.8 um from its driver (was 66.7)
     u_window_map.slot_ready\[26\]$_SDFF_PN0_: to sibling clknet_leaf_9_clknet_clk_core_pin_regs, 11.5 um from its driver (was 40.1)

The new buffer moved 0.3 um in legalization, the other cells were locked.
An earlier start of the stage took every register clock pin as over the
limit, because the script converted the slew's unit a second time; it was
stopped in the router's pin access, and the stage now stops with an error
when more than 20 pins are over the limit, a number that leaf splits cannot
mend.

Routing the change
------------------

Three ways of routing the change were run on L2's closure; the first two
were stopped and are not in the stage:

1. Only the six touched nets lose their wires; the detailed router routes
   them against the kept wiring. Its first pass went over every part of the
   slice (35 minutes) and stopped on a pin without an access point of a net
   that the split had not touched (DRT-1231,
   ``u_row_table.g_slot[17].base_q[3]/SE``, a scan enable net).
2. As 1, with the 142 scan enable nets routed afresh as well. The first
   pass left 2,664 violations, and the third pass stopped on the SI pin of
   another untouched flop (DRT-1231, ``u_row_table.g_slot[8].epoch_q/SI``)
   after about 50 minutes.
3. Every signal wire is taken off and the slice is routed again whole on its
   guides, as the closure stage does (its route has not stopped on an access
   point since run R5). This is the stage as committed (L3S).

L3S is that stage and the slice stages after it (``make slice-clock``,
then ``make slice-finish slice-views``) on L2's closure in /work/main's
build folder, seven threads. A first start was killed by the kernel's
out-of-memory killer 31 minutes into the route, when three flat timing
sessions of H9 (6.7 GB each) and V20D ran beside it; it was started again
alone.

===================  ==========  =========  ==========================================
Stage                Time        Peak GB    Result
===================  ==========  =========  ==========================================
clock leaves         84.0 min    20.9       2 pins to sibling leaves, 1 leaf buffer
(7_3_clock)                                 copy; 47,552 nets routed again on the
                                            guides, 0 faults after 6 passes (15,991,
                                            3,481, 2,800, 121, 7, 0); clock pin slew
                                            at TT 53.6 ps at most (98.2 before)
swaps (7_4_eco)      2.2 min     2.8        11 setup and 9 hold swaps; hold not mended
                                            at two endpoints in the swap stage's
                                            session
finish, GDS, views   6.8 min     2.7        setup +5.0 ps at SS, hold +3.4 ps at FF,
                                            conflict check 90.1 ps (reserve 80 ps)
===================  ==========  =========  ==========================================

The stage's closing summary stopped on a scene name (STA-2173: the session
had one corner, and the summary names its scenes) after the database and
the SPEF had been written, so the stage ended with an error and make went on
with the files it had written. The stage now loads FF beside TT (``cc344ce``); its summary was then written again from the stage's
own database and SPEF, which that change does not touch, and the files of
the stages after it were given new dates in their order. The summary at TT::

   Insertion at TT       registers 188.3 to 252.0 ps, mean 219.1 ps (5110 pins), spread 63.6 ps
   Setup at TT           WNS    70.2 ps  TNS       0.0 ps
   Hold at TT            WNS    11.0 ps  TNS       0.0 ps
   Setup at FF           WNS   101.1 ps  TNS       0.0 ps
   Hold at FF            WNS    -7.6 ps  TNS      -7.7 ps

The swap stage's own summary read setup -1,108.2 ps at SS (and -972.9 and
-899.3 ps at TT and FF) at one endpoint after its swaps, while its path
reports, written in the same session right after, give +5.0 ps at worst,
and the finish's session reads +5.0 ps. The endpoint was not found and the
cause was not traced; W10 judges the result.

W10: the slice's whole sign-off run
-----------------------------------

W10 and W11 are the slice's whole sign-off runs on L3S, from the project's
own folder (so that the lock is compared) at eight checks at a time, with
``--record``. W10 failed clocks on one item only: nothing failed any more
under the pending row of the clock slew, which signoff then asks to be
removed::

   FAIL  clocks       10 of 11 items passed, 728 s
           fail pending/slew/*/TT: nothing fails under the pending row twc_slice:clocks:slew/*/TT: remove the row

W10 was stopped there, the row was taken out of ``signoff/pending``, and W11
ran whole (18.5 minutes)::

   PASS  slack        36 of 36 items passed, 300 s
   PASS  clocks       10 of 10 items passed, 937 s
   PASS  gatesim      24 of 24 items passed, 1008 s
   PASS  drc          3 of 3 items passed, 1021 s
   PASS  ir           2 of 2 items passed, 1088 s
   PASS  mutants      2 of 2 items passed, 1112 s
   SIGNOFF PASS twc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

========================================  ==========================================
Figure (W11)                              Value
========================================  ==========================================
setup, func, SS                           +5.3 ps (coord_data[15] to coord_data_q[15])
hold, FF (func and shift)                 +3.4 ps (bank_read_address[43] to SRAM 5's
                                          addr_in[3])
hold, TT                                  +14.6 ps
clock slew, TT                            53.6 ps at most (limit 60 ps), 0 of 5,110
                                          pins over
port skew, func, SS / TT / FF             30.2 / 25.6 / 23.6 ps (limit 44.4 ps)
clock arrival, SS                         mean 287.5 ps, skew 76.4 ps
IR drop                                   0.451% VDD, 0.471% VSS (limit 0.5%)
power, workload at TT                     68.34 mW
cell area, utilization                    6,366.3 um2, 48.1%
mutants                                   96.7% all (29 of 30), 95% control (19 of
                                          20)
========================================  ==========================================

``runs/signoff.csv`` holds W11's figures, and ``runs/twc_slice_route.png``
is L3S's layout picture (``8_finish.png`` of the finish stage).

The top's route repair
======================

L2's top stopped in ``make top-fix``: the route repair after the closure
(``flow/scripts/top_route_repair.tcl``, margin 4 um around the closure
route's three faults, 483 nets) stopped four times on a pin without an
access point, each time the SE pin of another scan flop. Three variants of
the repair (``flow/trials/top_route_repair_fx.tcl``, outside the flow) were
run on L2's closure database, each in a scratch folder with the environment
of ``make top-fix``.

All three keep nets of more than 16 pins and clock nets wired unless a
fault names them (436 nets to route again, against 483), and at each stop
take off the wires of the pin's net and of every net with a wire or via on
M1 to M3 within 0.25 um of its cell:

===  ============================================  ============================================
Run  Variant                                       Outcome
===  ============================================  ============================================
FX1  at the first stop on an SE pin, every scan    first stop after 2 minutes on
     enable net loses its wire as well; 8 passes   ``g_slice[1].u_fill_repeater/data_out[175]``
                                                   SE; with the 263 scan enable nets routed
                                                   again, 381 faults after 8 passes
                                                   (26.7 min)
FX2  as FX1, 30 passes                             378 faults after 30 passes (30.6 min), all
                                                   in x 159.6 to 231.4 um, y 306.8 to
                                                   322.5 um
FX3  without the scan enable step, up to 10        stops on the SE pins of the same four flops
     attempts                                      as L2, in the same order (``data_out[175]``,
                                                   ``data_out[24]``, ``entry[7]``,
                                                   ``start_v_4[9]``; 116 nets more); the fifth
                                                   attempt passed, with 3,428 faults after its
                                                   sixth pass, and was stopped
===  ============================================  ============================================

None repairs the three faults. The stops come in a fixed order, on pins of
nets that the repair did not take; why the router finds no access point
there was not traced. Once the scan enable nets or the nets around the
stopped pins are routed again, the north band at the mesh setup unit's east
end (x 160 to 230 um, y 307 to 323 um, within the congested band of L2's
global route picture, ``runs/ohrid_twc_congestion.png``: the route stage's
7_1_congestion.png, reduced by ``magick -resize 800x -colors 32``) takes hundreds of
faults that no pass clears. The closure's own route left three faults there
after 30 passes. The flow's repair script stays as it was at ``08eb06d``, and the remedy is a
less crowded north band, which needs the top to be placed and routed again.

The slice abstract in the top
=============================

V19's macros check found 12 differences between the slice's final LEF and
the abstract in the top's database. The top's database takes the slice from
the early abstract (written from the slice's clock tree stage), and
``write_abstract_lef -bloat_occupied_layers`` gives each occupied layer one
obstruction, the bounding box of its shapes: (0.432, 2.137) to (91.584,
278.64) um early, (0.355, 2.059) to (91.584, 278.64) um after routing, on
LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP and M1 to M6. ``slice_views.tcl`` now
widens each of these obstructions to the slice's outline (0, 0) to (92.016,
278.64) um. Written by the new script from L2's slice, the early abstract
(6_cts) and the final one (8_finish) are the same file. The top must be
floorplanned again on it; that has not been run.

V20D, SC4 and H9: checks on L2's top
====================================

V19 was stopped in its drc check to land, and L2's make did not reach the
scan shift or the hierarchy checks. They ran on L2 and L2T (the top finished
by hand from its closure, with its three route faults) in the clone of L2:

V20D (``signoff run signoff/ohrid_twc.toml --only drc`` on L2T, at 8 jobs;
70.5 minutes) passes::

   PASS  drc          3 of 3 items passed, 4228 s
           note: the deck ran on 423 of the die's 2112 windows; --seed draws others
           note: 415318 markers lie in 19 rules that stock blocks break too, and are not judged

The deck ran on a fifth of the die's windows, signoff's default draw; the
other windows were not checked. To the deck a short between two nets is one
shape; the closure route's three shorts to VDD are reported by V19's
routing and lvs checks.

SC4 (``make check-scan-shift``): every chain shifts at both levels::

   scan_shift: PASS twc_slice 4 chains, 5110 flops
   scan_shift: PASS ohrid_twc 29 chains, 12415 flops, 6 hardened blocks by stand-in

H9 (``make check-hierarchy``, on V19's parasitics, signoff's own
extraction; 29.6 minutes) fails three of its five checks::

   flat_timing: FAIL 7 checks below 0 ps slack: setup func SS -23.8 ps, hold func SS -1.9 ps,
     hold shift SS -1.9 ps, hold func TT -36.6 ps, hold shift TT -36.6 ps, hold func FF -66.5 ps,
     hold shift FF -66.5 ps
   clock_tree: FAIL clk_core insertion 706.7 ps, clk_core skew 170.6 ps (insertion at most 595, skew at most 100)
   slvt_share: PASS 12.76% SLVT of 330447 cells (top plus 6 slices; at most 28%)
   floorplan_targets: PASS slice utilization 48.1% (+1.1 points from 47%), widest channel 9.936 um (at most 12)
   ir_levels: FAIL missing report /var/cache/ohrid-twc/clean/build/signoff_top/report.json

The worst crossing paths are slice 5's coord_ready into the mesh setup
unit's serializer (setup -4.9 ps at SS) and scan_in[21] to [23] into slice
5's SI pins (hold -39.9 ps at FF). On signoff's extraction the top's part of
the tree reaches the slices at 317.3 to 370.8 ps (SS), 53.5 ps apart, and
each slice spreads its registers over 85.2 ps. These figures rest on
signoff's extraction of the 0.16 um trunk (the resistance of a minimum-width
wire); TW9 gives the same design on the trunk-width stand-in. ir_levels
fails because V19 was stopped before it wrote its report: the check reads the
top's IR figure from it, and says so.

CI20
====

CI on ``b051db2`` in a fresh clone with an empty HOME, beside L3S's route:
10 of 10 steps in 27.1 minutes. The later commits change the clock leaf
stage's summary, the records, the documents and ``signoff/pending``; CI runs
none of the stages after placement.
