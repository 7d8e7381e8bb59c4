# Pokhara-BEX

Pokhara-BEX is the downlink OFDMA burst extractor of an IEEE 802.16e handset
modem. It stores the equalized bins of four OFDMA symbols in eight column SRAMs,
learns the frame layout from the FCH and DL-MAP that the channel decoder
returns, gathers the data subcarriers of every burst in slot order through two
lanes (PUSC, FUSC and AMC 2x3 permutations), demaps them to 6-bit max-log LLRs
and sends them to the decoder in 144-bit beats tagged with their burst. It is
implemented flat in IHP SG13G2 at 123.2 MHz with nine SRAM macros. Revision A is
the base design, and revision B is a timing-ECO stepping on revision A's routed
database.

![Routed layout of revision A, run 20261220-route](runs/20261220-route/layout.png)

The picture shows the eight column SRAMs in two macro columns and four rows
in the west and centre, the burst table in the north-east corner, and the
read buses that run from the two channels to the lanes in the east.

## Targets and results

The figures below come from run 20261220-route (revision A, commit b5b2011)
and run 20261220-revb (revision B, commit 8e7a291) and their whole sign-off
runs (`runs/20261220-route.rst`, `runs/20261220-revb.rst`). (o) marks the
project's own scripts.
Placed cells include 5,218 scan flops, the clock trees, hold and port buffers
and the tie cells of the macros' unused pins.

| Target | Limit (A; B where it differs) | Revision A | Revision B | Source |
|---|---|---|---|---|
| Core clock, setup | 123.2 MHz (8.1169 ns), 250 ps uncertainty | WNS +0.445 ns | WNS +0.445 ns | sign-off slack |
| AXI clock | 61.6 MHz, synchronous 2:1 | met | met | sign-off slack |
| Hold | 40 ps; B 60 ps uncertainty, both corners | WNS +0.062 ns | WNS +0.033 ns | sign-off slack |
| Max transition | 1.5 ns; B 1.0 ns | met | met, worst 0.841 ns | sign-off electrical |
| Core insertion delay (o) | 2.7 ns | 1.857 ns slow, 0.884 ns fast | 1.860 ns slow, 0.884 ns fast | `make clock-tree` |
| Core skew (o) | 0.6 ns | 0.462 ns slow, 0.255 ns fast | 0.467 ns slow, 0.257 ns fast | `make clock-tree` |
| Port delays | eq 3.2, map 4.1, llr 4.1, AXI 7.3 ns | met | met | sign-off slack, sdc |
| Hold-buffer area (o) | under 10% of cell area | 0.46% | 0.47% | `make hold-buffers` |
| Utilization (o) | 53% | 52.63% | 52.67% | `make utilization` |
| Core aspect (o) | 1.6:1 | 1.601:1 | 1.601:1 | `make utilization` |
| Static IR drop | 3% a rail | 0.19% (2.31 mV) | 0.19% | sign-off ir |
| ECO edits | B: at most 3% | n/a | 0.88% (46 added, 228 resized, 81 moved) | sign-off frozen, goal |
| Throughput | two PUSC columns in 720 cycles | 720 cycles | same RTL | bench `drain_cycles` |
| Gather latency | 8 cycles | 7 cycles | same RTL | RTL assertion, every bench run |
| Cells | about 31,000 placed | 40,508 placed, 33,110 synthesized | 40,554 placed | sign-off size |
| DRC, LVS | clean | 0 markers, passed | 0 markers, passed | sign-off drc, lvs |

## Status

Revision A is not signed off. Its whole sign-off run on run 20261220-route,
recorded in `runs/signoff.csv`, ends in SIGNOFF OPEN: 28 checks pass (bench,
coverage, gate-level simulation, equivalence with the netlist and with the RTL,
structure, crossings, placement, macros, grid, antennas, parasitics,
electrical, slack at every corner and mode, clocks, constraints, power, IR drop,
routing, DRC, LVS and the throughput goal), and one is open:

* Mutants: 25 of 30 drawn mutants are caught, and 26 are needed. The five
  survivors change nothing at the ports (lane 1 is never valid in a FUSC row,
  and the other three are registers written before any read). The row stands
  in `signoff/pending`.

The project's own checks (clock tree, utilization, hold buffers, revision B
estimate, four-state reset run and scan shift through all eight chains) pass
on the same layout.

Revision B, the timing ECO on revision A's routed database, is not signed off
either. Its whole sign-off run ends in SIGNOFF OPEN with 29 checks passed,
frozen and the 3% edit goal among them, and the same mutant item open, since
the RTL and bench are revision A's.

## RTL freeze

The RTL is frozen from commit b5b2011. The outline is fixed from the first
routed database at a die of 2,447.04 x 1,538.46 um (3,764,673 um2) and a core
of 2,426.88 x 1,515.78 um. A later RTL change needs a reason from a report, a
review or a failing test, and is recorded in `runs/`.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the bench, mutants and coverage under the sign-off command, the flow
through global placement with its checks of constraints, macros and supplies,
the equivalence proof of that netlist, the early sign-off of the placed design
and the floorplan and scan check. `make signoff` rebuilds both revisions from a
clean checkout to GDS, writes the hand-off views (GDS, LEF, Liberty, netlist,
SPEF and SDC) and runs the whole sign-off and the project's own checks.
`make views-readback` reads every hand-off SDC, SPEF, LEF and Liberty view
into fresh timing sessions and fails on any warning or on constraints that
differ from those written, and `make views-figures SIGNOFF_RUN=NAME` sets the
port timing of the Liberty views beside flat timing with the parasitics of
that sign-off run (`revb-views-readback` and `revb-views-figures` with
`SIGNOFF_RUN_B` for revision B). `make summaries RUN=RUN SIGNOFF_RUN=NAME`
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
| `flow/` | Floorplan, placement, clock tree, routing, finishing and ECO scripts with their settings |
| `scripts/` | Rebuild stamps, views and their readback, GDS merge, run summaries and the project's own checks |
| `signoff/` | Sign-off configurations, locked limits and pending items |
| `doc/` | Specification, ports and registers, implementation, integration notes, design review |
| `runs/` | Run table, run records and layout pictures |
| `tools/` | Tool commands, synthesis script and tool notes |
