.. ------------------------------------------------------------------------------
.. index.rst    Table of the implementation runs
.. ------------------------------------------------------------------------------

========
VPD Runs
========

Every run of the full-size design that decided something is listed in the following
table, failed ones too. Setup figures are at the slow corner with 5% derate and 250 ps of
uncertainty, hold figures at the fast corner. Up to detailed route they rest on estimated
parasitics, and the "final" rows on extraction. Area is the standard-cell area. The records
give causes and fixes.

=====  =======  ===============  ===========  =========  =========  =========  ========  =====  ==========  ======
Run    Commit   Build folder     Stage        WNS (ns)   TNS (ns)   Hold (ns)  Overflow  DRC    Area (mm2)  Record
=====  =======  ===============  ===========  =========  =========  =========  ========  =====  ==========  ======
01     2b6ddee  build/flow       synthesis                                                      0.679       01
01     2b6ddee  build/flow_cpr2  synthesis                                                      0.761       01
02a    2b6ddee  build/flow       placement    -4.049     -234.7                                 0.779       02
02b    d3372fa  build/flow_ks    placement    -2.259     -81.2                                  0.788       02
02c    300a729  build/flow_p1    placement    -1.115     -31.2                                  0.783       02
02d    300a729  build/flow       placement    -0.051     -0.19                                  0.783       02
03a    300a729  build/flow_back  tree         -1.976     -98.5      +0.050                      0.915       03
03a    300a729  build/flow_back  global       -2.573     -197.5     -0.070     0                0.916       03
03a    300a729  build/flow_back  final        -4.015                -0.132     0         0      0.916       03
03b    f7b37ca  build/flow       global       +0.195     0          +0.031     0                0.888       03
04     f7b37ca  build/flow       final        -0.824     -9.07      +0.029       0         0      0.889       04
05     1f57d37  build/flow_rc    tree         -0.455     -7.2       +0.099                      0.945       05
05     1f57d37  build/flow_rc    global       -0.459     -4.8       +0.091     0                0.950       05
05     1f57d37  build/flow_rc    final        +0.012     0          +0.064     0         0      0.950       05
05r    3a8e2f0  build/flow       final        +0.012     0          +0.064     0         0      0.950       06
06     8d4e1f4  build/run06      placement    -0.039     -0.24                                  0.823       06
06     8d4e1f4  build/run06      tree         -0.092     -0.3       +0.098                      0.949       06
06     8d4e1f4  build/run06      global       -0.140     -0.6       +0.095     0                0.955       06
06     8d4e1f4  build/run06      final        -0.056     -0.13      +0.052     0         0      0.955       06
07     32f990f  build/run07      tree         -0.092     -0.3       +0.091                      0.947       06
07     32f990f  build/run07      global       -0.094     -0.2       +0.080     0                0.953       06
07     32f990f  build/run07      final        +0.296     0          +0.089     0         0      0.953       06
08     b8096ca  /work/closing    placement    -0.039     -0.24                                  0.823       08
08     b8096ca  /work/closing    tree         -0.181     -0.6       +0.095                      0.948       08
08     b8096ca  /work/closing    global       -0.394     -1.6       +0.095     0                0.954       08
08     b8096ca  /work/closing    final        +0.242     0          +0.089     0         0      0.954       08
09     71055de  /var/cache/eco   ECO          +0.254     0          +0.092               0                  08
09b    eededcf  /var/cache/eco3  ECO          +0.254     0          +0.092     0         0      0.957       10
10     ba50bae  /work/closing    placement    -0.039     -0.24                                  0.823       10
10     ba50bae  /work/closing    tree         -0.181     -0.6       +0.095                      0.948       10
10     ba50bae  /work/closing    global       -0.394     -1.6       +0.095     0                0.954       10
10     ba50bae  /work/closing    final        +0.254     0          +0.092     0         0      0.957       10
11a    working  /var/cache/s4    tree         -0.160     -0.8       -0.002                      0.944       11
11b    working  /var/cache/s4    tree         -0.117     -0.7       +0.095                      0.946       11
11b    working  /var/cache/s4    global       -0.452     -1.4       +0.094     0                0.951       11
11c    4cf4327  /var/cache/s4    tree         -0.093     -0.4       +0.095                      0.945       11
11c    4cf4327  /var/cache/s4    global       -0.060     -0.2       +0.100     0                0.950       11
11e    57fe13e  /var/cache/s4    global       +0.158     0          +0.071     0                0.951       11
12     57fe13e  /work/closing    tree         -0.378     -1.4       +0.099                      0.945       13
12     57fe13e  /work/closing    global       -0.103     -0.3                                                13
13     7f918da  /work/closing    placement    -0.039     -0.24                                  0.823       13
13     7f918da  /work/closing    tree         -0.093     -0.4       +0.095                      0.945       13
13     7f918da  /work/closing    global       +0.158     0          +0.071     0                0.951       13
13     782b516  /work/closing    final        +0.296     0          +0.094     0         0      0.954       13
13b    23a8b0f  /work/closing    final        +0.296     0          +0.094     0         0      0.954       14
14     23a8b0f  /work/fresh      placement    -0.039     -0.24                                  0.823       14
14     23a8b0f  /work/fresh      tree         -0.093     -0.4       +0.095                      0.945       14
14     23a8b0f  /work/fresh      global       +0.158     0          +0.071     0                0.951       14
14     23a8b0f  /work/fresh      final        +0.296     0          +0.094     0         0      0.954       14
15     5d960a1  build            tree         -0.033     -0.1       +0.043                      0.869       15
15     5d960a1  build            global       +0.132     0          -0.092     0                0.875       15
16     0528af8  build            placement    -0.039     -0.24                                  0.823       15
16     0528af8  build            tree         -0.018     -0.1       +0.042                      0.877       15
16     0528af8  build            global       +0.084     0          +0.006     0                0.883       15
16     0528af8  build            final        +0.195     0          +0.061     0         0      0.885       15
17     b4c359c  build            placement    -0.039     -0.24                                  0.823       17
17     b4c359c  build            tree         -0.030     -0.1       +0.049                      0.874       17
17     b4c359c  build            global       +0.087     0          +0.036     0                0.880       17
17     b4c359c  build            final        +0.202     0          +0.031     0         0      0.883       17
17a    43c5f1b  build            tree         -0.018     -0.1       +0.042                      0.877       17
17a    43c5f1b  build            global       +0.084     0          +0.006     0                0.883       17
17a    43c5f1b  build            final        +0.095     0          +0.029     0         0      0.885       17
18     7396e95  build            placement    -0.039     -0.24                                  0.823       17
18     7396e95  build            tree         -0.030     -0.1       +0.049                      0.874       17
18     7396e95  build            global       +0.060     0          +0.039     0                0.881       17
18     7396e95  build            final        +0.192     0          +0.035     0         0      0.883       17
18v    c072d41  build            views                                                                      19
19     460bb1c  build/repeat     final        +0.141     0          +0.010                      0.883       19
20a    37a59d4  vpd-trial        placement    -0.039                                            0.846       20
20a    37a59d4  vpd-trial        tree         -0.018                +0.043                                  20
20a    37a59d4  vpd-trial        global       +0.127                -0.025     0                            20
20b    37a59d4  build            final        +0.008                +0.008                                  20
20     88af9a2  build            placement    -0.013     -0.05                                  0.847       20
20     88af9a2  build            tree         -0.042     -0.1       +0.046                      0.900       20
20     88af9a2  build            global       +0.140     0          +0.034     0                0.906       20
20     88af9a2  build            final        +0.153     0          +0.057     0         0      0.908       20
20c    2e10b76  vpd-trial21      final        +0.364     0          +0.061                      0.908       20
21     fd6cb2b  vpd-run21        final        +0.108                +0.020                      0.908       21
p1     0236fdf  vpd-ptrial       tree         -0.225                                                        21
p2     0236fdf  vpd-ptrial       tree         -0.037                                                        21
22     0236fdf  build            placement    -0.013     -0.05                                  0.847       21
22     0236fdf  build            tree         -0.037     -0.1       +0.045                      0.898       21
22     0236fdf  build            global       +0.146     0          +0.017     0                0.903       21
22     0236fdf  build            final        +0.028     0          +0.003                      0.906       21
22a    265d956  vpd-etrial       final        +0.336     0          +0.030                      0.906       21
22b    831e655  vpd-etrial       final        +0.028     0          +0.003                      0.906       21
23     46e70bb  vpd-htrial       final        +0.361     0          +0.029     0         0      0.903       21
24     ee5492c  vpd-main         placement    -0.143     -0.69                                  0.847       24
24     ee5492c  vpd-main         tree         -0.500     -2.9       +0.046                      0.898       24
24     ee5492c  vpd-main         global       -0.302     -1.0       +0.050     0                0.905       24
24     ee5492c  vpd-main         final        -0.189     -0.4       +0.007                      0.903       24
24c    a41b174  vpd-main         final        +0.337     0          +0.038     0         0      0.905       24
24h    039ad0a  vpd-t3           final        +0.096     0          +0.038                                  24
24k    892468c  vpd-t3           final        +0.280     0          +0.061     0         0      0.911       24
25b    working  vpd-r25          final        +0.111     0          +0.036                      0.907       25
25c    working  vpd-r25          final        +0.074     0          +0.027                      0.907       25
25d    68419ad  vpd-r25          final        +0.389     0          +0.044     0         0      0.907       25
=====  =======  ===============  ===========  =========  =========  =========  ========  =====  ==========  ======

