..
   ----------------------------------------------------------------------------
   runs.rst: table of the runs of Ohrid-TWC
   ----------------------------------------------------------------------------

==============
Ohrid-TWC Runs
==============

Each run of the flow, the bench or the models that decided something is listed
below. Slack is setup slack at SS in func with ideal clocks unless the column
says otherwise. A dash means the stage did not produce the figure.

====  ==========  =========  ===============  ========  ======  ======  ========  ===  ===========  ==========================================
Run   Source      Level      Stage reached    WNS ps    TNS ps  Hold    Overflow  DRC  Area um2     Outcome
====  ==========  =========  ===============  ========  ======  ======  ========  ===  ===========  ==========================================
M1    1f6da85     model      throughput       \-        \-      \-      \-        \-   \-           0.49 pairs/cycle at a row span of 32,
                                                                                                    0.61 at 30: row envelope set to 30 rows
B1    b163817     both       bench            \-        \-      \-      \-        \-   \-           reset_sweep, envelope, registers fail;
                                                                                                    workload 530 over two 48-row bands
P1    44844d2     twc_slice  placement        +14.2     0       \-      \-        \-   11,422       46.0% utilization; 7,360 supply pins of
                                                                                                    repair cells unconnected
S2    072a346     twc_slice  synthesis        \-        \-      \-      \-        \-   10,844       41,188 cells, SRAMs 5,618 um2 of it
P2    072a346     twc_slice  placement        +24.6     0       \-      \-        \-   11,531       45.8% utilization, conflict check
                                                                                                    85.1 ps, SLVT 13.5%, 44,825 cells
T1    072a346     ohrid_twc  global place     \-        \-      \-      0.19      \-   \-           36,659 cells; die 546.3 x 283.2 um on
                                                                                                    provisional 77 um slice views; repair
                                                                                                    and detailed placement not completed
B3    072a346     both       bench, mutants   \-        \-      \-      \-        \-   \-           10 of 10 runs pass; workload 619 (596
                                                                                                    over the band); mutants pass
B4    576042a     ohrid_twc  mutants          \-        \-      \-      \-        \-   \-           pass with 3 survivors, argued equivalent
                                                                                                    or timing-only (b4_mutant_survivors.rst)
S3    072a346     twc_slice  placement        -2.4      -2.4    \-      \-        \-   11,583       2:1 outline 92.0 x 278.6 um, 46.1%,
                                                                                                    conflict check 82.2 ps, 45,608 cells
C1    072a346     twc_slice  clock tree       -13.5     -130    +7.5    \-        \-   12,097       propagated clocks; insertion 272 to
                                                                                                    328 ps, conflict check 82.4 ps,
                                                                                                    50,745 cells, 48.2%
R1    072a346     twc_slice  global route     +0.3      0       +10.0   0         \-   12,042       103.7 um outline of P2 (superseded);
                                                                                                    conflict check 80.0 ps; detailed
                                                                                                    route not finished in the session
R2    072a346     twc_slice  global route     -1.9      -3.8    +6.9    2 gcells  \-   12,147       2:1 slice; insertion 282 to 345 ps,
                                                                                                    conflict check 80.7 ps, 51,401 cells,
                                                                                                    48.4%; detailed route started
R3    072a346     twc_slice  detailed route   \-        \-      \-      \-        0    \-           2:1 slice from R2; finish, GDS and
                                                                                                    timing after routing not yet run
K1    c7e884d     ohrid_twc  clock tree       -897.9    -381k   +6.3    \-        \-   \-           on the T2 placement; 517 to 650 ps
                                                                                                    across the hierarchy, skew 132 ps
G1    c7e884d     ohrid_twc  global route     \-        \-      \-      12,861    \-   \-           on K1; 30 passes at a 0.10 reserve;
                                                                                                    north band west of 370 um 42 to 55% full
T2    c7e884d     ohrid_twc  placement        -1,874    \-      \-      \-        \-   \-           2:1 die 636.9 x 313.7 um; pair path
                                                                                                    of slice 0 with a 490 um wire
T3    c7e884d     ohrid_twc  placement        -734      \-      \-      \-        \-   \-           repair after each legalization
T4    c7e884d     ohrid_twc  placement        -200      -52406  \-      \-        \-   \-           top signal wires at M4 to M7 RC
T5    c7e884d     ohrid_twc  placement        -19.2     -19.2   \-      \-        \-   \-           lane 0 at the north end of the east
                                                                                                    edge; axis_tvalid the only miss
