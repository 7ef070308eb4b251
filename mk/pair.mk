# PAIR FLOW SETTINGS
PAIR_DESIGN        = $(DESIGN)_pair
PAIR_CONFIG        = flow/$(PAIR_DESIGN)/config.mk
PAIR_WORK_HOME    ?= build/$(PAIR_DESIGN)
PAIR_STAMPS        = $(PAIR_WORK_HOME)/stamps
PAIR_SDC_FILE     ?= constraints/tower_rwc_pair_flow.sdc
PAIR_VERILOG_FILES = $(firstword $(wildcard rtl/pair/$(PAIR_DESIGN).sv rtl/l64/$(PAIR_DESIGN).sv))

# The block's hand-off views. An earlier abstract can stand in while the block is not routed.
PAIR_VIEWS        ?= build/$(DESIGN)/views
PAIR_VIEW_FILES    = $(addprefix $(PAIR_VIEWS)/$(DESIGN),.lef .gds _ss.lib _tt.lib _ff.lib)

PAIR_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PAIR_CONFIG) WORK_HOME=$(PAIR_WORK_HOME) NUM_CORES=$(NUM_CORES) \
	SDC_FILE=$(PAIR_SDC_FILE) VERILOG_FILES='$(PAIR_VERILOG_FILES)' PAIR_VIEWS=$(PAIR_VIEWS)

.PHONY: pair-synth pair-floorplan pair-place pair-cts pair-route pair-final pair-early

# STAGE INPUTS
# As for the block, each stage hashes its own scripts and its section of the pair's config.mk.
# The views count for synthesis, which every stage follows.
PAIR_LIB = flow/pair

pair_stage_settings = awk '/^\# [A-Z ]+$$/ { section = substr($$0, 3) } $(1)' $(PAIR_CONFIG)

pair_synth_inputs       = $(PAIR_VERILOG_FILES) $(PAIR_SDC_FILE) constraints/tower_rwc_pair.sdc $(PAIR_VIEW_FILES)
pair_synth_settings     = $(call pair_stage_settings,section !~ /^(FLOORPLAN|PLACEMENT|CLOCK TREE|ROUTING|FINISHING)$$/)
pair_floorplan_inputs   = $(PAIR_LIB)/floorplan.tcl $(PAIR_LIB)/pins.tcl $(PAIR_LIB)/pdn.tcl $(PAIR_LIB)/pdn_unblock.tcl
pair_floorplan_settings = $(call pair_stage_settings,section == "FLOORPLAN")
pair_place_inputs       = $(PAIR_LIB)/port_buffers.tcl
pair_place_settings     = $(call pair_stage_settings,section == "PLACEMENT")
pair_cts_inputs         = $(PAIR_LIB)/clock.tcl $(PAIR_SDC_FILE) constraints/tower_rwc_pair.sdc
pair_cts_settings       = $(call pair_stage_settings,section == "CLOCK TREE")
pair_route_inputs       = $(PAIR_LIB)/seam_wires.tcl
pair_route_settings     = $(call pair_stage_settings,section == "ROUTING")
pair_final_inputs       = $(PAIR_LIB)/layer_rc.tcl
pair_final_settings     = $(call pair_stage_settings,section == "FINISHING")

$(PAIR_STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(pair_$*_inputs) /dev/null > $@.new
	@echo 'PAIR_VIEWS=$(PAIR_VIEWS)' >> $@.new
	@{ $(pair_$*_settings); } >> $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# TOWER_RWC_PAIR
pair-synth: $(PAIR_STAMPS)/synth.done
$(PAIR_STAMPS)/synth.done: $(PAIR_STAMPS)/synth.sha
	$(PAIR_ORFS) clean_synth
	$(PAIR_ORFS) synth
	touch $@

pair-floorplan: $(PAIR_STAMPS)/floorplan.done
$(PAIR_STAMPS)/floorplan.done: $(PAIR_STAMPS)/floorplan.sha $(PAIR_STAMPS)/synth.done
	$(PAIR_ORFS) do-floorplan
	touch $@

pair-place: $(PAIR_STAMPS)/place.done
$(PAIR_STAMPS)/place.done: $(PAIR_STAMPS)/place.sha $(PAIR_STAMPS)/floorplan.done
	$(PAIR_ORFS) do-place
	touch $@

pair-cts: $(PAIR_STAMPS)/cts.done
$(PAIR_STAMPS)/cts.done: $(PAIR_STAMPS)/cts.sha $(PAIR_STAMPS)/place.done
	$(PAIR_ORFS) do-cts
	touch $@

pair-route: $(PAIR_STAMPS)/route.done
$(PAIR_STAMPS)/route.done: $(PAIR_STAMPS)/route.sha $(PAIR_STAMPS)/cts.done
	flock $(ROUTE_LOCK) $(PAIR_ORFS) do-route
	touch $@

pair-final: $(PAIR_STAMPS)/final.done
$(PAIR_STAMPS)/final.done: $(PAIR_STAMPS)/final.sha $(PAIR_STAMPS)/route.done
	$(PAIR_ORFS) do-finish
	$(PAIR_ORFS) do-gds
	touch $@

# EARLY CHECK
# CI has no routed block, so the pair's constraints are checked on a netlist of its own RTL in
# which tower_rwc is a black box with the ports of its RTL. Views in PAIR_VIEWS, where present,
# give the block's arcs.
PAIR_EARLY_NETLIST = $(PAIR_WORK_HOME)/early/$(PAIR_DESIGN).v
PAIR_EARLY_BLOCK   = $(firstword $(wildcard rtl/l64/$(DESIGN).sv) rtl/tower_rwc.sv)
PAIR_EARLY_SCRIPT  = read_verilog -sv -lib $(PAIR_EARLY_BLOCK); \
	read_slang --top $(PAIR_DESIGN) $(PAIR_VERILOG_FILES); hierarchy -top $(PAIR_DESIGN); \
	opt_clean; write_verilog -noattr -selected $(PAIR_EARLY_NETLIST)

$(PAIR_EARLY_NETLIST): $(PAIR_VERILOG_FILES) $(PAIR_EARLY_BLOCK)
	@mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p '$(PAIR_EARLY_SCRIPT)'

pair-early: $(PAIR_EARLY_NETLIST)
	signoff run signoff/$(PAIR_DESIGN).toml --early $< -D views=$(PAIR_VIEWS) \
	  --out build/signoff/pair_early -j $(SIGNOFF_CORES)

# PAIR GRID IR
# Sign-off's ir check draws each instance's whole current on the row through its centre, so the
# pair's share of the drop is also judged with the current spread over the block's feed points.
PAIR_IR_ODB ?= $(PAIR_WORK_HOME)/results/asap7/$(PAIR_DESIGN)/base/6_final.odb
.PHONY: pair-grid-ir
pair-grid-ir: pair-final
	tools/pair_grid_ir.py $(PAIR_IR_ODB) --report build/signoff/$(DESIGN)/report.json
	WORK=$(PAIR_WORK_HOME)/pair_ir_case tests/cases/pair_grid_ir/run.sh $(PAIR_IR_ODB) --report build/signoff/$(DESIGN)/report.json