Runs 20a, 20b and 20 took the spare cells of release 1.4 (``runs/20_release.rst``). Run 20a
was the trial from run 18's grid database through global route, in ``/var/cache/vpd-trial``,
at commit 37a59d4 with its spare places of the time; its area and TNS were not kept past
placement. Run 20b was the first release run, at commit 37a59d4 from a clean checkout; its
"final" row is the flow's own extraction with the kit's Liberty, and no sign-off run was
made on it, since ``make spare-report`` failed its pin strip. Run 20 is the release run of
1.4, at commit 88af9a2 from an empty folder; its "final" row is the whole sign-off run with
``--record``. Run 20c rebuilt only the ECO and final stages of run 20 at commit 2e10b76 (the
SRAM retap on extracted timing), in ``/var/cache/vpd-trial21``; its "final" row is
sign-off's timing, clock and electrical checks alone.

Run 24 took the ring node's reset tag (commit ee5492c) from an empty folder, with the
flow's own figures (``runs/24_release.rst``). Trials 24b to 24k rebuilt the ECO stage and
those after it on run 24's routed database, 24b and 24c in ``/var/cache/vpd-main``, 24d to
24k in ``/var/cache/vpd-t3``, a copy of it. 24c's "final" row is its whole sign-off run with
``--record``, which failed on one slew, and 24h's is the flow's own extraction; 24b, 24i
and 24j were stopped. Trial 24k is the release run of 1.5, and its "final" row is the whole
sign-off run with ``--record``.