F1    072a346     twc_slice  finish           -6.3      -16.7   -0.3    \-        0    12,053       R3 filled and extracted; insertion
                                                                                                    259 to 323 ps, conflict check 80.2 ps
W1    072a346     twc_slice  sign-off run     -6.3      -16.7   +0.3    \-        0    12,053       whole run on F1: fails slack,
                                                                                                    electrical and clocks (unbuffered
                                                                                                    scan_en, clock slew at TT); DRC, LVS,
                                                                                                    equivalence, IR 0.48% pass
T6    c7e884d     ohrid_twc  global place     \-        \-      \-      \-        \-   \-           45 um band, regions over its full
                                                                                                    width, density 0.45: diverged (HPWL
                                                                                                    2.45 m at iteration 760), stopped
T7    c7e884d     ohrid_twc  global place     \-        \-      \-      \-        \-   \-           as T6 at density 0.60: diverged
                                                                                                    (HPWL 2.42 m at iteration 690)
T8    c7e884d     ohrid_twc  placement        -263.2    -17664  \-      \-        \-   \-           45 um band, fetch engine centred;
                                                                                                    stream port enable left in the west
T9    c7e884d     ohrid_twc  placement        -7.9      -23.6   \-      \-        \-   \-           T8 with the stream port enable moved
                                                                                                    to its loads; 6 failing endpoints
K2    c7e884d     ohrid_twc  clock tree       -290.6    -41571  -3.8    \-        \-   9,687 +      SLVT trunk; slice pins 262.7 to
                                                                                                    271.4 ps; hierarchy 459 to 735 ps,
                                                                                                    skew 276 ps; 60,739 cells
G2    c7e884d     ohrid_twc  global route     -361.8    -24521  -161.9  0         \-   9,711 +      on K2; the config crossing's capture
                                                                                                    branch arrives about 190 ps late
E1    072a346     twc_slice  closure          +0.7      0       +5.4    \-        0    12,168       on R3: scan_en buffered (88 cells),
                                                                                                    138 hold buffers, 51,627 cells; conflict
                                                                                                    check 78.0 ps, 2 ps under its reserve
W2    072a346     twc_slice  sign-off run     +0.7      0       +5.0    \-        0    12,168       whole run on E1 with --record: 24
                                                                                                    checks pass; open: clocks (TT slew)
                                                                                                    and electrical (scan enable slew)
D1    c7e884d     ohrid_twc  detailed route   \-        \-      \-      \-        397  \-           on G2: router violations 33,911 after
                                                                                                    the first pass, 397 after the 13th;
                                                                                                    still running
S4    072a346     twc_slice  placement        -2.4      -2.4    \-      \-        \-   11,583       rebuilt from an empty build folder at 6
                                                                                                    threads: S3 again, 45,608 cells, 46.1%
C2    072a346     twc_slice  clock tree       -33.4     -880    +7.4    \-        \-   12,160       clusters of 24 within 40 um, scan enable
                                                                                                    tree, SRAMs 30 ps early; registers 273.6
                                                                                                    to 324.6 ps, SRAMs 251.8 to 329.9 ps
R4    072a346     twc_slice  global route     -4.1      -11.4   +5.0    2 gcells  \-   12,198       on C2; conflict check 80.7 ps, 51,850
                                                                                                    cells; same two gcells as R2
T10   c7e884d     ohrid_twc  placement        +6.5      0       \-      \-        \-   \-           cells legalized one site apart
K3    c7e884d     ohrid_twc  clock tree       -187.7    -9843   -4.5    \-        \-   9,693 +      capture gate in 5 copies, balanced again
                                                                                                    after legalizing: 488.6 to 598.4 ps,
                                                                                                    skew 109.8 ps
G3    c7e884d     ohrid_twc  global route     -227.7    -5359   -34.0   0         \-   9,725 +      frame_done to frame_count across the die;
                                                                                                    hold at axis_tready
T11   40b8d76     ohrid_twc  placement        -45.9     -911    \-      \-        \-   \-           frame_done registered; 75 endpoints,
                                                                                                    mesh setup to fetch engine
K4    40b8d76     ohrid_twc  clock tree       -381.4    -43691  -44.3   \-        \-   9,754 +      the collector's reset stage 300 um from
                                                                                                    its loads
