Re-timing of 1.0 at 900 MHz
===========================

Run ``grade_900_retime`` timed the released 1.0 layouts of both levels,
unchanged, under the 900 MHz grade's constraints (1,111 ps) and under those of
1.0, to see how slack spreads over every endpoint and what the grade needs. The
inputs that do not depend on the commit are the released databases
``build/l3_bank/6_final.odb`` and ``build/l3_slice/6_final.odb`` (DEF SHA-256
``39196b11...`` and ``cffa1686...``), the bank's views in
``build/l3_bank/views`` and sign-off's SS and FF parasitics of these layouts.

``make retime-900`` reproduces it in eight sessions of
``tools/retime_classes.tcl``, one for each level, grade and corner, in ``func``
with setup at SS and hold at FF, and writes logs and tables to
``build/retime_900`` or the folder in ``RETIME_900_BUILD``. A session stops when a loaded net
lacks parasitics or a 1.0 slack lies over 3 ps from sign-off's. The target
fails on a failed session or a missing table, as it did on a spoiled reference,
a missing database and missing budgets. It took about a minute at 4 threads.

::

    bank_800_slow: reference setup 165.5 ps, this run 165.7 ps, 0.2 ps apart (at most 3.0)
    bank_800_fast: reference hold 8.3 ps, this run 8.3 ps, 0.0 ps apart (at most 3.0)
    slice_800_slow: reference setup 80.4 ps, this run 78.4 ps, 2.0 ps apart (at most 3.0)
    slice_800_fast: reference hold 5.5 ps, this run 5.5 ps, 0.0 ps apart (at most 3.0)

Results
-------

Each endpoint's worst path is classed by its start and end, scan links first
and port paths next. A bank path at a register of ``u_repl`` is the replacement
loop, and a slice path to or from a ``u_bank_*`` pin is spine to bank or bank
to spine. Of 7,433 endpoints in the bank and 28,420 in the slice, 172 and 203
are cell outputs that drive nothing.

The bank meets the grade as laid out, with +26.7 ps on an input port path. The
slice misses by 60.6 ps at 550 endpoints, which are 543 spine register paths,
3 north inputs, 3 south inputs and 1 path out of a bank. The grade changes only the
period, so every setup slack at 900 MHz is the 1.0 slack less 139 ps (138.9 to
139.1 ps over all endpoints). No endpoint fails hold at either grade. At FF the
worst hold is +8.3 ps in the bank and +5.5 ps in the slice, both on scan links,
and at SS +24.4 and +23.9 ps. The tables give the worst setup slack at both
grades and the count of endpoints by setup slack at 900 MHz, in ps.

=================================  ======  ======  ======  ===  ====  =====  ======  =======  ======
bank                               ends    1.0     900     <0   0-25  25-50  50-100  100-200  >=200
=================================  ======  ======  ======  ===  ====  =====  ======  =======  ======
input ports to registers           468     +165.7  +26.7   0    0     105    355     8        0
registers to output ports          303     +198.9  +59.9   0    0     0      6       297      0
replacement loop                   1,624   +331.5  +192.5  0    0     0      0       14       1,610
into and out of SRAM macros        1,741   +175.1  +36.1   0    0     2      0       141      1,598
register to register               422     +331.3  +192.3  0    0     0      0       1        421
scan links                         2,703   +207.3  +68.3   0    0     0      8       4        2,691
=================================  ======  ======  ======  ===  ====  =====  ======  =======  ======

=================================  ======  ======  ======  ===  ====  =====  ======  =======  ======
slice                              ends    1.0     900     <0   0-25  25-50  50-100  100-200  >=200
=================================  ======  ======  ======  ===  ====  =====  ======  =======  ======
north inputs to registers          156     +112.1  -26.9   3    0     0      21      11       121
registers to north outputs         274     +383.5  +244.5  0    0     0      0       0        274
south inputs to registers          558     +78.4   -60.6   3    1     5      3       13       533
registers to south outputs         339     +488.1  +349.1  0    0     0      0       0        339
``ring_in`` to registers           304     +362.6  +223.6  0    0     0      0       0        304
registers to ``ring_out``          304     +296.7  +157.7  0    0     0      0       14       290
ring stage to stage                304     +684.7  +545.7  0    0     0      0       0        304
spine to bank                      1,368   +251.6  +112.6  0    0     0      0       54       1,314
bank to spine                      305     +129.1  -9.9    1    1     7      41      123      132
spine register to register         11,312  +80.7   -58.3   543  307   234    373     671      9,184
scan links                         12,992  +309.8  +170.8  0    0     0      0       1        12,991
other (``rst_n``)                  1       +394.1  +255.1  0    0     0      0       0        1
=================================  ======  ======  ======  ===  ====  =====  ======  =======  ======

Bank port budgets
-----------------

