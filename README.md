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
The work toward release 1.2 adds the 800 MHz part, `l3_bank_800` and
`l3_slice_800`: the production function with its coupling cured by a second
ECO on the routed production layouts, with the coupling check extended inside
the banks, across their boundary and across the abutted ring, and bounded by the
sign-off timer.

<img src="runs/release_1.0.png" alt="routed slice: four banks around the spine" width="220">

The routed slice of release 1.0: the four bank partitions in mirrored pairs on
the west and east, the spine between them.

The specification is in `doc/` (the plan, the interface manual, the design
review and the integration notes). Run records and the table of runs are in
`runs/`, the project's own checks in `checks/`, the late change of the
promotion rule in `eco/`, protocol models in `formal/`, and the notes on the
tools in `tools/`.

## Targets and results

The 1.0, ECO and 900 MHz grade columns are those of the release run
`release_1.1` of commit `f539693` (the 1.0 and ECO columns equal run
`release_1.0` of commit `d14d5b4`), with the coupling rows added by runs
`coupling_bank` and `ring_coupling` on those layouts. The 800 MHz part's column
is from run `part_800`, in which a clean clone of commit `6ccf2a8` ran
`make signoff-800`. Timing is signed off at SS with 5% OCV, and hold also at
FF. The ECO columns are the 1.0 design with the late change of the promotion
rule in every bank. The 800 MHz part is the ECO with its coupling cured by a
second ECO on the routed layouts. The 900 MHz grade implements the same
function, laid out anew at 1.111 ns; this commit builds it with the cures of
the section Status, which are not yet signed off.

| target | limit | 1.0 | ECO | 800 MHz part | 900 MHz grade |
|---|---|---|---|---|---|
| clock, bank | setup and hold met at 1.25 ns, the grade at 1.111 ns | +165.5 ps setup (SS), +8.3 ps hold (FF) | +162.9 ps, +8.3 ps | +162.9 ps, +8.3 ps | +40.2 ps, +9.5 ps |
| clock, top | as above, banks by their views | +80.4 ps setup (SS), +5.5 ps hold (FF) | +80.4 ps, +5.5 ps | +81.3 ps, +5.6 ps | +72.8 ps, +9.1 ps |
| flat timing, both levels | setup and hold met | +80.7 ps setup (SS), +20.3 ps hold (SS), +1.2 ps hold (FF) | +80.7 ps, +19.3 ps, +0.7 ps | +96.5 ps, +24.0 ps, +0.6 ps | +59.5 ps, +23.9 ps, +4.9 ps |
| coupling-aware timing, bank, project check | setup (SS) and hold (FF) met | +110.5 ps, -4.4 ps (open) | +77.4 ps, -4.3 ps (open) | +77.4 ps, +2.0 ps | -12.6 ps, -2.8 ps (cured at this commit) |
| coupling-aware timing, top, project check | setup (SS) and hold (FF) met, banks by views under coupling | -253.9 ps, -13.9 ps (open) | -253.9 ps, -13.9 ps (open) | +2.1 ps, +1.1 ps | +9.2 ps, +9.8 ps |
| abutted ring path, project check | setup (SS) and hold (FF) met | +417.1 ps, +136.6 ps | +417.1 ps, +136.6 ps | +416.4 ps, +136.1 ps | +359.5 ps, +143.8 ps |
| abutted ring path with coupling, project check | setup (SS) and hold (FF) met | +71.6 ps, +64.9 ps | +71.6 ps, +64.9 ps | +81.0 ps, +75.1 ps | +62.8 ps, +82.4 ps |
| hit throughput, all cores | at least 256 bits a cycle | 256 | 256 | 256 | 256 |
| hit throughput, one core | at least 256 bits a cycle | 256 | 256 | 256 | 256 |
| hit latency, first beat | at most 10 cycles | 9 | 9 | 9 | 9 |
| install under seven cores' hits | beat 0 by 12 edges after the fill | 11 | passes | passes | passes |
| ring segment | exactly 2 cycles | 2 | 2 | 2 | 2 |
| port register skew | 5% of the period from the mean | bank 22.0 ps, top 31.1 ps (limit 62.5 ps) | 22.1 ps, 31.1 ps | 22.1 ps, 31.2 ps | 12.1 ps, 45.7 ps (limit 55.6 ps) |
| outlines | bank 29,561 um2, slice 167,573 um2 | 114.048 x 259.2 um, 317.952 x 527.04 um | unchanged | unchanged | unchanged |
| channel between banks | at most 12 um | 8.64 um | unchanged | unchanged | unchanged |
| SLVT share | at most 35% | bank 9.9%, slice 1.9%, flat 5.8% | | bank 9.7%, slice 2.8%, flat 6.2% | bank 14.7%, slice 19.0%, flat 16.9% |
| static IR drop, bank | 0.7% | 0.37% | 0.37% | 0.37% | 0.55% |
| static IR drop, top | 1.8% | 0.81% | 0.81% | 0.81% | 0.90% |
| scan | full scan, chains of about 500 | bank 6 x 450, spine 26 x 497, 50 chains at the slice | unchanged | unchanged | as 1.0 |
| coverage | 90% lines and branches | slice 100% and 99.7%, bank 100% and 100% | | slice 100% and 99.7%, bank 100% and 100% | slice 100% and 99.7%, bank 100% and 100% |
| mutants | 26 of 30, 14 of 20 | slice 29 and 18, bank 28 and 20 | slice 29 and 18, bank 28 and 20 | slice 29 and 18, bank 28 and 20 | slice 29 and 18, bank 28 and 20 |
| bench at queue depths 1 and 3 | every run passes | 12 of 12 at each depth | | 12 at depth 1, 11 at depth 3 (one listed miss) | 12 at depth 1, 11 at depth 3 (one listed miss) |
| changed instances, counted from the signed-off levels | bank at most 351, slice at most 1,490 (3%) | | bank 109 | bank 112, slice 1,458, no unchanged cell moved | |
| cells, bank | at most 16,000 | 7,774 synthesized, 11,733 placed | 7,795, 11,740 | 7,795, 11,743 | 8,028, 12,897 |
| cells, top | at most 64,000 | 32,974 synthesized, 49,686 placed | unchanged | 32,974, 49,748 | 33,087, 54,003 |
| power at TT, workload | none | bank 79.1 mW, slice 332.4 mW (est.) | 79.1 mW, 332.2 mW | 79.1 mW, 332.3 mW | 88.9 mW, 374.6 mW |

