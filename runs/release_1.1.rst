Release 1.1
===========

Release 1.1 is commit ``f539693``. One fresh clone of it, with an empty build
folder and 8 threads, ran ``make release`` and then ``make release-900`` (run
``release_1.1``). The first rebuilt release 1.0's four configurations and ran
the sign-off command with its release bars on them, then every project check
and spoiled-input case. The second built the 900 MHz grade, signed off its bank
and then its slice with the release bars, and ran the grade's checks.

.. image:: grade_900.png
   :width: 260

The first target took about 108 minutes and the second about 104.

::

    signoff-bank: SIGNOFF PASS l3_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff-bank-eco: SIGNOFF PASS l3_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff-slice: SIGNOFF PASS l3_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff-slice-eco: SIGNOFF PASS l3_slice_eco: 31 passed; not applicable: antenna, rebuilt, faults
    ring setup at SS: worst slack 417.1 ps at bit 161, ring_out half 377.0 ps, ring_in half 343.1 ps
    ring hold at FF: worst slack 136.6 ps at bit 1, ring_out half 96.6 ps, ring_in half 82.7 ps
    coupling: listed miss of l3_slice: timed with the router's coupling-aware delays, the released
      slice reads -213.4 ps of setup slack at SS ...
    check-depths: passed
    check-cases: 12 of 12 cases failed as expected
    make signoff: all steps passed

    signoff-bank-900: SIGNOFF PASS l3_bank_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff-slice-900: SIGNOFF PASS l3_slice_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    func fast hold: worst slack 4.9 ps
    ring setup at SS: worst slack 359.5 ps at bit 177, ring_out half 272.0 ps, ring_in half 357.1 ps
    ring hold at FF: worst slack 143.8 ps at bit 252, ring_out half 109.0 ps, ring_in half 65.4 ps
    func slow setup: worst slack 62.8 ps at u_miss_out.order_count[5]$_DFF_P_/D without coupling,
      10.6 ps at request[1].tag[4]$_DFF_P_/D with coupling
    func fast hold: worst slack 11.7 ps at fill[4].u_fill_queue.owner[0]$_DFFE_PP_/SI without coupling,
      9.8 ps at u_rsp_out.rsp_data[104]$_DFF_P_/SI with coupling
    VSS: 1.75% drop, at most 1.8%
    check-depths: passed
    make signoff-900: all steps passed

The 1.0 configurations gave release 1.0's figures exactly, and their record
checks passed against the recorded rows. Their layouts are built by the same
stage scripts, whose grade-only settings are off in 1.0. The grade's figures
equal those of run ``grade_900``, and each grade configuration passed one check
more than there, its record check against the rows that run wrote. The grade's
own drop check on the slice, 1.75% on VSS against 1.8%, has the thinnest margin
of the run, and sign-off reads 0.90% there.

=======================  ===========  ===============  ============  ================  ===============  ================
figure                   ``l3_bank``  ``l3_bank_eco``  ``l3_slice``  ``l3_slice_eco``  ``l3_bank_900``  ``l3_slice_900``
=======================  ===========  ===============  ============  ================  ===============  ================
period                   1.25 ns      1.25 ns          1.25 ns       1.25 ns           1.111 ns         1.111 ns
setup slack at SS        +165.5 ps    +162.9 ps        +80.4 ps      +80.4 ps          +40.2 ps         +72.8 ps
hold slack at FF         +8.3 ps      +8.3 ps          +5.5 ps       +5.5 ps           +9.5 ps          +9.1 ps
static drop, worst rail  0.37%        0.37%            0.81%         0.81%             0.55%            0.90%
power at TT, workload    79.1 mW      79.1 mW          332.4 mW      332.2 mW          88.9 mW          374.6 mW
=======================  ===========  ===============  ============  ================  ===============  ================

What failed or went unchecked
-----------------------------

- The coupling check fails on release 1.0's slice, -213.4 ps of setup at SS
  and -13.9 ps of hold at FF, and passes there only as the listed miss
  ``coupling:l3_slice``. The 1.0 ECO slice was not timed with coupling.
- The grade's depth check passes with one listed miss,
  ``depths_900:3:test=prefetch_flood``.
- The DRC deck judged a sample of each die's windows, and the kit has no
  antenna rules and no LVS deck.
- Sign-off has no crosstalk analysis. The coupling check is the layout tool's
  forecast, and it times the banks by their views.
