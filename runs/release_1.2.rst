Release 1.2
===========

Release 1.2 is the commit at which clean checkouts give SIGNOFF PASS under the
release bars on the four 1.0 configurations, the 800 MHz part and the 900 MHz
grade, with every project check passing and every listed miss true. This
record gives run ``release_1.2``, which made it, and the first attempt
(run ``release_1.2_first``), which did not.

Runs
----

Each target ran in a clean clone of its own at 8 threads, and the sign-off
command ran at 4 cores a configuration.

=====================  ============  ==========================================
target                 commit        clone and result
=====================  ============  ==========================================
``make release-900``   ``a934c8c``   all steps passed, 104 minutes
``make release``       ``a934c8c``   one slice killed by memory, 117 minutes
``make release-800``   ``a934c8c``   one check failed, 111 minutes
``make release-800``   ``defcb81``   all steps passed, 108 minutes
``make release``       ``0a5e09b``   all steps passed, 119 minutes
=====================  ============  ==========================================

The last line is an earlier run of the 1.0 target, at a commit whose grade
settings were later changed. It gave the same sign-off figures, but its mixed
ring check read a grade slice that this release does not ship.

The first run of ``make release-800`` signed off both configurations and
passed every check but the touched-endpoint check, which times the ECO that the
part started from on that ECO's sign-off parasitics. That target does not sign
off the ECO, so the files were missing::

    Error: flat_timing.tcl, 12 no file build/signoff/l3_slice_eco/parasitics/SS.spef
    make signoff-800: failed: check-touched-endpoints-800

Commit ``defcb81`` has the check build the ECO's views and run the parasitics
check of ``l3_bank_eco`` and ``l3_slice_eco`` alone, into its own folder. The
target then passed whole in a clean clone of that commit::

    touched endpoints, hold at FF: 8913, worst 0.6 ps after against 0.7 before (hold at FF u_req_in.head_valid$_DFF_P_/D, 0.7 before), 3768 lose over 1 ps, largest loss 74.7 ps
    make signoff-800: all steps passed

That commit and ``484e300`` before it change nothing else, so the 1.0 and
grade runs at ``a934c8c`` stand for it. The landing check ``.ci/run`` passed
14 of 14 steps in clean clones of ``a934c8c`` and of the records' commit
``d680767``.

Memory
------

Four slice sign-offs at once had exhausted the machine's 47 GB in the first
attempt. This time the targets were started apart, so that no more than two
slices were in their routing check at once, but when the 1.0 target's two
slices started while the part and the grade were still running, memory reached
46.1 GB and the kernel killed the rule deck of ``l3_slice``'s routing check::

    Out of memory: Killed process 11700 (openroad.bin) total-vm:10366044kB, anon-rss:9946476kB
    ERROR routing      5 of 6 items passed, 1304 s

That sign-off was stopped, and once the part's and the grade's slices had
ended it was run again alone in the same clone, with the same command and the
release bars, into a folder of its own
(``signoff run signoff/l3_slice.toml -j 4 --release --out
build/signoff/l3_slice_again``). The target's summary named the killed run
alone, and the run again passed every item, its record included::

    make signoff: failed: signoff-slice
    SIGNOFF PASS l3_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Results
-------

=====================  ==========================  =============================================
configuration          result                      figures
=====================  ==========================  =============================================
``l3_bank``            SIGNOFF PASS, release bars  +165.5 ps, +8.3 ps, 79.1 mW, as recorded
``l3_bank_eco``        SIGNOFF PASS, release bars  +162.9 ps, +8.3 ps, 109 changed, as recorded
``l3_slice``           SIGNOFF PASS, run alone     +80.4 ps, +5.5 ps, 332.4 mW, as recorded
``l3_slice_eco``       SIGNOFF PASS, release bars  +80.4 ps, +5.5 ps, 332.2 mW, as recorded
``l3_bank_800``        SIGNOFF PASS, release bars  +162.9 ps, +8.3 ps, 112 changed, as recorded
``l3_slice_800``       SIGNOFF PASS, release bars  +81.3 ps, +5.6 ps, 1,458 changed, as recorded
``l3_bank_900``        SIGNOFF PASS, release bars  +40.2 ps, +9.5 ps, 89.0 mW, as recorded
``l3_slice_900``       SIGNOFF PASS, release bars  +94.9 ps, +9.8 ps, 374.7 mW, as recorded
=====================  ==========================  =============================================

Slacks are setup at SS and hold at FF. The grade's slice was recorded by run
``grade_input_margin`` on the same layout, which the clean clone rebuilt to
the same DEF and netlist.

The project's checks passed with their listed misses: ``coupling:l3_bank``,
``coupling:l3_bank_eco``, ``coupling:l3_slice`` and ``coupling:l3_slice_eco``
in 1.0, ``depths_800`` and ``depths_900`` at queue depth 3, and
``ir:l3_slice_900``, the grade's own drop check::

    ir: listed miss of l3_slice_900: the project's own drop check, at the slow corner with the timer's default activity, reads 1.93% on VDD and 1.99% on VSS against the slice's share of 1.8%, ...
    make signoff-900: all steps passed

In the 1.0 target every check passed, and all 16 spoiled-input cases failed
as expected (``check-cases: 16 of 16 cases failed as expected``). Its mixed
ring check read the grade slice of this release at 1.25 ns, +53.9 ps of setup
and +88.7 ps of hold with coupling from a 1.0 slice into a grade slice, and
+224.3 ps and +56.7 ps the other way.

The grade's routed slice as this release builds it is in
``release_1.2_grade.png``, written by the flow's picture stage in the grade's
clean clone.

.. image:: release_1.2_grade.png
   :width: 320

Not checked
-----------

The 1.0 target's ``l3_slice`` verdict comes from a run by itself, not from
the target's own wave. The coupling bound is a run-record check and was not
part of any target; its runs on this release's layouts are in the record
``coupling_bound``.

First attempt
-------------

Run ``release_1.2_first`` ran ``make release`` and ``make release-900`` of
commit ``0869919`` and ``make signoff-800`` of commit ``6ccf2a8`` side by side.
Four slice sign-offs at once took the machine's memory, and the kernel killed
the rule decks of the routing checks of ``l3_slice``, ``l3_slice_eco`` and
``l3_slice_900``. The banks passed under the release bars, and the part's two
configurations passed with ``--record`` (run ``part_800``). The grade's slice
also failed its record, since its layout had changed, its flat hold at FF
(-5.6 ps with no hold margin at global routing) and the project's own drop
check (1.90% and 1.98%). The run record ``grade_900_skew_hold`` gives the
cures that followed.
