Runs
====

Each run that decided something has a record beside this table. Slacks are in
ps. The placed trial's slacks rest on ideal clocks and wires estimated from the
placement, and the first pass's come from sign-off with extracted parasitics.
The IR run's slacks are the flow's own after detailed routing, and its DRC
count is the router's, since the deck was not run.
Area is the design area with the macros, and utilization is that area over
the die.

======================  =================  ======  ===  ===============  ========  =========  ==================
run                     stage reached      WNS     TNS  hold             overflow  DRC count  area
======================  =================  ======  ===  ===============  ========  =========  ==================
``bank_trial``          placement          +196.8  0    +14.8 (SS)       not run   not run    15,957 um2 (54%)
``bank_first_pass``     GDS and views      +164.1  0    +6.2 (FF)        174       0          16,326 um2 (55%)
``slice_first_pass``    GDS                +82.9   0    +11.0 (FF)       0         0          126,408 um2 (75%)
``slice_ir``            fill               +102.5  0    +8.9 (FF)        0         0          127,931 um2 (76%)
``bank_signoff``        whole sign-off     +164.1  0    +6.2 (FF)        174       0          16,326 um2 (55%)
``slice_signoff``       whole sign-off     +113.5  0    +8.3 (FF)        0         not read   127,931 um2 (76%)
``bank_second_pass``    whole sign-off     +165.5  0    +8.3 (FF)        710       0          16,142 um2 (55%)
``slice_second_pass``   whole sign-off     +90.5   0    +8.8 (FF)        12        0          127,068 um2 (76%)
``signoff_clean``       both, from clean   +90.5   0    +8.3 (FF, flat)  12        0          as above
``slice_buffers``       sign-off groups    +66.3   0    +1.0 (FF)        12        0          126,828 um2 (76%)
``bank_eco``            ECO sign-off       +162.9  0    +8.3 (FF)        429       0          as the bank
``release_1.0_first``   all four, release  +80.4   0    +5.5 (FF)        0         0          8,494 um2 of cells
``release_1.0_second``  all four, release  +80.4   0    +5.5 (FF)        0         0          as above
``release_1.0``         all four, release  +80.4   0    +5.5 (FF)        0         0          as above
``grade_900_retime``    1.0 at 1.111 ns    -60.6   n/a  +5.5 (FF)        as 1.0    as 1.0     as 1.0
``grade_900``           both, sign-off     +72.8   0    +9.1 (FF)        1         0          8,878 um2 of cells
``release_1.1``         all six, release   +72.8   0    +9.1 (FF)        1         0          as above
``coupling_bound``      model vs timer     n/a     n/a  n/a              as 1.0    as 1.0     as 1.0
``release_1.2_first``   attempt, stopped   +99.6   0    +3.3 (FF)        not read  not run    not read
``grade_margin_10``     grade slice        +97.4   0    +7.4 (FF)        not read  not run    not read
``part_800``            ECO, sign-off      +81.3   0    +5.6 (FF)        as 1.0    0          8,503 um2 of cells
``grade_input_margin``  grade slice        +94.9   0    +9.8 (FF)        not read  not run    9,016 um2 of cells
``release_1.2``         all eight, release +94.9   0    +9.8 (FF)        not read  0          as above
``arbitration_waits``   all eight, record  +65.1   0    +10.9 (FF)       not read  0          8,656 um2 of cells
``waiting_order``       all eight, record  +104.3  0    +9.4 (FF)        not read  0          8,974 um2 of cells
======================  =================  ======  ===  ===============  ========  =========  ==================

The rows from ``grade_900_retime`` to ``grade_margin_10``, ``grade_input_margin``
and ``release_1.2`` give the 900 MHz slice, and ``part_800`` the 800 MHz
part's slice. The re-timing timed the 1.0
layouts again and computed no total, and the release 1.1 row gives the grade,
whose 1.0 configurations read as in ``release_1.0``. The bound of the coupling
model times paths, not whole layouts. The ``arbitration_waits`` row gives the
1.0 configuration's slice, laid out again on the repaired arbitration, and its
record gives the part and the grade.

The overflow column counts the tracks over the router's adjusted capacity at
global routing, all of which lie within the tracks that exist. The DRC counts
of the whole sign-off runs are the deck's, on its sample of windows.
