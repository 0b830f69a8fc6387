# L3 cache slice

`l3_slice` is one slice of the shared L3 cache of an eight-core processor, in
ASAP7 at 800 MHz. It holds 128 KB in four hardened 32 KB bank partitions
(`l3_bank`, 11 SRAM macros each, 44 in all) placed in mirrored pairs around a
north-south spine. The spine queues the demand, prefetch and fill traffic of
eight cores, arbitrates by weights that follow each core's contention and
prefetch accuracy, encodes SEC-DED check bits, stages responses, fills and
writebacks, and carries the mesh's 304-bit ring segment in two registered
stages.

<img src="runs/slice_first_pass.png" alt="routed slice: four banks around the spine" width="220">

The routed slice (run `slice_first_pass`): the four bank partitions in
mirrored pairs on the west and east, the spine between them.

The specification is in `doc/` (the plan, the interface manual, the design
review and the integration notes). Run records and the table of runs are in
`runs/`. Protocol models are in `formal/`.

## Targets and results

Figures are from commit `a8b8048` (RTL frozen at `cccc768`) and name the run
that gave them.

| target | limit | measured | run |
|---|---|---|---|
| clock 1.25 ns, SS, 5% OCV, bank | setup and hold met | +164.1 ps setup (SS), +6.2 ps hold (FF) | `bank_signoff` |
| clock 1.25 ns, SS, 5% OCV, top | setup and hold met | +113.5 ps setup (SS), +8.3 ps hold (FF), banks by their views | `slice_signoff` |
| hit throughput | at least 256 bits a cycle | 256 | bench `workload` |
| hit latency, first beat | at most 10 cycles | 9 | bench `latency` |
| ring segment | exactly 2 cycles | 2 | bench `ring` |
| port register skew | 5% or 30 ps | bank 21.9 ps, top 25.0 ps | `bank_signoff`, `slice_first_pass` |
| bank starting utilization | 53% | 53.5% | `make check-floorplan-bank` |
| outlines, taller than wide | fixed at RTL freeze | bank 114.048 x 259.2 um, slice 317.952 x 527.04 um | floorplan |
| channel between banks | at most 12 um | 8.64 um | `make check-floorplan-slice` |
| SLVT share | at most 35% | bank 10.0%, slice 1.4%, flat 6.0% | `make check-vt` |
| static IR drop, bank | 0.7% | 0.29% | `bank_signoff` |
| static IR drop, top | 1.8% | 0.61% VDD, 0.50% VSS | `slice_signoff` |
| scan | full scan, chains of about 500 | bank 6 x 450, spine 24 x 512, 48 chains at the slice | `make check-floorplan-slice` |
| coverage | 90% lines and branches | 99.8% and 99.5% | CI |
| mutants | 26 of 30, 14 of 20 | slice 28 of 30 and 16 of 20, bank 22 of 30 | CI, `bank_signoff` |
| bank cells | about 22,000 planned | 7,774 synthesized, 13,118 placed | `bank_signoff` |
| top cells | about 20,000 planned | 31,808 synthesized at `QUEUE_DEPTH` 2 | `slice_first_pass` |

Every figure on a path through an SRAM rests on the kit's typical-only macro
views and is an estimate.

## Status

Nothing is signed off: no level has yet had a whole sign-off run that ends in
SIGNOFF PASS.

Closed: the specification and review table, the protocol models, the RTL and
its testbench (all twelve runs pass, coverage and the slice's mutant bars are
met), both levels through routing, GDS and hand-off views, scan at both
levels, and the project's own checks. The bank's whole sign-off run passed
every check but mutants (run `bank_signoff`).

Open, with their figures in `signoff/pending`:

- The bank's own mutant draw catches 22 of 30. Most survivors change nothing
  at the slice's ports, and a bench of the bank's own ports is still to be
  written.
- The slice's whole sign-off run (`slice_signoff`) misses the slew limit on
  66 scan-enable pins (0.343 ns against 0.32 ns). Every other check it had
  finished passed, and its DRC of the resized grid was still running at this
  commit.
- `QUEUE_DEPTH` 1 fails three bench runs (config, pending_set and same_set,
  the latter two by a hang with fills outstanding), so only depth 2 is a
  working setting.
- Flat timing across both levels (`make check-flat-timing`) has not run on the
  final slice, and the late change of the promotion rule has not arrived.

## Building

`make signoff` rebuilds both levels from a clean checkout and runs the
sign-off command on `l3_bank` and then `l3_slice`. Stages are stamped by the
content of their inputs. `make model` runs the protocol models (outside CI).
`.ci/run` is the landing check. The build folder `build/` may be a link to a
cache folder.

The project needs the sign-off command `signoff` (only SIGNOFF PASS counts as
signed off), the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, Verilator, OpenROAD, KLayout and, for `make model`, rumur.
