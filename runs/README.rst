Onyx-CLU runs
=============

Each run below was made with the flow's make targets on 8 threads with
``OR_SEED = 42`` (r05: routing on 14 threads; r06 and r07: the ECO stage
on 14 threads, on r05's final database; r08 rebuilt everything, routing
and ECO on 14 threads; r08m is r08's synthesis trial with ABC's mapping,
on 4 threads; r08c the new clock scripts on r08's placement, on 4 threads;
r09 the first build of ABC's netlist with them, stopped in global routing;
r10 the same build with the tree's fixes, routing and ECO on 14 threads;
r10s r10's ECO finish run again on a copy, for sign-off's grid and IR
checks only; g and h trials of the tree stage on r10's placement, on 4
threads, g with ee27bfa's tree scripts before that commit, h with its
spacings at 800 and 600 um; r11 the clean run, routing and ECO on 14
threads; after release 1.0, k the tree stage of commit 988aa9c alone on
r10's placement, on 4 threads, and r11b and r11c the ECO's timing rounds
and finish on copies of r11, on 6 and 8 threads: r11b with the routed
balance of 988aa9c switched on and ee27bfa's slew split, r11c with
988aa9c's ECO scripts as committed, the shift round and finish only;
r11d the func round of bbb46d7 on a copy of r11; r12 the clean run of
bbb46d7, stopped in the ECO finish, r12x the finish's antenna repair on
copies of its database, on 4 threads, r12a and r12b r12 resumed in its
clone at 2787ff5 and 7f16233 (r12a stopped during DRC, r12b ended with the
machine before a verdict); n1 to n3 the tree stage with the clock pins in
the middle of the north edge and n4 and n4b a placement region for the
correlation unit, on 8 threads; r13 a clean run of 2787ff5, brought to
7f16233 before its finish, ended with the machine in global routing). The
machine that held r11d to r13 was replaced: their slacks are not in the
table (n/r), and what was copied from their logs is in their record.
r14 is the clean run of 7f16233 (release 1.1), routing and ECO on 14
threads; r14g its tree-stage database routed globally with the clock
layer range set again, on 4 threads, and r14s the same route followed by
the two antenna repairs, on 2 threads, and r14i the same route followed
by an incremental reroute of one net, marked as the ECO marks it, on 6
(and two other markings, on 8); r14f r14s followed by a full global
route, on 8. r15a to r15d are antenna-repair trials on the tree-stage
database of a build of cfba6fd (4 to 8 threads), r15t the tree stage with
the scan trunk's third repeater on that build's placement (3 threads, 8
for the shift-mode balance), and r15e the global-route stage of commit
a82d232 on r15t's database (6 threads). r15 is the clean run of 01b11b3, routing and
ECO on 14 threads; r15b r15's ECO run again from its first stage at
ca31390 in a copy of r15's clone, on 14 threads, then sign-off. The name
r15b thus stands for two runs, the antenna-repair trial on cfba6fd (in
``r15_trials.rst``) and r15's ECO again at ca31390 (in ``r15_clean.rst``
and later records); each record uses it for its own, and the table lists
both. r16a
to r16c are readings of r15b's databases (one or two threads): r16a the
clock report by branch at the tree stage, base route and ECO and a trace
of the latest and earliest clock paths, r16b the ECO's first two steps
of commit b8f099e alone on r15's base database, r16c the stored global
route guides. r16 is the clean run of 5d52738 and r17 the clean run of
b8f099e, started side by side (r17 under ``nice``), routing and ECO on
14 threads each; r16's sign-off was killed for memory, so it has no
verdict. t0 to t17 are tree stages on copies of r17's placement, on 8
threads: t0 with the scripts of 5c12a6a, t1 to t12 and t14 to t16b
designed versions of the clock scripts that were not committed (each
stopped after the branch balance), t13 the whole stage with the scripts
of 07651ef (whose comments were edited after it ran), and t17 the whole
stage with the scripts of 4eb70af. r17r is r17's ECO run again in a copy
of r17's clone at 14 threads, then sign-off. fp1 is the flow from the
floorplan to the tree stage with the macro rows moved against the bus
column, on r17's synthesis and 8 threads, and u1 to u4 tree stages with
other last trunk stages on copies of r17's placement, on 8 threads
(stopped after the branch balance); none was committed. r19 is the clean
run of 3e7723a, stopped in routing, and r20 the clean run of 6d587ad
(release 1.3), routing and ECO on 14 threads each. r21 is ``make signoff
JOBS=14`` in a fresh clone of dbb352a (the new RTL freeze), stopped in its
ECO, and r22 ``make signoff`` again in the same clone at 2ec8428, which
reused r21's base stages by their stamps and ran the ECO, then at 800dc3f
for sign-off (SIGNOFF FAIL, not a release). r23 is ``make signoff`` again
in the same clone at bcf827f, which reused r22's ECO session and timing
rounds by their stamps and ran the new mend stage, the finish and GDS, then
at 3744dba for sign-off (release 1.4). r24 is ``make signoff JOBS=14`` in
a fresh clone of d24dded, the flow with the clock balance on the routed
database (not a release: it misses the clock targets); bal1 to bal4 and
split2 are trials of that balance in the mend stage on the clone of r21 to
r23 (bal2 to bal4 with the committed scripts, bal1 and split2 with
versions that were not committed), and A and B tree-stage trials with
smaller level-2 groups on r21's placement (stopped after the branch
balance; not committed). t1 to t6 (``r25_trials.rst``) replay the ECO's
mend stage and finish, and in t4 and t5 a split stage before the mend,
on a copy of r24's build folder, on 14 threads, with the scripts as they
were being changed (t6 with those of 188e7b9, t7 of b75145b, t8 of
cbdc2dd, the others stopped or not adopted); none was signed off.

