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
`l3_bank_900` and `l3_slice_900`. Release 1.2 adds the 800 MHz part,
`l3_bank_800` and `l3_slice_800`: the production function with its coupling
cured by a second ECO on the routed production layouts. It also extends the
coupling check inside the banks, across their boundary and across the abutted
ring, bounds it by the sign-off timer, and rebuilds the grade on a bank cured
for coupling.

<img src="runs/release_1.0.png" alt="routed slice: four banks around the spine" width="220">

The routed slice of release 1.0: the four bank partitions in mirrored pairs on
the west and east, the spine between them.

The specification is in `doc/` (the plan, the interface manual, the design
review and the integration notes). Run records and the table of runs are in
`runs/`, the project's own checks in `checks/`, the late change of the
promotion rule in `eco/`, protocol models in `formal/`, and the notes on the
tools in `tools/`.

## Targets and results

All four columns are those of run `release_1.2`, in which clean clones ran
`make release-800` at commit `defcb81` and `make release` and
`make release-900` at commit `a934c8c`, two commits earlier (run record
`release_1.2`). The 1.0 and ECO columns equal release 1.0's figures. Timing is
signed off at SS with 5% OCV, and hold also at FF. The ECO columns are the 1.0 design with the late change of the promotion
rule in every bank. The 800 MHz part is the ECO with its coupling cured by a
second ECO on the routed layouts. The 900 MHz grade implements the same
function, laid out anew at 1.111 ns.

| target | limit | 1.0 | ECO | 800 MHz part | 900 MHz grade |
|---|---|---|---|---|---|
| clock, bank | setup and hold met at 1.25 ns, the grade at 1.111 ns | +165.5 ps setup (SS), +8.3 ps hold (FF) | +162.9 ps, +8.3 ps | +162.9 ps, +8.3 ps | +40.2 ps, +9.5 ps |
| clock, top | as above, banks by their views | +80.4 ps setup (SS), +5.5 ps hold (FF) | +80.4 ps, +5.5 ps | +81.3 ps, +5.6 ps | +94.9 ps, +9.8 ps |
| flat timing, both levels | setup and hold met | +80.7 ps setup (SS), +20.3 ps hold (SS), +1.2 ps hold (FF) | +80.7 ps, +19.3 ps, +0.7 ps | +96.5 ps, +24.0 ps, +0.6 ps | +59.5 ps, +24.5 ps, +2.2 ps |
| coupling-aware timing, bank, project check | setup (SS) and hold (FF) met | +110.5 ps, -4.4 ps (open) | +77.4 ps, -4.3 ps (open) | +77.4 ps, +2.0 ps | +9.2 ps, +4.0 ps |
| coupling-aware timing, top, project check | setup (SS) and hold (FF) met, banks by views under coupling | -253.9 ps, -13.9 ps (open) | -253.9 ps, -13.9 ps (open) | +2.1 ps, +1.1 ps | +10.4 ps, +8.7 ps |
| abutted ring path, project check | setup (SS) and hold (FF) met | +417.1 ps, +136.6 ps | +417.1 ps, +136.6 ps | +416.4 ps, +136.1 ps | +369.6 ps, +133.7 ps |
| abutted ring path with coupling, project check | setup (SS) and hold (FF) met | +71.6 ps, +64.9 ps | +71.6 ps, +64.9 ps | +81.0 ps, +75.1 ps | +62.4 ps, +84.2 ps |
| hit throughput, all cores | at least 256 bits a cycle | 256 | 256 | 256 | 256 |
| hit throughput, one core | at least 256 bits a cycle | 256 | 256 | 256 | 256 |
| hit latency, first beat | at most 10 cycles | 9 | 9 | 9 | 9 |
| install under seven cores' hits | beat 0 by 12 edges after the fill | 11 | passes | passes | passes |
| ring segment | exactly 2 cycles | 2 | 2 | 2 | 2 |
| port register skew | 5% of the period from the mean | bank 22.0 ps, top 31.1 ps (limit 62.5 ps) | 22.1 ps, 31.1 ps | 22.1 ps, 31.2 ps | 12.6 ps, 44.5 ps (limit 55.6 ps) |
| outlines | bank 29,561 um2, slice 167,573 um2 | 114.048 x 259.2 um, 317.952 x 527.04 um | unchanged | unchanged | unchanged |
| channel between banks | at most 12 um | 8.64 um | unchanged | unchanged | unchanged |
| SLVT share | at most 35% | bank 9.9%, slice 1.9%, flat 5.8% | | bank 9.7%, slice 2.8%, flat 6.2% | bank 14.4%, slice 19.7%, flat 17.1% |
| static IR drop, bank | 0.7% | 0.37% | 0.37% | 0.37% | 0.55% |
| static IR drop, top | 1.8% | 0.81% | 0.81% | 0.81% | 0.89% (own check 1.99%, listed) |
| scan | full scan, chains of about 500 | bank 6 x 450, spine 26 x 497, 50 chains at the slice | unchanged | unchanged | as 1.0 |
| coverage | 90% lines and branches | slice 100% and 99.7%, bank 100% and 100% | | slice 100% and 99.7%, bank 100% and 100% | slice 100% and 99.7%, bank 100% and 100% |
| mutants | 26 of 30, 14 of 20 | slice 29 and 18, bank 28 and 20 | slice 29 and 18, bank 28 and 20 | slice 29 and 18, bank 28 and 20 | slice 29 and 18, bank 28 and 20 |
| bench at queue depths 1 and 3 | every run passes | 12 of 12 at each depth | | 12 at depth 1, 11 at depth 3 (one listed miss) | 12 at depth 1, 11 at depth 3 (one listed miss) |
| changed instances, counted from the signed-off levels | bank at most 351, slice at most 1,490 (3%) | | bank 109 | bank 112, slice 1,458, no unchanged cell moved | |
| cells, bank | at most 16,000 | 7,774 synthesized, 11,733 placed | 7,795, 11,740 | 7,795, 11,743 | 8,028, 13,214 |
| cells, top | at most 64,000 | 32,974 synthesized, 49,686 placed | unchanged | 32,974, 49,748 | 32,997, 55,539 |
| power at TT, workload | none | bank 79.1 mW, slice 332.4 mW (est.) | 79.1 mW, 332.2 mW | 79.1 mW, 332.3 mW | 89.0 mW, 374.7 mW |

