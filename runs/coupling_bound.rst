Coupling model against the sign-off timer
=========================================

This record covers run ``coupling_bound``, the first runs of
``check-coupling-bound`` (the Design review, finding X4). The check took the
paths of the router's coupling-aware timing on two final slices, release 1.0's
``l3_slice`` and the 900 MHz grade's ``l3_slice_900``, to the sign-off timer.
Each slice was read with its bank's plain Liberty views, its ``func`` SDC and
the SS and FF parasitics of its sign-off run. The router ran at 2 threads and
the two timer sessions side by side at one thread each. Nothing in the build
folder was rebuilt. The sign-off layouts' DEF files differ from the build's
``6_final.def`` only in the order of the members of their groups.

The router wrote the 100 worst ends under ``coupling_timing 2`` at each corner.
The 1.0 run also listed four cured nets, ``_14321_``, ``net3630`` and
``_00014_`` of the write bus into ``u_bank_nw`` and ``net3188`` on the path to
its ``wr_check[3]``. Their setup paths are among the 100 worst, and their four
hold paths were added at FF. The grade ran with no cured net.

Self-test
---------

Rewritten with every coupling grounded at a factor of 1, each sign-off file
timed exactly as read, in the worst and total slacks of both sides and in the
slacks of the worst 1,000 ends of each side.

::

    self-test: the SPEF rewritten at a factor of 1 times as SS.spef, worst setup 80.301 ps, hold 23.818 ps, 1000 ends of each
    self-test: the SPEF rewritten at a factor of 1 times as FF.spef, worst setup 362.837 ps, hold 5.478 ps, 1000 ends of each
    self-test: the SPEF rewritten at a factor of 1 times as SS.spef, worst setup 72.567 ps, hold 23.877 ps, 1000 ends of each
    self-test: the SPEF rewritten at a factor of 1 times as FF.spef, worst setup 254.593 ps, hold 10.606 ps, 1000 ends of each

The first two lines are 1.0's and the last two the grade's. The sign-off runs
extracted one file for each slice, so its SS and FF files are the same and the
corners differ by their Liberty alone.

Figures
-------

Slacks are in ps, each the worst over the paths timed. Plain is the sign-off
parasitics as extracted, model the router's ``coupling_timing 2`` on its own
extraction, and bound the couplings of data nets counted twice for setup and
not at all for hold, with clock nets as extracted. The refined bound exists
only for paths below zero under the bound. A stage is optimistic where the
model gives it less delay than the refined bound for setup, or more for hold.

=====================================  ===============  ===============  ===============  ===============
figure                                 1.0, setup, SS   1.0, hold, FF    900, setup, SS   900, hold, FF
=====================================  ===============  ===============  ===============  ===============
paths timed                            100              104              100              100
worst plain slack                      +115.6           +8.6             +72.6            +11.6
worst model slack                      -213.4           -13.9            +10.6            +9.8
worst bound slack                      -183.1           -13.9            +54.0            +10.8
paths below zero under the bound       39               28               0                0
worst refined bound slack              -178.1           -13.9            none             none
victim stages compared                 478              82               0                0
stages where the model is optimistic   154              21               0                0
=====================================  ===============  ===============  ===============  ===============

On the paths of 1.0's setup the model costs 381.1 ps on average against its
plain figure, and the bound 257.7 ps. On the grade's setup paths the model
costs 115.3 ps and the bound 59.6 ps, and on none of the 100 does the bound
cost more. Hold moves far less, 27.0 against 20.8 ps on 1.0 and 2.8 against
1.2 ps on the grade.

Paths below the bound
---------------------

