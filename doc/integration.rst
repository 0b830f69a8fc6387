Integration notes
=================

The slice ``l3_slice`` is a hard block of 317.952 x 527.04 um for one place in a
column of eight slices on the coherent mesh. It has one clock, one synchronous
reset and no analog supply. What the ports do is specified in the Slice
interface. These notes give what the chip must do around it.

Abutment
--------

Slices stack north to south and abut. Every port is on the north or south edge
within the spine's x range, on M5 and M7. The 304-bit ring segment enters as
``ring_in`` on the north edge and leaves as ``ring_out`` on the south edge, and
bit i of both sits at the same x, so ``ring_out`` of one slice meets ``ring_in``
of the slice below without routing. The segment takes exactly two cycles
through the slice and is neither reset nor gated.

The slice routes signals up to M7. M8 and M9 hold its power mesh, which is fed
at bump sites of 16 um on a 50 um pitch for each rail. The slice's static IR
limit of 2.5% a rail is measured from those sites.

Ports and budgets
-----------------

Every port is registered inside the slice, and no output depends
combinationally on an input. The chip must meet these external delays in
``func`` (1.25 ns).

.. list-table:: Port budgets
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

``clk`` enters at the south edge. The Liberty view gives the slice's clock
insertion delay, and the chip tree is balanced to it. The scan ports are timed
in ``shift`` mode at 10 ns.

Reset and initialization
------------------------

``rst_n`` is active low and synchronous to ``clk``. Its reset domain holds the
slice, the request and response interfaces of the mesh stop, and the memory
side's interface, which must all be reset together. It must be held low for at
least 16 cycles. The slice retimes it in two stages, and any transfer at an edge
at which ``rst_n`` is low is void on both sides.

After ``rst_n`` rises, every bank invalidates its 64 sets, and ``req_ready`` and
``fill_ready`` rise within 80 cycles (about 70 by design). The cache is then
empty. A reset abandons outstanding misses, so the memory side must drop every
``FETCH`` it has not answered and every writeback line it has not fully
received. The memory's stored contents are outside the domain.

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
is granted. The error-injection
register is for test only and must stay at zero in normal operation.

Scan
----

The slice has 48 scan chains of about 500 flops each, with ``scan_in`` and
``scan_out`` on the south edge. Chains 0 to 23 run in the spine and chains 24
to 47 in the banks, six a bank. ``scan_en`` selects shift and also enables every
clock gate. Shift runs at 100 MHz. The chain order is written with the netlist
and the DEF after stitching.

Hand-off views
--------------

The hand-off target of the Makefile (``make handoff``) builds every view from
the signed-off databases of both levels.

.. list-table:: Views
   :header-rows: 1
   :widths: 20 80

   * - view
     - content
   * - GDS
     - the slice with the four banks merged
   * - LEF
     - outline, pins on M5 and M7, routing blockages up to M7, power pins on
       M8 and M9
   * - Liberty
     - one model of the slice's port timing for each sign-off corner (SS,
       0.63 V, 100 C, and FF)
   * - netlist
     - the flat Verilog netlist with scan stitched
   * - SPEF
     - the slice's parasitics for each corner
   * - SDC
     - the slice's constraints for ``func`` and ``shift``

The views that rest on the SRAM macros carry the macros' typical-only timing,
so their macro arcs are estimates.