Trials 25a to 25d rebuilt the ECO stage and those after it on run 24's routed database
again, in ``/var/cache/vpd-r25``, a copy of 24k's folder, from the working tree of the ECO
stage's mend (``runs/25_release.rst``). 25a stopped in its second round's routing;
25b's and 25c's "final" rows are the flow's own extraction with the kit's Liberty. Trial 25d
is the release run of 1.6, at commit 68419ad, and its "final" row is the whole sign-off run
with ``--record``.

Runs 21 to 23 closed release 1.4 (``runs/21_release.rst``). Run 21 took commit fd6cb2b from
an empty folder; its "final" row is the flow's own extraction with the kit's Liberty, and
its record run was lost to a machine change during DRC. Trials p1 and p2 rebuilt the tree
stage on run 20's placement with two clock-power fixes; their rows give the setup WNS after
the tree's repair. Run 22 took commit 0236fdf (trial p2's tree) from an empty folder, with
the flow's own figures. Trials 22a and 22b rebuilt the ECO and final stages on a copy of run
22's folder: 22a with the SRAM tap copy, whose row is sign-off's timing checks alone and
whose record run failed the frozen check on a turned cell, and 22b with the orientation
fix, whose row is the flow's own extraction and whose record run was not used. Run 23, the
release run of 1.4, rebuilt the ECO and final stages of commit 46e70bb (hold-cell removal)
on another copy; its "final" row is the whole sign-off run with ``--record``.

