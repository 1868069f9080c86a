====================
Estampie-EVF run log
====================

Each row is one implementation run that decided something. Timing is the
flow's own estimate at the SS corner with ideal clocks after global and
detailed placement (889 ps, 25 ps setup uncertainty, 5% derates); hold,
routing overflow and DRC are not measured before routing, so those columns say
"not run". Area is the placed cell area with macros, as the placer reports it,
except in run 5a, whose figures are sign-off's (cell area without macros,
hold at FF, DRC from KLayout).

=====  ==========  ========  ==========  =========  ===========  =======  ========  =====  ==========  =========================
Run    Commit      Level     Stage       WNS (ps)   TNS (ps)     Hold     Overflow  DRC    Area (um2)  Record
=====  ==========  ========  ==========  =========  ===========  =======  ========  =====  ==========  =========================
1a     4193baf     evf_tile  placement   -177.6     -47,323      not run  not run   n/a    n/a         01_synthesis_mapping.rst
1b     4193baf     evf_tile  placement   -41.5      -109         not run  not run   n/a    n/a         01_synthesis_mapping.rst
1c     4193baf     evf_tile  placement   -0.75      -1.2         not run  not run   n/a    5,672       01_synthesis_mapping.rst
1d     4193baf     evf_xbar  placement   +39.2      0            not run  not run   n/a    3,545       01_synthesis_mapping.rst
1e     4193baf     evf_top   global pl.  stalled    n/a          not run  not run   n/a    n/a         03_floorplan_resize.rst
2      9063958     evf_tile  placement   +146.5     0            not run  not run   n/a    5,747       02_tile_timing.rst
3a     916b445     evf_tile  placement   +146.5     0            not run  not run   n/a    5,747       03_floorplan_resize.rst
3b     916b445     evf_xbar  placement   +1.1       0            not run  not run   n/a    3,550       03_floorplan_resize.rst
3c     916b445     evf_top   placement   -943.2     -1,310,023   not run  not run   n/a    60,032      03_floorplan_resize.rst
4      aff0d1a     evf_top   placement   -191.3     -63,136      not run  not run   n/a    60,891      04_store_timing.rst
4b     d5dd653     evf_top   placement   -77.0      -2,505       not run  not run   n/a    n/a         04_store_timing.rst
5a     556e809     evf_tile  GDS         +63.8      0            -3.3     0         0      2,766       05_tile_signoff.rst
5b     556e809     evf_xbar  global rt.  +0.75      0            +2.7     0         n/a    n/a         05_tile_signoff.rst
6a     scratch     evf_top   placement   -243.4     -101,722     not run  not run   n/a    60,926      06_top_timing.rst
6b     scratch     evf_top   placement   -400.4     -11,391      not run  not run   n/a    60,962      06_top_timing.rst
6c     2e28abb     evf_top   placement   -14.9      -51          not run  not run   n/a    61,047      06_top_timing.rst
6d     scratch     evf_top   placement   -19.0      -364         not run  not run   n/a    61,019      06_top_timing.rst
7a     b15a9dd     evf_tile  det. route  -371.7     -1,947       -2.5     0         0      2,746       07_partitions_gds.rst
7b     b15a9dd     evf_xbar  det. route  -5.0       -5.0         -9.3     0         0      4,085       07_partitions_gds.rst
7c     b15a9dd     evf_xbar  GDS         -5.0       -5.0         -9.3     0         0      4,085       07_partitions_gds.rst
7d     b15a9dd     evf_tile  GDS         -371.7     -1,947       -2.5     0         0      2,746       07_partitions_gds.rst
8      scratch     evf_top   CTS         -86.9      -4,230       +3.3     289       n/a    n/a         08_top_gds.rst
9a     scratch     evf_top   placement   -89.0      -554         not run  not run   n/a    60,834      09_top_timing_margin.rst
9b     scratch     evf_top   placement   -71.0      -2,947       not run  not run   n/a    61,017      09_top_timing_margin.rst
9c     scratch     evf_top   placement   -362.7     -53,824      not run  not run   n/a    61,049      09_top_timing_margin.rst
9d     scratch     evf_top   placement   -113.8     -9,568       not run  not run   n/a    61,011      09_top_timing_margin.rst
9e     scratch     evf_top   placement   -104.1     -8,331       not run  not run   n/a    60,828      09_top_timing_margin.rst
10     ec437ea     evf_top   CTS         +3.3       0            +5.1     0         n/a    61,017      10_top_density.rst
11     e17ccbb     evf_top   GDS         -110.7     -2,658       -21.5    0         26089  6,368       11_first_full_pass.rst
12a    506eb10     evf_tile  GDS         -146.7     -473         +3.8     0         0      2,751       11_first_full_pass.rst
12b    506eb10     evf_xbar  GDS         +3.8       0            +3.1     0         0      4,136       11_first_full_pass.rst
12c    564e960     evf_tile  GDS         -72.1      -118         +4.9     0         0      2,751       11_first_full_pass.rst
12d    e17ccbb     evf_tile  ECO         +20.5      0            +5.1     0         787    n/a         11_first_full_pass.rst
13a    93889bd     evf_tile  GDS         +31.3      0            +4.9     0         0      2,754       12_partition_swaps.rst
13b    93889bd     evf_xbar  GDS         +11.7      0            +5.0     0         0      4,159       12_partition_swaps.rst
13c    d726988     evf_top   global rt.  -26.6      -373         -14.2    0         n/a    n/a         12_partition_swaps.rst
14     d726988     evf_top   det. route  not done   n/a          n/a      0         n/a    n/a         13_top_port_buffers.rst
15a    69f7900     evf_top   global rt.  -311.5     -10,641      -67.2    0         n/a    n/a         13_top_port_buffers.rst
15b    872caad     evf_top   global rt.  -93.7      -11,111      -48.2    0         n/a    n/a         13_top_port_buffers.rst
15c    6014e90     evf_xbar  CTS         n/a        n/a          n/a      n/a       n/a    n/a         13_top_port_buffers.rst
15d    9b12887     evf_top   global rt.  -98.9      -5,141       -22.2    0         n/a    n/a         13_top_port_buffers.rst
15e    183b50a     evf_top   global rt.  -345.6     -5,474       -407.5   0         n/a    n/a         13_top_port_buffers.rst
16a    d2e726e     evf_top   global rt.  -37.1      -1,687       -2.7     0         n/a    n/a         14_clean_rebuild.rst
16b    d2e726e     evf_top   det. route  n/a        n/a          n/a      0         4299   n/a         14_clean_rebuild.rst
17a    d2e726e     evf_tile  GDS         +27.6      0            +4.2     0         0      2,706       14_clean_rebuild.rst
17b    d2e726e     evf_xbar  det. route  -16.9      -39.1        -5.5     0         0      n/a         14_clean_rebuild.rst
18a    bbc5574     evf_tile  GDS         +27.6      0            +4.2     0         0      2,706       14_clean_rebuild.rst
18b    bbc5574     evf_xbar  GDS         +0.9       0            +5.1     0         0      3,981       14_clean_rebuild.rst
19     67c16dc     evf_top   global rt.  -141.8     -2,447       -231.5   0         n/a    n/a         14_clean_rebuild.rst
19b    2bfceca     evf_top   det. route  stopped    n/a          n/a      0         n/a    n/a         14_clean_rebuild.rst
20a    6575683     evf_tile  GDS         +12.9      0            +4.4     0         0      2,705       14_clean_rebuild.rst
20b    12a3f59     evf_top   global rt.  +1.67      0            -0.34    0         n/a    n/a         14_clean_rebuild.rst
21a    819c19c     evf_top   det. route  +0.29      0            -3.66    0         620    n/a         15_top_route_grid.rst
21b    3466eab     evf_top   global rt.  +0.67      0            +2.75    0         n/a    n/a         15_top_route_grid.rst
22a    scratch     evf_top   placement   stopped    n/a          n/a      not run   n/a    n/a         16_top_channels.rst
22b    scratch     evf_top   global rt.  -654.8     -140,675     -317.4   5         n/a    n/a         16_top_channels.rst
22c    scratch     evf_top   clock tree  -5.4       -9.9         +4.9     not run   n/a    n/a         16_top_channels.rst
23a    50f3f52     evf_tile  GDS         +12.9      0            +4.4     0         0      2,705       17_top_route_rebuild.rst
23b    50f3f52     evf_xbar  GDS         +0.9       0            +5.1     0         0      3,981       17_top_route_rebuild.rst
23c    8a97939     evf_top   clock tree  -5.4       -9.9         +4.9     stopped   n/a    n/a         17_top_route_rebuild.rst
23d    6c713ce     evf_top   det. route  +0.67      0            +2.75    0         25513  n/a         17_top_route_rebuild.rst
23e    scratch     evf_top   global rt.  -192.3     -4,287       -267.8   0         n/a    n/a         17_top_route_rebuild.rst
23f    scratch     evf_top   det. route  n/a        n/a          n/a      0         1930   n/a         17_top_route_rebuild.rst
23g    scratch     evf_top   global rt.  -0.81      -1.6         -17.94   0         n/a    n/a         17_top_route_rebuild.rst
24a    dcee3b3     evf_top   GDS         +0.27      0            -0.14    0         1      6,735       18_top_channel_blockages.rst
24b    86a82ff     evf_top   det. route  +3.08      0            -3.86    0         7894   n/a         18_top_channel_blockages.rst
25     57c97f0     evf_top   det. route  +0.45      0            -9.63    0         37     n/a         19_top_abstract_fix_stage.rst
26     a9963e2     evf_top   GDS         +0.11      0            -1.75    0         0      6,696       20_top_strap_abstract.rst
27     98cb8e5     evf_top   GDS         +0.42      0            +4.13    0         0      6,711       21_top_fix_reroute.rst
29a    dc27467     evf_tile  GDS         +12.9      0            +4.4     0         0      2,705       23_new_machine_rebuild.rst
29b    dc27467     evf_xbar  GDS         +0.9       0            +5.1     0         0      3,981       23_new_machine_rebuild.rst
29c    31ed48a     evf_top   global rt.  +0.46      0            -4.93    0         n/a    n/a         23_new_machine_rebuild.rst
29d    0fed85f     evf_top   global rt.  +0.46      0            +4.27    0         n/a    n/a         23_new_machine_rebuild.rst
30a    44f56e5     evf_tile  GDS         +35.7      0            +4.9     0         0      2,696       24_rtl_mends.rst
30b    44f56e5     evf_xbar  GDS         +0.9       0            +5.1     0         0      3,981       24_rtl_mends.rst
30c    scratch     evf_top   CTS         -13.9      -83.0        +5.8     not run   n/a    n/a         24_rtl_mends.rst
30d    4295a32     evf_top   CTS         -349.4     -329,985     -154.3   not run   n/a    n/a         24_rtl_mends.rst
31a    scratch     evf_top   CTS         stopped    n/a          n/a      not run   n/a    n/a         25_top_clock_detours.rst
31b    scratch     evf_top   CTS         stopped    n/a          n/a      not run   n/a    n/a         25_top_clock_detours.rst
31c    scratch     evf_top   CTS         failed     n/a          n/a      not run   n/a    n/a         25_top_clock_detours.rst
31d    scratch     evf_top   CTS         -168.7     -76,952      +6.0     not run   n/a    n/a         25_top_clock_detours.rst
31e    722c414     evf_top   CTS         -65.6      -7,494       +6.0     not run   n/a    n/a         25_top_clock_detours.rst
31f    722c414     evf_top   global rt.  -344.6     -61,929      -261.1   0         n/a    n/a         25_top_clock_detours.rst
31g    scratch     evf_top   CTS         failed     n/a          n/a      not run   n/a    n/a         25_top_clock_detours.rst
32a    c01c66f     evf_top   CTS         -36.0      -1,191       +6.0     not run   n/a    n/a         26_top_cugr.rst
32b    c01c66f     evf_top   global rt.  -68.5      -2,431       +5.9     984       n/a    n/a         26_top_cugr.rst
32b    c01c66f     evf_top   det. route  stopped    n/a          n/a      984       26     n/a         26_top_cugr.rst
33a    scratch     evf_top   placement   failed     n/a          not run  not run   n/a    n/a         26_top_cugr.rst
33b    scratch     evf_top   placement   failed     n/a          not run  not run   n/a    n/a         26_top_cugr.rst
33c    scratch     evf_top   placement   failed     n/a          not run  not run   n/a    n/a         26_top_cugr.rst
33d    scratch     evf_top   global pl.  n/a        n/a          not run  not run   n/a    n/a         26_top_cugr.rst
34a    dc1b5c5     evf_top   placement   -3.4       -24          not run  not run   n/a    n/a         26_top_cugr.rst
34b    dc1b5c5     evf_top   CTS         -124.1     -37,445      +5.4     not run   n/a    n/a         26_top_cugr.rst
34c    dc1b5c5     evf_top   global rt.  -773.6     -261,077     -164.7   14,461    n/a    n/a         26_top_cugr.rst
35a    scratch     evf_top   global rt.  -68.5      -2,431       +5.9     984       n/a    n/a         27_top_channel_stacks.rst
35b    6ad8f21     evf_top   global rt.  -5.8       -17.6        +4.0     1,061     n/a    n/a         27_top_channel_stacks.rst
35b    6ad8f21     evf_top   det. route  -45.7      -322.5       -9.8     1,061     1      n/a         27_top_channel_stacks.rst
35c    ca3b228     evf_top   ECO         stopped    n/a          n/a      n/a       912    n/a         27_top_channel_stacks.rst
35d    scratch     evf_top   ECO         stopped    n/a          n/a      n/a       455    n/a         27_top_channel_stacks.rst
36a    1c48299     evf_tile  GDS         +35.7      0            +4.9     0         0      2,696       28_top_full_reroute.rst
36b    1c48299     evf_xbar  GDS         +0.9       0            +5.1     0         0      3,981       28_top_full_reroute.rst
36c    scratch     evf_tile  det. route  stopped    n/a          n/a      n/a       397    n/a         28_top_full_reroute.rst
36d    6ad8f21     evf_top   global rt.  -5.8       -17.6        +4.0     1,061     n/a    n/a         28_top_full_reroute.rst
36d    6ad8f21     evf_top   det. route  -45.7      -322.5       -9.8     1,061     1      n/a         28_top_full_reroute.rst
36e    1c48299     evf_top   ECO         failed     n/a          n/a      n/a       1      n/a         28_top_full_reroute.rst
37a    eb26b43     evf_tile  GDS         +35.7      0            +4.9     0         0      2,696       29_top_route_modes.rst
37b    eb26b43     evf_xbar  GDS         +0.9       0            +5.1     0         0      3,981       29_top_route_modes.rst
37c    eb26b43     evf_top   CTS         -36.0      -1,191       +6.0     not run   n/a    n/a         29_top_route_modes.rst
37d    eb26b43     evf_top   global rt.  -91.9      -7,130       +17.2    964       n/a    n/a         29_top_route_modes.rst
37d    eb26b43     evf_top   det. route  -128.5     -10,995      +5.7     964       1      n/a         29_top_route_modes.rst
37e    eb26b43     evf_top   ECO         stopped    n/a          n/a      n/a       n/a    n/a         29_top_route_modes.rst
37f    a5d5781     evf_top   global rt.  -48.8      -5,913       +16.3    1,001     n/a    n/a         29_top_route_modes.rst
37g    5979cdc     evf_top   global rt.  +8.4       0            +14.8    1,001     n/a    n/a         29_top_route_modes.rst
38a    29c434f     evf_top   global rt.  +8.4       0            +14.8    1,001     n/a    n/a         30_top_route_slew.rst
38a    29c434f     evf_top   det. route  -52.4      -622.5       +4.0     1,001     6      n/a         30_top_route_slew.rst
38b    29c434f     evf_top   ECO         failed     n/a          n/a      n/a       1      n/a         30_top_route_slew.rst
38c    scratch     evf_top   det. route  +0.2       0            +7.3     1,001     6      n/a         30_top_route_slew.rst
38d    scratch     evf_top   ECO         0.0        0            +7.2     n/a       1      n/a         30_top_route_slew.rst
38e    scratch     evf_top   global rt.  +8.4       0            +14.8    964       n/a    n/a         30_top_route_slew.rst
38f    scratch     evf_top   global rt.  +8.4       0            -12.8    1,001     n/a    n/a         30_top_route_slew.rst
38g    c49b0ee     evf_top   global rt.  +8.4       0            +14.8    1,001     n/a    n/a         30_top_route_slew.rst
39a    c49b0ee     evf_top   det. route  not done   n/a          n/a      1,001     933    n/a         30_top_route_slew.rst
=====  ==========  ========  ==========  =========  ===========  =======  ========  =====  ==========  =========================

