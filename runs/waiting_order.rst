Lookup arbitration: the waiting order
=====================================

The rounds of run ``arbitration_waits`` held a waiting read only while every
round could end. A requester that kept its turn without being grantable held
the round open for ever, and the reads of the highest cores starved again.
This record gives the cause, the repair, the wait bench's new run, and the new
layouts of every slice configuration with what they changed.

Cause
-----

A requester that lost while eligible kept a turn (``owed``) until it was
granted, and a round could end only when no requester kept one. A demand
requester at weight 0 is granted only in a cycle in which no eligible
requester has credit. With core 7 at weight 0 and the other cores' reads
waiting, that cycle did not come, so ``owed[7]`` stayed set and the round never
ended. Every other requester had been served in the round, so the pick with
credit fell back to the single pointer over all of them, and the prefetch
grants between read edges left that pointer in requesters 8 to 15. At each
read edge the pick wrapped round to the lowest eligible demand requester, the
cause of the first report. The same held for any requester that keeps its turn
without credit, and within an open round the pointer alone chose among
requesters already served, so the stated wait did not follow from the rules
either.

Repair
------

The rounds go (``l3_arbiter``). A requester that loses a grant while it is
eligible with credit, or with a new credit at a reload, waits until it is
granted. Among eligible requesters with credit, the waiting ones go first, the
one that began to wait at the earliest grant first. One flop for each pair of
requesters (120 in all) says which of the two began first, and requesters that
begin at the same grant take the order in which the pointer would have picked
them. Otherwise the pointer picks as before. A requester at weight 0 never has
credit, so it never waits and holds back nobody.

Grants in cycles in which a waiting requester is not eligible now move only
the pointer, which never orders waiting requesters. Section Arbitration of the
Slice interface states the new rules and the wait that follows from them: from
the first grant at which a requester has credit, each other requester is
granted at most once before it, and before that it waits at most for the
credits the others hold. Each other requester is thus granted at most its
effective weight plus one times before a waiting one.

Benches
-------

The wait bench gains ``zero_weight_read``, the input of the report: core 7's
demand weight written to 0, then eight cores sending ``RD``, ``WR`` and ``PF``
hits to four lines of one set for 40,000 edges under response bursts. Both
read runs now hold a read of cores 0 to 6 to 54 younger reads of other cores,
the stated wait for six other cores at weight 4, which contention may double.

=========================  =====  =========  =========  =========
run, worst over 30 seeds    bound  depth 1    depth 2    depth 3
=========================  =====  =========  =========  =========
``starved_read``            54     7          14         14
``zero_weight_read``        54     7          18         18
``retried_read``            8      0          0          0
=========================  =====  =========  =========  =========

Before the repair, ``zero_weight_read`` failed at depth 2 at all eight seeds
tried, with 63 to 114 younger reads answered before a read of core 5 or 6
(31,598 edges at seed 1), and at depth 3 with 63. At depth 1 it passed (5).
With the waiting order taken away, so that the pointer alone picks among
requesters with credit, it fails with 58 (bad-input case ``waits-order``).
Reads still wait up to 14,692 edges under the bench's response bursts, since
a read can go only when two response beats are free.

The locked slice bench passes every run at ``QUEUE_DEPTH`` 1, 2 and 3 on the
1.0 function and on the production function. Core 0's share at weight 15
against 1 is 0.129 at depth 1 (0.155 allowed) and 0.197 at depth 2. The
production function's prefetch flood waits 24, 51 and 92 edges at depths 1 to
3, against 42 at depth 2 and 101 at depth 3 before, so the two listed misses
of the 900 MHz grade and the 800 MHz part at depth 3 leave the open list. At
the shipped depth 2 the wait grew by 9 edges.

Layouts
-------

Every slice configuration was laid out again on the repaired RTL, and the
first layouts left five figures worse than release 1.2 had them. Each cause was
tried on its own, on trial layouts of the slices concerned, before the cures
were joined. Layouts repeat exactly at 8 threads, and the final ones are those
of the joined trial.

=====================================  ===========  ===========  ==============
figure                                 first        cure alone   all cures
=====================================  ===========  ===========  ==============
1.0 slice, coupling setup at SS        -307.7 ps    +39.2 ps     +27.3 ps
1.0 slice, coupling hold at FF         -11.3 ps     +6.8 ps      +10.4 ps
1.0 into 1.0, ring with coupling       not timed    -21.8 ps     +27.2 ps
grade slice, coupling setup at SS      -49.1 ps     -5.4 ps      +10.5 ps
grade slice, own drop check, VSS       2.40%        1.91%        1.89%
part's slice, own drop check, VDD      1.83%        not tried    1.57%
=====================================  ===========  ===========  ==============

Coupling of the 1.0 slice. The 1.0 flow repaired without the router's
coupling-aware delays, so nothing sized the write bus into ``u_bank_nw`` for
its neighbours, and 1,733 ends missed under the model. The 1.0 slice now
repairs at global routing and on the routed layout under the model, against
the 1.0 bank's views written under it, as the grade and the part do (first
cure alone). Its ECO slice keeps its top and meets as well.

