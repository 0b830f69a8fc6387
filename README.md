# L3 cache slice

`l3_slice` is one slice of the shared L3 cache of an eight-core processor, in
ASAP7 at 800 MHz. It holds 128 KB in four hardened 32 KB bank partitions
(`l3_bank`, 11 SRAM macros each, 44 in all) placed in mirrored pairs around a
north-south spine. The spine queues the demand, prefetch and fill traffic of
eight cores, holds granted and retried lookups in a shared in-flight table,
arbitrates by weights that follow each core's contention and prefetch accuracy,
encodes SEC-DED check bits, stages responses, fills and writebacks, and carries
the mesh's 304-bit ring segment in two registered stages. Slices abut north to
south along the ring. Release 1.1 adds a 900 MHz grade of the same block,
`l3_bank_900` and `l3_slice_900`, signed off beside the 800 MHz release.

<img src="runs/release_1.0.png" alt="routed slice: four banks around the spine" width="220">

The routed slice of release 1.0: the four bank partitions in mirrored pairs on
the west and east, the spine between them.

The specification is in `doc/` (the plan, the interface manual, the design
review and the integration notes). Run records and the table of runs are in
`runs/`, the project's own checks in `checks/`, the late change of the
promotion rule in `eco/`, protocol models in `formal/`, and the notes on the
tools in `tools/`.

## Targets and results

Figures are from the release run `release_1.1`, in which one clean clone of
commit `f539693` ran `make release` and then `make release-900`. The 1.0 and
ECO columns equal those of run `release_1.0` of commit `d14d5b4`. Timing is
signed off at SS with 5% OCV, and hold also at FF. The ECO columns are the 1.0
design with the late change of the promotion rule in every bank. The 900 MHz
grade implements the same function as the ECO, laid out anew at 1.111 ns.

| target | limit | 1.0 | ECO | 900 MHz grade |
|---|---|---|---|---|
| clock, bank | setup and hold met at 1.25 ns, the grade at 1.111 ns | +165.5 ps setup (SS), +8.3 ps hold (FF) | +162.9 ps, +8.3 ps | +40.2 ps, +9.5 ps |
| clock, top | as above, banks by their views | +80.4 ps setup (SS), +5.5 ps hold (FF) | +80.4 ps, +5.5 ps | +72.8 ps, +9.1 ps |
| flat timing, both levels | setup and hold met | +80.7 ps setup (SS), +20.3 ps hold (SS), +1.2 ps hold (FF) | +80.7 ps, +19.3 ps, +0.7 ps | +59.5 ps, +23.9 ps, +4.9 ps |
| abutted ring path, project check | setup (SS) and hold (FF) met | +417.1 ps, +136.6 ps | +417.1 ps, +136.6 ps | +359.5 ps, +143.8 ps |
| coupling-aware timing, project check | setup (SS) and hold (FF) met | -213.4 ps, -13.9 ps (open) | not timed | +10.6 ps, +9.8 ps |
| hit throughput, all cores | at least 256 bits a cycle | 256 | 256 | 256 |
| hit throughput, one core | at least 256 bits a cycle | 256 | 256 | 256 |
| hit latency, first beat | at most 10 cycles | 9 | 9 | 9 |
| install under seven cores' hits | beat 0 by 12 edges after the fill | 11 | passes | passes |
| ring segment | exactly 2 cycles | 2 | 2 | 2 |
| port register skew | 5% of the period from the mean | bank 22.0 ps, top 31.1 ps (limit 62.5 ps) | 22.1 ps, 31.1 ps | 12.1 ps, 45.7 ps (limit 55.6 ps) |
| outlines | bank 29,561 um2, slice 167,573 um2 | 114.048 x 259.2 um, 317.952 x 527.04 um | unchanged | unchanged |
| channel between banks | at most 12 um | 8.64 um | unchanged | unchanged |
| SLVT share | at most 35% | bank 9.9%, slice 1.9%, flat 5.8% | | bank 14.7%, slice 19.0%, flat 16.9% |
| static IR drop, bank | 0.7% | 0.37% | 0.37% | 0.55% |
| static IR drop, top | 1.8% | 0.81% | 0.81% | 0.90% |
| scan | full scan, chains of about 500 | bank 6 x 450, spine 26 x 497, 50 chains at the slice | unchanged | as 1.0 |
| coverage | 90% lines and branches | slice 100% and 99.7%, bank 100% and 100% | | slice 100% and 99.7%, bank 100% and 100% |
| mutants | 26 of 30, 14 of 20 | slice 29 and 18, bank 28 and 20 | slice 29 and 18, bank 28 and 20 | slice 29 and 18, bank 28 and 20 |
| bench at queue depths 1 and 3 | every run passes | 12 of 12 at each depth | | 12 at depth 1, 11 at depth 3 (one listed miss) |
| changed instances of the ECO | at most 351 (3%) | | 109 counted, 112 with the reconnected spares | |
| cells, bank | at most 16,000 | 7,774 synthesized, 11,733 placed | 7,795, 11,740 | 8,028, 12,897 |
| cells, top | at most 64,000 | 32,974 synthesized, 49,686 placed | unchanged | 33,087, 54,003 |
| cells placed, four banks and the top | about 108,000 planned | 96,618 | 96,646 | 105,591 |
| power at TT, workload | none | bank 79.1 mW, slice 332.4 mW (est.) | 79.1 mW, 332.2 mW | 88.9 mW, 374.6 mW |

