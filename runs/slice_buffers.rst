Slice buffers
=============

The second pass (``slice_second_pass``) left two large groups of buffers at the
top: about 12,300 from electrical repair at global routing, and 4,084 from hold
repair, most of them on the input ports. This run finds the cause of each and
removes it in the flow. Both layouts below are built from the same netlist, the
spine with the shared in-flight table (``be446db``), at 4 threads, one with the
flow as committed and one with the changes. Figures at 8 threads will differ a
little.

Repair buffers
--------------

No limit asked for these buffers. The tree stage's database was routed
globally again and checked before any repair: the worst slew was 270 ps on the
scan-enable pins of four clock gates and 189 ps on any other pin, against 320
ps, the worst load 8.4 fF against 23.04 fF, and nothing limits fanout. The
bank's views are not the cause either. Their input pins allow 313 to 320 ps
and their outputs 92.16 fF, the kit's limits less the wire inside the bank.

The buffers came from the router's own crosstalk repair, which runs inside
every electrical repair and sharpens the edges of each net that enters, leaves
or runs between the hardened blocks, whether or not it breaks a limit. On the
second pass it marked 12,674 nets at global routing and 547 more in the
scan-enable repair, which is why the 20% slew margin of that repair looked
costly. Traced back to their drivers, the 12,346 buffers sat on 764 nets into
a bank (837 buffers), 619 nets out of a bank (660) and 9,504 long spine nets
between the banks (10,843). Sign-off times no crosstalk and asks for none of
them. With the repair turned off, the same electrical repair on the same
database inserted 2 buffers, and setup before timing repair was +47.1 ps
instead of -455.6 ps.

The slice's stages now run through a hook of their own that turns that repair
off, as Tools describes under Layout. The scan-enable repair keeps its margins:
the 20 buffers that the two repairs at global routing now insert all lie on the
scan-enable tree, so the margin already acts only where it was needed. Two
things that the crosstalk repair had done by the way are now done on purpose:
the input ports that meet logic get their buffer at placement (399 instead of
69), and an output that a bank or a chain's last flop drives without a cell
between gets one too (10 ports). Without the second, sign-off failed
``port_buffers`` on six bank scan outputs and then on ``scan_out[21]``.

Hold buffers at the input ports
-------------------------------

The input port registers are not clocked late. On the second pass their mean
arrival lay within 15 ps before and 5 ps after the reference register's. Hold
on an input counts the port's minimum delay of 0 from the reference's early
edge and holds the capturing register to its late edge, and the 5% derates on
the whole tree, with no common-path credit between a reference pin and a
register, open about 45 ps between the two at the fast corner. A path of the
second pass at FF, with the reference register's early network delay first and
the capturing register's late one second:

::

                 261.8  261.8   clock network delay (propagated)
   6.9   18.7    8.0  269.7 v fill_data[17] (in)
                      348.3   data arrival time
                 304.9  304.9   clock network delay (propagated)
                      319.4   data required time
                       28.9   slack (MET)

Every bit of ``fill_data`` and ``req_data`` took three to five buffers. The
port skew limit of sign-off bounds the cure: the port registers may stand at
most 62.5 ps from the mean at every corner, so about 39 ps at the fast corner,
where the path needs about 60 ps with the repair's margin. An earlier clock can
therefore take at most about half of the padding away.

After the tree is built, the clock tree stage now finds the registers that an
input port reaches through buffers and at most two gates (970), and the leaf
buffers and clock gates that clock only such registers (9). Each gets a clock
buffer of its own, which climbs the tree a level at a time, standing by the
driver that it skips, until its registers lead the mean by 25 ps. Placement
estimates read the lead up to 20 ps short of extraction, so no climb may lead
by more than 30 ps, and a climb that does tries weaker buffers before it steps
back. In this run 6 of the 9 climbed, to leads of 15.9 to 26.6 ps on the
estimates. Sign-off puts the port registers at most 42.6 ps from the mean, at
SS, against 62.5 ps. Registers are found by query, so the step does not depend
on the spine's netlist.