T12   40b8d76     ohrid_twc  placement        -39.1     -77.4   \-      \-        \-   \-           reset leaf stages and the stream port
                                                                                                    enable's scan multiplexer moved to loads
K5    40b8d76     ohrid_twc  clock tree       -179.8    -7447   -6.1    \-        \-   9,732 +      500.0 to 597.6 ps across the hierarchy,
                                                                                                    skew 97.6 ps; capture gate enables late
G4    40b8d76     ohrid_twc  global route     -238.0    -2306   -31.4   0         \-   9,763 +      on K5; scan hop of the moved stream port
                                                                                                    enable, capture gate enables
G5    40b8d76     ohrid_twc  global route     -28.6     -502    -0.4    0         \-   9,763 +      on K5, critical nets on the upper layers
                                                                                                    and resistance-aware; input ports left
R5    072a346     twc_slice  detailed route   +1.8      0       -3.3    \-        0    12,198       on R4, 76 minutes at six threads;
                                                                                                    18,040 faults after the first pass, 0
                                                                                                    after the sixth; conflict check 95.9 ps
D3    40b8d76     ohrid_twc  detailed route   \-        \-      \-      \-        286  \-           on G5 at eight threads: 33,287 after
                                                                                                    the first pass, 282 after the 14th and
                                                                                                    286 after the 15th, most near (210,
                                                                                                    305) um; stopped, no database written
E2    072a346     twc_slice  closure          -19.9     -89.4   -29.0   0         \-   \-           on R5, figures of the input: 341 cells
                                                                                                    inserted; the router stopped twice on
                                                                                                    a flop pin without access (DRT-1231)
T13   40b8d76     ohrid_twc  placement        -35.4     -73.1   \-      \-        \-   \-           first routability-driven placement;
                                                                                                    stopped in its tree, replaced by T14
T14   40b8d76     ohrid_twc  placement        -35.4     -73.1   \-      \-        \-   \-           routability-driven, cells moved before
                                                                                                    the chains are stitched; 4 endpoints
K6    40b8d76     ohrid_twc  clock tree       -150.1    -4660   -11.2   \-        \-   9,689 +      capture gate as leaf copies: 499.3 to
                                                                                                    596.9 ps, skew 97.6 ps
G6    40b8d76     ohrid_twc  global route     -26.2     -389    -2.1    0         \-   9,723 +      on K6 with the layer assignment of G5;
                                                                                                    detailed route not run
E3    072a346     twc_slice  closure          -19.9     -89.4   -29.0   0         \-   \-           as E2 with new cells a site apart: the
                                                                                                    router stopped in its second pass on
                                                                                                    three flop pins in two attempts
T15   40b8d76     ohrid_twc  placement        -35.4     -67.2   \-      \-        \-   \-           T14 with the frame-done register placed
                                                                                                    halfway from the collector; 3 endpoints
K7    40b8d76     ohrid_twc  clock tree       -126.6    -4985   +4.8    \-        \-   9,692 +      499.3 to 596.9 ps across the hierarchy,
                                                                                                    skew 97.6 ps
G7    40b8d76     ohrid_twc  global route     -19.7     -370    -2.0    0         \-   9,726 +      on K7: fetch engine tag gates, input
                                                                                                    ports; detailed route not run
C3    072a346     twc_slice  clock tree       \-        \-      \-      \-        \-   \-           trial on S4: SRAM feeds within 120 um;
                                                                                                    banks 5 and 7 fed at 324 to 328 ps, about
                                                                                                    60 ps late; stopped, not kept
E4    072a346     twc_slice  closure          -4.0      -16.6   -5.3    0         0    12,209       on R5: feed repeaters for SRAMs 4 to 6,
                                                                                                    116 cells inserted, 112 resized; whole
                                                                                                    slice routed again, 0 faults after the
                                                                                                    sixth pass, 73 minutes
W3    072a346     twc_slice  sign-off run     -4.0      -16.3   -5.3    \-        0    12,209       whole run on E4: 24 pass; slack fails,
                                                                                                    clocks and electrical fail only on
                                                                                                    their stale pending rows
