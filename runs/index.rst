.. ============================================================================
.. index.rst  Table of the implementation runs
.. ============================================================================

=====================================
cooper-meq Runs
=====================================

1. Run table
============

Every run that decided something is listed in the following table. Slack is at
SS with scan flops in place, with ideal clocks up to global route of the top
and from sign-off on extracted wires for a routed tile. Hold is at FF.

====  ==========  ============  ===========  ===========  ==========  ========  ========  ==========  ========================
Run   Level       Stage         WNS (ps)     TNS (ps)     Hold (ps)   Overflow  DRC       Area (um2)  Record
====  ==========  ============  ===========  ===========  ==========  ========  ========  ==========  ========================
1     meq_tile    placement     -2.7         -58.8        not run     not run   not run   3,894       N = 5, ``ntaps.rst``
2     meq_tile    placement     0.0          0.0          not run     not run   not run   3,331       N = 4, ``ntaps.rst``
3     cooper_meq  placement     -150.6       -121,600     not run     not run   not run   79,721      ``top_groute.rst``
4     cooper_meq  global route  -121.5 / 0   -17,500 / 0  not run     1,154     not run   79,721      ``top_groute.rst``
5     cooper_meq  global route  0.0          0.0          not run     0         not run   79,720      ``top_groute.rst``
6     meq_tile    sign-off      -18.5        -432         -4.3        0         0         3,418       ``tile_route.rst``
7     meq_tile    sign-off      +8.0         0.0          -2.5        0         0         3,479       ``tile_route.rst``
8     meq_tile    sign-off      +7.5         0.0          +11.5       0         0         3,479       ``tile_route.rst``
9     cooper_meq  clock tree    -55.4        -193         +17.1       not run   not run   not run     ``top_route.rst``
10    cooper_meq  global route  -81.4        -7,070       -2.3        0         not run   not run     ``top_route.rst``
11    cooper_meq  clock tree    -23.5        -23.5        +17.9       168       not run   not run     ``top_route.rst``
12    cooper_meq  global route  -94.1        -19,384      -5.4        0         not run   not run     ``top_route.rst``
13    cooper_meq  global route  -100.4       -38,813      -28.9       0         not run   not run     ``top_route.rst``
14    cooper_meq  global route  -65.7        -4,071       -1.1        0         510       not run     ``top_route.rst``
15    cooper_meq  global route  -58.1        -827         -0.3        0         not run   not run     ``top_route.rst``
16    cooper_meq  sign-off      +0.4         0.0          +0.7        0         0         6,221       ``top_route.rst``
17    cooper_meq  global route  -37.0        -1,290       -3.9        0         not run   not run     ``top_route.rst``
18    cooper_meq  sign-off      -38.0        -135.7       -3.3        0         0         6,398       ``top_route.rst``
19    cooper_meq  placement     -11.2        -20.7        not run     not run   not run   not run     ``top_route.rst``
20    cooper_meq  global route  -149.5       -4,695.6     -13.5       0         not run   not run     ``top_route.rst``
21    cooper_meq  global route  -151.0       -1,910.1     +2.3        0         not run   not run     ``top_route.rst``
22    meq_tile    sign-off      +7.5         0.0          +11.5       0         0         3,479       ``top_route.rst``
22    cooper_meq  global route  -76.5        -1,701.7     -0.2        0         not run   not run     ``top_route.rst``
23    cooper_meq  global route  -34.7        -834.0       -7.0        0         not run   not run     ``top_route.rst``
24    cooper_meq  global route  -43.6        -827.4       +1.8        0         0         not run     ``top_route.rst``
25    cooper_meq  global route  -22.0        -392.4       -1.3        0         not run   not run     ``top_route.rst``
26    meq_tile    sign-off      +7.5         0.0          +11.5       0         0         3,479       ``top_route.rst``
26    cooper_meq  global route  -183.0       -11,037.8    -37.4       0         not run   not run     ``top_route.rst``
27    cooper_meq  global route  -175.4       -17,228.5    -28.3       0         not run   not run     ``top_route.rst``
28    cooper_meq  global route  +2.0         0.0          +15.0       0         not run   not run     ``top_route.rst``
29    meq_tile    sign-off      +7.5         0.0          +11.5       0         0         3,479       ``top_route.rst``
29    cooper_meq  global route  +2.0         0.0          +15.0       0         19,772    not run     ``top_route.rst``
31    cooper_meq  global route  -3.4         -7.4         +15.0       0         not run   not run     ``top_route.rst``
32    meq_tile    sign-off      +7.5         0.0          +11.5       0         0         3,479       ``top_route.rst``
32    cooper_meq  extraction    -113.0       -9,218.9     -32.2       0         0         not run     ``top_route.rst``
33    cooper_meq  global route  -21.2        -265.2       +5.8        0         not run   not run     ``top_route.rst``
34    meq_tile    sign-off      +7.5         0.0          +11.5       0         0         3,479       ``top_route.rst``
34    cooper_meq  global route  -24.4        -122.4       +4.3        0         not run   not run     ``top_route.rst``
34    cooper_meq  extracted     -104.6       -18,374      -75.9       0         2         not run     ``top_route.rst``
35    cooper_meq  ECO           -45.6        -237         +8.0        0         0         not run     ``top_route.rst``
35    cooper_meq  sign-off      -235.6       -11,480      -24.5       0         0         7,115       ``top_route.rst``
36    cooper_meq  global route  stopped      stopped      stopped     not run   not run   not run     ``top_route.rst``
37    meq_tile    sign-off      +7.5         0.0          +11.5       0         0         3,479       ``top_route.rst``
38    cooper_meq  clock tree    lost         lost         lost        not run   not run   not run     ``top_route.rst``
39    meq_tile    sign-off      +7.5         0.0          +11.5       0         0         3,479       ``top_route.rst``
39    cooper_meq  global route  -24.4        -122.4       +4.3        0         not run   not run     ``top_route.rst``
39    cooper_meq  extracted     -107.1       -21,967      -81.5       0         1         not run     ``top_route.rst``
39    cooper_meq  ECO           -32.0        -189         +8.0        0         0         not run     ``top_route.rst``
39    cooper_meq  ECO extract   -463.0       -31,055      -17.3       0         0         not run     ``top_route.rst``
40    meq_tile    sign-off      +7.5         0.0          +11.5       0         0         3,479       ``top_route.rst``
40    cooper_meq  ECO           -32.0        -189         +8.0        0         1         not run     ``top_route.rst``
40    cooper_meq  ECO extract   -253.5       -1,362       -17.6       0         1         not run     ``top_route.rst``
40    cooper_meq  hold round 2  -254.9       -1,356       +2.7        0         0         not run     ``top_route.rst``
40    cooper_meq  sign-off      -183.9       -358.3       -3.6        0         0         7,135       ``top_route.rst``
====  ==========  ============  ===========  ===========  ==========  ========  ========  ==========  ========================

