..
   ----------------------------------------------------------------------------
   l2_band_marker.rst: band end marker mend, laid out at both levels
   ----------------------------------------------------------------------------

======================================================================
Runs B7, M2, CI19, L2 and TW9: the Band End Marker, Built from Clean
======================================================================

Input: the slice RTL of commit ``08eb06d``, the bench of ``416422b`` and
``acaac4f``, and for L2 a fresh clone of ``08eb06d`` with an empty build
folder. Thread counts as the makefiles pin them.

The failure
===========

A slice took the band end marker from its fill port register straight to
the row table and the strip control, while fill beats reach the row table
only through the two-entry fill buffer and its bank write stage. The fetch
engine sends the marker one cycle after the band's last beat, so the row
table cleared every slot valid bit while that beat still waited in the
buffer, and the beat's fill_last then set its slot valid again with the old
row and epoch. A slice that sat out the next band kept the slot until its
own next band end, and a later frame's pair that needed that row was
filtered from the old layer (Ohrid-TWC Specification, sections 8.5 and 9).

The mend (``08eb06d``) holds the marker in twc_fill_buffer behind the beats
that arrived before it. It counts the beats of its band still in the queue
and passes the marker on in the cycle in which the last of them is in the
bank write stage, or at once with the queue empty. A beat written in the same
cycle as the band end is the old band's, and the band end wins over it as
before. The row table and the strip control take the passed-on marker, so
the band change of the strip control waits for the same point. The other
users of the fill beats (the fill buffer's forced write and the footprint
merge's arbitration) do not look at the marker. The change adds two state
bits, a two-bit count and about 20 gates.

B7: the test
============

Bench run ``band_reuse`` (``416422b``) plays the two frames of the failure
(frame A: seven strips, two bands, one strip a band climbing from source row
0 to 26 and the others on row 0; frame B: six strips, one band of the same
epoch from another layer, every strip climbing), then eight random frames
back to back with 6k + 1 to 6k + 5 strips, each strip reaching row 15 or
staying on rows 0 to 10. Every pair is checked against the bench's model.

On the RTL before the mend the run fails in both configurations, on lane 5
only, 14 errors::

   lane 5 band 0 row 0 x 94: L 9982da97 R b388d176, model L 8b63e2a6 R b3a6ea80
   BENCH FAIL: lane 5 band 0 row 0 x 94: got b388d1769982da97 ..., expected b3a6ea808b63e2a6
   BENCH FAIL: lane 5 band 0 row 0 x 95: got 6b77cc97806fb671 ..., expected 169ee4c681aeeb86
   frame random 4: BENCH FAIL: lane 5 band 0 row 0 x 0 ... x 4
   frame random 7: BENCH FAIL: lane 5 band 0 row 0 x 89, x 90

   FAIL  bench  14 of 15 items passed (twc_slice), 15 of 16 (ohrid_twc)

With the mend it passes in both configurations, and seeds 1 to 24 of the run
pass. The random part alone caught the failure in 18 of 24 seeds on the old
RTL. The failing pair is the one of the failure report (lane 5, band 0, strip
5, y = 0, x = 94), but the values differ from the report's (carried
L 9d641caf R 3ed5b245, expected L a3731ec8 R 41da943c). The bench's model and
model/twc_model.py agree on L 8b63e2a6 R b3a6ea80, and the difference was not
traced. The twelve runs take 25.1 s (slice) and 20.7 s (top) together.

M2: read latency
================

The workload run takes ``+read_latency=N`` (``acaac4f``) for a fixed read
latency in clk_core cycles, from the AR handshake to the first R beat. The
same bench binary gave, from the workload's frame:

=========================  ==================  ==========
Read latency, cycles       From output row 16  Whole band
=========================  ==================  ==========
32 to 48 (workload run)    619                 596
40                         619                 596
48                         619                 596
64                         619                 593
80                         552                 526
100                        450                 429
130                        350                 335
160                        287                 275
=========================  ==================  ==========