Every figure on a path through an SRAM rests on the kit's typical-only macro
views and is an estimate, and so are power and drop, which count the macros at
the stated figures, those of the grade at 9/8 of 1.0's. The abutted ring path
and the coupling-aware timing are the project's own checks, since the sign-off
command has neither. The coupling check is the layout tool's forecast of the
sign-off timer's coupling, not a sign-off analysis.

## Status

Release 1.0 is commit `d14d5b4` and stays as it was signed off. Release 1.1 is
commit `f539693`, and the commits after it change only the documents and the
run records. One clean clone of it (run `release_1.1`) gave SIGNOFF PASS
under the release bars on `l3_bank`, `l3_bank_eco`, `l3_slice` and
`l3_slice_eco` with `make release`, and on `l3_bank_900` and `l3_slice_900`
with `make release-900`. Every project check passed in both targets, the
coupling check on release 1.0's slice as its listed miss, and all twelve
spoiled-input cases of the first failed as expected. The two targets took
about 108 and 104 minutes. The record of run `release_1.1` gives the report
lines.

Closed: the specification and review tables, the protocol models, the RTL with
the slice's bench and the bank's own bench, both levels and the ECO through
routing, GDS and hand-off views (`make handoff`), scan at both levels, flat
timing of the closed design and of the ECO, the 900 MHz grade of both levels
with its own target, views and flat timing, and the project's own checks, each
seen to fail on a spoiled input.

The 900 MHz grade lays out both levels again with the 1.0 stage scripts, from
the patched sources of the late change and with constraints at 1.111 ns whose
port budgets keep their picoseconds. Two settings of the slice's flow differ,
and only in the grade: its timing repairs at global routing and on the routed
layout run under the router's coupling-aware delays, and the four request
gates take their clock through two buffers. The run records `grade_900_retime`
and `grade_900` give the re-timing of 1.0 that ranked the levers, and the cause
and cure of the grade's coupling misses.

Changes to the RTL after its freeze at `cccc768`, each with its reason:

- The spine frees a queue entry at grant into a shared in-flight table of
  eight entries (`be446db`). The bench's one-core run measured 170 bits a
  cycle at `QUEUE_DEPTH` 2 against the requirement of 256, because each entry
  was held from E1 to its result. It now measures 256 at depths 1 to 3. A
  fresh reviewer worked twenty cases through the changed plan, and the Design
  review lists them (T1 to T20).
- The spine has 26 scan chains instead of 24, so the slice has 50 scan ports
  (`d715a55`). The table's 624 flops had made the spine's chains 538 and 539
  flops long, which the floorplan check failed against its 525.

The late change of the promotion rule is an ECO on the signed-off bank
database (`eco/`, run `bank_eco`). The frozen RTL and scripts are unchanged,
and make still rebuilds the signed-off bank from them.

