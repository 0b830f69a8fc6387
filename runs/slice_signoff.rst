Slice whole sign-off run
========================

This is the first whole sign-off run of ``l3_slice``, on the layout with the
spine's scan chains, the hand-placed scan-enable buffer and the resized grid
of run ``slice_ir``, with the RTL frozen at ``cccc768``. The banks are the
layout of run ``bank_signoff``, timed by their Liberty views. It ran with
``--record``. The DRC deck over the whole die takes about 35 minutes, and the
figures below were read while it was still running, so the verdict of this
run is not recorded here.

An earlier whole run, stopped after its first checks, had failed structure on
nine fill header bits that the interface defines as ignored, and electrical
on 32 scan-enable pins over the slew limit. The bits are now listed as unread
inputs with that reason, and scan_en gets a buffer by hand before electrical
repair, as in the bank. The slew miss came back on 66 other pins.

::

    PASS  structure    7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 66 pins over; worst fill[1].u_fill_queue.installed[1]$_DFFE_PP_/SE 0.3428 ns (at most 0.32)
    PASS  slack        36 of 36 items passed
    PASS  bench        15 of 15 items passed
    PASS  power        3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       10 of 10 items passed
    PASS  sdc          20 of 20 items passed
    PASS  mutants      2 of 2 items passed

=============================  ===============  ===============
figure                         first pass       this run
=============================  ===============  ===============
setup slack, func, SS          +82.9 ps         +113.5 ps
hold slack, func, SS           +32.2 ps         +24.0 ps
hold slack, func, FF           +11.0 ps         +8.3 ps
static IR drop, VDD / VSS      2.42% / 3.78%    0.61% / 0.50%
scan-enable pins over slew     not read         66
=============================  ===============  ===============

The scan-enable tree is built by electrical repair at placement. The clock
tree and routing then move and load it, and no later repair sees the net,
because case analysis holds it constant in both modes' constraints. The next
layout should repair it after global routing with the case analysis lifted
for that step only. The item stands in ``signoff/pending``.

Unchecked at this commit: the result of drc in this run (it passed on the
first pass's grid, and the resized M7 to M9 grid with its many more vias has
not been through the deck), the levels and record checks that close the run,
and flat timing across both levels, which reads this run's parasitics.
