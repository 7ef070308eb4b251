# TOWER-RWC

TOWER-RWC is the segmented range-walk correlator of one receive channel of a PMCW radar, hardened on ASAP7
as an arrayed macro at 1.0 GHz (SS, 0.63 V, 100 C). A valid-qualified sample stream enters at the west
edge and leaves unchanged at the east edge two cycles later. Each 256-sample segment is correlated
against the transmit code at 48 lags (`LAGS` = 48, 32 range bins). Two frames of partial sums are kept in
four 256x128 SRAM banks, and each frame is then read again for 16 velocity hypotheses, with a range shift
and a Doppler rotation per segment. The 512 results of a frame leave north on a valid/ready stream
through two 256x64 queue SRAMs. Offsets, shift rates and phase steps are written over AXI4-Lite.

![Routed tower_rwc, release 1.1](runs/rc_4ce3fbc.png)

The routed block of release 1.1 (run `rc-16dcf6f-3`; the picture was drawn from run `rc-4ce3fbc`, whose
GDS is equal, and the one drawn from `rc-16dcf6f-3`'s database is equal to it byte for byte). Die
126.144 x 250.560 um: bank macros in the middle band with their pins facing the two channels, queue
macros in the north corners, the lag array and code line in the south band, and the stream pins
halfway up the south band on both edges.

## Reset entry: RTL mended, layout open

Since commit e25c2e7 the RTL differs from release 1.1's in how the block enters a reset of one domain
(record [runs/19_reset_entry.rst](runs/19_reset_entry.rst)). Each synchronised reset reaches the
AXI4-Lite slave and the commit and clear logic through one clk register, a commit performed at the clk
edge that first sees a clk reset stays armed through it, and the AXI4-Lite valid and ready outputs fall
with `aresetn`. The edges are stated in the interface, section Resets at the ports. `make test` passes
at both grades, and `make reset-entry` runs three directed tests that fail on the RTL before the mend
and pass on it.

No level is signed off on the mended RTL. Its first layout, run `rc-e25c2e7` (a clean clone of e25c2e7,
`make signoff`), stopped in `tower_rwc`'s ECO on a crash of the setup repair, and the 48-bin grade's
block sign-off failed only on `aresetn` to the gated AXI4-Lite outputs in the shift mode (-19.0 ps at
SS), a path the constraints now declare false (commit 6fb2291). With that exception, `signoff run` on the
grade's database of that run passes every check but `record`, whose rows the first run wrote; the
database was built before the exception. Release 1.1 below, its database and its
hand-off set are of the RTL before the mend. Open:

- both grades and both pairs laid out from a commit with the false path, every level signed off again
  (the release bars at `tower_rwc`), the own checks and the hand-off set;
- on the grade in `rc-e25c2e7`, `aclk` insertion 354.8 ps against 350 and the flat pair's setup inside
  the instances, -2.9 ps at SS;
- control mutant 110 of `tower_rwc` (19 of 20 caught, against 14 required).

## The 48-bin grade (not released)

`tower_rwc_l64` is `tower_rwc` at `LAGS` = 64 (48 bins, 768 results a frame), a second macro beside the
released one, with the abutment level `tower_rwc_l64_pair`. Its top module (`rtl/l64/`) wraps
`tower_rwc` and adds no logic. It is laid out through a first full pass, run `l64-first-pass`, from
commit f58d0c7 ([runs/18_grade_l64.rst](runs/18_grade_l64.rst)). `signoff run
signoff/tower_rwc_l64.toml --record` gives SIGNOFF PASS (28 checks) on its ECO database, but two own
targets are missed (`clk` skew and hold margin, below), so the grade is not released.
`signoff run signoff/tower_rwc_l64_pair.toml --record` gives SIGNOFF OPEN (26 checks pass), open only on
port slack and IR drop, the pair's two rows in `signoff/pending`.

![Routed tower_rwc_l64, run l64-first-pass](runs/l64_first_pass.png)

| Item | Figure | Run |
|---|---|---|
| Bench at 64 lags, 12 runs, `bench_frame_cycles` | all pass, 8,192 | `l64-first-pass` sign-off |
| Coverage, mutants | 100% lines, 99.2% branches; 29 of 30 and 17 of 20 control | `l64-first-pass` sign-off |
| DR-15, `north_ready` low 13,000 cycles from the start of a pass | no frame lost at 48, one overrun at 64, stored results exact | `north_stall` in both benches |
| Cells | 83,679 synthesized, 91,044 after global routing, 91,393 routed (ECO) | `l64-first-pass` |
| Outline | die 131.328 x 259.200 um (34,040 um2), core 129.168 x 257.040 um, 56.06% at the floorplan, 58.6% routed | `l64-first-pass` |
| Placed WNS at SS, ideal clocks | +88.3 ps | `l64-first-pass` |
| Setup at SS / FF, hold at FF / SS (sign-off) | +44.5 / +209.2 ps, +2.2 / +24.0 ps | `l64-first-pass` |
| TT clock pin slew | 34.8 ps at sign-off (33.6 ps before the ECO, target 54) | `l64-first-pass` |
| `clk` insertion and skew, `aclk` | 332.2 ps and 82.1 ps (over 80), 335.1 ps and 9.6 ps; both clocks 85.0 ps | `tools/clock_report.tcl` |
| West/east port registers, north port registers | spread 5.2 ps, 0 west later; 0 of 43 later than the `clk` mean | `tools/clock_report.tcl` |
| SLVT share, IR drop, power | 13.9% of 91,393 cells; 0.81%; 79.9 mW | `l64-first-pass` |
| Hold margin at FF | registers +2.2 ps (floor 5, func mode), SRAM inputs +28.7 ps (floor 20) | `make hold-margin` |
| Views against the routed block | worst 2.1 ps of 1,104 arcs a corner | `make check-views` |
| Flat pair (`make pair-timing`) | seam setup +569.6 ps at SS, hold +67.9 ps at FF; inside setup +12.4 ps at SS, hold +2.2 ps at FF | `l64-first-pass` |
| Pair grid drop, current at the feed points | 0.172% (limit 0.5%) | `make pair-grid-ir` |

The shared flow library leaves `tower_rwc` as released: run `lib-9244832`, a clean clone that rebuilt
`tower_rwc` to the ECO's GDS on the library (clock tree onwards at f58d0c7), gave all 25 stage digests
of release 1.1, ECO GDS `1fd5b0bd...` included. CI checks both grades side by side (898 s, run
`ci-f58d0c7`).

Open items of the grade:

- `clk` skew 82.1 ps against 80 on the routed block: the `queue1` clock pin and the earliest
  registers arrive at 250.1 ps against a mean of 305.3 ps. The clock step raised `queue1` onto a branch
  of its own because placement parasitics read it at 348.8 ps.
- Hold at FF between registers +2.2 ps against the 5 ps floor, on the scan hop
  `u_core.u_banks.bank_wdata[0][39]` to `u_core.u_dump.dump_q[326]/SI` in the functional mode.
- The seam timed on the grade's views is 12.9 and 14.1 ps off flat setup at SS and FF and 10.3 ps off
  flat hold at SS, against 10 ps (`make pair-views`).
- The pair's port slack (output setup -305.0 ps, input hold -255.7 ps at SS) and IR drop (4.45% and
  6.08%) are the grade's rows in `signoff/pending`, the same two items as `tower_rwc_pair`'s 'tool:'
  rows; `make pair-timing` and `make pair-grid-ir` stand in and pass.