The top's area counts the four tiles and the crossbar as macros. Runs 1a and 1b
were made in scratch folders on the same RTL as 1c, with only the synthesis
mapping changed. Runs 6a, 6b and 6d placed intermediate or alternative RTL
that was not committed; run 6d is run 6c with the link's time copy one cycle
late. Runs 9a to 9e placed restructured versions of the store that were
not kept. Runs 7c and 7d are sign-off's own runs of the crossbar's and the
tile's routed databases without the ECO stage (setup at SS, hold at FF, DRC from KLayout). Run 8
was made on the RTL before commit 2e28abb; its overflow is from a global
route stopped after ten passes. Run 10's timing is the clock-tree stage's
estimate and its overflow that of its global route, whose repair did not
finish.

Run 11 is sign-off's own run of the top's routed layout without an ECO
(setup at SS, hold at FF, DRC from KLayout, area of the top's own cells);
its placement and clock tree used commit d41183c's flow. Runs 12a to 12c are sign-off's own runs of the
partitions' layouts after the ECO stage (setup at SS, hold at FF, DRC from
KLayout): 12a and 12b after one round of it on the layouts of runs 7a and
7b, 12c after a second round on the tile. Run 12d is a third round at the
tile that kept the untouched wires; its timing is the repair's estimate
and its DRC the router's violations, after which it stopped.

