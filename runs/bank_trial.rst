Bank trial: first synthesis and placement
=========================================

The first run of the bank partition took the RTL of ``l3_bank`` and its units
through synthesis, floorplan, scan flop swap, taps and grid, global placement
and placement repair at the slow corner, with ideal clocks, the constraints of
mode ``func`` (5% derates, 10% on the macros, 38 ps of setup uncertainty) and
wires estimated from the placement. The whole flow takes about 20 seconds on
four threads. Every macro figure rests on the kit's typical-only SRAM views, so
the slacks are estimates.

Synthesis
---------

Synthesis estimated the clock as met with 2 ps to spare. Its latest path runs
from the beat select ``u_data.second_read_e6[0]``, which fans out to 257 pins,
through the check-bit decoder to ``u_data.rd_status[1]``.

=====================================  ==========================================
figure                                 value
=====================================  ==========================================
cells                                  7,785, of which 11 macros
registers                              2,697 (2,696 DFFHQNx1, 1 DFFHQNx2)
clock gates                            66 ICGx1, as the RTL instantiates them
area                                   15,249 um2, of which 1,348 um2 of cells
most used cells                        INV 1,327, XOR2 622, AO32 595, OA332 449,
                                       AND2 431, AO221 297, XNOR2 156, FA 148
threshold voltages                     LVT 42.1%, RVT 57.3%, SLVT 0.6%
=====================================  ==========================================

Floorplan and placement
-----------------------

The outline is 114.048 x 259.2 um. The macros and the cells with their scan
flops and taps fill 53.5% of it at the start and 54.2% once placed. All 2,697
flops became scan flops in six chains of 449 or 450, and 48 spare cells (36
gates, 8 scan flops and 4 ties) stand at the corners of the replacement region.
The region holds the 2,687 flops and clock gates of ``u_repl`` (718 um2) from
y = 96.1 to 163.1 um around the tag macro.

As placed and after electrical repair, the worst path ran from
``u_control.tag_e4[6]`` through the tag compare and the victim choice to the
tag row's write data at ``u_tag.sram.macro``, 22 cells deep. Its time went
mostly to buffer trees on the hit and victim selects, which fan out to 13 to 22
pins, and to an OR4 and a NAND2 that drive the macro's input at 158 to 200 ps of
slew::

    13   14.7   34.7   51.0  729.0 v rebuffer1230/Y (BUFx6f_ASAP7_75t_R)
     6   16.6  185.3  109.0 1083.6 v rebuffer1259/Y (INVx1_ASAP7_75t_R)
     1   13.1  158.4  168.4 1252.1 v _07968_/Y (OR4x1_ASAP7_75t_R)
     1   10.9  200.2  156.2 1408.3 ^ _07969_/Y (NAND2x1_ASAP7_75t_R)
                            -255.6   slack (VIOLATED)

Setup repair sized and swapped threshold voltages on these paths, aiming at
130 ps of slack so that the replacement loop keeps the tenth of the period that
the late change needs. The worst path is now a reset path from ``rst_n``, which
arrives 800 ps into the cycle, to ``u_control.res_retry``. The loop
paths into ``u_repl`` keep 214 ps and those into the tag macro's write data
320 ps.

=============================  ===================  ==================
figure                         electrical repair    setup repair
=============================  ===================  ==================
worst setup slack              -255.6 ps            +196.8 ps
total negative slack           -1,941.6 ps          0 ps
worst hold slack (ideal)       not read             +14.8 ps
utilization                    54.2%                54.2%
SLVT share of cells            not read             18.1%
=============================  ===================  ==================

The target of no worse than -62 ps of placed setup slack is met, so the RTL
needs no change for it. The picture of the placed bank is
``build/l3_bank/3_place.png``.

What failed on the way
----------------------

- The first floorplan found 2,112 unclocked register pins. The clock gate
  wrapper names the RVT gate, and the layout had read LVT sequential cells
  alone. All three sequential libraries are now read, with the RVT and SLVT
  flops and gates barred for cells that the flow adds.
- The placement stage found 96 supply pins on no net, those of the spare cells,
  which are made after the grid's connection. The supplies are connected again
  after the spares and after repair.
- Global placement raised its target density from 0.62 to 0.71, because the
  replacement region had been sized with the plain flops, which are 1.08 um
  wide against the scan flops' 1.35 um. The region is now sized with the scan
  flops.
- Timing repair removed the input buffer of ``rst_n``. The port buffers are now
  kept once electrical repair has sized them.
- ``scan_en`` had no port buffer, since the port buffering passes over inputs
  under case analysis. It now gets one by hand beside its pin. Only ``clk``,
  whose buffer comes with the clock tree, is left without one.
- The grid shortened 60 M6 straps at the pin edge to clear M6 pins, since the
  pin rule had put the straps at every half pitch. The rule now follows the
  grid's strap pairs, and no strap is cut.
- The early constraint check found no port budget in the bank's configuration
  and no driving cell on ``clk``. The constraints now drive ``clk`` too. The
  budgets (0.80 ns in and out, BUFx2_ASAP7_75t_L, 4 fF) still have to go into
  the bank's sign-off configuration as a port entry.

Not checked
-----------

The clock tree, routing, hold at the fast corner, the ``shift`` mode beyond
reading its constraints, static IR drop and the full sign-off were not run.
The scan chains were not simulated.
