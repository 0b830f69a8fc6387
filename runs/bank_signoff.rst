Bank whole sign-off run
=======================

This is the first whole sign-off run of ``l3_bank``, on the layout of the
first pass with the RTL frozen at ``cccc768`` and the testbench of commit
``72cd2f3``. It ran with ``--record``, which wrote the bank's rows of
``runs/signoff.csv``. The verdict was SIGNOFF FAIL, on two items: the record
check, which failed only because ``signoff/pending`` still listed it before
the first recorded run, and mutants, which stay open.

::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    OPEN  mutants      1 of 2 items passed
            fail all: 73.333 % (at least 85), 22 of 30 caught
    FAIL  record       0 of 1 items passed
            fail pending/*: nothing fails under the pending row l3_bank:record: remove the row
    SIGNOFF FAIL l3_bank (not signed off): 26 passed; failed: record; open: mutants

=============================  ===========================
figure                         value
=============================  ===========================
setup slack (worst mode, SS)   +164.1 ps
hold slack (worst, FF)         +6.2 ps
clock latency, skew            205 ps, 41.3 ps
port register skew             21.9 ps (limit 30 ps)
clock-pin slew at TT           42.5 ps (limit 60 ps)
power on the workload          76.1 mW
static IR drop                 0.29% (2.0 mV, share 0.7%)
router and DRC markers         0 and 0
=============================  ===========================

An earlier whole run failed gatesim in every run from the all-ones start. The
spine's RTL, which stays RTL around the bank's netlist, fired its FIFO overflow
assertions in the two edges before the retimed reset arrived. The assertions
now wait for a flag that only a reset sets, and gatesim passed 24 of 24.

The mutant draw over the bank's modules catches 22 of 30. The bank is tested
where it stands in the slice, and most survivors change nothing that reaches
the slice's ports: the uncorrectable term of words 1 to 3, which poisoning
always shows together with word 0, the result way on a retry, which the spine
ignores, the tag macro's clock edge in a zero-delay model, and the prefetched
bits of single sets, which only the accuracy counters read. One survivor, tag
compare bit 20 stuck at 1, is reachable by two lines of a set whose tags
differ only in that bit, and no run has such a pair yet. A bench of the bank's
own ports would reach the rest. The row stays in ``signoff/pending``.
