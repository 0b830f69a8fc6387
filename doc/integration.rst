Integration notes
=================

The slice ``l3_slice`` is a hard block of 317.952 x 527.04 um for one place in a
column of eight slices on the coherent mesh. It has one clock, one synchronous
reset and no analog supply. It holds four instances of the hardened bank
partition ``l3_bank``. What the ports do is specified in the Slice interface,
and the structure behind them in the Slice plan. These notes give what the chip
must do around the slice, and what the hand-off views contain.

Layout figures below are read from the final layouts of both levels at the
current revision. Sign-off figures are those of run ``waiting_order``.

Outlines and pins
-----------------

.. list-table:: Outlines
   :header-rows: 1
   :widths: 16 20 18 18 28

   * - block
     - outline (um)
     - pin edge
     - pin layers
     - routing and supply
   * - ``l3_slice``
     - 317.952 x 527.04
     - north and south
     - M5 and M7
     - signals on M1 to M7, supply mesh on M8 and M9
   * - ``l3_bank``
     - 114.048 x 259.2
     - east (the spine side)
     - M4 and M6
     - signals on M1 to M6, supply pins on M6

The slice has 1,665 signal pins, 644 on the north edge and 1,021 on the south
edge, all within x = 124.624 to 202.640 um, inside the spine (x = 114.048 to
203.904 um). The channel ports are on M5, with pins of 0.024 x 0.084 um. The
ring segment, ``clk``, ``rst_n`` and the scan ports are on M7, with pins of
0.032 x 0.070 um. The x values below are pin centres.

.. list-table:: Pins of l3_slice
   :header-rows: 1
   :widths: 12 40 12 36

   * - edge
     - ports
     - layer
     - x (um)
   * - north
     - ``ring_in``
     - M7
     - 124.624 to 187.024
   * - north
     - ``rsp_data``, ``rsp_hdr``, ``rsp_ready``, ``rsp_valid``
     - M5
     - 132.636 to 176.556
   * - north
     - ``req_data``, ``req_ready``, ``req_valid``
     - M5
     - 176.700 to 187.212
   * - south
     - ``ring_out``
     - M7
     - 124.624 to 187.024
   * - south
     - ``wb_data``, ``wb_hdr``, ``wb_ready``, ``wb_valid``
     - M5
     - 133.884 to 156.012
   * - south
     - ``miss_data``, ``miss_ready``, ``miss_valid``
     - M5
     - 156.060 to 161.340
   * - south
     - ``fill_data``, ``fill_hdr``, ``fill_ready``, ``fill_valid``
     - M5
     - 161.388 to 183.804
   * - south
     - ``clk``, ``rst_n``, ``scan_en``
     - M7
     - 188.048, 188.176, 188.304
   * - south
     - ``scan_in[0..49]``
     - M7
     - 188.432 to 195.472
   * - south
     - ``scan_out[0..49]``
     - M7
     - 195.600 to 202.640

The bank master is drawn as the west bank, with its 659 signal pins on its east
edge, 405 on M4 and 254 on M6. The slice places it at four positions, and the
east copies are mirrored about the vertical axis so that every bank's pins face
the spine.

.. list-table:: Bank placements in l3_slice
   :header-rows: 1
   :widths: 25 35 40

   * - instance
     - origin (um)
     - orientation (DEF)
   * - ``u_bank_sw``
     - (0, 0)
     - N
   * - ``u_bank_nw``
     - (0, 267.84)
     - N
   * - ``u_bank_se``
     - (203.904, 0)
     - FN
   * - ``u_bank_ne``
     - (203.904, 267.84)
     - FN

Abutment
--------

Slices stack north to south, all placed N at the same x, and abut edge to edge.
The south edge of one slice then lies on the north edge of the slice below it.

Ring segment
~~~~~~~~~~~~

The 304-bit ring segment enters as ``ring_in`` on the north edge and leaves as
``ring_out`` on the south edge. Bit i of both stands at the same x, so
``ring_out[i]`` of one slice meets ``ring_in[i]`` of the slice below it without
routing. The ``ring_in`` pins span y = 526.970 to 527.040 um and the
``ring_out`` pins y = 0 to 0.070 um. The bits stand on a pitch of 0.192 um
(three M7 tracks) in six runs, which leave out the spine's M7 supply straps at
x = 135.0, 145.8, 156.6, 167.4 and 178.2 um.