The ring's hold margin. Under the coupling-aware hold repair, the 20 ps of
extra hold uncertainty that global routing gives the ring's first stage was
paid twice, since coupled hold slack already allows for the neighbours. A
``ring_in`` bit took up to eight hold buffers, its half grew to 570.0 ps under
the model, and a 1.0 slice into a 1.0 slice missed setup under coupling by
21.8 ps at bit 37. Without the extra 20 ps under the model the same pair meets
by +10.7 ps on that trial, and the routed repair still holds the ring's hold
at FF (+9.7 ps at ``u_ring.stage_one[117]`` on the part).

The request registers' gates. The enable of each bank's request gate settles
from the arbiter's winner, about 40 cells deep, and the gate, which drives its
50 registers through a subtree, was clocked 167 ps ahead of the launching
register. The grade's repairs under coupling stopped at -45.9 ps there. Three
designs were tried.

===============================================  ===================================
design of the bank request registers              grade, coupling setup at SS
===============================================  ===================================
one gate each, clock through one buffer           -49.1 ps at ``request[1].gate``
five gates of ten registers each                 -18.6 ps, gate still 143 ps early
enable registers on the free-running clock       -5.4 ps, then +10.5 ps with the grid
===============================================  ===================================

The registers now load through an enable on the free-running clock, at a cost
of some 200 registers clocked every cycle. A fourth trial, which selected each
requester's grant fields beside the pick so that the winner chose the bank in
one step, ended global routing's repair at -82.3 ps on the old gates as the
unchanged RTL did at -83.0 ps, so it gained nothing and was dropped.

The grid. The own drop check's peaks lay under the spine's densest repairs at
its middle (grade, 15.1 mV on VSS) and among the input hold buffers in the
south edge's bottom rows (part, 11.5 mV on VDD). M5 straps of 0.216 um instead
of 0.12 um, at the same pitch, took the grade to 1.77% and 1.91% on the old
gates. The grade stays above its 1.8% share on VSS, below release 1.2's 1.99%.

==========================================  ==================  ===========
figure                                      release 1.2          this run
==========================================  ==================  ===========
grade slice, coupling setup at SS           +10.4 ps             +10.5 ps
1.0 slice above a grade slice, ring         +53.9 ps             +56.2 ps
part's slice, own drop check                under 1.8%           1.57%
grade slice, own drop check                 1.99% (listed)       1.89% (listed)
1.0 and ECO slices, coupling setup, hold    -253.9, -13.9 ps     +27.3, +10.4 ps
==========================================  ==================  ===========

Sign-off
--------

The banks, the 1.0 slice and its ECO were signed off first at commit
``4e06ede``, the grade and the part beside them. All gave SIGNOFF PASS, but
flat timing of the 1.0 slice and its ECO missed hold at FF by 0.2 ps::

    Startpoint: req_data[63] (input port clocked by clk)
    Endpoint: u_req_in.spare_flit[63]$_DFF_P_
    func fast hold: worst slack -0.2 ps

The grade and the part carry 15 ps more hold uncertainty at their input
capture registers in the routed repair for the same cause, since flat timing
counts the port delays from a mean clock that the banks' registers pull
earlier. The 1.0 slice now takes that margin too (commit ``a8bb5cb``), and it
and its ECO were laid out and signed off again. Flat hold at FF then reads
+3.6 ps. The kernel killed the grade's first sign-off when four slice
sign-offs ran side by side, and it was run again alone on the same layout.

=================  ===========  ==========  =========  ========  ===============
configuration      setup (SS)   hold (FF)   power      drop      verdict
=================  ===========  ==========  =========  ========  ===============
``l3_bank``        +165.5 ps    +8.3 ps     79.1 mW    0.37%     SIGNOFF PASS
``l3_bank_eco``    +162.9 ps    +8.3 ps     79.1 mW    0.37%     SIGNOFF PASS
``l3_bank_800``    +162.9 ps    +8.3 ps     79.1 mW    0.37%     SIGNOFF PASS
``l3_bank_900``    +40.2 ps     +9.5 ps     89.0 mW    0.55%     SIGNOFF PASS
``l3_slice``       +104.3 ps    +9.4 ps     334.5 mW   0.66%     SIGNOFF PASS
``l3_slice_eco``   +104.3 ps    +9.4 ps     334.6 mW   0.66%     SIGNOFF PASS
``l3_slice_800``   +154.4 ps    +11.0 ps    334.2 mW   0.66%     SIGNOFF PASS
``l3_slice_900``   +85.3 ps     +7.2 ps     375.6 mW   0.76%     SIGNOFF PASS
=================  ===========  ==========  =========  ========  ===============

Flat timing of both levels reads +130.3, +24.9 and +3.6 ps (setup at SS, hold
at SS and at FF) on the 1.0 configuration, +130.3, +24.2 and +3.6 ps on the
ECO, +175.1, +24.2 and +6.2 ps on the part and +59.5, +29.7 and +7.3 ps on the
grade. The slice's port register skew is 58.2 ps against 62.5 ps in 1.0, at
``u_ring.stage_one[290]``, 47.5 ps in the part and 31.0 ps against 55.6 ps in
the grade. The mutation draw leaves 29 of 30 and 18 of 20 caught on the slice
in every configuration. The survivor of demand queue 4 taking bank 0 as free
is caught now.

Not done
--------

The grade's own drop check still reads 1.89% on VSS against its 1.8% share,
under the spine's middle. A denser M6 grid there was not tried. The coupling
model's bound was not taken again on these layouts.
