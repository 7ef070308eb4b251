# TOWER-RWC

TOWER-RWC is the segmented range-walk correlator of one receive channel of a PMCW radar, hardened on ASAP7
as an arrayed macro at 1.0 GHz (SS, 0.63 V, 100 C). A valid-qualified sample stream enters at the west
edge and leaves unchanged at the east edge two cycles later. Each 256-sample segment is correlated
against the transmit code at 48 lags (`LAGS` = 48, 32 range bins). Two frames of partial sums are kept in
four 256x128 SRAM banks, and each frame is then read again for 16 velocity hypotheses, with a range shift
and a Doppler rotation per segment. The 512 results of a frame leave north on a valid/ready stream
through two 256x64 queue SRAMs. Offsets, shift rates and phase steps are written over AXI4-Lite.

![Placed tower_rwc](runs/place_flow.png)

The placed block (run `place-flow`): bank macros in the middle band with their pins facing the two
channels, queue macros in the north corners, the lag array and code line in the south band.

## Status

The RTL, model, testbench, constraints and the flow through detailed placement are in place. The block
is **not signed off**: the clock tree has only been built on placement parasitics, there is no routing, GDS or hand-off view
yet, and the abutted pair `tower_rwc_pair` does not exist yet. Each figure below names its run, and runs/runs.rst gives the
commit of each run. The sign-off rows (bench, coverage, mutants) are from the commit that added this
README.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 30 ps uncertainty | WNS >= 0 at sign-off; >= -50 ps placed | +10.5 ps placed with ideal clocks, -21.1 ps with trial global-route parasitics | `place-flow` |
| Hold at FF | >= 0 at sign-off | -13.9 ps placed, ideal clocks (SRAM data pins, left for repair after the tree) | `place-flow` |
| Throughput (`bench_frame_cycles`) | <= 8,192 cycles per frame | 8,192 | `signoff --only bench` |
| West-to-east pass-through | <= 3 cycles, equal in every instance | 2 cycles, all 25 signals, every cycle of every bench run | `signoff --only bench` |
| Cells | about 50,000 planned; 100,000 in the limit file | 74,952 at `LAGS` = 48 (first synthesis: 81,971 at 64, then 73,914 at 48) | `place-flow`, `synth-lags64`, `synth-lags48` |
| Starting utilization | 56% | 56.31% (cells with scan 10,334 um2, macros 7,022 um2) | `place-flow` |
| Outline | about 2:1 tall | core 124.092 x 248.400 um (2.002), die 126.252 x 250.560 um | `place-flow` |
| SLVT share | <= 35% of cells | 18.0% synthesized, 12.9% placed (`tools/slvt_share.py`) | `place-flow` |
| Line and branch coverage | >= 90% | 100% lines, 99.2% branches | `signoff --only coverage` |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | `signoff --only mutants` |
| Clock insertion, skew, port-register spread | 350 ps, 80 ps, 30 ps | open: 361.2 ps, 65.0 ps (met), 35.2 ps, placement parasitics; aclk balanced to clk (331 and 331 ps means) | `clock-tree` |
| Global-route overflow | none | 0 in a trial global route | `place-flow` |
| Static IR drop in the block | 1.5% of the 2% | open: not routed | |
| Liberty port paths against the routed macro | within 10 ps | open: no views yet | |
| Abutted pair, setup and hold at SS and FF | met | open: pair not built | |

The run records are in [runs/](runs/runs.rst).

Open, besides the sign-off itself:

- Synthesis merges the per-lag copies of the lag columns' first-sample flag into one flop, which is the
  worst register path once global-route parasitics are in (-21.1 ps).
- The clock step builds the plan's structure (aclk balanced to clk, a trunk and two arms for the west and
  east port registers), but insertion (361.2 ps), the port-register spread (35.2 ps) and 17 north port
  registers later than the mean still miss, on placement parasitics (`clock-tree`).
- The outline is fixed at RTL freeze, which has not been declared; the current core gives 56.31%.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `tower_rwc` |
| `sim/` | simulation models of the two SRAM macros (the kit's model ORs a write into the old word) |
| `model/` | bit-exact reference model and the vector generator |
| `tb/`, `tests/` | self-checking testbench, generated vectors (`tests/cases/`), scan and floorplan test cases |
| `constraints/` | SDC by clock and interface; `func.sdc` and `shift.sdc` hold each mode's case analysis, `flow.sdc` is what the flow reads |
| `flow/tower_rwc/` | flow settings and the block's Tcl: floorplan, pins, power grid, scan, placement, clock, ECO |
| `tools/` | twiddle table generator, floorplan, scan and clock target checks, scan shift simulation, own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, plan review, verification notes |
| `runs/` | run table, run records, layout and map pictures |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), Yosys with its built-in slang front end, Verilator,
Icarus Verilog, Python 3 and GNU make. Nothing else is downloaded.

## Commands

The test command is `make test`, which runs `signoff run signoff/tower_rwc.toml --only
lock,design,bench,coverage,mutants`. CI (`.ci/run`) runs it beside the flow through global placement,
then `signoff run --early` on the placed database, `tools/check_floorplan.tcl` and the own checks. On a
clean clone of commit d2b03e4 with an empty HOME it passed in 21 minutes.

| Command | Does |
|---|---|
| `make test` | lock, design, bench, coverage and mutants through sign-off |
| `make synth`, `make floorplan`, `make place` | the flow to each stage, in `build/tower_rwc` |
| `make early` | the flow through global placement and `signoff run --early` on it |
| `make check-floorplan` | the floorplan and scan targets on the globally placed database |
| `make own-checks` | four-state reset simulation, SLVT share and pass-through, each with its bad input |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |

`build/` may be a link to a cache folder; every stage is redone when the content of its inputs changes.
