Slice interface
===============

The slice ``l3_slice`` is one of the eight L3 slices on the coherent mesh. It
holds 128 KB in four banks of 64 sets, 8 ways and 64-byte lines, and it serves
demand reads, prefetches and full-line writes from eight cores. This manual
gives what is seen at the slice's ports and configuration registers, and the
internal interface of the bank partition ``l3_bank``. The pipeline and layout
behind it are in the Slice plan.

Time is counted in rising edges of ``clk``. A transfer on a valid/ready channel
takes place at an edge at which both valid and ready are sampled high. The edge
at which the request port accepts a request is that request's E0, and E1 to E9
follow it one cycle apart.

Ports
-----

Every port is registered inside the slice. Ready and valid outputs come from
flops, so no output depends combinationally on an input. The slice has
``SLICE_SCAN_CHAINS`` (50) scan chains.

.. list-table:: Ports of l3_slice
   :header-rows: 1
   :widths: 14 6 6 6 68

   * - name
     - dir
     - width
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - south
     - clock, 1.25 ns in ``func``, 10 ns in ``shift``
   * - ``rst_n``
     - in
     - 1
     - south
     - reset, active low, synchronous to ``clk``
   * - ``req_valid``
     - in
     - 1
     - north
     - request flit valid
   * - ``req_ready``
     - out
     - 1
     - north
     - request flit accepted when high
   * - ``req_data``
     - in
     - 64
     - north
     - request flit (header, write data or configuration)
   * - ``rsp_valid``
     - out
     - 1
     - north
     - response beat valid
   * - ``rsp_ready``
     - in
     - 1
     - north
     - response beat taken when high
   * - ``rsp_data``
     - out
     - 256
     - north
     - response data beat
   * - ``rsp_hdr``
     - out
     - 16
     - north
     - response header
   * - ``ring_in``
     - in
     - 304
     - north
     - mesh ring segment from the slice above
   * - ``ring_out``
     - out
     - 304
     - south
     - mesh ring segment to the slice below, at the x positions of ``ring_in``
   * - ``miss_valid``
     - out
     - 1
     - south
     - miss command valid
   * - ``miss_ready``
     - in
     - 1
     - south
     - miss command taken when high
   * - ``miss_data``
     - out
     - 64
     - south
     - miss command (``FETCH`` or ``WRITEBACK``)
   * - ``fill_valid``
     - in
     - 1
     - south
     - fill beat valid
   * - ``fill_ready``
     - out
     - 1
     - south
     - fill beat accepted when high
   * - ``fill_data``
     - in
     - 256
     - south
     - fill data beat
   * - ``fill_hdr``
     - in
     - 16
     - south
     - fill header
   * - ``wb_valid``
     - out
     - 1
     - south
     - writeback beat valid
   * - ``wb_ready``
     - in
     - 1
     - south
     - writeback beat taken when high
   * - ``wb_data``
     - out
     - 256
     - south
     - writeback data beat
   * - ``wb_hdr``
     - out
     - 16
     - south
     - writeback header
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 50
     - south
     - scan chain inputs, 26 spine chains then 6 for each bank
   * - ``scan_out``
     - out
     - 50
     - south
     - scan chain outputs, tied low until the chains are stitched

The input and output delays that the slice meets in ``func`` are 560 ps on the
north channels (``req_``, ``rsp_``), 500 ps on the south channels (``miss_``,
``fill_``, ``wb_``) and on ``rst_n``, and 440 ps on ``ring_in`` and
``ring_out``.

Handshake
---------

Every channel (``req_``, ``rsp_``, ``miss_``, ``fill_``, ``wb_``) follows one
rule. Once a sender raises valid, it keeps valid high and the payload unchanged
until the transfer. A receiver may raise or lower ready at any edge. The slice
keeps this rule on its three output channels and expects it on its two input
channels. A reset is the one exception, and it is described in section Reset.

Addresses
---------

Addresses are 44-bit physical byte addresses. The slice ignores bits [5:0]
(byte in line) and [8:6] (slice number, which the mesh has already used). The
remaining bits select the line.

.. list-table:: Address fields
   :header-rows: 1
   :widths: 20 20 60

   * - bits
     - field
     - use
   * - [10:9]
     - bank
     - 0 ``u_bank_nw``, 1 ``u_bank_ne``, 2 ``u_bank_sw``, 3 ``u_bank_se``
   * - [16:11]
     - set
     - one of 64 sets of the bank
   * - [43:17]
     - tag
     - 27 bits held in the tag row

Request flits
-------------

A request is one header flit, except a write, whose header is followed by
exactly eight data flits. The flits of a write may have gaps between them (valid
low), but no other flit comes between them. A data flit is never decoded as a
header.