Every figure on a path through an SRAM rests on the kit's typical-only macro
views and is an estimate, and so are power and drop, which count the macros at
the stated figures, those of the grade at 9/8 of 1.0's. The abutted ring path
and the coupling-aware timing are the project's own checks, since the sign-off
command has neither. The coupling-aware timing is the router's own estimate of
coupling, not a sign-off analysis, and the run record `coupling_bound` bounds
it by the sign-off timer.

## Status

Release 1.2 is commit `defcb81`. In run `release_1.2`, clean clones ran
`make release-800` at that commit and `make release` and `make release-900`
at `a934c8c`, whose two later commits change only the part's touched-endpoint
check. Every configuration gave SIGNOFF PASS under the release bars, every
project check passed with its listed misses true, and the spoiled-input cases
failed as expected. One slice sign-off of the 1.0 target was killed by the
machine's memory and was run again alone in the same clone (run record
`release_1.2`). Release 1.0 (commit `d14d5b4`) and release 1.1 (commit
`f539693`) stay as they were signed off, and the grade's figures are now this
release's. Later commits change only records and documents.

Closed: the specification and review tables, the protocol models, the RTL with
the slice's bench and the bank's own bench, both levels and the ECO through
routing, GDS and hand-off views (`make handoff`), scan at both levels, flat
timing of the closed design, the ECO, the 800 MHz part and the grade, the
900 MHz grade of both levels with its own target, the 800 MHz part of both
levels with its own target, the coupling check at both levels, across the
banks' boundary and across the abutted ring, the bound of its model by the
sign-off timer, and the project's own checks, each seen to fail on a spoiled
input.

