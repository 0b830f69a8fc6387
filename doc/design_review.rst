Design review
=============

The slice plan was reviewed against the requirements before design work, and
each fault below was shown with a concrete failing case. A second review of the
interface rules followed, a third review took the in-flight table, a fourth
took the 900 MHz grade, and a fifth the signal integrity of the 800 MHz part.
Every fix is in the Slice interface or the Slice plan, and no requirement was
eased. Bench runs are named by the ``+test=`` argument of the slice testbench.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Each lookup held two writeback beats and two miss-command slots from
       grant to result, so with four of each, hits over all banks reached only
       two lines in five cycles (205 bits a cycle).
     - serious
     - A dirty victim is read by its own ``EVICT`` operation, which alone
       reserves writeback space. Miss commands leave from an order FIFO that
       cannot overflow.
     - ``+test=workload``, ``FIGURE hit_bits_per_cycle`` at least 256
   * - R2
     - An 8-beat response FIFO was shorter than its credit loop, and hits
       reached four lines in nine cycles (228 bits a cycle).
     - serious
     - Response FIFO of 10 beats.
     - ``+test=workload``, response port never idle in the measured window
   * - R3
     - ``PF`` and ``WR`` lookups reserved the read-return path, so one request
       a cycle filled the queues and ``req_ready`` fell after about 68 cycles.
     - serious
     - Only ``RD`` lookups and evicts use the read-return path.
     - ``+test=workload``, alternating ``RD`` and ``PF`` hits at one request a
       cycle with ``req_ready`` held high
   * - R4
     - The write bus was not reserved, so a prefetch install and a write
       install to two banks one cycle apart drove it with two beats at once.
     - serious
     - Two cycles of write bus reserved for each install.
     - ``+test=writes``, back-to-back fills and writes to different banks,
       every line read back
   * - R5
     - A core whose fill-queue entries held prefetch misses could not have a
       hit granted, its demand queue filled and ``req_ready`` fell for every
       core for a memory round trip.
     - serious
     - A lookup without a free entry is granted with ``lk_alloc`` low. A hit
       proceeds and a miss retries with nothing changed.
     - ``+test=prefetch_flood``, hits of the flooding core within a latency
       bound
   * - R6
     - A retried entry blocked its queue's head, so one core's hits ran at one
       line every five cycles.
     - serious
     - The oldest eligible entry is granted, and only an older entry to the
       same line holds a younger one.
     - ``+test=workload``, one core's hits to four banks, and the pipeline
       model (order)
   * - R7
     - With a pending way at RRIP 3 and no invalid way, a miss found no victim
       and a priority encoder would overwrite the pending way.
     - serious
     - Ageing and victim choice skip pending ways, and a set without a
       candidate answers retry.
     - ``+test=retries``, and the pipeline model (ownership)
   * - R8
     - A full prefetch queue stalled the shared request port, and every
       install woke every retried entry of its bank.
     - serious
     - A prefetch to a full queue is dropped and counted. A retried entry
       wakes only on its own set's install or a free entry of its core.
     - ``+test=prefetch_flood``, and the message model (deadlock)
   * - R9
     - A reset after three data flits of a ``WR`` made the next data flit a
       header, possibly a ``CFG`` writing a random register.
     - serious
     - The reset domain covers the slice and both interfaces. No packet is
       held across a reset, and transfers while ``rst_n`` is low are void.
     - ``+test=reset``, reset in each cycle of a ``WR`` packet and a request
       at the first ready edge
   * - R10
     - A dirty line with a double-bit error was written back unmarked and
       came back as good data.
     - serious
     - Writeback beats carry their status, memory returns it as fill status,
       and such a fill is installed poisoned.
     - ``+test=errors``, double-bit error in a dirty line, evict and refetch
   * - R11
     - Nothing read ``lk_rsvd``, so synthesis would remove its registers and
       the ECO would add flops to the one-cycle loop.
     - minor
     - ``lk_rsvd`` kept in registers to the E4 to E5 stage, spares beside
       ``u_repl``.
     - ECO run, frozen-database check and 3% instance count
   * - R12
     - The centre cut carries about 1,890 wires, which filled 99% of M5 and M7
       in a 70 um spine.
     - minor
     - Spine of about 90 um planned from that cut.
     - first global route of the top, overflow and congestion map
   * - R13
     - A 4.32 um height rule and a 12 um channel left the north banks half an
       M6 track off.
     - minor
     - Bank height and north offset are multiples of 8.64 um, with an
       8.64 um channel.
     - floorplan script of the top asserts the grid, routing check of the top