Run 4 gives slack before and after the repair that follows global routing.
The area of a top run is the cell area of the top's own cells and the tile
and SRAM macros. Run 1 used the RTL of commit 041577f, run 2 commit 758820d,
run 3 commit f5338d9, runs 4 and 5 commit 997c796, runs 6 and 7 commit
1777676, run 8 commit 3b6b147, whose RTL is that of 1777676, runs 9 and 10
commit dd17d0a, run 11 commit ee1b03c, run 12 commit e53b4ca and run 13
commit bb4aa4f, both with ``TOP_PLACE_DENSITY=0.45``. Runs 14 to 16 use the
RTL of bb4aa4f with density 0.45: run 14 the flow of commit 50f4087, run 15
that of 63707c1 on run 14's placement, run 16 the grid of 378dfa9 and the
route of 1642b77 from run 15's placement, and the ECO of 1c66f51. Runs 17
and 18 use the RTL of dcd4ea2, run 17 the flow of 1642b77 and run 18 that of
5dd3b34 on run 17's placement. The area of a tile run is its cell
area without fill and taps. Runs 9 to 11 are timed with propagated clocks on
placement estimates (9 and 11) or global-route parasitics (10). Run 11's
overflow is that of its global route, which stopped the run. Runs 12 and 13
give global-route slack before repair; the incremental route after run 12's
repair ended with congestion, and run 13 was stopped after its repair. Runs
14, 15 and 17 give global-route slack after repair and the incremental
route; run 14's DRC column is its detailed route's markers when it was
stopped. The figures of runs 16 and 18 come from ``signoff run
signoff/cooper_meq.toml --record`` on their final layouts: setup and hold are the worst of func and
shift at SS, TT and FF, DRC counts the judged markers (151,427 more lie in
rules that stock blocks break too), and the area is that of the top's own
cells (the tiles and SRAMs add 73,788 um2).

