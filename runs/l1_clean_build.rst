..
   ----------------------------------------------------------------------------
   l1_clean_build.rst: make signoff from a clean checkout
   ----------------------------------------------------------------------------

=====================================================================
Runs W8, L1, Q17 and CI18: ``make signoff`` from a Clean Checkout
=====================================================================

Input: a fresh clone of commit ``1d3cc16`` with an empty build folder, and
nothing else. W8 ran on the recorded slice (E4 and X1) in the kept build
folder. Thread counts as the makefiles pin them: six for the slice up to its
detailed route, seven from its closure on, eight for the top and its
sign-off run.

What the runs before asked for
==============================

Every recorded database had been made stage by stage over several sessions,
and ``make signoff`` had never run from a clean checkout in one go. Its
recipe ran the four parts one after another (slice sign-off, top sign-off,
hierarchy checks, scan shift), each building what it needed with one job.

The make as committed
=====================

``make -n signoff`` on an empty build folder stopped at once: no rule made
the early views' LEF (``twc_slice/early_views/twc_slice.lef``) or the pin
view's LEF, which the slice's view sessions write beside the Liberty files.
The kept build had them from earlier sessions, so no run had shown it.
Commit ``16bcf76`` adds both rules and makes ``make signoff`` one make of
four jobs:

- the top is synthesized on the placed slice's pin view and placed, its
  tree built and globally routed on the early views while the slice routes;
- the machine has 47 GB, and the four big routing sessions (the slice's and
  the top's detailed route and closure) take 20 to 35 GB each, so they run
  one at a time: the top's detailed route waits for the slice's closure;
- each part writes its exit status, so that a level that does not sign off
  still lets the checks that read its run go on, and the verdicts are
  gathered at the end; the hierarchy checks run side by side, flat timing
  three sessions at a time (FLAT_JOBS).

W8: how much the slice's sign-off run takes
===========================================

The first recipe ran the slice's sign-off beside the top's route and
closure at three checks at a time. W8 ran that sign-off on the recorded
slice, with the sum of its processes' resident memory sampled every 10 s:
``SIGNOFF PASS twc_slice``, 28 checks, setup +5.1 ps and hold +4.1 ps as
W7, in 30.1 minutes, with a peak of 15.8 GB (the routing check's session
alone 9.8 GB). Beside the top's route or closure (35 GB in N15's stages)
that would have overrun the machine, so commit ``1d3cc16`` lets the slice's
sign-off wait for the top's closure and run at eight checks at a time
beside the top's route repair, swaps and finish. A first start on
``16bcf76`` was stopped after nine minutes, with the slice in placement,
to take that order.

.. code-block:: text

   W8 SIGNOFF PASS twc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   W8 05:11:35 3729 MB ... 05:19:27 15789 MB (peak) ... 05:40:53 4838 MB

L1: the clean build
===================

L1 started at 05:21:35 in a fresh clone of ``1d3cc16`` with an empty build
folder.

The make's own log gives each stage's time and peak memory, and the
databases' times give the order:

