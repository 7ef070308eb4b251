# HAND-OFF VIEWS
VIEWS           ?= $(WORK_HOME)/views
VIEW_ODB        ?= $(RESULTS)/6_final.odb
VIEW_GDS        ?= $(RESULTS)/6_final.gds
VIEW_THREADS    ?= 2
VIEW_PARASITICS ?= extract
VIEW_LOGS        = $(VIEWS)/logs

# The flow's own lists, so that the three Vt flavours and the SRAM views come as the flow has them.
flow_value = $$($(ORFS) print-$(1) | sed -n 's/^$(1): //p')
view_libs_ss = $(call flow_value,WC_NLDM_LIB_FILES) $(call flow_value,ADDITIONAL_LIBS)
view_libs_tt = $(call flow_value,TC_NLDM_LIB_FILES) $(call flow_value,ADDITIONAL_LIBS)
view_libs_ff = $(call flow_value,BC_NLDM_LIB_FILES) $(call flow_value,ADDITIONAL_LIBS)

VIEW_CORNERS = ss tt ff
VIEW_MODES   = func shift
VIEW_FILES   = $(addprefix $(VIEWS)/$(DESIGN),.gds .lef .v .spef _pins.csv) \
	$(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib $(VIEWS)/$(DESIGN)_$(corner)_early.lib)
VIEW_SDC     = constraints/func.sdc constraints/tower_rwc.sdc constraints/views.sdc
view_session = openroad -no_init -no_splash -threads $(VIEW_THREADS) -exit tools/write_views.tcl
view_command = DESIGN=$(DESIGN) VIEW=$(1) ODB=$(VIEW_ODB) VIEWS=$(VIEWS) LIB_FILES="$(view_libs_$(2))" $(view_session)
view_layout  = PARASITICS=$(VIEW_PARASITICS) RCX_RULES=$(call flow_value,RCX_RULES) $(call view_command,layout,ss)

.PHONY: views check-views pair-timing pair-timing-SS pair-timing-FF pair-views pair-views-SS pair-views-FF
views: $(VIEW_FILES)

# The layout session writes the abstract, the netlist, the SPEF and the pin order.
$(addprefix $(VIEWS)/$(DESIGN),.lef .v .spef _pins.csv) &: $(VIEW_ODB) tools/write_views.tcl
	@mkdir -p $(VIEW_LOGS)
	@echo "views: layout views of $(VIEW_ODB)"
	@$(view_layout) > $(VIEW_LOGS)/layout.log 2>&1 || { tail -20 $(VIEW_LOGS)/layout.log; exit 1; }

# Each mode's constraints are written in a session of their own, after the SPEF.
$(VIEWS)/$(DESIGN)_%.sdc: $(VIEWS)/$(DESIGN).spef $(VIEW_ODB) tools/write_views.tcl constraints/%.sdc constraints/tower_rwc.sdc
	@mkdir -p $(VIEW_LOGS)
	@echo "views: $* constraints of $(VIEW_ODB)"
	@$(call view_command,$*,ss) > $(VIEW_LOGS)/$*.log 2>&1 || { tail -20 $(VIEW_LOGS)/$*.log; exit 1; }
	@test -s $@

# Each corner's late and early timing models are written in a session with that corner alone.
$(VIEWS)/$(DESIGN)_%.lib $(VIEWS)/$(DESIGN)_%_early.lib: $(VIEWS)/$(DESIGN).spef $(VIEW_ODB) tools/write_views.tcl $(VIEW_SDC)
	@mkdir -p $(VIEW_LOGS)
	@echo "views: $* timing models of $(VIEW_ODB)"
	@$(call view_command,$*,$*) > $(VIEW_LOGS)/$*.log 2>&1 || { tail -20 $(VIEW_LOGS)/$*.log; exit 1; }
	@test -s $(VIEWS)/$(DESIGN)_$*.lib && test -s $(VIEWS)/$(DESIGN)_$*_early.lib

$(VIEWS)/$(DESIGN).gds: $(VIEW_GDS)
	@mkdir -p $(@D)
	cp $< $@