- The die area is not yet a goal in the grade's limits.
- No clean clone of one commit has yet built both grades with one `make signoff`.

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

Figures below come from run `rc-16dcf6f-3` (release 1.1, commit 16dcf6f): `make signoff
SIGNOFF_RECORD=--record NUM_CORES=7 ROUTE_CORES=12` on a fresh clone with an empty `build/`. The flow
ran to GDS in 123 min, the closure ECO to its GDS in 64 more, and views, both levels' sign-off and
every own check in 106 (the pair's sign-off beside them); 4 h 53 min in all more.

**Release 1.1's `tower_rwc` is signed off**: `signoff run signoff/tower_rwc.toml` gives SIGNOFF PASS (27
checks), and with `--release` SIGNOFF PASS (28 checks), on run `rc-16dcf6f-3`. The RTL since e25c2e7 is
not (section Reset entry above). Every own check passes on the same
database. The block is laid out from the frozen RTL (commit 415c454) with the north port's skid
register (commits 22a108b and 509fedb).

**`tower_rwc_pair` is not signed off**: its run ends SIGNOFF OPEN (25 checks pass), with two 'tool:' rows in
`signoff/pending` (port slack counted from the pair's clock ports, and IR drop drawn on one row), both
tried again in this run. Flat timing (`make pair-timing`), the views against flat timing (`make
pair-views`) and the grid drop with the block's feed points (`make pair-grid-ir`) stand in and pass.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 30 ps uncertainty | setup slack >= 0 | +48.2 ps (shift mode +275.5 ps); TT +154.3, FF +204.0 | `rc-16dcf6f-3` |
| Hold at FF, 10 ps uncertainty | >= 0 | +11.7 ps between registers (TT +22.2, SS +34.9); +22.0 ps into an SRAM data pin (an estimate, typical SRAM view) | `rc-16dcf6f-3` |
| `north_ready` paths at SS on the routed block | >= 40 ps | +48.2 ps on sign-off parasitics (the block's worst setup path, `north_ready` to `u_queue.north_index[8]`) | `rc-16dcf6f-3` |
| Throughput (`bench_frame_cycles`) | <= 8,192 cycles per frame | 8,192 | `rc-16dcf6f-3` bench |
| West-to-east pass-through | <= 3 cycles, equal in every instance | 2 cycles, all 25 signals (`tools/pass_through.py`) | `rc-16dcf6f-3` |
| Cells | 100,000 in the limit file | 74,595 synthesized; 80,688 routed without fill | `rc-16dcf6f-3` |
| Utilization | 56% at the start | 56.13% at floorplan, 58.4% routed | `rc-16dcf6f-3` |
| Outline (fixed at RTL freeze) | die area <= 31,634 um2, 2:1 tall | die 126.144 x 250.560 um (31,606.6 um2), core 123.984 x 248.400 um | `rc-16dcf6f-3` |
| Clock insertion, skew of both clocks, west/east port register spread | 350 ps, 80 ps, 30 ps | `clk` 325.3 ps and 56.0 ps, `aclk` 319.0 ps and 11.3 ps, 5.3 ps on extracted parasitics (`tools/clock_report.tcl`) | `rc-16dcf6f-3` |
| Clock pin slew at TT (sign-off) | <= 60 ps (54 ps from the tree alone) | 39.1 ps; sign-off's clock skew 53.1 ps, port register skew 18.8 ps | `rc-16dcf6f-3` |
| North port registers no later than the `clk` mean | 0 later | 0 of 43 (280.9 to 285.3 ps against a mean of 294.7 ps) | `rc-16dcf6f-3` |
| SLVT share | <= 35% of cells | 11.7% of 80,688 routed cells (`tools/slvt_share.py`) | `rc-16dcf6f-3` |
| Static IR drop in the block, fed at the SoC's M8 crossings | 1.5% of the 2% | 0.88% (6.1 mV) | `rc-16dcf6f-3` |
| Liberty port paths against the routed macro, early and late, SS, TT and FF | within 10 ps | worst 2.1 ps of 1,104 arcs a corner (`make check-views`) | `rc-16dcf6f-3` |
| Abutted pair, flat, across the boundary and inside both instances | met at SS and FF | seam: setup +552.4 ps at SS, hold +65.1 ps at FF; inside: setup +14.4 ps at SS, hold +12.3 ps at FF (`make pair-timing`) | `rc-16dcf6f-3` |
| Pair on the views against flat, across the seam | within 10 ps | -7.7 / +5.2 ps (setup / hold) at SS, -8.5 / +4.7 ps at FF (`make pair-views`) | `rc-16dcf6f-3` |
| Pair grid static drop, current at the block's feed points | 0.5% | 0.130% (`make pair-grid-ir`) | `rc-16dcf6f-3` |
| Line and branch coverage | >= 90% | 100% lines, 99.2% branches | `rc-16dcf6f-3` |
| Mutants, block and pair | 26 of 30, 14 of 20 control | block 30 of 30 and 20 of 20; pair 26 of 30 and 19 of 20 | `rc-16dcf6f-3` |
| DRC, LVS, routing | clean | 0 judged markers (20,938 stock markers), LVS and routing pass | `rc-16dcf6f-3` |

The run records are in [runs/](runs/runs.rst), and the integration notes in
[doc/integration.rst](doc/integration.rst).

Open:

- The pair's port slack and IR drop are 'tool:' rows: its budgets count from its clock ports while the
  views carry the block's insertion (`make pair-timing` stands in), and its IR check loads each instance
  at one row (`make pair-grid-ir` stands in). Tried again with signoff 1.6d on `rc-16dcf6f-3`'s
  folders: the same figures.
- The closure ECO's pin access check unroutes 19,838 nets besides its own 460, so its one routing
  round takes 49 minutes on twelve threads; the ECO's hold buffers are 505.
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
`tools/pair_views.py`. On a clean clone of commit c8cf14d with an empty HOME it passed in 1,230 s
(21 min), beside a sign-off run and a closure ECO on the same machine (run `ci-c8cf14d`).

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
