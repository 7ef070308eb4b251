# TOWER-RWC

TOWER-RWC is the segmented range-walk correlator of one receive channel of a PMCW radar, hardened on ASAP7
as an arrayed macro at 1.0 GHz (SS, 0.63 V, 100 C). A valid-qualified sample stream enters at the west
edge and leaves unchanged at the east edge two cycles later. Each 256-sample segment is correlated
against the transmit code at 48 lags (`LAGS` = 48, 32 range bins). Two frames of partial sums are kept in
four 256x128 SRAM banks, and each frame is then read again for 16 velocity hypotheses, with a range shift
and a Doppler rotation per segment. The 512 results of a frame leave north on a valid/ready stream
through two 256x64 queue SRAMs. Offsets, shift rates and phase steps are written over AXI4-Lite.

![Routed tower_rwc, release 1.2](runs/rc_ad6137a.png)

The routed block of release 1.2 (run `rc-ad6137a`). Die 126.144 x 250.560 um: bank macros in the middle
band with their pins facing the two channels, queue macros in the north corners, the lag array and code
line in the south band, and the stream pins halfway up the south band on both edges.

## Release 1.2

Release 1.2 is the block of commit ad6137a, laid out by run `rc-ad6137a`: a fresh clone with an empty
`build/` ran `make signoff SIGNOFF_RECORD=--record NUM_CORES=7 ROUTE_CORES=12 SIGNOFF_CORES=6`, both
grades side by side, through the flow, the closure ECO, the views and both blocks' sign-off in one pass
(record [runs/20_release_1_2.rst](runs/20_release_1_2.rst)). Its RTL differs from release 1.1's only in
how the block enters a reset of one domain (commit e25c2e7, record
[runs/19_reset_entry.rst](runs/19_reset_entry.rst)): each synchronised reset reaches the AXI4-Lite slave
and the commit and clear logic through one clk register, a commit performed at the clk edge that first
sees a clk reset stays armed through it, and the AXI4-Lite valid and ready outputs fall with `aresetn`.
The edges are stated in the interface, section Resets at the ports. `make reset-entry` runs three
directed tests of it that fail on the RTL before the mend and pass on it.

- `tower_rwc` is signed off: SIGNOFF PASS (27 checks), and SIGNOFF PASS with `--release` (28 checks), on
  run `rc-ad6137a`. Every own check passes on the same database.
- `tower_rwc_pair` is not signed off: SIGNOFF OPEN on its two 'tool:' rows only (25 checks pass), in the pair
  wave run again at 2598cf6, and again with the six pair runs of 074b1e1 on the same layout (run
  `pair-signoff-074b1e1`); `make pair-timing`, `make pair-views` and `make pair-grid-ir` stand in and
  pass.
- The hand-off set comes from `make handoff HANDOFF_RUN=rc-ad6137a`, run in a clean work tree of 2598cf6
  on that run's build (the block's flow inputs are the same at ad6137a and 2598cf6); its manifest names
  each file with the commit and run. Nothing of the set is committed. ECO GDS without dates, SHA-256
  `feb9028591a590a9316d42f30582892478df8663d27e58ac0ff4a853c2f25918`.
- The pairs of both grades were laid out again at commit 2598cf6 on the blocks of the same run, since
  the pair's constraints at ad6137a held a false path from `aresetn` that the blocks' views give no
  arc for, and sign-off's exceptions check failed on it.
- Against release 1.1: setup +38.2 ps at SS (+48.2), the worst path from `north_ready`, which misses
  by 1.8 ps the 40 ps that the north port is meant to keep for the pair's port buffer (the flat pair,
  which that margin serves, passes inside the instances at +4.8 ps); hold at FF +11.0 ps between
  registers (+11.7) and +26.5 ps into the SRAM inputs (+22.0); clock pin slew 50.9 ps at TT (39.1);
  80,756 routed cells (80,688). The outline, pins, floorplan and port budgets are release 1.1's.
- Later commits change no input of the block's flow but the clock and ECO scripts, and those leave
  `tower_rwc` as it was: at d4315a0 its tree step, and at f60196f its closure ECO up to routing, gave
  databases equal to run `rc-ad6137a`'s (runs `cts-d4315a0` and `eco-f60196f`,
  [runs/21_grade_clock.rst](runs/21_grade_clock.rst)).
