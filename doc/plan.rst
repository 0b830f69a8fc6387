Slice plan
==========

The slice ``l3_slice`` is one 128 KB slice of the shared L3 of an eight-core
processor, built in ASAP7 for one 800 MHz clock. Its spine queues the requests of
eight cores, arbitrates them by weights that follow each core's contention and
prefetch accuracy, encodes check bits and stages responses, fills and
writebacks. Four bank partitions of 32 KB hold tags, data and check bits. What
the ports and registers do is specified in the Slice interface. This plan gives
the structure, the layout and the budgets behind it, and derives the main sizes
and margins.

Every timing and power figure below that rests on the SRAM macros is an
estimate, because the kit gives the macros a typical view only. Such figures
are marked (est.).

Design
------

The design has two levels. The bank partition ``l3_bank`` is hardened once and
placed four times in ``l3_slice``. Its instances are ``u_bank_nw``,
``u_bank_ne``, ``u_bank_sw`` and ``u_bank_se``, for banks 0 to 3 of address bits
[10:9]. The sizing parameter ``QUEUE_DEPTH`` (2, and 1 to 3 allowed after the
first synthesis) sets the entries of each queue and of each core's fill queue.

.. list-table:: Spine units
   :header-rows: 1
   :widths: 22 30 48

   * - module
     - instance
     - function
   * - ``l3_req_in``
     - ``u_req_in``
     - two-entry skid buffer, flit decode, write-flit assembly, routing of
       ``CFG`` flits
   * - ``l3_cfg``
     - ``u_cfg``
     - configuration registers
   * - ``l3_queue``
     - ``queue[r].u_queue``, demand queue of core i at r = i and prefetch
       queue at r = 8 + i
     - ``QUEUE_DEPTH`` entries in age order, kept until the grant
   * - ``l3_inflight``
     - ``u_inflight``
     - in-flight table of 8 lookups, each held from its grant to a result
       that is not a retry, and the same-line check of requests written to
       the queues
   * - ``l3_fill_queue``
     - ``fill[i].u_fill_queue``
     - ``QUEUE_DEPTH`` entries that follow a miss from its result to its
       install and writeback
   * - ``l3_write_buffer``
     - ``u_write_buffer``
     - four lines of write data
   * - ``l3_counters``
     - ``u_counters``
     - contention and accuracy counters, effective weights
   * - ``l3_arbiter``
     - ``u_arbiter``
     - one grant a cycle, reservation table and credits
   * - ``l3_ecc_encode``
     - ``u_ecc_encode``
     - four (72,64) encoders on the write bus, poisoning and injection
   * - ``l3_fill_in``
     - ``u_fill_in``
     - one line of fill staging
   * - ``l3_rsp_out``
     - ``u_rsp_out``
     - response FIFO of 10 beats and the response port
   * - ``l3_wb_out``
     - ``u_wb_out``
     - writeback FIFO of 4 beats and the writeback port
   * - ``l3_miss_out``
     - ``u_miss_out``
     - miss port and its order FIFO of 2 x 8 x ``QUEUE_DEPTH`` fill-queue
       pointers
   * - ``l3_ring``
     - ``u_ring``
     - the two ring stages, 608 flops, neither reset nor gated
   * - ``l3_reset``
     - ``u_reset``
     - reset retiming and distribution to the spine and the banks

.. list-table:: Bank units
   :header-rows: 1
   :widths: 22 30 48

   * - module
     - instance
     - function
   * - ``l3_bank_control``
     - ``u_control``
     - input register, operation sequencing, init walk, ``res_`` register,
       kept ``lk_rsvd`` registers
   * - ``l3_tag_array``
     - ``u_tag``
     - tag macro behind ``l3_sram_tag`` (``u_tag/sram``), compare and victim
       state
   * - ``l3_repl``
     - ``u_repl``
     - RRIP and prefetched bits of 64 sets x 8 ways in 1,536 flops, one clock
       gate a set (``set_state[i].gate``)
   * - ``l3_data_array``
     - ``u_data``
     - data macros behind ``l3_sram_data`` (``data_macro[k].sram``, k 0 to
       7), check macros behind ``l3_sram_check`` (``check_macro[g].sram``, g
       0 and 1), four (72,64) decoders (``decode``) and the ``rd_`` register
   * - ``l3_clock_gate``
     - in each unit
     - wrapper of the kit's clock gate, test enable on ``scan_en``

Pipeline
--------

Edges are counted from the edge E0 at which the request port accepts the
request. A ``RD`` hit without contention runs as follows.

.. list-table:: Hit pipeline
   :header-rows: 1
   :widths: 8 22 70

   * - edge
     - register
     - work in the cycle before the edge
   * - E0
     - ``u_req_in``
     - flit arrives from the north pins (652 ps inside the slice)
   * - E1
     - queue entry
     - decode, queue select
   * - E2
     - bank request register, in-flight table entry
     - arbitration and reservation, grant, queue entry freed
   * - E3
     - bank input register
     - spine to bank pins (0.80 ns budget)
   * - E4
     - tag macro address
     - bank input to tag macro
   * - E5
     - tag row write, ``l3_repl``, beat-0 data and check addresses,
       ``res_`` register
     - tag read, compare, victim choice, replacement update, data macro
       address (about 850 ps (est.))
   * - E6
     - bank ``rd_`` register, beat-1 data addresses
     - data read and correction of beat 0
   * - E7
     - spine read-return register
     - bank pins to spine (0.80 ns budget)
   * - E8
     - response output register
     - response FIFO bypass
   * - E9
     - mesh stop
     - response pins to the mesh (560 ps budget)

