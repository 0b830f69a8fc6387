Slice first pass: clock tree to GDS
===================================

The slice top ``l3_slice`` was taken from its placed database through the clock
tree, global and detailed routing, fill and the GDS merge with the bank's own
GDS, and then through the layout, timing and decks groups of sign-off. The four
banks are placed by the bank's LEF abstract and timed by its Liberty views of
the slow, typical and fast corners. The flow from synthesis to GDS takes about
3 minutes on six threads (synthesis 15 s, placement 11 s, clock tree 14 s,
global route 14 s, detailed route 13 s, GDS merge 89 s), and the hand-off views
of both levels another 40 s. The spine RTL was still changing during the run.
The figures below are from a netlist of 31,808 cells and 12,294 registers.

Placement and congestion
------------------------

The first global route on the committed placement overflowed by 25,312 tracks,
and 2.2% of the die was over capacity, worst at 134% near (154, 486) um. The
congestion report put nearly all of it at the edges of the register bands. A
band is a fence, so the logic of a unit whose registers it held crowded along
its edges, and the north band (response FIFO, request input and write buffer,
4,980 registers) and the centre band (queues, arbiter and counters, 3,909
registers) were walled in. Halving the band utilization to 0.25 and the target
density to 0.45 left 7,099 tracks, all of them on the two edges of the centre
band, at y 230 and 290 um. A trial that also held the units' fan-in logic in the
bands made them too dense and overflowed by 31,765.

The bands now hold only the port registers of each edge and the two ring
stages. The FIFO storage, the write buffer and the centre units are left to the
placer. That brought the overflow to 43 tracks, nearly all at the south edge,
where the memory band's registers stood on the pin row beside the ring wires.
Three changes cleared the rest. The memory band starts 16 rows (4.32 um) above
the edge. The ring pins take every third M7 track instead of every second,
which spreads the 304 ring wires over 58 um of the spine. The tree's
non-default rule is kept to its root, since the rule on the gated sub-trees
took tracks in the centre.

The first route of the final placement ends 1 track over the adjusted capacity
on one gcell edge near (146, 242) um, with real tracks free there, and the
route after repair holds no congestion marker::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    Total          9073985       1756304           19.36%             0 /  1 /  1

The placer does not keep the plan's thirds. The queues, arbiter and counters
stay at the centre (median y 225 to 285 um), but the write buffer sits in the
south third (median y 66 um) beside the write-bus registers, the read-return
registers sit at y 54 um, and the response FIFO's storage spreads from the
centre to the north band (y 204 to 431 um). Each of these moves shortens a
256-bit bus at the cost of a narrower one.

The detailed router closed in 7 seconds with no marker. The slice has 1,012,857
um of signal wire (M3 313,000, M5 283,000, M7 171,000) and 566,069 vias.

Clock tree
----------

The tree is built from ``clk`` at the south edge with BUFx12 only, a slew aim of
50 ps and a skew limit of 25 ps. The builder takes each bank clock pin as a sink
with the insertion delay of the bank's view (``max_clock_tree_path``, about
205 ps at the slow corner), so the bank pins are clocked that much ahead of the
spine's registers.

==============================================  =======================
figure                                          value
==============================================  =======================
tree buffers                                    1,152 BUFx12, depth 6 to 12
sinks                                           12,298 (4 of them bank pins)
latency (tree builder, slow corner)             286 to 513 ps
largest register clock slew (slow corner)       45.7 ps
spine register mean arrival, SS / FF            492.1 / 315.6 ps
bank clock pins, SS                             266 to 305 ps
bank clock pins, FF                             177 to 203 ps
bank registers against spine mean, SS / FF      1 / 6 ps early
hold buffers                                    6,773
==============================================  =======================

Hold repair added 3,141 buffers behind the tree and 3,615 more on global routes.
Of the 3,060 cells that the chains end at, about 1,150 are logic, and most of
the rest are the fill and writeback port registers, the ring stages and the
read-return registers behind the banks' ``rd_`` pins. Repair on global routes
also added 11,993 buffers on nets that run into or over the banks.

Sign-off
--------

The run ``signoff run signoff/l3_slice.toml --only layout,timing,decks`` timed
each mode and corner with extracted parasitics. The IR check was fed at the bump
sites of the plan, 60 VDD and 66 VSS points on the M9 straps, staggered by 25
um between the rails.

=================  ==========  ==========  ==========
slack (ps)         SS          TT          FF
=================  ==========  ==========  ==========
setup, func        +82.9       +264.5      +365.9
hold, func         +32.2       +19.7       +11.0
setup, shift       +8,832.9    +9,014.5    +9,115.9
hold, shift        +32.2       +19.7       +11.0
=================  ==========  ==========  ==========

The worst setup path runs from ``rsp_ready`` to ``u_rsp_out.stored[3]``.

