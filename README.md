# L3 cache slice

`l3_slice` is one slice of the shared L3 cache of an eight-core processor, in
ASAP7 at 800 MHz. It holds 128 KB in four hardened 32 KB bank partitions
(`l3_bank`, 11 SRAM macros each, 44 in all) placed in mirrored pairs around a
north-south spine. The spine queues the demand, prefetch and fill traffic of
eight cores, holds granted and retried lookups in a shared in-flight table,
arbitrates by weights that follow each core's contention and prefetch accuracy,
encodes SEC-DED check bits, stages responses, fills and writebacks, and carries
the mesh's 304-bit ring segment in two registered stages. Slices abut north to
south along the ring. Release 1.1 added a 900 MHz grade of the same block,
`l3_bank_900` and `l3_slice_900`, and release 1.2 the 800 MHz part,
`l3_bank_800` and `l3_slice_800`, the production function with its coupling
cured. This revision orders the lookups that wait by the grant at which they
began to wait, so that neither a requester at weight 0 nor prefetch grants can
hold back a waiting read, and lays out every slice configuration again on it.
Every slice now repairs under the router's coupling-aware delays.

<img src="runs/waiting_order.png" alt="routed slice: four banks around the spine" width="220">

The routed 1.0 slice in run `waiting_order`: the four bank partitions in
mirrored pairs on the west and east, the spine between them.

The specification is in `doc/` (the plan, the interface manual, the design
review and the integration notes). Run records and the table of runs are in
`runs/`, the project's own checks in `checks/`, the late change of the
promotion rule in `eco/`, protocol models in `formal/`, and the notes on the
tools in `tools/`.

## Targets and results

All columns are those of run `waiting_order` (run record `waiting_order`):
`make signoff`, `make signoff-900` and `make signoff-800` at commit `4e06ede`,
in one build at 8 threads. Timing is signed off at SS with 5% OCV, and hold
also at FF. The `l3_slice` column is the 1.0 configuration, its slice laid out
by the 1.0 stage scripts on the repaired RTL. The ECO column is the same slice
on the banks with the late change of the promotion rule. The 800 MHz part is
that function with its bank cured for coupling by an ECO and its slice laid out
anew with the grade's settings. The 900 MHz grade implements the same
function, laid out anew at 1.111 ns.