The 32 pieces that the fetch engine keeps outstanding cover 64 cycles. The
Ohrid-TWC Specification, section 13.1, gives these figures.

CI19
====

CI on ``7fa6104`` in a fresh clone with an empty HOME, beside L2's slice
route: 10 of 10 steps in 23.5 minutes. The mutants pass at both levels with
the survivors of runs B4 and B5, renumbered by the draw (slice 6 and 101,
formerly 100; top 102, 107 and 109, formerly 106 and 108)::

   PASS  mutants      2 of 2 items passed, 161 s
         note: survivor 6 (all): rtl/twc_fill_buffer.sv:109: u_fill_buffer.g_entry[1].tag_q[10] stuck at 1
         note: survivor 101 (control): rtl/twc_footprint_merge.sv:134: u_footprint_merge.fill_clear_first stuck at 0

L2: the clean build
===================

L2 started at 22:07:19 in a fresh clone of ``08eb06d`` with an empty build
folder. At 22:19 and 01:36 the clone was fast-forwarded to ``7fa6104`` and
``acaac4f``, which change only the bench, the design lists' runs and the
documents; no flow step reads them, and the sign-off runs, which do, started
after 03:30. ``runs/signoff.csv`` in the clone took W9's slice figures before
the slice's sign-off run started (W9, below).

The make's own log gives each stage's time and peak memory, and the
databases' times give the order:

