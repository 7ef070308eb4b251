# TOWER-RWC

TOWER-RWC is the segmented range-walk correlator of one receive channel of a PMCW radar, hardened on ASAP7
as an arrayed macro at 1.0 GHz (SS, 0.63 V, 100 C). A valid-qualified sample stream enters at the west
edge and leaves unchanged at the east edge two cycles later. Each 256-sample segment is correlated
against the transmit code at 48 lags (`LAGS` = 48, 32 range bins). Two frames of partial sums are kept in
four 256x128 SRAM banks, and each frame is then read again for 16 velocity hypotheses, with a range shift
and a Doppler rotation per segment. The 512 results of a frame leave north on a valid/ready stream
through two 256x64 queue SRAMs. Offsets, shift rates and phase steps are written over AXI4-Lite.

![Routed tower_rwc](runs/release.png)

The routed block of run `release-1.0` (die 126.144 x 250.560 um): bank macros in the middle band with their pins
facing the two channels, queue macros in the north corners, the lag array and code line in the south
band, and the stream pins halfway up the south band on both edges.

## Toward release 1.1 (not released)

Release 1.0 below stays the signed-off release. The candidate for 1.1 is commit 16dcf6f; its record is
[runs/17_release_1_1.rst](runs/17_release_1_1.rst), and the picture below is its routed block (the
same layout as run `rc-4ce3fbc`, GDS equal with dates left out). A clean clone of 16dcf6f ran `make
signoff SIGNOFF_RECORD=--record NUM_CORES=7 ROUTE_CORES=12` with an empty `build/` in run
`rc-16dcf6f`:

![Routed tower_rwc, run rc-4ce3fbc](runs/rc_4ce3fbc.png)

- `tower_rwc`: SIGNOFF PASS (27 checks). Setup +48.2 ps at SS (`north_ready` to
  `u_queue.north_index[8]`), hold +11.7 ps at FF between registers (a scan path in the lag array),
  clock pin slew 39.1 ps at TT (target 54, limit 60), IR drop 0.88%; the views are within 2.1 ps of
  the routed block.
- The ECO moved no sink, split no leaf and routed in one round: 505 hold buffers, 460 nets of its own
  and 19,838 nets unrouted by the pin access check, 0 violations after the sixth pass, no DRT-1231.
- Repeatability: the global routing step's `repair_timing` left a repeated entry in an access point's
  list of pins in some runs and not in others, at any thread count and with the address space fixed
  as well, once the checkout lay elsewhere (runs `grt-twice`, `grt-aslr`). The step now ends with pin
  access from scratch (run `grt-access`); a second clean clone at a longer path is run
  `rc-16dcf6f-twin`.
- Every database of the flow, synthesis to the routed `6_final.odb`, and the flow's GDS (dates left
  out) are equal byte for byte in both clones; the first clone's flow and ECO GDS are also those of
  run `rc-4ce3fbc` (seven routing threads there, twelve here). Detailed routing takes
  `ROUTE_CORES` threads, one session at a time on the machine.
- Every own check passes on `rc-16dcf6f` (scan flush, clock report: `clk` insertion 325.3 ps and skew
  56.0 ps; hold margin at FF +11.7 ps between registers and +22.0 ps into the SRAMs, floors 5 and 20;
  SLVT 11.7%; pass-through; reset check).
- `tower_rwc_pair` was built on it. Its sign-off, running when this was written, had both 'tool:'
  rows open again (port slack counted from the pair's clock ports: output setup -313.3 ps and input
  hold -233.7 ps at SS; drop 4.35% on VDD, drawn on one row) and every other finished check passed;
  `make pair-timing`, `make pair-views` and `make pair-grid-ir` had not run on the candidate.
- Not closed, so 1.1 is not released: the twin's ECO, GDS and sign-off, `--release` on the candidate,
  and `make handoff` have not run; both clones' `make signoff` has to run through in one pass.

## Release 1.0

Release 1.0 is commit 45ad23c. Its record is [runs/16_release.rst](runs/16_release.rst).

- `tower_rwc` is signed off: SIGNOFF PASS (28 checks), and SIGNOFF PASS with `--release`, in run `release-1.0`.
- `tower_rwc_pair` is not signed off: SIGNOFF OPEN on its two 'tool:' rows (below); `--release` fails on
  them, since nothing may be open there.
- The hand-off set comes from `make handoff HANDOFF_RUN=release-1.0` on that run's database; its manifest names
  each file with the commit and run. Nothing of the set is committed.

## Status