- Release 1.1 below, its database and its hand-off set are of the RTL before the mend.

## The 48-bin grade (not released)

![Routed tower_rwc_l64, run rc-f60196f](runs/rc_f60196f_l64.png)

`tower_rwc_l64` is `tower_rwc` at `LAGS` = 64 (48 bins, 768 results a frame), a second macro beside the
released one, with the abutment level `tower_rwc_l64_pair`. Its top module (`rtl/l64/`) wraps
`tower_rwc` and adds no logic. Its first full pass was run `l64-first-pass` (commit f58d0c7,
[runs/18_grade_l64.rst](runs/18_grade_l64.rst)); run `rc-f60196f` laid it out again from the tree step
on, with `aclk` grown to at most 330 ps at that step (d4315a0) and the clock gates free for the closure
ECO's `repair_design` (f60196f), on the placement of run `rc-ad6137a`
([runs/21_grade_clock.rst](runs/21_grade_clock.rst)). `signoff run signoff/tower_rwc_l64.toml --record`
gives SIGNOFF PASS (27 checks) on its ECO database. Its two clock targets of `rc-ad6137a` are met now,
but one west port register arrives 0.2 ps after its east partner (below), so the grade is not released.
`signoff run signoff/tower_rwc_l64_pair.toml --record` gives SIGNOFF OPEN (25 checks pass), open only
on port slack and IR drop, the pair's two 'tool:' rows in `signoff/pending`.

| Item | Figure | Run |
|---|---|---|
| Bench at 64 lags, 12 runs, `bench_frame_cycles` | all pass, 8,192 | `rc-f60196f` sign-off |
| Coverage, mutants | 100% lines, 99.2% branches; 28 of 30 and 17 of 20 control | `rc-f60196f` sign-off |
| DR-15, `north_ready` low 13,000 cycles from the start of a pass | no frame lost at 48, one overrun at 64, stored results exact | `north_stall` in both benches |
| Cells | 86,100 synthesized, 92,472 routed (ECO) | `rc-f60196f` |
| Outline | die 131.328 x 259.200 um (34,040 um2), core 129.168 x 257.040 um, 56.86% at the floorplan, 59.1% routed | `rc-f60196f` |
| Setup at SS / FF, hold at FF / SS (sign-off) | +26.9 / +205.1 ps, +11.3 / +30.1 ps | `rc-f60196f` |
| TT clock pin slew | 33.1 ps at sign-off (limit 60) | `rc-f60196f` |
| `clk` insertion and skew, `aclk`, both clocks | 347.4 ps and 75.6 ps, 314.2 ps and 5.8 ps, 75.6 ps | `tools/clock_report.tcl`, `rc-f60196f` |
| West/east port registers, north port registers | spread 1.3 ps, **`west_i[9]` 0.2 ps later than `east_i[9]`**; 0 of 43 later than the `clk` mean | `tools/clock_report.tcl`, `rc-f60196f` |
| SLVT share, IR drop, power | 13.8% of 92,472 cells; 0.85%; 80.2 mW | `rc-f60196f` |
| Hold margin at FF | registers +11.3 ps (floor 5, both modes), SRAM inputs +28.9 ps (floor 20) | `make hold-margin`, `rc-f60196f` |
| Views against the routed block | worst 2.4 ps of 1,104 arcs a corner | `make check-views`, `rc-f60196f` |
| Flat pair (`make pair-timing`) | seam setup +559.5 ps at SS, hold +65.7 ps at FF; inside setup +26.0 ps at SS, hold +11.0 ps at FF | `rc-f60196f` |
| Pair on the views against flat | **setup -13.9 ps and hold +10.8 ps at SS, setup -13.9 ps at FF (over 10)**; hold +9.6 ps at FF | `make pair-views`, `rc-f60196f` |
| Pair grid drop, current at the feed points | 0.173% (limit 0.5%) | `make pair-grid-ir`, `rc-f60196f` |
| Pair mutants, six pair runs | 29 of 30 and 19 of 20 control | `rc-f60196f` pair sign-off |

