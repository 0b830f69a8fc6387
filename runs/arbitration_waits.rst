Lookup arbitration: bounded waits
=================================

Two rules of the spine's lookup arbitration let a lookup wait for as long as
other traffic lasted, against the weighted round robin of the Slice interface,
section Arbitration. This record gives the causes, the repair, the benches
that show both, and the new layouts of every slice configuration.

Causes
------

All 16 requesters shared one rotating pointer. Under response back-pressure a
``RD`` lookup can be granted only in the rare cycles with two response beats
free, and ``PF`` lookups, which need none, were granted in the cycles between.
Each prefetch grant moved the pointer into requesters 8 to 15, so at the next
read cycle the pick wrapped round to the lowest eligible demand requester, and
the demand requesters were served in fixed order of core number. A read of
core 6 then waited about 20,000 edges while 39 to 61 younger reads of cores 0
to 5 were answered.

A requester's candidate among its retried lookups was the one in the lowest
table entry, and a new grant takes the lowest free entry. A read retried for
want of a fill-queue entry in entry 2 therefore lost every freed fill-queue
entry to its core's younger reads in entries 0 and 1, and was answered only
after the core stopped sending.

Repair
------

The arbiter runs the round robin in rounds (``l3_arbiter``). A requester that
loses while eligible, before it has been served in the round, is owed a turn.
Among requesters with credit, those not yet served go first, so an owed
requester keeps its turn through the cycles in which it is not eligible,
wherever grants to others moved the pointer, and the round cannot end until it
is served. The reload pick, in a cycle in which no eligible requester has
credit, keeps the plain pointer.

The in-flight table keeps, for each pair of entries, which of the two was
taken first, and offers each requester's retried lookup that was first granted
earliest (``l3_inflight``).

Two other designs were tried on the slice bench at ``QUEUE_DEPTH`` 1 before
this one. Both pass the wait bench.

============================================  ==================  ==========================
arbiter                                       weight 15 against 1  weight 1 against 2, contended
============================================  ==================  ==========================
one pointer, as released                      0.126               core 1 above core 0
order of last grants, no pointer              0.168 (fail)        0.084 and 0.084 (fail)
rounds, reload pick by rounds too             0.158 (fail)        passes
rounds, reload pick by the pointer            0.129               passes
============================================  ==================  ==========================

The share is core 0's share of the grants in the ``config`` run, which the
depth-1 statement of section Arbitration bounds to 0.095 to 0.155. Keeping the
order of last grants remembers the order of earlier traffic, and the heavier
core then took a second grant before the reload more often. With the reload
pick by rounds, the credits and the rounds fell out of step, and the same
happened less often.

A first layout with rounds read +65.1 ps of setup in sign-off against +80.4 ps
before, with the request gates' enables last, and the part's coupling cures
stopped at -35 ps on ``request[3].gate``. The end of a round depended on this
cycle's requests and fed the pick. The pick with credit now reads the served
flops alone, which gives the same grants, since at the end of a round every
eligible requester has been served and the pick over unserved requesters is
empty.

Benches
-------

The wait bench (``l3_slice_waits_tb``) is a second bench of the slice, since
the slice testbench is held fixed by the sign-off's lock check. Its
``starved_read`` run sends ``RD``, ``WR``
and ``PF`` hits of cores 0 to 6 with ``rsp_ready`` in short bursts, and fails a
read passed by more than 24 younger reads of other cores. Its
``retried_read`` run sends one core's misses with every ``FETCH`` answered 40
edges later, and fails a read passed by more than 8 younger reads of its own
core. Figures are at seed 1.

=========  ==============  ====================  ====================
depth      run             before the repair     after the repair
=========  ==============  ====================  ====================
1          starved_read    10, passes            5
2          starved_read    61, fails             14
3          starved_read    61, fails             14
1          retried_read    190, fails            0
2          retried_read    375, fails            0
3          retried_read    556, fails            0
=========  ==============  ====================  ====================

Over seeds 1 to 30 at depths 1 and 2, the worst count after the repair is 17
younger reads of other cores. Every run of the slice testbench passes at
``QUEUE_DEPTH`` 1, 2 and 3 on the 1.0 function, and on the production function
at 1 and 2. At depth 3 the production function's demand hits wait 101 edges
behind the prefetch flood against a bound of 100 (103 before the repair), a
listed miss, and 42 edges at depth 2 (58 before).

The two bad-input cases of ``check-waits`` take the repair back, one rule at a
time, and fail the wait bench at depth 2 with the figures of the first column.

Layouts
-------

Every slice configuration was laid out again on the repaired RTL in one build
at 8 threads, and signed off with ``--record``: ``make signoff`` and ``make
signoff-900`` at commit ``b27d2ba`` and ``make signoff-800`` at ``d021bf2``.
The banks' RTL did not change, and the four banks gave their recorded figures.
The machine's memory killed the first sign-off of ``l3_slice_eco`` while three
other slice sign-offs and the landing check ran, and it was run again alone.

The first 1.0 layout missed hold at FF in sign-off by 7.0 ps on four ring
inputs into ``u_ring.stage_one``. Global routing had left them +10 ps, and the
extracted clock of those registers came some 15 ps later than the estimate.
The 1.0 flow now repairs hold on the routed layout with an 8 ps margin and no
coupling, which gave +10.9 ps.