Run 19 is a set of placement trials by hand-run stages on run 18's netlist
with the flow of 86309d5: the scan order of that commit placed freely
(-11.2 ps, TNS -20.7 ps, in the table), the adaptation core fenced to a
220 um region at the spine's middle (-100.7 ps, TNS -5,454 ps) and the tap
bank alone fenced there (-337.6 ps, TNS -93,799 ps). Both fences lengthened
the paths from the end tiles' symbol outputs into the per-lane error
terms, so the core stays unfenced. Run 20 is the first build by make in an
empty build folder, at commit b0cc1cd with NUM_CORES=8: the tile was
rebuilt to GDS and views, and the top went through synthesis, placement and
the designed clock tree (``cts_top.tcl``) to global route, where it stopped
in the first incremental route of the repair (GRT-0229, an edge usage of
65,535 against 3,400). Its row gives global-route slack before repair.
Run 21 continues run 20's build folder by make: the clock stage of
e8276d6 and the global route and repair of 336473e, whose row gives slack
after the two repair rounds.
Run 22 is a new build by make in an empty build folder with NUM_CORES=8:
the tile at commit d6c9b3f, whose row is its whole sign-off run (SIGNOFF
PASS), and the top at commit 0269caf, whose row gives global-route slack
after the two repair rounds. Run 23 is the top by make at commit 66b5479
with NUM_CORES=6, from run 22's scan database, also after two rounds.
Run 24 is the top by make at commit 04098ba (placement density 0.45) with
NUM_CORES=8 in run 22's build folder, from run 22's scan database, after
two rounds; its DRC column is its detailed route's markers after the
ninth and last pass. Run 25 is
the top by make at commit 353e98b with NUM_CORES=8, from run 24's
placement (unchanged in content), after two rounds.
Run 26 is a new build by make in an empty build folder with NUM_CORES=12:
the tile, whose whole sign-off run ends SIGNOFF PASS with the figures of
run 22 to the last digit (its layout does not change with the thread
count), and the top at commit 8121466 to global route after two rounds.
Run 27 is a trial by hand-run stages on run 26's placement: the clock
stage of commit e8432b2 at 3 threads and the global route of commit
c79ada1 at 12 threads, after three rounds. Neither top was routed in
detail to the end; section 14 of ``top_route.rst`` gives the figures.
Run 28 is a trial by hand-run stages on run 27's clock-stage database: the
resistance-aware global route and incremental repair rounds of commit
7962375 at 6 threads, after three rounds. Run 29 is a new build by make
at commit 7962375 in an empty build folder with NUM_CORES=10: the tile,
whose whole sign-off run again ends SIGNOFF PASS with run 22's figures,
and the top, which repeats run 28 at global route; its DRC column is its
detailed route's markers after the first pass, where it was stopped.
The tops of runs 27 to 29 left 384 sample registers without a clock
(section 16 of ``top_route.rst``), so their slack leaves those
registers' paths out.
Run 31 is a trial by hand-run stages on run 29's placement: the clock
stage and global route of commit dd01927, after three rounds. Run 30, make
at dd01927 in an empty build folder, was lost with its build folder before
its detailed route. Run 32 is make at commit 6d0309c in an empty build
folder, the tile with NUM_CORES=10 and the top with NUM_CORES=12. Its tile
sign-off is the first with power over the vector lines (commit 3bd02fb,
section 17 of ``top_route.rst``); its top repeats run 31 at global route
(-3.4 ps), and its row gives the routed top's extracted wires before the
ECO (section 18).
Run 33 is a trial by hand-run stages (4 threads) of commit 8aa636b's clock
stage and global route on run 32's placement: the register tree as an
H-tree to eight spine taps (section 19). Run 34 is make at commit 8aa636b
in an empty build folder, the tile with NUM_CORES=10 and the top with
NUM_CORES=12; its tile's layout, views and sign-off figures equal run 32's,
and its top's placement equals run 32's, so its clock stage is run 33's
(the same figures after repair); its global route, at 12 threads, ends
3.2 ps apart from run 33's, led by the east SRAM's write data. Its
detailed route, started again at the same thread count after the first
attempt was lost at the end of a session, repeated that attempt pass for
pass and ran under commit 345df96's bound of ten passes; its row
``extracted`` gives the routed top before the ECO on the project's own
extraction (section 20). Its stages from the ECO on run at commits
c0b1dff and f7816df, whose tile results equal run 32's again.
Runs 35 and 37 are ``make`` from run 34's route with the ECO that first
balances the clock on the extracted wires (section 21): run 35 at commit
6af3cf6 in run 34's build folder, run 37 at commit a34e4de in a copy of
it, each with the tile at NUM_CORES=10 (its layout and views unchanged)
and the top at NUM_CORES=12. Their ECO rows give the ECO's own figures on
the project's extraction, and their sign-off rows the whole sign-off run
on the final layout (setup and TNS at SS, hold at FF). Run 36 tried the
balance at global route (4 threads) and stopped there with EST-0104.
Run 37's tile row is the tile's whole sign-off run on that build's GDS.
Runs 38 and 39 add the hold stage after the ECO (section 22). Run 38,
make in an empty build folder with the flow of commit ae1a93a, was lost
with the machine during the top's clock stage. Run 39 is make at
commit ae1a93a in an empty build folder, the tile with NUM_CORES=10 and
the top with NUM_CORES=12. Its tile row is the tile's whole sign-off run,
its top's rows the global route after repair, the routed top on the
project's extraction before the ECO, the ECO's own figures after its
route, and the ECO's routed top on its own extraction as the hold stage
read it (hold the worst over SS and FF). The hold stage stopped in its
first round (RSZ-0074), so run 39 has no final top.
Run 40 holds the top's port nets in the ECO and repairs slew ahead of hold
(section 23). It is make at commit 1a2d4fa in run 39's build folder, the
tile with NUM_CORES=10 (its database and views equal run 39's) and the top
with NUM_CORES=12 from run 39's route. Its rows give the tile's whole
sign-off run, the ECO's own figures after its route, the hold stage's
first and second rounds on their own extraction, and the top's whole
sign-off run on its final layout (hold at FF; -7.4 ps at SS).

2. Pictures
===========

``meq_tile_place.png`` is the placed tile of run 2, and
``meq_tile_final.png`` the routed tile of run 8, drawn from its GDS by
``flow/scripts/gds_image.py``.
``cooper_meq_final.png`` is the routed top of run 16, drawn from its GDS, in
which the M8 and M9 supply mesh covers most of the die.
``cooper_meq_run35_units.png``, ``cooper_meq_run35_routes.png``,
``cooper_meq_run35_clock.png`` and ``cooper_meq_run35_paths.png`` are run
35's final top by unit, its signal routing, its clock trees after the
clock stage and its ten worst setup paths (section 21 of
``top_route.rst``).
``cooper_meq_run40_units.png`` is run 40's final top by unit (section 23
of ``top_route.rst``).
``cooper_meq_groute_congestion.png`` is the routing congestion of run 5,
which also shows the floorplan: the 6 x 2 tile array, the spine and the two
SRAMs at its ends.