Open items of the grade:

- `west_i[9]`'s port register arrives 0.2 ps after `east_i[9]`'s, against the specification's "west
  never later than east" (Clocking); the requirement, within 30 ps, holds with 1.3 ps. The clock step
  asks a lead of 1.0 ps on placement parasitics, which read 1.2 ps here; a larger lead would move
  `tower_rwc`'s tree too, so it waits for both grades' next layout.
- The seam timed on the grade's views is 13.9 ps off flat setup at SS and FF and 10.8 ps off flat hold
  at SS, against 10 ps (`make pair-views`).
- The pair's port slack (output setup -338.5 ps, input hold -243.2 ps at SS) and IR drop (4.47% and
  6.10%) are the grade's 'tool:' rows in `signoff/pending`, the same two items as `tower_rwc_pair`'s;
  `make pair-timing` and `make pair-grid-ir` stand in and pass.
- The die area is not yet a goal in the grade's limits.
- Run `rc-f60196f` started from the placement of run `rc-ad6137a` (same inputs) and ran the ECO and
  sign-off after a fast-forward from d4315a0 to f60196f; no clean clone has run `make signoff` at f60196f.

## Release 1.1

Release 1.1 is commit 16dcf6f. Its record is [runs/17_release_1_1.rst](runs/17_release_1_1.rst), and
its run is `rc-16dcf6f-3`: a fresh clone of 16dcf6f with an empty `build/` and an empty HOME ran `make
signoff SIGNOFF_RECORD=--record NUM_CORES=7 ROUTE_CORES=12` once, through in one pass. A second fresh
clone, run `rc-16dcf6f-4`, did the same, through in one pass, with equal databases, GDS and verdicts.

- `tower_rwc` is signed off: SIGNOFF PASS (27 checks), and SIGNOFF PASS with `--release` (28 checks).
- `tower_rwc_pair` is not signed off: SIGNOFF OPEN on its two 'tool:' rows only (below); `make
  pair-timing`, `make pair-views` and `make pair-grid-ir` stand in and pass.
- The hand-off set comes from `make handoff HANDOFF_RUN=rc-16dcf6f-3`, run in a clean work tree of
  16dcf6f on that run's build; its manifest names each file with the commit and run. Nothing of the
  set is committed.
- The flow repeats: every stage database, `1_synth.odb` to the ECO's `6_final.odb`, and both GDS
  (the flow's and the ECO's, dates left out by `tools/stage_digest.py`) are equal byte for byte in
  runs `rc-16dcf6f`, `rc-16dcf6f-3` and `rc-16dcf6f-4`, three fresh clones (`make stage-digests`);
  a fourth, `rc-16dcf6f-twin`, agrees through the flow's GDS. ECO GDS SHA-256
  `1fd5b0bd99a8298f0a81b0d88a85d0a4171eb2beaca95061bbf7ee6c27b4522c`.
- The clock step alone meets the clock pin slew target (39.1 ps at TT against 54), and the closure
  ECO moved no sink, split no leaf net, changed no clock cell and routed in one round (505 hold
  buffers; 19,838 nets unrouted by its pin access check; no DRT-1231).
- Hold at FF on the routed block: +11.7 ps between registers (floor 5) and +22.0 ps into every SRAM
  input pin (floor 20, a guard band for the typical-only SRAM view); +12.3 ps inside the flat pair.
- `rc-16dcf6f-3` and `rc-16dcf6f-4` each ran `make signoff` through in one uninterrupted pass, alone
  on the machine (4 h 53 min and 5 h 3 min), each with block SIGNOFF PASS and `--release` PASS, the pair
  OPEN on its two 'tool:' rows only, and every own check passing. Run `rc-16dcf6f` signed off both
  levels with the same figures in two invocations (a stop cut its pair wave).

## Release 1.0

Release 1.0 is commit 45ad23c. Its record is [runs/16_release.rst](runs/16_release.rst).

- `tower_rwc` is signed off: SIGNOFF PASS (28 checks), and SIGNOFF PASS with `--release`, in run `release-1.0`.
- `tower_rwc_pair` is not signed off: SIGNOFF OPEN on its two 'tool:' rows; `--release` fails on
  them, since nothing may be open there.
