Slice second pass
=================

This is the second layout of ``l3_slice`` and its whole sign-off run, on the
banks of run ``bank_second_pass``, with the RTL frozen at ``cccc768``. It ran
with ``--record`` and ended in SIGNOFF PASS, 29 checks passed and the rest not
applicable (frozen, antenna, rebuilt, faults, record). Power and IR drop were
run again with ``--only power,ir --record`` once each bank counted at its own
run's power, and those two figures below come from that run. The layout was
built by ``make gds-slice`` at 8 threads.

.. image:: slice_second_pass.png
   :width: 260

Changes from the first whole run
--------------------------------

The first whole run (``slice_signoff``) failed electrical on 66 scan-enable
pins at up to 0.343 ns against 0.32 ns. Case analysis holds ``scan_en``
constant in both modes, so no repair after placement saw the tree that the
clock tree and the routes had loaded. The global-route stage now lifts the
case for one ``repair_design`` with a 20% slew margin, inside the incremental
route, and restores it. The worst scan-enable pin is now well inside the
limit, and the worst slew of the run is a clock leaf at 0.118 ns.

The first layout had 12,183 hold buffers, more than a third of the spine's
logic, and 10,233 of them fed scan inputs. Chains cut by location before the
tree put only 3,348 of their 12,270 links on one clock leaf. Once the tree is
built, each chain now keeps its flops and ends and takes the nearest flop on
the same leaf next (10,596 links on one leaf), and hold repair added 4,084
buffers in all. The rest are mostly on the input ports' registers, clocked up
to 50 ps after the reference register from which the input budgets' minimum of
0 counts, and on the read-return registers behind the banks.

Each bank counted at 49 mW, its macros' stated figures alone. The bank's own
run gives 79.1 mW on its traffic test, and the slice now counts each bank at
that.

Results
-------

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  electrical   13 of 13 items passed
            slew/func/SS: 0 pins over; worst clkbuf_leaf_8__13599_/A 0.1177 ns (at most 0.32)
    PASS  drc          3 of 3 items passed
            note: the deck ran on 340 of the die's 1696 windows; --seed draws others
    PASS  levels       1 of 1 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS l3_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Worst paths, timed with the banks' Liberty views, the same in ``func`` and
``shift`` but for the shift clock's period:

======  ======  ==========  ===================================================================
check   corner  slack (ps)  path
======  ======  ==========  ===================================================================
setup   SS      +90.5       ``miss_ready`` to ``u_miss_out.order_count[5]``
setup   TT      +263.9      ``rsp_ready`` to ``u_arbiter.response_two``
setup   FF      +353.5      ``rsp_ready`` to ``u_arbiter.response_two``
hold    SS      +23.7       ``queue[8]...entry_txn_tag[3]`` to ``queue[10]...entry_set[2]``, scan input
hold    TT      +15.3       the same path
hold    FF      +8.8        ``u_ring.stage_two[89]`` to ``u_ring.stage_two[90]``, scan input
======  ======  ==========  ===================================================================

Flat timing of both levels (``make check-flat-timing``, each bank's SPEF under
its instance path) gives setup +101.0 ps at SS, and hold +23.6 ps at SS and
+8.3 ps at FF, in both modes. The worst flat hold path lies inside a bank, on
the same scan link as the bank's own worst, so the top adds nothing to it.
1,058 drivers have no parasitics, all of them tie cells or drivers without a
load.

Global routing left 12 gcell edges over the adjusted capacity by one track
each, all within the tracks that exist, with the tightest spot at 103%.
Detailed routing ended with no violation.

=============================  ====================  ====================
figure                         ``slice_signoff``     this run
=============================  ====================  ====================
setup slack, SS                +113.5 ps             +90.5 ps
hold slack, FF                 +8.3 ps               +8.8 ps
scan-enable pins over slew     66                    0
hold buffers                   12,183 (1)            4,084
cell area                      9,312 um2 (1)         8,823 um2
clock latency, skew            490 ps, 38.3 ps (1)   485 ps, 51.7 ps
port register skew, SS         19.8 ps (1)           19.0 ps
static IR drop, VDD and VSS    0.61%, 0.50%          0.66%, 0.55% (2)
power                          211.8 mW              332.4 mW (2)
=============================  ====================  ====================

(1) from the layout with the scan-enable repair and the first chain order,
whose whole run passed everything but levels and record. (2) with each bank at
79.1 mW, against 49 mW before. The worst VDD drop is at a pin of ``u_bank_se``
(4.6 mV), the worst VSS drop at a clock leaf buffer in the spine (3.8 mV).

Setup lost 16 ps against that layout, on a port path into the miss unit's
order counter, and stays 90 ps clear. The tree's skew rose from 38 to 52 ps
with the new chain order, and the port registers stayed within 19 ps of the
mean.

About 12,300 buffers of electrical repair at global routing sit on nets that
enter or cross the banks, which the router holds to sharper edges. They add
0.7% of area and were left.

Unchecked: the DRC deck judges a sample of the windows (340 of 1,696), the kit
has no antenna rules and no LVS deck, and the banks enter timing, power and
drop only by their views.
