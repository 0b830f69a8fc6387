Bank first pass: clock tree to GDS
==================================

The bank partition was taken from its placed database through the clock tree,
global and detailed routing, fill, the GDS merge and the hand-off views, and
then through the layout, timing, decks and logic groups of sign-off. Clock tree
and repair time the slow and the fast corner together in one session, while
sign-off times each mode and corner in a session of its own with extracted
parasitics. The whole flow, from synthesis to GDS and views, takes about one
minute on six threads, and the sign-off groups took 5 minutes 24 seconds. Every
figure on a path that touches an SRAM rests on the kit's typical-only macro
views and is an estimate.

Clock tree
----------

The first tree hung the SRAM clock pins on the nearest leaf nets. This clocked
``u_data.data_macro[0]`` 416 ps after the clock port, against 211 to 255 ps at
the registers, and hold repair stopped at its buffer limit with -133 ps at the
macro write data. One leaf chosen this way also lay behind a clock gate of
``u_repl``. Each SRAM clock pin now gets a buffer of its own at the edge of the
rows beside it, fed two levels above the nearest leaf whose path to the port
passes buffers only. The macros are then clocked about 90 ps ahead of the
latest registers at the slow corner, which covers most of their 50 ps of hold
and gives the read paths the time that the write paths can spare.

===========================================  ===================
figure (slow corner unless named)            value
===========================================  ===================
tree buffers                                 112 BUFx12, depth 4 to 6
register latency (tree builder)              199 to 237 ps
mean clock arrival, SS / TT / FF             205 / 150 / 119 ps
SRAM clock pins                              153 to 155 ps
clock skew (sign-off)                        41.3 ps
port register skew (sign-off)                21.9 ps (limit 30 ps)
clock-pin slew at TT (sign-off)              42.5 ps (limit 60 ps)
hold buffers                                 3,302
===========================================  ===================

Hold repair added 3,302 buffers, most of them at the fast corner. On the
first tree, 1,025 of them sat on scan inputs, 801 on flop data inputs and 360
on SRAM inputs. The chains are stitched by location across the 64 gated
branches of ``u_repl``, whose latencies differ by up to about 60 ps at the fast
corner. ``repair_clock_tree -max_skew 20`` changed no cell of the tree.

Routing
-------

The first global route overflowed by 327 on 1.4% of the die, worst at 113% of
capacity around (72, 106) um. That is the strip between the east edge of the
macro columns and the tag macro, where the check macros' pins face the tag
macro's pins. Over the macros M6 is the only free horizontal layer, and the
replacement region filled this strip too. A 30% placement blockage along the
columns' east edge raised the overflow to 514 and was dropped. Keeping the
replacement region to the bands north and south of the tag macro brought it to
291, with M6 falling from 243 to 85.

Detailed routing then left one M4 spacing marker at
``u_data.check_macro[0].sram.macro/rd_out[0]``. That pin lies 48 nm above the
bottom edge of the upper check macro, which abutted the lower one::

    violation type: Metal Spacing
        srcs: net:_02418_ inst:u_data.check_macro\[1\].sram.macro
        bbox = (62.4880, 129.6000) - (62.5120, 129.6480) on Layer M4

The check macros now stand 2.4 um apart. The next route left four markers at
the pin edge, corner and end-of-line spacing between the M4 pins
``rd_data[40]`` and ``rd_data[224]`` and the via pads of the last VDD strap on
M5, which stood 96 nm from the edge. The M5 pairs now start 2.7 um in, so the
last pair ends 3 um short of the edge. The final global route overflows by 174
(M3 80, M5 68, M6 20, M4 6) on 1.0% of the die, and the detailed route closes
with no marker in about 5 seconds. The routed bank has 305,420 um of signal wire
and 153,821 vias.

Sign-off
--------

The run ``signoff run signoff/l3_bank.toml --only layout,timing,decks,logic``
passed 18 checks, among them placement, grid, macros, routing, drc, lvs, equiv,
rtl, structure, slack, clocks, electrical and constrained::

    PASS  routing      6 of 6 items passed, 93 s
    PASS  slack        36 of 36 items passed, 68 s
    PASS  clocks       10 of 10 items passed, 166 s
    PASS  drc          3 of 3 items passed, 321 s
    FAIL  sdc          16 of 20 items passed, 167 s
            fail input_delay/shift: cfg_demand_insert[0], cfg_demand_insert[1], lk_alloc and 345 more: no [[timing.port]] gives input_ns

The sdc failure was the configuration's, which gave the port budgets for
``func`` alone. The same budgets, driver and load are now given for ``shift``,
and the sdc check then passed 20 of 20 items.

=================  ==========  ==========  ==========
slack (ps)         SS          TT          FF
=================  ==========  ==========  ==========
setup, func        +164.1      +232.2      +265.0
hold, func         +22.9       +13.0       +6.2
setup, shift       +8,914.1    +8,982.2    +9,015.0
hold, shift        +22.9       +13.0       +6.2
=================  ==========  ==========  ==========

Before and after
----------------

========================  ======================  ==========================
figure                    placed trial            routed first pass
========================  ======================  ==========================
stage                     placement               GDS and views
worst setup slack         +196.8 ps (ideal, SS)   +164.1 ps (extracted, SS)
total negative slack      0                       0
worst hold slack          +14.8 ps (ideal, SS)    +6.2 ps (extracted, FF)
global route overflow     not run                 174
router DRC markers        not run                 0
instances                 11,946                  15,436 (51,436 with fill)
design area               15,957 um2 (54%)        16,326 um2 (55%)
========================  ======================  ==========================

What failed or went unchecked
-----------------------------

- The power and ir checks did not run. Their workload, ``+test=workload`` of
  the slice testbench, stops on the final netlist with ``response port idle
  on 75 edges of the measured window``, and that testbench has not landed.
- The function group (bench, gatesim, coverage, mutants) was not run, since it
  needs the same testbench.
- The grid's M5 VSS straps end 23 nm past the north and south edges, where they
  enclose the vias of the edge rails. Sign-off passed the grid, routing and drc,
  but the slice will see these shapes at its own edges.
- The global route still ends with an overflow of 174, which the detailed
  router cleared. The 3,302 hold buffers, many on scan inputs between gated
  branches, are the next thing to reduce.
- The SRAMs have no layout in the kit, so the GDS holds them as empty cells,
  and drc and lvs take them as black boxes by their LEF pins.
- The sdc check with the shift-mode port entry was rerun alone, where it
  passed 20 of 20 items, and not with the whole set.
