# L3 cache slice

`l3_slice` is one slice of the shared L3 cache of an eight-core processor, in
ASAP7 at 800 MHz. It holds 128 KB in four hardened 32 KB bank partitions
(`l3_bank`, 11 SRAM macros each, 44 in all) placed in mirrored pairs around a
north-south spine. The spine queues the demand, prefetch and fill traffic of
eight cores, holds granted and retried lookups in a shared in-flight table,
arbitrates by weights that follow each core's contention and prefetch accuracy,
encodes SEC-DED check bits, stages responses, fills and writebacks, and carries
the mesh's 304-bit ring segment in two registered stages. Slices abut north to
south along the ring.

<img src="runs/release_1.0.png" alt="routed slice: four banks around the spine" width="220">

The routed slice of release 1.0: the four bank partitions in mirrored pairs on
the west and east, the spine between them.

The specification is in `doc/` (the plan, the interface manual, the design
review and the integration notes). Run records and the table of runs are in
`runs/`, the project's own checks in `checks/`, the late change of the
promotion rule in `eco/`, protocol models in `formal/`, and the notes on the
tools in `tools/`.

## Targets and results

Figures are from the release run `release_1.0`, `make release` in a clean
clone of commit `d14d5b4`. Timing is signed off at SS with 5% OCV, and hold
also at FF. The ECO columns are the same design with the late change of the
promotion rule in every bank.

| target | limit | measured | ECO |
|---|---|---|---|
| clock 1.25 ns, bank | setup and hold met | +165.5 ps setup (SS), +8.3 ps hold (FF) | +162.9 ps, +8.3 ps |
| clock 1.25 ns, top | setup and hold met | +80.4 ps setup (SS), +5.5 ps hold (FF), banks by their views | +80.4 ps, +5.5 ps |
| flat timing, both levels | setup and hold met | +80.7 ps setup (SS), +20.3 ps hold (SS), +1.2 ps hold (FF) | +80.7 ps, +19.3 ps, +0.7 ps |
| hit throughput, all cores | at least 256 bits a cycle | 256 | 256 |
| hit throughput, one core | at least 256 bits a cycle | 256 | 256 |
| hit latency, first beat | at most 10 cycles | 9 | 9 |
| install under seven cores' hits | beat 0 by 12 edges after the fill | 11 | passes |
| ring segment | exactly 2 cycles | 2 | 2 |
| port register skew | 5% or 30 ps of the mean | bank 22.0 ps, top 31.1 ps (limit 62.5 ps) | 22.1 ps, 31.1 ps |
| outlines | bank 29,561 um2, slice 167,573 um2 | 114.048 x 259.2 um, 317.952 x 527.04 um | unchanged |
| channel between banks | at most 12 um | 8.64 um | unchanged |
| SLVT share | at most 35% | bank 9.9%, slice 1.9%, flat 5.8% | |
| static IR drop, bank | 0.7% | 0.37% | 0.37% |
| static IR drop, top | 1.8% | 0.81% | 0.81% |
| scan | full scan, chains of about 500 | bank 6 x 450, spine 26 x 497, 50 chains at the slice | unchanged |
| coverage | 90% lines and branches | slice 100% and 99.7%, bank 100% and 100% | |
| mutants | 26 of 30, 14 of 20 | slice 29 and 18, bank 28 and 20 | slice 29 and 18, bank 28 and 20 |
| bench at queue depths 1 and 3 | every run passes | 12 of 12 at each depth | |
| changed instances of the ECO | at most 351 (3%) | | 109 counted, 112 with the reconnected spares |
| cells, bank | at most 16,000 | 7,774 synthesized, 11,733 placed | 7,795, 11,740 |
| cells, top | at most 64,000 | 32,974 synthesized, 49,686 placed | unchanged |
| cells placed, four banks and the top | about 108,000 planned | 96,618 | 96,646 |
| power at TT, workload | none | bank 79.1 mW, slice 332.4 mW (est.) | 79.1 mW, 332.2 mW |

Every figure on a path through an SRAM rests on the kit's typical-only macro
views and is an estimate, and so are power and drop, which count the macros at
the stated figures.

## Status

Release 1.0 is commit `d14d5b4`. One `make release` from a clean clone
(run `release_1.0`) rebuilt both levels and the ECO to GDS and views, ran the
sign-off command with its release bars on `l3_bank`, `l3_bank_eco`, `l3_slice`
and `l3_slice_eco`, and then every project check and spoiled-input case.
All four gave SIGNOFF PASS under the release bars, every project check passed,
and all ten spoiled-input cases failed as expected (`make signoff: all steps
passed`). The run took about 115 minutes. The record of run `release_1.0` also gives
the two earlier attempts and why each fell short.

Closed: the specification and review tables, the protocol models, the RTL with
the slice's bench and the bank's own bench, both levels and the ECO through
routing, GDS and hand-off views (`make handoff`), scan at both levels, flat
timing of the closed design and of the ECO, and the project's own checks, each
seen to fail on a spoiled input.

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

- The router's own crosstalk repair is turned off at the top. It had put about
  12,300 buffers on the spine's long nets while no slew, capacitance or fanout
  limit was broken. The sign-off has no crosstalk check, so coupling on the
  spine's buses is not analysed.
- Hold is thin at FF. At the top the worst is +5.5 ps, on a scan path between
  two response staging registers. In flat timing it is +1.2 ps (+0.7 ps on the
  ECO), from `req_valid` into `u_req_in.head_valid`, where the slice's own
  sign-off reads +9.1 ps. Flat timing counts the port delays from the mean
  clock arrival over the registers of both levels, 303.8 ps at FF, which the
  banks' registers pull below the mean of the spine's registers (334.3 ps)
  from which the slice's port budgets are signed off.
- Retried lookups can fill the in-flight table (three requesters at three, two
  and three entries), which stops queue grants until a fill returns, and a
  requester at its share stops the request port once two of its flits wait.
  No lookup waits forever, and the `retries` run drives both cases, but the
  slice sets no bound on either wait.
- The DRC deck judges a sample of each die's windows. The kit has no antenna
  rules and no LVS deck.
- Five mutants survive the sign-off's draw, two in the bank and three in the
  slice. None changes a value at the ports that its bench drives, and the
  Slice plan (section Surviving mutants) gives the reason for each.
- The project's own drop check on the placed bank reads 0.64% and 0.65%
  against 0.7%. Sign-off on the final layout reads 0.37%.

## Building

`make release` (or `make signoff` without the release bars) rebuilds both
levels and the ECO from a clean checkout to GDS and views, runs the sign-off
command on the two banks and then on the two slices, each pair side by side,
and then the project's own checks and their spoiled-input cases, which the
Project checks manual in `checks/` describes. It took about 115 minutes at the
default 8 threads and needs about 12 GB of free disk, and results repeat
exactly only at the same thread count.
Stages are stamped by the content of their inputs. `make handoff` writes the
hand-off views of both levels and the ECO under `build/handoff`, as the
integration notes describe. `make model` runs the protocol models (outside
CI), and `make check-depths` the bench at queue depths 1 and 3. `.ci/run` is
the landing check. The build folder `build/` may be a link to a cache folder.

The project needs the sign-off command `signoff` (only SIGNOFF PASS counts as
signed off), the synthesis, layout, simulation and equivalence tools that the
Tools manual in `tools/` names, Verilator, OpenROAD, KLayout, z3 for the ECO's
cone matching and, for `make model`, rumur.