Releases 1.0 to 1.3, each built by ``make signoff JOBS=14`` in a fresh
clone checked out at its commit, and release 1.4, built in stages by
``make signoff JOBS=14`` in one clone (runs r21 to r23):

======= ======= ===== ==================================================
Release Commit  Run   Verdict and open items
======= ======= ===== ==================================================
1.0     0dad924 r11   not signed off
1.1     9e611dc r14   SIGNOFF FAIL on one clock slew pin
1.2     5c12a6a r17   SIGNOFF PASS; clock insertion 4.527-5.029 ns open
1.3     6d587ad r20   SIGNOFF PASS; clock insertion 3.366-3.911 ns open
1.4     3744dba r23   SIGNOFF PASS; clock insertion 3.420-4.137 ns and
                      skew 0.716 ns open
======= ======= ===== ==================================================

For r01 to r03 and r08m, slacks are OpenROAD's estimates with ideal
clocks (setup at ss_100C_1v60, hold at ff_n40C_1v95) at the last stage
reached, and for r08c, r09, g, h, t0, t13, t17 and fp1 its estimates with the built tree
(setup at ss, hold at ff); for t6 to t8 an OpenSTA reading of the flow's
extraction in func mode without OCV (setup at ss, register-to-register
hold at ff), which gives sign-off's figures on r24's final database. For r04 to r08, r10, r11, r14, r15, r15b, r17, r20, r22, r23 and r24 they are sign-off's, in func mode on its own
extraction of the routed database (hold at ff_n40C_1v95); the shift-mode
figures are in their records. SRAM
paths use typical-only views, so every slack on them is an estimate.
Overflow is the global router's, DRC the detailed router's marker count;
the ECO's incremental global routes (r06 to r10) report no overflow figure
(n/r; r08's and r10's base routes: 0). r06's zero markers hid four open trunk nets that sign-off found.