The mesh samples beat 0 at E9 against a limit of E10, and beat 1 at E10. The
bound holds because every edge from E0 to E9 is one register stage, no stage
waits on another operation when the bank, the read-return path and the response
port are free, and the two bank crossings each have a whole stage (E2 to E3 and
E6 to E7). The one cycle of margin is kept for a retimed stage if a macro path
misses once the macros have real timing views.

The tag row has no write mask, so every operation reads its row at E4 and writes
the changed row at E5. A bank accepts one operation every other cycle, so the
next operation reads at the previous one's E6 or later and sees the write
without a bypass. The replacement state of the set is read by the registered
set index between E3 and E4 into 24 flops, and the update is computed and
written between E4 and E5. The previous operation in the bank writes at this
operation's E3 edge, so the early read already sees it. Reading one cycle
ahead of the plan's first version takes the 64-way read (about 300 ps) out of
the one-cycle loop, which is then tag read, compare, victim choice and RRIP
update, about 780 ps (est.).

Memories
--------

.. list-table:: Macros of one bank
   :header-rows: 1
   :widths: 20 8 14 58

   * - macro
     - count
     - size (um)
     - organization
   * - ``fakeram7_64x256``
     - 1
     - 33.25 x 46.8
     - tags and state, row = set, way w in bits [32w+31:32w] as three zero
       bits, 2-bit state and 27-bit tag
   * - ``fakeram_256x128``
     - 8
     - 16.72 x 84.0
     - data, ways 0 to 3 in macros 0 to 3 and ways 4 to 7 in macros 4 to 7,
       row = {set, way[1:0]}, macro k of a group holds line bits
       [128k+127:128k], so beat 0 is in macros 0 and 1 of the group and beat 1
       in macros 2 and 3
   * - ``fakeram_256x64``
     - 2
     - 16.72 x 42.0
     - check bits, macro 0 for ways 0 to 3 and macro 1 for ways 4 to 7, row =
       {set, way[1:0]}, beat 0 in bits [31:0] and beat 1 in [63:32]

The slice has 44 macros. A bank's macro area is 8 x 1,404.48 + 2 x 702.24 +
1,556.10 = 14,196 um2. The project writes the simulation model of each macro
because the kit ships none for the tag macro.

Floorplan
---------

Bank
~~~~

The bank outline is 114.048 x 259.2 um (29,561 um2), taller than wide. The
width is 66 x 1.728 um and the height 30 x 8.64 um. A multiple of 1.728 um is a
whole number of M1, M3 (36 nm), M5 (48 nm) and M7 (64 nm) pitches, and a
multiple of 8.64 um is a whole number of rows (270 nm) and M6 pitches (64 nm),
so a mirrored copy lands on every track. The outline was computed from the
first synthesis (1,348 um2 of standard cells, 2,697 flops), with the scan flops
and taps that replace and join them after the floorplan. Macros, cells and taps
then fill 53.5% of the core, against the starting target of 53%. The planning
figure of 2,400 um2 of cells would have needed 120.96 um. The outline is frozen
with the RTL.

The macros stand in three columns along the outer edge, each 3 x 84 = 252 um
tall. The first two columns hold data macros 0 to 5, and the third holds data
macros 6 and 7 and the two check macros. The kit puts the macro pins on the
macro's west edge, so in the bank master (placed R0 as the west bank) the macros
are placed MY with their pins toward the logic. Each column has a pin-access
channel on its pin side. Signals from the outer columns cross the inner ones on
M5 and M6, since the macros block only M1 to M4.

The tag macro and ``u_repl`` sit at mid-height next to the pin edge, so the
compare-to-update loop is short. The decoders sit between the read multiplexer
and the ``rd_`` pins. All bank pins (about 660) are on the spine-facing edge,
on M4 and M6.

Slice
~~~~~

``u_bank_nw`` and ``u_bank_sw`` are placed R0 on the west, and ``u_bank_ne`` and
``u_bank_se`` MY on the east, so every bank's pins face the spine. The channel
between the north and south banks is 8.64 um (12 um allowed), so the north banks
start at y = 267.84 um, a multiple of 8.64 um. The spine is 89.856 um wide (52 x
1.728 um). The slice outline is 317.952 x 527.04 um (0.168 mm2).

The spine width is set by the wires that cross the cut between the centre units
and the north banks.

.. list-table:: Vertical wires at the centre cut
   :header-rows: 1
   :widths: 60 40

   * - signal group
     - wires
   * - ring segment
     - 304
   * - request fan-out
     - 66
   * - write buffer to the encoders
     - 256
   * - two banks' ``rd_``
     - 520
   * - read return to the response FIFO
     - 272
   * - write bus (``wr_data``, ``wr_check``)
     - 288
   * - two banks' ``lk_`` and ``res_``
     - 186
   * - total
     - 1,892

In 89.856 um there are 1,872 M5 and 1,404 M7 tracks. With about a quarter of
them taken by power straps and the spine's own wiring, the cut fills about 80%
of the rest. A 70 um spine would have filled 99%.

The top routes only M7 over the banks, north-south, so every port lies within
the spine's x range. The north edge carries ``req_``, ``rsp_`` and ``ring_in``
(644 pins). The south edge carries ``ring_out``, ``miss_``, ``fill_``, ``wb_``
(918 pins) and ``clk``, ``rst_n``, ``scan_en``, ``scan_in`` and ``scan_out``
(103 pins). Pins are on M5 and M7. Each ``ring_out`` bit sits at the x of its
``ring_in`` bit, so slices abut. Counted from the die's first M5 track, the
north edge's ports take every third track and the south edge's the two tracks
between, so that where two slices abut no port meets a port of the other slice
on its layer. The pin stage fails when a pin lands off its track or meets
another slice's pin other than its ring partner.

