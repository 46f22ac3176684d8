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

====  ==========  =========  ===============  ========  ======  =====  ========  ===  ===========  ==========================================
Run   Source      Level      Stage reached    WNS ps    TNS ps  Hold   Overflow  DRC  Area um2     Outcome
====  ==========  =========  ===============  ========  ======  =====  ========  ===  ===========  ==========================================
M1    1f6da85     model      throughput       \-        \-      \-     \-        \-   \-           0.49 pairs/cycle at a row span of 32,
                                                                                                   0.61 at 30: row envelope set to 30 rows
B1    b163817     both       bench            \-        \-      \-     \-        \-   \-           reset_sweep, envelope, registers fail;
                                                                                                   workload 530 over two 48-row bands
P1    44844d2     twc_slice  placement        +14.2     0       \-     \-        \-   11,422       46.0% utilization; 7,360 supply pins of
                                                                                                   repair cells unconnected
S2    072a346     twc_slice  synthesis        \-        \-      \-     \-        \-   10,844       41,188 cells, SRAMs 5,618 um2 of it
P2    072a346     twc_slice  placement        +24.6     0       \-     \-        \-   11,531       45.8% utilization, conflict check
                                                                                                   85.1 ps, SLVT 13.5%, 44,825 cells
T1    072a346     ohrid_twc  global place     \-        \-      \-     0.19      \-   \-           36,659 cells; die 546.3 x 283.2 um on
                                                                                                   provisional 77 um slice views; repair
                                                                                                   and detailed placement not completed
B3    072a346     both       bench, mutants   \-        \-      \-     \-        \-   \-           10 of 10 runs pass; workload 619 (596
                                                                                                   over the band); mutants pass
====  ==========  =========  ===============  ========  ======  =====  ========  ===  ===========  ==========================================

Area is the standard-cell and SRAM area. The overflow of T1 is the global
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