Every figure on a path through an SRAM rests on the kit's typical-only macro
views and is an estimate, and so are power and drop, which count the macros at
the stated figures, those of the grade at 9/8 of 1.0's. The abutted ring path
and the coupling-aware timing are the project's own checks, since the sign-off
command has neither. The coupling-aware timing is the router's own estimate of
coupling, not a sign-off analysis, and the run record `coupling_bound` bounds
it by the sign-off timer.

## Status

Release 1.0 is commit `d14d5b4` and release 1.1 commit `f539693`, and both stay
as they were signed off. Release 1.2 is not made. Its three targets ran side by
side in clean clones (run `release_1.2`), and four slice sign-off runs at once
took the machine's 47 GB: the kernel killed the DRC tile processes of the
routing check in `l3_slice`, `l3_slice_eco` and `l3_slice_900`, which then
ended in that error. Every other item of those runs passed except the grade's
record, since the grade's figures changed at this commit (below). The 800 MHz
part ran on its own afterwards (run `part_800`): both configurations gave SIGNOFF PASS with `--record` (`l3_bank_800` +162.9 ps and +8.3 ps, `l3_slice_800` +81.3 ps and +5.6 ps, 1,458 changed instances), and every project check of the part passed when run by itself on those layouts, with its listed depth miss. In the target's own sequence the touched-endpoint check failed on a reading fault of its own, mended in commit `46eddda`. The part's release-bar run is still to do, now that its rows stand in the record. The run record
`release_1.2` gives the report lines.