Interface review
----------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - id
     - failing case
     - severity
     - fix in the specification
     - covered by
   * - S1
     - A write install released its fill-queue entry while the victim's
       ``WRITEBACK`` still waited on ``miss_``. A new miss reused the entry,
       and the waiting pointer then sent the new victim's address.
     - serious
     - A fill-queue entry and its writeback id are released only when the
       install is done, the ``WRITEBACK`` (if any) has been accepted and the
       last writeback beat has left.
     - ``+test=backpressure``, ``WR`` misses with dirty victims while
       ``miss_ready`` and ``wb_ready`` are held low
   * - S2
     - A miss retried for lack of a fill-queue entry could wait forever when
       the entry freed before the retry result arrived.
     - serious
     - Eligibility follows present state. A retry for lack of an entry waits
       for a free entry of its core. A retry on a pending line or set waits
       for an install to its bank and set completed since its grant.
     - ``+test=retries``, and the pipeline model (deadlock)
   * - S3
     - Evicts had no stated order, so an older writeback of a line could
       reach memory after a newer one and overwrite it.
     - serious
     - Evicts are granted in lookup-result order, and writeback data follows
       command order.
     - ``+test=writes``, one line written, evicted, refetched, written and
       evicted again, then read
   * - S4
     - It was open whether a fill with status corrected is poisoned, which
       would turn a corrected error into a permanent uncorrectable one.
     - minor
     - Only an uncorrectable or bad-request fill is poisoned. A corrected fill
       is installed with normal check bits.
     - ``+test=errors``, refetch of a line evicted as corrected
   * - S5
     - The bank's interface gave ``cfg_demand_insert`` the edge E5, while the
       bank takes it with the lookup at E3. A spine that changed the value
       between E3 and E5 would see the old value used.
     - minor
     - The edge is E3, and the value is used in the E4 to E5 stage.
     - the bank bench, which holds the value from E3 to E5
   * - S6
     - ``res_way`` was stated as the hit way or victim way on every result,
       and a retry has neither.
     - minor
     - ``res_way`` is not defined on a retry.
     - the bank bench, which checks ``res_way`` only on hits and misses
   * - S7
     - One core's ``RD`` hits over the four banks at one request a cycle
       reached 170 bits a cycle at ``QUEUE_DEPTH`` 2, because each queue
       entry was held from E1 to the edge after its result.
     - serious
     - A queue entry is freed at its grant, and the lookup holds an entry of
       the in-flight table of 8 from E2 to its result. One core now receives
       256 bits a cycle.
     - ``+test=one_core``, ``FIGURE one_core_bits_per_cycle``
   * - S8
     - Seven cores' ``RD`` hits, granted every other cycle, kept the response
       FIFO's beats and the banks taken, so the install of a fill for the
       eighth core could wait without limit.
     - serious
     - While an install that answers on the response port is ready, new
       ``RD`` lookups are held. Beat 0 of the miss's response is sampled by
       F+12, where F is the edge of the fill's last beat.
     - ``+test=fill_under_hits``, beat 0 and ``fill_ready`` within 12 edges
       of the fill in 16 phases of the hit stream

In-flight table review
----------------------