.. list-table:: Ring pin positions (x of ring_in[i] and ring_out[i])
   :header-rows: 1
   :widths: 25 25 25 25

   * - bits
     - first bit (um)
     - last bit (um)
     - pitch (um)
   * - 0 to 51
     - 124.624
     - 134.416
     - 0.192
   * - 52 to 103
     - 135.568
     - 145.360
     - 0.192
   * - 104 to 155
     - 146.320
     - 156.112
     - 0.192
   * - 156 to 207
     - 157.072
     - 166.864
     - 0.192
   * - 208 to 259
     - 167.824
     - 177.616
     - 0.192
   * - 260 to 303
     - 178.768
     - 187.024
     - 0.192

The segment takes exactly two cycles through the slice, and its flops are
neither reset nor gated.

A column of slices runs at the clock of its slowest slice. A 900 MHz grade
slice may sit above or below a slice of the 1.0 configuration at 1.25 ns. The project's
check ``check-ring-mixed`` times both orders under the 1.0 constraints, each
slice on its own layout with its own bank views and its own clock arrival,
plainly and with the router's coupling-aware delays. It takes both ``clk``
pins to see the edge at the same time. Run ``waiting_order`` read these
worst slacks.

.. list-table:: Mixed pairs at 1.25 ns, worst slack
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - upper into lower slice
     - setup at SS, with coupling
     - hold at FF, with coupling
     - setup at SS, plain
     - hold at FF, plain
   * - ``l3_slice`` into ``l3_slice_900``
     - 56.2 ps (bit 151)
     - 133.8 ps (bit 0)
     - 360.9 ps
     - 192.9 ps
   * - ``l3_slice_900`` into ``l3_slice``
     - 229.3 ps (bit 33)
     - 35.7 ps (bit 297)
     - 506.7 ps
     - 106.9 ps

The plain figures are the same check's, on the router's extraction without
coupling. A chip tree that balances each slice to its own views brings the two
``clk`` pins about 80 ps apart at SS, since the two trees differ by that much
(543.0 against 462.0 ps). Each layout is extracted alone, so couplings across
the boundary between two slices are not seen.

Other ports
~~~~~~~~~~~

The channel ports of the two edges take disjoint M5 tracks, so that no port of
one slice meets a port of the other where slices abut. The M5 tracks stand at
x = 0.012 + 0.048k um, with k counted from the die's first track. The north
ports take the tracks whose k is a multiple of three, and the south ports the
two tracks between. On M7 the north edge has only the ring pins, and the south
edge's ``clk``, ``rst_n`` and scan pins lie east of the last ring bit. The pin
stage fails if a north pin shares its layer and x with any south pin other than
the ``ring_out`` bit of the same index.

Power grid and bumps
--------------------

The bank has M1 and M2 rails along its rows, M5 straps and M6 straps. Its M6
straps run over its whole width and are its supply pins. The slice adds its own
rails and its M5, M6 and M7 straps over the spine and the channel between the
north and south banks, M7 straps over each bank that land on the bank's M6
pins, and an M8 and M9 mesh. M8 and M9 carry power only.

.. list-table:: Supply straps
   :header-rows: 1
   :widths: 30 14 14 42

   * - layer and area
     - width (um)
     - pitch (um)
     - first strap (um)
   * - bank M5
     - 0.12
     - 5.4
     - VSS at x = 2.7, VDD 0.192 further
   * - bank M6 (pins)
     - 0.288
     - 4.32
     - VSS at y = 1.08, VDD 0.384 further
   * - slice M5, spine and channel
     - 0.216
     - 5.4
     - VSS at x = 2.7, VDD 2.7 further
   * - slice M6, spine and channel
     - 0.288
     - 10.8
     - VSS at y = 2.7, VDD 5.4 further
   * - slice M7, spine and channel
     - 0.544
     - 21.6
     - VSS at x = 5.4, VDD 10.8 further
   * - slice M7, over each bank
     - 0.544
     - 5.504
     - VSS 0.6 from the bank's west edge, VDD 2.752 further
   * - slice M8
     - 1.6
     - 7.142
     - VSS at y = 6.378, VDD 3.571 further
   * - slice M9
     - 1.6
     - 7.142
     - VSS at x = 1.834, VDD 3.571 further

Pitches are those of one rail.

The slice is fed by bumps of 16 um on a 50 um pitch for each rail. The VDD
array is offset from the VSS array by 25 um in both directions, and both arrays
are centred on the die. Each bump stands over three M9 straps of its rail and
feeds them over its whole 16 um.

