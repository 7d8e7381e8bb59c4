# Pokhara-BEX

Pokhara-BEX is the downlink OFDMA burst extractor of an IEEE 802.16e handset
modem. It stores the equalized bins of four OFDMA symbols in eight column SRAMs,
learns the frame layout from the FCH and DL-MAP that the channel decoder
returns, gathers the data subcarriers of every burst in slot order through two
lanes (PUSC, FUSC and AMC 2x3 permutations), demaps them to 6-bit max-log LLRs
and sends them to the decoder in 144-bit beats tagged with their burst. It is
implemented flat in IHP SG13G2 at 123.2 MHz with nine SRAM macros. Revision A is
the base design, revision B is a timing-ECO stepping on revision A's routed
database, and revision C is a functional ECO on revision B's routed database
that rejects DL-MAPs whose rectangles share a slot or cover the FCH. Revision D
carries revision C's function into a smaller chip: it is built again from RTL
in a die of 3,175,097 um2, 16% smaller than revision A's, with standard-cell
area recovered and spare cells for a later metal-only change. Revision E is
that change, on revision D's routed database: a spare multiplexer, wired on
Metal1 to Metal3 between D's two output inverters of `eq_ready`, passes the
core's reset state while `eq_valid` is low, so that `eq_ready` follows the
core's reset alone between beats. Revision F is the 134.4 MHz speed grade of
revision E's function, built again from RTL in revision D's die with D's pin
positions, with registered AXI readies that take each transfer one edge later.
Its RTL also takes a PUSC or FUSC zone IE whatever its AMC type, builds each
row's owner table from the rectangles that cross the row in order of
subchannel, so that no row step costs a cycle once the next row's columns are
full, and passes each domain's reset to the other through two flops of its own
clock.

![Routed layout of revision F, run 20261223-revf4](runs/20261223-revf4/layout.png)

The picture shows revision F: the eight column SRAMs in two macro columns and
four rows in the west and centre, the burst table in the north-east corner,
the sequencer and parser above the array, the lane select in a strip east of
the array with the packer and demappers beside it, and the read buses that
run along the two channels. Revision D's and E's layouts look the same
(`runs/20261221-reve2/layout.png`).

## Targets and results