Run 18v rebuilt only the hand-off views of run 18's final database, with the block Liberty
written at stated conditions, and timed them against run 18's sign-off record in both modes
(``runs/19_views.rst``). It ran no stage of the flow and no sign-off, so its row holds no
figures.

Run 19 built the final and GDS stages twice from run 18's routed database, to show that
they repeat byte for byte (``make repeat-check``). Its row is the flow's own extraction with
the kit's Liberty, and its final database equals run 18's.

Runs 17 and 18 took the fixes made after run 16 from clean checkouts (``runs/17_release.rst``).
Run 17 took commit 7c5cd75 and was brought to b4c359c before its tree stage; its "final" row
is a whole sign-off run with ``--record`` (SIGNOFF PASS) whose ``runs/signoff.csv`` was not
committed. Run 17a was a fall-back at commit 43c5f1b, built from a copy of run 17's folder
after placement; its "final" row is the flow's own extraction, and no sign-off run was made
on it. Run 18 is the release run of 1.3, at commit 7396e95 from an empty folder; its "final"
row is the whole sign-off run with ``--record``.

Runs 15 and 16 took the clock tree and hold repair of release 1.3 from clean checkouts,
with ``build/`` a new folder. Run 15 was stopped in detailed routing after its global
route left hold short. Run 16 was the first release run of 1.3; its "final" row is the
whole sign-off run with ``--record``, which failed on the fanout of two clock nets.

Run 13b rebuilt run 13's eco stage and those after it at commit 23a8b0f, which gives a scan
input over the antenna ratio a buffer of its own. Run 14 is the release run of 1.2, built
from a clean checkout of that commit; its databases up to detailed routing equal run 13's
byte for byte. Its "final" row is the whole sign-off run with ``--record``.

Run 11 tried the fixes of release 1.2 on run 10's checkpoints, from the working tree; its
global-route rows rest on the table of each trial. Run 12 was stopped in detailed routing.
Run 13 is the closing run of release 1.2, its eco stage and those after it rebuilt at
commit 782b516 in the same folder. From run 13 on, the setup figures up to global route
are the kit's Liberty on the flow's estimates, and the "final" row is sign-off's.

Run 05r is run 05's flow rebuilt on a new machine, with the same figures to the last digit.
Run 08 was the first closing run, built from a clean checkout, and run 09 the clock ECO
trial on a copy of its final database. Run 10 is the closing run with the ECO as a stage of
the flow, built from a clean checkout, and the first to reach SIGNOFF PASS. The "final" rows of runs 04 to 08 and 10 and run 09's row are sign-off's figures (``signoff run signoff/vpd.toml``
on the final database, runs 05 to 07 and 09 with the timing, electrical and clock groups only, runs 08 and 10 whole);
the DRC column there is the router's own count, and the kit's deck is reported in the
record. Run 03a's final row is the flow's own extraction. Run 05 first stopped in global
route with GRT-0229 (an edge usage of 65535 after buffer removal under incremental routing)
and was rerun with buffer removal off in that repair; its rows are from the rerun.