The 800 MHz part (`l3_bank_800`, `l3_slice_800`) is a second ECO on the
routed layouts of `l3_bank_eco` and `l3_slice_eco`, counted from the signed-off
`l3_bank` and `l3_slice`. The bank takes three hold buffers (112 instances
changed with the late change's 109), and the slice 983 threshold-voltage swaps,
413 resized cells of the same footprint, 27 repeaters and 35 hold buffers
(1,458 of at most 1,490), with no unchanged cell moved. Routing the victims
apart at double spacing made both levels worse and was taken back, and the
router's own cure was not needed. The run record `part_800` gives the cures,
the nets with their aggressors, and the slacks before and after.

The 900 MHz grade lays out both levels again with the 1.0 stage scripts, from
the patched sources of the late change and with constraints at 1.111 ns whose
port budgets keep their picoseconds. Its flow differs from 1.0 only in grade
settings. The bank's routed repair and the slice's repairs at global routing and
on the routed layout run under the router's coupling-aware delays, the slice's
against the bank's views written under them, and the four request gates take
their clock through one buffer. In this release the grade's bank failed the new
bank check (-12.6 ps of setup at SS, -2.8 ps of hold at FF) and was cured in
the grade's flow, and the slice was built again on it. Its hold repair at
global routing keeps a 10 ps margin, and the routed repair gives the registers
that capture the slice's inputs 15 ps more hold uncertainty, since flat timing
read their hold 20 ps below the router (run `grade_input_margin`). The run
records `grade_900_retime`, `grade_900` and `grade_900_skew_hold` give the
re-timing of 1.0 that ranked the levers, the cause and cure of the grade's
coupling misses, the cause of its port register skew, and the hold padding
under coupling.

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

- Release 1.0's levels fail the coupling check and stay as signed off: the
  bank and the ECO bank miss hold at FF by 4.4 and 4.3 ps under coupling, and
  the slice and the ECO slice, with the banks read as views under the same
  timing, miss setup at SS by 253.9 ps and hold at FF by 13.9 ps. The open list
  holds them as `coupling:l3_bank`, `coupling:l3_bank_eco`, `coupling:l3_slice`
  and `coupling:l3_slice_eco`. The 800 MHz part is their cure.
- The grade's slice misses the project's own drop check, 1.93% on VDD and
  1.99% on VSS against 1.8%, at the slow corner with the timer's default
  activity, where release 1.1's grade read 1.49% and 1.75%. The VSS peak lies
  among the clock buffers in the middle of the spine and the VDD peak in the
  bottom row beside `fill_data`, among the input hold buffers. Sign-off reads
  0.89% with the bench's activity. The open list holds it as
  `ir:l3_slice_900`.
- The grade's input capture margin cost 2,397 hold buffers on the routed
  layout, for 3.4 ps of flat hold at FF: the slice has 9,461 hold buffers,
  against 8,370 in release 1.1's grade. The router clocks the south edge's
  leaves up to 13 ps earlier than sign-off's parasitics, and that gap, not the
  margin, is the thing to cure.
- The 800 MHz part meets the coupling check with thin margins, +2.1 ps of
  setup at SS and +1.1 ps of hold at FF at the top. Each endpoint that a cure
  touches was timed flat against `l3_slice_eco`: of 8,913, the worst hold at FF
  is +0.6 ps against +0.7 ps before, on `req_valid` into
  `u_req_in.head_valid`, which no cure touches, though 3,768 lose more than
  1 ps of hold at FF, up to 74.7 ps.
- The coupling-aware timing is the router's own model. The repairs, the cures
  and the check all read it, and the run record `coupling_bound` bounds it by
  the sign-off timer. On release 1.0's slice 39 setup paths fail the bound, and
  on 154 of their 478 victim stages the model gives less delay than the refined
  bound, up to 49.4 ps, so the model is not conservative everywhere. On the
  800 MHz part's slice no setup path fails the bound (worst +49.7 ps), but 11
  of 155 hold paths at FF do (worst -6.6 ps at `u_ring.stage_one[128]`), and
  the model is slower than the refined bound on 12 of their 33 victim stages,
  by up to 8.5 ps, so the check fails there. On this release's grade no path
  fails the bound at either corner. The check is a run-record check and not
  part of the release targets.
- The ring checks under coupling time each slice on its own extraction, so
  couplings across the boundary between two abutted slices are not seen, and
  the other ports' timing windows come from the budgets.
- At queue depth 3 the production function, with the late change, lets demand
  hits wait 103 edges behind the bench's prefetch flood, against a bound of
  100. Without the change the wait is 67 edges, and at the shipped depth 2 it
  is 58. The grade's and the part's depth checks list it as
  `depths_900:3:test=prefetch_flood` and `depths_800:3:test=prefetch_flood`.
- Hold is thin at FF in release 1.0. At the top the worst is +5.5 ps, on a scan
  path between two response staging registers. In flat timing it is +1.2 ps
  (+0.7 ps on the ECO), from `req_valid` into `u_req_in.head_valid`, where the
  slice's own sign-off reads +9.1 ps. Flat timing counts the port delays from
  the mean clock arrival over the registers of both levels, 303.8 ps at FF,
  which the banks' registers pull below the mean of the spine's registers
  (334.3 ps) from which the slice's port budgets are signed off.
- Retried lookups can fill the in-flight table (three requesters at three, two
  and three entries), which stops queue grants until a fill returns, and a
  requester at its share stops the request port once two of its flits wait.
  No lookup waits forever, and the `retries` run drives both cases, but the
  slice sets no bound on either wait.
- The DRC deck judges a sample of each die's windows. The kit has no antenna
  rules and no LVS deck.
- Five mutants survive the sign-off's draw, two in the bank and three in the
  slice, in every configuration. None changes a value at the ports that its
  bench drives, and the Slice plan (section Surviving mutants) gives the reason
  for each.
- The project's own drop check reads above sign-off, since it takes the
  cells' power from the timer's default activity: 0.55% against 0.37% on the
  bank and 1.31% against 0.81% on the slice in 1.0. After matching database,
  source points and power, 0.09% on the bank remains, most likely in how the
  two solvers count multi-cut vias.

## Building

`make release` (or `make signoff` without the release bars) rebuilds both
levels and the ECO from a clean checkout to GDS and views, runs the sign-off
command on the two banks and then on the two slices, each pair side by side,
and then the project's own checks and their spoiled-input cases, which the
Project checks manual in `checks/` describes. It took 119 minutes at the
default 8 threads and needs about 15 GB of free disk, and results repeat
exactly only at the same thread count.
`make release-900` (or `make signoff-900`) does the same for the 900 MHz grade
in `build/grade_900`: both levels, the bank's sign-off and then the slice's,
and the grade's checks, in 104 minutes. Any target with `-900` appended runs in the grade's
folder, for instance `make place-bank-900`. `make retime-900` repeats the
re-timing of the 1.0 layouts under the grade's constraints.
`make signoff-800` builds the released levels and then the 800 MHz part's two
ECO stages, runs the sign-off command on `l3_bank_800` and then on
`l3_slice_800`, writing their figures to the record, and then the project's
checks on the part, each a 1.0 check with `-800` appended. `make release-800`
runs the same under the release bars, which compare the figures with the
record, in 108 minutes.
A slice's sign-off needs up to about 13 GB of memory while its routing check
runs, so on a machine of 47 GB no more than two slice sign-offs should run at
once, and release targets run side by side should be started some 30 minutes
apart (run record `release_1.2`).
Stages are stamped by the content of their inputs and the thread count. `make
handoff` writes the hand-off views of both levels, the ECO, the 800 MHz part and
the grade under `build/handoff`, as the integration notes describe. `make model` runs the protocol models (outside
CI), and `make check-depths` the bench at queue depths 1 and 3. `.ci/run` is
the landing check. The build folder `build/` may be a link to a cache folder.

The project needs the sign-off command `signoff` (only SIGNOFF PASS counts as
signed off), the synthesis, layout, simulation and equivalence tools that the
Tools manual in `tools/` names, Verilator, OpenROAD, KLayout, z3 for the ECO's
cone matching and, for `make model`, rumur.