| target | limit | `l3_slice` | ECO | 800 MHz part | 900 MHz grade |
|---|---|---|---|---|---|
| clock, bank | setup and hold met at 1.25 ns, the grade at 1.111 ns | +165.5 ps setup (SS), +8.3 ps hold (FF) | +162.9 ps, +8.3 ps | +162.9 ps, +8.3 ps | +40.2 ps, +9.5 ps |
| clock, top | as above, banks by their views | +104.3 ps setup (SS), +9.4 ps hold (FF) | +104.3 ps, +9.4 ps | +154.4 ps, +11.0 ps | +85.3 ps, +7.2 ps |
| flat timing, both levels | setup and hold met | +130.3 ps setup (SS), +24.9 ps hold (SS), +3.6 ps hold (FF) | +130.3 ps, +24.2 ps, +3.6 ps | +175.1 ps, +24.2 ps, +6.2 ps | +59.5 ps, +29.7 ps, +7.3 ps |
| coupling-aware timing, bank, project check | setup (SS) and hold (FF) met | +110.5 ps, -4.4 ps (open) | +77.4 ps, -4.3 ps (open) | +77.4 ps, +2.0 ps | +9.2 ps, +4.0 ps |
| coupling-aware timing, top, project check | setup (SS) and hold (FF) met, banks by views under coupling | +27.4 ps, +8.7 ps | +27.4 ps, +8.7 ps | +49.4 ps, +9.7 ps | +10.5 ps, +4.7 ps |
| abutted ring path, project check | setup (SS) and hold (FF) met | +360.5 ps, +162.3 ps | +360.5 ps, +162.3 ps | +457.3 ps, +141.3 ps | +408.7 ps, +134.4 ps |
| abutted ring path with coupling, project check | setup (SS) and hold (FF) met | +27.2 ps, +97.8 ps | +27.2 ps, +97.8 ps | +137.8 ps, +92.5 ps | +124.8 ps, +75.5 ps |
| hit throughput, all cores | at least 256 bits a cycle | 256 | 256 | 256 | 256 |
| hit throughput, one core | at least 256 bits a cycle | 256 | 256 | 256 | 256 |
| hit latency, first beat | at most 10 cycles | 9 | 9 | 9 | 9 |
| install under seven cores' hits | beat 0 by 12 edges after the fill | passes | passes | passes | passes |
| ring segment | exactly 2 cycles | 2 | 2 | 2 | 2 |
| waiting read, wait bench | at most 54 younger reads of other cores, 8 of its own core | 18 and 0 at depth 2 (worst of 30 seeds), passes at depths 1 to 3 | as `l3_slice` | as `l3_slice` | as `l3_slice` |
| port register skew | 5% of the period from the mean | bank 22.0 ps, top 58.2 ps (limit 62.5 ps) | 22.1 ps, 58.2 ps | 22.1 ps, 47.5 ps | 12.6 ps, 31.0 ps (limit 55.6 ps) |
| outlines | bank 29,561 um2, slice 167,573 um2 | 114.048 x 259.2 um, 317.952 x 527.04 um | unchanged | unchanged | unchanged |
| channel between banks | at most 12 um | 8.64 um | unchanged | unchanged | unchanged |
| SLVT share | at most 35% | bank 9.9%, slice 16.8%, flat 13.6% | | bank 9.7%, slice 15.1%, flat 12.6% | bank 14.4%, slice 21.2%, flat 17.9% |
| static IR drop, bank | 0.7% | 0.37% | 0.37% | 0.37% | 0.55% |
| static IR drop, top | 1.8% | 0.66% (own check 1.66%) | 0.66% | 0.66% (own check 1.57%) | 0.76% (own check 1.89%, listed) |
| scan | full scan, chains of about 500 | bank 6 x 450, spine 26 x about 499, 50 chains at the slice | unchanged | as `l3_slice` | as `l3_slice` |
| coverage | 90% lines and branches | slice 99.8% and 99.5%, bank 100% and 100% | | slice 99.8% and 99.5%, bank 100% and 100% | slice 99.8% and 99.5%, bank 100% and 100% |
| mutants | 26 of 30, 14 of 20 | slice 29 and 18, bank 28 and 20 | slice 29 and 18, bank 28 and 20 | slice 29 and 18, bank 28 and 20 | slice 29 and 18, bank 28 and 20 |
| bench at queue depths 1 and 3 | every run passes | 12 of 12 at each depth | | 12 of 12 at each depth | 12 of 12 at each depth |
| changed instances, counted from the signed-off bank | at most 351 | | 109 | 112, no unchanged cell moved | |
| cells, bank | at most 16,000 | 7,774 synthesized, 11,733 placed | 7,795, 11,740 | 7,795, 11,743 | 8,028, 13,214 |
| cells, top | at most 64,000 | 34,317 synthesized, 55,036 placed | unchanged | 34,218, 55,401 | 34,358, 55,172 |
| power at TT, workload | none | bank 79.1 mW, slice 334.5 mW (est.) | 79.1 mW, 334.6 mW | 79.1 mW, 334.2 mW | 89.0 mW, 375.6 mW |

Every figure on a path through an SRAM rests on the kit's typical-only macro
views and is an estimate, and so are power and drop, which count the macros at
the stated figures, those of the grade at 9/8 of 1.0's. The abutted ring path,
the coupling-aware timing and the wait bench's bounds are the project's own
checks, since the sign-off command has none of them. The coupling-aware timing
is the router's own estimate of coupling, not a sign-off analysis, and the run
record `coupling_bound` bounded it by the sign-off timer on release 1.2's
layouts.

## Status

This revision orders the lookups that wait, lays out every slice configuration
again on it, and repairs every slice under the router's coupling-aware delays.
Its figures are those of run `waiting_order`, in one build at 8 threads, each
sign-off writing its figures to the record. The banks and the 800 MHz part
were signed off at commit `4e06ede`. The 1.0 slice, its ECO and the grade's
slice were signed off again at commit `a8bb5cb`, which adds the input hold
margin to the 1.0 slice after flat timing of the first 1.0 layout missed hold
at FF by 0.2 ps, and gives the grade the layout it had at `4e06ede`, whose
first sign-off the machine's memory killed. Every configuration gave SIGNOFF
PASS under the standard bars, and every project check passed, with its listed
misses true, on the final layouts (run record `waiting_order`). The release
bars, which compare each figure with the record, were not run at this
revision, so it is not released. Release 1.2 (commit `defcb81`) stays as it
was signed off, with the arbitration that this revision repairs.

Closed: the specification and review tables, the protocol models, the RTL with
the slice's bench, the wait bench and the bank's own bench, both levels and the
ECO through routing, GDS and hand-off views (`make handoff`), scan at both
levels, flat timing of every configuration, the 900 MHz grade and the 800 MHz
part of both levels with their own targets, the coupling check at both levels,
across the banks' boundary and across the abutted ring, the bound of its model
by the sign-off timer on release 1.2's layouts, and the project's own checks,
each seen to fail on a spoiled input.

