Release 1.0
===========

``make release`` ran once in a fresh clone of commit ``93429bb``, with an empty
build folder and 8 threads. It built both levels, the bank ECO and the slice on
the ECO bank to GDS and views, ran the sign-off command with its release bars
on the two banks side by side and then on the two slices, and then every
project check and spoiled-input case. It took about 110 minutes.

.. image:: release_1.0.png
   :width: 260

::

    SIGNOFF PASS l3_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS l3_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS l3_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    FAIL  record       17 of 18 items passed
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): top_changed_cells
    SIGNOFF FAIL l3_slice_eco (not signed off): 30 passed; failed: record
    check-cases: 10 of 10 cases failed as expected
    make signoff: failed: signoff-slice-eco

The slice ECO's figures had been recorded in runs of their own before its goal
on changed top cells was added, so that one figure had no row. It stands in
``tb/pending`` until a ``--record`` run adds it.

.. list-table:: Second pass against release 1.0, slice
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``slice_second_pass``
     - ``release_1.0``
   * - setup, SS
     - +90.5 ps
     - +80.4 ps
   * - hold, FF
     - +8.8 ps
     - +5.5 ps
   * - flat hold, FF
     - +8.3 ps
     - +1.2 ps (ECO +0.7 ps)
   * - port skew
     - 19.0 ps
     - 31.1 ps
   * - static drop
     - 0.66%
     - 0.81%
   * - cells synthesized
     - 31,768
     - 32,974
   * - cells placed
     - 57,601
     - 49,686
   * - cell area
     - 8,823 um2
     - 8,494 um2
   * - scan chains at the slice
     - 48
     - 50

The input capture registers are clocked ahead of the mean, which raised the
port skew and removed hold buffers, and the crosstalk buffers are gone (run
``slice_buffers``). Flat hold at FF is thinnest on the ring's input ports.