The first sign-off run failed two checks. The east banks were not at their
places in the GDS. KLayout looked for the bank's LEF relative to the DEF's
folder, did not find it, made a macro without size and mirrored the MY banks
about their origin. The path is now absolute. Three inputs (``fill_valid``, ``rsp_ready``,
``wb_ready``) met logic with no buffer between. After placement repair, every
input that still feeds logic now gets a buffer of its own, 69 in all::

    FAIL  lvs          1 of 3 items passed, 171 s
            fail gds/cells: 4 cells differ between the GDS and the database: u_bank_ne (l3_bank) is not at its place in the GDS, ...
    FAIL  electrical   12 of 13 items passed, 250 s
            fail port_buffers: 3 ports meet logic with no buffer or pad between: fill_valid, rsp_ready, wb_ready

The second run, on the layout described above, gave::

    PASS  electrical   13 of 13 items passed, 278 s
    PASS  slack        36 of 36 items passed, 280 s
    PASS  lvs          7 of 7 items passed, 365 s
    PASS  routing      6 of 6 items passed, 728 s
    PASS  clocks       10 of 10 items passed, 755 s
    PASS  ir           2 of 2 items passed, 798 s
    PASS  drc          3 of 3 items passed, 2076 s
            note: 158108 markers lie in 15 rules that stock blocks break too, and are not judged
    SIGNOFF PARTIAL l3_slice (not signed off): 16 passed; not applicable: antenna; not run: lock, ...

All 16 checks that ran passed. The drc check took 35 minutes over 340 windows
of the merged GDS. That run counted the banks at no power, since their timing
view carries none, and its IR drop of 1.07% (7.5 mV) is that of the spine's
cells alone. With each bank counted at the 49 mW of its macros that the plan
gives for IR analysis, a run of power and ir alone failed::

    fail drop/VDD: 2.4187 % (at most 1.8), 16.9 mV at u_bank_sw (103.258, 129.468)
    fail drop/VSS: 3.7776 % (at most 1.8), 26.4 mV at u_bank_nw (102.551, 395.946)

The slice then draws 211.8 mW. The worst drops are at the bank pins, so the
current of the banks, fed through the top's M7 straps over them (a pair every
10.8 um) and the M8 and M9 mesh (a pair every 25 um), sets the figure. The VSS
bumps of the staggered pattern stand up to 28 um from the worst bank pin. Both
items stand in the pending list.

==============================================  =======================
sign-off figure                                 value
==============================================  =======================
clock latency, mean (SS)                        494.7 ps
clock skew                                      41.5 ps
port register skew                              25.0 ps (limit 30 ps)
clock-pin slew at TT                            33.1 ps (limit 60 ps)
router markers, drc violations                  0, 0
power (workload, TT), banks without / with      15.8 / 211.8 mW
IR drop, banks without power                    1.07%
IR drop with 49 mW a bank, VDD / VSS            2.42% / 3.78% (limit 1.8%)
==============================================  =======================

Before and after
----------------

The placed trial is the committed placement flow on the same netlist and bank
views, with ideal clocks and placement estimates.

========================  ======================  ==========================
figure                    placed trial            routed first pass
========================  ======================  ==========================
stage                     placement               GDS
worst setup slack         +70.4 ps (ideal, SS)    +82.9 ps (extracted, SS)
total negative slack      0                       0
worst hold slack          -6.2 ps (ideal, SS)     +11.0 ps (extracted, FF)
global route overflow     25,312 tracks           1, then 0 after repair
router DRC markers        not run                 0
instances                 51,619                  65,756 (240,987 with fill)
design area               125,211 um2 (75%)       126,408 um2 (75%)
========================  ======================  ==========================

What failed or went unchecked
-----------------------------

- Static IR drop fails at 2.42% (VDD) and 3.78% (VSS) against 1.8% once the
  banks draw their 49 mW. The grid above the banks has to be sized for that
  current, and the run record of that change should give the drop by layer.
- The function group (bench, gatesim, coverage, mutants) was left out of this
  run. The power and ir checks of the layout group ran the testbench's workload
  on the final netlist, where it passed, but that testbench is still being
  debugged, so the power and IR figures are provisional.
- The overflow is near zero rather than safely zero. On the spine RTL as it
  stood at the end of the run (31,994 cells), the same scripts gave 21 tracks
  in the first route and 12 after repair, vertical, at x 120 to 160 um between
  ring stage two and the centre. The detailed router again closed with no
  marker, with +81.4 ps of setup and +10.0 ps of hold on extracted wires in
  the flow. That layout has not been through sign-off.
- The slack is that of the banks' Liberty views as given. Flat timing across
  both levels with the bank's parasitics was not run.
- The tree is deep (1,152 buffers, up to 12 levels, about 490 ps at the slow
  corner), and 6,773 hold buffers were needed. A shallower tree would leave
  less delay to the 5% derates on the unshared branches, and is the next thing
  to try.
- The placement departs from the floorplan of the plan for the write buffer,
  the read-return registers and the response FIFO, as described above. Either
  the plan follows it or the bands come back in a form that does not fence out
  their logic.
- The 11,993 buffers on nets into or over the banks answer no limit of the
  sign-off, and no setting of the repair turns them off.
