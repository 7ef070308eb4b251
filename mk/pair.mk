# PAIR FLOW SETTINGS
PAIR_DESIGN        = tower_rwc_pair
PAIR_CONFIG        = flow/$(PAIR_DESIGN)/config.mk
PAIR_WORK_HOME    ?= build/$(PAIR_DESIGN)
PAIR_STAMPS        = $(PAIR_WORK_HOME)/stamps
PAIR_SDC_FILE     ?= constraints/$(PAIR_DESIGN)_flow.sdc
PAIR_VERILOG_FILES = rtl/pair/$(PAIR_DESIGN).sv

# The block's hand-off views. An earlier abstract can stand in while the block is not routed.
PAIR_VIEWS        ?= build/tower_rwc/views
PAIR_VIEW_FILES    = $(addprefix $(PAIR_VIEWS)/,tower_rwc.lef tower_rwc.gds tower_rwc_ss.lib tower_rwc_tt.lib tower_rwc_ff.lib)

PAIR_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PAIR_CONFIG) WORK_HOME=$(PAIR_WORK_HOME) NUM_CORES=$(NUM_CORES) \
	SDC_FILE=$(PAIR_SDC_FILE) VERILOG_FILES='$(PAIR_VERILOG_FILES)' PAIR_VIEWS=$(PAIR_VIEWS)

.PHONY: pair-synth pair-floorplan pair-place pair-cts pair-route pair-final pair-early

# STAGE INPUTS
# As for the block, each stage hashes its own scripts and its section of the pair's config.mk.
# The views count for synthesis, which every stage follows.
PAIR_DIR = flow/$(PAIR_DESIGN)

pair_stage_settings = awk '/^\# [A-Z ]+$$/ { section = substr($$0, 3) } $(1)' $(PAIR_CONFIG)

pair_synth_inputs       = $(PAIR_VERILOG_FILES) $(PAIR_SDC_FILE) constraints/$(PAIR_DESIGN).sdc $(PAIR_VIEW_FILES)
pair_synth_settings     = $(call pair_stage_settings,section !~ /^(FLOORPLAN|PLACEMENT|CLOCK TREE|ROUTING|FINISHING)$$/)
pair_floorplan_inputs   = $(PAIR_DIR)/floorplan.tcl $(PAIR_DIR)/pins.tcl $(PAIR_DIR)/pdn.tcl $(PAIR_DIR)/pdn_unblock.tcl
pair_floorplan_settings = $(call pair_stage_settings,section == "FLOORPLAN")
pair_place_inputs       = $(PAIR_DIR)/port_buffers.tcl
pair_place_settings     = $(call pair_stage_settings,section == "PLACEMENT")
pair_cts_inputs         = $(PAIR_DIR)/clock.tcl $(PAIR_SDC_FILE) constraints/$(PAIR_DESIGN).sdc
pair_cts_settings       = $(call pair_stage_settings,section == "CLOCK TREE")
pair_route_inputs       = $(PAIR_DIR)/seam_wires.tcl
pair_route_settings     = $(call pair_stage_settings,section == "ROUTING")
pair_final_inputs       = $(PAIR_DIR)/layer_rc.tcl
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
PAIR_EARLY_SCRIPT  = read_verilog -sv -lib rtl/tower_rwc.sv; \
	read_slang --top $(PAIR_DESIGN) $(PAIR_VERILOG_FILES); hierarchy -top $(PAIR_DESIGN); \
	opt_clean; write_verilog -noattr -selected $(PAIR_EARLY_NETLIST)

$(PAIR_EARLY_NETLIST): $(PAIR_VERILOG_FILES) rtl/tower_rwc.sv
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
	tools/pair_grid_ir.py $(PAIR_IR_ODB)
	tests/cases/pair_grid_ir/run.sh $(PAIR_IR_ODB)
