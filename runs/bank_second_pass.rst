Bank second pass
================

This is the second layout of ``l3_bank`` and its whole sign-off run, with the
RTL frozen at ``cccc768``. It ran with ``--record`` and ended in SIGNOFF PASS,
27 checks passed and the rest not applicable (frozen, antenna, rebuilt,
levels, goals, faults, record). The layout was built by ``make gds-bank
views-bank`` at 8 threads.

.. image:: bank_second_pass.png
   :width: 260

Changes from the first pass
---------------------------

The first whole run (``bank_signoff``) failed only its mutant draw, 22 of 30,
because the bank was tested where it stands in the slice and most survivors
changed nothing at the slice's ports. The bank now has a bench of its own
ports with a model of its interface, and the slice bench no longer counts for
the bank's function checks. Its ten runs inject errors through ``wr_check``,
sweep single-bit tag differences in every way and reveal the replacement
order of every set. The draw now catches 28 of 30 and 20 of 20, and the two
survivors are the tag macro's clock inverted, which only moves each access half
a cycle earlier with the same values, and the result way of a retried write,
which the interface leaves undefined.

The scan chains are cut by location after global placement, before the tree
exists, and 981 of the 2,691 links joined flops on different clock leaves. At
the fast corner that skew cost hold buffers on the scan inputs. Once the tree
is built and evened out, each chain now keeps its flops and its ends and takes
the nearest flop on the same leaf next, which puts 2,428 links on one leaf.
Hold repair then added 1,913 buffers instead of 3,302, and the cell area fell
by 5.7%. What is left is mostly the SRAM inputs' 50 ps of hold.

The power workload is the bench's ``traffic`` run (random spine traffic at full
rate in every set). Without a setting the check took the first run, which only
walks the tag rows after reset.

Results
-------

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  electrical   13 of 13 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 8 (all): rtl/l3_sram_tag.sv:10: ... clk inverted at pin clk of u_tag.sram.macro
            note: survivor 13 (all): rtl/l3_bank_control.sv:190: '~retry' stuck at 1 in 'lookup_e4 & ~retry'
    PASS  coverage     3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 63 of the die's 312 windows; --seed draws others
    SIGNOFF PASS l3_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Worst paths, the same in ``func`` and ``shift`` but for the shift clock's
period:

======  ======  ==========  ===============================================================
check   corner  slack (ps)  path
======  ======  ==========  ===============================================================
setup   SS      +165.5      ``wr_data[233]`` to ``u_data.wr_data_e3[233]``
setup   TT      +237.1      ``rst_n`` to ``u_control.set_select_e4[6]``
setup   FF      +272.0      ``rst_n`` to ``u_control.set_select_e4[51]``
hold    SS      +24.5       ``lk_tag[21]`` to ``u_control.tag_e3[21]``
hold    TT      +15.8       ``lk_tag[21]`` to ``u_control.tag_e3[21]``
hold    FF      +8.3        ``u_repl.set_state[8].rrip_stored[14]`` to ``[15]``, scan input
======  ======  ==========  ===============================================================

Global routing left 663 gcell edges over the adjusted capacity by 710 tracks in
all, every one within the tracks that exist, with the tightest spot at 117% of
what detailed routing fills and 1.2% of the die over 100%. Detailed routing
ended with no violation.

=============================  ================  ================
figure                         ``bank_signoff``  this run
=============================  ================  ================
setup slack, SS                +164.1 ps         +165.5 ps
hold slack, FF                 +6.2 ps           +8.3 ps
hold buffers                   3,302             1,913
cell area                      2,061.9 um2       1,945.2 um2
clock latency, skew            205 ps, 41.3 ps   205 ps, 41.5 ps
port register skew, SS         21.9 ps           22.0 ps
clock-pin slew, TT             42.5 ps           42.8 ps
power                          76.1 mW (1)       79.1 mW (2)
static IR drop, worst rail     0.29%             0.37%
mutants, all and control       22/30, 20/20      28/30, 20/20
coverage, lines and branches   99.8%, 99.5%      100%, 100%
=============================  ================  ================

(1) on the slice bench's workload. (2) on the bank bench's ``traffic`` run, of
which 74.4 mW is the macros' Liberty power with the stated macro figures added.

Unchecked: the DRC deck judges a sample of the windows (63 of 312), and the
kit has no antenna rules and no LVS deck, so lvs traced metal to pins without
extracting devices. Every path through an SRAM rests on its typical-only view.