Open and noticed:

- Release 1.0's slice fails the coupling check. With the router's
  coupling-aware delays it reads -213.4 ps of setup at SS, on the write bus
  into the north banks, and -13.9 ps of hold at FF, on scan inputs of the write
  buffer. Its layout was repaired on plain delays with the router's own
  crosstalk repair off, and release 1.0 keeps it as signed off. The open list
  holds it as `coupling:l3_slice`. The ECO slice, with the same top, was not
  timed so.
- At queue depth 3 the production function, with the late change, lets demand
  hits wait 103 edges behind the bench's prefetch flood, against a bound of
  100. Without the change the wait is 67 edges, and at the shipped depth 2 it
  is 58. The grade's depth check lists it as `depths_900:3:test=prefetch_flood`.
  The 1.0 ECO ran no depth check, so the same miss holds there.
- Hold is thin at FF in release 1.0. At the top the worst is +5.5 ps, on a scan
  path between two response staging registers. In flat timing it is +1.2 ps
  (+0.7 ps on the ECO), from `req_valid` into `u_req_in.head_valid`, where the
  slice's own sign-off reads +9.1 ps. Flat timing counts the port delays from
  the mean clock arrival over the registers of both levels, 303.8 ps at FF,
  which the banks' registers pull below the mean of the spine's registers
  (334.3 ps) from which the slice's port budgets are signed off. The grade's
  flat hold at FF is +4.9 ps.
- Retried lookups can fill the in-flight table (three requesters at three, two
  and three entries), which stops queue grants until a fill returns, and a
  requester at its share stops the request port once two of its flits wait.
  No lookup waits forever, and the `retries` run drives both cases, but the
  slice sets no bound on either wait.
- The DRC deck judges a sample of each die's windows. The kit has no antenna
  rules and no LVS deck.
- Five mutants survive the sign-off's draw, two in the bank and three in the
  slice, in 1.0 and in the grade alike. None changes a value at the ports that
  its bench drives, and the Slice plan (section Surviving mutants) gives the
  reason for each. The grade's draw numbers the bank's retry mutant 14 rather
  than 13, on the same `res_way` of a retry.
- The project's own drop check reads above sign-off, since it takes the
  cells' power from the timer's default activity: 0.55% against 0.37% on the
  bank and 1.31% against 0.81% on the slice in 1.0, and 1.75% against 0.90% on
  the grade's slice, close to its 1.8%. After matching database, source points
  and power, 0.09% on the bank remains, most likely in how the two solvers
  count multi-cut vias.
- The coupling-aware repair and the coupling check use the same model, so the
  check confirms the repair but does not judge the model.

## Building

`make release` (or `make signoff` without the release bars) rebuilds both
levels and the ECO from a clean checkout to GDS and views, runs the sign-off
command on the two banks and then on the two slices, each pair side by side,
and then the project's own checks and their spoiled-input cases, which the
Project checks manual in `checks/` describes. It took about 115 minutes at the
default 8 threads and needs about 12 GB of free disk, and results repeat
exactly only at the same thread count.
`make release-900` (or `make signoff-900`) does the same for the 900 MHz grade
in `build/grade_900`: both levels, the bank's sign-off and then the slice's,
and the grade's checks. It took about 104 minutes at 8 threads and about 2 GB more, and
any target with `-900` appended runs in the grade's folder, for instance
`make place-bank-900`. `make retime-900` repeats the re-timing of the 1.0
layouts under the grade's constraints.
Stages are stamped by the content of their inputs and the thread count. `make
handoff` writes the hand-off views of both levels, the ECO and the grade under
`build/handoff`, as the integration notes describe. `make model` runs the protocol models (outside
CI), and `make check-depths` the bench at queue depths 1 and 3. `.ci/run` is
the landing check. The build folder `build/` may be a link to a cache folder.

The project needs the sign-off command `signoff` (only SIGNOFF PASS counts as
signed off), the synthesis, layout, simulation and equivalence tools that the
Tools manual in `tools/` names, Verilator, OpenROAD, KLayout, z3 for the ECO's
cone matching and, for `make model`, rumur.
