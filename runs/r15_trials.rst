Trials r15a to r15e: the antenna repair and the clock trunk's nets
==================================================================

Trials on the tree-stage database (``4_cts.odb``) of a build of commit
cfba6fd made with ``make flow-cts`` on 8 threads at the start of this
work. Each trial is one OpenROAD session started through the flow's
``run`` target in a flow variant of its own, with ``flow/pre_route.tcl``'s
layer shares and the flow's global-route arguments, then the steps named
below; none went on to detailed routing. Guide length on met1 and met2
against all guides of a net, in um, read from the database's guides
(``dbNet::getGuides``) after each step. The trial scripts were not kept
in the project.

Why the trunk nets go low
-------------------------

The global router gives a clock net the clock layer range (met3 to met4)
only while no pin on it is a register clock pin. The trunk, hub, side and
scan trunk stages that ``flow/cts.tcl`` builds drive only clock buffers,
so the global route keeps them on met3 and met4 (55 um of
``clk_scan_root_net`` on the thin layers, pin access only). The antenna
repair after it puts diodes on nets that break a rule and routes those
nets again incrementally, and that reroute moved several trunk nets onto
met1 and met2, in every variant in which it could reach them:

================================== ========== ============= ============= ============= =============
Net                                global     r15a stock    r15a diodes   r15d cells    r15a set
                                   route      repair        only          locked        aside
================================== ========== ============= ============= ============= =============
``clk_scan_root_net``              55/1,249   455/1,573     545/1,622     2,284/2,643   55/1,249
``clk_trunk_corr_1_repeater_net``  28/1,042   2,332/2,760   69/2,967      1,290/2,215   28/1,042
``clk_trunk_west_net``             28/1,014   1,083/1,732   745/1,684     476/1,256     28/1,014
``clk_side_middle_0_net``          28/1,642   545/2,312     1,677/2,318   1,656/2,263   28/1,642
``clk_side_corr_2_net``            28/2,194   2,988/3,533   179/3,623     3,498/3,581   28/2,194
nets breaking a rule at the end    n/a        6             1             6             49
================================== ========== ============= ============= ============= =============

Each column after the global route gives the figures after both passes
of the repair (``repair_antennas -iterations 5``, then ``-ratio_margin
30``), on 4 threads (r15a) or 8 (r15d):

- r15a stock: the passes as the flow ran them (305 jumpers and 3,520
  diodes in the first round). ``clk_scan_root_net`` went to 1,635 um of
  met1 and met2 after the first pass, the cause of run r14's one failing
  slew pin.
- r15a diodes only: both passes with ``-diode_only`` (3,826 diodes in the
  first round). The jumpers are not the cause.
- r15d cells locked: every ``clk_*`` cell LOCKED during both passes, to
  see whether the nets go low because the diodes' legalization moves the
  trunk cells. Three cells moved all the same, and the nets went as low
  as in r15a. Not the cause either.
- r15a set aside: every net of signal type CLOCK set as a special net
  during both passes, which the antenna checker and the incremental
  router pass over. Every trunk net kept its guides. The 49 nets left
  breaking a rule include clock nets, which were not repaired.

Two ways of letting the repair handle the trunk nets on the clock layers
failed. r15b (6 threads): the data nets repaired first with the 54 nets
that carry a non-default rule set aside, then the trunk nets with the signal range narrowed to
met3 to met4 (``set_routing_layers -signal met3-met4``) for the repair:
the second repair found 0 violations and changed nothing, while
``check_antennas`` listed 16 trunk nets, since the checker lists the
nets it checks once per session, at its first call, when the trunk nets
were still set aside. Narrowed for every net, the same second repair
looped on about 246 data nets (``GRT-0243``) and left 25 nets breaking a
rule. r15c (8 threads) set every other net aside instead, with the same
result: the trunk nets unrepaired, 19 nets breaking a rule.

What the flow does now
----------------------

``flow/post_route.tcl`` now runs both antenna passes at global route
itself (``SKIP_ANTENNA_REPAIR = 1`` skips the stock one) with the ruled
clock nets set aside, before the checker's first call, and back to
normal before the database is written. Commit a82d232 chose the nets by
their driver's name (42 nets: the trunk, hub, side and scan trunk
stages; its message says 54); the commit after it takes every net that
carries a non-default rule before global routing (54 nets on r15t's
database: those 42, the rx and ro root nets and the tree builder's root
nets), as ``flow/pre_route.tcl`` lists them.
Their antenna rules are met after detailed routing, where the flow's
repair (``detail_route.tcl``) and the ECO's finish add diodes to routed
nets. The global router builds no new route for a net that already has
wires (OpenROAD's ``GlobalRouter::initNetlist``, read in its source), so
those diodes should not move the nets; this was read, not tried on a
routed database, and the next clean run shows whether it holds.

The scan clock trunk also takes one more repeater: ``flow/cts.tcl``
spaces its clkbuf_16 stages at most 700 um apart (``SCAN_TRUNK_SPACING``),
which gives three repeaters over 2,771 um, about 690 um a stage, where
r14 had two over about 900 um each. At 900 um, r14's first net slewed
0.836 ns at ss when routed on met1 and met2 over 1,708 um.

Trial r15t: the tree stage with the extra repeater, on r15's placement,
3 threads for the tree and 8 for the shift-mode balance
(``make flow-cts`` steps in a folder of its own). Mean ``scan_clk``
arrivals before the shift-mode balance, against the same build without
the change:

============== ==================== ====================
Domain         cfba6fd (two reps.)  with three repeaters
============== ==================== ====================
core_clk       5.383 ns             5.300 ns
rx_clk         4.077 ns             4.303 ns
ro_clk         3.415 ns             3.332 ns
============== ==================== ====================

After the balance: 5.383, 5.296 and 5.375 ns against 5.300, 5.203 and
5.293 ns. Shift-mode slack after the tree stage is unchanged: setup
7.034 ns at ss and 10.596 ns at ff, hold 0.298 ns at ss and 0.100 ns at
ff, in both builds.

Trial r15e: the global-route stage of commit a82d232 (``do-5_1_grt`` on
r15t's database, 6 threads, 9 min 28 s). ``FLW-1025``: 42 clock trunk
nets set aside. The repair put in 283 jumpers and 3,450 diodes in its
first round. Every net driven by a trunk, hub, side, scan trunk or tree
root cell (48 nets) kept its guides on met3 and met4; the four over a
tenth of their length on met1 and met2 are short nets whose guides are
pin access (28 of 83 um to 41 of 393 um). After the margin pass 21
nets broke a rule on the global routes, 14 of them trunk nets set aside,
left to the repair after detailed routing.
