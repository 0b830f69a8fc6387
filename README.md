# L3 cache slice

`l3_slice` is one slice of the shared L3 cache of an eight-core processor, in
ASAP7 at 800 MHz. It holds 128 KB in four hardened 32 KB bank partitions
(`l3_bank`, 11 SRAM macros each, 44 in all) placed in mirrored pairs around a
north-south spine. The spine queues the demand, prefetch and fill traffic of
eight cores, arbitrates by weights that follow each core's contention and
prefetch accuracy, encodes SEC-DED check bits, stages responses, fills and
writebacks, and carries the mesh's 304-bit ring segment in two registered
stages.

<img src="runs/slice_second_pass.png" alt="routed slice: four banks around the spine" width="220">

The routed slice (run `slice_second_pass`): the four bank partitions in
mirrored pairs on the west and east, the spine between them.

The specification is in `doc/` (the plan, the interface manual, the design
review and the integration notes). Run records and the table of runs are in
`runs/`, the project's own checks in `checks/`, protocol models in `formal/`.

## Targets and results

Figures are from commit `9630534` (RTL frozen at `cccc768`) and name the run
that gave them. Timing is signed off at SS with 5% OCV, and hold also at FF.

| target | limit | measured | run |
|---|---|---|---|
| clock 1.25 ns, bank | setup and hold met | +165.5 ps setup (SS), +8.3 ps hold (FF) | `bank_second_pass` |
| clock 1.25 ns, top | setup and hold met | +90.5 ps setup (SS), +8.8 ps hold (FF), banks by their views | `slice_second_pass` |
| flat timing, both levels | setup and hold met | +101.0 ps setup (SS), +23.6 ps hold (SS), +8.3 ps hold (FF) | `make check-flat-timing` in `signoff_clean` |
| hit throughput | at least 256 bits a cycle | 256 | bench `workload` |
| hit latency, first beat | at most 10 cycles | 9 | bench `latency` |
| ring segment | exactly 2 cycles | 2 | bench `ring` |
| port register skew | 5% or 30 ps | bank 22.0 ps, top 19.0 ps | `bank_second_pass`, `slice_second_pass` |
| bank starting utilization | 53% | 53.5% | `make check-floorplan-bank` |
| outlines, taller than wide | fixed at RTL freeze | bank 114.048 x 259.2 um, slice 317.952 x 527.04 um | floorplan |
| channel between banks | at most 12 um | 8.64 um | `make check-floorplan-slice` |
| SLVT share | at most 35% | bank 9.9%, slice 6.0%, flat 7.8% | `make check-vt` in `signoff_clean` |
| static IR drop, bank | 0.7% | 0.37% | `bank_second_pass` |
| static IR drop, top | 1.8% | 0.66% VDD, 0.55% VSS | `slice_second_pass` |
| scan | full scan, chains of about 500 | bank 6 x 450, spine 24 x 512, 48 chains at the slice | `make check-floorplan-slice`, `make check-scan-slice` |
| coverage | 90% lines and branches | slice 99.8% and 99.5%, bank 100% and 100% | CI |
| mutants | 26 of 30, 14 of 20 | slice 28 and 16, bank 28 and 20 | CI |
| power at TT, workload | none | bank 79.1 mW, slice 332.4 mW (est.) | `bank_second_pass`, `slice_second_pass` |
| bank cells | about 22,000 planned | 7,774 synthesized, 11,733 placed | `bank_second_pass` |
| top cells | about 20,000 planned | 31,768 synthesized at `QUEUE_DEPTH` 2 | `slice_second_pass` |

Every figure on a path through an SRAM rests on the kit's typical-only macro
views and is an estimate, and so are power and drop, which count the macros at
the stated figures.

## Status

Both levels are signed off: the whole sign-off runs `bank_second_pass` and
`slice_second_pass` end in SIGNOFF PASS, and the slice's levels check found the
bank's run passed on the same GDS and RTL. `make signoff` from a clean
checkout of `9630534` (run `signoff_clean`) rebuilt both levels, passed both
sign-offs with their figures equal to the record, and passed every project
check and spoiled-input case in 37 minutes.

Closed: the specification and review table, the protocol models, the RTL with
the slice's bench and the bank's own bench (all runs pass, coverage and both
mutant bars met at both levels), both levels through routing, GDS and hand-off
views, scan at both levels with chains ordered by clock leaf, flat timing, the
project's own checks, each seen to fail on a spoiled input (`make
check-cases`), and RTL freeze.

Open, with their figures in `signoff/pending`:

- The locked planned sizes (44,000 cells for the bank, 40,000 for the slice)
  are twice the requirements' 22,000 and 20,000. The size check is held to the
  locked figures.

Noticed and left:

- `QUEUE_DEPTH` 1 fails three bench runs (config, pending_set and same_set,
  the latter two by a hang with fills outstanding), so only depth 2 is a
  working setting.
- About 12,300 buffers of electrical repair at the top sit on nets that enter
  or cross the banks, which the router holds to sharper edges (0.7% of area).
- Of the 4,084 hold buffers at the top, most are on input port registers,
  clocked up to 50 ps after the reference register from which the inputs'
  minimum budget of 0 counts.
- The DRC deck judges a sample of each die's windows. The kit has no antenna
  rules and no LVS deck.
- Two bank mutants survive: the tag macro's clock inverted, which moves each
  access half a cycle with the same values, and the result way of a retried
  write, which the interface leaves undefined.
- The late change of the promotion rule has not arrived.

## Building

`make signoff` rebuilds both levels from a clean checkout to GDS and views,
runs the sign-off command on `l3_bank` and then `l3_slice` in both modes at
every corner, then the project's own checks and their spoiled-input cases,
which the Project checks manual in `checks/` describes. It takes about 37
minutes at the default 8 threads, and results repeat exactly only at the same
thread count. Stages are stamped by the
content of their inputs. `make model` runs the protocol models (outside CI).
`.ci/run` is the landing check. The build folder `build/` may be a link to a
cache folder.

The project needs the sign-off command `signoff` (only SIGNOFF PASS counts as
signed off), the synthesis, layout, simulation and equivalence tools that the
Tools manual in `tools/` names, Verilator, OpenROAD, KLayout and, for `make
model`, rumur.
