Port skew and hold padding of the 900 MHz grade
===============================================

This record covers two questions on the grade's slice (run ``grade_900``). The
first is why its port register skew rose from 31.1 ps in release 1.0 to
45.7 ps. The second is whether hold is padded twice when the slice repairs
under the router's coupling-aware timing, and what that costs. Run ``skew``
timed the two final slices. Runs ``hold_margin_10``, ``hold_margin_0`` and
``hold_margin_under_0`` ran the grade's global-route stage again on copies of
its clock tree database, and the first two also ran the detailed-route stage.
Run ``eval`` timed their results again. All runs used 4 threads, and nothing in
the build folder was rebuilt.

Port register skew
------------------

Sign-off measures port register skew as the largest distance between the clock
arrival of a port register and the mean arrival over all 12,918 register clock
pins, each arrival taken midway between early and late. In both slices the
worst register is an input capture register of ``u_req_in.spare_flit`` that is
clocked early. The latest port registers come only about 10 ps after the mean
in both.

::

    l3_slice     port_skew/func/SS/clk: 0.031084 ns (at most 0.0625), u_req_in.spare_flit[62]$_DFF_P_/CLK at 0.4974, mean 0.5285
    l3_slice_900 port_skew/func/SS/clk: 0.045684 ns (at most 0.05555), u_req_in.spare_flit[59]$_DFF_P_/CLK at 0.4519, mean 0.4976

The table gives arrivals at SS in ps, timed on sign-off's parasitics. The
latest register comes from the run's own list of 1,933 port registers, those
that an input port reaches at D and those that reach an output port, and not
from sign-off's list of 1,978 and 1,980.

=============================  ====================================  ======================================
SS                             release 1.0                           900 MHz grade
=============================  ====================================  ======================================
mean arrival, all registers    528.5                                 497.6
earliest port register         ``u_req_in.spare_flit[62]`` at 497.4  ``u_req_in.spare_flit[59]`` at 451.9
its port                       ``req_data[62]``                      ``req_data[59]``
latest port register           ``u_ring.stage_one[141]`` at 539.3    ``u_miss_out.miss_data[20]`` at 507.1
its port                       ``ring_in[141]``                      ``miss_data[20]``
latest less earliest           41.9                                  55.1
port register skew             31.1 (limit 62.5)                     45.7 (limit 55.6)
=============================  ====================================  ======================================

The 64 ``spare_flit`` registers sit behind the clock gate
``u_req_in.spare_gate``, one unit of the early capture clock. In the grade the
unit's buffer ``capture_clock_buffer16796`` (BUFx4) climbed to
``clkbuf_5_0_0_clk`` and drives ``clkbuf_leaf_52_clk``, the gate and the leaf
``clkbuf_leaf_2__14136_``. In 1.0 ``capture_clock_buffer15367`` (BUFx5) stands
at ``clkbuf_5_3_0_clk`` and drives the gate directly. The unit's registers come
44.6 to 45.6 ps before the mean in the grade, against 28.4 to 31.0 ps in 1.0.
No other capture unit of the grade comes more than 33.0 ps early.

The cause is the estimate on which the capture clock is set. The climb judges
how early each unit comes by placement estimates and stops at 30 ps
(``capture_limit``). Both slices left the clock tree stage with this unit at
that limit. In 1.0 the unit's own branch came out of routing as much slower as
the rest of the tree, so its advance on the mean held. In the grade the unit's
path came out as estimated, within 5 ps at each stage and 0.8 ps at the
register, while the tree as a whole came out 15.8 ps slower on average. The
unit's advance grew by that much, and it had already reached 45.5 ps on the
global routes.

=======================================  ===============  ===============
advance of the unit on the mean (ps)     release 1.0      900 MHz grade
=======================================  ===============  ===============
clock tree stage, placement estimate     29.6             30.8
global routes, estimated                 not measured     45.5
router's extraction                      38.7             44.9
sign-off parasitics                      31.1             45.7
register, placement to sign-off          478.7 to 497.4   451.1 to 451.9
mean, placement to sign-off              508.3 to 528.5   481.9 to 497.6
=======================================  ===============  ===============

The request-gate delay buffers add little. The 200 registers behind the four
gates arrive at 550.9 ps, 53 ps after the mean, and raise the mean by 0.8 ps.
None of them is a port register. Hold and coupling repair played no part. The
grade's clock cells are the same from the clock tree database to the final one
but for the 8 ``request_gate_delay`` buffers, and no hold buffer drives a clock
pin.

The 9.9 ps left to the limit rests on an advance that the flow never measures
after placement. Measuring the capture units' advance on the global routes, or
a lower ``capture_limit`` for the grade, would bound it. Neither was tried.

The run did not find out why the branch under ``clkbuf_3_0__f_clk`` routed
close to its estimate while the other branches did not, and it compared no
wires. The other corners were not broken down. Sign-off reads 34.2 ps at TT
and 28.6 ps at FF. The router's extraction reads the 1.0 unit's advance as
38.7 ps against sign-off's 31.1 ps, which was not explained.