.. list-table:: Bump arrays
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

The slice has 137 bumps. Static IR drop is limited to 2.5% a rail over both
levels, of which 0.7% is the bank's share and 1.8% the slice's, measured from
the bumps.

Clock
-----

``clk`` enters at the south edge on M7 and runs up the spine to the spine's
registers and the four bank clock pins. The chip tree is balanced to the
slice's insertion delay, which the Liberty views give as the minimum and
maximum clock tree path of ``clk`` against the input transition. Every port
budget counts from the mean clock arrival at the slice's registers.

The registers that capture the slice's inputs are clocked ahead of the mean by
about 25 ps, so that an input's minimum delay of 0 holds without hold buffers
on every port bit. The ring's first stage shares its clock leaves with other
registers and is not clocked ahead. The sign-off limit on the distance of any
port register from the mean is 62.5 ps.

.. list-table:: Clock at the registers in run waiting_order
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - block
     - corner
     - mean arrival at its registers
     - port registers, worst distance from the mean
     - clock slew, worst at a register
   * - ``l3_slice``
     - SS
     - 543.0 ps
     - 58.2 ps
     -
   * - ``l3_slice``
     - TT
     - 414.9 ps
     - 42.0 ps
     - 36.1 ps
   * - ``l3_slice``
     - FF
     - 341.1 ps
     - 32.5 ps
     -
   * - ``l3_bank``
     - SS
     - 205.0 ps
     - 22.0 ps
     -
   * - ``l3_bank``
     - TT
     - 149.9 ps
     - 17.2 ps
     - 42.8 ps
   * - ``l3_bank``
     - FF
     - 119.0 ps
     - 15.8 ps
     -

The slice's figures are those of the spine's registers, counted from the
slice's ``clk`` pin, with the banks timed by their views. The bank's figures
count from the bank's own ``clk`` pin. The spread of all register arrivals that
the sign-off reports is 95.6 ps in the slice and 41.5 ps in the bank. Clock
slew is judged at TT only.

Port budgets
------------

Every port is registered inside the slice, and no output depends
combinationally on an input. The chip must meet these external delays in
``func`` (1.25 ns). In ``shift`` (10 ns) the functional ports keep the same
budgets. The slice's constraints drive every input from a ``BUFx2_ASAP7_75t_L``
and load every output with 4 fF, and the ring ports with 2 fF.

.. list-table:: Port budgets of l3_slice
   :header-rows: 1
   :widths: 15 45 20 20

   * - edge
     - ports
     - input delay
     - output delay
   * - north
     - ``req_valid``, ``req_data``, ``req_ready``, ``rsp_valid``,
       ``rsp_data``, ``rsp_hdr``, ``rsp_ready``
     - 560 ps
     - 560 ps
   * - north
     - ``ring_in``
     - 440 ps
     -
   * - south
     - ``ring_out``
     -
     - 440 ps
   * - south
     - ``miss_``, ``fill_`` and ``wb_`` channels
     - 500 ps
     - 500 ps
   * - south
     - ``rst_n``
     - 500 ps
     -
   * - south
     - ``scan_in``, ``scan_out``
     - 250 ps
     - 250 ps

The minimum external delay is 0 on every port. The scan budget of 250 ps holds
in both modes, because the last register of each chain also drives its
``scan_out`` in ``func``. ``scan_en`` is static in each mode and has no budget.

Bank partition budgets
~~~~~~~~~~~~~~~~~~~~~~

The slice gives every bank port the same budget. The spine's wires to and from
a bank may take 800 ps of the cycle, which leaves the bank 412 ps from pin to
register after the setup uncertainty of 38 ps. The budgets count from the mean
clock arrival at the bank's registers.

.. list-table:: Partition budgets of l3_bank
   :header-rows: 1
   :widths: 40 12 12 36

   * - ports
     - input delay
     - output delay
     - minimum
   * - ``lk_``, ``cfg_demand_insert``, ``wr_data``, ``wr_check``,
       ``rst_n``, ``scan_in``
     - 800 ps
     -
     - 0
   * - ``res_``, ``rd_``, ``init_done``, ``scan_out``
     -
     - 800 ps
     - 0

The budgets are timed against ``clk`` at 1.25 ns in ``func`` and at 10 ns in
``shift``. The hand-off file ``l3_bank_budgets.sdc`` holds the clock and these
port delays for ``func``. Their reference pin is the bank register whose clock
arrives nearest the mean.