Closed: the specification and review tables, the protocol models, the RTL with
the slice's bench and the bank's own bench, both levels and the ECO through
routing, GDS and hand-off views (`make handoff`), scan at both levels, flat
timing of the closed design, the ECO, the 800 MHz part and the grade, the
900 MHz grade of both levels with its own target, the 800 MHz part of both
levels with its own target, the coupling check at both levels, across the
banks' boundary and across the abutted ring, and the project's own checks,
each seen to fail on a spoiled input.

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
against the bank's views written under them and with no hold margin at global
routing, and the four request gates take their clock through one buffer. In
release 1.2 the grade's bank failed the new bank check (-12.6 ps of setup at
SS, -2.8 ps of hold at FF) and was cured in the grade's flow, and the grade's
slice was built again on it. Two delay buffers on the request gates, as in
release 1.1, then put a capture register 60.7 ps after the mean clock and
failed sign-off's port register skew, so one stays. The run records
`grade_900_retime`, `grade_900` and `grade_900_skew_hold` give the re-timing of
1.0 that ranked the levers, the cause and cure of the grade's coupling misses,
the cause of the grade's port register skew, and the hold padding under
coupling. The grade built at this commit is not signed off. In run
`release_1.2`, with no hold margin at global routing under coupling, its bank
passed sign-off under the release bars (+40.2 ps setup, +9.5 ps hold), and its
slice passed every item but the routing check, cut short by the memory, and the
record, whose setup slack of +99.6 ps is outside the tolerance of release
1.1's +72.8 ps. Its flat timing then missed hold at FF by 5.6 ps, and the
project's own drop check read 1.90% and 1.98% against 1.8% (sign-off 0.87%).
With the 10 ps margin back (run `grade_margin_10`), sign-off's parasitics,
slack and clocks read +97.4 ps, +7.4 ps and 44.5 ps of port register skew, but
flat hold at FF still misses by 1.2 ps. A cure of that, a run with `--record`
and a release run of the grade remain to do.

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
- The 800 MHz part meets the coupling check with thin margins, +2.1 ps of setup
  at SS and +1.1 ps of hold at FF at the top, and the grade's slice meets
  sign-off hold at FF by +7.4 ps in its sign-off run at this commit. Each endpoint that a cure touches was timed flat against `l3_slice_eco`: of 8,913, the worst hold at FF is +0.6 ps against +0.7 ps before, on `req_valid` into `u_req_in.head_valid`, which no cure touches, though 3,768 lose more than 1 ps of hold at FF, up to 74.7 ps.
- The coupling-aware timing is the router's own model. The repairs, the cures
  and the check all read it, and the run record `coupling_bound` bounds it once
  by the sign-off timer. On release 1.0's slice 39 setup paths fail the bound, and on 154 of their 478 victim stages the model gives less delay than the refined bound, up to 49.4 ps, so the check fails there: the model is not conservative everywhere. On release 1.1's grade no path fails the bound. On the 800 MHz part's slice, with the 62 nets of its repeaters and hold buffers as the cured list, 11 of 155 hold paths at FF fail the bound (worst -6.6 ps at `u_ring.stage_one[128]`) and the model is slower than the refined bound on 12 of their 33 victim stages, by up to 8.5 ps, so the check fails there too. Its setup side had not ended when this commit was made, and the grade built at this commit was not run.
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
Project checks manual in `checks/` describes. It took about 115 minutes at the
default 8 threads and needs about 12 GB of free disk, and results repeat
exactly only at the same thread count.
`make release-900` (or `make signoff-900`) does the same for the 900 MHz grade
in `build/grade_900`: both levels, the bank's sign-off and then the slice's,
and the grade's checks. It took about 104 minutes at 8 threads and about 2 GB more, and
any target with `-900` appended runs in the grade's folder, for instance
`make place-bank-900`. `make retime-900` repeats the re-timing of the 1.0
layouts under the grade's constraints.
`make signoff-800` builds the released levels and then the 800 MHz part's two
ECO stages, runs the sign-off command on `l3_bank_800` and then on
`l3_slice_800`, writing their figures to the record, and then the project's
checks on the part, each a 1.0 check with `-800` appended. `make release-800`
runs the same under the release bars, which compare the figures with the
record. It took about 110 minutes at 8 threads.
Stages are stamped by the content of their inputs and the thread count. `make
handoff` writes the hand-off views of both levels, the ECO, the 800 MHz part and
the grade under `build/handoff`, as the integration notes describe. `make model` runs the protocol models (outside
CI), and `make check-depths` the bench at queue depths 1 and 3. `.ci/run` is
the landing check. The build folder `build/` may be a link to a cache folder.

The project needs the sign-off command `signoff` (only SIGNOFF PASS counts as
signed off), the synthesis, layout, simulation and equivalence tools that the
Tools manual in `tools/` names, Verilator, OpenROAD, KLayout, z3 for the ECO's
cone matching and, for `make model`, rumur.