The change that frees a queue entry at its grant into the shared in-flight
table was reviewed against the requirements and the changed plan by a fresh
reviewer, who worked concrete cases through it. Each finding was then checked
against the Slice interface and the RTL. Where the design already did the
right thing, the rule now stands in the specification. Accepted limits are
stated there with their figures. A section named without a document is one of
the Slice interface.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - id
     - failing case or question
     - severity
     - fix or answer in the specification
     - covered by
   * - T1
     - One core's ``RD`` hits over the four banks at one request a cycle, at
       ``QUEUE_DEPTH`` 1 to 3.
     - none
     - 256 bits a cycle at every depth. Three table entries carry one lookup
       every other cycle.
     - ``+test=one_core``, ``FIGURE one_core_bits_per_cycle``, at all three
       depths
   * - T2
     - A stream of ``RD`` hits fills its requester's share of three entries
       exactly, so one retried lookup of the same requester leaves it two.
     - minor
     - Accepted. The stream runs at 204.8 bits a cycle until the retried
       lookup completes (Slice plan, section Derived sizes and margins).
     - not covered
   * - T3
     - A core that offers a ``RD`` every cycle fills its queue, and beat 0
       comes at E11, E13 and E15 at depths 1, 2 and 3, past the E10 bound.
     - minor
     - The bound holds without contention, which the Slice interface defines
       as no older lookup eligible (section Latency and throughput). The
       saturated figures are stated in the Slice plan and are not held to the
       bound.
     - ``+test=latency_ring`` for the bound, the saturated figures not
       covered
   * - T4
     - Two requests of one queue to one line: if the younger is granted
       while the older waits retried, a ``RD`` after a ``WR`` returns the
       data from before the write.
     - none
     - The younger waits while the older holds a table entry, in flight or
       retried, until a result that is not a retry. Lookups of one queue to
       different lines have no order (section Order and conflicts).
     - ``+test=retries`` (a ``WR`` then a ``RD`` of one core
       while its fill queue is full), and the pipeline model (order)
   * - T5
     - The younger request is checked in the cycle before it is written. An
       older entry granted at that edge is in neither the queue nor the
       table.
     - none
     - The check also takes the table entry that this grant takes (Slice
       plan, section Derived sizes and margins).
     - ``+test=retries`` (two reads of one core to one line
       back to back), which fails without it
   * - T6
     - A ``PF`` and a ``RD`` of one core to one line with the ``PF`` retried:
       does the same-line check cross classes?
     - none
     - It does not. Each queue keeps its own order, so a ``RD`` never waits
       for the prefetch weight (section Order and conflicts).
     - not covered, since the testbench accepts either order
   * - T7
     - A miss retried for want of a fill-queue entry must not make its line
       pending.
     - none
     - A miss with ``lk_alloc`` low takes no victim and changes nothing
       (section Cache behaviour).
     - the bank bench's ``retry`` run, and ``+test=retries``
   * - T8
     - Retried misses of three requesters (3, 3 and 2) fill the table, and
       every other core's hits wait for a memory round trip.
     - minor
     - Accepted and stated with the grant rate for R retried lookups
       (section Arbitration). Nothing waits for ever, since retried lookups
       wait only for installs and released fill-queue entries, which never
       wait for the table.
     - ``+test=retries``, hits through the last free entry at one grant
       every five cycles and held while none is free, and the pipeline model
       (deadlock), whose table is full far more often
   * - T9
     - A retried lookup must wait for its cause and not retry at once.
     - none
     - It is granted again after an install to its bank and set granted
       since its grant, or when its core has a free fill-queue entry
       (section Arbitration).
     - ``+test=retries`` (retries and their wake-up), and the
       pipeline model (deadlock)
   * - T10
     - If retried ``RD`` lookups kept their response beats, five of them
       would hold all 10 and block the installs they wait for.
     - none
     - A ``RD`` that misses or is retried returns its two beats with its
       result and reserves them again at its next grant (section Order and
       conflicts).
     - ``+test=miss_fill``, ``+test=prefetch_flood`` and
       ``+test=retries``, which stop on the watchdog without the
       return
   * - T11
     - An install that answers on the response port while seven cores
       stream ``RD`` hits.
     - none
     - The S8 rule, with beat 0 by F+12 (section Latency and throughput).
       The worst measured is F+11 at every depth.
     - ``+test=fill_under_hits``, which fails without the rule
   * - T12
     - Installs and evicts must never take a table entry.
     - none
     - Stated in the Slice plan, section Derived sizes and margins.
     - the pipeline model (deadlock)
   * - T13
     - The table index is the owner of a fill-queue entry, which lives on
       after the result frees the table entry for a new lookup.
     - none
     - The owner is compared only while the fill-queue entry is reserved,
       which the result ends. After it the entry is named by its fill id
       (Slice plan, section Derived sizes and margins).
     - ``+test=miss_fill`` and ``+test=writes``
   * - T14
     - What reset clears while table entries are in use, and whether a
       result in flight across the reset can land on a new entry.
     - none
     - Reset frees every table entry, retry state, same-line hold, share and
       FIFO reservation. The spine and the banks leave reset at the same
       edge and the banks drop their operations (section Reset).
     - ``+test=reset``
   * - T15
     - ``QUEUE_DEPTH`` 1 hangs in ``+test=retries`` with four
       fills held and fails ``+test=config``, before and after the table.
     - minor
     - No fault of the slice. The hang is a loop through the testbench's
       memory side, which keeps the fill of a core's first miss until its
       second is filled, while the second waits for the first's fill-queue
       entry. Section Fill channel forbids that wait. At depth 1 the config
       run's weights act only among queued requests, since a core's second
       read waits at the port (Slice plan, section Queue depth).
     - ``make check-depths``, where every run passes at depths 1 and 3, since
       the testbench's memory side now keeps the rule
   * - T16
     - A requester is one queue, so one core can hold six table entries.
     - none
     - Stated in section Arbitration.
     - ``+test=retries``, three retried misses in each queue of one core
   * - T17
     - A requester whose share holds three retried misses stops its queue,
       and when a flit for it waits in the input buffer the port stops,
       ``CFG`` flits included, until a fill returns.
     - minor
     - This is the Request flits rule, under which one flit may pass a
       waiting ``RD``. The wait and its cause are stated in section Order
       and conflicts, and the slice sets no bound of its own.
     - ``+test=retries``, also with a ``WR`` header behind one waiting
       read
   * - T18
     - The grant cycle now also picks a free table entry and checks the
       share.
     - none
     - Its longest path has 69.0 ps of slack at global route, and the
       slice's worst path 63.5 ps (Slice plan, section Timing budgets).
     - setup timing of the slice at global route
   * - T19
     - Do retried lookups count toward their core's contention?
     - none
     - Yes, while they are eligible, and not while they wait for their cause
       (section Arbitration).
     - ``+test=retries``, where a core that waits retried through an
       epoch ends it uncontended, the count while eligible not covered
   * - T20
     - The top's cell count with the table.
     - none
     - 32,890 cells at ``QUEUE_DEPTH`` 2 (Slice plan, section Status).
     - trial synthesis