===== ======= ===== ================== ======== ======== ======== ========= ===== ================ ===========================
Run   Commit  W     Stage reached      WNS (ns) TNS (ns) Hold     Overflow  DRC   Core area (mm2)  Record
===== ======= ===== ================== ======== ======== ======== ========= ===== ================ ===========================
r01   080f4b2 8     detailed placement +0.26    0        +0.05    not run   n/a   5.874            ``r01_trial_w8.rst``
r02   6d881bf 6     detailed placement -0.09    -0.09    +0.06    not run   n/a   5.696            ``r02_w6_place.rst``
r03   0332022 6     global placement   +1.70    0        +0.06    not run   n/a   5.716            ``r03_w6_onehot.rst``
r04   ddd985f 6     GDS                +0.43    0        +0.03    0         0     5.728            ``r04_full_pass.rst``
r05   eaca042 6     GDS                +0.40    0        -0.06    0         0     5.728            ``r05_clock_rebuild.rst``
r06   6346c25 6     GDS (ECO)          +0.16    0        -0.13    n/r       0     5.728            ``r06_routed_eco.rst``
r07   77418a9 6     GDS (ECO)          +0.45    0        +0.12    n/r       0     5.728            ``r07_eco_timing.rst``
r08   0e134d4 6     GDS (ECO)          +0.12    0        +0.13    0 / n/r   0     5.728            ``r08_rebuild.rst``
r08m  9c41745 6     detailed placement +1.87    0        +0.06    not run   n/a   5.728            ``r08_mapping.rst``
r08c  330e552 6     clock tree         +1.41    0        +0.10    not run   n/a   5.728            ``r08c_clock_trial.rst``
r09   45902de 6     global route       +1.61    0        +0.09    not run   n/a   5.728            ``r10_abc_clock.rst``
r10   4e75853 6     GDS (ECO)          +1.12    0        +0.15    0 / n/r   0     5.728            ``r10_abc_clock.rst``
r10s  3a34771 6     GDS (ECO finish)   n/r      n/r      n/r      n/r       n/r   5.728            ``r10_abc_clock.rst``
g     ee27bfa 6     clock tree         n/r      n/r      n/r      not run   n/a   5.728            ``r11_clean.rst``
h     ee27bfa 6     clock tree         n/r      n/r      n/r      not run   n/a   5.728            ``r11_clean.rst``
r11   ee27bfa 6     GDS (ECO)          +1.30    0        +0.15    0 / n/r   0     5.728            ``r11_clean.rst``
k     988aa9c 6     clock tree         n/r      n/r      n/r      not run   n/a   5.728            ``r11_clean.rst``
r11b  988aa9c 6     GDS (ECO)          n/r      n/r      n/r      n/r       n/r   5.728            ``r11_clean.rst``
r11c  988aa9c 6     GDS (ECO)          +1.29    0        +0.15    n/r       0     5.728            ``r11_clean.rst``
r11d  bbb46d7 6     GDS (ECO func)     n/r      n/r      n/r      n/r       n/r   5.728            ``r12_resumed.rst``
r12   bbb46d7 6     ECO finish         n/r      n/r      n/r      0 / n/r   0     5.728            ``r12_resumed.rst``
r12x  bbb46d7 6     ECO finish         n/r      n/r      n/r      n/r       n/r   5.728            ``r12_resumed.rst``
r12a  2787ff5 6     GDS (ECO)          n/r      n/r      n/r      0 / n/r   n/r   5.728            ``r12_resumed.rst``
r12b  7f16233 6     GDS (ECO)          n/r      n/r      n/r      0 / n/r   n/r   5.728            ``r12_resumed.rst``
n1    bbb46d7 6     clock tree         n/r      n/r      n/r      not run   n/a   5.728            ``r12_resumed.rst``
n2    bbb46d7 6     clock tree         n/r      n/r      n/r      not run   n/a   5.728            ``r12_resumed.rst``
n3    bbb46d7 6     clock tree         n/r      n/r      n/r      not run   n/a   5.728            ``r12_resumed.rst``
n4    bbb46d7 6     global placement   n/r      n/r      n/r      not run   n/a   5.728            ``r12_resumed.rst``
n4b   bbb46d7 6     detailed placement n/r      n/r      n/r      not run   n/a   5.728            ``r12_resumed.rst``
r13   7f16233 6     global route       n/r      n/r      n/r      n/r       n/r   5.728            ``r12_resumed.rst``
r14   7f16233 6     GDS (ECO)          +0.99    0        +0.15    0 / n/r   0     5.728            ``r14_clean.rst``
r14g  7f16233 6     global route       n/r      n/r      n/r      0         n/a   5.728            ``r14_clean.rst``
r14s  7f16233 6     global route       n/r      n/r      n/r      n/r       n/a   5.728            ``r14_clean.rst``
r14i  7f16233 6     global route       n/r      n/r      n/r      n/r       n/a   5.728            ``r14_clean.rst``
r14f  7f16233 6     global route       n/r      n/r      n/r      n/r       n/a   5.728            ``r14_clean.rst``
r15a  cfba6fd 6     global route       n/r      n/r      n/r      n/r       n/a   5.728            ``r15_trials.rst``
r15b  cfba6fd 6     global route       n/r      n/r      n/r      n/r       n/a   5.728            ``r15_trials.rst``
r15c  cfba6fd 6     global route       n/r      n/r      n/r      n/r       n/a   5.728            ``r15_trials.rst``
r15d  cfba6fd 6     global route       n/r      n/r      n/r      n/r       n/a   5.728            ``r15_trials.rst``
r15t  cfba6fd 6     clock tree         n/r      n/r      n/r      not run   n/a   5.728            ``r15_trials.rst``
r15e  a82d232 6     global route       n/r      n/r      n/r      n/r       n/a   5.728            ``r15_trials.rst``
r15   01b11b3 6     GDS (ECO)          +1.24    0        +0.15    0 / n/r   0     5.728            ``r15_clean.rst``
r15b  ca31390 6     GDS (ECO)          +1.23    0        +0.15    n/r       0     5.728            ``r15_clean.rst``
r16a  ca31390 6     GDS (ECO)          n/r      n/r      n/r      n/r       n/r   5.728            ``r17_clean.rst``
r16b  b8f099e 6     ECO, steps 1 and 2 n/r      n/r      n/r      n/r       n/r   5.728            ``r17_clean.rst``
r16c  ca31390 6     GDS (ECO)          n/r      n/r      n/r      n/r       n/r   5.728            ``r17_clean.rst``
r16   5d52738 6     sign-off (killed)  n/r      n/r      n/r      0 / n/r   0     5.728            ``r17_clean.rst``
r17   b8f099e 6     GDS (ECO)          +1.06    0        +0.15    0 / n/r   0     5.728            ``r17_clean.rst``
t0    5c12a6a 6     clock tree         +1.47    0        +0.10    not run   n/a   5.728            ``r18_clock_trials.rst``
t1    n/c     6     clock tree         n/r      n/r      n/r      not run   n/a   5.728            ``r18_clock_trials.rst``
t2    n/c     6     clock tree         n/r      n/r      n/r      not run   n/a   5.728            ``r18_clock_trials.rst``
t3a   n/c     6     clock tree         n/r      n/r      n/r      not run   n/a   5.728            ``r18_clock_trials.rst``
t3b   n/c     6     clock tree         n/r      n/r      n/r      not run   n/a   5.728            ``r18_clock_trials.rst``
t4    n/c     6     clock tree         n/r      n/r      n/r      not run   n/a   5.728            ``r18_clock_trials.rst``
t4b   n/c     6     clock tree         n/r      n/r      n/r      not run   n/a   5.728            ``r18_clock_trials.rst``
t5    n/c     6     clock tree         n/r      n/r      n/r      not run   n/a   5.728            ``r18_clock_trials.rst``
t5b   n/c     6     clock tree         n/r      n/r      n/r      not run   n/a   5.728            ``r18_clock_trials.rst``
t6    n/c     6     clock tree         n/r      n/r      n/r      not run   n/a   5.728            ``r18_clock_trials.rst``
t7    n/c     6     clock tree         n/r      n/r      n/r      not run   n/a   5.728            ``r18_clock_trials.rst``
t7b   n/c     6     clock tree         n/r      n/r      n/r      not run   n/a   5.728            ``r18_clock_trials.rst``
t8    n/c     6     clock tree         n/r      n/r      n/r      not run   n/a   5.728            ``r18_clock_trials.rst``
t8b   n/c     6     clock tree         n/r      n/r      n/r      not run   n/a   5.728            ``r18_clock_trials.rst``
t9    n/c     6     clock tree         n/r      n/r      n/r      not run   n/a   5.728            ``r18_clock_trials.rst``
t10   n/c     6     clock tree         n/r      n/r      n/r      not run   n/a   5.728            ``r18_clock_trials.rst``
t11   n/c     6     clock tree         n/r      n/r      n/r      not run   n/a   5.728            ``r18_clock_trials.rst``
t12   n/c     6     clock tree         n/r      n/r      n/r      not run   n/a   5.728            ``r18_clock_trials.rst``
t13   07651ef 6     clock tree         +1.53    0        +0.09    not run   n/a   5.728            ``r18_clock_trials.rst``
t14   n/c     6     clock tree         n/r      n/r      n/r      not run   n/a   5.728            ``r18_clock_trials.rst``
t15   n/c     6     clock tree         n/r      n/r      n/r      not run   n/a   5.728            ``r18_clock_trials.rst``
t15b  n/c     6     clock tree         n/r      n/r      n/r      not run   n/a   5.728            ``r18_clock_trials.rst``
t16   n/c     6     clock tree         n/r      n/r      n/r      not run   n/a   5.728            ``r18_clock_trials.rst``
t16b  n/c     6     clock tree         n/r      n/r      n/r      not run   n/a   5.728            ``r18_clock_trials.rst``
t17   4eb70af 6     clock tree         +1.47    0        +0.09    not run   n/a   5.728            ``r18_clock_trials.rst``
r17r  b8f099e 6     GDS (ECO)          +1.11    0        +0.15    n/r       0     5.728            ``r18_clock_trials.rst``
fp1   n/c     6     clock tree         +1.65    0        +0.10    not run   n/a   5.728            ``r19_trials.rst``
u1    n/c     6     clock tree         n/r      n/r      n/r      not run   n/a   5.728            ``r19_trials.rst``
u2    n/c     6     clock tree         n/r      n/r      n/r      not run   n/a   5.728            ``r19_trials.rst``
u3    n/c     6     clock tree         n/r      n/r      n/r      not run   n/a   5.728            ``r19_trials.rst``
u4    n/c     6     clock tree         n/r      n/r      n/r      not run   n/a   5.728            ``r19_trials.rst``
r19   3e7723a 6     detailed route     n/r      n/r      n/r      0         0     5.728            ``r20_clean.rst``
r20   6d587ad 6     GDS (ECO)          +1.36    0        +0.15    0 / n/r   0     5.728            ``r20_clean.rst``
r21   dbb352a 6     ECO (stopped)      n/r      n/r      n/r      0         0     5.728            ``r22_freeze.rst``
r22   800dc3f 6     GDS (ECO)          -2.60    -14.78   +0.15    0 / n/r   0     5.728            ``r22_freeze.rst``
r23   3744dba 6     GDS (ECO mend)     +0.74    0        +0.15    0 / n/r   0     5.728            ``r23_mend.rst``
r24   d24dded 6     GDS (ECO mend)     +0.67    0        +0.09    0 / n/r   0     5.728            ``r24_clean.rst``
t6    188e7b9 6     fill (ECO finish)  +0.40    n/r      +0.12    n/r       0     5.728            ``r25_trials.rst``
t7    b75145b 6     fill (ECO finish)  +0.40    n/r      +0.08    n/r       0     5.728            ``r25_trials.rst``
t8    cbdc2dd 6     fill (ECO finish)  +0.38    n/r      +0.08    n/r       0     5.728            ``r25_trials.rst``
===== ======= ===== ================== ======== ======== ======== ========= ===== ================ ===========================
