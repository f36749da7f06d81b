# HAND-OFF
HANDOFF_DIR := build/handoff/$(LEVEL)
HANDOFF_WORK := build/handoff_scratch/$(LEVEL)
HANDOFF_DB := $(FLOW_DIR)/15_fill.odb
HANDOFF_SDC := $(HANDOFF_WORK)/sdc/func.sdc
HANDOFF_THREADS := 4
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES := func shift
RC_NOM_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre

export HANDOFF_DIR HANDOFF_WORK HANDOFF_DB HANDOFF_SDC RC_NOM_RULES

HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/$(LEVEL)_$(corner).lib)
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/spef/$(LEVEL)_$(corner).spef)
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/sdc/$(LEVEL)_$(mode)_$(corner).sdc))
VIEW_SDCS := $(patsubst constraints/%,$(HANDOFF_WORK)/sdc/%,$(CONSTRAINTS))
HANDOFF_FILES := $(HANDOFF_DIR)/$(LEVEL).gds $(HANDOFF_DIR)/$(LEVEL).lef $(HANDOFF_DIR)/$(LEVEL).v \
    $(HANDOFF_DIR)/$(LEVEL)_spares.tsv $(HANDOFF_LIBS) $(HANDOFF_SPEFS) $(HANDOFF_SDCS)

# An include must not take over the default goal of the Makefile.
handoff_goal := $(.DEFAULT_GOAL)

.PHONY: handoff
handoff: $(HANDOFF_WORK)/check.txt

# The hand-off runs on fewer threads than the flow. The setting is private, so that it does not
# reach the flow's stages and change their sums.
$(HANDOFF_DIR)/%: private THREADS := $(HANDOFF_THREADS)
$(HANDOFF_WORK)/%: private THREADS := $(HANDOFF_THREADS)

# FLOW FILES
# The fill stage writes the extracted wires of both corners beside final.def, and the spare map.
$(FLOW_DIR)/reports/slow.spef $(FLOW_DIR)/reports/fast.spef $(FLOW_DIR)/reports/spares.tsv: $(FLOW_DIR)/15_fill.odb
	@test -f $@

# COPIES
# A copy is replaced only when its source's content changes.
define copy
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@cmp -s $$< $$@ || { echo "cp $$< $$@"; cp $$< $$@; }
endef

$(eval $(call copy,$(HANDOFF_DIR)/$(LEVEL).gds,$(FLOW_DIR)/final.gds))
$(eval $(call copy,$(HANDOFF_DIR)/$(LEVEL).v,$(FLOW_DIR)/final.v))
$(eval $(call copy,$(HANDOFF_DIR)/$(LEVEL)_spares.tsv,$(FLOW_DIR)/reports/spares.tsv))
$(eval $(call copy,$(HANDOFF_DIR)/spef/$(LEVEL)_ss_100C_1v60.spef,$(FLOW_DIR)/reports/slow.spef))
$(eval $(call copy,$(HANDOFF_DIR)/spef/$(LEVEL)_ff_n40C_1v95.spef,$(FLOW_DIR)/reports/fast.spef))

# SDC FOR THE TIMING VIEWS
# Without set_driving_cell, whose delay on the clock port the model would count into every arc.
$(HANDOFF_WORK)/sdc/%.sdc: constraints/%.sdc FORCE
	@mkdir -p $(@D)
	@sed '/^[[:space:]]*set_driving_cell/d' $< > $@.new
	@! grep -n set_driving_cell $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ABSTRACT
$(HANDOFF_WORK)/abstract.sum: flow/abstract.tcl $(HANDOFF_DB) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) FORCE
	$(write_sum)

$(HANDOFF_DIR)/$(LEVEL).lef: $(HANDOFF_WORK)/abstract.sum
	@mkdir -p $(HANDOFF_WORK)/logs
	$(ROUTE) -log $(HANDOFF_WORK)/logs/abstract.log flow/abstract.tcl

# TIMING VIEWS
# One session a corner, since with several corners loaded every view takes the slow corner's
# clock-to-output. The second argument is the corner's extraction: the flow's SPEF, or the rules
# that the script extracts with.
define timing_view
$(HANDOFF_WORK)/$(1).sum: flow/handoff.tcl $(HANDOFF_DB) $(VIEW_SDCS) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) \
    $(SRAM_LIB) $(CELL_KIT)/lib/sky130_fd_sc_hd__$(1).lib $(2) FORCE
	$$(write_sum)