Runs 13a and 13b are sign-off's own runs of the tile and the crossbar
rebuilt from synthesis with the threshold-swap stage, the tile with no ECO
round and the crossbar with one (setup at SS, hold at FF, DRC from
KLayout); both pass sign-off. Run 13c is the top placed and given its
clock tree against those partitions' views, with its global route's
estimate in a session of its own; its detailed route was not run.

Run 14 is the detailed route of run 13c's database; after about 5 hours
its third pass had ended with 5,649 violations, and it did not finish. Runs 15a and 15b are the top
with a buffer beside every evaluator port in wider edge strips, at
placement density 0.80 and 0.70, the second with its scan chains relinked
by clock leaf; their figures are the global route's estimate in a session
of their own. Run 15c is the crossbar's clock-tree stage on run 13b's
placement with the chains relinked by leaf, which inserts 678 hold
buffers where run 13b's inserted 2,151. Run 15d is run 15b with a reset
flop in each free-map quarter of the store, from synthesis to its global
route, and run 15e adds the link's and the TAU's own last reset stage.

Stage wall times
================

A full ``make signoff`` runs the two partitions side by side and then the
top. The following table gives each level's stage times in its latest
build, in minutes, with the threads that each level had. Runs 18a, 18b,
19 and 21a were made on a faster machine than runs 13 and 14.