Hold padding under the coupling model
-------------------------------------

Under ``coupling_timing 2`` an early edge already comes sooner by its net's
coupled share, so hold slack holds crosstalk. The global-route repair then asks
for 10 ps more, and laypnr on its own pads ends that meet hold narrowly at any
margin of 0 or more. The router says as much in both stages.

::

    [INFO RSZ-9967] 599 of them meet hold and miss the margin alone. Under set_signoff_aim slacks hold
      what switching neighbours take, so a margin that was set for that is paid twice (-hold_margin, HOLD_SLACK_MARGIN).
    [INFO RSZ-9495] 343 endpoints meet hold too narrowly for coupling and variation. They are padded for up to
      0.6 % of the area (3 % under skew on purpose); a -hold_margin just under 0 (HOLD_SLACK_MARGIN) leaves that out

Hold buffers are the instances named ``hold`` and a number, all RVT BUFx2 and
BUFx4 but one. The grade's final slice has 8,370 of them (701.9 um2) against
5,255 (442.4 um2) in release 1.0. Release 1.0 added 2,391 at global routing and
the grade 5,441, of which 472 come from the hold step within setup repair. The
1,577 of run ``grade_900`` belong to its first layout, the 1.0 flow at
1.111 ns.

Run ``hold_margin_10`` is the stage as the flow runs it. It reproduced the
grade's buffers, area and slacks exactly, at global routing and after routing.
Run ``hold_margin_0`` sets the margin under coupling to 0, and run
``hold_margin_under_0`` sets it to -0.1 ps, which turns the router's own
padding off. All three keep the 20 ps of extra hold uncertainty on the ring's
first stage, and the routed stages kept their margin of 5 ps. Slacks are the
stages' own, coupled hold over both corners (the fast one decides), plain setup
at SS and plain hold at FF. The count of ends under 10 ps comes from run
``eval``. Leakage is from ``report_power`` at TT.

===================================  ================  ===============  ===================
after global routing                 hold_margin_10    hold_margin_0    hold_margin_under_0
===================================  ================  ===============  ===================
hold buffers added in the stage      5,441             5,006            3,141
hold buffers in the netlist          8,119             7,684            5,819
their area (um2)                     680.1             638.6            474.9
cells                                53,752            53,317           51,452
cell area (um2)                      8,856.3           8,814.7          8,651.2
coupled setup                        -66.5             -68.0            -66.5
coupled hold                         +9.7              +9.7             +5.9
ends under 10 ps, coupled at FF      3                 7                71
plain setup                          +47.7             +47.7            +47.7
plain hold                           +11.7             +11.1            +8.3
leakage (uW)                         162.28            162.22           162.02
===================================  ================  ===============  ===================

=======================================  ================  ===============
after the routed repair                  hold_margin_10    hold_margin_0
=======================================  ================  ===============
coupled hold before the routed repair    +6.5              +8.2
hold buffers added                       251               246
hold buffers in the netlist              8,370             7,930
their area (um2)                         701.9             659.7
cells                                    54,003            53,568
cell area (um2)                          8,878.3           8,837.6
coupled setup                            +11.1             +11.0
coupled hold                             +9.8              +9.3
plain setup                              +62.7             +77.0
plain hold                               +11.7             +10.6
leakage (uW)                             162.40            162.62
=======================================  ================  ===============

Hold is padded twice, and in part three times. The 10 ps margin under coupling
cost 435 hold buffers at global routing and 440 (5%) of the final 8,370, or
42 um2 of area. It bought 0.5 ps of coupled hold and 1.1 ps of plain hold after
routing. Without it the router's padding brought the worst coupled hold to
9.7 ps all the same. That padding is the larger share, 1,865 buffers at global
routing. Most of the rise over 1.0 comes from timing under coupling itself,
which 1.0 needed, since its coupling check fails hold at FF by 13.9 ps. Between
630 and 700 buffers of each run went to the ring's first stage. Neither routed
repair used its 5 ps margin, since coupled hold started above it, so their 251
and 246 buffers are the router's padding.

Leakage does not follow the hold buffers. Their own leakage at TT is 1.46 uW
of the grade's 162.4 uW, and the 440 fewer come to about 0.09 uW. The routed
setup repair of ``hold_margin_0`` resized 54 cells, 19 of them to another Vt,
against 33 and 16, and that run ended 0.22 uW higher. The grade's leakage at
sign-off, 0.186 mW against 0.064 mW in 1.0, comes from elsewhere, most likely
its Vt mix, since its combinational leakage at TT rose from 14.7 to 116.8 uW.

Recommendation
--------------

Global routing should repair hold under coupling with a margin of 0. Coupled
slack already holds crosstalk, the router's padding keeps a cushion of about
10 ps, and the run through routing gave up 0.5 ps of coupled hold for 440 fewer
buffers. The routed repair should keep 5 ps. It never applied in either run,
so it cost nothing here, and it is the last guard before sign-off, whose
parasitics read the grade's worst plain hold at FF 2.6 ps below the router's
extraction (9.1 against 11.7 ps). A margin of 2 ps would fall short of that
gap.