- The hand-off set comes from `make handoff HANDOFF_RUN=release-1.0` on that run's database.
- Its figures differ from release 1.1's in: setup +49.2 ps at SS; hold at FF +7.1 ps into an SRAM
  data pin and +7.6 ps between registers; clock pin slew 57.6 ps at TT; `clk` insertion 331.4 ps and
  skew 66.4 ps; IR drop 1.17%; 75,794 routed cells, 57.1% of the core. Its flow did not repeat from
  one clean clone to the next from the clock tree step on, and its ECO moved clock sinks and needed a
  second routing round (see [runs/16_release.rst](runs/16_release.rst)).

## Status

Figures below come from run `rc-ad6137a` (release 1.2, commit ad6137a; the pair at 2598cf6 on the same blocks):
`make signoff SIGNOFF_RECORD=--record NUM_CORES=7 ROUTE_CORES=12 SIGNOFF_CORES=6` on a fresh clone with
an empty `build/`, both grades side by side. `tower_rwc`'s flow ran to GDS in 74 min, the closure ECO to
its GDS in 65 more (34 of them waiting for the grade's detailed routing), and views and block sign-off
in 38 more.

**Release 1.2's `tower_rwc` is signed off**: `signoff run signoff/tower_rwc.toml` gives SIGNOFF PASS (27
checks), and with `--release` SIGNOFF PASS (28 checks), on run `rc-ad6137a`. Every own check passes on the same
database. The block is laid out from the frozen RTL (commit 415c454) with the north port's skid
register (commits 22a108b and 509fedb) and the reset entry mend (commit e25c2e7).