=================  ===========  ===========  ===========  ===========
Stage              Tile, 18a    Crossbar,    Top, 21a     Top, 13c
                   (4 threads)  18b (7)      (8)          and 14 (8)
=================  ===========  ===========  ===========  ===========
Synthesis          0.2          0.3          0.7          1.3
Floorplan, grid    0.1          0.1          0.5          0.5
Placement          0.3          0.4          1.6          5.9
Clock tree         0.9          1.3          6.6          25.2
Route              40.9         50.7         over 280     over 300
ECO round          none         47.1         none         none
Swaps, final       1.5          1.7          not run      not run
Views              1.0          1.5          not run      not run
Sign-off           about 11     about 10     not run      about 90 (run 11)
Level in all       about 56     about 113    not known    over 425
=================  ===========  ===========  ===========  ===========

The crossbar's route and ECO round hold the partitions at about 113
minutes (run 18b). The top's route has not been measured end to end on the
faster machine: run 21a's detailed route took 96 minutes for its first two
passes on 8 threads and had 620 violations left after 16 passes and
about 5.5 hours, and run 14's route on the slower machine had not finished
after about 5 hours. Whether one clean ``make signoff`` fits the 7 hours
aimed at turns on the top's detailed route.

Run 25 took 23 s for its floorplan, 2 s for its grid, 104 s for its
placement and 219 s for its clock tree on 11 threads, and its route
stage was stopped after 3 hours 21 minutes, 3 hours 7 minutes of it in
the detailed route's first 19 passes.