The 800 MHz part (`l3_bank_800`, `l3_slice_800`) keeps its bank from release
1.2, an ECO on the routed `l3_bank_eco` with three hold buffers (112 instances
changed with the late change's 109, counted from the signed-off `l3_bank`).
Its slice is laid out anew in `build/part_800` by the 1.0 stage scripts with
the grade's settings, on the 800 MHz bank's views: repairs at global routing
and on the routed layout under the router's coupling-aware delays with 15 ps
more hold uncertainty at the input capture registers in the routed repair, as
every slice now has them. Release 1.2 cured the part's slice by
a second ECO on `l3_slice_eco`, within 3% of its cells. On this revision's
`l3_slice_eco` those cures stopped at -34.5 ps with 1,611 changed instances
against the 1,490 allowed (run record `arbitration_waits`). The ECO script, its
rules (`flow/l3_slice_800/eco.mk`, which the Makefile does not include), the
touched-endpoint and frozen-exception checks and their case stay in the tree,
outside the build and the landing check, and ran at commit `defcb81`.

The 900 MHz grade lays out both levels again with the 1.0 stage scripts, from
the patched sources of the late change and with constraints at 1.111 ns whose
port budgets keep their picoseconds. Its flow differs from 1.0 only in grade
settings. The bank's routed repair runs under the router's coupling-aware
delays, as the slice's repairs do in every configuration, and as in every
slice the routed repair gives the registers that capture the slice's inputs
15 ps more hold uncertainty, since flat timing read their hold 20 ps below the
router (run `grade_input_margin`). The run records
`grade_900_retime`, `grade_900` and `grade_900_skew_hold` give the re-timing of
1.0 that ranked the levers, the cause and cure of the grade's coupling misses,
the cause of its port register skew, and the hold padding under coupling.

Changes to the RTL after its freeze at `cccc768`, each with its reason:

- The four banks' request registers load through an enable on the
  free-running clock instead of behind a clock gate each (`427a022`).
  The gate drove its registers through a subtree and was clocked some 150 ps
  ahead of them, so the enable, which settles from the arbiter's winner, left
  the grade's slice 49.1 ps short of setup under coupling.
- The spine frees a queue entry at grant into a shared in-flight table of
  eight entries (`be446db`). The bench's one-core run measured 170 bits a
  cycle at `QUEUE_DEPTH` 2 against the requirement of 256, because each entry
  was held from E1 to its result. It now measures 256 at depths 1 to 3. A
  fresh reviewer worked twenty cases through the changed plan, and the Design
  review lists them (T1 to T20).
- The spine has 26 scan chains instead of 24, so the slice has 50 scan ports
  (`d715a55`). The table's 624 flops had made the spine's chains 538 and 539
  flops long, which the floorplan check failed against its 525.
- The arbiter grants waiting requesters first, in the order in which they
  began to wait, and the in-flight table offers each requester's retried
  lookup that was first granted earliest (`eeee921`, `f1814b8`). One rotating
  pointer for all 16 requesters let prefetch grants, in cycles where no read
  could go, leave every read cycle to the lowest eligible core, and a read of
  core 6 waited some 20,000 edges behind 39 to 61 younger reads of other
  cores. Rounds of the round robin, the first repair, cured that only while
  every round could end: a core at demand weight 0 held a round open, and a
  read of core 5 or 6 waited 31,598 edges behind 63 to 114 younger reads.
  Retried lookups in the lowest table entry went first, so a read retried for
  want of a fill-queue entry in a higher entry waited for as long as its core
  kept missing. The wait bench holds all three cases, and section Arbitration
  of the Slice interface states the rules and the wait that follows from
  them.

The late change of the promotion rule is an ECO on the signed-off bank
database (`eco/`, run `bank_eco`). The frozen bank RTL and scripts are
unchanged, and make still rebuilds the signed-off bank from them.

Open and noticed:

- The 1.0 bank and the ECO bank, laid out without coupling-aware repairs,
  miss the coupling check's hold at FF by 4.4 and 4.3 ps. The open list holds
  them as `coupling:l3_bank` and `coupling:l3_bank_eco`. Every slice now
  repairs under coupling and meets it.
- The grade's slice misses the project's own drop check on VSS, 1.89%
  against its 1.8% share (VDD 1.54%), at the slow corner with the timer's
  default activity, under the spine's densest repairs at its middle. Release
  1.2's grade read 1.99%. Sign-off reads 0.76% with the bench's activity. The
  open list holds it as `ir:l3_slice_900`.
- The grade's coupling-aware setup keeps +10.5 ps, and the 1.0 slice's own
  abutted ring +27.2 ps with coupling, both thin. The 1.0 slice's port
  register skew is 58.2 ps against its 62.5 ps limit, at the ring's first
  stage.
- The rules of section Arbitration bound a wait in grants, not in edges. Each
  other requester is granted at most its effective weight plus one times
  before a waiting one, which for six other cores at weight 4, doubled by
  contention, is 54 reads. The wait bench holds a read to that and measured at
  most 18 over 30 seeds. Under the bench's response back-pressure a read still
  waits up to about 14,700 edges.
- The production function's prefetch flood at the shipped depth 2 waits 51
  edges, 9 more than before this revision, against a bound of 100.
- The coupling-aware timing is the router's own model. The repairs and the
  check read it, and the run record `coupling_bound` bounded it by the
  sign-off timer on release 1.2's layouts: the model was not conservative on
  release 1.0's slice and on the 800 MHz part's hold side. The bound has not
  been taken again on this revision's layouts.
- The ring checks under coupling time each slice on its own extraction, so
  couplings across the boundary between two abutted slices are not seen, and
  the other ports' timing windows come from the budgets.
- Flat hold at FF is thin in the 1.0 configuration, +3.6 ps (the ECO alike),
  where the slice's own sign-off reads +9.4 ps. Flat timing counts the port
  delays from the mean clock arrival over the registers of both levels, which
  the banks' registers pull below the spine's.
- Retried lookups can fill the in-flight table (three requesters at three, two
  and three entries), which stops queue grants until a fill returns, and a
  requester at its share stops the request port once two of its flits wait.
  No lookup waits forever, and the `retries` run drives both cases, but the
  slice sets no bound on either wait.
- Five mutants survive the sign-off's draw, two in the bank and three in the
  slice, in every configuration. The Slice plan (section Surviving mutants)
  gives the reason for each.
- The DRC deck judges a sample of each die's windows. The kit has no antenna
  rules and no LVS deck.
- The project's own drop check reads above sign-off, since it takes the
  cells' power from the timer's default activity: 0.55% against 0.37% on the
  bank and 1.66% against 0.66% on the slice of the 1.0 configuration. After
  matching database, source points and power, 0.09% on the bank remained,
  most likely in how the two solvers count multi-cut vias.

## Building

`make release` (or `make signoff` without the release bars) rebuilds both
levels and the ECO from a clean checkout to GDS and views, runs the sign-off
command on the two banks and then on the two slices, each pair side by side,
and then the project's own checks and their spoiled-input cases, which the
Project checks manual in `checks/` describes. In run `waiting_order`, with
the layouts already built, it took about 95 minutes at the default 8 threads.
It needs about 15 GB of free disk, and results repeat exactly only at the same
thread count.
`make release-900` (or `make signoff-900`) does the same for the 900 MHz grade
in `build/grade_900`: both levels, the bank's sign-off and then the slice's,
and the grade's checks, in about 96 minutes with the layouts built (run
`arbitration_waits`). Any target with `-900` appended runs in the grade's
folder, for instance `make place-bank-900`. `make retime-900` repeats the
re-timing of the 1.0 layouts under the grade's constraints.
`make signoff-800` builds the released bank, the ECO bank and the 800 MHz
bank's ECO stage, lays out the part's slice in `build/part_800`, runs the
sign-off command on `l3_bank_800` and then on `l3_slice_800`, writing their
figures to the record, and then the project's checks on the part, each a 1.0
check with `-800` appended. It took about 77 minutes with the layouts built
in run `waiting_order`, beside `make signoff-900`.
`make release-800` runs
the same under the release bars, which compare the figures with the record.
A slice's sign-off needs up to about 15 GB of memory in its power and routing
checks, so on a machine of 47 GB no more than two slice sign-offs should run at
once, and release targets run side by side should be started some 30 minutes
apart. In run `waiting_order` four slice sign-offs side by side took the
machine's memory, and the kernel killed the grade's.
Stages are stamped by the content of their inputs and the thread count. `make
handoff` writes the hand-off views of both levels, the ECO, the 800 MHz part and
the grade under `build/handoff`, as the integration notes describe. `make model` runs the protocol models (outside
CI), `make check-depths` the bench at queue depths 1 and 3, and
`make check-waits` the wait bench at queue depths 1, 2 and 3. `.ci/run` is
the landing check. The build folder `build/` may be a link to a cache folder.

The project needs the sign-off command `signoff` (only SIGNOFF PASS counts as
signed off), the synthesis, layout, simulation and equivalence tools that the
Tools manual in `tools/` names, Verilator, OpenROAD, KLayout, z3 for the ECO's
cone matching and, for `make model`, rumur.
