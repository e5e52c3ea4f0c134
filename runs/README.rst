.. ---------------------------------------------------------------------------
.. README.rst : table of implementation runs
.. ---------------------------------------------------------------------------

====
Runs
====

Each run that decided something has a record beside this file, named in the
last column (seg_s24_eco is ``segment_s24_eco``). Slack is at the SS corner in ``func`` mode with 5% OCV and 35 ps
setup uncertainty, with ideal clocks before the clock tree; hold is at SS
unless marked FF. Cells leave out tap cells. Area is the standard-cell area
of the level's own cells (at the segment, the tiles left out), as sign-off
measures it; runs before T8 did not keep it. The commit is the one whose
files the run used (scratch: settings tried in a build folder and not
committed).

The runs are listed below in the order they were made.

====  ===========  ============  ======  ========  ========  ========  =======  ============  =========  =======  =================
Run   Level        Stage         WNS ps  TNS ps    Hold ps   Overflow  DRC      Cells         Area µm²   Commit   Record
====  ===========  ============  ======  ========  ========  ========  =======  ============  =========  =======  =================
T1    tile         placement     -30.4   -1,007    +27.2     not run   not run  16,546 synth  not kept   scratch  tile_vt_mapping
T2    tile         placement     -48.7   not kept  not kept  not run   not run  LVT and RVT   not kept   scratch  tile_vt_mapping
T3    tile         placement     -41.3   -1,182.5  +10.1     not run   not run  17,026        not kept   8487526  tile_placement
S1    segment      placement     +204.8  0         +6.5      not run   not run  1,399 strip   not kept   0f95300  segment_placement
B1    both         bench         n/a     n/a       n/a       n/a       n/a      n/a           n/a        93ad764  bench_and_mutants
T4    tile         global route  +0.2    0         +10.1 FF  0         not run  17,899        not kept   308f7e2  tile_clock_tree
S2    segment      placement     +95.2   0         +6.5      not run   not run  58.0% util    not kept   f337062  segment_placement
B2    both         bench         n/a     n/a       n/a       n/a       n/a      n/a           n/a        f337062  bench_and_mutants
T5    tile         sign-off      +7.5    0         +8.9 FF   0         43       17,904        not kept   d01a77e  tile_signoff
T6    tile         sign-off      +2.0    0         +9.1 FF   0         0        17,901        not kept   2bbabac  tile_signoff
T7    tile         sign-off      +2.0    0         +9.1 FF   0         0        17,901        not kept   2bbabac  tile_signoff
T8    tile         sign-off      +1.2    0         +8.3 FF   0         0        17,862        2,136.4    49f4820  tile_signoff
S3    segment      route         +55.7   0         +9.7 FF   0         179      not written   not kept   f6f967b  segment_route
S4    segment      sign-off      +50.7   0         +5.1      0         3,270    12,072 own    not kept   b852a8c  segment_route
S5    segment      sign-off      +29.5   0         -14.2     0         0        11,381 own    952.2      508cfd2  segment_route
S6    segment      sign-off      +30.3   0         +4.6      0         0        11,464 own    958.3      d9a5b68  segment_route
B3    both         mutants       n/a     n/a       n/a       n/a       n/a      n/a           n/a        b76ec94  bench_and_mutants
T9    tile         sign-off      +1.0    0         +9.2 FF   0         0        18,920        2,223.7    scratch  tile_signoff
T10   tile         sign-off      +5.2    0         +9.2 FF   0         0        18,920        2,209.6    5c113c5  tile_signoff
S7    segment      hold ECO      n/a     n/a       n/a       0         3,441    not written   not kept   scratch  segment_clock_spine
S8    segment      sign-off      +71.4   0         +0.4 FF   0         not run  8,193 own     720.4      6b9948e  segment_clock_spine
S9    segment      route         n/a     n/a       n/a       0         0        not written   not kept   f6dad41  segment_clock_spine
T11   tile         sign-off      +5.2    0         +9.2 FF   0         0        18,920        2,209.6    1c60d95  tile_signoff
S10   segment      sign-off      +71.9   0         +5.1 FF   0         0        8,923 own     773.3      7787f40  segment_clock_spine
S10F  segment      trunk route   n/a     n/a       n/a       n/a       194, 7   not written   not kept   scratch  segment_clock_spine
T12   tile         sign-off      +5.2    0         +9.2 FF   0         0        18,920        2,209.6    7787f40  release_run
S11   segment      sign-off      +71.9   0         +1.2 FF   0         0        8,920 own     773.0      3993d95  release_run
T13   tile         sign-off      +5.2    0         +9.2 FF   0         0        18,920        2,209.6    692489a  segment_spine_tracks
S12   segment      hold ECO      +13.4   0         +5.1 FF   0         0        not written   not kept   cf225c5  segment_spine_tracks
S13   segment      sign-off      +0.04   0         +5.6 FF   0         0        8,202 own     721.0      1b7abc5  segment_spine_tracks
S14   segment      sign-off      +0.04   0         +5.6 FF   0         0        8,202 own     721.0      92582c3  release_run_1_1
S15   segment      GDS           n/a     n/a       n/a       0         0        not written   not kept   92582c3  segment_repeatability
S16   segment      sign-off      +12.2   0         +5.6 FF   0         0        8,202 own     721.0      aeea921  release_run_1_1
B4    both         bench         n/a     n/a       n/a       n/a       n/a      n/a           n/a        3a227a6  release_run_1_1_1
T14   tile         GDS           n/a     n/a       n/a       0         not run  18,920        not kept   079f75c  release_run_1_1_1
S17   segment      GDS           n/a     n/a       n/a       0         not run  not written   not kept   079f75c  release_run_1_1_1
T15   tile         sign-off      +5.2    0         +9.2 FF   0         0        18,920        2,209.6    0a80cf8  release_run_1_1_1
T16   tile         sign-off      +5.2    0         +9.2 FF   0         0        18,920        2,209.6    1f00f8b  release_run_1_1_1
S18   segment      sign-off      +12.2   0         +5.6 FF   0         0        8,202 own     721.0      1f00f8b  release_run_1_1_1
T17   tile         sign-off      +5.2    0         +9.2 FF   0         0        18,920        2,209.6    c02abfe  release_run_1_1_1
S19   segment      sign-off      +12.2   0         +5.6 FF   0         0        8,202 own     721.0      c02abfe  release_run_1_1_1
T18   tile         global route  +0.1    0         +10.1 FF  0         not run  18,717        2,179.4    scratch  power_recovery
T19   tile         global route  -0.2    -0.2      +10.0 FF  0         not run  19,353        2,200.5    scratch  power_recovery
T20   tile         global route  +0.3    0         +10.1 FF  0         not run  18,679        2,154.9    scratch  power_recovery
T21   tile         global route  -1.5    -2.8      +10.1 FF  0         not run  18,616        2,150.1    scratch  power_recovery
T22   tile         global route  +0.4    0         +10.1 FF  0         not run  18,679        2,154.0    scratch  power_recovery
T23   tile         global route  +0.9    0         +10.0 FF  0         not run  18,602        2,146.9    scratch  power_recovery
T24   tile         global route  0.0     0         +10.3 FF  0         not run  18,678        2,147.0    scratch  power_recovery
T25   tile         sign-off      +5.1    0         +6.2 FF   0         0        17,892        2,109.0    513c066  power_recovery
S20   segment      sign-off      +20.0   0         +7.8 FF   0         0        8,169 own     710.1      bee42d4  power_recovery
T26   tile         sign-off      +6.8    0         +8.3 FF   0         not run  18,402 route  not kept   scratch  power_recovery
S21   segment      sign-off      +17.6   0         +8.1 FF   0         not run  8,197 own     712.0      scratch  segment_utilization
T27   tile         sign-off      +5.1    0         +6.2 FF   0         0        17,892        2,109.0    7e0019b  release_run_1_2
S23   segment      sign-off      +20.0   0         +7.8 FF   0         0        8,169 own     710.1      7e0019b  release_run_1_2
T28   tile         views         n/a     n/a       n/a       0         not run  17,892        not kept   7e0019b  release_run_1_2
S24   segment      views         n/a     n/a       n/a       0         not run  8,169 own     not kept   7e0019b  release_run_1_2
S22   segment      sign-off      +80.5   0         +9.5 FF   0         not run  8,213 own     713.3      scratch  segment_utilization
S25   segment      sign-off      +79.6   0         +9.7 FF   0         0        8,208 own     712.9      0715bb0  segment_utilization
T29   tile         sign-off      +5.1    0         +6.2 FF   0         0        17,892        2,109.0    0715bb0  release_run_1_2_1
S26   segment      sign-off      +79.6   0         +9.7 FF   0         0        8,208 own     712.9      0715bb0  release_run_1_2_1
T30   tile         views         n/a     n/a       n/a       0         not run  17,892        not kept   0715bb0  release_run_1_2_1
S27   segment      views         n/a     n/a       n/a       0         not run  8,208 own     not kept   0715bb0  release_run_1_2_1
T31   tile         views         n/a     n/a       n/a       0         not run  17,892        not kept   2b9b1d1  derivative_s24
S28   segment      views         n/a     n/a       n/a       0         not run  8,208 own     not kept   5c5a539  derivative_s24
T32   tile_s24     sign-off      +5.0    0         +8.3 FF   0         0        17,903        2,109.9    5c5a539  derivative_s24
S29   segment_s24  floorplan     n/a     n/a       n/a       not run   not run  57.8% util    not kept   scratch  derivative_s24
S30   segment_s24  sign-off      +73.3   0         +5.1 FF   0         2        7,450 own     655.8      2b9b1d1  derivative_s24
S31   segment_s24  sign-off      +73.4   0         +5.2 FF   0         0        7,450 own     655.8      5c5a539  derivative_s24
T33   tile_s24     views         n/a     n/a       n/a       0         not run  17,903        not kept   f82241c  derivative_s24
S32   segment_s24  views         n/a     n/a       n/a       0         not run  7,450 own     not kept   f82241c  derivative_s24
T34   tile         sign-off      +5.1    0         +6.2 FF   0         0        17,892        2,109.0    190590d  release_run_1_3
S33   segment      sign-off      +79.6   0         +9.7 FF   0         0        8,208 own     712.9      190590d  release_run_1_3
T35   tile_s24     sign-off      +5.0    0         +8.3 FF   0         0        17,903        2,109.9    190590d  release_run_1_3
S34   segment_s24  sign-off      +73.4   0         +5.2 FF   0         0        7,450 own     655.8      190590d  release_run_1_3
E1    segment_eco  sign-off      +79.6   0         +9.5 FF   0         16       8,240 own     not kept   0428560  functional_eco
E2    segment_eco  sign-off      +79.6   0         +9.5 FF   0         0        8,240 own     not kept   0acf068  functional_eco
E3    seg_s24_eco  ECO route     n/a     n/a       n/a       0         12       not kept      not kept   0acf068  functional_eco
E4    seg_s24_eco  ECO route     n/a     n/a       n/a       0         1        not kept      not kept   5648478  functional_eco
E5    segment_eco  ECO route     +79.6   0         +9.7 FF   0         0        8,254 own     not kept   5648478  functional_eco
E6    segment_eco  sign-off      +79.6   0         +9.7 FF   0         0        8,254 own     717.5      3fb540b  functional_eco
E7    seg_s24_eco  sign-off      +32.4   0         +4.6 FF   0         0        7,496 own     660.3      3fb540b  functional_eco
E8    segment_eco  ECO stages    n/a     n/a       n/a       0         not run  8,254 own     not kept   3fb540b  functional_eco
E9    seg_s24_eco  ECO stages    n/a     n/a       n/a       0         not run  7,496 own     not kept   3fb540b  functional_eco
T36   tile         sign-off      +5.1    0         +6.2 FF   0         0        17,892        2,109.0    0b835c9  release_run_1_4
S35   segment      sign-off      +79.6   0         +9.7 FF   0         0        8,208 own     712.9      0b835c9  release_run_1_4
E10   segment_eco  sign-off      +79.6   0         +9.7 FF   0         0        8,254 own     717.5      0b835c9  release_run_1_4
T37   tile_s24     sign-off      +5.0    0         +8.3 FF   0         0        17,903        2,109.9    0b835c9  release_run_1_4
S36   segment_s24  sign-off      +73.4   0         +5.2 FF   0         0        7,450 own     655.8      0b835c9  release_run_1_4
E11   seg_s24_eco  sign-off      +32.4   0         +4.6 FF   0         0        7,496 own     660.3      0b835c9  release_run_1_4
====  ===========  ============  ======  ========  ========  ========  =======  ============  =========  =======  =================
