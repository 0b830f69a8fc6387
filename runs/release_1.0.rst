Release 1.0
===========

Release 1.0 is commit ``d14d5b4``. ``make release`` ran once in a fresh clone
of it, with an empty build folder and 8 threads (run ``release_1.0``). It built
both levels, the bank ECO and the slice on the ECO bank to GDS and views, ran
the sign-off command with its release bars on the two banks side by side and
then on the two slices, and then every project check and spoiled-input case.
It took about 115 minutes.

.. image:: release_1.0.png
   :width: 260

::

    SIGNOFF PASS l3_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS l3_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS l3_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS l3_slice_eco: 31 passed; not applicable: antenna, rebuilt, faults
    PASS  mutants      2 of 2 items passed
            note: survivor 5 (all): rtl/l3_ecc_decode.sv:28: ... word_decode[3].syndrome[4] stuck at 1
            note: survivor 96 (control): rtl/l3_fill_queue.sv:125: fill[7].u_fill_queue.need_evict[1] stuck at 0
            note: survivor 107 (control): rtl/l3_bank_control.sv:100: u_bank_se.u_control.init_done stuck at 1
    func fast hold: worst slack 1.2 ps
    check-depths: passed
    check-cases: 10 of 10 cases failed as expected
    make signoff: all steps passed

The layouts are those of the two earlier attempts below, stage for stage, and
every timing, area, power and drop figure equals theirs. What changed between
them is the slice bench, the record of one figure and the integration notes.

First attempt
-------------

The first ``make release`` ran on commit ``93429bb`` (run
``release_1.0_first``). ``l3_bank``, ``l3_bank_eco`` and ``l3_slice`` passed,
and so did every project check and all ten spoiled-input cases. ``l3_slice_eco``
failed only its record check.

::

    SIGNOFF PASS l3_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS l3_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS l3_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    FAIL  record       17 of 18 items passed
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): top_changed_cells
    SIGNOFF FAIL l3_slice_eco (not signed off): 30 passed; failed: record

The slice ECO's figures had been recorded before its goal on changed top cells
was added, so that one figure had no row. A ``--record`` run of the bench,
frozen, size and goals checks on that build wrote it (0), and the open list
was emptied (``f876fd2``).

Second attempt
--------------

The second ``make release`` ran on ``f876fd2`` (run ``release_1.0_second``).
All four configurations gave SIGNOFF PASS under the release bars, the slice ECO
now with its record.

::

    SIGNOFF PASS l3_slice_eco: 31 passed; not applicable: antenna, rebuilt, faults
    Vl3_slice_tb__Syms.h:62:2: fatal error: cannot write PCH file: No space left on device
    mkdir: cannot create directory 'build/checks/cases/scan-slice': No space left on device
    check-cases: 2 of 10 cases failed as expected
    make signoff: failed: check-depths check-cases

The project checks through the power sources passed. The machine's disk then
filled up, with scratch builds of earlier work beside a second release clone,
so the depth-3 bench could not compile and eight spoiled-input cases could not
make their folders. Both failures were the disk's, and neither check ran to a
verdict, so the run is no release. The scratch builds were removed, and the
third run above started on a machine with 78 GB free.

Between the second and third runs the slice bench gained its ``table_full`` and
``port_stall`` procedures and three checks for surviving mutants. They ran
together with ``pending_set`` and ``same_set`` in one run, now named
``retries``, since the sign-off takes at most twelve runs.

.. list-table:: Function figures of the slice, first attempt against release 1.0
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``release_1.0_first``
     - ``release_1.0``
   * - mutants, all
     - 28 of 30
     - 29 of 30
   * - mutants, control
     - 16 of 20
     - 18 of 20
   * - surviving slice mutants
     - 5, 18, 96, 99, 106, 107
     - 5, 96, 107
   * - bench runs at queue depths 1 and 3
     - 12 of 12 at each
     - 12 of 12 at each
   * - edges of ``pending_set_same_set``, then ``retries``
     - 48,169
     - 53,111
   * - edges of ``prefetch_flood``
     - 1,544
     - 46,380

``prefetch_flood`` now runs an epoch of more than 4,096 useful hits, and
``retries`` holds two more procedures. The twelve runs took about 27 s
together at queue depth 2 on the working tree before the release. The three slice survivors and the two of the bank
are explained in the Slice plan, section Surviving mutants.

Left open
---------

- Hold is thinnest in flat timing at FF, +1.2 ps (+0.7 ps on the ECO) from
  ``req_valid`` into ``u_req_in.head_valid``.
- The DRC deck ran on a sample of each die's windows.
- No bound is set on the waits that a full in-flight table or a requester at
  its share cause.
