The 800 MHz part: coupling cures by ECO
=======================================

The production function, ``l3_bank_eco`` inside ``l3_slice_eco``, failed the
project's coupling check at both levels. Timed with the router's
coupling-aware delays, the bank missed hold at FF by 4.4 ps at three ends, and
the slice, with the banks read as views written under the same timing, missed
setup at SS by 253.9 ps at 1,509 ends and hold at FF by 10.6 ps at 26 ends.
The setup misses spread over the whole spine: the in-flight table, the queues,
the response staging and the write bus into the north banks. On the worst
path, from ``wr_check[22]`` through eight repeaters into ``u_bank_nw``, coupling
adds 60 to 110 ps to each stage of weak inverters on 15 to 20 fF of wire, of
which about 85% couples to neighbours that switch in the same window.

The 800 MHz part cures both levels by a second ECO on their routed databases,
``route-bank-800`` and ``route-slice-800`` (``flow/l3_800.mk``), in the order
that the plan gives. Figures are from run ``part_800``, in which a clean clone of commit ``6ccf2a8``
built the released layouts and the part at 8 threads and ran
``make signoff-800``. The same stages at commit ``22b76bf`` gave the same
layouts.

Cures in order
--------------

*Routing apart.* Each stage tries its victims routed again at double spacing
first, in a trial that stays only if fewer ends fail and neither worst slack
falls. On the bank six hold victims went from -4.4 ps to -4.7 ps. On the slice
the 2,895 victims (those that coupling slows by 20 ps or more, or hastens by
2 ps) went from -253.9 ps to -180.6 ps at the worst end, but the detours put
1,729 ends below the target instead of 1,509, and hold fell to -16.7 ps. Both
trials were taken back. M5 and M7 run near 80% across the spine, and the
doubled spacing sent the victims round their neighbours.

*Drivers resized in place.* The router's sizer, limited to the failing paths,
to sizes and threshold voltages of each cell's footprint, with no cell moves,
no new logic and no buffers, and priced at 20 times the default area per
period, took the slice from -253.9 ps to -11.1 ps in two calls, at 1,295
cells. One call alone stopped at -67 ps. The bank needed none, and no hold
victim's driver could be slowed to RVT without a loss elsewhere.

*Repeaters and hold buffers.* A repeater goes behind the driver of the slowest
stage of each end that still fails, one for each driver, none on nets of more
than 16 loads, and is taken out if its end gains under 1 ps. Hold buffers go
ahead of each end below the hold target. After each round the new cells are
legalized with every unchanged cell locked at its place, the fill is put back
and the touched nets are routed again, and the next round starts from the
extracted wires.

*The router's own cure on named nets* was not needed.

The slice's rounds aim 2 ps above zero for setup and 4 ps for hold. Its stage
times both corners in one session, which read hold up to 3.3 ps better than the
check's sessions of one corner each, and the fill moved coupled setup by about
4 ps between the routed and the filled layout, so the cures are judged with the
fill in place.

====================================  =============  ==================  ============
slice with coupling                   setup at SS    ends below 2 ps     hold at FF
====================================  =============  ==================  ============
as released                           -253.9 ps      1,509               -10.6 ps
victims routed apart (taken back)     -180.6 ps      1,729               -16.7 ps
round 1, resized                      -11.1 ps       27                  -10.6 ps
round 1, 27 repeaters, 26 hold        +2.1 ps        0                   +4.1 ps
round 1, routed and extracted         -10.6 ps       83                  +3.9 ps
round 2, routed and extracted         0.0 ps         3                   +4.4 ps
round 3, routed and extracted         +2.1 ps        0                   +4.4 ps
====================================  =============  ==================  ============

Results
-------

============================================  ===================  ===================
figure                                        before the cures     after the cures
============================================  ===================  ===================
bank, coupling check, setup at SS             +77.4 ps             +77.4 ps
bank, coupling check, hold at FF              -4.3 ps              +2.0 ps
slice, coupling check, setup at SS            -253.9 ps            +2.1 ps
slice, coupling check, hold at FF             -13.9 ps             +1.1 ps
slice, into the banks, setup at SS            -253.9 ps            +3.0 ps        
slice, plain (router), setup at SS            +72.2 ps             +74.0 ps
slice, plain (router), hold at FF             +8.6 ps              +8.6 ps
ring under coupling, setup and hold           +71.6, +64.9 ps      +81.0, +75.1 ps
bank, changed from ``l3_bank``                109                  112
slice, changed from ``l3_slice``              0                    1,458
slice, unchanged cells moved                  0                    0
============================================  ===================  ===================

The worst setup path before the cures::

    wr_check[22]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   114.7  655.3
    rebuffer3306/Y (INVx2_ASAP7_75t_L)             111.5  766.9
    ...
    _34507_/Y (INVx2_ASAP7_75t_L)                  217.9 1236.4
    ...
    u_bank_nw/wr_check[22] (l3_bank)                23.5 1740.0
                                                 -253.9   slack (VIOLATED)

