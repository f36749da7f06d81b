SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# DESIGN
TOP := mianus_rans
LEVEL ?= $(TOP)
LANES := 4
THREADS := 8
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
BENCH_FILES ?= tb/mianus_rans_tb.sv

# KIT
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
CELL_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SLOW_LIB := $(CELL_KIT)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB := $(CELL_KIT)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
CELL_GDS := $(CELL_KIT)/gds/sky130_fd_sc_hd.gds
RC_MAX_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
RC_MIN_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_GDS := $(SRAM_KIT)/gds/$(SRAM).gds

# BUILD
FLOW_DIR := build/flow
SYNTH_DIR := $(FLOW_DIR)/synth
SRAM_LIB := $(FLOW_DIR)/views/$(SRAM).lib
SRAM_LEF := $(FLOW_DIR)/views/$(SRAM).lef
FLOORPLAN_STAGE ?= floorplan
FLOORPLAN_INPUTS ?=
BASE_FLOORPLAN := build/flow/1_floorplan_frozen.def
SYNTH_SDC := constraints/func.sdc
FLOW_SDC := constraints/func.sdc
CONSTRAINTS := $(wildcard constraints/*.sdc)
KIT_VIEWS := $(TECH_LEF) $(CELL_LEF) $(SLOW_LIB) $(FAST_LIB) $(RC_MAX_RULES) $(RC_MIN_RULES)
FLOW_COMMON = flow/open.tcl flow/settings.tcl $(CONSTRAINTS) $(KIT_VIEWS) $(SRAM_LIB) $(SRAM_LEF) $(LAYOUT_HOOKS)

export TOP LEVEL LANES THREADS RTL_FILES BENCH_FILES PLATFORM_DIR TECH_LEF CELL_LEF SLOW_LIB FAST_LIB SRAM_LIB SRAM_LEF
export RC_MAX_RULES RC_MIN_RULES
export FLOW_DIR SYNTH_DIR SYNTH_SDC FLOW_SDC BASE_FLOORPLAN

include tools/tools.mk
include tools/equivalence.mk
include scripts/checks.mk
include scripts/handoff.mk
include scripts/metal_eco.mk

.PHONY: crc-source compare-floorplans all synth floorplan place trial cts groute antenna route eco final gds signoff-files picture check-floorplan check-placed ci own-checks signoff clean FORCE
all: signoff-files picture

synth: $(SYNTH_DIR)/synth.v
floorplan: $(FLOW_DIR)/3_taps_ties.odb
place: $(FLOW_DIR)/8_detail_place.odb
trial: $(FLOW_DIR)/trial_route.odb
cts: $(FLOW_DIR)/10_repair_timing.odb
groute: $(FLOW_DIR)/11_global_route.odb
antenna: $(FLOW_DIR)/12_antenna.odb
route: $(FLOW_DIR)/13_detail_route.odb
eco: $(FLOW_DIR)/14_eco.odb
final: $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v
gds: $(FLOW_DIR)/final.gds
signoff-files: $(SYNTH_DIR)/synth.v $(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds

# CONTENT SUMS
# A sum file holds the hashes of a step's inputs and is rewritten only when they change, so a
# step reruns when the content of its inputs changes, not their dates. Each writer takes its own
# scratch file, since CI runs several makes that check the same sums at once.
define write_sum
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(TOOL_VERSIONS) threads $(THREADS) lanes $(LANES) period $(CORE_PERIOD)"; } > $@.$$$$; \
	    if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
endef

# RUN-TIME VIEWS
# The SRAM view without the 0.04 ns transition limit on its address and mask pins, which no
# cell meets; the SDC sets the limit that binds instead.
$(SRAM_LIB): $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0.04 *;/d' $< > $@

# The SRAM abstract with a gate area on each input pin, which its LEF lacks, so that antenna
# repair sees the nets into the macro.
$(SRAM_LEF): $(SRAM_KIT)/lef/$(SRAM).lef
	@mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT ;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

# SYNTHESIS
$(SYNTH_DIR)/synth.sum: tools/synth.tcl $(RTL_FILES) $(CONSTRAINTS) $(KIT_VIEWS) $(SRAM_LIB) $(SRAM_LEF) FORCE
	$(write_sum)

$(SYNTH_DIR)/synth.v: $(SYNTH_DIR)/synth.sum
	@test -n "$(RTL_FILES)" || { echo "no RTL in rtl/"; exit 1; }
	$(SYNTHESIZE) 2>&1 | tee $(SYNTH_DIR)/synth.log

# LAYOUT STAGES
LEFS := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)

define stage
$(FLOW_DIR)/$(1).sum: flow/$(2).tcl $(FLOW_COMMON) $(3) FORCE
	$$(write_sum)

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).sum
	@mkdir -p $(FLOW_DIR)/logs
	$$(ROUTE) -log $(FLOW_DIR)/logs/$(1).log flow/$(2).tcl
endef

$(eval $(call stage,1_floorplan,$(FLOORPLAN_STAGE),$(SYNTH_DIR)/synth.v $(FLOORPLAN_INPUTS)))
$(eval $(call stage,2_power_grid,power_grid,$(FLOW_DIR)/1_floorplan.odb))
$(eval $(call stage,3_taps_ties,taps_ties,$(FLOW_DIR)/2_power_grid.odb))
$(eval $(call stage,4_scan_swap,scan_swap,$(FLOW_DIR)/3_taps_ties.odb))
$(eval $(call stage,5_global_place,global_place,$(FLOW_DIR)/4_scan_swap.odb))
$(eval $(call stage,6_repair_place,repair_place,$(FLOW_DIR)/5_global_place.odb))
$(eval $(call stage,7_scan_stitch,scan_stitch,$(FLOW_DIR)/6_repair_place.odb))
$(eval $(call stage,8_detail_place,detail_place,$(FLOW_DIR)/7_scan_stitch.odb flow/spare_cells.tcl scripts/spare_sites.py))
$(eval $(call stage,trial_route,trial_route,$(FLOW_DIR)/8_detail_place.odb))
$(eval $(call stage,9_clock_tree,clock_tree,$(FLOW_DIR)/8_detail_place.odb))
$(eval $(call stage,10_repair_timing,repair_timing,$(FLOW_DIR)/9_clock_tree.odb flow/spare_cells.tcl scripts/spare_sites.py))
$(eval $(call stage,11_global_route,global_route,$(FLOW_DIR)/10_repair_timing.odb))
$(eval $(call stage,12_antenna,antenna,$(FLOW_DIR)/11_global_route.odb))
$(eval $(call stage,13_detail_route,detail_route,$(FLOW_DIR)/12_antenna.odb))
$(eval $(call stage,14_eco,eco,$(FLOW_DIR)/13_detail_route.odb))
$(eval $(call stage,15_fill,fill,$(FLOW_DIR)/14_eco.odb))

$(FLOW_DIR)/8_detail_place.def: $(FLOW_DIR)/8_detail_place.odb
	@test -f $@

$(FLOW_DIR)/final.def $(FLOW_DIR)/final.v: $(FLOW_DIR)/15_fill.odb
	@test -f $@

# GDS
# The kit's cell layouts and the SRAM's are read from the kit where they lie.
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def flow/stream_gds.py $(LEFS) $(CELL_GDS) $(SRAM_GDS)
	klayout -zz -rd def_file=$< -rd gds_file=$@ -rd tech_file=$(PLATFORM_DIR)/sky130hd.lyt \
	    -rd lef_files="$(abspath $(LEFS))" -rd cell_gds="$(CELL_GDS) $(SRAM_GDS)" \
	    -r flow/stream_gds.py 2>&1 | tee $(FLOW_DIR)/logs/stream_gds.log

# CHECKS AND PICTURES
check-floorplan: $(FLOW_DIR)/8_detail_place.def
	python3 scripts/check_floorplan.py flow/settings.tcl $< $(LEFS) $(FLOORPLAN_CHECK_LEVEL)

picture: runs/placement.png runs/congestion.png runs/layout.png runs/spares.png runs/crossing.png

runs/placement.png: $(FLOW_DIR)/8_detail_place.def scripts/layout_picture.py
	python3 scripts/layout_picture.py $< $@ $(addprefix --lef ,$(CELL_LEF) $(SRAM_LEF))

runs/congestion.png: $(FLOW_DIR)/8_detail_place.def $(FLOW_DIR)/11_global_route.odb scripts/layout_picture.py
	python3 scripts/layout_picture.py $< $@ $(addprefix --lef ,$(CELL_LEF) $(SRAM_LEF)) \
	    --congestion $(FLOW_DIR)/reports/route_congestion.csv

runs/spares.png: $(FLOW_DIR)/final.def scripts/layout_picture.py
	python3 scripts/layout_picture.py $< $@ $(addprefix --lef ,$(CELL_LEF) $(SRAM_LEF)) --spares

# Lane 1's channel pair where it crosses the macro row's south straps, with the stubs' cuts.
runs/crossing.png: $(FLOW_DIR)/final.gds scripts/crossing_picture.py
	python3 scripts/crossing_picture.py $< $@ --centre 1419.74 265.0 --size 24

runs/layout.png: $(FLOW_DIR)/final.def scripts/layout_picture.py
	python3 scripts/layout_picture.py $< $@ $(addprefix --lef ,$(CELL_LEF) $(SRAM_LEF)) --wires

# PLACED DESIGN
# Every endpoint timed and every constraint matched in both modes, macros legal, supplies joined.
check-placed: $(FLOW_DIR)/8_detail_place.odb flow/check_placed.tcl
	@mkdir -p $(FLOW_DIR)/logs
	CHECK_MODE=func $(ROUTE) -log $(FLOW_DIR)/logs/check_placed_func.log flow/check_placed.tcl
	CHECK_MODE=shift $(ROUTE) -log $(FLOW_DIR)/logs/check_placed_shift.log flow/check_placed.tcl

# CONTINUOUS INTEGRATION
# Function checks, the flow through placement and the checks on the placed design.
ci:
	scripts/ci.sh

# FINAL RTL DROP
# The revision is the base's RTL and bench with the patches in eco/ applied to a copy. It runs
# through the same stages in its own folder, from the base's floorplan with the standard cells
# taken out, so that the outline, pins, macros and keep-outs stay. crc-NAME makes NAME for it.
CRC_DIR := build/crc
CRC_SOURCE := $(CRC_DIR)/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

$(CRC_DIR)/source.sum: $(wildcard rtl/*.sv) $(wildcard tb/*) $(ECO_PATCHES) FORCE
	$(write_sum)

$(CRC_SOURCE)/patched: $(CRC_DIR)/source.sum
	rm -rf $(CRC_SOURCE)
	mkdir -p $(CRC_SOURCE)
	cp -r rtl tb $(CRC_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(CRC_SOURCE) < $$patch || exit 1; done
	touch $@

$(BASE_FLOORPLAN): build/flow/1_floorplan.odb flow/frozen_floorplan.tcl
	FLOW_DIR=build/flow $(ROUTE) -log build/flow/logs/frozen_floorplan.log flow/frozen_floorplan.tcl

CRC_MAKE = $(MAKE) LEVEL=mianus_rans_crc FLOW_DIR=$(CRC_DIR)/flow CHECK_BUILD=$(CRC_DIR) BENCH_BUILD=$(CRC_DIR)/tb \
    EQUIVALENCE_DIR=$(CRC_DIR)/equivalence FLOORPLAN_STAGE=eco_floorplan FLOORPLAN_INPUTS=$(BASE_FLOORPLAN) \
    RTL_FILES="$$(ls $(CRC_SOURCE)/rtl/*.sv | sort | tr '\n' ' ')" \
    BENCH_FILES="$(CRC_SOURCE)/tb/crc_revision.vh $(CRC_SOURCE)/tb/mianus_rans_tb.sv"

crc-source: $(CRC_SOURCE)/patched

crc-%: $(CRC_SOURCE)/patched $(BASE_FLOORPLAN)
	$(CRC_MAKE) $*

# SPEED GRADE
# The 100 MHz grade is the base's RTL and bench with core_clk at 10.0 ns. Like the revision it runs
# in its own folder from the base's floorplan with the standard cells taken out. fast-NAME makes
# NAME for it.
FAST_DIR := build/fast
FAST_PERIOD := 10.0

FAST_MAKE = $(MAKE) LEVEL=mianus_rans_fast CORE_PERIOD=$(FAST_PERIOD) FLOW_DIR=$(FAST_DIR)/flow CHECK_BUILD=$(FAST_DIR) \
    BENCH_BUILD=$(FAST_DIR)/tb EQUIVALENCE_DIR=$(FAST_DIR)/equivalence FLOORPLAN_STAGE=eco_floorplan \
    FLOORPLAN_INPUTS=$(BASE_FLOORPLAN)

fast-%: $(BASE_FLOORPLAN)
	$(FAST_MAKE) $*

# SIGN-OFF
# The own checks run on the final layout, then the sign-off command on every check.
FINAL_CHECKS := CHECK_DEF=$(FLOW_DIR)/final.def CHECK_NETLIST=$(FLOW_DIR)/final.v SPARE_MAP=$(FLOW_DIR)/reports/spares.tsv \
    CHECK_SPEF="slow=$(FLOW_DIR)/reports/slow.spef typical=$(HANDOFF_DIR)/spef/$(LEVEL)_tt_025C_1v80.spef fast=$(FLOW_DIR)/reports/fast.spef"

# Each level other than the base has its own pending rows, and the revision is held to its own
# utilization, 46%.
FLOORPLAN_CHECK_LEVEL = $(if $(filter-out $(TOP),$(LEVEL)),--level $(LEVEL)) $(if $(filter mianus_rans_crc,$(LEVEL)),--utilization 0.46)

own-checks: signoff-files
	python3 scripts/check_floorplan.py flow/settings.tcl $(FLOW_DIR)/final.def $(LEFS) $(FLOORPLAN_CHECK_LEVEL)
	$(MAKE) scan-shift clock-report check-spares check-spares-bad $(FINAL_CHECKS)
	$(MAKE) four-state
	$(MAKE) sram-clock
	$(MAKE) equivalence EQUIVALENCE_NETLIST=$(FLOW_DIR)/final.v

# The revision's and the speed grade's final layouts keep the base's die, core, pins and macros exactly.
compare-floorplans: signoff-files crc-signoff-files fast-signoff-files
	python3 scripts/compare_floorplans.py $(FLOW_DIR)/final.def $(CRC_DIR)/flow/final.def
	python3 scripts/compare_floorplans.py $(FLOW_DIR)/final.def $(FAST_DIR)/flow/final.def

# Every level is judged, also when another fails, and make fails if any does. Each sign-off run
# is followed by the current density check on its layout, which reads the run's activity and
# extraction, and by the crosstalk check; the base's by both checks' failing cases. The metal-only
# dry runs follow on the levels' final layouts.
signoff: own-checks handoff crc-own-checks crc-handoff fast-own-checks fast-handoff compare-floorplans
	status=0; \
	signoff run signoff/mianus_rans.toml -j $(THREADS) || status=1; \
	$(MAKE) bench crc-bench bench-probes bench-probes-bad || status=1; \
	$(MAKE) -k check-write-side check-write-side-bad || status=1; \
	$(MAKE) check-current-density check-current-density-bad || status=1; \
	$(MAKE) check-crosstalk check-crosstalk-bad check-crosstalk-cases || status=1; \
	signoff run signoff/mianus_rans_crc.toml -j $(THREADS) || status=1; \
	$(MAKE) crc-check-current-density crc-check-crosstalk || status=1; \
	signoff run signoff/mianus_rans_fast.toml -j $(THREADS) || status=1; \
	$(MAKE) fast-check-current-density fast-check-crosstalk || status=1; \
	$(MAKE) metal-eco-runs || status=1; \
	exit $$status

clean:
	rm -rf $(FLOW_DIR)/synth $(FLOW_DIR)/views $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	rm -f $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.def $(FLOW_DIR)/*.sum $(FLOW_DIR)/final.v $(FLOW_DIR)/final.gds