At SS the 39 paths of 1.0 that fail the bound end at ``u_rsp_out.rsp_data``
(15), ``return_data`` (13), ``wr_data`` of ``u_bank_nw`` (5) and of
``u_bank_ne`` (2), ``wr_check`` of ``u_bank_nw`` (2), ``wr_check[7]`` and
``queue[0].u_queue.waiting[1]``. The worst is the path from ``rd_valid`` of
``u_bank_nw`` to ``return_data[104]``, which reads +129.6 ps plainly,
-173.1 ps in the model, -183.1 ps under the bound and -178.1 ps under the
refined bound. On seven ``return_data`` paths the bound reads below the model.
The four cured nets' setup paths all fail the model, but only the one through
``net3188`` fails the bound, at -9.7 ps, and it passes the refined bound at
+3.5 ps. Their hold paths keep at least +24.3 ps under the bound. At FF the
28 paths end at ``u_ring.stage_one`` (22), ``u_write_buffer.line`` (3),
``u_ring.stage_two``, ``u_rsp_out.slot_store`` and ``fill`` (one each), the
worst at -13.9 ps at ``u_ring.stage_one[239]``.

Windows are wide. At SS the 364 victims of the failing paths have 11,139
aggressors, of which 1,834 lie apart and so count once in the refined bound.
At FF 40 of 1,687 lie apart. At SS the refined bound gains 19.1 ps on the
failing paths on average, 5.0 ps on the worst and 54.4 ps at most, on the path
to ``u_rsp_out.rsp_data[114]`` (-24.6 to +29.8 ps). The log gives every victim
with its window and each aggressor's, for instance the victim with the largest
shortfall below.

::

    victim net12862: window 720.3 to 1597.3 ps, 16.85 fF coupled to 20 nets
      aggressor net13142 7.738 fF, window 642.4 to 842.7 ps, meets
      aggressor net13654 7.342 fF, window 666.6 to 1291.3 ps, meets
      aggressor net5557 0.648 fF, window 703.3 to 1537.1 ps, meets
      ...
      aggressor _06291_ 0.144 fF, window 565.4 to 695.9 ps, apart

Model against the refined bound
-------------------------------

The model fails the comparison on 1.0 at both corners, on 154 of the 478
victim stages at SS and 21 of the 82 at FF. The 28 stages of input ports at FF,
on the paths from ``ring_in`` and ``scan_in``, were not compared, since the
coupling of a port's net slows the driving cell that the constraints give the
port, which the router's model leaves alone. At SS the model's delay falls
short of the refined bound by 9.5 ps at the median and by up to 49.4 ps, at
``net12862`` on the path to ``return_data[20]``, where it reads 108.4 ps
against 157.8 ps. Thirty-eight of the 39 failing paths hold such a stage.
Only the path through ``net3188`` holds none, and there the model exceeds the
refined bound at each of its 8 victim stages. At FF the model is slower than
the refined bound by 1.2 ps at the median and 8.5 ps at most.

::

    path 34 stage net12862: model 108.4 ps, refined bound 157.8 ps, bound 158.7 ps, plain 91.5 ps, router plain 82.7 ps, model optimistic
    coupling bound setup at SS: 100 paths, worst bound slack -183.1 ps at return_data[104]$_DFF_P_/D, 39 below zero, 478 victim stages compared and 0 of input ports not, 154 where the model is optimistic
    coupling bound hold at FF: 104 paths, worst bound slack -13.9 ps at u_ring.stage_one[239]$_DFF_P_/D, 28 below zero, 82 victim stages compared and 28 of input ports not, 21 where the model is optimistic

The shortfall does not come from the two extractions. On the stages compared
at SS the sign-off file's plain delays lie within -5.6 and +8.8 ps of the
router's, and within -3.1 and +1.2 ps for four stages in five, while the
shortfalls run to 49.4 ps. The model spreads its cost unevenly. It reads more
than the refined bound on 319 of the 478 stages, by 14.6 ps at the median and
58.9 ps at most, and less on the 154. Its figure for a whole path is therefore
more pessimistic than the bound on most paths and less on a few.

The grade has no path below the bound at either corner, so the check passes
there without judging the model. Its worst setup path under the bound keeps
+54.0 ps, against +10.6 ps in the model.

Conclusion
----------

Finding X4 took the model to lie between the plain timing and the coupling
counted twice by construction. It lies outside on both sides. On the grade it
costs about twice what doubling costs, and on 1.0 it costs less than the
refined bound on a third of the victim stages of the failing paths and on two
whole paths. The grade's repair under the model therefore holds against the
bound with room, but on 1.0 the model would pass a path that sign-off's
parasitics with doubled coupling fail. A cure planned by the model on the
released layout should be timed by this check as well.