$(HANDOFF_DIR)/lib/$(LEVEL)_$(1).lib: $(HANDOFF_WORK)/$(1).sum
	@mkdir -p $(HANDOFF_WORK)/logs
	HANDOFF_CORNER=$(1) $$(ROUTE) -log $(HANDOFF_WORK)/logs/$(1).log flow/handoff.tcl
endef

$(eval $(call timing_view,ss_100C_1v60,$(FLOW_DIR)/reports/slow.spef))
$(eval $(call timing_view,tt_025C_1v80,$(RC_NOM_RULES)))
$(eval $(call timing_view,ff_n40C_1v95,$(FLOW_DIR)/reports/fast.spef))

$(HANDOFF_DIR)/spef/$(LEVEL)_tt_025C_1v80.spef: $(HANDOFF_DIR)/lib/$(LEVEL)_tt_025C_1v80.lib
	@test -f $@

# SDC BY MODE AND CORNER
# The port delays count from the clock arrival at the registers, which differs by corner, so each
# mode has an SDC for every corner. The third argument is the corner's SPEF.
define mode_sdc
$(HANDOFF_WORK)/sdc_$(1)_$(2).sum: flow/handoff_sdc.tcl $(HANDOFF_DB) $(CONSTRAINTS) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) \
    $(SRAM_LIB) $(CELL_KIT)/lib/sky130_fd_sc_hd__$(2).lib $(3) FORCE
	$$(write_sum)

$(HANDOFF_DIR)/sdc/$(LEVEL)_$(1)_$(2).sdc: $(HANDOFF_WORK)/sdc_$(1)_$(2).sum
	@mkdir -p $(HANDOFF_WORK)/logs
	HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) $$(ROUTE) -log $(HANDOFF_WORK)/logs/sdc_$(1)_$(2).log flow/handoff_sdc.tcl
endef

$(foreach mode,$(HANDOFF_MODES),$(eval $(call mode_sdc,$(mode),ss_100C_1v60,$(FLOW_DIR)/reports/slow.spef)))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call mode_sdc,$(mode),tt_025C_1v80,$(HANDOFF_DIR)/spef/$(LEVEL)_tt_025C_1v80.spef)))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call mode_sdc,$(mode),ff_n40C_1v95,$(FLOW_DIR)/reports/fast.spef)))

# CHECK
$(HANDOFF_WORK)/check.sum: $(HANDOFF_FILES) $(FLOW_DIR)/final.def $(SRAM_LIB) scripts/check_handoff.py \
    scripts/handoff_timing.tcl $(foreach corner,$(HANDOFF_CORNERS),$(CELL_KIT)/lib/sky130_fd_sc_hd__$(corner).lib) FORCE
	$(write_sum)

# Plain copies of the constraints from earlier builds source other files, so they must not be
# handed off beside the written SDCs.
$(HANDOFF_WORK)/check.txt: $(HANDOFF_WORK)/check.sum
	@rm -f $@ $(filter-out $(HANDOFF_SDCS),$(wildcard $(HANDOFF_DIR)/sdc/*))
	python3 scripts/check_handoff.py --top $(TOP) --level $(LEVEL) --def $(FLOW_DIR)/final.def --lef $(HANDOFF_DIR)/$(LEVEL).lef \
	    --gds $(HANDOFF_DIR)/$(LEVEL).gds --netlist $(HANDOFF_DIR)/$(LEVEL).v --macro-library $(SRAM_LIB) \
	    $(foreach corner,$(HANDOFF_CORNERS),--view $(corner)=$(HANDOFF_DIR)/lib/$(LEVEL)_$(corner).lib \
	        --cell-library $(corner)=$(CELL_KIT)/lib/sky130_fd_sc_hd__$(corner).lib) \
	    $(foreach sdc,$(HANDOFF_SDCS),--sdc $(sdc)) --work $(HANDOFF_WORK)/check \
	    | tee $(HANDOFF_WORK)/check.log
	cp $(HANDOFF_WORK)/check.log $@

.DEFAULT_GOAL := $(handoff_goal)