.. list-table:: Request header (``req_data``)
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - value
   * - [63:62]
     - opcode
     - 0 ``RD`` demand read, 1 ``PF`` prefetch, 2 ``WR`` full-line write,
       3 ``CFG`` configuration
   * - [61:59]
     - core
     - requesting core, 0 to 7
   * - [58:55]
     - transaction tag
     - returned unchanged in the response
   * - [54]
     - reserved
     - forwarded to the bank as ``lk_rsvd``
   * - [53:44]
     - zero
     - ignored
   * - [43:0]
     - address
     - byte address of the line

Data flit k of a write (k from 0 to 7) carries line bits [64k+63:64k]. Beat 0 of
a line is line bits [255:0] and beat 1 is bits [511:256].

A ``CFG`` flit carries a register index in bits [39:32] and a value in bits
[31:0]. Its other bits are ignored, including core and tag. It gets no
response.

A ``RD`` whose demand queue is full waits at the port. While it waits, the
next flit may pass it if that flit is a ``RD`` of another core, a ``PF`` or a
``CFG``, so one core's full queue does not stop the others. A ``WR`` header and
its data flits never pass a waiting flit.

The slice does not check that a core's transaction tags are unique. It returns
the tag, and the mesh stop matches responses by core and tag.

Responses
---------

The response, fill and writeback channels share one 16-bit header layout.

.. list-table:: Response, fill and writeback header
   :header-rows: 1
   :widths: 12 18 70

   * - bits
     - field
     - use
   * - [15:13]
     - core
     - requesting core (response), owner of the fill-queue entry (fill, writeback)
   * - [12:9]
     - transaction tag
     - response only, zero on the fill and writeback channels
   * - [8:7]
     - entry
     - fill-queue entry (fill, writeback), zero in a response
   * - [6]
     - beat
     - 0 for line bits [255:0], 1 for bits [511:256]
   * - [5:4]
     - status
     - see section Status codes
   * - [3]
     - kind
     - response only, 0 read data, 1 write acknowledge, zero elsewhere
   * - [2:0]
     - zero
     - sent as zero, ignored on input

On the fill and writeback channels the core and entry fields together form a
5-bit identifier, the fill id of a ``FETCH`` or the writeback id of a
``WRITEBACK``. Both are the {core, entry} of the fill-queue entry that the miss
holds. The entry takes values 0 to ``QUEUE_DEPTH`` minus 1.

.. list-table:: What each request returns
   :header-rows: 1
   :widths: 10 90

   * - request
     - response
   * - ``RD``
     - Two beats of kind 0, beat 0 then beat 1, with the request's core and
       tag. No other beat comes between them, and with ``rsp_ready`` high beat
       1 follows beat 0 on the next edge. On a hit each beat's status is the
       decoded status of that beat. On a miss the beats are the fill beats,
       each with its fill status.
   * - ``WR``
     - One beat after the line is installed, with the request's core and tag,
       kind 1, beat 0, status ok and zero data.
   * - ``PF``
     - Nothing.
   * - ``CFG``
     - Nothing.

Responses to different requests may leave in any order, including two
requests of one core (see section Order and conflicts).

Status codes
------------

.. list-table:: Status field
   :header-rows: 1
   :widths: 10 20 70

   * - code
     - name
     - meaning
   * - 0
     - ok
     - no error
   * - 1
     - corrected
     - a single-bit error was corrected in at least one 64-bit word of the
       beat, and the data is correct
   * - 2
     - uncorrectable
     - at least one word of the beat had an error that could not be corrected,
       and the data is as stored
   * - 3
     - bad request
     - set by the memory side on a fill, forwarded by the slice, never
       produced by the slice itself

The status of a beat read from a bank is the worst over its four words, in the
order ok, corrected, uncorrectable.

Miss channel
------------

The slice sends two commands to the memory side on ``miss_data``.

.. list-table:: Miss command (``miss_data``)
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - value
   * - [63]
     - command
     - 0 ``FETCH``, 1 ``WRITEBACK``
   * - [62:58]
     - id
     - {core, entry} of the fill-queue entry, the fill id of a ``FETCH`` or
       the writeback id of a ``WRITEBACK``
   * - [57:44]
     - zero
     - sent as zero
   * - [43:0]
     - line address
     - bits [8:0] sent as zero, the mesh stop supplies the slice bits

A ``FETCH`` asks for one line, which returns on ``fill_`` as two beats with the
fill id in their header. A ``WRITEBACK`` announces a dirty line, whose two beats
follow on ``wb_`` with the writeback id in their header.

Each lookup result sends its commands in this order, and the results send
theirs in the order in which they were produced.