Timing of both levels
~~~~~~~~~~~~~~~~~~~~~

Flat timing times the slice with every bank as its netlist and its extracted
parasitics under each instance, at SS for setup and hold and at FF for hold, in
both modes. Its reports are part of the hand-off. The slice is routed without
the router's crosstalk repair, and its sign-off has no crosstalk check.

Scan
----

The slice has 50 scan chains, with ``scan_in`` and ``scan_out`` on the south
edge. Every functional flop is scanned, the ring stages included. The spare
flops that each bank keeps for ECOs and the SRAM macros are not. Chain n runs
from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 25 run in the spine, and
chains 26 + 6b to 31 + 6b run through bank b alone (0 ``u_bank_nw``, 1
``u_bank_ne``, 2 ``u_bank_sw``, 3 ``u_bank_se``) on the bank's own
``scan_in[0..5]`` and ``scan_out[0..5]``.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 22 34 44

   * - chains
     - flops
     - inverting
   * - 0 to 25 (spine)
     - 497, or 496 in chains 0, 6, 13 and 19
     - all but chains 0, 6, 13 and 19
   * - 26 to 49 (banks)
     - 449 in bank chains 0, 2 and 4, 450 in 1, 3 and 5
     - bank chains 0, 2 and 4 of every bank

An inverting chain delivers at ``scan_out`` the complement of each bit shifted
in at ``scan_in``. The longest chain takes 497 shifts. These lengths are those
of the final netlists of both levels, on which the scan shift simulation passed
on every chain.

Chains are stitched by location after placement and again after the clock tree,
so the order of the flops along each chain is the order of the stitched
netlist. The DEF carries no scan chain section.

In ``shift`` mode ``scan_en`` is high and the clock runs at 100 MHz. ``scan_en``
is also the test enable of every clock gate, so every register shifts. In
``func`` ``scan_en`` is held low. The slice has no other test mode pin.

Reset and initialization
------------------------

``rst_n`` is active low and synchronous to ``clk``. Its reset domain holds the
slice, the request and response interfaces of the mesh stop, and the memory
side's interface, which must all be reset together. It must be sampled low at
16 or more consecutive edges. The slice retimes it in two stages, and any
transfer at an edge at which ``rst_n`` is low is void on both sides.

With edge a the first edge at which ``rst_n`` is sampled low and edge h the
first at which it is sampled high again, the sequence is as follows.

#. From edge a+3, ``req_ready``, ``fill_ready``, ``rsp_valid``,
   ``miss_valid`` and ``wb_valid`` are low.
#. After edge h every bank invalidates its 64 sets, one a cycle.
#. ``req_ready`` and ``fill_ready`` are high at edge h+80 at the latest (about
   h+70 by design). The cache is then empty, and the first flit accepted is
   decoded as a header.

A reset abandons outstanding misses, so the memory side must drop every
``FETCH`` it has not answered and every writeback line it has not fully
received. The memory's stored contents are outside the domain. The ring
segment is not in the domain and keeps shifting.

Memory side
-----------

The memory side must do the following, or the slice can return wrong data or
stall.

- Answer a ``FETCH`` that follows a ``WRITEBACK`` of the same line with the
  written data, waiting for the writeback beats if they have not arrived.
- Store the status of each writeback beat with the line, and return it as the
  fill status of that beat when the line is fetched again.
- Send the two fill beats of a line beat 0 then beat 1, with no beat of another
  line between them, and with the fill id of the ``FETCH`` in ``fill_hdr``.
- Send a fill only for an outstanding ``FETCH``, and mark a fill of an address
  it cannot serve as bad request.
- Raise ``miss_ready`` and ``wb_ready`` without waiting for the slice to accept
  a fill. A staged fill can wait for the writeback of a victim in its set.

The mesh stop inserts the slice's number in address bits [8:6] of every miss
command, since the slice sends them as zero. It must raise ``rsp_ready``
without waiting for the slice to accept a request, send the eight data flits of
a ``WR`` with no other flit between them, and match responses by core and
transaction tag.

Configuration at boot
---------------------

After reset the configuration registers hold their reset values (demand weight
4 and prefetch weight 2 for every core, contention threshold 64, accuracy
threshold 4, epoch length 1024, demand insertion value 2, error injection off),
and the slice runs with them. Boot software changes them by ``CFG`` flits on the
request channel once ``req_ready`` is high. A ``CFG`` flit gets no response.
It takes effect within two cycles of its acceptance, before any later request
is granted. The error-injection register is for test only and must stay at zero
in normal operation.