After the cures the worst setup end is the enable of ``request[1].gate`` at
+2.1 ps, from ``u_inflight.entry[2].entry_requester[0]``, and the worst hold end
is ``u_ring.stage_one[135]`` at +1.1 ps in the check (+4.4 ps in the stage).
The worst ends before and after, with their paths, are in the stage's reports
``eco_setup_before.txt``, ``eco_hold_before.txt``, ``eco_setup_after.txt`` and
``eco_hold_after.txt``.

Cures by kind
-------------

=====================  =====  ==================================  =========================
cure                   cells  victim wire, coupled (fF, summed)   level
=====================  =====  ==================================  =========================
threshold voltage      983    6,077, 4,479                        slice
size, same footprint   413    3,152, 2,100                        slice
repeater               27     333, 247                            slice
hold buffer            35     271, 181                            slice
hold buffer            3                                          bank
=====================  =====  ==================================  =========================

Of the 35 hold buffers of the slice, 27 are the stage's own and 8 came from the
sizer. The file ``part_800_cures.tsv``, generated by the slice's ECO stage
(``flow/coupling_eco.tcl``, procedure ``write_cures``), lists every cured net
with its cell before and after, its wire and coupled capacitance, and its
three largest aggressors. The changed instances are listed in the stage's
report ``eco_changes.txt``.

Sixty-two resized cells grew a site and were legalized beside their places.
Sign-off's frozen placement holds every cell of the signed-off slice, resized
ones too, so the stage writes these cells as the configuration's exceptions,
``make update-frozen-800`` copies them in, and ``check-frozen-800`` fails when
the two lists differ. Sign-off's figure ``cells_moved`` counts them (62), and
no unchanged cell moved.

Sign-off, flat timing and touched endpoints
-------------------------------------------

``l3_bank_800`` gave SIGNOFF PASS with ``--record``: +162.9 ps of setup at SS,
+8.3 ps of hold at FF, 79.1 mW, drop 0.37%, port register skew 22.1 ps, 112
changed instances counted by sign-off and none moved, and its routed netlist is
proven equal to the production RTL (``equiv-bank-800``). ``l3_slice_800`` gave
SIGNOFF PASS with ``--record``: +81.3 ps of setup at SS, +5.6 ps of hold at FF,
332.3 mW, drop 0.81%, port register skew 31.2 ps, DRC 0 on the deck's windows,
1,458 changed instances (62 added, 1,396 resized, none removed), and its
equivalence and RTL checks prove the netlist equal to the production RTL::

    SIGNOFF PASS l3_slice_800: 30 passed; not applicable: antenna, rebuilt, faults, record
    figures: ... power_mw=332.27 period_ns=1.25 setup_slack_ns=0.081308 hold_slack_ns=0.005604 ... top_changed_cells=1458


Flat timing of both levels, with each level's sign-off parasitics, reads
+96.5 ps of setup at SS, +24.0 ps of hold at SS and +0.6 ps of hold at FF, the
last on ``req_valid`` into ``u_req_in.head_valid``, which no cure touches
(+0.7 ps on ``l3_slice_eco``). ``check-touched-endpoints-800`` sets the 8,913
endpoints in the fan-out of the cured cells beside their ``l3_slice_eco``
slacks::

    touched endpoints, setup: 8913, worst 96.5 ps after against 80.7 before (u_miss_out.order_count[5]$_DFF_P_/D, 95.7 before), 702 lose over 1 ps, largest loss 52.3 ps
    touched endpoints, hold at SS: 8913, worst 34.1 ps after against 19.3 before (fill[5].u_fill_queue.owner[2]$_DFFE_PP_/SI, 45.0 before), 4378 lose over 1 ps, largest loss 176.6 ps
    touched endpoints, hold at FF: 8913, worst 0.6 ps after against 0.7 before (u_req_in.head_valid$_DFF_P_/D, 0.7 before), 3768 lose over 1 ps, largest loss 74.7 ps

The faster cells take hold slack from many endpoints, but none goes below zero.
The plain ring check reads +416.4 ps and +136.1 ps, and the project's drop
check 0.53% on the bank and 1.37% on the slice.

What was not done or not checked
--------------------------------

The cures rest on the router's coupling model, which the sign-off timer does
not apply, and the run record ``coupling_bound`` bounds it. The margins are
thin: +2.1 ps of setup and +1.1 ps of hold in the check, and the stage's own
session reads hold 3.3 ps better. Routing apart was tried only as a whole, in
one trial for all victims, not net by net. The bank's hold buffers sit on its
input and write-data paths, and the bank's views were written again from the
cured layout, so the slice's cures saw them.