X1    072a346     twc_slice  threshold swaps  +5.1      0       +4.1    \-        \-   12,209       on E4: 22 cells faster, 3 flops slower,
                                                                                                    no wire changed (first version lost
                                                                                                    94 nets' wiring, see W4)
W4    072a346     twc_slice  sign-off run     +4.8      0       -8.5    \-        \-   12,209       whole run on X1's first version: 94
                                                                                                    open nets, stale GDS; not kept
W5    072a346     twc_slice  sign-off run     +5.1      0       +4.1    \-        0    12,209       whole run on X1 with --record:
                                                                                                    SIGNOFF PASS, 27 checks pass
D4    40b8d76     ohrid_twc  detailed route   \-        \-      \-      \-        254  \-           on G7, uncapped, eight threads: 763
                                                                                                    after the ninth pass, 254 after the
                                                                                                    15th; stopped in the 16th, no database
D5    40b8d76     ohrid_twc  detailed route   -19.7     -393    -2.0    \-        763  9,726 +      on G7, capped at nine passes: same
                                                                                                    counts as D4; 663 faults in one 40 um
                                                                                                    box of the mesh setup region
N1    40b8d76     ohrid_twc  finish           -178.3    -10860  -36.2   \-        763  9,726 +      D5 on routed slice views, extracted:
                                                                                                    collector paths from the mesh setup,
                                                                                                    clock 463 ps at launch, 297 at capture
V1    40b8d76     ohrid_twc  sign-off run     -178.3    -10580  -17.6   \-        \-   \-           whole run on N1, stopped after 26
                                                                                                    minutes: netlist unreadable (562 cells
                                                                                                    named as nets), 113 shorts in lvs
Z1    40b8d76     ohrid_twc  closure          -209.0    -9846   -7.4    0         \-   \-           on D5: repair to -5.0 / +10.0 ps on
                                                                                                    estimates, 536 cells inserted; router
                                                                                                    stopped on DRT-1231, whole top routed
                                                                                                    again in five passes, 9,221 faults;
                                                                                                    not kept
N2    40b8d76     ohrid_twc  finish           -178.3    -10860  -36.2   \-        763  9,726 +      N1 with 562 tap buffers renamed apart
                                                                                                    from their nets; GDS with slices merged
V2    40b8d76     ohrid_twc  sign-off run     -82.6     -3823   -106.1  \-        \-   9,535 +      whole run on N2 with --record: 11 pass;
                                                                                                    routing, drc, lvs, slack, clocks, ir,
                                                                                                    gatesim, crossings, structure open
H1    40b8d76     both       hierarchy        -82.6     -3700   -92.6   \-        \-   \-           flat on V2 and W5: SLVT 11.61% and
                                                                                                    floorplan targets pass; clock tree 529.0
                                                                                                    to 728.8 ps, skew 199.9 ps; IR sum
                                                                                                    cannot run (top ir open)
CI5   6908b43     both       CI               \-        \-      \-      \-        \-   \-           make ci in a fresh clone, empty HOME:
                                                                                                    10 of 10 steps pass, 22.7 minutes
Q1    40b8d76     ohrid_twc  clock estimate   \-        \-      \-      \-        \-   \-           N2 estimated again at four clock wire
                                                                                                    resistances: 1.4 times M6/M7 put the slice
                                                                                                    pins at 329.6 to 395.6 ps against 305.5 to
                                                                                                    404.4 extracted
Q2    40b8d76     ohrid_twc  extraction       -82.6     -3849   -106.4  \-        763  \-           D5 with the tap buffers renamed before its
                                                                                                    SPEF is read; with shared names -178.3 ps
                                                                                                    (N1, Z1)
A1    40b8d76     ohrid_twc  structure        \-        \-      \-      \-        \-   \-           structure and crossings pass on N2 with
                                                                                                    the new [[allow]] and [[crossing]] entries
A2    40b8d76     ohrid_twc  gatesim          \-        \-      \-      \-        \-   \-           slice assertions armed by a reset: fire at
                                                                                                    2 ns; after 16 cycles pass, but design
                                                                                                    fails on the tool ifdef; not kept
S5    40b8d76     twc_slice  synthesis        \-        \-      \-      \-        \-   \-           qualifier variants change the netlist
                                                                                                    (40,455 and 41,085 cells against 41,188);
                                                                                                    unchanged RTL gives the same netlist
A3    40b8d76     ohrid_twc  gatesim          \-        \-      \-      \-        \-   \-           slice synthesized netlist as the macro's
                                                                                                    model: 22 of 22 items pass
B5    40b8d76     twc_slice  bench, mutants   \-        \-      \-      \-        \-   \-           slopes run kills survivors 17, 29, 95:
                                                                                                    mutants 96.7% and 95%; 6 and 100 argued
Q3    40b8d76     ohrid_twc  swap trial       -10.6     -17     -96.6   \-        763  9,726 +      new swap stage on D5: setup from -82.6 ps;
                                                                                                    hold swaps mend 5 of 489 endpoints
T16   40b8d76     ohrid_twc  placement        -17.9     -32     \-      \-        \-   \-           chains per clock net (302 of 12,410 hops
                                                                                                    cross, D5: 8,091); six M9 straps a bump
                                                                                                    column
K8    40b8d76     ohrid_twc  clock tree       -163.9    -12996  -35.3   \-        \-   9,158 +      tree on 1.4 x M6/M7: 635.2 to 743.0 ps at
                                                                                                    SS, skew 190.6 ps at FF; 2,072 hold cells
                                                                                                    (K7: 7,279)
G8    40b8d76     ohrid_twc  global route     -63.5     -2065   -80.6   0         \-   9,185 +      on global-route parasitics, which read the
                                                                                                    trunk at 1.0 x M6/M7
D6    40b8d76     ohrid_twc  detailed route   -110.3    -2023   -52.6   \-        194  9,185 +      on G8, nine passes, 60 minutes: 144 faults
                                                                                                    at the repeaters above slices 0 and 1;
                                                                                                    extracted with renamed taps
Y1    40b8d76     ohrid_twc  route repair     \-        \-      \-      \-        649  9,185 +      1,552 nets at D6's faults routed again,
                                                                                                    one DRT-1231 retry (442 more nets); not
                                                                                                    kept
X2    40b8d76     ohrid_twc  swap stage       -78.7     -950    -52.7   \-        194  9,185 +      on D6: 224 cells swapped, no wire changed;
                                                                                                    setup left at the collector's ends_owed,
                                                                                                    hold at its lane FIFOs (FF)
N3    40b8d76     ohrid_twc  finish           -78.7     -950    -52.7   \-        194  9,185 +      X2 filled and streamed; clock 614.7 to
                                                                                                    718.4 ps at SS (skew 103.7), 365.8 to
                                                                                                    540.0 ps at FF (174.1)
W7    072a346     twc_slice  sign-off run     +5.1      0       +4.1    \-        0    6,496        whole run on X1 with the slopes run:
                                                                                                    SIGNOFF PASS, 28 checks
V3    40b8d76     ohrid_twc  sign-off run     -78.7     -911    -63.1   \-        194  8,994        whole run on N3: 20 pass; sdc and
                                                                                                    exceptions failed (pending row, two
                                                                                                    exceptions matching no path); routing,
                                                                                                    drc, lvs, slack, clocks, electrical, ir
                                                                                                    open
V4    40b8d76     ohrid_twc  sign-off checks  -78.7     -911    -63.1   \-        \-   \-           exceptions and slack on N3 with the shift
                                                                                                    SDC's hold exceptions by clock pair:
                                                                                                    exceptions pass
H2    40b8d76     both       hierarchy        -78.7     \-      -53.5   \-        \-   \-           flat on V3 and W7: SLVT 11.81% and
                                                                                                    floorplan targets pass; insertion 624.1 to
                                                                                                    714.5 ps, skew 90.4 ps; IR sum cannot run
CI6   5ee8cbe     both       CI               \-        \-      \-      \-        \-   \-           make ci in a fresh clone, empty HOME: 10
                                                                                                    of 10 steps pass, 25.0 minutes
K9    40b8d76     ohrid_twc  clock trial      -173.7    -4688   +7.3    \-        \-   9,096 +      wide trunk on T16's placement (scratch):
                                                                                                    on estimates SS 510.3 to 610.4 ps, FF
                                                                                                    306.8 to 410.7 ps; trunk stage 22.5 to
                                                                                                    35.8 ps at SS
K10   40b8d76     ohrid_twc  clock trial      \-        \-      \-      \-        \-   \-           slice pins on the trunk wire without a
                                                                                                    tap: that wire's estimate 2.86 kohm;
                                                                                                    stopped
Q4    40b8d76     ohrid_twc  probe            \-        \-      \-      \-        \-   \-           K9 after a global route: the router's
                                                                                                    estimate takes the trunk's width (slice 5
                                                                                                    pin 13.7 ps before the tree's estimate)
T17   40b8d76     ohrid_twc  placement        -16.9     -31     \-      \-        \-   \-           seven rows taken out under the trunk's
                                                                                                    path along the north band
K11   40b8d76     ohrid_twc  clock tree       -141.2    -3222   -1.0    \-        \-   9,092 +      wide trunk timed with its own RC: on
                                                                                                    estimates SS 507.6 to 612.5 ps, FF 309.0
                                                                                                    to 410.0 ps (skew 100.9, K8: 190.6); 1,418
                                                                                                    hold cells
G9    40b8d76     ohrid_twc  global route     -50.9     -1479   +0.3    0         \-   9,103 +      hold at FF from G8's -80.6 ps; 273 of 613
                                                                                                    um of the trunk's M6 guides in the
                                                                                                    corridor's gcells
D7    40b8d76     ohrid_twc  detailed route   -43.4     -1092   +0.3    \-        57   9,103 +      nine passes, 57 faults (D6: 194); the
                                                                                                    route stage's extraction on early slice
                                                                                                    views
X3    40b8d76     ohrid_twc  swap stage       -100.8    -759    -96.0   \-        57   9,103 +      on routed slice views: from -189.3 and
                                                                                                    -100.7 ps, 730 swaps; hold at the
                                                                                                    collector (FF)
N4    40b8d76     ohrid_twc  finish           -100.8    -759    -96.0   \-        57   9,103 +      X3 filled and streamed; extracted clock SS
                                                                                                    533.3 to 725.8 ps (skew 192.5), FF 296.3
                                                                                                    to 555.7 ps: the trunk left its corridor
                                                                                                    in part
G10   40b8d76     ohrid_twc  global route     -50.8     -1481   +0.4    0         \-   9,103 +      M6 taken at 95% beside the corridor: 459
                                                                                                    um of trunk M6 in it; detailed route
                                                                                                    stopped for G11
G11   40b8d76     ohrid_twc  global route     -50.7     -1417   +0.5    0         \-   9,103 +      M6 taken whole beside the corridor: 304 um
                                                                                                    in it; stopped, not kept
V5    40b8d76     ohrid_twc  sign-off run     -100.8    \-      -96.9   \-        57   8,914        whole run on N4, --record: 22 pass; drc
                                                                                                    one rule (2 markers), lvs 2 shorts, 5 slew
                                                                                                    pins; slack, clocks (port skew 137.7 ps at
                                                                                                    FF), ir (VDD 4.74%) open
H3    40b8d76     both       hierarchy        -100.8    \-      -80.7   \-        \-   \-           flat on V5 and W7: SLVT 11.83% and
                                                                                                    floorplan targets pass; insertion 533.3 to
                                                                                                    725.8 ps, skew 192.5 ps; IR sum cannot run
G12   40b8d76     ohrid_twc  global route     -50.8     -1481   +0.4    0         \-   9,103 +      G10's setting again (commit 0d1c4c7): 436
                                                                                                    of 613 um of trunk M6 in the corridor
D8    40b8d76     ohrid_twc  detailed route   -42.0     -1056   +0.4    \-        85   9,103 +      nine passes; trunk wires 4 and 5 one wide
                                                                                                    M6 piece each
X4    40b8d76     ohrid_twc  swap stage       -97.4     -392    -97.8   \-        85   9,103 +      525 swaps from -109.0 and -102.8 ps
N5    40b8d76     ohrid_twc  finish           -97.4     -392    -97.8   \-        85   9,103 +      extracted clock SS 533.9 to 715.4 ps (skew
                                                                                                    181.5), FF 297.1 to 545.8 ps (248.7)
V6    40b8d76     ohrid_twc  sign-off run     -97.4     \-      -97.8   \-        85   8,914        whole run on N5, --record: 22 pass; drc 6
                                                                                                    rules and lvs 9 shorts at the router's
                                                                                                    faults, 25 slew pins; port skew 127.0 ps
                                                                                                    at FF; ir VDD 4.76%
CI7   9556976     both       CI               \-        \-      \-      \-        \-   \-           make ci in a fresh clone, empty HOME: 10
                                                                                                    of 10 steps pass, 23.0 minutes
CI8   44d1601     both       CI               \-        \-      \-      \-        \-   \-           make ci in a fresh clone, empty HOME: 10
                                                                                                    of 10 steps pass, 18.6 minutes
TW1   40b8d76     both       stand-in         -73.9     -821    +4.1    \-        \-   \-           check-trunk-width on V6 and W7: trunk
                                                                                                    resistance scaled by width; skew 103.5 ps,
                                                                                                    insertion up to 580.8 ps; hold in shift
                                                                                                    -27.0 ps
D9    40b8d76     ohrid_twc  detailed route   -42.0     -1056   +0.4    \-        23   9,103 +      on G12 with trunk guides, 17 passes; trunk
                                                                                                    wires 6 and 7 in the corridor
X5    40b8d76     ohrid_twc  swap stage       -62.9     -286    -85.7   \-        23   9,103 +      threshold swaps on D9
N6    40b8d76     ohrid_twc  finish           -62.9     -286    -85.7   \-        23   9,103 +      extracted skew 174.3 ps at SS
V7    40b8d76     ohrid_twc  sign-off run     -62.9     \-      -85.7   \-        3    8,914        whole run on N6: drc passes every rule
                                                                                                    (fails on its stale row), 3 router faults,
                                                                                                    lvs 1 short, port skew 130.7 ps at FF, ir
                                                                                                    VDD 4.76%
T18   40b8d76     ohrid_twc  placement        -15.0     -27.6   \-      \-        \-   \-           rebuilt from the floorplan (commit
                                                                                                    9b6625e), two rows at the north edge taken
                                                                                                    out
K12   40b8d76     ohrid_twc  clock tree       \-        \-      \-      \-        \-   \-           placement estimates: 510.5 to 614.3 ps at
                                                                                                    SS, skew 103.7 ps
G13   40b8d76     ohrid_twc  global route     -255.3    -4023   -3.1    0         \-   9,165 +      second repair with a 150 um wire limit:
                                                                                                    479 buffers on 87 nets; stopped
G14   40b8d76     ohrid_twc  global route     -57.0     -1229   -0.6    0         \-   9,090 +      second repair of slew and load only: 54
                                                                                                    buffers on 9 nets
D10   40b8d76     ohrid_twc  detailed route   -45.7     -845    -0.6    \-        0    9,090 +      no fault after 27 passes, 3,037 s, 29.6 GB
N7    40b8d76     ohrid_twc  finish           -68.2     -260    -90.9   \-        0    9,090 +      after swap stage X6; extracted skew 173.0
                                                                                                    ps at SS; trunk resistance scaled by
                                                                                                    width: 99.6 ps
V8    40b8d76     ohrid_twc  sign-off run     -68.2     \-      -91.8   \-        0    8,902        whole run on N7, --record: 25 pass;
                                                                                                    routing, drc, lvs pass; ir passes (VDD
                                                                                                    1.31%, VSS 1.70%) and fails only on its
                                                                                                    stale row; port skew 136.5 ps at FF; 12
                                                                                                    slew pins
TW2   40b8d76     both       stand-in         -59.8     -1386   -2.0    \-        \-   \-           check-trunk-width on V8 and W7: 483.8 to
                                                                                                    571.1 ps, skew 87.4 ps (passes); port skew
                                                                                                    110.7 ps at SS, 55.1 ps at FF
H4    40b8d76     both       hierarchy        -68.2     -262    -78.4   \-        \-   \-           on V8 and W7: SLVT 11.82%, floorplan
                                                                                                    targets and IR sum (2.142%) pass;
                                                                                                    insertion 532.3 to 705.3 ps, skew 173.0 ps
                                                                                                    and flat timing fail
V9    40b8d76     ohrid_twc  sign-off run     \-        \-      \-      \-        \-   \-           --only ir on N7 with the stale ir row
                                                                                                    removed: ir passes 2 of 2
Z2    40b8d76     ohrid_twc  ECO trial        \-        \-      \-      \-        \-   \-           scratch, not kept: two delay cells at the
                                                                                                    root of scan_en on N7; the incremental
                                                                                                    route stopped on DRT-1231 three times, and
                                                                                                    with 822 neighbour nets freed without new
                                                                                                    guides left 1,976 faults after ten passes
CI9   1047b92     both       CI               \-        \-      \-      \-        \-   \-           make ci in a fresh clone, empty HOME: 10
                                                                                                    of 10 steps pass, 27.6 minutes beside V8
====  ==========  =========  ===============  ========  ======  ======  ========  ===  ===========  ==========================================

Area is the standard-cell and SRAM area; for the top, "9,687 +" is its own
cells, to which the six slices add. From C1 on, slack is read with
propagated clocks and hold is the worst of SS and FF. The overflow of T1 is the global
placer's density overflow at its last timing-driven iteration, not a routing
figure. P2 uses the flow scripts of the commit
that adds this table, in which placement ends with a supply connection of the
repair cells.

T1 continued. Setup repair of the top on the provisional slice views was
stopped in its first pass. The last legalized state read -1,392 ps of setup
slack at SS with 1,526 failing endpoints, against the goal of -44 ps. The
worst paths before legalization name the causes: synthesis merged the
duplicated reset-tree registers into one flop, whose net runs about 500 um to
the collector's lane FIFOs (-629 ps), and the fill bus misses at slices 0 to 2
(-246 and -173 ps) with one repeater stage, while slice 5's end and the pair
repeater pass (+258 and +487 ps). The next run keeps the reset-tree registers
in synthesis with a local reset stage in the east band, and adds a fill
repeater stage near slices 0 to 2.

The Source column names the commit of the RTL that ran; the slice's RTL has
not changed since 072a346. The flow scripts of S3, C1, R1 and R2 are those of commit
16561e1, T5's those of commit 67929aa, and T2 to T4 ran earlier states of
top_place.tcl that runs/t2_top_place.rst describes. The top runs T2 to T5 read
slice views written after the slice's clock tree (C1). R1 was run on the
103.7 um outline of P2 before the slice took its 2:1 outline.

R2 left two global-route cells over capacity by one vertical track each, at
(48.5, 215.5) um, where the clock nets of the row table's slots cross the
central channel; a fresh global route of the repaired database gave the same.
Detailed routing was started on it, because one track in two cells is within
what the detailed router's reserve of a quarter of the tracks absorbs. The
congestion map of the global route before repair is runs/twc_slice_congestion.png:
the two hot areas of the central channel are the row table (upper) and the
crossbar and filters (lower).

D1 was still running when this table was written; its figures are those of
the router's passes that had ended. E1 took 106 minutes, most of it in the
detailed router, which went from 3,694 violations after its first pass to 0
after its seventh. The records of this pass are
runs/w1_slice_signoff.rst (F1, W1, E1), runs/t9_top_band.rst (T6 to T9) and
runs/k2_top_clock_route.rst (K2, G2). The top runs from T8 on read the slice
views of C1 for placement and those of F1 from the clock tree on.

K1 and G1 ran the clock-tree and route stages of commit 16561e1 (G1 with a
layer reserve of 0.10 instead of 0.25) on the placement of T2, before T5
existed; runs/k1_top_clock_route.rst records them. R3 finished after the
commits that the README's figures come from and is not in the README.

E4 to W5 are recorded in runs/e4_slice_closure.rst. E4 added repeaters to the
SRAM clock feeds longer than 120 um and routed the whole slice again after
its ECO; X1 is the new stage of threshold swaps, which changes no wire. W4
judged the first version of X1, which had lost the wiring of 94 nets, and is
not kept. W5 signs the slice off.

Q1 to V4, W7 and H2 are recorded in runs/t16_top_rebuild.rst. The top was
rebuilt once from its power grid with the scan chains kept per clock net, the
clock tree balanced on an estimate fitted to extraction, and a swap stage
after the detailed route. Q2 found that the tap buffers' shared names gave
the clock nets wrong parasitics from a read-back SPEF, which explains the
slack of N1 and the closure Z1 against sign-off's. Y1 (route repair) is not
kept. V4 ran only the exceptions and slack checks, after the shift SDC's hold
exceptions were rewritten; its slack figures equal V3's.

K9 to V5, H3 and G12 to V6 are recorded in runs/k11_top_trunk.rst. The top was
built again from its floorplan with a clock trunk five times the minimum
width in a corridor of the north band without rails, timed with its own
wire RC, and with the grid's M2-to-M7 stacks at a 78 nm cut pitch. K9, K10
and Q4 are trials on T16's placement in a scratch folder. G10 and G11 were
stopped in their detailed routes; G12 is G10's setting run again from the
committed script. The flow scripts of T17 to N4 are those of commit
9556976, of G12 to N5 those of 0d1c4c7.

TW1, D9 to V8, TW2 and H4 are recorded in runs/d9_trunk_extraction.rst. D9
to V7 start from G12's global route with the trunk guides of commit
9b6625e; T18 to N7 are the top built again from its floorplan with the flow
scripts of 9b6625e, and TW1, TW2 and H4 use the checks of 1047b92. X6 is the
swap stage between D10 and N7. G13 was stopped before its detailed route.