.. list-table:: Commands of a lookup result
   :header-rows: 1
   :widths: 35 65

   * - result
     - commands
   * - RD or PF miss, victim clean or invalid
     - ``FETCH`` of the line
   * - RD or PF miss, victim dirty
     - ``WRITEBACK`` of the victim, then ``FETCH`` of the line
   * - WR miss, victim dirty
     - ``WRITEBACK`` of the victim
   * - WR miss with a clean or invalid victim, any hit, retry
     - none

Writeback beats leave in the order of their ``WRITEBACK`` commands, beat 0 then
beat 1, and the beats of one line are not interleaved with another line's. A
``WRITEBACK`` command is accepted on ``miss_`` at an earlier edge than the first
beat of its line on ``wb_``, so the writeback port waits for the command. The status of each writeback beat is the decoded status of
the evict read, and its data is the corrected data.

Fill channel
------------

The memory side returns the two beats of a line beat 0 then beat 1, with no
beat of another line between them. Gaps are allowed. Each beat carries a
status. ``fill_ready`` is low while the slice's one line of fill staging is
occupied, and the staging frees when the install of that line is granted.

Lines may return in any order, since each beat carries its fill id. The
memory side answers a ``FETCH`` only once it holds the data of every earlier
``WRITEBACK`` of the same line, so that the fill returns the written data.

The memory side must answer every ``FETCH`` without waiting for the fill of
another. A miss of a core with no free fill-queue entry sends no ``FETCH``
until an earlier fill of that core has been installed, so a memory side that
keeps back one fill of a core until a later line of the same core is filled
stops both for ever. At ``QUEUE_DEPTH`` 1 two misses of one core are enough.

A fill for a fill id without an outstanding ``FETCH``, or beats out of order,
break the memory side's obligations, and the slice's behaviour is then
undefined.

Configuration registers
-----------------------

A ``CFG`` flit writes the register at its index. Unlisted indexes are ignored,
and so are value bits outside a register's field. The registers cannot be read
back. A write takes effect for every grant at or after the second edge after the
flit's accept edge. For a grant earlier than that either value may be used.

.. list-table:: Configuration registers
   :header-rows: 1
   :widths: 11 24 8 8 49

   * - index
     - register
     - bits
     - reset
     - effect
   * - 0x00 + i
     - demand weight of core i
     - [3:0]
     - 4
     - the demand requester's weight, loaded at the next credit reload
   * - 0x08 + i
     - prefetch weight of core i
     - [3:0]
     - 2
     - the prefetch requester's weight, loaded at the next credit reload
   * - 0x10
     - contention threshold
     - [15:0]
     - 64
     - compared at the end of each epoch
   * - 0x11
     - accuracy threshold
     - [15:0]
     - 4
     - compared at the end of each epoch
   * - 0x12
     - epoch length in cycles
     - [15:0]
     - 1024
     - a write clears the cycle count and every core's two counters, so a new
       epoch starts with the new length. 0 stops the counters, and the
       contended and accurate flags keep their values.
   * - 0x13
     - demand insertion value
     - [1:0]
     - 2
     - RRIP value given to a line installed by a ``RD`` or ``WR`` miss
   * - 0x14
     - error injection
     - [9:0]
     - 0
     - [7:0] check-bit mask, [8] enable, [9] once (see section Error handling)

Arbitration
-----------