Hand-off views
--------------

``make handoff`` writes the final databases and views of both levels, those
of the ECO bank and the slice on it, and those of the 900 MHz grade into
``build/handoff``, or into the folder
that ``HANDOFF`` names. It lists every file with its SHA-256 checksum in
``contents.sha256``. It stops if a file is missing or if a flat timing report
is older than either level's final netlist.

.. list-table:: Hand-off contents
   :header-rows: 1
   :widths: 34 66

   * - file
     - content
   * - ``l3_bank/l3_bank.odb``, ``l3_slice/l3_slice.odb``
     - the final database of each level
   * - ``l3_bank/l3_bank.gds``, ``l3_slice/l3_slice.gds``
     - the layout, the slice with the four banks merged
   * - ``l3_bank/l3_bank.lef``, ``l3_slice/l3_slice.lef``
     - outline, signal pins, supply pins and obstructions on every occupied
       layer
   * - ``*_slow.lib``, ``*_typical.lib``, ``*_fast.lib``
     - a model of the port timing for each corner (SS at 0.63 V and 100 C,
       TT at 0.70 V and 25 C, FF at 0.77 V and 0 C)
   * - ``l3_bank/l3_bank.v``, ``l3_slice/l3_slice.v``
     - the netlist with scan stitched, the slice's with four ``l3_bank``
       instances
   * - ``l3_bank/l3_bank.spef``, ``l3_slice/l3_slice.spef``
     - the parasitics of the level's own wires, one file for every corner,
       since the kit has one set of extraction rules
   * - ``l3_bank/l3_bank.sdc``, ``l3_slice/l3_slice.sdc``
     - the ``func`` constraints as read behind the clock tree, with the port
       delays at their reference pin
   * - ``l3_bank/l3_bank_budgets.sdc``
     - the bank's partition budgets (section Bank partition budgets)
   * - ``reports/flat_timing_<mode>_<corner>.rpt``
     - the flat timing of both levels, with ``<mode>`` ``func`` or ``shift``
       and ``<corner>`` ``slow`` or ``fast``
   * - ``eco/l3_bank/*``, ``eco/l3_slice/*``
     - the same files for the ECO bank and the slice on it, the budgets
       included (section ECO bank)
   * - ``grade_900/l3_bank/*``, ``grade_900/l3_slice/*``,
       ``grade_900/reports/*``
     - the same files for the 900 MHz grade, its bank's budgets and its flat
       timing reports (section 900 MHz grade)

The ``shift`` constraints differ from the ``func`` ones only by the period of
10 ns and by ``scan_en`` held high.

ECO bank
--------

The ECO bank carries the late change of the promotion rule, which ``lk_rsvd``
selects. It has the bank's outline, pins and LEF, takes the same four
placements, and its views have the same names. Its netlist, database, GDS,
timing views and parasitics differ. Its partition budgets are those of the
bank.

.. list-table:: Sign-off of the ECO bank in run release_1.0
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - SS
     - TT
     - FF
   * - mean clock arrival at its registers
     - 205.0 ps
     - 150.0 ps
     - 119.0 ps
   * - port registers, worst distance from the mean
     - 22.1 ps
     - 17.3 ps
     - 15.9 ps
   * - setup slack in ``func``
     - +162.9 ps
     - +237.2 ps
     - +271.3 ps
   * - hold slack in ``func``
     - +22.2 ps
     - +15.6 ps
     - +8.3 ps

In the same run its static IR drop was 0.35% on VDD and 0.37% on VSS, with the
bank at 79.1 mW at TT.

The slice on the ECO bank keeps the slice's own database, netlist, outline and
pins. Its GDS merges the ECO bank's layout, and its timing views and
constraints rest on the ECO bank's Liberty views. The hand-off holds both under
``eco/l3_bank`` and ``eco/l3_slice``. The flat timing reports in the hand-off
are those of the closed design alone.

900 MHz grade
-------------

The 900 MHz grade is the same block at a ``func`` period of 1.111 ns, with the
late change of the promotion rule in every bank. Its bank and slice keep the
outlines, pin names, sides and positions, the ring's x positions, the four bank
placements and the bump plan of release 1.0, so a grade slice takes a 1.0
slice's place and abuts either grade. Everything drawn inside is new: the
netlists, databases, GDS, timing views and parasitics of both levels differ
from 1.0's.

Port budgets and partition budgets keep their picoseconds (sections Port
budgets and Bank partition budgets), now against 1.111 ns. The chip must meet
the same external delays at the grade's period, and the bank keeps 800 ps in
and out, which leaves it 273 ps from pin to register after the setup
uncertainty. The sign-off's limit on a port register's distance from the mean
arrival is 5% of the period, 55.6 ps.

.. list-table:: Clock at the registers of the grade in run waiting_order
   :header-rows: 1
   :widths: 18 12 24 24 22

   * - block
     - corner
     - mean arrival at its registers
     - port registers, worst distance from the mean
     - clock slew, worst at a register
   * - ``l3_slice``
     - SS
     - 462.0 ps
     - 31.0 ps
     -
   * - ``l3_slice``
     - TT
     - 352.5 ps
     - 30.5 ps
     - 32.8 ps
   * - ``l3_slice``
     - FF
     - 290.2 ps
     - 29.9 ps
     -
   * - ``l3_bank``
     - SS
     - 206.4 ps
     - 12.6 ps
     -
   * - ``l3_bank``
     - TT
     - 151.8 ps
     - 8.6 ps
     - 41.2 ps
   * - ``l3_bank``
     - FF
     - 121.3 ps
     - 7.8 ps
     -

The slice's mean arrival is about 80 ps earlier than in 1.0 at SS, so the chip
tree balances the grade's slice to its own views.

.. list-table:: Power and drop of the grade in run waiting_order
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``l3_bank_900``
     - ``l3_slice_900``
   * - power at TT on the workload
     - 89.0 mW
     - 375.6 mW, each bank at 88.9 mW
   * - accessed macro power
     - 5.63 mW (256x128), 3.38 mW (256x64 and 64x256)
     -
   * - static drop, VDD and VSS
     - 0.53% and 0.55% (limit 0.7%)
     - 0.76% and 0.65% (limit 1.8%)

Across an abutment the ring has 408.7 ps of setup slack at SS and 134.4 ps of
hold slack at FF between two grade slices, timed by the project's ring check,
and 124.8 ps and 75.5 ps with the router's coupling-aware delays. With those
delays and the banks read as views written under them, the grade's final slice
meets setup by +10.5 ps and hold by +4.7 ps. Flat timing of both levels reads
+59.5 ps of setup at SS and +7.3 ps of hold at FF. Its hand-off files lie
under ``grade_900`` with the names of the 1.0 files, the bank's budgets and the
flat timing reports included.

800 MHz part
------------

The 800 MHz part is the production function at 1.25 ns, ``l3_bank_800``
inside ``l3_slice_800``. Its bank is the late change of the promotion rule,
cured for coupling by a second ECO on the routed database of ``l3_bank_eco``.
Its slice is laid out anew with repairs under the router's coupling-aware
delays. Its outlines, pins and port budgets are those of release 1.0, and the
bank's LEF is unchanged, so the slice's four placements stand. The netlists,
databases, GDS, timing views and parasitics of both levels differ from the
ECO's.

The hand-off holds the part under ``part_800/l3_bank`` and
``part_800/l3_slice``, with the same kinds of file as the ECO bank and the
slice on it, the bank's budgets included. Timing as sign-off times uses the
plain Liberty views there. For timing with the router's coupling-aware
delays, the build also holds the bank's views written under coupling, for the
slow and fast corners, in ``views_coupled`` beside the bank's plain views.

.. list-table:: Figures of the 800 MHz part
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``l3_bank_800``
     - ``l3_slice_800``
   * - setup slack at SS and hold slack at FF in ``func``
     - given in the README
     - given in the README
   * - the same with coupling-aware delays
     - given in the README
     - given in the README
   * - changed instances, counted from the signed-off level
     - given in the README
     - none counted, since the slice is laid out anew
   * - abutted ring path, plain and with coupling
     -
     - given in the README

Estimates
---------

The kit gives the SRAM macros a typical timing view and no layout. The GDS
therefore holds ``fakeram7_64x256``, ``fakeram_256x128`` and ``fakeram_256x64``
as empty cells. The macro arcs in the bank's Liberty views of every corner, the
slice's Liberty views built on them and the flat timing reports rest on the
typical view with a 10% derate, and are estimates. So is every power and IR
figure, since each macro counts at its stated power. The same holds for the
views of the ECO bank and the slice on it.
