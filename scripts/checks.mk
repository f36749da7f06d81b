# FINAL LAYOUT
# CHECK_SPEF is one file for every corner or a list of CORNER=FILE. Without it the parasitics are
# estimated from the placement. CHECK_NETLIST may be a DEF or a Verilog netlist.
CHECK_DEF ?= $(FLOW_DIR)/8_detail_place.def
CHECK_SPEF ?=
CHECK_NETLIST ?= $(CHECK_DEF)
SCAN_SIMULATOR ?= tools/gate_sim.sh
FOUR_STATE_RUN ?= segments
CHECK_BUILD ?= build

CHECK_LEFS := $(addprefix --lef ,$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF))
CHECK_SPEF_FILES := $(foreach spef,$(CHECK_SPEF),$(lastword $(subst =, ,$(spef))))

# An include must not take over the default goal of the Makefile.
checks_goal := $(.DEFAULT_GOAL)

.PHONY: scan-shift clock-report four-state sram-clock check-spares check-spares-bad endpoint-classes

scan-shift: $(CHECK_NETLIST) $(SRAM_LEF) scripts/scan_shift.py
	python3 scripts/scan_shift.py $< $(CHECK_LEFS) --simulator $(SCAN_SIMULATOR) --build $(CHECK_BUILD)/scan

clock-report: $(CHECK_DEF) $(CHECK_SPEF_FILES) $(SRAM_LIB) $(SRAM_LEF) scripts/clock_report.py scripts/clock_report.tcl
	python3 scripts/clock_report.py $< $(CHECK_LEFS) --macro-lib $(SRAM_LIB) $(addprefix --spef ,$(CHECK_SPEF)) \
	    --rc $(PLATFORM_DIR)/setRC.tcl --build $(CHECK_BUILD)/clock

four-state:
	tb/run_bench.sh --four-state $(FOUR_STATE_RUN)

# Each SRAM bank's clock pulses against the cycles that select it, on the RTL at the level's period.
sram-clock:
	SRAM_CLOCK_BUILD=$(CHECK_BUILD)/sram_clock scripts/sram_clock_bench.sh $(or $(CORE_PERIOD),12.0)

# SPARE CELLS
# Spares by function and region, and the reach from every logic cell to a free spare of each
# function, for the clusters and for the tap groups. The same check must fail on a copy of the
# layout without the output packer's spares, and on one with a hole in the tap groups, where
# lane 1's are taken out. The spare map is written with the final layout, and compared with it there.
SPARE_MAP ?=

check-spares: $(CHECK_DEF) $(SPARE_MAP) scripts/check_spares.py
	python3 scripts/check_spares.py flow/settings.tcl $< $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(if $(SPARE_MAP),--map $(SPARE_MAP))

define spare_case
	status=0; grep -v -E '^ +- $(2)\S+ sky130_' $< > $(CHECK_BUILD)/spares/$(1).def; \
	    python3 scripts/check_spares.py flow/settings.tcl $(CHECK_BUILD)/spares/$(1).def $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) \
	    > $(CHECK_BUILD)/spares/$(1).txt || status=$$?; grep -E "^MISS" $(CHECK_BUILD)/spares/$(1).txt || true; \
	    test $$status -eq 1 && grep -q -E '^MISS $(3)' $(CHECK_BUILD)/spares/$(1).txt \
	    || { echo "spare check: the layout $(1) gave exit $$status without the miss '$(3)'"; exit 1; }
	@echo "spare check: fails as it must on the layout $(1)"
endef

check-spares-bad: $(CHECK_DEF) scripts/check_spares.py
	@mkdir -p $(CHECK_BUILD)/spares
	$(call spare_case,without_packer,spare_packer_,every region holds a cluster)
	$(call spare_case,without_lane1_taps,spare_lane1_tap,every one of .* free tap spare)

# SETUP ENDPOINTS BY CLASS
# The endpoints of a stage from placement to global routing below CLASS_SLACK, by kind of path.
CLASS_STAGE ?= 11_global_route
CLASS_SLACK ?= 0.0

endpoint-classes: $(FLOW_DIR)/$(CLASS_STAGE).odb scripts/endpoint_classes.tcl
	@mkdir -p $(FLOW_DIR)/reports $(FLOW_DIR)/logs
	CLASS_STAGE=$(CLASS_STAGE) CLASS_SLACK=$(CLASS_SLACK) CLASS_OUT=$(FLOW_DIR)/reports/classes_$(CLASS_STAGE).txt \
	    $(ROUTE) -log $(FLOW_DIR)/logs/classes_$(CLASS_STAGE).log scripts/endpoint_classes.tcl

.DEFAULT_GOAL := $(checks_goal)