**`tower_rwc_pair` is not signed off**: its run at 2598cf6 ends SIGNOFF OPEN (25 checks pass), with two 'tool:' rows
in `signoff/pending` (port slack counted from the pair's clock ports, and IR drop drawn on one row),
both tried again in this run. At ad6137a the same run also failed on `exceptions`, since the false path
from `aresetn` matched no path through the views; commit 2598cf6 drops it. Flat timing (`make
pair-timing`), the views against flat timing (`make pair-views`) and the grid drop with the block's feed
points (`make pair-grid-ir`) stand in and pass.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 30 ps uncertainty | setup slack >= 0 | +38.2 ps (shift mode +252.4 ps); TT +153.7, FF +213.8 | `rc-ad6137a` |
| Hold at FF, 10 ps uncertainty | >= 0 | +11.0 ps between registers (TT +16.8, SS +23.4); +26.5 ps into an SRAM data pin (an estimate, typical SRAM view) | `rc-ad6137a` |
| `north_ready` paths at SS on the routed block | >= 40 ps | **+38.2 ps, missed by 1.8 ps** on sign-off parasitics (the block's worst setup path, `north_ready` to `u_queue.north_i[11]`); the flat pair passes | `rc-ad6137a` |
| Throughput (`bench_frame_cycles`) | <= 8,192 cycles per frame | 8,192 | `rc-ad6137a` bench |
| West-to-east pass-through | <= 3 cycles, equal in every instance | 2 cycles, all 25 signals (`tools/pass_through.py`) | `rc-ad6137a` |
| Cells | 100,000 in the limit file | 74,613 synthesized; 80,756 routed without fill | `rc-ad6137a` |
| Utilization | 56% at the start | 56.19% at floorplan, 58.5% routed | `rc-ad6137a` |
| Outline (fixed at RTL freeze) | die area <= 31,634 um2, 2:1 tall | die 126.144 x 250.560 um (31,606.6 um2), core 123.984 x 248.400 um | `rc-ad6137a` |
| Clock insertion, skew of both clocks, west/east port register spread | 350 ps, 80 ps, 30 ps | `clk` 325.7 ps and 60.6 ps, `aclk` 337.1 ps and 10.8 ps, both 72.0 ps, 3.5 ps on extracted parasitics (`tools/clock_report.tcl`) | `rc-ad6137a` |
| Clock pin slew at TT (sign-off) | <= 60 ps (54 ps from the tree alone) | 50.9 ps; sign-off's clock skew 60.8 ps, port register skew 30.0 ps (limit 50) | `rc-ad6137a` |
| North port registers no later than the `clk` mean | 0 later | 0 of 43 (265.1 to 269.6 ps against a mean of 295.0 ps) | `rc-ad6137a` |
| SLVT share | <= 35% of cells | 11.5% of 80,756 routed cells (`tools/slvt_share.py`) | `rc-ad6137a` |
| Static IR drop in the block, fed at the SoC's M8 crossings | 1.5% of the 2% | 0.77% (5.4 mV) | `rc-ad6137a` |
| Liberty port paths against the routed macro, early and late, SS, TT and FF | within 10 ps | worst 1.7 ps of 1,104 arcs a corner (`make check-views`) | `rc-ad6137a` |
| Abutted pair, flat, across the boundary and inside both instances | met at SS and FF | seam: setup +592.1 ps at SS, hold +64.4 ps at FF; inside: setup +4.8 ps at SS, hold +11.0 ps at FF (`make pair-timing`) | `rc-ad6137a` |
| Pair on the views against flat, across the seam | within 10 ps | -7.0 / +5.0 ps (setup / hold) at SS, -8.1 / +4.6 ps at FF (`make pair-views`) | `rc-ad6137a` |
| Pair grid static drop, current at the block's feed points | 0.5% | 0.129% (`make pair-grid-ir`) | `rc-ad6137a` |
| Line and branch coverage | >= 90% | 100% lines, 99.2% branches | `rc-ad6137a` |
| Mutants, block and pair | 26 of 30, 14 of 20 control | block 30 of 30 and 19 of 20 (`rc-ad6137a`); pair 28 of 30 and 20 of 20 with the six pair runs of 074b1e1 | `rc-ad6137a`, `pair-signoff-074b1e1` |
| DRC, LVS, routing | clean | 0 judged markers (20,599 stock markers), LVS and routing pass | `rc-ad6137a` |

The run records are in [runs/](runs/runs.rst), and the integration notes in
[doc/integration.rst](doc/integration.rst).

Open:

- The block's worst setup path at SS, from `north_ready`, keeps 38.2 ps against the 40 ps meant for the
  pair's north port buffer and wire; the flat pair passes inside the instances at +4.8 ps.
- Control mutant 110 of `tower_rwc` survives (`rst_n` stuck at 0 in lane 1's gate enable, which holds
  the gate open: power only, by reasoning, as the verification notes say); the pair's draw keeps two survivors and the
  grade's pair's one and one control (runs `pair-signoff-074b1e1`, `pair-test-074b1e1`; reasons in the
  verification notes).
- The reset entry tests, with resets between clk edges, run on the RTL only (`make reset-entry`);
  sign-off's benches and their gate-level runs step resets at clk edges (the pair's `pair_reset`
  performs a commit at the first edge of a clk reset).
- The pair's port slack and IR drop are 'tool:' rows: its budgets count from its clock ports while the
  views carry the block's insertion (`make pair-timing` stands in), and its IR check loads each instance
  at one row (`make pair-grid-ir` stands in). Tried again with signoff 1.6d in run `rc-ad6137a`: output setup -275.1 ps and input hold -260.4 ps at SS, IR drop 4.36%.
- The SRAM Liberty is a typical view only, so SRAM paths at SS and FF are estimates; hold into the SRAM
  pins carries a 20 ps guard band for it.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `tower_rwc`; `rtl/pair/` the abutted pair; `rtl/l64/` the 48-bin grade's top and pair |
| `sim/` | simulation models of the two SRAM macros (the kit's model ORs a write into the old word) |
| `model/` | bit-exact reference model and the vector generator |
| `tb/`, `tests/` | self-checking testbenches of the block and the pair, generated vectors (`tests/cases/`), scan, reset and bad-input cases |
| `constraints/` | SDC by clock and interface; `func.sdc` and `shift.sdc` hold each mode's case analysis, `flow.sdc` is what the flow reads, `views.sdc` what the timing views are written from |
| `flow/common/`, `flow/pair/` | flow library of the block and of the pair, shared by both grades: floorplan, pins, power grid, scan, placement, clock, ECO |
| `flow/tower_rwc*/` | each level's own settings (`config.mk`) |
| `mk/` | make fragments for the hand-off views and the pair |
| `tools/` | own checks, clock report, scan shift simulation, views, flat pair timing, feed points, layout picture |
| `signoff/` | sign-off configurations of both grades and their pairs, the locked limits, the feed points and the pending list |
| `doc/` | specification, interface, plan review, verification and integration notes |
| `runs/` | run table, run records, layout and map pictures |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), OpenSTA, Yosys with its built-in slang front end,
Verilator, Icarus Verilog, KLayout, Python 3 and GNU make. Nothing else is downloaded.

## Commands

The test command is `make test`, which runs `signoff run signoff/tower_rwc.toml --only
lock,design,bench,coverage,mutants` (`make test DESIGN=tower_rwc_l64` for the 48-bin grade). CI
(`.ci/run`) runs it for both grades side by side, each beside its own chain of the flow through global
placement, `signoff run --early` on the placed database, the pair's early check and bench,
`tools/check_floorplan.tcl` and the own checks, and then `make reset-entry` and the case of
`tools/pair_views.py`. On a clean clone of commit 0df8ca9 with an empty HOME it passed in 829 s
(14 min), alone on the machine (run `ci-0df8ca9`), on a clean clone of 5f18433 in 995 s, beside
the grade's sign-off (run `ci-5f18433`), and on a clean clone of 132e5cb in 922 s, alone (run
`ci-132e5cb`).