900 MHz grade review
--------------------

The Slice plan's section 900 MHz grade was reviewed from the requirements and
the plan alone, by reading, before any layout of the grade. Each finding was
worked as a concrete case and the plan was changed as stated. No requirement
was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The first draft scaled the port budgets with the period to 498, 444
       and 391 ps. The delays outside the slice are mostly wire and do not
       shrink, so a slice signed off against 498 ps could arrive 62 ps late
       in the chip, and ``miss_ready`` into ``u_miss_out`` would sit near
       -59 ps rather than near zero.
     - serious
     - The grade keeps the budgets of 560, 440 and 500 ps, and the slice gives
       up the whole 139 ps inside. The grade's limits hold the unscaled
       budgets.
     - sign-off of ``l3_slice_900``, slack on every port class
   * - G2
     - Stage 2 to ``ring_out`` in one slice and ``ring_in`` to stage 1 in the
       next are halves of one path, and each slice is signed off with 440 ps
       given to its neighbour. Two halves of 560 ps each pass alone and need
       1,120 ps together, against 1,073 ps at 900 MHz and 1,212 ps at
       800 MHz. Hold across the abutment is not seen either.
     - serious
     - The project times the slice's own ``ring_out`` into its own
       ``ring_in`` as if abutted, setup at SS and hold at FF, on both grades.
     - ``check-ring-abutment`` on ``l3_slice``, ``l3_slice_eco`` and
       ``l3_slice_900``, and its spoiled-input case
   * - G3
     - With the grade folded into the one sign-off target, any open item of
       the grade failed ``make signoff``, and release 1.0 would read as not
       signed off although none of its databases changed.
     - serious
     - The grade has its own target, its own rows in the open list and its
       own column in the README. The 1.0 configurations keep their target and
       their recorded figures.
     - ``make signoff`` and ``make signoff-900`` from one clean checkout
   * - G4
     - A pipeline stage between E2 and E10 stretches the response credit loop
       from 10 to 11 cycles, and with the 10-beat response FIFO hits fall to
       232.7 bits a cycle.
     - minor
     - A pipeline change is the last lever. One between E2 and E10 comes with
       a deeper response FIFO, shifted reservations and a review of its own.
     - ``+test=workload`` and ``+test=one_core`` on the grade
   * - G5
     - Coupling had no bar, so a slowdown on the spine's dense buses would
       show only after sign-off, which has no crosstalk analysis.
     - minor
     - The grade's final layout is timed with the router's coupling-aware
       delays as a project check, which fails below zero setup slack at SS or
       hold slack at FF. The released slice is timed too, and a failure there
       is an open item of release 1.0.
     - ``check-coupling`` on ``l3_slice`` and ``l3_slice_900``, and its
       spoiled-input case
   * - G6
     - With macro power at 9/8 and the same bumps, IR passes only if the
       released drops were at most 0.62% in the bank and 1.6% at the top. The
       project's own drop check read 0.64% and 0.65% on the placed bank,
       which scales to about 0.72%, over the bank's 0.7%, while sign-off read
       0.37%.
     - minor
     - The two analyses are reconciled (database, source points, power)
       before the grade relies on either, and the own check takes each
       configuration's macro figures from its limits.
     - sign-off ``ir`` and ``check-ir-bank`` and ``check-ir-slice`` on both
       grade configurations
   * - G7
     - The first draft judged the grade by one port path. Register-to-register
       and spine-to-bank paths lose the whole 139 ps too, so any top path
       between +80 and +139 ps at 800 MHz goes negative.
     - minor
     - The 1.0 databases are timed again under the grade's constraints before
       the levers are ranked.
     - run ``grade_900_retime``, slack by path class

