# TOWER-RWC

TOWER-RWC is the segmented range-walk correlator of one receive channel of a PMCW radar, hardened on ASAP7
as an arrayed macro at 1.0 GHz (SS, 0.63 V, 100 C). A valid-qualified sample stream enters at the west
edge and leaves unchanged at the east edge two cycles later. Each 256-sample segment is correlated
against the transmit code at 48 lags (`LAGS` = 48, 32 range bins). Two frames of partial sums are kept in
four 256x128 SRAM banks, and each frame is then read again for 16 velocity hypotheses, with a range shift
and a Doppler rotation per segment. The 512 results of a frame leave north on a valid/ready stream
through two 256x64 queue SRAMs. Offsets, shift rates and phase steps are written over AXI4-Lite.

![Routed tower_rwc](runs/route_branches.png)

The routed block (run `route-branches`, before the closure ECO): bank macros in the middle band with their pins facing the two
channels, queue macros in the north corners, the lag array and code line in the south band, and the
stream pins halfway up the south band on both edges.

## Status

The block is routed to GDS, mended by a scripted closure ECO and signed off whole, and so is the abutted
pair `tower_rwc_pair`. Neither is **signed off**: the block's last miss is sign-off's register
correspondence check (`rtl`), and every miss stands in `signoff/pending` with its figure. The RTL is
frozen at commit 415c454. The layout and every figure below come from
the RTL before that commit (05558d3) with the flow and configuration of commit 421638c (runs
`route-branches` and `eco-signoff`); the frozen RTL changes only how four register arrays are coded, to
cure the `rtl` miss, and its new layout has not been built yet.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 30 ps uncertainty | setup slack >= 0 | +21.9 ps (shift mode +225.0 ps) | `eco-signoff` |
| Hold at FF, 10 ps uncertainty | >= 0 | +5.6 ps | `eco-signoff` |
| Throughput (`bench_frame_cycles`) | <= 8,192 cycles per frame | 8,192 | `eco-signoff` bench |
| West-to-east pass-through | <= 3 cycles, equal in every instance | 2 cycles, all 25 signals; 4 across the pair | bench, `tools/pass_through.py` |
| Cells | 100,000 in the limit file | 74,952 synthesized; 76,596 placed without fill, of which 67,580 logic | `eco-signoff` |
| Utilization | 56% at the start | 56.31% at floorplan, 57.4% routed | `place-flow`, `eco-signoff` |
| Outline (fixed at RTL freeze) | about 2:1 tall | die 126.252 x 250.560 um (31,633.7 um2), core 124.092 x 248.400 um | `eco-signoff` |
| Clock insertion, skew of both clocks, west/east port register spread | 350 ps, 80 ps, 30 ps | 326.6 ps, 72.9 ps, 3.8 ps on extracted parasitics (`tools/clock_report.tcl`) | `eco-signoff` |
| North port registers no later than the `clk` mean | 0 later | 0 of 43 | `eco-signoff` |
| SLVT share | <= 35% of cells | 12.4% of 76,596 routed cells (`tools/slvt_share.py`) | `eco-signoff` |
| Static IR drop in the block, fed at the SoC's M8 crossings | 1.5% of the 2% | 0.86% (6.0 mV) | `eco-signoff` |
| Liberty port paths against the routed macro | within 10 ps | worst 3.4 ps of 1,656 arcs (`make check-views`) | `eco-signoff` |
| Abutted pair, setup and hold across the boundary at SS and FF | met | flat: setup +574.7 ps at SS, hold +71.5 ps at FF (`make pair-timing`) | `pair-eco` |
| Line and branch coverage | >= 90% | 100% lines, 99.2% branches | `eco-signoff` |
| Mutants, block and pair | 26 of 30, 14 of 20 control | block 30 of 30 and 20 of 20, pair 26 of 30 and 18 of 20 | signoff mutants |
| DRC, LVS, routing | clean | 0 judged markers, LVS and routing pass | `eco-signoff` |

The run records are in [runs/](runs/runs.rst), and the integration notes in
[doc/integration.rst](doc/integration.rst).

Open:

- Sign-off's `rtl` check pairs 1,502 registers by the wrong names, because Yosys widened four arrays and
  merged the select copies (runs/09_rtl_registers.rst). `equiv` and `gatesim` pass on the same
  netlists. The frozen RTL removes both causes, and needs its new layout and a whole sign-off run.
- The pair misses what follows from its plan and from reading the block through its views: its 50
  stream ports lie on the instance pins, so they have neither buffer nor wire, and its port slack counts
  from the clock ports while the views carry the block's insertion. Flat timing of the pair stands in.
  Flat, the pair also misses setup at SS by 16.8 ps on `north_ready` paths inside both instances, which
  the block closes by a few ps and which at the pair also pass its port buffer.
- The die width, 126.252 um, is not a whole number of M5 pitches, so the pair lays a second set of M5
  tracks for the east instance. A width that is a multiple of 0.432 um would avoid that in the SoC.
- A view holds only the late clock-to-output, which is up to 30 ps above the routed macro's early one, so
  hold at a top timed with the views is optimistic by up to that much (doc/integration.rst).
- Synthesis merges the per-lag copies of the lag columns' first-sample flag into one flop. Timing closes
  with it.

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
`tools/check_floorplan.tcl` and the own checks. On a clean clone with the RTL of commit 415c454 and an
empty HOME it passed in 33 min 48 s, while two sign-off runs shared the machine; the synthesis there had
75,224 cells, 19.2% SLVT and 56.18% utilization at the floorplan.

| Command | Does |
|---|---|
| `make test` | lock, design, bench, coverage and mutants of the block through sign-off |
| `make synth` ... `make route`, `make final` | the block's flow to each stage and its GDS, in `build/tower_rwc` |
| `make eco` | the closure ECO on the routed block, in the flow variant `eco` |
| `make views`, `make check-views` | the hand-off views and their comparison with the routed block |
| `make pair-final`, `make pair-early`, `make pair-test` | the pair's flow to GDS, its early check, its bench |
| `make pair-timing` | the pair timed flat at SS and FF from both levels' sign-off netlists and parasitics |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, and every own check |
| `make early`, `make check-floorplan`, `make own-checks`, `make final-checks` | CI's checks, and the own checks of the routed block |
| `make feed-points` | regenerates `signoff/tower_rwc_feed.toml` from the floorplan |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |

`build/` may be a link to a cache folder; every stage is redone when the content of its inputs changes.