The figures below come from run 20261223-revf4: one `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout of commit ebf361f, which rebuilt
all six revisions and recorded `runs/signoff.csv` (`runs/20261223-revf4.rst`).
Revisions A to E came out byte for byte equal to the layouts of releases 2.1
to 3.2, and their figures are those of release 2.1. (o) marks the project's
own scripts. Placed cells include the scan flops, the clock trees, hold and
port buffers and the tie cells. Every figure meets its target. The commits
after ebf361f change only documents and run records.

| Target | Limit (A; others where they differ) | Revision A | Revision B | Revision C | Revision D | Revision E | Revision F | Source |
|---|---|---|---|---|---|---|---|---|
| Core clock, setup | 123.2 MHz (8.1169 ns); F 134.4 MHz (7.4404 ns); 250 ps uncertainty | WNS +0.431 ns | WNS +0.431 ns | WNS +0.431 ns | WNS +0.410 ns | WNS +0.037 ns | WNS +0.110 ns at 134.4 MHz | sign-off slack |
| AXI clock | 61.6 MHz; F 67.2 MHz; synchronous 2:1 | met | met | met | met | met | met at 67.2 MHz | sign-off slack |
| Hold | 40 ps; B to F 60 ps uncertainty, both corners | WNS +0.039 ns | WNS +0.019 ns | WNS +0.052 ns | WNS +0.054 ns | WNS +0.054 ns | WNS +0.073 ns | sign-off slack |
| Max transition | 1.5 ns; B to F 1.0 ns | met | met, worst 0.785 ns | met, worst 0.785 ns | met | met, worst 0.943 ns | met, worst 0.758 ns of 1.0 ns at a spare flop's reset pin | sign-off electrical |
| Core insertion delay (o) | 2.7 ns | 2.315 ns slow, 1.006 ns fast | 2.315 ns slow, 1.006 ns fast | 2.319 ns slow, 1.008 ns fast | 1.981 ns slow, 0.837 ns fast | 1.981 ns slow, 0.837 ns fast | 1.833 ns slow, 0.822 ns fast | `make clock-tree` |
| Core skew (o) | 0.6 ns | 0.502 ns slow, 0.266 ns fast | 0.497 ns slow, 0.268 ns fast | 0.500 ns slow, 0.269 ns fast | 0.472 ns slow, 0.221 ns fast | 0.472 ns slow, 0.221 ns fast | 0.405 ns slow, 0.210 ns fast, macros included | `make clock-tree` |
| Port delays | eq 3.2, map 4.1, llr 4.1, AXI 7.3 ns | met | met | met | met | met, `eq_symbol_start` to `eq_ready` +0.037 ns | met, `eq_symbol_start` to `eq_ready` +0.110 ns | sign-off slack, sdc |
| Hold-buffer area (o) | under 10% of cell area | 0.84% | 0.85% | 0.85% | 0.82% | 0.82% | 0.86% | `make hold-buffers` |
| Die | A 1.6:1; D to F at most 3,200,000 um2 at 1.6:1 | 3,764,673 um2 | same | same | 3,175,097 um2 | 3,175,097 um2 | 3,175,097 um2, D's pins | sign-off goal |
| Utilization (o) | 53%; D to F 62% | 53.00% | 53.04% | 53.13% | 62.09% | 62.09% | 61.70% | `make utilization` |
| Core aspect (o) | 1.6:1 | 1.601:1 | 1.601:1 | 1.601:1 | 1.600:1 | 1.600:1 | 1.600:1 | `make utilization` |
| Standard-cell area | D, E at most 680,000 um2; F 690,000 um2 | 698,199 um2 | 699,965 um2 | 703,216 um2 | 671,132 um2 | 671,132 um2 | 658,856 um2 | sign-off goal |
| Core reset recovery (o) | D to F at least 2 ns, slow corner | +1.086 ns | not measured | not measured | +4.926 ns | +4.926 ns | +4.371 ns | `make reset-tree` |
| Spares (o) | D, F about 1% of cells, every region; E keeps D's targets on the free ones | none | none | none | 408 cells (1.00%), 24 places | 1 used, 407 free (0.99%), 24 places | 408 cells (0.99%), 24 places | `make spares` |
| Static IR drop | 3% a rail | 0.165% (1.98 mV) | 0.164% | 0.164% | 0.226% (2.71 mV) | 0.226% (2.71 mV) | 0.244% (2.92 mV) | sign-off ir |
| ECO edits | B at most 3%; C at most 1.0%; E no cell, at most 7 nets rerouted, Via3 and up unchanged | n/a | 1.15% | 0.87% | n/a | 0 cells, 7 nets, 5 masks (Metal1 to Metal3, Via1, Via2) | n/a | sign-off frozen, goal; `make reve-masks` |
| Throughput | two PUSC columns in 720 cycles | 720 cycles | same RTL | 720 cycles | 720 cycles | 720 cycles | 720 cycles | bench `drain_cycles` |
| Gather latency | 8 cycles | 7 cycles | same RTL | 7 cycles | 7 cycles | 7 cycles | 7 cycles | RTL assertion, every bench run |
| Mutants | 85% caught | 26 of 30 | same bench | 26 of 30 | 28 of 30 | 28 of 30 | 26 of 30 | sign-off mutants |
| `eq_ready` known after reset (o) | four-state run, RTL and routed netlist | RTL only | RTL only | RTL only | RTL only | RTL and netlist | RTL and netlist | `make xprop`, `make xprop-netlist` |
| Cells | about 31,000 placed | 41,816 placed, 33,110 synthesized | 41,892 placed | 42,259 placed, 33,128 synthesized | 40,995 placed, 32,816 synthesized | 40,995 placed (D's), 32,857 synthesized | 41,072 placed, 32,908 synthesized | sign-off size |
| DRC, LVS | clean | 0 markers, passed | 0 markers, passed | 0 markers, passed | 0 markers, passed | 0 markers, passed | 0 markers, passed | sign-off drc, lvs |
| Power at the workload | reported, typical corner | 39.64 mW | 39.68 mW | 39.71 mW | 38.40 mW | 38.40 mW | 43.86 mW | sign-off power |
| Pins (o) | F at D's positions | n/a | n/a | n/a | n/a | n/a | 364 of 364 | `make revf-pins` |

Timing and IR summaries, written by `make summaries`, stand in
`runs/20261223-revf4/` for revision F, in `runs/20261221-reve2/` for revision E, in `runs/20261221-revd/` for revision D,
in `runs/20261221-revc/` for revision C and in `runs/20261220-regions/` and
`runs/20261220-regions-revb/` for revisions A and B, whose layouts are the
same.

## Status

Signed off: in run 20261223-revf4 the whole sign-off of all six revisions
ends in SIGNOFF PASS, and the project's own checks (clock tree, utilization,
hold buffers, four-state reset runs, scan shift through all eight chains,
core reset recovery, spares, revision B's estimate on revision A, and F's pins
against D's layout) pass on all six layouts. Revisions A to E are byte for
byte the layouts of releases 2.1 to 3.2 and stay as released. Release 3.3
(commit f397030) holds revision F with the map check that waits for the last
map row: a fresh clone of it passed the release sign-off at all six levels,
with the same six layouts and every recorded figure found again (run
20261223-release7, `runs/20261223-release7.rst`). Release 3.2 (commit ff18421) holds revision F with the row build
whose check could take the last map row's place (run 20261223-release6,
`runs/20261223-release6.rst`). Release 3.1 (commit 658b540) holds revision F
with the owner-table build that the row build replaces, and release 3.0
(commit 696a77a) holds revision F as first released.

Revision F runs revision E's function at 134.4 MHz with every transfer on
E's cycle but the AXI takes and those that its three corrections change. It keeps D's die, macros, fences and pins, and
its RTL is D's and E's with F's patch (`revf/revf.patch`): `eq_ready` from
three registered terms through an AND-OR gate and a multiplexer on
`eq_valid`, AXI readies from registers, a demapper that decides the outer
64-QAM side a stage earlier, and deadlines of 27,648 cycles. Three faults of
release 3.0's F are mended in the same patch. A zone IE's AMC type is judged
only in an AMC zone. The map check takes two rows a pass and links each row's
starting rectangles in order of subchannel in spare bits of the burst table,
and each data row's build merges them with the rectangles that continue into
it, so the walker takes a row with its first claim and no row step costs a
cycle once the next row's columns are full. The check starts once the last
map row has been taken for gathering, so a DL-MAP taken while that row waits
for its columns leaves every map slot to the DL-MAP pass. The data pass starts no later
than in release 3.0 for every map, and modulation and boost travel in a queue
in walk order, which keeps the owner tables small.
Each domain's reset reaches the other through two flops of its own clock, and
the registers that the other domain reads clear at that edge. The column
macros are clocked ahead of their capture registers, chosen by read slack
within a skew bound and sized again on extracted wires after routing, and the
flow holds the gates and input buffers of the `eq_` path to `eq_ready` from
hold repair (implementation notes, section 10). The locked testbench passes
at 7.4404 ns, with F's patch moving its AXI-reset points to F's reset edge and
mending the model's zone check, and with F's cases: deadlines at 27,648 cycles, the AXI
take edges, a sweep of the demapper's decision points, AMC types, row steps
with up to 64 rectangles, row steps into rows of up to 30 starting
rectangles, the first data beat after the DL-MAP, the edge at which the
core sees an AXI reset and DL-MAPs taken before the map pass has ended, the
last six seen to fail on release 3.0's, 3.1's or 3.2's RTL. `make revf-stress` runs random dense maps on F's RTL against the row
step and the model's check time (outside CI). F's hand-off views read
back 12 of 12 items with the arcs into `eq_ready` present, and its Liberty
views agree with flat timing within 37 ps. Revision D's layout timed
at F's clocks, the first layout trials, the record runs of releases 3.0 and
3.1 and this run are in `runs/20261222-revf-on-revd.rst`,
`runs/20261222-revf-layout.rst`, `runs/20261222-revf.rst`,
`runs/20261222-revf2.rst`, `runs/20261223-revf3.rst` and
`runs/20261223-revf4.rst`.

Revisions A to E keep the three faults that F mends: a PUSC or FUSC zone IE
with AMC type 0 aborts the frame with cause FORMAT, a row shorter than `N + 8`
steps loses `N + 8` less its steps at the step to the next row for a map of
`N` rectangles, and each domain's view of the other's reset falls
asynchronously into its data logic.

Open, and listed in `doc/design_review.rst` sections 5 to 10:

* Revision F's thinnest margins are the port-to-port path from the `eq_`
  flags to `eq_ready` (+0.110 ns of its 0.790 ns, from `eq_symbol_start`),
  the column read paths (+0.117 ns) and the skew over all sinks (0.405 ns
  against 0.6 ns, which the column macros' lead spends and which reached
  0.590 ns in release 3.2's layout). A hold delay cell on the `eq_` path would
  make it fail, which the flow prevents (W-16, W-17).
* In revision F the registers that the other domain reads keep their values
  until the edge after the reset's copy falls, and an event in the cycle in
  which `rst_n` falls may or may not be counted before they clear (W-20).
* Revision F keeps D's unfenced demappers. One lanes region for the lane
  select, demappers and packer shortened the lane nets by about 60% and
  cleared the first global route's overflow, but lost setup after placement
  in both draws, and D's die could give it only 58 to 60% fill against the
  planned 45% (W-11, W-14, RF-5).
* In revision F four of 30 mutants survive, in the row build's starter set,
  merge state, list field and queue count, none of which a port can show, and
  one of 20 control mutants, an AXI read take term that only a source breaking
  the AXI rule could show (W-15). The walker's wait for the build of its own
  row is not reached by any bench frame, as the build always claims ahead.
* In the simulator the two random runs of the bench draw the same frames, so
  `make revf-sim` and the other simulator targets run one random case twice;
  the sign-off command's bench, in Verilator, draws two different ones.

* Revision E keeps 37 ps of setup slack on the port-to-port path from
  `eq_symbol_start` to `eq_ready`. A chip that times the `eq_` ports must use
  E's views (integration notes, section 7), and E can replace D only where the
  chip's timing finds no path from `eq_ready` back to `eq_valid`.
* Revisions A to D keep W-13: on their routed netlists `eq_ready` follows
  unknown flags between beats. The trace and the runs on all five netlists are
  in `runs/20261221-reve.rst`, section 1.
* Revisions A to C: global routing keeps its reserve (30% on Metal2 and
  Metal3, 15% above) but for one track on each of 10 edges, most at the top of
  the vertical channel. Revision D, and so E, ends one track over on one edge,
  at the north edge of channel B beside the lane select, after the 13
  floorplan trials of its run record. Detailed routing ends with no violation
  in every revision.
* Revision A's fences lengthened the routed wires by 16% (3.05 m to 3.53 m),
  and revision D's by 23% (2.83 m to 3.48 m), where global routing without
  them overflows by 3,888 tracks. Revision D's demappers are not fenced: half
  of each stands along its channel and most of the rest east of the lane
  select, so lane data cross the channel mouths twice (D's run record, section
  10). E cannot move cells and keeps this placement.
* Revisions A and B gather a rectangle that covers an FCH slot, let a later
  rectangle take an earlier burst's last slot, may take a late reply to the
  frame before as the FCH, and count a frame that an AXI reset meets in its
  last slot as aborted. The specification states each, and revisions C to E
  change all four.
* Lane 1 of revisions A to C carries a FUSC mapping that no schedule uses (two
  of the four surviving mutants); revision D removes it. In revisions C to E
  one of 20 control mutants survives, a test in the planner's FCH step that a
  frame start always makes true, in code that all revisions share.
* Revisions C to E delay the data pass by up to 18,034 cycles for the largest
  map, and revision F, whose check takes two rows a pass, by at most 9,458,
  so the decoder's DL-MAP allowance shrinks from 25,344 to 7,310 cycles in C
  to E, and from 27,648 to at least 18,190 cycles (135.3 us) in F, short of
  two symbol times (integration notes, section 1).
* Revision D's shared ties save 6,423 um2 against revision A, less than the
  plan's 9,000 um2, because they also drive the 2,452 reset pins that lost
  their reset.
* Only `LANES = 2` was built.
* The simulator's exit code does not follow a failed bench run. `make sim`
  and the `revc-` to `revf-sim` targets therefore judge each run by its exit
  code, its pass line and the absence of a fail line; each was seen to fail
  on a copy of its RTL with a wrong boosting gain.
* Tool item (`signoff/pending`): the early run of `pbex_revc` can read only the
  synthesized netlist, whose scan chains are not stitched yet, and there it
  finds that the four scan-port exceptions match no path, although the sign-off
  command's notes say that such exceptions are not judged on such a netlist.
  Tried again with signoff 1.6d (`make early-revc`) before run 20261221-reve2,
  in the CI runs of commits e9d9ca6 and 2a047c3, twice on 2026-12-22 on
  commit 696a77a, once more on commit 0ce9188 on a replaced machine, in a
  CI run of commit 86cc020, in a CI run of commit 403acf7 on another
  replaced machine and in a CI run of commit f397030, with the same result. The early runs of `pbex`, `pbex_revd`, `pbex_reve` and
  `pbex_revf` on their layouts read the same constraints with the chains
  stitched and pass, and the whole run of `pbex_revc` passes its exceptions
  check.

The specification deviates from the standard in three points (its section 14):

* D-1: FUSC pilots follow the specification's own layout, not the standard's
  variable and constant sets, and the equalizer must use the same layout.
* D-2: the DL-MAP's CID switch IE is skipped, so no IE carries a CID list.
* D-3: optional FUSC, AMC types other than 2x3 and a used subchannel bitmap
  other than 0x3F are not supported and abort the frame.

## Release 1.0

Release 1.0 is commit e73f7e3, with revisions A and B. Their figures are those
above, from layouts equal to those built at commit a005c24. A fresh clone of commit e73f7e3, whose code and
settings are a005c24's, gave SIGNOFF PASS for `pbex` and `pbex_revb` under
`signoff run --release`, with the same layouts and recorded figures
(`runs/20261220-release.rst`). The commits after it change only documents and
run records.

## Release 1.1

Release 1.1 is commit a15bcb5. It adds revision C beside revisions A and B,
which stay as released. Its figures are those above, from run 20261221-revc
(code of commit f51eea0). A fresh clone of commit a15bcb5 gave SIGNOFF PASS
for `pbex`, `pbex_revb` and `pbex_revc` under `signoff run --release`, with
the same three layouts and every recorded figure found again
(`runs/20261221-release.rst`). The commits after it add the early sign-off of
revisions B and C to CI and change documents and run records.

## Release 2.0

Release 2.0 is commit f159242. It adds revision D beside revisions A, B and C,
which stay as released and rebuild byte for byte equal to release 1.1. Its
figures are those above, from run 20261221-revd (code of commit 9a3a555). A
fresh clone of commit f159242 gave SIGNOFF PASS for `pbex` (30 checks),
`pbex_revb` (31), `pbex_revc` (31) and `pbex_revd` (30) under `signoff run
--release`, with lock and record passing, the same four layouts and every
recorded figure found again, and the project's own checks passing on all four
(`runs/20261221-release2.rst`). The commits after it change only documents and
run records.

## Release 2.1

Release 2.1 is commit 6c8ca16. It adds revision E beside revisions A to D,
which stay as released and rebuild byte for byte equal to release 2.0. Its
figures are those above, from run 20261221-reve2 (code of commit ed37df1). A
fresh clone of commit 6c8ca16 gave SIGNOFF PASS for `pbex` (30 checks),
`pbex_revb` (31), `pbex_revc` (31), `pbex_revd` (30) and `pbex_reve` (31) under
`signoff run --release`, with lock and record passing, the same five layouts
and every recorded figure found again, and the project's own checks passing
on all five (`runs/20261221-release3.rst`). The commits after it change only
documents and run records.

## Release 3.0

Release 3.0 is commit 696a77a. It adds revision F, the 134.4 MHz speed grade
in revision D's die and pins, beside revisions A to E, which stay as released
and rebuild byte for byte equal to release 2.1. Its revision F's figures are
those of run 20261222-revf (code of commit c327705, with the bench case of
commit 2a047c3 added after it; `runs/20261222-revf.rst`). In run 20261222-release4 a fresh clone of commit
696a77a gave SIGNOFF PASS for `pbex` (30 checks), `pbex_revb` (31),
`pbex_revc` (31), `pbex_revd` (30), `pbex_reve` (31) and `pbex_revf` (30)
under `signoff run --release`, with lock and record passing, the same six
layouts as run 20261222-revf and every recorded figure found again, and the
project's own checks passing on all six (`runs/20261222-release4.rst`). The
early run's tool row for `pbex_revc` stays open (`signoff/pending`). The
commits after it mend three faults of revision F's RTL, hold the input buffers
of F's `eq_` path, size F's clock buffers again on extracted wires and change
documents (run 20261222-revf2).

## Release 3.1

Release 3.1 is commit 658b540. It replaces revision F with the corrected one
beside revisions A to E, which stay as released and rebuild byte for byte
equal to releases 2.1 and 3.0. Its revision F's figures are those of run
20261222-revf2 (code of commit 86cc020; `runs/20261222-revf2.rst`). In run 20261223-release5 a fresh
clone of commit 658b540 gave SIGNOFF PASS for `pbex` (30 checks),
`pbex_revb` (31), `pbex_revc` (31), `pbex_revd` (30), `pbex_reve` (31) and
`pbex_revf` (30) under `signoff run --release`, with lock and record passing,
the same six layouts as run 20261222-revf2 and every recorded figure found
again, and the project's own checks passing on all six
(`runs/20261223-release5.rst`). The early run's tool row for `pbex_revc`
stays open (`signoff/pending`). The commits after it take in revision C's
patch as locked, replace revision F's owner-table build with the row build,
add its bench cases and the dense-map stress, and change documents (run
20261223-revf3).

## Release 3.2

Release 3.2 is commit ff18421. It replaces revision F's owner-table build
with the row build beside revisions A to E, which stay as released and
rebuild byte for byte equal to releases 2.1 to 3.1. Its figures are those
above, from run 20261223-revf3 (code of commit 403acf7). In run
20261223-release6 a fresh clone of commit ff18421 gave SIGNOFF PASS for
`pbex` (30 checks), `pbex_revb` (31), `pbex_revc` (31), `pbex_revd` (30),
`pbex_reve` (31) and `pbex_revf` (30) under `signoff run --release`, with
lock and record passing, the same six layouts as run 20261223-revf3 and every
recorded figure found again, and the project's own checks passing on all six
(`runs/20261223-release6.rst`). The early run's tool row for `pbex_revc`
stays open (`signoff/pending`). The commits after it make revision F's map
check wait for the last map row (run 20261223-revf4).

## Release 3.3

Release 3.3 is commit f397030. It mends revision
F's map check, which could take the last map row's place when the DL-MAP came
before that row's columns were full, beside revisions A to E, which stay as
released and rebuild byte for byte equal to releases 2.1 to 3.2. Its figures
are those above, from run 20261223-revf4 (code of commit ebf361f). In run
20261223-release7 a fresh clone of commit f397030 gave SIGNOFF PASS for
`pbex` (30 checks), `pbex_revb` (31), `pbex_revc` (31), `pbex_revd` (30),
`pbex_reve` (31) and `pbex_revf` (30) under `signoff run --release`, with
lock and record passing, the same six layouts as run 20261223-revf4 and every
recorded figure found again, and the project's own checks passing on all six
(`runs/20261223-release7.rst`). The early run's tool row for `pbex_revc`
stays open (`signoff/pending`). The commits after it change only documents
and run records.

## RTL freeze

The RTL of revisions A and B is frozen from commit b5b2011. Revision C's
changes stand in `eco/revc.patch`, and revision D's in `revd/revd.patch`,
which make applies after revision C's, each to a copy. Revisions A to C are
fixed from the first routed database at a die of 2,447.04 x 1,538.46 um
(3,764,673 um2) and a core of 2,426.88 x 1,515.78 um. Revision D's outline,
a die of 2,245.92 x 1,413.72 um and a core of 2,225.76 x 1,391.04 um, and its
utilization target of 62% are fixed from its first routed database. Revision
E's changes stand in `eco/reve.patch`, applied after D's, and its layout is
D's with Metal1 to Metal3, Via1 and Via2 changed. Revision F's changes stand
in `revf/revf.patch`, applied after E's, and it takes D's outline, utilization
target and pins. A later RTL change needs a reason from a report, a review or
a failing test, and is recorded in `runs/`.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the bench, mutants and coverage under the sign-off command, the
bench of revisions C to F on their patched copies, the four-state reset run
on E's and F's RTL, the flow of revisions A, D and F through global placement
with its checks of constraints, macros and supplies, the equivalence proof of
each placed netlist, the early sign-off of `pbex`, `pbex_revb`, `pbex_revd`
and `pbex_revf` on their placed designs, of `pbex_revc` on its synthesized
netlist and of `pbex_reve` on its layout, and the floorplan and scan check of
revisions A, D and F. `make signoff` rebuilds all six revisions from a clean checkout to
GDS, writes the hand-off views (GDS, LEF, Liberty, netlist, SPEF and SDC) and
runs the whole sign-off of each and the project's own checks.
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` from those runs, and
`SIGNOFF_FLAGS=--release` runs the release sign-off instead.
`make views-readback` reads every hand-off SDC, SPEF, LEF and Liberty view
into fresh timing sessions and fails on any warning or on constraints that
differ from those written, and `make views-figures SIGNOFF_RUN=NAME` sets the
port timing of the Liberty views beside flat timing with the parasitics of
that sign-off run (`revb-views-readback` and `revb-views-figures` with
`SIGNOFF_RUN_B` for revision B, and the `revc-` targets with `SIGNOFF_RUN_C`
for revision C). `make revc-source` writes the patched copy of revision C's
RTL, bench and specification into `build/pbex_revc/source`, and `make revc-sim`
runs its bench in the simulator. `make revd-source` and `make revd-sim` do
the same for revision D, `make revd` builds it to GDS, and `make revd-TARGET`
makes revision A's target TARGET for revision D (`revd-views`,
`revd-views-readback`, `revd-equivalence` and the others). `make reset-tree`
reports the core reset's recovery slack and tree, and `make spares` checks
revision D's spare cells and lists their sites. `make reve` builds revision
E on D's routed database, `make reve-estimate` times each form of its change
on D's layout before any edit (with `SIGNOFF_RUN_D` naming D's sign-off run),
`make reve-sim` runs E's bench, `make reve-case-on-revd` shows E's idle-ready
case failing on D's RTL, `make reve-equivalence` proves E's routed netlist
equal to its resynthesized RTL, `make reve-masks` lists the masks that differ
from D's and draws the change, and `make reve-views-readback` also checks the
arcs into `eq_ready` of E's Liberty views. `make xprop-netlist` and `make
xprop-trace` run the four-state reset run on a routed netlist
(`FINAL_NETLIST`) and trace its first unknown output. `make revf-source`,
`make revf-sim` and `make revf` do for revision F what the `revd-` targets do
for D, at F's periods, which they take from F's design description, and
`make revf-TARGET` makes revision A's target TARGET for F. `make revf-on-revd
SIGNOFF_RUN_D=NAME` times D's layout at F's clocks by path class, `make
revf-pins` compares F's pins with D's layout, and `make revf-views-readback`
and `make revf-views-figures SIGNOFF_RUN_F=NAME` read F's views back with the
arcs into `eq_ready` and set them beside flat timing.
`make summaries RUN=RUN SIGNOFF_RUN=NAME`
writes the timing and IR summaries of a sign-off run into `runs/RUN/`.
Set `THREADS` to pin the thread count.

The project needs the installed IHP SG13G2 kit, OpenROAD, KLayout, Verilator and
the sign-off command `signoff`, which judges every result; only SIGNOFF PASS is
signed off. The synthesis, place-and-route, simulation and equivalence tools,
their versions and the step that each runs are listed in `tools/README.rst`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file |
| `tb/`, `tests/cases/` | Reference model, self-checking testbench and its scenarios, four-state and scan shift benches |
| `constraints/` | SDC of the functional and shift modes |
| `flow/` | Floorplan, placement, clock tree, routing, finishing and ECO scripts with their settings, revision D's settings and steps, revision E's stage, and revision F's settings, clock lead, held port path and clock sizing on extracted wires |
| `eco/` | Revision C's patch to the RTL, bench and specification, its logic on revision B's registers, and revision E's patch |
| `revd/` | Revision D's patch to the RTL and the implementation parts of the specification |
| `revf/` | Revision F's patch to the RTL, design description, bench and specification, and revision D's pin table |
| `scripts/` | Rebuild stamps, views and their readback, GDS merge, run summaries, the project's own checks, revision E's estimate, DEF cut-back and splice, mask comparison and four-state trace, and revision F's timing by path class and pin comparison |
| `signoff/` | Sign-off configurations, locked limits and pending items |
| `doc/` | Specification, ports and registers, implementation, integration notes, design review |
| `runs/` | Run table, run records and layout pictures |
| `tools/` | Tool commands, synthesis script and tool notes |