Runs 16 to 19 were made on an empty build folder. Run 16a is the top to
its global route against views written from the partitions' clock-tree
databases (run 17's), with the global route's estimate after the setup
and hold repair in a session of its own; run 16b is the first two passes
of its detailed route, with the router's violation count. Run 17a is
sign-off's own run of the tile, which failed equivalence on a net that
the scan relinking left under a port's name; run 17b is the crossbar's
route of the same build, timed by the flow. Runs 18a and 18b are sign-off's
own runs of both partitions rebuilt from their clock tree with that fixed
(setup at SS, hold at FF, DRC from KLayout); both pass. Run 19 is the top
against them to its clock tree, with its global route's estimate before
any repair in a session of its own. Run 19b is the detailed route of run
19's database after the route stage's repair with nothing held back on
M4 to M6, which stopped in pin access. Run 20a is sign-off's own run of the tile rebuilt from synthesis on the
release buffer's reset change; it passes every check but the record. Run 20b is the top rebuilt against
the crossbar's views with obstructions inside pins dropped, to its
detailed route; its figures are the route stage's after its repair on the
global routes, and its detailed route did not finish in the session.
Run 21a is the top against the tile of run 20a and the crossbar of run
18b; its timing figures are the route stage's after its repair on the
global routes, and its DRC figure is the detailed route's violation count
after 16 passes, when the session's runs ended. Run 21b is the same top
on the grid with straps over the tiles' inner pin ends, to its global
route; its detailed route was stopped for memory.

Runs 23a to 23g were made on a new machine with an empty build folder.
Runs 23a and 23b are sign-off's own runs of the partitions rebuilt from
synthesis (setup at SS, hold at FF, DRC from KLayout); they repeat runs
20a and 18b figure for figure. Run 23c is the top with one site of
placement padding to its clock tree (the tree stage's estimate); its
global route had not converged after 43 extra passes and was stopped.
Run 23d is the top without padding, its timing the route stage's after
its repair on the global routes and its DRC figure the detailed route's
violations after its first pass, when it was stopped. Run 23e is run
23d's tree database with more of M2 and M3 held back in the global
route, its timing before any repair. Run 23g is the top with partial
placement blockages over the channels beside the crossbar, its timing
the route stage's after its repair on the global routes. Run 23f is the detailed route of
run 23d's global-route database for six passes, its DRC figure the
violations after the sixth.

Run 24a is the top with run 23g's blockages, routed to its end and
through the swap and final stages, with sign-off's own figures (setup at
SS, hold at FF, cell area without macros) and the router's last violation
count in the DRC column; sign-off failed it (runs/18_top_channel_blockages.rst).
Run 24b is the top with partial blockages over the three hot stretches
alone, its timing the route stage's after its repair on the global
routes and its DRC figure the detailed route's violations after its
third pass, when it was stopped.

Run 25 is the top rebuilt from its floorplan with abstracts that close M1
to M5 over the partitions' cores, port registers' clock groups held to
+/-15 ps and the new fix stage in the flow; its timing is the route
stage's after its repair on the global routes, and its DRC figure the
detailed route's violations after its eighteenth pass, when it was
stopped (runs/19_top_abstract_fix_stage.rst).

Run 26 is the top rebuilt from its placement on the strap-form
abstracts (M1 to M4 closed over each partition's core, every M5 supply
shape as drawn), routed to its end and through the swap and final
stages, with sign-off's own figures (setup at SS, hold at FF, cell area
without macros) from a run in a clone of commit d56438a with run 26's
build copied in; its detailed route ended clean after 14 passes
(runs/20_top_strap_abstract.rst). It took 85 s for its placement, 174 s
for its clock tree, 6,537 s for its route stage (1 hour 41 minutes of
it in the detailed route), 119 s for its swap stage and 91 s for its
final stage, on 11 threads.

