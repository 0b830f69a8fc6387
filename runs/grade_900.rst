900 MHz grade
=============

Run ``grade_900`` laid out both levels of the 900 MHz grade with the 1.0 stage
scripts, from the patched sources that the ECO builds and with the grade's
constraints at 1.111 ns, and signed off ``l3_bank_900`` and ``l3_slice_900``
with ``--record`` at 8 threads. The re-timing of the 1.0 layouts (run
``grade_900_retime``) had ranked the levers, Vt and drive first. The flow's own
repair at the new period applies both, so the first layout kept every 1.0
setting.

.. image:: grade_900.png
   :width: 260

First layout
------------

The bank closed as it stood, with +43.0 ps of setup at global routing against
+160.8 ps at 800 MHz. Its worst path is an input port with hold buffers, as in
the re-timing. The slice closed too, +54.7 ps after detailed routing against
+72.6 ps in 1.0, and a quick sign-off of its timing passed. A new layout at the
period did what the re-timing's Vt trial foretold, with SLVT at 10.4% of the
slice's 49,539 cells against 1.9% in 1.0.

The coupling check then failed the slice by far. With the router's
coupling-aware delays the worst setup at SS fell from +54.4 to -318.4 ps at
``u_rsp_out.rsp_data[57]``, with 1,875 endpoints below zero, and the worst hold
at FF from +0.8 to -20.5 ps at the ring's first stage. On the released slice
the same check reads -213.4 ps and -13.9 ps. About 70% of the spine's wire
capacitance couples to other nets. The worst victims were the write bus into
the north banks, 480 um of M5 and M3 through seven repeaters beside its own
bits, and the read data into the response registers.

Cause and cure
--------------

The 1.0 flow repairs on plain delays and keeps the router's noise cures off,
since they had buffered every long net of the spine. The grade's slice instead
repairs under the router's coupling-aware delays, the model by which the check
judges it, with the noise cures still off, so that only the paths that fail
under coupling are sized or buffered.

- Global routing repairs under the coupling aim. That took the coupled worst
  setup from -431.1 to -33.6 ps at global routing, and the routed layout to
  -14.2 ps at SS and -13.9 ps at FF, with a plain hold miss of -1.7 ps on a
  scan input.
- The routed layout is repaired again under the same aim, in rounds of
  incremental routing and extraction (``repair_routed_timing``). That closed
  hold and left -8.2 ps at the enable of ``request[1].gate``.
- That enable is the arbiter's grant through 22 levels of logic, timed against
  the gate's own clock pin, which sits high in the tree and comes 162 ps before
  the launching register's. The request registers behind the gate drive the
  banks, which had +112.6 ps to spare in the re-timing. Two buffers ahead of
  each of the four gates' clock pins give the enables about 40 ps more.

The repairs under coupling changed more cells than the plain repair did, but
far fewer than the router's noise cures of 1.0, which had buffered about 12,300
nets regardless of timing.

=====================================  ==============  =====================
slice, repairs after the clock tree    plain (first)   under coupling (final)
=====================================  ==============  =====================
buffers, global routing                0               2,558
cells resized, global routing          5,055           17,646
hold buffers, global routing           1,577           5,441
cells resized, routed repair           none            33
hold buffers, routed repair            none            251
request gate buffers                   none            8
cells placed                           49,539          54,003
SLVT share                             10.4%           19.0%
=====================================  ==============  =====================

In the first layout the nets that coupling slowed most were the read return
bus, ``return_data`` into ``u_rsp_out.rsp_data``, each stage with about 14 of
its 17.5 fF coupled to its neighbouring bits on M5 and M7 and up to 122 ps
later, and the write bus out of ``wr_data`` into the banks. In the final
layout those paths meet with coupling. The nets that coupling still slows most
are the request registers' outputs into the banks' ``lk_`` pins, up to 154 ps
later, on paths that the later request clock leaves room for.

Spacing rules on the write and read buses were the other cure considered. The
spine's M5 and M7 run near 80% full across its cut, and the repairs above
closed every path without them, so none was drawn.

::

    with coupling, before repair       worst slack max -422.2   min -48.3
    with coupling, after repair        worst slack max -66.5    min 9.7
    with coupling, after the routed repair  worst slack max 11.1  min 9.8
    func slow setup: worst slack 62.8 ps at u_miss_out.order_count[5]$_DFF_P_/D without coupling,
      10.6 ps at request[1].tag[4]$_DFF_P_/D with coupling
    func fast hold: worst slack 11.7 ps at fill[4].u_fill_queue.owner[0]$_DFFE_PP_/SI without coupling,
      9.8 ps at u_rsp_out.rsp_data[104]$_DFF_P_/SI with coupling

=========================================  ============  ============  ==============  ==============
slice, after detailed routing              setup, plain  hold, plain   setup, coupled  hold, coupled
=========================================  ============  ============  ==============  ==============
1.0 flow at 1.111 ns                       +54.4         +0.8          -318.4          -20.5
repair under coupling at global routing    +59.0         -1.7          -14.2           -13.9
and again on the routed layout             +59.1         +4.7          -8.2            +1.6
and the request gates clocked later        +62.8         +11.7         +10.6           +9.8
=========================================  ============  ============  ==============  ==============

