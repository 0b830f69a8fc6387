Slice IR: sizing the grid above the banks
=========================================

The slice's static IR drop failed once each bank drew its macros' 49 mW, the
estimate that the plan gives for IR analysis. This run resized the top's grid
and its feed, rebuilt the slice from the power stage to fill, and ran the power
and ir checks of sign-off on the result. The layout of this run includes the
scan swap and stitching of the spine.

Cause
-----

The first pass fed each rail at one point a bump, a 1.6 um square on one M9
strap, with the straps of each rail 1.6 um wide every 25 um on M8 and on M9. At
0.4 ohm a square that mesh has about 6 ohm a square for each rail in each
direction, and every bump drew about 5 mA through one strap segment. The drop
map showed this. The largest VSS segment currents, 5 to 6.4 mA, all lay on M9
within 8 um of a feed point, such as the VSS segment from (281.5, 256.6) to
(281.5, 262.3) um. Only every other VSS strap carried bumps, and the VSS bumps
stood up to 28 um from the worst bank pin.

Inside the banks the M7 straps of each rail were 10.8 um apart, so the bank's
M6 pins carried current up to 8.7 um sideways to reach one (VDD, at the spine
edge). Under each M8 strap of the rail the M6 pins carried up to 2.2 mA
sideways, ten times the current of the pins between, which shows the pins
doing the work of the sparse mesh above them.

Fix
---

The power stage now derives the bump sites from the outline. The VSS array has
its bumps on a 50 um grid and the VDD array on the same grid offset by 25 um in
both directions. Both take sites of one 25 um grid centred on the die, VSS
where column and row are even and VDD where both are odd (77 VSS and 60 VDD
bumps). M8 and M9 have seven 1.6 um straps of each rail to a bump pitch
(7.142 um), which puts three straps of a rail under each of its bumps and the
other rail's straps under its own bumps half a pitch away. Over each bank the
M7 straps of each rail are 5.504 um apart, spread evenly from 0.6 um inside
one bank edge to 0.6 um inside the other. The widths (0.544 um on M7, 1.6 um on
M8 and M9) and the cut pitches (0.078 um between M6 and M7, 0.114 um between M8
and M9) are those that passed the deck in the first pass.

The stage writes the feed points to its reports. Each bump gets its three
straps, and each strap ten points at its own width, which cover the whole 16 um
of the bump. The stage stops if a bump lies over any other number of its
rail's straps. The points are copied into the sign-off configuration's power
sources, 1,800 for VDD and 2,310 for VSS.

The M7 straps now take about a quarter of the M7 tracks over a bank. No signal
was routed there before or after. Global routing ended with no overflow, and
the router with no marker.

Results
-------

The power and ir checks of ``signoff run signoff/l3_slice.toml --only power,ir``
gave::

    PASS  power        3 of 3 items passed, 277 s
    PASS  ir           2 of 2 items passed, 712 s
            note: static, with ideal supplies: VDD at the 1800 points of power.sources; VSS at the 2310 points of power.sources

    drop/VDD  0.59929 % (at most 1.8), 4.19 mV at clkbuf_leaf_101_clk (164.16, 518.13)
    drop/VSS  0.51429 % (at most 1.8), 3.6 mV at _33184_ (162.081, 517.86)

The worst drop has moved from the bank pins to the spine's north band, where the
port registers and their clock buffers stand densest. It is set there by the
spine's own lower straps rather than by the mesh, since the worst VSS cell
stands within 5 um of a VSS bump. The same grid on the layout before the scan
swap gave 0.53% on VDD and 0.54% on VSS. The two pending rows of the slice's
drop were removed.

=====================================  ==========================  ==========================
figure                                 first pass                  this run
=====================================  ==========================  ==========================
bumps, VDD / VSS                       60 / 66                     60 / 77
feed points, VDD / VSS                 60 / 66                     1,800 / 2,310
M8 and M9 straps of a rail             1.6 um every 25 um          1.6 um every 7.142 um
M7 straps of a rail over a bank        0.544 um every 10.8 um      0.544 um every 5.504 um
power (workload, TT)                   211.8 mW                    211.9 mW
IR drop, VDD                           2.42% (16.9 mV, bank pin)   0.60% (4.19 mV, spine)
IR drop, VSS                           3.78% (26.4 mV, bank pin)   0.51% (3.60 mV, spine)
worst bank pin, VDD / VSS              16.9 / 26.4 mV              2.9 / 1.3 mV
largest segment current, VDD / VSS     7.3 / 6.4 mA                0.8 / 1.0 mA
M7 capacity in global routing          2,758,374                   2,478,639
M7 usage in global routing             12.0%                       13.8%
global route overflow                  0                           0
router markers                         0                           0
=====================================  ==========================  ==========================

What went unchecked
-------------------

- The DRC deck was not run. M8 and M9 are now 45% covered, with far more cut
  arrays between M7 and M9 than in the first pass, so the drc check must be
  run on this layout before the grid is taken as clean. The GDS was not
  rebuilt and LVS was not run.
- Timing was not signed off on this layout. After detailed routing the flow
  read +102.5 ps of setup slack (SS) and +8.9 ps of hold slack (FF).
- The sign-off writes voltages only at cell pins, so the drop was not split by
  layer.
- The feed points in the sign-off configuration are a copy of the power
  stage's report. Nothing compares the two, so a change of outline or mesh
  needs the copy made again.
- The bank still counts only its macros' 49 mW at the top, since its timing
  view carries no power. The bank's own share of 0.7% was not run again.
- The project's own placed stand-in for the slice's drop models the bumps by
  its own settings and was not rerun.