| Command | Does |
|---|---|
| `make test` | lock, design, bench, coverage and mutants of the block through sign-off (`make test DESIGN=tower_rwc_l64` for the grade) |
| `make synth` ... `make route`, `make final` | the block's flow to each stage and its GDS, in `build/tower_rwc` |
| `make eco` | the closure ECO on the routed block, in the flow variant `eco`: a guard on the tree's clock pin slew at TT (54 ps), slew, setup and hold repair with the tree left as built, new and resized cells a site clear of their neighbours, then one round of detailed routing in a session of its own |
| `make views`, `make check-views` | the hand-off views and their comparison with the routed block (setup, hold, early and late clock-to-output at SS, TT and FF) |
| `make handoff HANDOFF_RUN=RUN` | the hand-off set with its manifest, in `build/handoff` |
| `make pair-final`, `make pair-early`, `make pair-test` | the pair's flow to GDS, its early check, its bench |
| `make pair-timing` | the pair timed flat at SS and FF from both levels' sign-off netlists and parasitics |
| `make pair-views` | the pair's seam timed on the block's views against flat timing, within 10 ps at SS and FF |
| `make pair-grid-ir` | the pair grid's static drop with the block current at its feed points (`tools/pair_grid_ir.py`) |
| `make signoff` | both grades side by side, each as `make signoff-grade`, with one detailed routing at a time on the machine (a lock in `/var/tmp`) |
| `make signoff-grade DESIGN=...` | one grade's block and pair from a clean checkout to GDS, `signoff run` on each, and every own check, with each step's log in `build/signoff_logs/DESIGN` |
| `make early`, `make check-floorplan`, `make own-checks`, `make final-checks` | CI's checks, and the own checks of the routed block |
| `make reset-entry` | directed tests of accesses, commits and clears at the start of a reset, on the RTL (Icarus, in CI) |
| `make hold-margin` | hold at FF in both modes on sign-off's netlist and parasitics: at least 5 ps into registers and 20 ps into SRAM inputs (`tools/hold_margin.tcl`; part of `make final-checks`) |
| `make stage-digests` | SHA-256 of each stage's database and of the GDS without its dates, in `build/DESIGN/stage_digests.txt` (`tools/stage_digest.py`; the last step of `make signoff-grade`) |
| `make feed-points` | regenerates `signoff/DESIGN_feed.toml` from the floorplan |
| `tools/band_area.py NETLIST STAT W H` | cell area of each floorplan band and the south band's share for equal density |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` (`--lags 64 --out tests/cases/l64` for the grade) |

Every target takes the grade from `DESIGN` (`tower_rwc` by default, or `tower_rwc_l64`), and the pair
targets work on that grade's pair. `build/` may be a link to a cache folder; every stage is redone when the content of its inputs changes.