# VIEW ACCURACY
# Both read each corner's Liberty as the flow lists it.
check-views: views
	@mkdir -p $(VIEWS)/check
	@echo "check-views: the models in $(VIEWS) against the routed netlist and SPEF"
	@SS_LIB_FILES="$(view_libs_ss)" TT_LIB_FILES="$(view_libs_tt)" FF_LIB_FILES="$(view_libs_ff)" \
	  tools/check_views.py --design $(DESIGN) --views $(VIEWS) --netlist $(VIEWS)/$(DESIGN).v --spef $(VIEWS)/$(DESIGN).spef \
	  --work $(VIEWS)/check --threads $(VIEW_THREADS) 2>&1 | tee $(VIEWS)/check/check_views.log
	@echo "check-views: damaged SS models"
	@SS_LIB_FILES="$(view_libs_ss)" DESIGN=$(DESIGN) VIEWS=$(VIEWS) WORK=$(VIEWS)/check_case tests/cases/views/run.sh

# PAIR TIMING
# The flat pair reads the sign-off run folders of both levels, with each corner's SPEF unless
# PAIR_TIMING_BLOCK_SPEF names one for both. The pair's own SPEF is read where it exists.
PAIR_TIMING_BLOCK         ?= build/signoff/$(DESIGN)
PAIR_TIMING_TOP           ?= build/signoff/$(PAIR_DESIGN)
PAIR_TIMING_BLOCK_NETLIST ?= $(PAIR_TIMING_BLOCK)/layout/final.v
PAIR_TIMING_BLOCK_SPEF    ?=
PAIR_TIMING_NETLIST       ?= $(PAIR_TIMING_TOP)/layout/final.v
PAIR_TIMING_SPEF          ?=
PAIR_TIMING_SDC           ?= constraints/func.sdc constraints/tower_rwc_pair.sdc
PAIR_TIMING_OUT           ?= $(VIEWS)/pair_timing

pair_timing_libs_SS = $(view_libs_ss)
pair_timing_libs_FF = $(view_libs_ff)
pair_timing_inputs = CORNER=$(1) LIB_FILES="$(pair_timing_libs_$(1))" \
	BLOCK_NETLIST=$(PAIR_TIMING_BLOCK_NETLIST) \
	BLOCK_SPEF=$(or $(PAIR_TIMING_BLOCK_SPEF),$(PAIR_TIMING_BLOCK)/parasitics/$(1).spef) \
	PAIR_NETLIST=$(PAIR_TIMING_NETLIST) \
	PAIR_SPEF=$(or $(PAIR_TIMING_SPEF),$(wildcard $(PAIR_TIMING_TOP)/parasitics/$(1).spef)) \
	PAIR_SDC="$(PAIR_TIMING_SDC)" PAIR_DESIGN=$(PAIR_DESIGN)

pair-timing: pair-timing-SS pair-timing-FF
	$(call pair_timing_inputs,SS) WORK=$(PAIR_TIMING_OUT)/case tests/cases/pair_timing/run.sh

pair-timing-SS pair-timing-FF: pair-timing-%:
	@mkdir -p $(PAIR_TIMING_OUT)
	$(call pair_timing_inputs,$*) sta -no_init -no_splash -threads $(VIEW_THREADS) -exit tools/pair_timing.tcl \
	  > $(PAIR_TIMING_OUT)/$*.log 2>&1 || { grep -E '^(PASS|FAIL|PAIR TIMING|note)' $(PAIR_TIMING_OUT)/$*.log; exit 1; }
	@grep -E '^(PASS|FAIL|PAIR TIMING|note)' $(PAIR_TIMING_OUT)/$*.log

# VIEWS AGAINST FLAT
# The pair once more with each instance as the block's late and early models, and the seam's worst
# setup and hold held within 10 ps of the flat figures.
view_corner_SS = ss
view_corner_FF = ff

pair-views: pair-timing-SS pair-timing-FF pair-views-SS pair-views-FF
	tools/pair_views.py $(PAIR_TIMING_OUT)
	WORK=$(PAIR_TIMING_OUT)/views_case tests/cases/pair_views/run.sh

pair-views-SS pair-views-FF: pair-views-%:
	@mkdir -p $(PAIR_TIMING_OUT)
	$(call pair_timing_inputs,$*) BLOCK_VIEW=$(VIEWS)/$(DESIGN)_$(view_corner_$*).lib \
	  sta -no_init -no_splash -threads $(VIEW_THREADS) -exit tools/pair_timing.tcl \
	  > $(PAIR_TIMING_OUT)/views_$*.log 2>&1 || { grep -E '^(PASS|FAIL|PAIR TIMING|note)' $(PAIR_TIMING_OUT)/views_$*.log; exit 1; }
	@grep -E '^(PASS|FAIL|PAIR TIMING|note)' $(PAIR_TIMING_OUT)/views_$*.log