The review also recomputed figures that hold: the replacement loop at about
+50.7 ps at 1.111 ns, the bank's port path under its 0.80 ns budget at about
+26.5 ps, scan shift unaffected at 10 ns, hold independent of the period, the
hit latency of 9 cycles, and 28.8 GB/s.

Review of the signal integrity of the 800 MHz part
--------------------------------------------------

The Slice plan's section Signal integrity of the 800 MHz part was reviewed by
reading alone, from the requirements, the plan and the run records. Each
finding was worked as a concrete case and the plan was changed as stated. No
requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - X1
     - The slice's coupling check timed each bank by its plain view, and the
       bank's own check allows coupling inside up to the bank's own slack,
       +165.5 ps on ``l3_bank``'s worst port path. The spine's half of the
       cured write bus already takes at least 965.5 of 1,212 ps, so a path
       that the ECO leaves at +10 ps fails with 11 ps of coupling on the
       bank's ``wr_data`` wires while both checks pass. Hold at FF has the
       same gap.
     - serious
     - The slice's coupling check and the part's cures read bank views
       written under the same model, so a path across the boundary carries
       the coupling of both halves.
     - ``check-coupling`` on ``l3_slice_800`` with the bank's views under
       coupling, and its spoiled-input case ``coupling-views``, which slows
       the setup checks of ``wr_data`` in the bank's coupled view
   * - X2
     - The abutted ring path was timed plainly only. The coupling check's
       own spoiled-input case shows 273 ps of coupling on a ``ring_out``
       half, and each half is held only to zero against its 440 ps budget.
       A ``ring_in`` run with about 144 ps of coupling then fails the chip
       while the plain ring check (+417.1 ps) and both slices' coupling
       checks pass.
     - serious
     - The ring check also runs under the model, each ``ring_out`` bit's
       coupled arrival and slew driving its ``ring_in`` half, on
       ``l3_slice``, ``l3_slice_800``, ``l3_slice_900`` and the pairs of a
       1.0 slice and a grade slice at 1.25 ns.
     - ``check-ring-coupling`` and ``check-ring-mixed``, and the
       spoiled-input case ``ring-coupling``
   * - X3
     - Counted against ``l3_bank_eco``'s 11,740 cells, the part's bank could
       take 352 more changes on top of the late change's 109, and differ from
       the signed-off bank in 461 instances (3.9%). One hold buffer on each of
       the 288 ``wr_data`` and ``wr_check`` inputs would pass that count and
       make 397 changes against 351.
     - serious
     - Changed instances of the part are counted from the signed-off
       ``l3_bank`` and ``l3_slice``, at most 351 in the bank with the late
       change included and 1,490 in the slice, and no unchanged cell moves.
     - sign-off of ``l3_bank_800`` and ``l3_slice_800``, whose ``[frozen]``
       start is the signed-off layout, and the changed-instance counts of
       the ECO stages
   * - X4
     - The model only adds delay to a late edge, so its figure lies between
       the plain figure and coupling counted twice by construction. A model
       that ignored coupling would read the grade's slice at its plain
       +62.8 ps rather than +10.6 ps at ``request[1].tag[4]`` and still sit
       inside that bracket. Doubling the coupling of clock nets also moves
       the capture clocks, so it bounds nothing on paths whose clock wires
       couple.
     - serious
     - The bound doubles the coupling of data nets for setup and leaves it
       out for hold, with clock nets as extracted, on the cured paths and
       the 100 worst coupled paths. For a path below the bound each victim's
       switching window is shown against its aggressors', the bound is taken
       again with only the overlapping aggressors counted twice, and the
       comparison fails where the model gives a victim less delay.
     - run ``coupling_bound``, and its spoiled-input case with plain delays
       on the cured nets
   * - X5
     - The first draft held the part's flat hold at FF to release 1.0's
       +1.2 ps. Its start, ``l3_slice_eco``, already reads +0.7 ps from
       ``req_valid`` into ``u_req_in.head_valid``, a path that no cure
       touches, so ``make signoff-800`` would fail before any cure.
     - minor
     - Flat timing at FF must meet hold, and each endpoint that a cure
       touches is compared with its slack in ``l3_slice_eco``.
     - ``check-flat-timing`` on the 800 MHz part, and run ``part_800`` with
       the table of touched endpoints before and after the cures