Results
-------

The two layouts below share the netlist, the placement flow and 4 threads.

===============================================  ==================  ==================
figure                                           flow as committed   this change
===============================================  ==================  ==================
electrical repair at placement                   499 in 385 nets     343 in 290 nets
electrical repair at global routing              12,992              4
scan-enable repair at global routing             633                 16
repair buffers in the routed layout              13,128              307
hold buffers                                     5,541               3,848
hold buffers on input port paths                 2,789               1,476
hold buffers on scan links                       2,071               1,903
other hold buffers                               681                 469
input and output port buffers                    69                  409
clock tree buffers                               1,299               1,351
placed cells                                     61,141              48,897
cell area                                        9,444 um2           8,382 um2
setup, global routing                            +63.5 ps            +44.4 ps
hold, global routing                             +10.2 ps            +10.1 ps
setup, detailed routing (extracted)              +79.8 ps            +51.0 ps
hold, detailed routing (extracted)               +10.0 ps            +8.9 ps
input port registers before the mean, SS (1)     24.8 ps             48.0 ps
===============================================  ==================  ==================

(1) measured on the extracted layout, each register at the midpoint of its
early and late arrival.

The slacks are the stages' own. Setup at detailed routing is bound in this
layout by a clock gate enable of the request stage (``fill[2]`` state into the
``request[1]`` gate), a path that stands second in the other at +86.8 ps. On
one placement of the older netlist, the early clock alone cut the hold buffers
from 4,328 to 3,406 and left setup at global routing where it was (+55.7 and
+57.6 ps), so the loss of setup comes with the new placement and tree rather
than with the step.

On the second pass (older netlist, 8 threads) the layout had 57,601 cells,
8,823 um2 of cells, 12,346 repair buffers and 4,084 hold buffers.

Sign-off
--------

The timing, logic, layout and DRC groups were run on this change's layout,
each with its own output folder, and all passed:

::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
            port_skew/func/SS/clk: 0.042616 ns (at most 0.0625), u_ring.stage_one[241]$_DFF_P_/CLK at 0.4807, mean 0.5233
    PASS  sdc          20 of 20 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 340 of the die's 1696 windows; --seed draws others

Worst slacks, in ``func``: setup +66.3 ps at SS (``fill[2]`` state into the
``request[1]`` gate), +263.0 ps at TT and +369.2 ps at FF, and hold +17.2 ps at
SS, +13.5 ps at TT and +1.0 ps at FF. The hold at FF is ``ring_in[297]`` into
``u_ring.stage_one[297]``, a register that shares its leaf with other
registers and so stays at the mean. Without the crosstalk buffers on the ring's
wires, the ring inputs rest on hold repair alone, and its 10 ps margin on
estimated wires came out at 1 ps on extracted ones. The worst slew is 237.5 ps
at SS, on a scan-enable pin. The clock latency is 523 ps at SS and the skew
65.5 ps, against 485 ps and 51.7 ps on the second pass. Power is 332.0 mW and
the static drop 0.66% on VDD and 0.56% on VSS.

Open and unchecked
------------------

The hold at FF passes by 1.0 ps. Input port registers that share a leaf with
other registers are not clocked early, and most ring inputs are such. Giving
those registers a clock buffer of their own as well, on the same placement,
clocked 13 of 16 groups early but raised the hold buffers from 3,848 to 4,890,
since the registers left on their old leaves then needed padding against them.
A tree that gives the port bands leaves of their own would be the better
start.

Crosstalk is not analysed by sign-off or by this run. Output ports have no
slew limit, and the slowest, ``scan_out[34]``, switches in about 410 ps on the
global routes, which matters only in shift.

All figures are from 4 threads. The function group (bench, coverage, mutants,
gatesim), LVS, flat timing across both levels and the project's own checks
(floorplan, scan shift through every chain, four-state reset) were not run on
this layout, and the DRC deck judged a sample of the windows.