Run 27 is run 26's swap-stage database through the fix stage of commit
1747b2d (hold and slew buffers, then every signal net routed again from
its guides: 17 passes, 2 hours 38 minutes of stage on 11 threads), a
second threshold swap on the rerouted wires (104 s) and the final stage
(147 s), with sign-off's own figures (setup at SS, hold at FF, cell area
without macros) from a run in the checkout; sign-off failed it on two
slew pins and on its IR check, whose partition currents sit on one node
(runs/21_top_fix_reroute.rst). Its commit column names the commit that
adds the second swap stage.

Runs 29a and 29b are sign-off's own runs of both partitions rebuilt from
an empty build folder on a new machine, on which every routing stage took
about twice its earlier time (setup at SS, hold at FF, DRC from KLayout);
they repeat runs 20a and 18b figure for figure, and both also pass
``signoff run --release`` (runs/23_new_machine_rebuild.rst). The stage
wall times of that machine are in the record. Run 29c is the top of the
same build with run 28's tree and the route stage's new repairs (a hold
margin of 16 ps more into the partitions, and slew buffers on nets to or
from them, on the global routes), its figures the route stage's after
its repair on the global routes; its detailed route was stopped. Run
29d is the same route stage with hold isolation buffers on nets that a
partition's output pin drives into a failing endpoint; its detailed
route, resumed from the kept global routes in the next session, stood at
16 markers after 21 iterations (5 hours 9 minutes on 14 threads), nearly
all in the west channel between tile 1 and the crossbar, which the
tree stage's repair fills from 54% to 72% of cell area, and was stopped
with the session.