The request input and the response output registers are held in a band at the
north edge of the spine, and fill staging, the writeback output registers, the
miss port and the reset's port register in a band 16 rows above the south edge.
Ring stage one sits in a band a third of the way down and stage two at two
thirds. The storage behind the ports (response and writeback FIFOs, write
buffer), the queues, arbiter and encoders are left to the placer, which puts
them between the bands by timing and wiring. An earlier floorplan that held
the storage in the north and south thirds as well fenced its logic out of the
bands and overflowed the global route along their edges.

Clocking
--------

The slice has one clock, ``clk``, with a period of 1.25 ns in ``func`` and 10 ns
in ``shift``. Its tree enters at the south edge and runs up the spine to the
four bank clock pins and the spine's registers. The top tree is balanced to the
insertion delay that the bank's timing view reports at its clock pin. Inside
the bank the macros are clocked from the register tree.

The input ports' budgets count from the mean clock arrival at the spine's
registers, and the hold check of an input path sets the reference's early edge
against the capturing register's late edge, with 5% derates on the whole tree.
The leaves and gates that clock only input capture registers therefore get a
clock buffer of their own, placed up the tree until those registers lead the
mean by about 25 ps. This takes the place of hold buffers on the data paths and
stays within the port-register skew limit.

The router's own crosstalk repair is turned off at the top. It buffered every
long net in the spine for sharper edges, about 12,300 buffers, while no slew,
capacitance or fanout limit was broken. The sign-off has no crosstalk check, so
coupling on the spine's long buses is not analysed.

Clock gates sit behind ``l3_clock_gate`` on the kit's gate, with ``scan_en`` as
test enable. ``u_repl`` has one gate a set. The spine gates its queue entries,
FIFO entries and write-buffer lines by the same rule, one gate for each register
group that loads under one enable. The ring stages are not gated, and neither
are the four banks' request registers, which load through an enable on the
free-running clock. Their enable settles from the arbiter's winner late in the
cycle, and a gate, which drives its registers through a subtree of the clock,
checked it against a clock some 150 ps ahead of the registers.

Power
-----

