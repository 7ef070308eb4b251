# HAND-OFF VIEWS
VIEWS           ?= $(WORK_HOME)/views
VIEW_ODB        ?= $(RESULTS)/6_final.odb
VIEW_GDS        ?= $(RESULTS)/6_final.gds
VIEW_THREADS    ?= 2
VIEW_PARASITICS ?= extract

# The flow's own lists, so that the three Vt flavours and the SRAM views come as the flow has them.
flow_value = $$($(ORFS) print-$(1) | sed -n 's/^$(1): //p')
view_libs_ss = $(call flow_value,WC_NLDM_LIB_FILES) $(call flow_value,ADDITIONAL_LIBS)
view_libs_tt = $(call flow_value,TC_NLDM_LIB_FILES) $(call flow_value,ADDITIONAL_LIBS)
view_libs_ff = $(call flow_value,BC_NLDM_LIB_FILES) $(call flow_value,ADDITIONAL_LIBS)

VIEW_FILES = $(addprefix $(VIEWS)/$(DESIGN),.lef .v .spef .sdc _pins.csv .gds _ss.lib _tt.lib _ff.lib)
VIEW_SDC   = constraints/func.sdc constraints/$(DESIGN).sdc constraints/views.sdc

.PHONY: views check-views pair-timing pair-timing-SS pair-timing-FF
views: $(VIEW_FILES)

# The layout session writes the abstract, the netlist, the SPEF, the SDC and the pin order.
$(addprefix $(VIEWS)/$(DESIGN),.lef .v .spef .sdc _pins.csv) &: $(VIEW_ODB) tools/write_views.tcl $(VIEW_SDC)
	@mkdir -p $(@D)
	@echo "views: layout views of $(VIEW_ODB)"
	@VIEW=layout ODB=$(VIEW_ODB) VIEWS=$(VIEWS) PARASITICS=$(VIEW_PARASITICS) \
	  RCX_RULES=$(call flow_value,RCX_RULES) LIB_FILES="$(view_libs_ss)" \
	  openroad -no_init -no_splash -threads $(VIEW_THREADS) -exit tools/write_views.tcl \
	  > $(VIEWS)/layout.log 2>&1 || { tail -20 $(VIEWS)/layout.log; exit 1; }

# Each timing model is written in a session of its own with one corner loaded.
$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/$(DESIGN).spef $(VIEW_ODB) tools/write_views.tcl $(VIEW_SDC)
	@echo "views: $* timing model of $(VIEW_ODB)"
	@VIEW=$* ODB=$(VIEW_ODB) VIEWS=$(VIEWS) LIB_FILES="$(view_libs_$*)" \
	  openroad -no_init -no_splash -threads $(VIEW_THREADS) -exit tools/write_views.tcl \
	  > $(VIEWS)/$*.log 2>&1 || { tail -20 $(VIEWS)/$*.log; exit 1; }
	@test -s $@

$(VIEWS)/$(DESIGN).gds: $(VIEW_GDS)
	@mkdir -p $(@D)
	cp $< $@

# VIEW ACCURACY
check-views: views
	@mkdir -p $(VIEWS)/check
	tools/check_views.py --views $(VIEWS) --netlist $(VIEWS)/$(DESIGN).v --spef $(VIEWS)/$(DESIGN).spef \
	  --work $(VIEWS)/check --threads $(VIEW_THREADS) 2>&1 | tee $(VIEWS)/check/check_views.log
	VIEWS=$(VIEWS) WORK=$(VIEWS)/check_case tests/cases/views/run.sh

# PAIR TIMING
# The flat pair reads the sign-off run folders of both levels, with each corner's SPEF unless
# PAIR_TIMING_BLOCK_SPEF names one for both. The pair's own SPEF is read where it exists.
PAIR_TIMING_BLOCK         ?= build/signoff/$(DESIGN)
PAIR_TIMING_TOP           ?= build/signoff/tower_rwc_pair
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
	PAIR_SDC="$(PAIR_TIMING_SDC)"

pair-timing: pair-timing-SS pair-timing-FF
	$(call pair_timing_inputs,SS) WORK=$(PAIR_TIMING_OUT)/case tests/cases/pair_timing/run.sh

pair-timing-SS pair-timing-FF: pair-timing-%:
	@mkdir -p $(PAIR_TIMING_OUT)
	$(call pair_timing_inputs,$*) sta -no_init -no_splash -threads $(VIEW_THREADS) -exit tools/pair_timing.tcl \
	  > $(PAIR_TIMING_OUT)/$*.log 2>&1 || { grep -E '^(PASS|FAIL|PAIR TIMING|note)' $(PAIR_TIMING_OUT)/$*.log; exit 1; }
	@grep -E '^(PASS|FAIL|PAIR TIMING|note)' $(PAIR_TIMING_OUT)/$*.log