Figures below come from run `release-1.0`: `make signoff SIGNOFF_RECORD=--record` on a clean clone of
commit 47361f3 with an empty `build/`, on eight threads. The flow ran to GDS in 66 min; the closure ECO
then moved the dump clock gate onto a leaf net and was stopped. Commit 45ad23c mends that, and the same
clone ran `make signoff` again at 45ad23c on its build, whose flow was up to date by content: the ECO
(two routing rounds), the views, both levels' sign-off and every own check passed in 91 min. A second
clean clone, run `release-clone` (commit e997bd2, second pass at 47361f3), signed the block off as well
(see [runs/16_release.rst](runs/16_release.rst)).

**`tower_rwc` is signed off**: `signoff run signoff/tower_rwc.toml` gives SIGNOFF PASS (28 checks), and
with `--release` SIGNOFF PASS (29 checks), on run `release-1.0`. Every own check passes on the same database.
The block is laid out from the frozen RTL (commit 415c454) with the north port's skid register (commits
22a108b and 509fedb), a die width on the 1.728 um track grid, output buffers placed after scan
stitching, and the closure ECO's clock and hold repair.

**`tower_rwc_pair` is not signed off**: its run ends SIGNOFF OPEN (26 checks pass), with two 'tool:' rows in
`signoff/pending` (port slack counted from the pair's clock ports, and IR drop drawn on one row), both
tried again in this run. Flat timing (`make pair-timing`), the views against flat timing (`make
pair-views`) and the grid drop with the block's feed points (`make pair-grid-ir`) stand in and pass.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 30 ps uncertainty | setup slack >= 0 | +49.2 ps (shift mode +286.5 ps) | `release-1.0` |
| Hold at FF, 10 ps uncertainty | >= 0 | +7.1 ps into an SRAM data pin (an estimate, typical SRAM view); +7.6 ps between registers | `release-1.0` |
| `north_ready` paths at SS on the routed block | >= 40 ps | +54.5 ps on sign-off parasitics | `release-1.0` |
| Throughput (`bench_frame_cycles`) | <= 8,192 cycles per frame | 8,192 | `release-1.0` bench |
| West-to-east pass-through | <= 3 cycles, equal in every instance | 2 cycles, all 25 signals (`tools/pass_through.py`) | `release-1.0` |
| Cells | 100,000 in the limit file | 74,595 synthesized; 75,794 placed without fill | `release-1.0` |
| Utilization | 56% at the start | 56.13% at floorplan, 57.1% routed | `release-1.0` |
| Outline (fixed at RTL freeze) | die area <= 31,634 um2, 2:1 tall | die 126.144 x 250.560 um (31,606.6 um2), core 123.984 x 248.400 um | `release-1.0` |
| Clock insertion, skew of both clocks, west/east port register spread | 350 ps, 80 ps, 30 ps | 331.4 ps, 66.4 ps (clk alone 66.4), 6.3 ps on extracted parasitics (`tools/clock_report.tcl`) | `release-1.0` |
| Clock pin slew at TT (sign-off) | <= 60 ps | 57.6 ps | `release-1.0` |
| North port registers no later than the `clk` mean | 0 later | 0 of 43 | `release-1.0` |
| SLVT share | <= 35% of cells | 12.2% of 75,794 routed cells (`tools/slvt_share.py`) | `release-1.0` |
| Static IR drop in the block, fed at the SoC's M8 crossings | 1.5% of the 2% | 1.17% (8.2 mV) | `release-1.0` |
| Liberty port paths against the routed macro, early and late, SS, TT and FF | within 10 ps | worst 2.0 ps of 1,104 arcs a corner (`make check-views`) | `release-1.0` |
| Abutted pair, flat, across the boundary and inside both instances | met at SS and FF | seam: setup +551.1 ps at SS, hold +67.4 ps at FF; inside: setup +22.5 ps at SS, hold +7.1 ps at FF (`make pair-timing`) | `release-1.0` |
| Pair on the views against flat, across the seam | within 10 ps | -7.7 / +5.2 ps (setup / hold) at SS, -8.4 / +4.7 ps at FF (`make pair-views`) | `release-1.0` |
| Pair grid static drop, current at the block's feed points | 0.5% | 0.127% (`make pair-grid-ir`) | `release-1.0` |
| Line and branch coverage | >= 90% | 100% lines, 99.2% branches | `release-1.0` |
| Mutants, block and pair | 26 of 30, 14 of 20 control | block 30 of 30 and 20 of 20; pair 26 of 30 and 19 of 20 | `release-1.0` |
| DRC, LVS, routing | clean | 0 judged markers (20,793 stock markers), LVS and routing pass | `release-1.0` |

The run records are in [runs/](runs/runs.rst), and the integration notes in
[doc/integration.rst](doc/integration.rst).

Open:

- The pair's port slack and IR drop are 'tool:' rows: its budgets count from its clock ports while the
  views carry the block's insertion (`make pair-timing` stands in), and its IR check loads each instance
  at one row (`make pair-grid-ir` stands in).
- The released block (1.0) came from a flow that did not repeat from clone to clone from the clock tree
  on. The candidate's flow (4ce3fbc) repeats through the clock tree step in two clean clones and signs
  the block off in run `rc-4ce3fbc`, but its global routing database differs from run to run in access
  point bookkeeping (above), and the second clone has not run through to sign-off.
- The worst hold at FF (+7.1 ps) ends on an SRAM's data pin and rests on the typical SRAM view; the
  worst between registers is +7.6 ps. The candidate's block has +11.7 ps between registers and
  +22.0 ps into the SRAMs (`make hold-margin`, run `rc-4ce3fbc`).
- The clock pin slew at TT is 57.6 ps against 60 on the released block; the candidate's is 39.1 ps.
- The SRAM Liberty is a typical view only, so SRAM paths at SS and FF are estimates.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `tower_rwc`; `rtl/pair/` the abutted pair |
| `sim/` | simulation models of the two SRAM macros (the kit's model ORs a write into the old word) |
| `model/` | bit-exact reference model and the vector generator |
| `tb/`, `tests/` | self-checking testbenches of the block and the pair, generated vectors (`tests/cases/`), scan, reset and bad-input cases |
| `constraints/` | SDC by clock and interface; `func.sdc` and `shift.sdc` hold each mode's case analysis, `flow.sdc` is what the flow reads, `views.sdc` what the timing views are written from |
| `flow/tower_rwc/`, `flow/tower_rwc_pair/` | flow settings and Tcl of both levels: floorplan, pins, power grid, scan, placement, clock, ECO |
| `mk/` | make fragments for the hand-off views and the pair |
| `tools/` | own checks, clock report, scan shift simulation, views, flat pair timing, feed points, layout picture |
| `signoff/` | sign-off configurations, the locked limits, the feed points and the pending list |
| `doc/` | specification, interface, plan review, verification and integration notes |
| `runs/` | run table, run records, layout and map pictures |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), OpenSTA, Yosys with its built-in slang front end,
Verilator, Icarus Verilog, KLayout, Python 3 and GNU make. Nothing else is downloaded.

## Commands

The test command is `make test`, which runs `signoff run signoff/tower_rwc.toml --only
lock,design,bench,coverage,mutants`. CI (`.ci/run`) runs it beside the flow through global placement,
then `signoff run --early` on the placed database, the pair's early check and bench,
`tools/check_floorplan.tcl`, the own checks and the case of `tools/pair_views.py`. On a clean clone of
commit 0ff9430 with an empty HOME it passed in 17 min 10 s, at low priority beside a `make signoff` on
eight threads; on an otherwise idle machine of the earlier kind, at commit c3f4957, in 20 min 32 s.

| Command | Does |
|---|---|
| `make test` | lock, design, bench, coverage and mutants of the block through sign-off |
| `make synth` ... `make route`, `make final` | the block's flow to each stage and its GDS, in `build/tower_rwc` |
| `make eco` | the closure ECO on the routed block, in the flow variant `eco`: a guard on the tree's clock pin slew at TT (54 ps), slew, setup and hold repair with the tree left as built, new and resized cells a site clear of their neighbours, then one round of detailed routing in a session of its own |
| `make views`, `make check-views` | the hand-off views and their comparison with the routed block (setup, hold, early and late clock-to-output at SS, TT and FF) |
| `make handoff HANDOFF_RUN=RUN` | the hand-off set with its manifest, in `build/handoff` |
| `make pair-final`, `make pair-early`, `make pair-test` | the pair's flow to GDS, its early check, its bench |
| `make pair-timing` | the pair timed flat at SS and FF from both levels' sign-off netlists and parasitics |
| `make pair-views` | the pair's seam timed on the block's views against flat timing, within 10 ps at SS and FF |
| `make pair-grid-ir` | the pair grid's static drop with the block current at its feed points (`tools/pair_grid_ir.py`) |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, and every own check, with each step's log in `build/signoff_logs` |
| `make early`, `make check-floorplan`, `make own-checks`, `make final-checks` | CI's checks, and the own checks of the routed block |
| `make hold-margin` | hold at FF in both modes on sign-off's netlist and parasitics: at least 5 ps into registers and 20 ps into SRAM inputs (`tools/hold_margin.tcl`; part of `make final-checks`) |
| `make stage-digests` | SHA-256 of each stage's database and of the GDS without its dates, in `build/stage_digests.txt` (`tools/stage_digest.py`; the last step of `make signoff`) |
| `make feed-points` | regenerates `signoff/tower_rwc_feed.toml` from the floorplan |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |

`build/` may be a link to a cache folder; every stage is redone when the content of its inputs changes.