The risk of 0 at global routing is that hold there then rests on the router's
own padding. A later laypnr that pads less would leave ends near 0 for the
routed repair to mend on a routed layout. Turning the padding off, as in run
``hold_margin_under_0``, would save a further 1,865 buffers at 5.9 ps of
coupled hold. That choice lies outside the margins considered here and was not
carried through routing.

The changed layouts were not signed off, and neither the coupling check nor
sign-off's hold ran on them. Routed margins of 0 and 2 ps were not run. Each
setting ran once, on one clock tree database. Run ``eval`` routed the saved
databases again to count ends, so single ends read a few ps apart from the
stages' own reports. Leakage was taken at TT on placement estimates, and no
share of it was broken down by cell kind beyond the hold buffers.

Margin 0 in the rebuilt grade, and back to 10 ps
------------------------------------------------

The grade was rebuilt in release 1.2's work with its bank repaired under
coupling, its slice repairing against the bank's views under coupling, one
request-gate delay buffer, and the margin of 0 above. Its slice took 7,668 hold
buffers against 8,370 and met the coupling check (+10.4 ps setup, +9.5 ps
hold), but sign-off read hold at FF at +3.3 ps on the slice, and flat timing of
both levels missed hold at FF by 5.6 ps (run ``release_1.2_first``)::

    func fast hold: worst slack -5.6 ps
    Error: flat_timing.tcl, 154 negative slack in func at the fast corner

Flat timing counts the port delays from the mean clock arrival over the
registers of both levels, which the banks' registers pull earlier than the
spine's, and this costs the spine's capture registers some 9 ps of hold at FF
(release 1.0 reads +9.1 ps at the slice and +1.2 ps flat). The 10 ps margin at
global routing therefore also pays for that reference, not only for crosstalk,
and it is back in the grade's flow. With it the rebuilt grade's slice reads, in
sign-off's parasitics, slack and clocks checks alone, +97.4 ps of setup at SS,
+7.4 ps of hold at FF and 44.5 ps of port register skew, and takes 7,540 hold
buffers. Flat timing still misses hold at FF by 1.2 ps, which stays open, and
the grade built at this commit is not signed off (run ``grade_margin_10``).

Input capture margin
--------------------

Run ``grade_input_margin`` traced the last 1.2 ps. The failing ends are the
registers of ``u_fill_in`` that capture ``fill_data`` at the south edge, and
the gap between the router and flat timing on them has two parts. Flat timing
picks its reference register among the registers of both levels and clocks it
at 285.1 ps at FF, where sign-off's reference on the slice alone stands at
294.3 ps. Sign-off's parasitics also clock the south edge's leaves later than
the router's extraction does, 327.3 against 314.7 ps at
``u_fill_in.beat_zero_data[14]``. The router read that end's hold at +17.9 ps
and flat timing at -0.6 ps::

    func fast hold: worst slack -1.2 ps
    Error: flat_timing.tcl, 154 negative slack in func at the fast corner

The registers that capture the slice's inputs, 748 clock pins outside the ring,
were first given 10 ps more hold uncertainty at global routing and in the
routed repair. Global routing then took 2,539 more hold buffers, which crowded
the bottom row along the south edge, and flat hold still missed by 0.6 ps. The
margin now applies in the routed repair alone, at 15 ps, where it added 2,397
buffers on the routed layout.

============================================  ================  ===================  ===================
grade slice                                   10 ps at routing  10 ps, both repairs  15 ps, routed only
============================================  ================  ===================  ===================
hold buffers added at global routing          3,004             5,543                3,004
hold buffers in the final netlist             7,540             10,202               9,461
of them within 20 um of the south edge        not counted       1,829                1,371
sign-off setup slack at SS                    +97.4 ps          +98.9 ps             +94.9 ps
sign-off hold slack at FF                     +7.4 ps           +8.6 ps              +9.8 ps
flat hold slack at FF                         -1.2 ps           -0.6 ps              +2.2 ps
own drop check, VDD / VSS                     not run           2.08% / 1.99%        1.93% / 1.99%
============================================  ================  ===================  ===================

The first column is run ``grade_margin_10`` above, whose global routing stage
is the kept setting's. Sign-off's figures in the
last two columns come from its parasitics and slack checks alone. With the
kept setting the coupling check reads +10.4 ps of setup and +8.7 ps of hold,
flat setup at SS is +59.5 ps, and the ring, scan, X-propagation, Vt,
floorplan and bump checks pass.

The project's own drop check fails in both runs. Its VSS peak, 12.5 mV,
lies among the clock buffers in the middle of the spine, where release 1.1's
grade read 11.0 mV, and its VDD peak lies in the bottom row beside
``fill_data``, among the input hold buffers. The bottom row reads 12.2 mV
with the kept setting and 13.1 mV with the margin at global routing. The
margin-0 layout of run ``release_1.2_first`` had read 1.90% and 1.98%, so the
rebuilt grade misses the check whatever this margin. It is listed as
``ir:l3_slice_900``.