Runs 30a to 30d were made on another new machine with an empty build
folder, on the RTL with the lane's hold of ``evK_in_ready``, the bridge's
handshake across a core reset and the store's discard of late flits. Runs
30a and 30b are sign-off's own runs of the tile (rebuilt on that RTL) and
the crossbar (unchanged RTL). Run 30c is a scratch top, with the tile of
commit c701c8c and run 30b's crossbar, that tries the placement's cut of
nets over 60 um before the tree stage; its figures are the tree stage's
estimate. Run 30d is the top on the mended RTL with that cut, against
runs 30a and 30b, to its tree stage (figures the tree stage's estimate,
hold at FF); its tree failed to balance, and its route stage was
stopped.

Runs 31a to 31f were made on the machine of run 30, with runs 30a and
30b as the partitions and the RTL of commit 44f56e5. Runs 31a to 31c
are tree stages on run 30d's placement (the cut of nets over 60 um):
31a and 31b open M3, then M2, to the top's clock and were stopped at
their global-route correction, which still read registers up to 790.9
and 923.0 ps; 31c holds each correction to 50 ps about the median and
ended with an error after its last legalization, whose text was not
kept. Runs 31d and 31e are tree stages on run 29d's placement, without
and with that hold (figures the tree stage's estimate, setup at SS,
hold at FF). Run 31f is the route stage on run 31e's tree, its figures
on the global routes before any repair (hold the worse of SS and FF);
its setup repair left -285.7 ps, and it was stopped in its hold repair,
since its global route takes the register tree's nets round the tiles
as the tree stage's did. Run 31g is run 31e's tree stage with the clocks
deleted around its global route; it ended with a segmentation fault in
the hold repair before that point.