One operation is granted a cycle. Evicts and installs go first. Evicts are
granted in the order of the lookup results that produced them. Installs are
granted oldest first, counted from the time their data is ready (the fill line
staged, or a write's eight data flits received and its way known). When both
an evict and an install can go, the evict goes first, and the evict of a way
always goes before the install into that way. An evict is granted only after its
``WRITEBACK`` command has been accepted on ``miss_``. While an install that
answers on the response port is ready, new ``RD`` lookups are held, so a stream
of hits cannot starve a fill or a write acknowledge.

When no evict or install is granted, one lookup is granted by weighted round
robin over 16 requesters. Requester r is 8 times the class (0 demand, 1
prefetch) plus the core. ``RD`` and ``WR`` use the demand queue of their core,
and ``PF`` the prefetch queue. A requester is thus one queue, and every core
has two.

A lookup leaves its queue when it is granted and takes an entry of the
in-flight table, which has 8 entries shared by all requesters. The lookup keeps
its table entry until its result at E6, and a lookup that is retried keeps it
until the result of a later grant that is not a retry. A retried lookup still
belongs to its core and class, and it is granted again from its table entry,
so it never needs a second one. An entry freed by a result at E6 can be taken
by the grant at E7. A requester holds at most 3 table entries, counted the
same way, so one core holds at most 6.

A lookup that is retried for want of a fill-queue entry (granted with
``lk_alloc`` low) becomes eligible again whenever its core has a free entry. A
lookup retried on a pending line or a fully pending set becomes eligible again
once an install to its bank and set has been granted after its own grant, also
when that install was granted while the lookup was still in flight. An install
counts from its grant for this rule.

A queue entry is eligible when no older entry of its queue to the same line is
still in the queue, no older lookup of its queue to the same line holds a table
entry (in flight or retried), a table entry is free, its requester holds fewer
than 3 table entries, and the bank slot and other resources its lookup reserves
are free. A retried lookup is eligible when its retry condition has cleared and
the resources its lookup reserves are free. It needs no free table entry.

A requester's candidate is its eligible retried lookup, the one first granted
earliest if it has several, and otherwise its oldest eligible queue entry. A
requester's retried lookups are thus granted again in the order of their first
grants, among those eligible in the cycle.

Every requester has a credit counter, and a rotating pointer follows the last
lookup winner. A requester that loses a lookup grant while it is eligible with
credit waits from that grant until it is granted, also through cycles in which
it is not eligible. Among the eligible requesters with credit, the waiting ones
go first, the one that began to wait at the earliest grant first. Requesters
that began to wait at the same grant keep the order in which the pointer would
have picked them at that grant. When no eligible requester with credit waits,
the pointer picks the first eligible requester with credit after the last
winner. The winner loses one credit.

When no eligible requester has credit, every counter reloads from its effective
weight, and in the same cycle the pointer picks among the eligible requesters
whose new credit is not zero, or among all eligible requesters if none has. The
eligible requesters with new credit that lose this grant begin to wait. At
reset every counter is zero, no requester waits, and the pointer starts at
requester 0.

Take a requester at an effective weight above 0, and count only the lookup
grants of cycles in which it is eligible. From the first such grant at which
it has credit, counting a credit that reloads at that grant, each other
requester is granted at most once before it. The
winner of that grant does not wait after it, a requester that begins to wait
later waits behind it, and each requester ahead of it leaves the order when it
is granted. Its credit stays until it is granted, since the counters reload
only when no eligible requester has credit. Before that grant it waits at most
for the credits that the other requesters hold, each at most its effective
weight. Each other requester is therefore granted at most its effective weight
plus one times before a waiting requester. A requester whose counter reloaded
at effective weight 0 has no credit, so it never begins to wait and never wins
a grant over a requester with credit or with a new credit. It delays no other
requester, and it is granted only in a cycle in which no eligible requester has
credit. Grants in cycles in which the waiting
requester is not eligible, for example for want of response beats, do not
count.

While every table entry is taken, no lookup is granted from a queue, and
retried lookups, evicts and installs are granted as usual. Evicts and installs
never take a table entry. A lookup in flight frees its entry or becomes a
retried lookup within four cycles of its grant. A retried lookup waits only for
an install to its set or for a free fill-queue entry of its core, and both come
from installs, evicts, ``WRITEBACK`` commands and writeback beats, none of
which waits for the table. A full table therefore cannot deadlock.

Retried lookups can hold every table entry, for example when both requesters
of one core and a requester of another core each hold misses that wait for a
fill-queue entry. No lookup is then granted from any queue until the cause of
one of them clears, which needs a fill from the memory side, so the slice sets
no bound on that wait. The demand queues meanwhile fill, and ``req_ready`` can
fall for every core (section Order and conflicts). With R retried lookups in
the table, the remaining 8 minus R entries carry one lookup grant every five
cycles each. Up to three retried lookups therefore leave the full rate of one
lookup grant a cycle, and ``RD`` hits keep 256 bits a cycle while at least
three entries hold no retried lookup.

The effective weights follow two counters of each core, both 16 bits and
saturating.

- The contention counter adds one in each cycle in which the core's demand
  requester was eligible (with a queue entry or a retried lookup) and another
  core's lookup was granted, and one for each prefetch of the core that was
  dropped. A retried lookup counts only while it is eligible, not while it
  waits for an install or a fill-queue entry.
- The accuracy counter adds one for each ``RD`` hit of the core on a way whose
  prefetched bit was set.

At the end of each epoch a core is contended when its contention count is at
least the contention threshold, and accurate when its accuracy count is at
least the accuracy threshold. Both counters then clear. After reset no core is
contended and every core is accurate.

The effective demand weight is twice the demand weight, at most 15, for a
contended core, else the demand weight. The effective prefetch weight is the
prefetch weight for an accurate core, else 0. A requester at weight 0 is
granted only in a cycle in which no eligible requester has credit.

At ``QUEUE_DEPTH`` 1, while every core keeps two or more demand requests
outstanding, a demand weight above the other cores' does not raise its core's
share of the lookup grants, and a weight below theirs still lowers it. Each
queue then holds one request, the core's next request waits at the request
port behind flits that arrived earlier, and the credits reload whenever the
heavier core has no eligible request.

Cache behaviour
---------------

Every tag row holds a state for each way (invalid, pending, clean or dirty),
and every way has a 2-bit RRIP value and a prefetched bit. A lookup finds a hit
when a clean or dirty way holds its tag.

.. list-table:: Lookup outcomes
   :header-rows: 1
   :widths: 20 80

   * - case
     - outcome
   * - ``RD`` hit
     - RRIP to 0. A set prefetched bit is cleared and the hit counts as useful
       for the requesting core. Two beats are returned.
   * - ``PF`` hit
     - No change.
   * - ``WR`` hit
     - The way becomes pending, RRIP to 0, prefetched bit cleared (not counted
       as useful). The line is then installed from the write data.
   * - miss
     - A victim is chosen, takes the new tag and becomes pending. Its RRIP
       becomes the demand insertion value (``RD``, ``WR``) or 3 (``PF``), and
       its prefetched bit is set for ``PF`` only. A dirty victim is evicted and
       written back.
   * - retry
     - No change, and the lookup keeps its in-flight table entry.

The victim is the first invalid way. If there is none, every way that is not
pending is aged by adding 3 minus the largest RRIP value among them, the aged
values are kept, and the victim is the first of them at 3. Pending ways are
never chosen and never aged.

A lookup is retried in the following cases. Section Arbitration states when
it becomes eligible again.

- The tag matches a pending way, or every way of the set is pending on a miss.
- A miss, or any ``WR``, found no free fill-queue entry of its core (granted
  with ``lk_alloc`` low). Such a miss takes no victim, and its line is not
  made pending.

A lookup holds a fill-queue entry of its core when one is free at its grant.
A ``RD`` or ``PF`` hit and a retry return it with the result. A miss or a ``WR``
hit keeps it, and it is released only when the install is done, the
``WRITEBACK`` command (if any) has been accepted on ``miss_`` and the last
writeback beat has left on ``wb_``. A ``RD`` or ``PF`` hit never waits for a
fill-queue entry.

An install sets the way clean after a fill and dirty after a write, and leaves
the RRIP value and prefetched bit as the lookup left them. The install of a
``RD`` miss sends the fill beats as the response. The install of a ``WR`` sends
the acknowledge. The install of a ``PF`` sends nothing.

Reads correct single-bit errors in the data they return but do not rewrite the
stored word, so a later read of the same word reports corrected again.

Late change of the promotion rule
---------------------------------

The bank that is delivered as an ECO on the signed-off bank database has a
second rule for promoting a prefetched line. Each request selects its rule by
the reserved bit of its header (bit 54). The spine forwards the bit with the
lookup as ``lk_rsvd``, and the bank carries it to the E4 to E5 stage, where the
replacement state of the set is updated. The bank reads the bit only with a
lookup.

With ``lk_rsvd`` at 1, a ``RD`` hit on a way whose prefetched bit is set moves
that way's RRIP value to 1 instead of 0. The hit still clears the prefetched
bit, counts as useful for the requesting core and sets
``res_prefetch_useful``. A prefetched line therefore reaches RRIP 0 only at its
second demand hit, whatever the bit of that second hit.

.. list-table:: RD hits under the two rules
   :header-rows: 1
   :widths: 30 35 35

   * - way hit
     - ``lk_rsvd`` 0
     - ``lk_rsvd`` 1
   * - prefetched bit set
     - RRIP to 0, bit cleared, useful
     - RRIP to 1, bit cleared, useful
   * - prefetched bit clear
     - RRIP to 0
     - RRIP to 0

Every other outcome of section Cache behaviour (``PF`` and ``WR`` hits, misses
and retries) is the same under both rules, and so is every lookup with
``lk_rsvd`` at 0. The update completes in the one-cycle replacement update, so
the next operation in the set sees it as section Bank partition interface
states, and the victims of later misses in the set follow from the value it
leaves.

The frozen design, before the ECO, ignores the bit for promotion, and every
``RD`` hit there moves the way to RRIP 0.

Latency and throughput
----------------------

A ``RD`` hit that meets no other operation is answered with beat 0 sampled by
the mesh at E9, and beat 1 at E10, with ``rsp_ready`` high. The bound is E10
for beat 0. No other operation means that the bank, the read-return path and the
response port are idle and no evict, install or older lookup is eligible. The
testbench reports the measured figure as ``FIGURE hit_latency_cycles``.

On ``RD`` hits spread over the four banks, with ``rsp_ready`` high, the response
port carries one beat every cycle, one line every two cycles (256 bits a cycle,
25.6 GB/s at 800 MHz). The request port accepts one flit a cycle. A stream that
alternates ``RD`` and ``PF`` hits to different banks at one request a cycle
keeps ``req_ready`` high. The testbench reports ``FIGURE hit_bits_per_cycle``
over the measured window of its sustained workload.

A single core whose ``RD`` hits are spread over the four banks and offered at
one request a cycle also receives 256 bits a cycle, which the testbench
measures as for the workload and reports as ``FIGURE one_core_bits_per_cycle``.

A stream of hits cannot hold back the install of a fill. Let F be the edge at
which the fill port accepts the last beat of a line fetched for a ``RD`` miss.
With ``rsp_ready`` high and no evict or older install ready, which would be
granted first, the mesh samples beat 0 of that miss's response at F+12 at the
latest, whatever lookups are offered, and ``fill_ready`` is high again by the
same edge. The staged line can be granted from F+2, as a request accepted at E0
can be granted at E2, and from then new ``RD`` lookups are held. ``RD`` lookups
are granted at most every other cycle and free their response FIFO beats for the
grants 9 and 10 edges after their own, so the install finds its two beats and
its bank free by F+4 (a ``PF`` or ``WR`` lookup can take the bank once
meanwhile), and its beat 0 follows within the 8 edges that the hit bound allows
from a grant (E2 to E10).

Ring segment
------------

``ring_out`` at edge t+2 holds the value that ``ring_in`` held at edge t, for
every t, in ``func`` mode. The ring stages are neither reset nor gated, so the
segment keeps shifting through a reset and its first two outputs after power-up
are unknown. The testbench reports ``FIGURE ring_latency_cycles``, which must be
exactly 2.

Error handling
--------------

Every 64-bit word stored in a bank has 8 check bits of a (72,64) Hsiao code. The
check bits of a word are the XOR of the columns ``HSIAO_COLUMN[i]`` of
``l3_pkg`` for every data bit i that is set. On a read the syndrome is the
stored check bits XOR those computed from the data read.

.. list-table:: Syndrome decode
   :header-rows: 1
   :widths: 40 60

   * - syndrome
     - result
   * - zero
     - ok
   * - equal to the column of data bit i
     - bit i is flipped, corrected
   * - one bit set
     - check-bit error, data unchanged, corrected
   * - any other value
     - uncorrectable, data as stored

Check bits are computed in the spine when a line is installed, from the fill or
write data. A fill beat with status uncorrectable or bad request poisons the
whole line. Its install XORs 8'h03 into the check bits of every word, so later
reads report uncorrectable. A fill with status ok or corrected is installed
with normal check bits, so a corrected fill reads back as ok. The response to
the ``RD`` miss that fetched the line carries the fill status of each beat
unchanged. Note that a poisoned word that later takes a further single-bit
error can decode as corrected with wrong data.

An evict sends the decoded data with the decoded status of each beat. The
memory side stores the status and returns it as the fill status of that line,
so a line evicted as uncorrectable is poisoned when it is fetched again, and a
line evicted as corrected is installed with normal check bits.

Error injection is enabled by bit 8 of register 0x14. While it is set, every
install XORs the mask of bits [7:0] into the check bits of word 0 of each beat
(line bits [63:0] and [319:256]), after any poisoning. When bit 9 (once) is also
set, only the first install granted after the register write is changed, and the slice
then clears bit 8. A mask of one bit gives corrected on both beats, and a mask of
two bits gives uncorrectable.

Order and conflicts
-------------------

Requests of one core and class to one line are looked up in the order in which
they were accepted. Requests to one line from different queues are looked up in
grant order, which the arbitration decides, so the testbench must accept any
such order. Each line behaves as if its lookups ran one at a time in that
order. A ``RD`` returns the data of the last ``WR`` before it in that order, or
the line's memory data if there was none.

The two queues of one core count as different queues here, so a ``RD`` never
waits for the grant of a ``PF`` of its core to the same line, which the
prefetch weight could hold back. Lookups of one queue to different lines have
no order among them.

.. list-table:: Outcomes where requests meet
   :header-rows: 1
   :widths: 25 75

   * - meeting
     - outcome
   * - two lookups of one line, one queue
     - The younger stays in the queue while the older is in the queue or
       holds a table entry, in flight or retried. It can be granted once the
       older has a result that is not a retry.
   * - two lookups of one line, different queues
     - Grant order. The first miss or ``WR`` hit makes the line pending, and
       the other retries until the install completes, then hits.
   * - ``PF`` and ``RD`` of one line, both missing
     - The first granted fetches the line. If the ``PF`` was first, the
       ``RD`` later hits a prefetched line, which is promoted and counted as
       useful. If the ``RD`` was first, the ``PF`` later hits and changes
       nothing.
   * - ``WRITEBACK`` and a later ``FETCH`` of one line
     - The ``WRITEBACK`` command leaves first, and the memory side must
       answer the ``FETCH`` with the written data.
   * - two writebacks of one line
     - Evicts are granted in result order, and writeback data follows command
       order, so the memory side receives the newer data last.
   * - evict and install of one way
     - The evict reads the old line before the install writes the new one.
   * - lookups to one set
     - A lookup sees the tag and replacement update of the previous operation
       in that set. Two misses to one set take different victims, because the
       first victim is pending.
   * - every way of a set pending
     - Misses to that set retry until an install to the set.
   * - one bank
     - At most one operation every other cycle. The order of different
       queues' lookups is free.
   * - response port
     - The beats of one response are adjacent. The order of different
       responses is free, and a hit can pass an older miss of the same core to
       another line.
   * - read-return path
     - Shared by ``RD`` lookups and evicts, one line every two cycles. The
       order is free.
   * - write bus
     - Shared by all installs, one line every two cycles. The order is that of
       section Arbitration.
   * - response and writeback FIFOs
     - Space is reserved at grant, so neither overflows. An operation that
       cannot reserve waits, and a full response FIFO holds every ``RD``
       lookup and every demand or write install. A ``RD`` lookup that misses
       or is retried returns its two beats with its result, and a retried
       ``RD`` reserves them again at its next grant.
   * - fill staging
     - One line. ``fill_ready`` stays low until the staged line's install is
       granted.
   * - fill queue
     - ``QUEUE_DEPTH`` entries a core. A miss or ``WR`` without a free entry
       retries, and a ``RD`` or ``PF`` hit proceeds.
   * - in-flight table
     - While no entry is free, or a requester holds its share, the queue
       entries concerned wait, and retried lookups, evicts and installs go
       on, as section Arbitration says.
   * - retried lookup and its queue's entries
     - The retried lookup is the requester's candidate when it is eligible.
       Queue entries to other lines may be granted while it waits, and an
       entry to its line waits for it.
   * - write buffer
     - Four lines, taken at a ``WR`` header and freed when the install has
       read the data. A ``WR`` header that finds no free line stalls
       ``req_ready``.
   * - demand queue full
     - The flit waits at the port. The next flit may pass it as section
       Request flits says. When the two-entry input buffer holds flits that
       cannot move, ``req_ready`` falls for every core, and a ``CFG`` flit
       behind them waits too, until a queue takes one of them. When the
       waiting flit's requester holds its 3 table entries with retried
       lookups, its queue moves only after one of them completes, which
       takes a fill from the memory side (section Arbitration).
   * - prefetch queue full
     - The ``PF`` is dropped without a response and counted as contention of
       its core.
   * - configuration write and lookups
     - As in section Configuration registers.

Reset
-----

The reset domain of ``rst_n`` holds the whole slice, the request and response
interfaces of the mesh stop, and the memory side's interface. The memory's
contents are outside it. ``rst_n`` must be sampled low at 16 or more consecutive
edges. The slice registers it twice before it reaches the spine and the banks,
so the slice itself needs three edges of reset. The rest of the minimum is kept
for the interfaces of the mesh stop and the memory side.

Let edge a be the first edge at which ``rst_n`` is sampled low, and edge h the
first at which it is sampled high again.

- A transfer at any edge at which ``rst_n`` is sampled low is void on both
  sides. The slice discards such flits and beats, and the receivers in the
  domain ignore the slice's.
- ``req_ready``, ``fill_ready``, ``rsp_valid``, ``miss_valid`` and
  ``wb_valid`` are low at every edge from a+3 until the slice is ready again.
- A reset abandons every outstanding request and miss, every queue, FIFO and
  staged line, every in-flight table entry with its retry state, the write
  buffer, and a write packet in progress. No flit accepted before the reset
  is combined with a flit accepted after it, and the first flit accepted
  after reset is decoded as a header.
- The configuration registers return to their reset values and the arbitration
  counters, credits and flags to theirs. Every FIFO reservation and table
  share is free again.
- The spine and the banks leave reset at the same edge, and every operation
  in a bank is dropped, so no result of a lookup granted before the reset
  reaches the spine after it.
- Every bank then writes all 64 tag rows invalid and every RRIP value to 3, so
  the cache is empty. Dirty lines are lost without a writeback. A reset during
  this walk starts it again.
- ``req_ready`` and ``fill_ready`` are high at edge h+80 at the latest (about
  h+70 by design), and the first flit accepted is served normally. No output
  channel presents valid before a request calls for it.

The ring segment is not in the domain and keeps shifting.

Scan and modes
--------------

The slice has two modes. In ``func`` the clock runs at 800 MHz and ``scan_en``
is low. In ``shift`` the clock runs at 100 MHz, ``scan_en`` is high, and every
flop of the slice, the ring stages included, shifts along one of 50 chains of
about 500 flops from ``scan_in`` to ``scan_out``. Chains 0 to 25 are in the
spine and chains 26 + 6b to 31 + 6b in bank b, in the bank order of section
Addresses. ``scan_en`` also enables every clock gate. Shift leaves the
functional state undefined, so a reset must follow it before ``func`` traffic.

Bank partition interface
------------------------

The bank ``l3_bank`` has all its pins on its spine-facing edge, and every input
and output is registered inside it. Its input and output budgets are 0.80 ns
each in ``func``. The edges below are those of the operation, with E3 the edge
at which the bank captures it.

.. list-table:: Ports of l3_bank
   :header-rows: 1
   :widths: 20 6 6 16 52

   * - name
     - dir
     - width
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - clock
   * - ``rst_n``
     - in
     - 1
     -
     - bank reset from the spine, two edges behind the slice's ``rst_n``
   * - ``init_done``
     - out
     - 1
     -
     - high once the 64 tag rows are written after reset, low in reset
   * - ``lk_valid``
     - in
     - 1
     - E3
     - an operation for this bank, ignored until ``init_done``
   * - ``lk_op``
     - in
     - 2
     - E3
     - 0 ``LOOKUP``, 1 ``EVICT``, 2 ``INSTALL``
   * - ``lk_kind``
     - in
     - 2
     - E3
     - lookup kind, 0 ``RD``, 1 ``PF``, 2 ``WR``
   * - ``lk_queue``
     - in
     - 7
     - E3
     - {0, core, entry} for a lookup, with the lookup's 3-bit in-flight table
       entry, and {1, 0, core, entry} for an evict or install, with its 2-bit
       fill-queue entry. The bank returns it on ``res_queue``.
   * - ``lk_set``
     - in
     - 6
     - E3
     - set
   * - ``lk_tag``
     - in
     - 27
     - E3
     - tag of a lookup
   * - ``lk_way``
     - in
     - 3
     - E3
     - way of an evict or install
   * - ``lk_install_state``
     - in
     - 1
     - E3
     - install leaves the way 0 clean (fill) or 1 dirty (write)
   * - ``lk_alloc``
     - in
     - 1
     - E3
     - a fill-queue entry is held for this lookup
   * - ``lk_rsvd``
     - in
     - 1
     - E3
     - header bit 54, carried in kept registers to the E4 to E5 stage
   * - ``res_valid``
     - out
     - 1
     - E6
     - lookup result, loaded at E5 and captured by the spine at E6
   * - ``res_queue``
     - out
     - 7
     - E6
     - ``lk_queue`` of the lookup
   * - ``res_hit``
     - out
     - 1
     - E6
     - hit
   * - ``res_retry``
     - out
     - 1
     - E6
     - retry, nothing changed
   * - ``res_way``
     - out
     - 3
     - E6
     - hit way or victim way, not defined on a retry
   * - ``res_victim_dirty``
     - out
     - 1
     - E6
     - the victim of a miss is dirty
   * - ``res_victim_tag``
     - out
     - 27
     - E6
     - tag of a dirty victim
   * - ``res_prefetch_useful``
     - out
     - 1
     - E6
     - ``RD`` hit on a way whose prefetched bit was set
   * - ``wr_data``
     - in
     - 256
     - E3, E4
     - install data, beat 0 at E3 and beat 1 at E4, shared by all banks
   * - ``wr_check``
     - in
     - 32
     - E3, E4
     - check bits of the beat, 8 for each 64-bit word
   * - ``rd_valid``
     - out
     - 1
     - E7, E8
     - read beat of a ``RD`` hit or an evict, loaded at E6 and E7
   * - ``rd_data``
     - out
     - 256
     - E7, E8
     - corrected beat
   * - ``rd_status``
     - out
     - 2
     - E7, E8
     - 0 ok, 1 corrected, 2 uncorrectable
   * - ``rd_beat``
     - out
     - 1
     - E7, E8
     - beat number, 0 then 1
   * - ``cfg_demand_insert``
     - in
     - 2
     - E3
     - demand insertion value, taken with the lookup and used in the E4 to
       E5 stage
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``scan_in``
     - in
     - 6
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 6
     -
     - scan chain outputs

For an output the edge column gives the edge at which the spine captures it.
The bank accepts at most one operation every other cycle, which the spine
ensures. Results come only from lookups. Evicts and ``RD`` hits drive
``rd_``, and ``PF`` and ``WR`` lookups and installs do not. An install writes
beat 0 to the data macros at E5 and beat 1 at E6, and both beats' check bits
at E6. An operation that reads the tag row at E4 sees the row that the
previous operation in the bank wrote at E5, and the replacement state that it
wrote at E5.

After its reset the bank walks the 64 tag rows, one a cycle, and raises
``init_done`` when the walk ends. It ignores ``lk_valid`` until then.