The review also recomputed figures that hold: 4,464 more cells in the grade's
slice (54,003 against 49,539), 3% of the slice's 49,686 placed cells at about
1,490, 1,212 ps and 1,073 ps for the abutted ring at 800 and 900 MHz, and
about 31 ps between the two grades' trees at SS (528.5 against 497.6 ps),
within the plain ring margins of +359.5 to +417.1 ps of setup and +136.6 to
+143.8 ps of hold.

Protocol models
---------------

The message model and the bank pipeline model found no fault in the stated
rules (``make model``, 634,820 and 945,265 states). Each rule below was broken
on purpose in a copy of a model, and the model failed with the counterexample
shown. Each counterexample is a case of the slice testbench.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - rule broken
     - counterexample
     - covered by
   * - ageing and victim choice over pending ways (R7)
     - A ``PF`` miss leaves way 0 pending at RRIP 3, and the next miss to the
       set takes way 0.
     - ``+test=retries``
   * - retry woken only by the release event (S2)
     - An install frees the core's only entry before the retried lookup's
       result arrives, and the lookup is never eligible again.
     - ``+test=retries``
   * - fill-queue entry released at install (S1)
     - A write miss with a dirty victim installs and frees its entry, and the
       order FIFO then sends a ``WRITEBACK`` for a free entry.
     - ``+test=writes``
   * - ``FETCH`` answered ahead of a ``WRITEBACK`` of the line
     - A written line is evicted and read again, and memory returns the data
       from before the write.
     - ``+test=miss_fill``
   * - uncorrectable fill installed with good check bits (R10)
     - A dirty line with a double error is evicted, refetched and read as ok.
     - ``+test=errors``

Deciding the models fixed three rules that the plan left open, and the
Slice interface states them. A retry is classed by the grant's ``lk_alloc``.
An install counts from its grant for waking retried lookups. The memory side
answers a ``FETCH`` only once it holds the data of every earlier
``WRITEBACK`` of the same line.
