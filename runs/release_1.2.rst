Release 1.2 attempt
===================

Release 1.2 was to be the commit at which clean checkouts give SIGNOFF PASS
under the release bars on the four 1.0 configurations, the 800 MHz part and
the 900 MHz grade, with every project check passing. It is not made. This
record gives what the attempt (run ``release_1.2``) showed.

Runs
----

Three clean clones ran side by side at 8 threads: ``make release`` and
``make release-900`` of commit ``0869919``, and ``make signoff-800`` of commit
``6ccf2a8``, whose changes to the first affect only the 800 MHz part's target.
An earlier ``make release-800`` of commit ``22b76bf`` stopped within eight
minutes, for two faults that ``6ccf2a8`` mends: the part's builds did not build
the released slice that the ECO slice copies, and the part's target passed
``--record`` together with the release bars, which sign-off refuses, since a
release compares its figures with the record.

With the slices of both release targets and the part in sign-off at once, the
machine's 47 GB ran out, and the kernel killed the processes of the routing
check's rule deck::

    Out of memory: Killed process 31027 (openroad.bin) total-vm:12266660kB, anon-rss:11828036kB
    l3_slice:     ERROR routing 5 of 6 items passed, 1664 s
                  error rules: openroad exited with -9
    l3_slice_eco: ERROR routing 5 of 6 items passed, 1392 s
    l3_slice_900: ERROR routing 5 of 6 items passed, 1324 s

``make release`` was stopped there, after its bank sign-offs had passed and
both slices had passed every item up to the DRC deck, and its new checks were
run by themselves in the same clone. ``make release-900`` ran to its end.

Results
-------

=======================  ==========================================  =============================
configuration            result                                      notes
=======================  ==========================================  =============================
``l3_bank``              SIGNOFF PASS, release bars                  figures as recorded
``l3_bank_eco``          SIGNOFF PASS, release bars                  figures as recorded
``l3_slice``             routing killed, run stopped before DRC      26 other items passed
``l3_slice_eco``         routing killed, run stopped before DRC      26 other items passed
``l3_bank_900``          SIGNOFF PASS, release bars                  +40.2 ps, +9.5 ps, 89.0 mW
``l3_slice_900``         SIGNOFF FAIL: routing (killed), record      +99.6 ps against 72.8 recorded
``l3_bank_800``          SIGNOFF PASS, with ``--record``             +162.9 ps, +8.3 ps, 112 changed
``l3_slice_800``         SIGNOFF PASS, with ``--record``             +81.3 ps, +5.6 ps, 1,458 changed
=======================  ==========================================  =============================

The grade's slice is a new layout at this commit, so its record row no longer
fits, and the grade needs a run with ``--record`` before its release run. Its
project checks failed twice more. Flat timing missed hold at FF by 5.6 ps,
since the slice's hold repair at global routing under coupling had run without
its 10 ps margin (sign-off read +3.3 ps at the slice), and the project's own
drop check read 1.90% and 1.98% against 1.8% (sign-off 0.87%). The margin is
back at 10 ps after this run; see the run record ``grade_900_skew_hold``.

What is left
------------

The release needs the three targets again with one slice sign-off at a time,
or at most two: ``make signoff-900`` with ``--record`` and then
``make release-900``, ``make release-800``, now that the part's rows stand in the record, and
``make release``. The grade's flat hold at FF (-1.2 ps) needs a cure first.