=====================  ==========  ===========  =========  =======================
Stage                  Level       Time         Peak GB    Ended
=====================  ==========  ===========  =========  =======================
synthesis to place     twc_slice   8.5 min      1.0        05:30, pin view 05:30
clock tree             twc_slice   13.4 min     1.7        05:43, early views 05:44
synthesis              ohrid_twc   1 min        \-         05:31
floorplan to place     ohrid_twc   20 min       \-         06:04
clock tree             ohrid_twc   7.7 min      2.0        06:11
global route           twc_slice   12.7 min     2.4        05:56
global route           ohrid_twc   11.0 min     3.4        06:22
detailed route         twc_slice   69.1 min     20.5       07:05
closure                twc_slice   68.1 min     21.5       08:12
swaps, finish, GDS,    twc_slice   5.6 min      3.0        08:17:54
views
detailed route         ohrid_twc   46.1 min     22.2       08:58 (waited for the
                                                           slice's closure)
closure                ohrid_twc   45.9 min     27.2       09:45
route repair           ohrid_twc   0.2 min      0.7        no fault: input kept
swaps                  ohrid_twc   3.0 min      2.8        09:47
finish and GDS         ohrid_twc   2.1 min      4.4        09:51 (GDS)
slice sign-off run     twc_slice   14.0 min     \-         09:59:30
scan shift check       both        5.1 min      \-         09:56:20
top sign-off run       ohrid_twc   35.2 min     \-         10:34:43
hierarchy checks       both        21.1 min     \-         10:55:47
=====================  ==========  ===========  =========  =======================

Both levels reached GDS 4 h 30 min after the start (slice 08:17, top
09:51).

The slice repeats exactly
-------------------------

Every database and view of the slice that L1 wrote is byte for byte the
recorded one: 2_floorplan to 8_finish, the early views, the pin view, the
three timing views one session a corner, and the abstract. Its GDS differs
in 1,218 bytes, the stream's dates; KLayout's layout comparison finds the
two layouts the same (and finds a difference in a copy with one shape
taken out). So the signed-off slice (W7) is what the committed flow makes.

The top does not: probe Q17
---------------------------

The top's synthesized netlist equals the recorded one apart from the source
paths in its attributes, and its floorplan and power grid databases are byte
for byte the recorded ones, but its scan database is not. Probe Q17 listed
both scan databases' instances with their masters, places and connections:
sorted, the lists are the same; in the database's order, seven scan
multiplexers of the asynchronous flops stand elsewhere. The top's scan stage
on the same power grid database, in scratch folders, gave the same database
twice in two folders whose paths had the same length, and a different one
in a folder with a longer path. The cause is in flow/scripts/top_scan.tcl:
the tie buffers left without a load were removed in the order of
``lsort -unique`` over their object handles, whose text carries the
objects' addresses, and the addresses move with the length of the
environment. The freed entries then take the scan multiplexers in another
order, and global placement, which follows the database's order, starts
from other numbers (its first iteration's wire length differs).

Commit ``9f92e46`` removes them in the order of their names; with it, two
scratch folders with paths of different lengths give the same scan
database. L1's top, made before that commit, is a different but equally
built placement, and no recorded top database comes from the flow of
``9f92e46``: the top has to be built again from its scan stage.

.. code-block:: text

   Q17 unfixed, same path length (scan_r1, scan_r2):         same
   Q17 unfixed, longer path (scan_u2_with_a_longer_folder_name): differs
   Q17 fixed, different path lengths (scan_f1, scan_f2_...):  same

L1's top against N15's stages
-----------------------------

L1's top is another placement of the same netlist, so its figures differ
from N15's within the spread that a new placement gives. Its detailed
route ended with 2 faults as N15's did, and its closure's route with none,
so the route repair passed the database on unchanged (N15's closure route
Z10 left one fault, which the repair Y4 removed). Summaries of the
stages (the flow's own reports; swaps on width-scaled trunk parasitics, the
finish on the flow's extraction at the trunk's minimum-width resistance):

==============================  =====================  =====================
Stage (slow setup, slow hold,   L1                     N15's stages
fast hold, ps)
==============================  =====================  =====================
global route                    -18.8, +9.1, -10.7     -27.9, -4.1, -14.4
detailed route                  -18.8, +9.1, -2.9      -27.9, -7.6, -16.2
closure, repaired, before       -26.4, +4.2, -8.3      -1.1, +14.6, -2.9
routing
swaps, before                   -46.8, +6.3, +5.2      \-
swaps                           +6.1, +26.7, +6.1      +4.1, +13.2, +6.4
finish                          -64.6, -30.4, -110.8   -73.8, -34.6, -105.0
cells with taps                 55,493                 55,033
swapped cells                   38                     73
==============================  =====================  =====================

The scan shift check passed on both routed levels: the slice's 4 chains of
5,106 flops and the top's 29 chains of 12,415 flops, the slices by their
stand-in, as SC3 on N15.

Sign-off
--------

The make ended at 10:55:47 after 20,052 s (5 h 34 min) with ``signoff:
not passed: signoff-top check-hierarchy``; its largest session took 27.2 GB.

- Slice: ``SIGNOFF PASS twc_slice: 27 passed``, the figures of W7 (setup
  +5.1 ps, hold +4.1 ps, 68.6 mW); lock is not applicable there, since no
  locked limits lie beside the clone.
- Top: ``SIGNOFF FAIL ohrid_twc (not signed off): 24 passed; failed: drc,
  lvs, electrical; open: slack, clocks``. drc and lvs: "twc_slice is not
  drawn as in its library". The top's GDS rule took the slice's GDS by a
  wildcard when make started, before the slice existed, and then let the
  slice stay an empty cell; commit ``a61a7af`` makes the slice's GDS a
  prerequisite that is always merged. electrical: one pin over,
  slice_input_7017543/A at 341.1 ps against 320 ps at SS, in this placement
  only. slack and clocks stay open under their ``tool:`` rows: setup
  -64.6 ps at SS (frame_done into the frame control), hold -106.2 ps at FF
  (axis_tready into the output collector), port skew 84.6 to 128.6 ps
  against 44.4 ps on 805 port registers.
- Scan shift: pass at both levels.
- Hierarchy: SLVT 11.80% of 341,359 cells, utilization 48.6%, channels
  9.936 um and the IR sum 2.142% pass; the clock tree (528.3 to 696.3 ps,
  skew 168.1 ps) and flat timing (setup -64.6 ps at SS, hold -32.3, -62.7
  and -91.9 ps at SS, TT and FF) fail on signoff's parasitics, as H8 on
  N15.

How long a clean build takes
============================

L1 took 5 h 34 min from an empty folder: both levels' GDS after 4 h 30 min,
the slice's sign-off run (14.0 min at eight checks at a time) beside the
top's swaps and finish, the top's (35.2 min at eight) and the hierarchy
checks (21.1 min, flat timing three sessions at a time). The slice's
detailed route and closure (2 h 17 min) and the top's (1 h 32 min) make
most of it; the top's route waited 1 h 50 min for the slice's closure, as
the memory requires.

CI18
====

CI18 (``make ci`` in a fresh clone of ``9f92e46`` with an empty HOME) passed
10 of 10 steps in 18.7 minutes, beside L1's slice route.

Weaknesses and next steps
=========================

- No built top comes from the flow at the README's commit: ``9f92e46``
  changes the top's instance order and ``a61a7af`` its GDS, so the top is
  to be built again from its scan stage, and a clean ``make signoff`` of
  that commit has not run. L1 shows that one fits in a session if it starts
  at once.
- L1's top is a placement that no later stage reads; its figures differ
  from N15's by up to 10 ps, and it has a slew pin over its limit.
- The lock check is not applicable in a clone without the locked limits
  beside it, in L1 as in CI.