Each budget was set on every data port of the bank, timed at 900 MHz. The
spine's part of a bank pin's path, as a budget, is the budget plus the bank's
slack at the port less the whole path's slack in the slice, at the worst bank.
It is the same at both grades, at most 770.5 ps on an input (``wr_data[98]``,
720.9 ps at the tenth pin), 910.4 ps on ``rd_valid`` and 697.6 ps on any other
output.

======  ===========  ============  ================================  ==============================
budget  bank inputs  bank outputs  spine inputs over the budget      spine outputs over the budget
======  ===========  ============  ================================  ==============================
700 ps  +126.7       +159.9        25 pins, up to 70.5 ps            1 pin (``rd_valid``), 210.4 ps
750 ps  +76.7        +109.9        1 pin (``wr_data[98]``), 20.5 ps  1 pin, 160.4 ps
800 ps  +26.7        +59.9         none                              1 pin, 110.4 ps
======  ===========  ============  ================================  ==============================

Worst failing endpoints
-----------------------

Each end is a register or bus by its worst bit. Launch is the clock to output
or a port's budget, repeaters include the hold buffers given in brackets, and
skew is the capture clock less the launch clock.

==================================  ==========================================  ======  ======  =====  =============  ======
end (bits)                          start                                       slack   launch  logic  repeaters      skew
==================================  ==========================================  ======  ======  =====  =============  ======
``u_miss_out.order_count`` (3)      ``miss_ready``                              -60.6   500.0   354.7  166.6 (89.2)   -80.0
``u_arbiter.response_credit`` (3)   ``u_inflight.entry[0].entry_requester[0]``  -58.3   77.8    806.8  143.5          -59.5
``request[1].gate`` enable (1)      ``u_inflight.entry[0].entry_requester[0]``  -55.3   77.8    713.0  83.0           -149.4
``installed_set`` (6)               ``fill[5].u_fill_queue.state[0]``           -48.7   75.3    891.0  70.6           -42.7
``u_req_in.spare_valid`` (1)        ``req_valid``                               -26.9   560.0   286.3  103.6          -78.7
``return_data[104]`` (1)            ``u_bank_nw/rd_valid``                      -9.9    340.4   186.8  584.6 (117.5)  +178.8
==================================  ==========================================  ======  ======  =====  =============  ======

The 543 failing register paths, among the fill queues, in-flight table,
arbiter and request stage, average 765 ps of logic (494 ps in LVT and RVT
cells), 145 ps of repeaters, 25 ps of wire and -47 ps of skew over 58 um.
Twelve are enables of gates clocked 112 to 165 ps before the launch. The north
inputs lose 79 ps to skew, since their registers are clocked ahead of the mean
(Integration notes, section Clock).

Levers
------

The levers are ranked by what each cures at 900 MHz. Only the first was tried,
in memory, with each LVT or RVT logic cell and repeater on a failing path
swapped for its SLVT twin over three rounds.

#. **Threshold voltage.** 1,009 swaps take the slice from 550 failing ends to
   9 and its worst setup from -60.6 to -45.7 ps. They close the north inputs
   (+54.0 ps), bank to spine (+29.9 ps) and 537 of the 543 register paths.
   Hold at FF stays +5.5 ps. The SLVT share of the slice's cells rises from
   1.9% to 3.9%, against the project's limit of 35%.
#. **Hold padding on the ``miss_ready`` trunk.** ``order_count[3..5]`` still
   fail by 5.8 to 45.7 ps after the trial. Two of the path's hold buffers sit
   on the trunk ahead of 20 of the port's 21 endpoints and take about 61 ps at
   SS, and those 20 hold by 37.1 ps or more at FF. Moving the padding onto the
   branches that need it would close all three.
#. **Drive.** ``u_arbiter.response_credit[2..3]`` still fail by 5.7 and
   12.0 ps after the trial, on 34 cells with 168 to 178 ps of repeaters.
#. **Clock gates or pipeline.** The enables of ``request[0..3].gate`` still
   fail by 29.2 to 36.8 ps after the trial, with 717 to 745 ps in SLVT cells
   and each gate's clock 114 to 165 ps early. A gate clocked later should be
   tried first, and a pipeline change of the request stage if that falls short.
#. **Placement.** The failing register paths would gain about 6 ps on average
   from the best buffering. ``wr_data[98]``, the spine's tightest bank input,
   reaches ``u_bank_nw`` over 391 um through 495 ps of buffers.
#. **The bank's budget split.** No failing path depends on it. Inputs should
   stay at 800 ps. Outputs fit 700 ps on every pin but ``rd_valid``, which
   needs 910.4 ps while the bank leaves 900.5 ps, the -9.9 ps path above.

What was not checked
--------------------

- Levers 2 to 5 were judged from path splits, not tried. The trunk's figures
  come from path reports that the target does not write. The SLVT swaps were
  timed for hold at FF only, and not for leakage.
- The spine's share of the bank budget rests on the bank's views, not on flat
  timing of both levels at 900 MHz.
- TT, ``shift``, crosstalk, the flow's own extraction and the ECO bank were not
  timed, and the slice's port budgets were not varied.