The middle two rows come from trial copies of the two stages on the first
layout's clock tree database, read after detailed routing. The last row is the
final layout of the committed flow, whose routed stage read the same as its
trial copy (+11.1 and +9.8 ps with coupling).

Sign-off
--------

Both configurations passed. The slice ran after the bank, since it reads the
bank's run, with each bank at the 88.9 mW that the bank's run measured.

::

    SIGNOFF PASS l3_bank_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS l3_slice_900: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    l3_slice_900 port_skew/func/SS/clk: 0.045684 ns (at most 0.05555), 0 of 1980 port registers over
    l3_slice_900 drop/VDD: 0.90257 % (at most 1.8)
    l3_bank_900 drop/VSS: 0.55343 % (at most 0.7)

=============================  ===========  ===============  ============  ================
figure                         ``l3_bank``  ``l3_bank_900``  ``l3_slice``  ``l3_slice_900``
=============================  ===========  ===============  ============  ================
period                         1.25 ns      1.111 ns         1.25 ns       1.111 ns
setup slack at SS              +165.5 ps    +40.2 ps         +80.4 ps      +72.8 ps
hold slack at FF               +8.3 ps      +9.5 ps          +5.5 ps       +9.1 ps
port register skew at SS       22.0 ps      12.1 ps          31.1 ps       45.7 ps
port skew limit                62.5 ps      55.6 ps          62.5 ps       55.6 ps
static drop, worst rail        0.37%        0.55%            0.81%         0.90%
power at TT, workload          79.1 mW      88.9 mW          332.4 mW      374.6 mW
cells synthesized              7,774        8,028            32,974        33,087
SLVT share (``check-vt``)      9.9%         14.7%            1.9%          19.0%
mutants caught, all / control  28 / 20      28 / 20          29 / 18       29 / 18
=============================  ===========  ===============  ============  ================

The 1.0 columns are those of run ``release_1.0``. The bank's worst setup path
is an input port under the bank's own 800 ps budget, as in the re-timing
(+26.7 ps there on the 1.0 layout). The slice's port register skew rose from
31.1 to 45.7 ps, within 5% of the shorter period. Its cause was not traced.

Drop
----

Sign-off reads the drop on the final layouts with the bench's activity. The
project's own check read 0.64% and 0.65% on the placed bank of 1.0, against
0.37% in sign-off, and scaled by 9/8 that would have been over the bank's
0.7%. Its script was run with one difference from sign-off at a time.

=========================================  ===============  ===============
step, VDD / VSS in %                       bank             slice
=========================================  ===============  ===============
the check on the placed databases          0.644 / 0.654    1.098 / 1.197
on the final database                      -0.09 / -0.12    -0.07 / +0.01
at TT and 0.7 V                            0.00 / 0.00      +0.01 / +0.02
fed at sign-off's bump points              none             +0.14 / +0.11
with sign-off's power of each instance     -0.11 / -0.07    -0.39 / -0.55
with sign-off's layer values               none             +0.02 / +0.01
result, against sign-off                   0.44 / 0.46      0.82 / 0.79
sign-off of 1.0                            0.35 / 0.37      0.81 / 0.73
=========================================  ===============  ===============

The layout tool feeds a net that has ports over its top-layer port shapes and
ignores source points, so the slice's check had been fed over whole M9 straps
rather than at the bumps. The bank's worst point lies in the cell rows beside
the tag macro, so raising the macros' power moves it little, and a scaling of
the whole figure by 9/8 was wrong. The largest difference is the cells'
activity: the timer's default gives the spine's cells about 48 mW at TT where
the bench gives 16 mW. The bank's last 0.09% is the solver's, and halving the
via resistance moves it most, so the two tools most likely count multi-cut vias
differently. That was not traced further.

The check now reads the final layouts, feeds the slice at the bump points,
takes the macros' figures and the share from each configuration's limits, and
keeps the slow corner and default activity, so it stays above sign-off. On the
grade it reads 0.65% and 0.62% on the bank and 1.49% and 1.75% on the slice.

Flat timing and the ring
------------------------

::

    func slow setup: worst slack 59.5 ps
    func slow hold: worst slack 23.9 ps
    func fast hold: worst slack 4.9 ps
    ring setup at SS: worst slack 359.5 ps at bit 177, ring_out half 272.0 ps, ring_in half 357.1 ps
    ring hold at FF: worst slack 143.8 ps at bit 252, ring_out half 109.0 ps, ring_in half 65.4 ps

Bench at other queue depths
---------------------------

``make check-depths-900`` passes with one listed miss. At queue depth 3 the
production function lets demand hits wait 103 edges behind the prefetch flood,
against the bench's bound of 100. Without the late change the wait is 67 edges
at depth 3, and with it 58 at the shipped depth 2.

What failed or went unchecked
-----------------------------

- The coupling check is the layout tool's forecast, not a sign-off analysis.
  It counts no coupling inside the banks, which it times by their views.
- The grade's slice repairs are judged by the same model that checks them.
- The released slice fails the coupling check and stays listed as an open item
  of release 1.0.