Runs 32a and 32b were made on the machine of runs 30 and 31, with runs
30a and 30b as the partitions and the RTL of commit 44f56e5, and with
CUGR as the global router of the tree stage and the route stage. Run
32a is the tree stage on a new placement of the committed placement step
(12 threads; figures the tree stage's estimate, setup at SS, hold at
FF). Run 32b is the route stage on 14 threads, its figures on the global
routes after the stage's repairs (hold the worse of SS and FF), its
overflow the count on the routing grid (CUGR's own summary: 545).
Its detailed route was stopped after 17 passes with 26 markers (the DRC
column). Runs 33a and 33b are placements that hold the lane stations in
the channels by region groups, made outside the flow: 33a stopped in
global placement (GPL-0301), 33b in legalization (DPL-0034), and 33c, with
a region for each pair of lanes and no partial blockages, diverged in
global placement and ended with status 1 in legalization. Run 33d places
the stations in two global placements, the second with the stations
legalized and fixed, and legalizes; it has no repair, so its timing is
not a figure (n/a).
Runs 34a to 34c take run 33d's station placement through the flow
(commit dc1b5c5): placement, tree stage (estimate, hold at FF) and the
route stage's first global route before any repair (hold the worse of
SS and FF, overflow on the routing grid); the route stage was stopped
there and the placement step went back to run 32's.

Runs 35a and 35b are the route stage on 14 threads on a repeat of run
32a's placement and tree (same machine, partitions and RTL), with the
detailed route bounded at 20 passes; figures as run 32b's. Run 35a
repeated run 32b's global route and repair figure for figure and was
stopped as its detailed route began. Run 35b takes the supply via stacks
of one strap pair out of the west channel's markers' stretch before the
global route (runs/27_top_channel_stacks.rst). Its detailed-route row
gives the route stage's extracted timing (setup at SS, hold the worse of
both modes at FF) and the router's markers after its 20th pass. Run 35c
is the top's ECO stage on run 35b's routed database, stopped in its
third incremental detailed route; its DRC column is the markers after
the last pass that it finished. Run 35d is a scratch copy of that stage
without its hold repair, routing the one marker's net again, stopped
after two passes.

Runs 36a and 36b are sign-off's own runs of the tile and the crossbar,
rebuilt from an empty build folder on a new machine on the RTL of commit
44f56e5 (the flow's partition stages unchanged since run 30). Run 36c is a
scratch detailed route, outside the flow, started on run 36a's
route-stage database with nothing changed; its DRC column is the
router's markers after its first and second passes, and it stopped in
its third on DRT-1231. Run 36d is the top's route stage
from an empty build folder on the views of runs 36a and 36b, with run
35b's figures (columns as run 35b's). Run 36e is the top's ECO stage with
its reroute of every signal net; its DRC column is the router's markers
after its 20th pass, on which the stage fails.

Run 38a is the top's route stage of commit 29c434f on run 37c's tree,
through its detailed route (20 passes); its first row is the stage's
figures after its repair on the global routes, its second the extracted
timing (setup at SS, hold the worse of both modes at FF) and the
router's markers after the 20th pass. Run 38b is the top's ECO stage on
that database, which rerouted every signal net and failed on the one
marker left. Runs 38c and 38d are the swap stage's code run in scratch
build folders on run 38a's database and on run 38b's failed one
(extracted there), their timing the swap stage's own after its swaps and
their DRC column the router's markers of the database. Runs 38e to 38g
are scratch runs of the route stage to the start of its detailed route:
38e without the M7 blockages over the crossbar, 38f and 38g with a buffer
on each detoured net inside the top, 38g as committed in c49b0ee. Run
38h is a scratch timing session that traced one hold path from run 38a's
global routes to its extraction. Run 39a is the route stage of commit
c49b0ee on run 37c's tree, stopped by the end of the session after the
seventh pass of its detailed route; its DRC column is the router's
markers after that pass (runs/30_top_route_slew.rst).
