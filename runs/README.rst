.. ---------------------------------------------------------------------------
.. README.rst : table of implementation runs
.. ---------------------------------------------------------------------------

====
Runs
====

Each run that decided something has a record beside this file, named in the
last column. Slack is at the SS corner in ``func`` mode with 5% OCV and 35 ps
setup uncertainty, with ideal clocks before the clock tree; hold is at SS
unless marked FF. Cells leave out tap cells. The commit is the one whose
files the run used (scratch: settings tried in a build folder and not
committed).

The runs are listed below in the order they were made.

===  =======  ============  ======  ========  ========  ========  =======  ============  =======  =================
Run  Level    Stage         WNS ps  TNS ps    Hold ps   Overflow  DRC      Cells         Commit   Record
===  =======  ============  ======  ========  ========  ========  =======  ============  =======  =================
T1   tile     placement     -30.4   -1,007    +27.2     not run   not run  16,546 synth  scratch  tile_vt_mapping
T2   tile     placement     -48.7   not kept  not kept  not run   not run  LVT and RVT   scratch  tile_vt_mapping
T3   tile     placement     -41.3   -1,182.5  +10.1     not run   not run  17,026        8487526  tile_placement
S1   segment  placement     +204.8  0         +6.5      not run   not run  1,399 strip   0f95300  segment_placement
B1   both     bench         n/a     n/a       n/a       n/a       n/a      n/a           93ad764  bench_and_mutants
T4   tile     global route  +0.2    0         +10.1 FF  0         not run  17,899        308f7e2  tile_clock_tree
S2   segment  placement     +95.2   0         +6.5      not run   not run  58.0% util    f337062  segment_placement
B2   both     bench         n/a     n/a       n/a       n/a       n/a      n/a           f337062  bench_and_mutants
T5   tile     sign-off      +7.5    0         +8.9 FF   0         43       17,904        d01a77e  tile_signoff
T6   tile     sign-off      +2.0    0         +9.1 FF   0         0        17,901        2bbabac  tile_signoff
T7   tile     sign-off      +2.0    0         +9.1 FF   0         0        17,901        2bbabac  tile_signoff
T8   tile     sign-off      +1.2    0         +8.3 FF   0         0        17,862        49f4820  tile_signoff
S3   segment  route         +55.7   0         +9.7 FF   0         179      not written   f6f967b  segment_route
S4   segment  sign-off      +50.7   0         +5.1      0         3,270    12,072 own    b852a8c  segment_route
S5   segment  sign-off      +29.5   0         -14.2     0         0        11,381 own    508cfd2  segment_route
S6   segment  sign-off      +30.3   0         +4.6      0         0        11,464 own    d9a5b68  segment_route
===  =======  ============  ======  ========  ========  ========  =======  ============  =======  =================