=====================  ==========  ===========  =========  =======================
Stage                  Level       Time         Peak GB    Ended
=====================  ==========  ===========  =========  =======================
synthesis to place     twc_slice   9.0 min      1.1        22:16
four-state simulation  both        2.5 min      \-         22:20
clock tree             twc_slice   10.1 min     1.6        22:27
clock tree             ohrid_twc   16.7 min     2.0        23:15
global route           twc_slice   7.3 min      2.2        22:34
global route           ohrid_twc   17.1 min     3.4        23:32
detailed route         twc_slice   77.9 min     20.6       23:52
closure                twc_slice   94.5 min     22.0       01:26
swaps, finish, GDS,    twc_slice   5.0 min      2.8        01:31
views
detailed route         ohrid_twc   55.4 min     23.2       02:22 (waited for the
                                                           slice's closure)
closure                ohrid_twc   80.5 min     22.9       03:43
=====================  ==========  ===========  =========  =======================

The slice's detailed route and closure took 9 and 26 minutes longer than
L1's, on the new netlist, and the top's closure 35 minutes longer, most of
it in its detailed route (30 passes, 3 faults left for the route repair).

The slice
---------

The new slice RTL gave 40,834 synthesized cells (41,180 before) and another
placement. Its stages met their own targets (``8_finish_summary.txt``)::

   Cells                 50169 (std cells with taps, no fill), 6460.7 um2
   Utilization           48.1% of the 25103.3 um2 core
   Insertion at SS       registers 247.7 to 324.3 ps, mean 286.9 ps (5110 pins), spread 76.6 ps
   Setup at SS           WNS     5.0 ps  TNS       0.0 ps
   Hold at FF            WNS     2.7 ps  TNS       0.0 ps
   Conflict-check slack  91.4 ps (reserve 80 ps, margin 11.4 ps)

The new marker logic takes the fill buffer's write enable, which the conflict
check drives, so the conflict-check report's worst path at placement ended at
``u_fill_buffer.marker_held`` (81.9 ps, reserve 80 ps). The tree, closure and
swap stages hold that group to the reserve, and the finish reads 91.4 ps.

W9 is the slice's whole sign-off run on L2's slice, from the project's own
folder (so that the lock is compared) at four checks at a time beside the
top's route, with ``--record``. It passes every check but one::

   FAIL  clocks       8 of 10 items passed, 901 s
         fail slew/func/TT: 98.195 ps (at most 60), u_window_map.map_strip_end$_DFF_P_/CLK; 4 of 5110 pins over
         fail slew/shift/TT: 98.195 ps (at most 60), u_window_map.map_strip_end$_DFF_P_/CLK; 4 of 5110 pins over
   PASS  slack        36 of 36 items passed, 477 s
   SIGNOFF FAIL twc_slice (not signed off): 26 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup +5.0 ps at SS, hold +2.7 ps at FF in func and +1.2 ps in shift, IR
drop 0.471% against the slice's 0.5%, power 68.3 mW (W7: 68.6 mW), drc,
lvs, routing, gate simulation and mutants pass.

The four pins sit on two leaves of the clock tree. Sign-off's parasitics at
TT give (a session on W9's SPEF and database):

==========================================  =========  ======================================  ==================
Register clock pin                          Slew, TT   Leaf net                                From its buffer
==========================================  =========  ======================================  ==================
u_window_map.map_strip_end                  98.2 ps    clknet_leaf_1_u_window_map.map_clock    86 um
u_window_map.map_last                       87.0 ps    clknet_leaf_1_u_window_map.map_clock    69 um
width_last[11]                              65.0 ps    clknet_leaf_6_clknet_clk_core_pin_regs  67 um
u_window_map.map_weight_y[10]               60.5 ps    clknet_leaf_1_u_window_map.map_clock    36 um
==========================================  =========  ======================================  ==================

The leaves are 133.8 um (M2 33.6, M3 98.5) and 139.0 um long, each driven by
a BUFx16f with 24 registers. The registers stood where they stand now when
the tree was built (6_cts.odb): the tree stage put the far registers of the
gated clock u_window_map.map_clock on one leaf with the others, whatever the
cluster diameter of 40 um, and the closure did not move them. A split after
routing was tried on a copy of L2's 7_4_eco.odb: two pins moved to a sibling
leaf within 12 um, the two farthest to a copy of their leaf buffer driven by
the same parent net, eight nets to route again. The global router's
incremental pass closed without overflow, but the detailed router then
routed every net of the slice against the existing wiring (1.7 million
markers at 80% of its first pass) and was stopped, as the closure's note on
runs E2 and E3 describes for an incremental route. The split belongs in the
tree stage, before routing, and is not made: the miss stands in
``signoff/pending``.

The top
-------

The top's closure repaired against the rebuilt trunk parasitics, now with
the capacitance bound: the trunk's ten nets took 143 fF more
(``7_3_closure_trunk.log``: "0.14339 1 PF of area capacitance added").
Its own lines (``7_3_closure.log``), before and after the repair::

   Setup at slow         WNS   -59.2 ps  TNS    -759.5 ps
   Hold  at fast         WNS   -28.3 ps  TNS    -701.9 ps
   ...
   Setup at slow         WNS    -0.0 ps  TNS      -0.0 ps
   Hold  at slow         WNS     4.8 ps  TNS       0.0 ps
   Hold  at fast         WNS   -25.9 ps  TNS    -157.1 ps
   Detailed route violations: 3 after 4813 s

On N15's closure (same flow, capacitance kept at the minimum width) hold at
FF was met before the swaps. The route repair that follows (``make
top-fix``, 7_3_fix) took the 483 nets at the three faults and stopped four
times on a scan-enable pin without an access point, each time on another
flip-flop, freeing 234, 152 and 545 more nets; after the fourth the stage
ends with an error, as written, and the make's top stopped there (22 min)::

   [ERROR DRT-1231] Pin g_slice\[1\].u_fill_repeater/data_out\[175\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin g_slice\[1\].u_pair_repeater/data_out\[24\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_fetch_engine/g_tag\[12\].entry\[7\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_mesh_setup/start_v_4\[9\]$_DFF_P_/SE does not have access point
   make signoff 21514.64 s 23181044 kB

So the make ended after 5 h 59 min with the four-state check passed, the
slice's sign-off run as W9 (clocks) and the top without a finished
database; the top's sign-off run, the scan shift check, the hierarchy checks
and the trunk-width stand-in did not run.

L2T: the swaps and the finish were then run on the closure's database with
its three faults, by hand (``make top-finish TOP_ECO_FROM=7_3_closure``),
so that the top could be judged on the new layout; the default path does not
produce this database.

L2T's swap stage, on the stand-in's parasitics, before and after
(``7_4_eco_before_summary.txt``, ``7_4_eco.log``)::

   Setup at slow         WNS   -32.1 ps  TNS    -543.1 ps
   Hold  at fast         WNS   -17.7 ps  TNS     -72.5 ps
   Setup swaps: 49; endpoints not mended: 0
   Hold swaps: 106; endpoints not mended: 25
     hold left {u_output_collector/g_lane[1].u_fifo.read_pointer[0]$_SDFFE_PN0P_/D} -7.9

Its finish on the kit's extraction reads setup -26.1 ps at SS and hold
-72.2 ps at FF (N15: -73.8 and -105.0 ps).

V19: the top's sign-off run
---------------------------

V19 is the top's whole sign-off run on L2T at eight checks at a time, in the
clone (so the lock was not compared), with the pending list of ``acaac4f``,
whose rows still named N15's figures::

   N/A   frozen       the configuration freezes nothing
   N/A   lock         there is no ../shared/lock, so nothing wa
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 43 s
   PASS  structure    7 of 7 items passed, 88 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 98 s
   PASS  bench        16 of 16 items passed, 114 s
   PASS  design       14 of 14 items passed, 128 s
   PASS  placement    4 of 4 items passed, 152 s
   PASS  crossings    9 of 9 items passed, 152 s
   PASS  coverage     3 of 3 items passed, 177 s
   PASS  grid         7 of 7 items passed, 513 s
   FAIL  macros       6 of 7 items passed, 812 s
   PASS  parasitics   3 of 3 items passed, 952 s
   PASS  electrical   13 of 13 items passed, 953 s
   OPEN  slack        31 of 36 items passed, 960 s
   PASS  corners      11 of 11 items passed, 961 s
   PASS  gatesim      24 of 24 items passed, 994 s
   PASS  rtl          7 of 7 items passed, 1018 s
   PASS  power        4 of 4 items passed, 1037 s
   PASS  mutants      2 of 2 items passed, 1254 s
   FAIL  lvs          6 of 7 items passed, 1302 s
   PASS  exceptions   3 of 3 items passed, 1561 s
   PASS  constrained  19 of 19 items passed, 1562 s
   OPEN  clocks       13 of 16 items passed, 1562 s
   PASS  sdc          21 of 21 items passed, 1563 s
   PASS  ir           2 of 2 items passed, 1951 s
   FAIL  routing      3 of 5 items passed, 2494 s
   fail setup/func/SS: -0.02605 ns (at least 0), g_slice[5].u_slice/coord_ready to u_mesh_setup/g_serializer[5].u_serializer.index[3]$_SDFFE_PP0P_/D; 11 of 26974 endpoints miss
   fail hold/func/TT: -0.038049 ns (at least 0), axis_tready to u_output_collector/g_lane[1].u_fifo.read_pointer[0]$_SDFFE_PN0P_/D; 38 of 26836 endpoints miss
   fail hold/func/FF: -0.072078 ns (at least 0), axis_tready to u_output_collector/g_lane[5].u_fifo.read_pointer[0]$_SDFFE_PN0P_/D; 122 of 26836 endpoints miss
   fail port_skew/func/SS/clk_core: 0.092367 ns (at most 0.0444), u_axi_port_enable.enable$_DFF_PN0_/CLK at 0.5424, mean 0.6348; 145 of 806 port registers over
   fail port_skew/func/TT/clk_core: 0.11644 ns (at most 0.0444), ... at 0.3865, mean 0.503; 487 of 806 port registers over
   fail port_skew/func/FF/clk_core: 0.13235 ns (at most 0.0444), ... at 0.3021, mean 0.4344; 487 of 806 port registers over
   fail lef/twc_slice: 12 differences from the LEF that the layout was made with: the obstructions on LVTN, the obstructions on LVTP, ...
   fail shorts: 1 shorts: VDD to net15151 to u_mesh_setup/_03477_ to u_mesh_setup/_03616_
   fail rules/Short/M3: 3 in build/signoff_top/routing/violations.txt: VDD and net15151 at 202.473 315.360 um, ...

TW9: the stand-in with the capacitance bound
--------------------------------------------

TW9 is ``make check-trunk-width`` on V19's database and parasitics and the
slice run of L2 (``FLAT_JOBS=2``, beside V19). The rebuild added 143 fF to
the trunk's ten nets at each corner::

   area capacitance bound (fF/um2): M2 1.844, M3 2.177, M4 1.601, M5 1.501, M6 0.878, M7 0.645
   10 nets rebuilt with width-scaled resistance of 10 with a non-default rule, 0.143077 1 PF of area capacitance added

The clock tree and flat timing (``clock_tree.log``, ``flat_timing_*.log``)::

   clk_core    42843     526.1     600.6     649.8     123.7
   clock_tree: FAIL clk_core insertion 649.8 ps, clk_core skew 123.7 ps (insertion at most 595, skew at most 100)
   RESULT func SS setup 0.6 0.0 0 0.6
   RESULT func TT hold 10.0 0.0 0 15.4
   RESULT func FF hold -1.8 -2.5 2 4.2
   flat_timing: FAIL 2 checks below 0 ps slack: hold func FF -1.8 ps, hold shift FF -1.8 ps

==================================================  ===================  ===================  ===================
Figure                                              TW8 on N15           TW9 on L2T           Limit
                                                    (capacitance at      (capacitance
                                                    minimum width)       bounded)
==================================================  ===================  ===================  ===================
Insertion at SS, every register and SRAM pin        477.4 to 570.1 ps    526.1 to 649.8 ps    595 ps
Skew at SS                                          92.6 ps              123.7 ps             100 ps
Flat setup, func, SS                                +2.3 ps              +0.6 ps              0
Flat hold, func, SS / TT / FF                       +9.2/+4.0/+2.8       +12.7/+10.0/-1.8     0
Port skew at SS                                     30.5 ps (TW8P)       52.6 ps              44.4 ps
==================================================  ===================  ===================  ===================

With the capacitance bound the trunk no longer meets insertion and skew, and
flat timing across both levels misses hold at FF by 1.8 ps (the swap
stage's own session on the top alone reads -7.9 ps on the output
collector's lane FIFOs).
These are misses of the design, and ``signoff/pending`` lists them as such.
The setup miss on signoff's parasitics (-26.1 ps) is met on the stand-in and
stays a ``tool:`` row, keyed now by its item (setup/func/SS), as every row
of the top is.
On the same parasitics at SS one port register of clk_core lies 52.6 ps
before the top's mean of 608.9 ps (``port_skew_SS.log``)::

   clk_core        806     556.3     608.9     637.4      44.4      1
   port_skew: FAIL 1 clk_core registers over 44.4 ps from their mean at SS

What did not run or was not read
================================

- The route repair's failure ended L2's top, so the make's scan shift
  check, hierarchy checks (flat timing, clock tree, SLVT share, utilization
  and channels, IR of the levels on signoff's parasitics) and its own
  trunk-width part did not run; TW9 ran the stand-in by hand.
- V19's drc check and the project-level checks after it, and TW9's port
  skew sessions at TT and FF, were stopped unfinished to land the work
  at 7 h 17 min into the session; they are not judged.
- L2T is not what ``make`` produces: the default path runs the route repair
  before the swaps. The repair's attempts and the slice tree's split are the
  next work, each needing the level routed again.
- The slice split tried after routing is not in the tree; it is described
  above.
