Sign-off from a clean checkout
==============================

``make signoff`` ran once in a fresh clone of commit ``9630534``, with an empty
build folder and the default of 8 threads. It synthesized and laid out both
levels to GDS and views, ran the sign-off command on ``l3_bank`` and then
``l3_slice``, then every project check and the spoiled-input cases. It took
2,218 s and ended ``make signoff: all steps passed``.

The layouts came out equal to those of runs ``bank_second_pass`` and
``slice_second_pass``: the record check, which holds each main figure to
``runs/signoff.csv`` within 2%, passed 14 of 14 items at the bank and 17 of 17
at the slice. The lock check had nothing to compare in a clone outside the
project's home folder and was not applicable there.

::

    SIGNOFF PASS l3_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS l3_slice: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Project checks
--------------

==========================  ========================================================  ==============
check                       result                                                    limit
==========================  ========================================================  ==============
bank floorplan              starting utilization 53.5%, chains of 449 to 450          52 to 55%, 500
slice floorplan             channels 8.64 um, spine chains of 512 to 513              12 um, 525
bank scan shift             6 chains, 706 shifts, no bit wrong                        none wrong
slice scan shift            48 chains, 769 shifts, no bit wrong                       none wrong
unknowns after reset        0 of 200 edges, ``req_ready`` at h+69                     none
SLVT share                  bank 9.9%, slice 6.0%, flat 7.8%                          35%
flat timing                 setup +101.0 ps (SS), hold +23.6 ps (SS), +8.3 ps (FF)    0
drop on the placed bank     VDD 0.64%, VSS 0.65%                                      0.7%
drop on the placed slice    VDD 0.98%, VSS 1.20%                                      1.8%
spoiled-input cases         9 of 9 failed as expected                                 all
==========================  ========================================================  ==============

The drop checks run on the placed databases with the plan's sources and each
level's own power estimate, ahead of the sign-off drop on the final layouts
(0.37% in the bank, 0.66% and 0.55% at the top). The bank's figure is the
thinnest margin of the table.

Not run here: ``make model`` and the landing checks, which run on their own.
