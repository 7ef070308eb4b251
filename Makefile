SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# BLOCK FLOW SETTINGS
# The block: tower_rwc (32 bins) or its 48-bin grade tower_rwc_l64, whose top module lies in rtl/l64.
# Both grades share the units, the constraints and the flow library in flow/common.
DESIGN       ?= tower_rwc
DESIGN_CONFIG = flow/$(DESIGN)/config.mk
WORK_HOME    ?= build/$(DESIGN)
STAMPS        = $(WORK_HOME)/stamps
NUM_CORES    ?= 8
SDC_FILE     ?= constraints/flow.sdc
VERILOG_FILES ?= $(sort $(wildcard rtl/*.sv)) $(wildcard rtl/l64/$(DESIGN).sv)

# The platform sets DONT_USE_CELLS itself, so only the command line can extend it. Without
# DFFHQx4 Yosys maps flops to DFFHQN, which has a scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# DETAILED ROUTING THREADS
# Detailed routing runs in one session at a time on the machine, since each peaks near 25 GB, so it
# takes ROUTE_CORES threads and the other steps NUM_CORES. Two runs repeat only with the same two.
ROUTE_CORES ?= $(NUM_CORES)

# Every detailed routing session, of either grade and of any checkout, holds this lock.
ROUTE_LOCK  ?= /var/tmp/tower_rwc_detailed_route.lock

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(DESIGN_CONFIG) WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES) \
	SDC_FILE=$(SDC_FILE) DONT_USE_CELLS='$(DONT_USE_CELLS)'

.PHONY: all synth floorplan gplace place cts route final test early check-floorplan own-checks reset-entry FORCE \
	signoff signoff-grade signoff-block signoff-pair final-checks pair-test feed-points
all: final

# STAGE INPUTS
# ORFS rebuilds a stage only when a file it knows is newer than its result, and it knows
# neither the hooks nor the settings. Each stage here hashes its own scripts and its section
# of config.mk, and runs again when that hash or an earlier stage changes. Sections that no
# later stage claims count for synthesis, which every stage follows.
FLOW_LIB = flow/common

stage_settings = awk '/^\# [A-Z ]+$$/ { section = substr($$0, 3) } $(1)' $(DESIGN_CONFIG)

synth_inputs       = $(VERILOG_FILES) $(sort $(SDC_FILE) constraints/tower_rwc.sdc)
synth_settings     = $(call stage_settings,section !~ /^(FLOORPLAN|PLACEMENT|CLOCK TREE|ROUTING|FINISHING)$$/); \
	echo '$(DONT_USE_CELLS)'
floorplan_inputs   = $(FLOW_LIB)/floorplan.tcl $(FLOW_LIB)/pins.tcl $(FLOW_LIB)/pdn.tcl \
	$(FLOW_LIB)/scan_swap.tcl
floorplan_settings = $(call stage_settings,section == "FLOORPLAN")
place_inputs       = $(FLOW_LIB)/place.tcl $(FLOW_LIB)/detail_place.tcl $(FLOW_LIB)/scan_stitch.tcl
place_settings     = $(call stage_settings,section == "PLACEMENT")
cts_inputs         = $(FLOW_LIB)/clock.tcl $(sort $(SDC_FILE) constraints/tower_rwc.sdc)
cts_settings       = $(call stage_settings,section == "CLOCK TREE")
route_inputs       = $(FLOW_LIB)/global_route.tcl
route_settings     = $(call stage_settings,section == "ROUTING")
final_settings     = $(call stage_settings,section == "FINISHING")

$(STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $($*_inputs) /dev/null > $@.new
	@{ $($*_settings); } >> $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# TOWER_RWC BLOCK
synth: $(STAMPS)/synth.done
$(STAMPS)/synth.done: $(STAMPS)/synth.sha
	$(ORFS) clean_synth
	$(ORFS) synth
	touch $@

floorplan: $(STAMPS)/floorplan.done
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.sha $(STAMPS)/synth.done
	$(ORFS) do-floorplan
	touch $@

# Global placement alone, for CI. It shares the stamp inputs of the whole placement stage.
gplace: $(STAMPS)/gplace.done
$(STAMPS)/gplace.done: $(STAMPS)/place.sha $(STAMPS)/floorplan.done
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

place: $(STAMPS)/place.done
$(STAMPS)/place.done: $(STAMPS)/place.sha $(STAMPS)/floorplan.done
	$(ORFS) do-place
	touch $@

cts: $(STAMPS)/cts.done
$(STAMPS)/cts.done: $(STAMPS)/cts.sha $(STAMPS)/place.done
	$(ORFS) do-cts
	touch $@

route: $(STAMPS)/route.done
$(STAMPS)/route.done: $(STAMPS)/route.sha $(STAMPS)/cts.done
	$(ORFS) do-grt
	flock $(ROUTE_LOCK) $(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

final: $(STAMPS)/final.done
$(STAMPS)/final.done: $(STAMPS)/final.sha $(STAMPS)/route.done
	$(ORFS) do-finish
	$(ORFS) do-gds
	touch $@

# CHECKS
RESULTS        = $(WORK_HOME)/results/asap7/$(DESIGN)/base
SIGNOFF_CORES ?= 8

test:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/$(DESIGN)_test -j $(SIGNOFF_CORES)

pair-test:
	signoff run signoff/$(PAIR_DESIGN).toml --only lock,design,bench --out build/signoff/$(PAIR_DESIGN)_test -j $(SIGNOFF_CORES)

early: $(STAMPS)/gplace.done
	signoff run signoff/$(DESIGN).toml --early $(RESULTS)/3_3_place_gp.odb --out build/signoff/$(DESIGN)_early -j $(SIGNOFF_CORES)

# The case damages copies of the placed database (a macro, a pin, the die width) and each must fail.
floorplan_case_env = $(foreach name,MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y,\
	$(name)=$(call flow_value,$(name))) RESULTS_DIR=$(RESULTS) WORK=$(WORK_HOME)/floorplan_case

check-floorplan: $(STAMPS)/gplace.done
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tools/check_floorplan.tcl PLACED_ODB=$(RESULTS)/3_3_place_gp.odb
	$(floorplan_case_env) tests/cases/floorplan/run.sh $(RESULTS)/3_3_place_gp.odb

# Own checks of the targets that sign-off does not measure, each followed by its bad input.
# Directed tests of accesses, commits and clears at the start of a reset, on the RTL.
reset-entry:
	tests/reset/run_reset_entry.sh

own-checks: $(STAMPS)/synth.done
	DESIGN=$(DESIGN) WORK=$(WORK_HOME)/reset_xcheck tools/reset_xcheck.sh
	DESIGN=$(DESIGN) WORK=$(WORK_HOME)/reset_xcheck_case tests/cases/reset_xcheck/run.sh
	tools/slvt_share.py $(RESULTS)/1_2_yosys.v
	WORK=$(WORK_HOME)/slvt_share_case tests/cases/slvt_share/run.sh
	tools/pass_through.py $(RESULTS)/1_2_yosys.v
	WORK=$(WORK_HOME)/pass_through_case tests/cases/pass_through/run.sh

# CLOSURE ECO
# The routed block is mended in a flow variant of its own, on the parasitics that the final report
# extracted, and sign-off, the views and the final checks read that variant's database and GDS.
# clock_slew.tcl first stops the ECO where a clock pin is over the tree's slew target at TT.
ECO_RESULTS  = $(WORK_HOME)/results/asap7/$(DESIGN)/eco
ECO_LOGS     = $(WORK_HOME)/logs/asap7/$(DESIGN)/eco
eco_inputs   = $(FLOW_LIB)/eco.tcl $(FLOW_LIB)/eco_route.tcl $(FLOW_LIB)/clock_slew.tcl
eco_settings = true

eco: $(STAMPS)/eco.done
$(STAMPS)/eco.done: $(STAMPS)/eco.sha $(STAMPS)/final.done
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc $(ECO_RESULTS)/
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/$(FLOW_LIB)/clock_slew.tcl ECO_SPEF=$(CURDIR)/$(RESULTS)/6_final.spef
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/$(FLOW_LIB)/eco.tcl ECO_SPEF=$(CURDIR)/$(RESULTS)/6_final.spef
	flock $(ROUTE_LOCK) $(ORFS) FLOW_VARIANT=eco NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/$(FLOW_LIB)/eco_route.tcl RUN_LOG_NAME_STEM=eco_route
	$(ORFS) FLOW_VARIANT=eco do-6_report
	$(ORFS) FLOW_VARIANT=eco do-gds
	touch $@

VIEW_ODB = $(ECO_RESULTS)/6_final.odb
VIEW_GDS = $(ECO_RESULTS)/6_final.gds

# FINAL CHECKS
# The own checks of the routed block. The scan flush runs on the final database, and the clock
# report reads the flow's extracted parasitics.
final-checks: $(STAMPS)/eco.done
	WORK=$(WORK_HOME)/scan_case tests/cases/scan/run.sh $(ECO_RESULTS)/6_final.odb $(RESULTS)/scan_chains.txt
	ODB=$(ECO_RESULTS)/6_final.odb SPEF=$(ECO_RESULTS)/6_final.spef openroad -no_init -no_splash -threads 4 \
	  -exit tools/clock_report.tcl | grep -v '^\['
	WORK=$(WORK_HOME)/clock_report_case tests/cases/clock_report/run.sh $(RESULTS)/4_cts.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tools/check_floorplan.tcl PLACED_ODB=$(ECO_RESULTS)/6_final.odb
	tools/slvt_share.py $(ECO_RESULTS)/6_final.v
	tools/pass_through.py $(ECO_RESULTS)/6_final.v
	$(MAKE) --no-print-directory hold-margin

# HOLD MARGIN
# Hold at FF in each mode on sign-off's netlist and FF parasitics of the block: at least 5 ps into
# registers and 20 ps into the SRAMs, whose Liberty is a typical view only. It reads the block's
# finished sign-off run, so in make signoff it follows signoff-block.
HOLD_MARGIN_RUN  ?= build/signoff/$(DESIGN)
HOLD_MARGIN_OUT   = $(WORK_HOME)/hold_margin
hold_margin_inputs = DESIGN=$(DESIGN) NETLIST=$(HOLD_MARGIN_RUN)/layout/final.v SPEF=$(HOLD_MARGIN_RUN)/parasitics/FF.spef \
	LIB_FILES="$(view_libs_ff)" REGISTER_FLOOR=5 SRAM_FLOOR=20

.PHONY: hold-margin
hold-margin:
	@mkdir -p $(HOLD_MARGIN_OUT)
	@status=0; for mode in func shift; do \
	  $(hold_margin_inputs) MODE=$$mode sta -no_init -no_splash -threads 4 -exit tools/hold_margin.tcl \
	    > $(HOLD_MARGIN_OUT)/$$mode.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|HOLD MARGIN)' $(HOLD_MARGIN_OUT)/$$mode.log || { tail -5 $(HOLD_MARGIN_OUT)/$$mode.log; status=1; }; \
	done; exit $$status
	$(hold_margin_inputs) WORK=$(HOLD_MARGIN_OUT)/case tests/cases/hold_margin/run.sh

# STAGE DIGESTS
# SHA-256 of every stage's database and of the block's GDS, in $(WORK_HOME)/stage_digests.txt, so that two
# builds of one commit can be compared stage by stage (tools/stage_digest.py leaves the GDS dates out).
.PHONY: stage-digests
stage-digests:
	WORK=$(WORK_HOME)/stage_digest_case tests/cases/stage_digest/run.sh
	tools/stage_digest.py $(sort $(wildcard $(RESULTS)/*.odb)) $(sort $(wildcard $(ECO_RESULTS)/*.odb)) \
	  $(RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.gds | sed 's| $(WORK_HOME)/| |' | tee $(WORK_HOME)/stage_digests.txt

# SIGN-OFF
# Both levels from a clean checkout to GDS, the command on each, and the own checks. The block's
# flow, its ECO and its views come first. The chains of each wave then run side by side, because
# the pair's flow and the block's sign-off take most of an hour each, and the steps of a chain one
# after another, because they share the block's stamps. The pair's sign-off waits for the block's:
# its levels check reads the block's finished run on the same GDS, and a run empties its folder
# when it starts. Flat pair timing reads the pair's sign-off netlist and parasitics, so it follows.
# The pair's grid drop reads the block's power from its finished run, so it comes last. Steps that
# reach the pair's stamps (pair-final, signoff-pair, pair-grid-ir) never run side by side, since each
# make rewrites the stamps' hashes. Targets joined by + share one make, so that their common
# prerequisites run once. Each step writes its own log. A failed ECO or view stops the target at
# once, since every later step needs them and would build them again side by side. Every step of the
# waves runs even when an earlier one fails, and the target fails at the end if any did.
SIGNOFF_LOGS  = build/signoff_logs/$(DESIGN)
SIGNOFF_WAVES = "signoff-block,final-checks,own-checks check-views pair-final" \
	"signoff-pair,pair-timing+pair-views,pair-grid-ir"

signoff-grade:
	@mkdir -p $(SIGNOFF_LOGS); rm -f $(SIGNOFF_LOGS)/*.status; failed=""; \
	$(MAKE) --no-print-directory eco || { echo "signoff: failed: eco"; exit 1; }; \
	$(MAKE) --no-print-directory -j4 views || { echo "signoff: failed: views"; exit 1; }; \
	for wave in $(SIGNOFF_WAVES); do \
	  for chain in $$wave; do \
	    { for step in $$(echo $$chain | tr , ' '); do \
	        echo "signoff: $$step into $(SIGNOFF_LOGS)/$$step.log"; \
	        $(MAKE) --no-print-directory $$(echo $$step | tr + ' ') > $(SIGNOFF_LOGS)/$$step.log 2>&1; \
	        echo $$? > $(SIGNOFF_LOGS)/$$step.status; \
	      done; } & \
	  done; \
	  wait; \
	  for step in $$(echo $$wave | tr , ' '); do \
	    echo "== $$step"; tail -25 $(SIGNOFF_LOGS)/$$step.log; \
	    [ "$$(cat $(SIGNOFF_LOGS)/$$step.status)" = 0 ] || failed="$$failed $$step"; \
	  done; \
	done; \
	$(MAKE) --no-print-directory stage-digests > $(SIGNOFF_LOGS)/stage-digests.log 2>&1 || failed="$$failed stage-digests"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

# BOTH GRADES
# Each grade runs its sign-off in a make of its own, side by side with the other. The route lock
# lets one detailed routing run at a time, since each peaks near 25 GB of the machine's 47.
GRADES = tower_rwc tower_rwc_l64

signoff:
	@mkdir -p build/signoff_logs; pids=""; \
	for grade in $(GRADES); do \
	  echo "signoff: $$grade into build/signoff_logs/$$grade.log"; \
	  $(MAKE) --no-print-directory DESIGN=$$grade signoff-grade > build/signoff_logs/$$grade.log 2>&1 & pids="$$pids $$!"; \
	done; \
	failed=""; set -- $(GRADES); \
	for pid in $$pids; do wait $$pid || failed="$$failed $$1"; shift; done; \
	for grade in $(GRADES); do echo "== $$grade"; tail -5 build/signoff_logs/$$grade.log; done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: both grades passed every step"

# SIGNOFF_RECORD=--record writes each level's figures into runs/signoff.csv.
SIGNOFF_RECORD ?=

signoff-block: $(STAMPS)/eco.done
	signoff run signoff/$(DESIGN).toml --out build/signoff/$(DESIGN) -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD)

signoff-pair: pair-final
	signoff run signoff/$(PAIR_DESIGN).toml --out build/signoff/$(PAIR_DESIGN) -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD)

include mk/views.mk
include mk/handoff.mk
include mk/pair.mk

# FEED POINTS
# signoff/tower_rwc_feed.toml is generated from the floorplan's M7 straps and committed.
feed-points: $(STAMPS)/floorplan.done
	ODB=$(RESULTS)/2_floorplan.odb OUT=signoff/$(DESIGN)_feed.toml \
	  openroad -no_init -no_splash -exit tools/feed_points.tcl
