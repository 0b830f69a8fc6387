Bank ECO
========

This run applies the late change of the promotion rule to the signed-off
bank database as an ECO, and signs off the result as ``l3_bank_eco``. The rule
is stated in the Slice interface, section Late change of the promotion rule.
The frozen RTL and the bank's stages are unchanged, and ``make gds-bank
views-bank`` still reports every stage's inputs unchanged. The ECO stages ran
at 4 threads (``make bank-eco``), and the whole sign-off run ended in SIGNOFF
PASS, with 29 checks passed and antenna, rebuilt, levels, faults and record
not applicable.

.. image:: bank_eco.png
   :width: 260

The changed cells are highlighted, in the replacement region beside the tag
macro and around the spares at mid-height.

Change
------

The RTL patch drives ``second_promotion`` (a lookup at E4 with ``lk_rsvd``
set) from ``u_control`` into ``u_repl``, where a ``RD`` hit on a prefetched
way writes RRIP 1 instead of 0. Synthesis of the patched RTL rebuilds the whole
replacement update, and repair had already reshaped the routed netlist, so
2,217 endpoints differ in structure from the new netlist. The cones were
therefore matched by function, from the register outputs up one logic level at
a time, each candidate confirmed by a proof. Exactly 512 registers change,
bit 0 of the RRIP value of every way in all 64 sets, with 8 distinct
next-state functions. Their new cones were placed beside their old drivers,
which were removed with the logic that fed only them, and each drives its root
net through a buffer of its own.

.. list-table:: Changed instances (limit 351, 3% of 11,733)
   :header-rows: 1
   :widths: 40 20

   * - kind
     - count
   * - added (43 cone cells, 15 root buffers)
     - 58
   * - removed
     - 51
   * - resized
     - 0
   * - spares reconnected (``spare_nand2x1_0``, ``spare_invx1_0``,
       ``spare_ao21x1_0``)
     - 3
   * - total
     - 112

The sign-off figure ``eco_changed_cells`` counts added, removed and resized
cells (109), since it has no figure for a reconnected spare. No unchanged
cell moved (``cells_moved`` 0). Fill and decap are removed and inserted again
by the bank's own final stage and are not counted.

Before the edit, the signed-off global route had left 429 tracks of overflow
on 415 edges, the worst (117%) just west of the tag macro. The new cells sit
east of that spot, and the ECO's detailed route ended with no violation.

Results
-------

::

    worst slack, paths into u_repl's RRIP registers, SS, extracted
      before  319.5 ps  u_tag.sram.macro -> u_repl.set_state[21].rrip_stored[6]
      after   189.7 ps  u_tag.sram.macro -> u_repl.set_state[2].rrip_stored[0]

.. list-table::
   :header-rows: 1
   :widths: 34 22 22

   * - figure
     - signed-off bank
     - ECO
   * - setup slack, SS
     - +165.5 ps
     - +162.9 ps
   * - hold slack, FF
     - +8.3 ps
     - +8.3 ps
   * - port skew
     - 22.0 ps
     - 22.1 ps
   * - clock skew
     - 41.5 ps
     - 41.6 ps
   * - static drop
     - 0.37%
     - 0.37%
   * - power, traffic run at TT
     - 79.1 mW
     - 79.1 mW
   * - placed cells
     - 11,733
     - 11,740
   * - cell area
     - 1,945 um2
     - 1,947 um2
   * - changed instances
     - none
     - 109 counted, 112 in all

Equivalence of the routed netlist with the patched RTL passes both in the
sign-off and in the project's own check (``make equiv-bank-eco``). The
``frozen`` check found the pins and the outline equal to the signed-off bank.

What failed or went unchecked
-----------------------------

The first whole run failed electrical on the inputs of four of the new root
buffers (0.3234 ns against 0.32), driven by a weak cone cell. That cell now
has the strongest drive of its function. The same run failed ``record`` for
want of a row of ``l3_bank_eco``, which the second run wrote.

The layout tool stops timing repair on estimated wires once a design is
routed, so the ECO repairs nothing by itself. Drive strengths are chosen by
construction, and the slack above is the sign-off's.

The whole run's bench held the ten runs of the frozen bench, patched. The two
runs of the new rule (``promotion`` and ``promotion_order``) joined the
design's run list after it, and passed with every other run in a function run
of ``l3_bank_eco`` (bench 15 of 15, coverage and mutants passed). On the
frozen RTL both new runs fail.