The 800 MHz part's slice could not be cured by its ECO on the new
``l3_slice_eco``. Coupled timing started at -275.5 ps of setup with 1,972 ends
below the target, against -253.9 ps and 1,509 on release 1.0's layout, which
had 26 ps more plain setup. Routing the 4,299 victims apart left 33,177
router violations, whose wires did not extract, and stopped the script, so
that trial now ends and is taken back when the router leaves violations. The
rounds of resizing then stopped at -34.5 ps with 607 ends below the target and
1,611 changed instances against the budget of 1,490, without room for
repeaters. The part's slice is now laid out anew with the grade's settings on
the 800 MHz bank, and its routed stage read +42.0 ps and +8.9 ps under
coupling.

=====================================  =====================  =====================
figure                                 release 1.2            this run
=====================================  =====================  =====================
``l3_slice``, setup SS, hold FF        +80.4 ps, +5.5 ps      +65.1 ps, +10.9 ps
``l3_slice_eco``, setup SS, hold FF    +80.4 ps, +5.5 ps      +65.1 ps, +10.9 ps
``l3_slice_800``, setup SS, hold FF    +81.3 ps, +5.6 ps      +103.6 ps, +7.6 ps
``l3_slice_900``, setup SS, hold FF    +94.9 ps, +9.8 ps      +66.1 ps, +10.1 ps
flat, 1.0 (setup, hold SS, hold FF)    +80.7, +20.3, +1.2 ps  +64.8, +22.0, +1.2 ps
flat, 800 MHz part                     +96.5, +24.0, +0.6 ps  +121.2, +24.2, +7.7 ps
flat, grade                            +59.5, +24.5, +2.2 ps  +59.5, +29.3, +9.5 ps
coupling, top, 1.0 and ECO             -253.9, -13.9 ps       -275.6, -25.0 ps
coupling, top, 800 MHz part            +2.1, +1.1 ps          +41.7, +9.0 ps
coupling, top, grade                   +10.4, +8.7 ps         -29.2, +8.9 ps
ring with coupling, 1.0 into 1.0       +71.6, +64.9 ps        +4.2, +64.0 ps
ring with coupling, 1.0 into grade     +53.9, +88.7 ps        -12.6, +120.4 ps
port register skew, 1.0, part, grade   31.1, 31.2, 44.5 ps    45.7, 43.5, 35.8 ps
placed cells, 1.0, part, grade         49,686, 49,748, 55,539 51,828, 57,587, 55,001
own drop check, part, grade            under 1.8%, 1.99%      1.83%, 2.21%
=====================================  =====================  =====================

Sign-off verdicts, with ``--record``::

  SIGNOFF PASS l3_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS l3_slice_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
  SIGNOFF PASS l3_slice_800: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS l3_slice_900: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS l3_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS l3_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS l3_bank_800: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS l3_bank_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The targets' project checks then failed on these, which now stand in the open
list, and the checks passed when run again with the rows::

  Error: ring_coupling.tcl, 395 ring setup at SS below zero at bit 250 with coupling: worst slack -12.6 ps, 1 of 304 bits below zero, l3_slice into l3_slice_900
  Error: coupling.tcl, 337 coupling takes func slow setup slack from 43.9 to -29.2 ps at request[1].gate.gate/ENA
  VDD: 1.83% drop, at most 1.8%   (l3_slice_800, own drop check)

Three bad-input cases no longer fitted the new layouts. The ring-coupling
case's free M7 track north of ``ring_out[10]`` is taken, so it now uses
``ring_out[4]``, the only bit with 450 um free. The coupling case's raised
``ring_out`` budget no longer made those paths the worst against the slice's
own -275.6 ps, so it is 704 ps instead of 720. The coupling-bound case named a
net of release 1.0's layout, and now names ``net3806`` on the new worst path.
A spoiled ring row, with -12.7 ps in place of -12.6 ps, failed the mixed ring
check.

The grade's repairs under coupling left the request gates' enables at
-29.0 ps, and its coupling check reads -29.2 ps at 28 ends, which release
1.2's grade met by +10.4 ps. The rounds add a pick among unserved requesters
to the path from the fill queues through the in-flight table's offers to the
gates, and at 1.111 ns under coupling that is more than the repairs could
recover. The grade signs off with +66.1 ps and stands open in the project's
coupling check.

What was left
-------------

The 1.0 configuration's slice and the grade's slice fail the coupling check,
the grade by 29.2 ps on the request gates' enables, a 1.0 slice above a grade
slice misses the ring with coupling by 12.6 ps, and the part and the grade
miss the project's own drop check, each listed. On the new slice the coupling
model is already optimistic on three of the worst path's seven victim stages,
so the coupling-bound case shows the check's message without isolating its
spoil, and the bound was not taken again on these layouts. The release bars
were not run.

A mutant that makes demand queue 4 take bank 0 as free in the cycle after a
grant survives every bench. With the wait bench's reads moved to bank 0 it
changed only the order of core 4's answers, which the interface leaves open,
and it was not traced further.

The rules bound the wait in grants, not in edges. In ``starved_read`` a read
still waits up to about 11,000 edges, since reads can be granted only in the
few cycles in which ``rsp_ready`` has freed two response beats.

The wait bench holds a read to the expected 24 younger reads of other cores.
The rules of section Arbitration prove less: a waiting requester without
credit can be passed by the others' credits, then by one reload grant, and
then by each other requester at most twice more, up to 37 grants of the six
other demand requesters at weight 4.

The install order's choice among writes whose data became ready in the same
cycle still falls to the lowest fill id. A write waits there at most a cycle
or two, since one write completes at most every nine request flits and a fill
line takes the slot at most every other cycle, so it was left.