Bad input
---------

The check's case took the slow model file of the path through ``net3188``
alone and gave that net's stage its delay without coupling, 81.0 ps. The
check then failed as it should, since the refined bound reads 114.6 ps there.
The same file unspoiled passes, with the model above the refined bound at all
8 victim stages.

::

    case coupling-bound: check failed as expected: model optimistic on 1 victim stages against the refined bound of setup at SS, first net3188 on path 1: 81.0 ps against 114.6 ps

Run times
---------

The whole check took 12 minutes on 1.0 and 22 minutes on the grade. The
router's two sessions take about 30 s together. Each timer session rewrites
the sign-off file three or four times, about a minute each. The grade's
setup paths share many pins, so 32 of them at plain timing and 13 under the
bound were found by a search forced through their pins, some 10 s each. The
case took 7 minutes.

The 800 MHz part
----------------

Run ``coupling_bound_800`` took the same check to ``l3_slice_800``, with its
sign-off parasitics, the bank's plain views and the 62 victim nets of its
repeaters and hold buffers as the cured list. The router wrote 161 paths at SS
and 155 at FF. The self-test held at both corners. At FF, 11 of the 155 paths
fail the bound and the model is slower than the refined bound on 12 of their
33 victim stages, by 0.1 to 8.5 ps, so the check fails on the part as well::

    coupling bound hold at FF: 155 paths, worst bound slack -6.6 ps at u_ring.stage_one[128]$_DFF_P_/D, 11 below zero, 33 victim stages compared and 11 of input ports not, 12 where the model is optimistic
    path 64 stage net810: model 16.6 ps, refined bound 10.7 ps, bound 10.7 ps, plain 29.6 ps, router plain 30.3 ps, model optimistic

The setup side at SS ran in run ``coupling_bound_800_setup``, on the same
layout and files, once release 1.2's grade work had freed the machine. The
self-test held, and none of the 161 paths fails the bound, the worst keeping
+49.7 ps, so the model is not judged there::

    self-test: the SPEF rewritten at a factor of 1 times as SS.spef, worst setup 81.496 ps, hold 23.978 ps, 1000 ends of each
    coupling bound setup at SS: 161 paths, worst bound slack 49.7 ps at u_miss_out.evict_count[4]$_DFF_P_/D, 0 below zero, 0 victim stages compared and 0 of input ports not, 0 where the model is optimistic, since no path fails the bound

The part therefore fails the bound on its hold side alone.

The grade of release 1.2
------------------------

Run ``coupling_bound_900`` took the check to the grade's slice as release 1.2
builds it, on its bank's cure under coupling and with the input capture margin
(run ``grade_input_margin``), with the parasitics of that run's sign-off and no
cured list. The self-test held at both corners, and no path fails the bound at
either, so the model is not judged there::

    coupling bound setup at SS: 100 paths, worst bound slack 17.0 ps at return_data[91]$_DFF_P_/D, 0 below zero, 0 victim stages compared and 0 of input ports not, 0 where the model is optimistic, since no path fails the bound
    coupling bound hold at FF: 100 paths, worst bound slack 9.8 ps at u_inflight.entry[0].entry_tag[1]$_DFF_P_/SI, 0 below zero, 0 victim stages compared and 0 of input ports not, 0 where the model is optimistic, since no path fails the bound

The model reads +10.1 ps of setup and +8.7 ps of hold on the same paths, with
the banks' plain views.

Not checked
-----------

The cured nets of 1.0 were
chosen for the run, not taken from a list of cures. The released slice fails
the check and is not in the open list. The bound grounds each coupling with a
fixed factor, which is no crosstalk analysis. The comparison holds each stage
in the context of its path, so a stage's delay also carries the slew that
the stages before it hand on. Windows are taken at each driver from the
earliest to the latest arrival over both edges, and a clock net's window so
runs from its rising to its falling edge. Glitches on quiet nets and the
aggressors' own slews were not judged. The model side read the banks' plain
views, not the coupled views that ``check-coupling`` now writes, so its
figures into the banks are those of the model with plain views, -213.4 ps at
``wr_check[22]`` of ``u_bank_nw``.
