..
   ----------------------------------------------------------------------------
   design_review.rst: failing cases of the plan and their fixes
   ----------------------------------------------------------------------------

=========================
Ohrid-TWC Design Review
=========================


1 Review table
==============

Each row of the following table is a case in which the plan of Ohrid-TWC,
worked through step by step, failed or missed a target. Rows 1 to 11 come from
the review of the plan before design work began, and the plan was corrected
for them. Rows 12 to 17 come from a second review of the corrected plan and are
settled in the Ohrid-TWC Specification. Row 18 was found while the
specification was written. A fix counts as confirmed when the named test or run
passes on the design, and the run records hold the results.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 33 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - 1
     - With bank = {y[0], c[1:0]}, disparities of 7, 0 and 1 mod 8 conflict on
       every pair. At disparity 8 and scale 1 a strip row takes 192 cycles and
       14 fill beats, 0.47 pairs per cycle, and one flat layer puts every slice
       there.
     - serious
     - Fixed in the plan. Each eye holds the words of its previous quad and
       reads only new ones, and fills wait in a two-entry buffer for cycles
       without reads. The throughput model gives 0.612 at worst inside the
       envelope and 0.76 on average, once the row envelope is held to a union
       span of 30 rows (0.49 at 32, run M1). The workload measures 619 pairs per
       1000 cycles for the slowest slice (run B3).
     - throughput model (model/twc_throughput.py), ``workload``
   * - 2
     - axis_tready falls for one cycle while every stage holds a pair. The stall
       reaches the slice three cycles late and three pairs have nowhere to go.
       With credits over four registers a lane carries only 4 pairs in
       7 cycles.
     - serious
     - Fixed in the plan. Each lane has a FIFO of eight pairs, filled against
       credits that return through three stages, a round trip of 8 cycles.
     - ``backpressure``
   * - 3
     - rst_core_n alone while a read of 16 beats is half answered. After the
       release the fabric returns the remaining beats, which are taken as row 0
       of the next frame, and every later row shifts.
     - serious
     - Fixed in the plan. rst_core_n is the ARESETn of the AXI4 and
       AXI4-Stream interfaces, so the fabric's port and the display pipe's
       input reset with the block.
     - ``core_reset``
   * - 4
     - The steppers issue on room in the pair buffer alone. In the first frame
       after reset, or with the R channel stalled in row r + 31, they read
       slots that hold no row or the previous one and stream wrong pixels
       without an error.
     - serious
     - Fixed in the plan. Each row slot keeps a valid bit and its row number,
       and a pair issues only when the rows of both eyes are valid. The band
       epoch was added later for the same rule across bands.
     - ``rstall``, ``golden``
   * - 5
     - At scale 1 and disparity 40 a strip row needs 137 columns, and at scale
       1.25 already from disparity 8. No result was defined, and ECO B's
       compare over the union of all slices always overflows.
     - serious
     - Fixed in the plan. The window envelope is stated, texels outside it are
       clamped, and a per-slice overflow compare drives the clamp and later
       ECO B's flag.
     - ``envelope``, ``golden``
   * - 6
     - Window mapping and conflict check shared one cycle. The summed SS delays
       of the RVT cells come to 1,006 ps, or 1,056 ps with OCV, against 781 ps
       with 80 ps kept for ECO A.
     - serious
     - Fixed in the plan. The window mapping has its own stage, and the latency
       rises to 10 cycles (11 once the filter took the spare cycle). On the
       slice of 92.0 x 278.6 um the conflict check keeps 82.2 ps placed (run
       S3) and 82.4 ps after the clock tree (run C1). The earlier outline kept
       80.0 ps at global route (run R1), with no margin left. Routed and
       extracted, the slice keeps 80.2 ps (run F1), 0.2 ps over the reserve.
       The signed-off slice keeps 86.7 ps (runs X1 and W5).
     - placed timing of twc_slice, with the conflict check's slack against its
       80 ps reserve
   * - 7
     - With a top share of 2.0% of static drop, the SRAMs alone (144 mW on
       0.149 mm2) take about 1.6%, which leaves 33 mW for 166,000 cells while
       the clock alone needs about 45 mW.
     - serious
     - Fixed in the plan. The 3% is shared as 2.5% for the top and 0.5% for a
       slice, and each bump is modelled as its 16 um pad on the M9 straps
       (feed points in signoff/ohrid_twc_bumps.toml). The routed slice drops
       0.48% (3.39 mV) in its sign-off run (run W1) and passes again in the
       signed-off run W5. The routed top dropped 4.26% on VDD (29.8 mV at the
       die's north edge) in its first whole run (V2), in its top row of
       cells. With the rows within 0.8 um of the north edge left empty, it
       drops 1.31% on VDD and 1.70% on VSS (run V8; V11 on N9: 1.315% and
       1.696%; V12 after the closure stage and V17 on the finished top of
       the committed flow: worst rail 1.696%), and the worst rail summed
       over both levels is 2.142% (runs H6 and H8), within 3%.
     - static IR (sign-off) of twc_slice and ohrid_twc
   * - 8
     - The synchronous reset tree keeps axi_arvalid, axi_rready and
       axis_tvalid active for several edges after rst_core_n falls, so a read
       can be accepted in reset.
     - moderate
     - Fixed in the plan. Port-enable flip-flops, cleared asynchronously by
       the reset pin, gate the valid, ready and interrupt outputs of each
       domain.
     - ``core_reset``, ``apb_reset``, ``both_resets``
   * - 9
     - With 14.8 increments, scale 1.1 steps by 282/256. After 95 steps the
       last pixel is 0.148 texel off, so each seam steps 0.95 texel instead of
       1.1, differently for each eye.
     - moderate
     - Fixed in the plan. Increments and accumulators carry 16 fraction bits,
       and addresses and weights use 14.8.
     - ``seams``
   * - 10
     - All east-west wiring of the top runs in a north band of 25 um. At the
       last slice about 787 wires meet 683 usable M4 and M6 tracks.
     - moderate
     - Fixed in the plan. Coordinates are sent serially. A 35 um band
       overflowed in 12,861 gcells (run G1), because the band's western half
       was 42 to 55% full of cells, so the band is now 45 um high (die 636.9 x
       323.7 um). The top's global route then ends with no overflow, M4 at 25%
       and M6 at 19% of their tracks (run G2). The routability-driven
       placement also routes globally without overflow (run G7), and its
       detailed route leaves 763 faults, nearly all in one corner of the mesh
       setup region crowded by hold buffers rather than in the band's wiring
       (run D5). With the clock trunk's own guides and up to 31 passes, the
       rebuilt top routes without a fault (run D10) and passes routing, DRC
       and LVS in sign-off (run V8). The build with hold repair in shift
       mode left 2 faults by the west edge after 30 passes (run D11). The
       closure stage on it routes the top again whole on the kept guides,
       without a fault after 21 to 24 passes (runs Z5, Z6, Z8), and sign-off
       passes routing, DRC and LVS on Z6's finish (run V12) and routing and
       LVS on Z8's (run V13). Z10's route left one fault in the band's top
       row, which the route repair stage removed (run Y4); sign-off passes
       routing, DRC and LVS on that finish (run V15), and again after the
       threshold swaps with SLVT logic cells (run V17 on N15).
     - global route of the top
   * - 11
     - Insertion of 595 ps split as 300 ps top and 230 ps slice. A slice tree
       from its north pin to sinks 286 um away takes 260 to 330 ps, and the
       740 um trunk about 330 ps in RVT.
     - moderate
     - Fixed in the plan. Clock buffers are LVT, the trunk runs on M7 and M6,
       and the split is 270 ps top, 280 ps slice and 45 ps margin. The slice's
       tree takes 272 to 328 ps at SS (run C1), above its share. A trial top
       tree on a superseded placement reached the slice pins at 306 to 325 ps
       and the top's registers at 540 to 618 ps, 517 to 650 ps across the
       hierarchy with 132 ps of skew. With SLVT trunk inverters the trunk
       reaches the slice pins at 263 to 271 ps and the slices' registers stay
       within 474 to 594 ps (run K2). The top's registers span 459 to 735 ps,
       because the configuration crossing's capture branch came out late after
       legalization, so the skew is 276 ps. Leaf copies of that gate and
       balancing after legalization give 499.3 to 596.9 ps across the
       hierarchy with 97.6 ps of skew on placement estimates (run K7); the
       signed-off slice clocks its registers at 270.0 to 322.5 ps (run X1).
       The trunk is routed 0.16 um wide. Signoff's extraction gives it the
       resistance of a 0.032 um wire, because the kit's rules hold one width
       a layer, and reads 532.3 to 709.7 ps with 177.4 ps of skew (run H5),
       532.5 to 701.5 ps with 169.0 ps after the closure stage (H6). With
       the trunk's resistance scaled by its width the tree met both limits,
       482.4 to 569.7 ps with 87.3 ps of skew (run TW3), 476.6 to 569.2 ps
       with 92.6 ps after the closure stage Z6 (TW4); after Z8, whose useful
       skew clocks three registers of the mesh setup unit 44 ps after their
       leaf, it reads 478.5 to 584.8 ps with 106.3 ps (TW5). The useful skew
       now stays below the tree's latest register, and after Z10 the tree
       reads 477.4 to 570.1 ps with 92.6 ps (TW6), within both limits; on
       signoff's parasitics 532.6 to 705.1 ps with 172.5 ps (H7). The
       finished top of the committed flow (N15) reads the same: 477.4 to
       570.1 ps with 92.6 ps on width-scaled parasitics (TW8), 532.6 to
       705.1 ps with 172.5 ps on signoff's (H8). The finding stays open on
       signoff's reading, a tool row in the pending list.
     - the project's clock insertion and skew script
   * - 12
     - A 20 degree roll at scale 1. Each strip row descends 32.5 source rows
       and needs 34 rows, while the next strip row still needs the first, so no
       slot is freed. The slices wait for rows that the fetch engine may not
       fetch, and the shared fill bus stops every slice until reset.
     - serious
     - Fixed in the specification. Every quad's rows are clamped to Rlo and
       Rhi, with Rhi at most Rlo + 31, by one rule in mesh setup, fetch engine,
       slices and reference model. The envelope has a row limit. The frame
       completes with a clamped result.
     - ``envelope`` (large roll completes and matches the model), ``golden``
   * - 13
     - Coordinates outside the layer. A half-texel shift on a 3,200-row layer
       samples v = 3199.5 and needs row 3200, which either never becomes valid
       or comes from unrelated memory. An unsigned reading of u = -5 gives
       column 16379.
     - serious
     - Fixed in the specification. Coordinates are signed, and one edge clamp
       is applied in the row records, so the fetch engine never fetches a row
       outside the layer, and in the window mapping.
     - ``envelope``, ``golden``
   * - 14
     - Scale 1.22 and disparity 8 fit the window. About 58 of 96 pairs
       conflict, 0.62 pairs per cycle. Each source row brings a slice 16 beats
       back to back, which the two-entry fill buffer cannot spread, and the
       stalls bring the slice to about 0.57.
     - serious
     - Fixed in the specification. Rows are read in two-beat pieces that
       rotate over the slices. The cost is that overlapping window columns are
       fetched once per slice, about 0.84 beats per cycle at scale 1.25 and the
       target rate. The throughput figure comes from the model.
     - throughput model with the piece order, ``workload``
   * - 15
     - Scale 1 and disparity 30 passed the old rule 96s + d + 2 <= 128. With
       the union at columns 5 to 132, an even base of 4 ends the window at 131
       and column 132 is lost, while the overflow compare sees 128 columns and
       reports nothing.
     - moderate
     - Fixed in the specification. The base is rounded down to an even column,
       partial beats are written by word enables, and the envelope
       (96s + d + 3 <= 128), the clamp and the overflow compare all measure
       from that base.
     - ``envelope`` (unaligned left edge on both sides of the limit),
       ``golden``
   * - 16
     - A core-only reset clears the core's copies of the configuration, while
       the registers still read as programmed and nothing sends them again.
       Firmware that trusts the readback waits for frames that never come.
     - moderate
     - Fixed in the specification. The core keeps no configuration between
       frames, every START carries a complete snapshot, and the CORE_RESET
       event tells firmware that the core was reset.
     - ``core_reset`` (START after the reset without any configuration
       write), ``registers``
   * - 17
     - Port delays referenced to the clk_core pin ignore about 550 ps of
       insertion. An AXI output then needs 950 ps against 861 ps. An assumed
       clock latency is valid only if the neighbours' registers are clocked
       as late, or outputs miss setup and inputs miss hold in silicon.
     - serious
     - Handled. Port delays are referenced to the block's mean register clock
       arrival at each corner, and chip integration must clock the fabric's
       and display pipe's registers at that arrival, as the Ohrid-TWC
       Integration Notes require.
     - placed timing of ohrid_twc, the project's clock insertion and skew
       script
   * - 18
     - A mesh read of 2 * Nact records starts at MESH_BASE plus a multiple of
       64 bytes that moves with the mesh row, so it can cross a 4 KB boundary
       for any MESH_BASE. With NUM_STRIPS = 20 and a 4 KB aligned MESH_BASE,
       mesh row 3 of band 0 starts at byte 3,840 and its 384 bytes cross at
       4,096, which AXI forbids.
     - serious
     - Specified, not yet in the RTL or the reference model. The mesh setup
       splits such a read at the boundary into two reads with ARID 1, the
       lower part first.
     - ``golden`` with a mesh layout that crosses a 4 KB boundary (to be
       added), and the fabric model's 4 KB check in every run

The review found sound the mapping of one eye's quad to four different banks,
also across slot and column wrap, the SRAM and slice areas, the pin capacity
of every edge, the SRAM read path, the fill bus and transport distances, and
the AXI and stream port budgets apart from the clock arrival of row 17.