The bank uses M1 and M2 rails along the rows, M5 straps over cells and macros
(the macros' supply pins are M4 stripes), and M6 straps, which are its supply
pins. The top adds M7 straps that land on the banks' M6 straps, and an M8 and
M9 mesh fed at bump sites of 16 um on a 50 um pitch for each rail. M8 and M9
carry power only.

Static IR drop is limited to 2.5% a rail in all. Because the drops of the two
levels add, 0.7% is given to the bank and 1.8% to the top. For IR analysis every
data macro is counted as accessed at 5 mW and every check and tag macro at 3 mW,
so a bank's macros draw 8 x 5 + 2 x 3 + 3 = 49 mW (est.) and the slice's 196 mW
(est.). With the cells the slice is planned at about 1.6 W/mm2 (est.).

Sign-off adds these figures to the macros' own Liberty power. The bank's whole
run ``bank_second_pass`` gives 79.1 mW on its traffic test at TT, of which the
macros take 74.4 mW, and the slice's sign-off counts each bank at that figure.

The bumps of each rail stand on a 50 um grid, and the VDD grid is offset from
the VSS grid by 25 um in both directions, so that bumps of both rails stand over
every part of each bank. Both arrays take sites of one 25 um grid centred on
the die, VSS where column and row are even and VDD where both are odd. Each
bump feeds the M9 straps of its rail that lie under it over its whole 16 um.

.. list-table:: Bump arrays of the slice
   :header-rows: 1
   :widths: 16 28 28 28

   * - rail
     - columns (x, um)
     - rows (y, um)
     - bumps
   * - VSS
     - 7, from 8.976
     - 11, from 13.52
     - 77
   * - VDD
     - 6, from 33.976
     - 10, from 38.52
     - 60

M8 and M9 have seven straps of each rail to a bump pitch. Three straps of a rail
then lie under each of its bumps, and since seven is odd the other rail's
straps, half a strap pitch away, lie under its own bumps. Over a bank each rail
has an M7 strap every 5.504 um, and the outer straps stand 0.6 um inside the
bank's edges, so the bank's M6 pins carry their current at most 3.4 um sideways
to a strap of their rail. These straps take about a quarter of the M7 tracks
over a bank, where no signal was routed in the run below. The spine keeps sparse
M7 straps, since its signals need M7.

.. list-table:: Supply straps of the slice
   :header-rows: 1
   :widths: 22 14 14 50

   * - layer and area
     - width (um)
     - pitch (um)
     - first strap (um)
   * - M5, spine and channel
     - 0.216
     - 5.4
     - VSS at x = 2.7, VDD 2.7 further
   * - M6, spine and channel
     - 0.288
     - 10.8
     - VSS at y = 2.7, VDD 5.4 further
   * - M7, spine and channel
     - 0.544
     - 21.6
     - VSS at x = 5.4, VDD 10.8 further
   * - M7, over each bank
     - 0.544
     - 5.504
     - VSS 0.6 from the bank's west edge, VDD 2.752 further
   * - M8
     - 1.6
     - 7.142
     - VSS at y = 6.378, VDD 3.571 further
   * - M9
     - 1.6
     - 7.142
     - VSS at x = 1.834, VDD 3.571 further

Cuts between M6 and M7 stand on a 0.078 um pitch and cuts between M8 and M9 on
0.114 um, because the default via arrays break the deck's cut spacing.

In the run ``slice_ir``, with each bank at 49 mW and 211.9 mW in all (est.),
the slice's drop was 0.60% on VDD (4.19 mV) and 0.51% on VSS (3.60 mV), both at
the spine's north edge (est.). The banks' pins dropped at most 2.9 mV on VDD and
1.3 mV on VSS.

Timing budgets
--------------

Timing is signed off at SS, 0.63 V, 100 C, with 5% OCV, and hold also at FF.
The macros have only a typical view, so their arcs carry a 10% derate instead of
5%. Setup uncertainty is 38 ps and hold uncertainty 8 ps.

.. list-table:: Boundary budgets in func
   :header-rows: 1
   :widths: 40 20 40

   * - boundary
     - external delay
     - left inside (1.25 ns less delay and 38 ps)
   * - north ports ``req_``, ``rsp_``
     - 560 ps
     - 652 ps
   * - south ports ``miss_``, ``fill_``, ``wb_``, ``rst_n``
     - 500 ps
     - 712 ps
   * - ring segment
     - 440 ps
     - 772 ps
   * - bank inputs and outputs
     - 800 ps
     - 412 ps

The ring's port-to-stage paths need about 160 ps inside the slice (est.). The
bank budgets are checked once more by flat timing of the slice with extracted
parasitics across both levels.

In the grant cycle the spine also frees the table entry named by the result
register, picks a free entry and checks each requester's share. At global
route the longest of these paths runs from the result register through the
release of the entry and the share check, the eligibility of the queues, the
weighted round robin and the bank select to the enable of a bank request
register. The worst path of the
slice, with 63.5 ps, starts at the same register and runs through the
fill-queue match of the result to the miss port's order FIFO.

Scan
----

Every flop except those inside the macros is scanned. Chains are stitched by
location after placement, about 500 flops each. A bank has 6 chains on its own
``scan_`` ports, and the spine has 26, so the slice has 50. The spine had 24
chains until the in-flight table added 624 flops, which made them 538 and 539
flops long. Shift runs at 100 MHz.

Late change
-----------

After sign-off a second rule for promoting a prefetched line on a demand hit
arrives as an RTL patch to the bank, selected by ``lk_rsvd``. It lands in the
one-cycle replacement loop and is applied as an ECO on the signed-off bank with
the outline, pins and four placements unchanged and at most 3% of the bank's
instances changed. The plan prepares it three ways.

- ``lk_rsvd`` is carried in kept registers to the E4 to E5 stage, so the ECO
  needs no new flops in the loop.
- Spare gates and spare scan flops are placed beside ``u_repl``.
- The loop paths keep at least 10% of the period (125 ps) as slack. At about
  780 ps (est.) they have about 430 ps.

900 MHz grade
-------------

After release 1.0 the same block is built as a faster grade at 900 MHz
(1.111 ns). The grade implements the production function, the frozen RTL with
the late change, from the same patched sources that the ECO builds, as a new
layout of both levels. Its configurations are ``l3_bank_900`` and
``l3_slice_900``, and ``make signoff-900`` signs it off beside release 1.0,
whose configurations, target and recorded figures stay as they were.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - release 1.0
     - 900 MHz grade
   * - configurations
     - ``l3_bank``, ``l3_bank_eco``, ``l3_slice``, ``l3_slice_eco``
     - ``l3_bank_900``, ``l3_slice_900``
   * - function
     - frozen RTL, and the late change as an ECO
     - frozen RTL with the late change
   * - ``func`` period
     - 1.25 ns
     - 1.111 ns
   * - ``shift`` period
     - 10 ns
     - 10 ns
   * - port budgets, north, ring, south and ``rst_n``
     - 560, 440, 500 and 500 ps
     - 560, 440, 500 and 500 ps
   * - the bank's own port budget
     - 800 ps in and out
     - 800 ps in and out
   * - accessed 256x128 macro
     - 5 mW
     - 5.63 mW
   * - accessed 256x64 or 64x256 macro
     - 3 mW
     - 3.38 mW
   * - hit throughput
     - 256 bits a cycle, 25.6 GB/s
     - 256 bits a cycle, 28.8 GB/s

The port budgets keep their picoseconds, since the mesh stop is far and the
memory side's delay is mostly wire, which does not shrink with the period. The
slice therefore gives up the whole 139 ps inside: 513 ps remain from a north
port to its register, 573 ps on the south edge and 633 ps on the ring.
Everything else stays as released: the outlines, pin sides and positions, the
ring's x positions, the four bank placements and orientations, the bump plan,
the macros, ``QUEUE_DEPTH`` 2, the corners, 5% OCV, 38 ps and 8 ps of
uncertainty, the IR shares, the layers, SLVT at most 35%, the hit latency of at
most 10 cycles and the ring's exactly 2. Each macro's access power scales by
9/8.

Levers
~~~~~~

The released databases were first timed again under the grade's constraints
(run ``grade_900_retime``). Every setup slack falls by 139 ps. The bank meets
the grade as laid out, with +26.7 ps on its input ports, and the slice misses
by 60.6 ps at 550 endpoints, almost all register paths in the spine. The
levers were ranked from that spread.

#. Vt and drive. Swapping 1,009 cells on the failing paths to SLVT of the same
   footprint leaves 9 of the 550 failing, so the flow's own repair at the new
   period is the first lever, on a new layout of each level.
#. The clock of the bank request registers. Each of the four ``request`` gates
   sat high in the tree and led its registers by about 160 ps, so the
   arbiter's grant reached its enable late. The registers now load through an
   enable on the free-running clock (section Clocking).
#. Placement of units at their ports, worth about 6 ps on the failing paths.
#. The bank's budget split. No failing path depends on it, and the bank keeps
   800 ps in and out. The spine uses up to 770.5 ps of an input budget, so
   750 ps would leave a spine path short.
#. A pipeline change only where a path cannot close otherwise. A stage between
   E2 and E10 would lengthen the response credit loop and needs a deeper
   response FIFO, shifted reservations and a review of its own.

Coupling and the ring
~~~~~~~~~~~~~~~~~~~~~

Coupling is a larger share of a shorter period, and the top runs with the
router's own noise cures off, since they buffered every long net of the spine
whether its timing needed it or not. The grade's
slice is instead repaired against the router's coupling-aware delays, at global
routing and again on the routed layout, so that only paths that fail under
coupling are sized or buffered. The project's coupling check then times the
final layout of both grades with the same model.

The bank's own coupling check, added after release 1.1, found the grade's bank
short under the model by 12.6 ps of setup at SS, at ``u_data.rd_status[1]``,
and by 2.8 ps of hold at FF. The grade's flow therefore repairs the bank's
routed layout under coupling as well, with 10 ps of setup margin and 2 ps of
hold margin, and the grade's slice is built again on that bank. The slice's
repairs at global routing and on the routed layout read the bank's views
written under coupling, so that a path into or out of a bank carries both
halves' coupling. At global routing the slice repairs hold under coupling with
a margin of 10 ps. Coupled hold slack already allows for crosstalk, so the
margin pays mostly for the reference of the port budgets. Flat timing counts
them from a register that the banks' own registers pull earlier, 8.7 ps ahead
of the slice's own reference at FF, and without the margin flat hold at FF
failed by 5.6 ps (run ``grade_900_skew_hold``). With it, the registers that
capture the slice's inputs still missed by 1.2 ps, since sign-off's parasitics
also clock the south edge's leaves up to 13 ps later than the router's
extraction. The routed repair therefore gives those registers' clock pins
15 ps more hold uncertainty. Global routing gives the ring's first stage 20 ps
more only in a layout repaired without coupling. Under the model that margin
was paid twice: a ``ring_in`` bit took up to eight hold buffers, and a 1.0
slice's abutted ring missed setup under coupling by 21.8 ps.

Every slice configuration now repairs under the model, the 1.0 slice and its
ECO included, against its bank's views written under it. Laid out on this
revision's RTL with plain repairs, the 1.0 slice read -307.7 ps of setup under
the model on the write bus into ``u_bank_nw`` (run record ``waiting_order``).
The 1.0 bank and the ECO bank keep their released layouts, repaired without
the model.

The ring between two abutted slices is one path of this design's own halves,
stage 2 to ``ring_out`` in one slice and ``ring_in`` to stage 1 in the next.
Both must fit in one period less the setup uncertainty, 1,073 ps at 900 MHz,
and hold at FF, which no single slice's sign-off sees. The project's ring check
times that path on both grades.

Signal integrity of the 800 MHz part
------------------------------------

The sign-off timer applies no crosstalk. The project's coupling check stands
beside it and times each final layout with the router's coupling-aware delays,
which put a late edge off and bring an early edge sooner by the share of its
net's capacitance that couples to neighbours switching at the same time. These
delays are the router's own estimate and not a sign-off analysis. The banks of
the 1.0 flow were repaired without them, so ``l3_bank`` and ``l3_bank_eco``
meet sign-off and fail the coupling check, and both stand in the open list.

The 800 MHz part is the production function, ``l3_bank_800`` inside
``l3_slice_800``. Its bank is a second scripted ECO on the routed database of
``l3_bank_eco``, since the ECO bank itself misses hold at FF under the model.
Its slice is laid out anew by the 1.0 stage scripts with the grade's settings:
the repairs at global routing and on the routed layout run under the model,
against the bank's views written under it.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - ECO
     - 800 MHz part
   * - configurations
     - ``l3_bank_eco``, ``l3_slice_eco``
     - ``l3_bank_800``, ``l3_slice_800``
   * - database
     - the late change on the signed-off bank, and the slice's layout on the
       ECO bank
     - a second ECO on the routed database of ``l3_bank_eco``, and a slice
       laid out anew
   * - limits
     - the locked limits of release 1.0, at 1.25 ns
     - the same
   * - coupling check, setup at SS and hold at FF
     - the bank fails, open, and the slice meets
     - at least 0 ps on both levels, across the bank boundary and across the
       abutted ring
   * - changed instances, counted from the signed-off ``l3_bank``
     - 109
     - at most 351, with the late change's 109
   * - cells of the bank that no change touches
     - keep their places
     - keep their places

Cures
~~~~~

Each failing net of the bank is cured at its cause, and the cures are tried in
this order.

#. Routing alone. The victim, or the bits beside it, are routed again apart at
   double spacing, or moved to another layer, where the tracks allow.
#. The victim's driver, resized in place.
#. A repeater on the victim.
#. Last, the router's own cure, on the named nets only.

The blanket cure that release 1.0 turned off stays off. The bank's ECO moves no
cell that it does not change, and the part's netlists are proven equal to the
production RTL. Flat timing at FF must meet hold.

Up to release 1.2 the part's slice was cured the same way, by an ECO on
``l3_slice_eco`` within 3% of its placed cells. On the slice laid out again for
the repaired arbitration that ECO could not close (run record
``arbitration_waits``), so the slice is laid out anew instead.

Both halves of a boundary path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The coupling check also times each bank's final layout flat inside, with its
own constraints and port budgets, setup at SS and hold at FF, for ``l3_bank``,
``l3_bank_eco``, ``l3_bank_900`` and ``l3_bank_800``. That check allows the
bank's half of a path all of the bank's own slack, which the spine's half of a
path into the bank may already have taken. The slice's check and the slice's
cures therefore read bank views written from the bank's final layout under the
same model, and a path across the boundary carries the coupling of both halves.

The ring under coupling
~~~~~~~~~~~~~~~~~~~~~~~

Each half of the abutted ring path is held only to zero against its 440 ps
budget, and the coupling check's spoiled-input case shows 273 ps of coupling on
a ``ring_out`` half. The ring check therefore also times the slice's own
``ring_out`` into its own ``ring_in`` under the model, each ``ring_out`` bit's
coupled arrival and slew driving its ``ring_in`` half. A column of slices runs
at the clock of its slowest slice, and a grade slice may take a 1.0 slice's
place, although the two trees differ by about 31 ps at SS. Both orders of such
a pair are timed under the model at 1.25 ns, a 1.0 slice into a grade slice and
the reverse, each slice with its own clock arrival.

Bounding the model
~~~~~~~~~~~~~~~~~~

The cures and the check read the same model, so the model is bounded once by
the sign-off timer. On sign-off's parasitics of each final layout, the timer
times the cured paths and the 100 worst coupled paths with the coupling
capacitance of data nets counted twice for setup and not at all for hold. Clock
nets keep their coupling as extracted, since doubling it would also move the
capture clocks and bound nothing. This bound ignores timing windows, and for
setup the model, which only adds delay to a late edge, lies between it and the
plain figure by construction. For each path below zero under the bound, the run
record ``coupling_bound`` shows each victim's switching window against those of
its aggressors.
The bound is then taken again with only the aggressors whose windows overlap
the victim's counted twice, and the comparison fails wherever the model gives a
victim less delay than this refined bound.

Targets
~~~~~~~

``make signoff`` signs off ``l3_bank``, ``l3_bank_eco``, ``l3_slice`` and
``l3_slice_eco``, ``make signoff-900`` the grade, and ``make signoff-800`` the
800 MHz part, with its own rows in the open list and its own column in the
README, so that an open item of the part leaves the others as signed off. For
the bank's cures see the run record ``part_800``, and for the part's slice the
run records ``arbitration_waits`` and ``waiting_order``.

Derived sizes and margins
-------------------------

.. list-table:: Main figures
   :header-rows: 1
   :widths: 35 25 40

   * - figure
     - value
     - derivation
   * - bank macro area
     - 14,196 um2
     - section Memories
   * - bank utilization
     - 53.5% (target 53%)
     - section Floorplan, from the first synthesis
   * - spine cut
     - 1,892 wires, about 80%
     - section Floorplan
   * - hit latency
     - E9 (limit E10)
     - section Pipeline
   * - response credit loop
     - 10 beats
     - below
   * - in-flight table
     - 8 entries, 3 for one requester, 6 for one core
     - below
   * - one core's ``RD`` hits over four banks
     - one line every two cycles at ``QUEUE_DEPTH`` 1 or more
     - below
   * - bank pin-to-flop time
     - 412 ps
     - section Timing budgets
   * - replacement loop slack
     - about 430 ps (est.), 125 ps required
     - section Late change

The response FIFO's space is reserved at grant (E2). Beat 0 leaves at E9 and
beat 1 at E10. The credit return is registered before it crosses the spine,
because ``rsp_ready`` arrives 560 ps into the cycle, so beat 0's credit serves
the grant at E11 and beat 1's the grant at E12. With a ``RD`` grant every other
cycle, a grant finds the credits of its own line and of the four lines granted
in the 8 cycles before it still held, 5 x 2 = 10 beats. A FIFO of 10 beats
therefore sustains one beat a cycle with no beat to spare.

A queue entry is written at E1 and freed at its grant. The grant never reaches
the request port in the same cycle, so the entry takes a new request from the
next edge on, and a request that is granted at once holds its entry for two
cycles. The read-return path grants a ``RD`` every other cycle at most, so one
entry a queue keeps one core's ``RD`` hits at one line every two cycles, and
``QUEUE_DEPTH`` 2 leaves one entry for a request that waits on a busy bank.
An entry kept until the result at E6 would be held from E1 to E7, six cycles,
and two entries would carry two lines every six cycles (171 bits a cycle).

The in-flight table holds a lookup from its grant at E2 to its result at E6,
and the grant at E7 can take the entry again. At one lookup grant a cycle, the
lookups granted at five consecutive edges hold five entries. Three more hold
retried lookups, so up to three retried lookups leave the table its full grant
rate, and 8 entries give a 3-bit index. That index fills the entry field of
``lk_queue`` ({0, core, entry} for a lookup) and the owner field of a
fill-queue entry. One requester's ``RD`` hits at one every other cycle hold
three entries (granted at E2, E4 and E6 of the first), which sets the share of
a requester at 3. The share keeps the retried misses of one requester, which
wait for a memory round trip, from taking every entry and holding the lookups
of every other core. Two requesters that alternate ``RD`` and ``PF`` hits at
one request a cycle hold at most six entries.

A requester is one queue, so a core has two requesters and holds at most six
entries. Since a stream of ``RD`` hits needs the whole share, one retried
lookup of the same requester leaves the stream two entries, which carry two
lines every five cycles (204.8 bits a cycle) until that lookup completes. Retried lookups of other requesters do not slow the stream while
three entries stay free of them. Three requesters can still fill the table
with retried lookups, which then stops every queue until a fill returns. The
Slice interface, section Arbitration, states this as a limit of the design.
A smaller share would cost one core's 256 bits a cycle, and a table that
retried lookups could never fill would need 3 entries for each of the 16
requesters.

Installs and evicts take no table entry, since they are granted from the
install order and the evict order. A retried lookup waits only for an install
or a released fill-queue entry, and neither waits for the table, so a table
full of retried lookups always drains.

The table index that names a lookup at the bank is also the owner of the
fill-queue entry reserved at its grant. The owner is compared only while the
fill-queue entry is reserved, and the lookup's result ends that, with a miss
or ``WR`` hit taking the entry on and any other result returning it. From
then on the entry is named by its fill id, so a new lookup in the same table
entry from E7 on cannot be taken for the old one.

The same-line check of a request is made in the cycle before the edge at
which the request is written to its queue (E1). It takes the table entries
that are held and not freed by a result at that edge, the entries of its
queue that stay, and an older entry of its queue that is granted at that
edge, which then leaves the queue and is not yet in the table. For that one
the check takes the table entry that the grant takes. This case is the usual
one, since a request that is granted at once leaves at the edge at which the
next request of its core is written.

A core that offers a ``RD`` every cycle fills its demand queue and the input
buffer, because the read-return path takes a ``RD`` every other cycle. Each
request then waits two cycles for every older ``RD`` of its core ahead of it,
and its beat 0 reaches the mesh at E11, E13 and E15 at ``QUEUE_DEPTH`` 1, 2
and 3. The E10 bound of the Slice interface does not apply there, since older
lookups of the core are eligible.

Verification
------------

The slice testbench is written from the Slice interface and checks against a
transaction-level reference model. Every run checks each response, miss command
and writeback beat against the model, keeps the handshake rules of every
channel and stops on a watchdog. The sign-off takes at most twelve runs, so
``latency_ring`` holds two test procedures and ``retries`` holds four
(``pending_set``, ``same_set``, ``table_full`` and ``port_stall``), with a reset
before each but the first.

.. list-table:: Slice testbench runs
   :header-rows: 1
   :widths: 22 56 22

   * - run
     - what it checks
     - figure
   * - ``workload``
     - sustained hits from every core over every bank, no idle response
       cycle in the window, 256 bits a cycle, power activity
     - ``hit_bits_per_cycle``
   * - ``one_core``
     - one core's hits over the four banks at one request a cycle, measured
       over the same window as ``workload``
     - ``one_core_bits_per_cycle``
   * - ``latency_ring``
     - uncontended hits in every bank within E10, then the ring segment's
       delay of exactly two edges through a reset
     - ``hit_latency_cycles``, ``ring_latency_cycles``
   * - ``miss_fill``
     - misses, fills, dirty writebacks, refetches, fills held back by
       ``fill_ready``
     -
   * - ``writes``
     - write misses and hits, acknowledges, dirty victims with the miss and
       writeback ports stopped, and the installs of every fill-queue entry
       of each core after another core's miss with a dirty victim
     -
   * - ``errors``
     - injected single and double errors, poisoned and corrected fills,
       evicted error lines fetched again
     -
   * - ``config``
     - insertion value, configuration packets among requests, demand
       weights, reset weights and contention seen in the grant share
     -
   * - ``backpressure``
     - random stalls on every channel and long stops of one channel
     -
   * - ``reset``
     - reset alone, in traffic, from a random state, in each flit of a
       write, and the first request after each
     -
   * - ``prefetch_flood``
     - demand hits beside a prefetch flood, alternating ``RD`` and ``PF``
       hits with ``req_ready`` high, the prefetch weight in the share of one
       bank, and a core made accurate by more than 4096 useful hits in one
       epoch
     -
   * - ``retries``
     - ``pending_set``: pending ways, retries and their wake-up, and hits of a
       core with a full fill queue. ``same_set``: back-to-back lookups to one
       set, writeback order, same-line order and a replacement sweep.
       ``table_full``: retried misses of three requesters fill the in-flight
       table, one core holds three in each of its queues, other cores' hits
       pass the last free entry at one grant every five cycles and wait while
       none is free, and a core that waits retried through an epoch ends it
       uncontended. ``port_stall``: a requester at its share with a full
       demand queue, flits that pass one waiting read, the port and a ``CFG``
       flit stopped behind two until a fill returns, a ``WR`` header behind
       one, and the order of one line through the drain.
     -
   * - ``fill_under_hits``
     - the fill of a ``RD`` miss of core 7 while the other seven cores stream
       hits, in 16 phases over every bank, beat 0 and ``fill_ready`` within
       F+12 of the Slice interface, section Latency and throughput
     -

``make check-depths`` builds the testbench again at ``QUEUE_DEPTH`` 1 and 3 and
runs every run. A run that fails at one of these depths must stand in
``tb/pending`` under the key ``depths:DEPTH:RUN``, with the message of its
``ERROR`` lines quoted first in its cause. The check fails on any other failing
run, on a listed run with an error line that lacks the message, and on a listed
run that passes.

The wait bench (``l3_slice_waits_tb``) is a second bench of the slice, written
from section Arbitration of the Slice interface, and the sign-off runs it
beside the slice testbench. Its runs hold a waiting read to a bound on the
younger reads that pass it. ``make check-waits`` runs them at ``QUEUE_DEPTH``
1, 2 and 3.

.. list-table:: Wait bench runs
   :header-rows: 1
   :widths: 22 78

   * - run
     - what it checks
   * - ``starved_read``
     - With every weight at its reset value, cores 0 to 6 send ``RD``, ``WR``
       and ``PF`` hits to four lines of one set for 20,000 edges while
       ``rsp_ready`` is high for 1 to 5 edges and low for 50 to 900. A waiting
       ``RD`` may be passed by at most 54 younger reads of other cores, the
       wait of section Arbitration for six other cores' demand requesters at
       weight 4 doubled by contention, 8 each and one more.
   * - ``zero_weight_read``
     - As ``starved_read`` for 40,000 edges, with core 7 sending as well and
       its demand weight written to 0 first. Each ``RD`` of cores 0 to 6 is
       held to the same 54 reads. Reads of core 7 may wait and are not judged.
   * - ``retried_read``
     - Core 2 sends ``RD`` misses to new lines with every ready high and each
       ``FETCH`` answered 40 edges later, so that reads are retried for want
       of a fill-queue entry. A read may be passed by at most 8 younger reads
       of its own core.

The bank testbench is written from the Slice interface, section Bank partition
interface, and drives the bank's ports alone. It keeps a model of every way
(state, tag, replacement value, prefetched bit, data and check bits) and checks
every result and read beat. Its runs are ``init``, ``basic``, ``tags``,
``ecc``, ``replacement``, ``prefetch``, ``retry``, ``traffic``, ``crowded`` and
``reset``. Errors are stored through ``wr_check``, and ``traffic`` gives the
bank's power activity.

Two protocol models,
one of the messages and one of the bank pipeline, check ownership, data, order
and deadlock. Their results are listed in the Design review, section Protocol
models.

Surviving mutants
~~~~~~~~~~~~~~~~~

The sign-off's mutation draw leaves five survivors over both levels. Each was
planted by hand and traced, and none of them changes a value at the ports that
its bench drives, so no test of those ports can catch it.

.. list-table:: Surviving mutants
   :header-rows: 1
   :widths: 10 34 56

   * - level
     - mutant
     - why the ports do not show it
   * - bank
     - the tag macro's clock inverted
     - Every macro input comes from rising-edge registers, and the macro reads
       a row before it writes it, so each access moves half a cycle with the
       same values. Every bank output matched the design's at every edge of
       all ten bank runs, at seeds 1, 2 and 3.
   * - bank
     - ``res_way`` of a retried lookup that hits
     - The Slice interface leaves ``res_way`` undefined on a retry (section
       Bank partition interface), and the mutant differs from the design only
       there.
   * - slice
     - in bank NE, the corrector of data bit 51 of word 3 held off
     - Error injection reaches only word 0 of each beat. Word 3 reads back with
       a syndrome of zero or that of a poisoned word, neither of which selects
       bit 51 with the mutant's bit 4 forced.
   * - slice
     - the release of fill-queue entry 1 of core 7 ignoring its pending evict
     - An entry installs only after its evict is done, and only a new result,
       which also ends the install, sets the evict again, so the removed term
       is always zero when it is read.
   * - slice
     - in bank SE, lookups accepted before ``init_done``
     - The spine takes no request and no fill until all four banks have
       raised ``init_done``, so no lookup reaches a bank during its
       invalidation walk.

Status
------

The first synthesis gave 7,785 cells for a bank (2,697 flops), about a third
of the requirements' planning figure of 22,000, with every function at full
size. Placed and routed with scan, the clock tree and hold buffers, a bank has
11,733 cells (run ``bank_second_pass``). With the in-flight table the top
synthesizes to 32,890 cells at ``QUEUE_DEPTH`` 2 (12,918 flops), against 20,000
planned, and it synthesized to 31,772 cells (12,294 flops) before the table.
Most of the top is flops that the interface fixes: the response FIFO (2,720), the write buffer (2,048), the
writeback FIFO, fill staging, the ring (608) and the queues.

Planned sizes
~~~~~~~~~~~~~

The requirements call every cell count an estimate until trial synthesis, so
the planned sizes are now the trial counts. A bank is planned at 7,785 cells
synthesized and about 11,700 placed, and the top at 32,890 synthesized. The
size limits are ceilings at about twice these counts, 16,000 cells for a bank
and 64,000 for the top. Four banks and the top were planned at about 108,000
placed cells in all.

Queue depth
~~~~~~~~~~~

A trial synthesis at each queue depth gave 27,566 cells at depth 1, 32,890 at
depth 2 and 39,188 at depth 3 with the in-flight table, against 24,650, 31,772
and 37,427 before it. Depth 1 comes nearest the planned 20,000, but the
throughput target is stated for depth 2, and the design keeps ``QUEUE_DEPTH``
at 2.

Depth 1 reaches 256 bits a cycle in the workload and one-core runs on the
in-flight table, and meets the hit and install bounds. Every bench run passes
at depths 1, 2 and 3 (``make check-depths``). Two runs had assumed two entries
a core. The pending-set run gave one core two misses whose fills the
testbench's memory side held, and waited for the fill of the second before it
released the first. At depth 1 the second miss has no fill-queue entry and
sends no ``FETCH`` until the first is installed, so such a memory side breaks
the rule of the Slice interface, section Fill channel, and the run now holds
at most one miss a core there. The config run keeps two reads of every core
outstanding. At depth 1 the second read of a core waits at the request port,
which admits flits in arrival order, so a higher weight cannot raise a core's
share. The Slice interface, section Arbitration, states this, and the run
checks it at depth 1.

The reset-weight check of the config run measured its share right after a
reset, with every line cold, so misses rather than the weight set the share
(0.156 against 0.157 at depth 3). The run now reads its lines once before it
measures, as its first weight check already did, and measures 0.196 at depth 3
and 0.203 at depth 2 against the unchanged threshold.

The RTL is frozen at commit ``cccc768``. From there on an RTL change needs a
reason from a report, a review or a failing test, and the bank outline of
114.048 x 259.2 um and the slice outline of 317.952 x 527.04 um are fixed with
it.

The timing and power figures marked (est.) rest on the typical-only macro
views.
