# METAL-ONLY ECO
# A change of the RTL, a patch in tests/cases/eco/, carried onto the spare cells of the level's
# released layout with every base layer kept: synthesis of the changed RTL, the patch onto spares,
# the edit, the routing of the touched nets with every other wire held, the GDS, a proof of the
# new netlist against the changed RTL, and sign-off's checks one at a time. A change is a test of
# the stage, and no level or view is made from it. crc-metal-eco and fast-metal-eco run it on the
# revision and the speed grade.
ECO_CHANGE ?=
ECO_AFTER ?=
ECO_NAME = $(if $(ECO_AFTER),$(ECO_AFTER)_then_)$(basename $(notdir $(ECO_CHANGE)))
METAL_DIR = build/metal_eco/$(LEVEL)/$(ECO_NAME)
METAL_THREADS := 4
# The patch weighs a stronger spare only within the first detour of the nearest one, which keeps
# a chain of gates from running between regions. Where the routed change still misses setup, the
# stage maps again with any spare in reach weighed, which served the packer's change, and then
# with the nearest spare always, which served the packer's change after the lane change. The last
# mapping stands.
METAL_FIT_DETOURS := 40 1000 0
SPARE_REACH := $(shell sed -n 's/^set spare_reach \([0-9.]*\).*/\1/p' flow/settings.tcl)
TAP_REACH := $(shell sed -n 's/^set tap_reach \([0-9.]*\).*/\1/p' flow/settings.tcl)
LEVEL_DESIGN = $(if $(filter mianus_rans_crc,$(LEVEL)),eco/mianus_rans_crc.json,$(if $(filter mianus_rans_fast,$(LEVEL)),mianus_rans_fast.json,design.json))
METAL_CHECKS := frozen equiv rtl structure placement routing antenna drc lvs corners parasitics slack clocks electrical \
    constrained sdc
# A second change starts from the layout of an earlier dry run of the same level, ECO_AFTER=NAME
# for build/metal_eco/LEVEL/NAME/, and its folder is NAME_then_CHANGE.
METAL_AFTER_DIR = $(patsubst %/,%,$(dir $(METAL_DIR)))/$(ECO_AFTER)
METAL_FROM = $(if $(ECO_AFTER),$(METAL_AFTER_DIR),$(FLOW_DIR))
METAL_START = $(if $(ECO_AFTER)$(if $(wildcard $(FLOW_DIR)/15_fill.odb),,def),$(METAL_DIR)/start,$(FLOW_DIR))
METAL_ENV = RELEASE_DIR=$(METAL_START) ECO_DIR=$(METAL_DIR)

# An include must not take over the default goal of the Makefile.
metal_eco_goal := $(.DEFAULT_GOAL)

.PHONY: metal-eco metal-eco-signoff metal-eco-map metal-eco-stop metal-eco-runs

# The level's RTL with the change, synthesized, and the sign-off description of its sources. A
# second change applies its patch to the RTL of the run that it follows.
define metal_source
	rm -rf $(1)
	mkdir -p $(1)/source/rtl $(1)/logs
	$(if $(ECO_AFTER),cp $(METAL_AFTER_DIR)/source/rtl/*.sv,cp $(RTL_FILES)) $(1)/source/rtl/
	patch -s -p1 -d $(1)/source < $(ECO_CHANGE)
	{ $(if $(ECO_AFTER),cat $(METAL_AFTER_DIR)/source/changes.txt 2> /dev/null || echo $(ECO_AFTER);) \
	    echo $(ECO_CHANGE); } > $(1)/source/changes.txt
	$(MAKE) synth FLOW_DIR=$(1)/flow THREADS=$(METAL_THREADS) \
	    RTL_FILES="$$(ls $(1)/source/rtl/*.sv | sort | tr '\n' ' ')" > $(1)/logs/synth.log
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); design["files"] = sorted(sys.argv[3:]); \
	    json.dump(design, open(sys.argv[2], "w"), indent=1)' $(LEVEL_DESIGN) $(1)/design.json $(1)/source/rtl/*.sv
endef

# The layout that a change starts from, where it is not the level's own database: the release's
# DEF of a snapshot without one, or the final layout of the run that a second change follows, read
# into a database for the edit, with the level's spare map beside it.
define metal_start
	mkdir -p $(1)/start/reports
	ln -s $(abspath $(METAL_FROM)/final.def) $(1)/start/final.def
	ln -s $(abspath $(METAL_FROM)/final.v) $(1)/start/final.v
	ln -s $(abspath $(METAL_FROM)/reports/slow.spef) $(1)/start/reports/slow.spef
	ln -s $(abspath $(FLOW_DIR)/reports/spares.tsv) $(1)/start/reports/spares.tsv
	printf '%s\n' 'read_lef $$::env(TECH_LEF)' 'read_lef $$::env(CELL_LEF)' 'read_lef $$::env(SRAM_LEF)' \
	    'read_def $(1)/start/final.def' 'write_db $(1)/start/15_fill.odb' > $(1)/start/read_def.tcl
	$(ROUTE) -log $(1)/logs/start.log $(1)/start/read_def.tcl > /dev/null
endef

metal-eco: $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v $(FLOW_DIR)/reports/spares.tsv
	@test -n "$(ECO_CHANGE)" || { echo "metal-eco: give the change as ECO_CHANGE=tests/cases/eco/NAME.patch"; exit 1; }
	@test -z "$(ECO_AFTER)" || test -f $(METAL_AFTER_DIR)/final.gds || \
	    { echo "metal-eco: no layout of $(ECO_AFTER) at $(LEVEL) to start from; run that change first"; exit 1; }
	$(call metal_source,$(METAL_DIR))
	$(if $(filter $(METAL_DIR)/start,$(METAL_START)),$(call metal_start,$(METAL_DIR)))
	for detour in $(METAL_FIT_DETOURS); do \
	    python3 scripts/eco_patch.py --release $(METAL_START) --netlist $(METAL_DIR)/flow/synth/synth.v --liberty $(SLOW_LIB) \
	        --sram-liberty $(SRAM_LIB) --bound $(SPARE_REACH) --tap-reach $(TAP_REACH) --spef $(METAL_START)/reports/slow.spef \
	        --fit-detour $$detour --out $(METAL_DIR)/patch 2>&1 | tee $(METAL_DIR)/logs/patch.log; \
	    $(METAL_ENV) $(ROUTE) -log $(METAL_DIR)/logs/edit.log flow/metal_eco_edit.tcl > /dev/null; \
	    round=1; while true; do \
	        $(METAL_ENV) ECO_ROUND=$$round $(ROUTE) -log $(METAL_DIR)/logs/route_$$round.log flow/metal_eco_route.tcl > /dev/null \
	            && $(METAL_ENV) ECO_ROUND=$$round python3 scripts/metal_eco_splice.py \
	            && $(METAL_ENV) ECO_ROUND=$$round $(ROUTE) -log $(METAL_DIR)/logs/repair_$$round.log flow/metal_eco_repair.tcl > /dev/null \
	            || { tail -n 3 $(METAL_DIR)/logs/route_$$round.log $(METAL_DIR)/logs/repair_$$round.log 2>/dev/null; exit 1; }; \
	        test -f $(METAL_DIR)/route/round_$$((round + 1)).def || break; \
	        round=$$((round + 1)); \
	    done; \
	    grep -q 'setup miss' $(METAL_DIR)/reports/eco_summary.txt || break; \
	    echo "metal-eco: setup miss with stronger spares weighed within $$detour um of the nearest"; \
	done
	cat $(METAL_DIR)/reports/eco_summary.txt
	klayout -zz -rd def_file=$(METAL_DIR)/final.def -rd gds_file=$(METAL_DIR)/final.gds \
	    -rd tech_file=$(PLATFORM_DIR)/sky130hd.lyt -rd lef_files="$(abspath $(LEFS))" -rd cell_gds="$(CELL_GDS) $(SRAM_GDS)" \
	    -r flow/stream_gds.py > $(METAL_DIR)/logs/stream_gds.log 2>&1
	$(MAKE) equivalence FLOW_DIR=$(METAL_DIR)/flow EQUIVALENCE_DIR=$(METAL_DIR)/equivalence THREADS=$(METAL_THREADS) \
	    EQUIVALENCE_NETLIST=$(METAL_DIR)/final.v RTL_FILES="$$(ls $(METAL_DIR)/source/rtl/*.sv | sort | tr '\n' ' ')"

# Each check in a run of its own, with its own folder. The bench, coverage and mutants judge a
# design change rather than the stage, and power and IR drop the released layout, so they are left out.
metal-eco-signoff:
	@test -f $(METAL_DIR)/final.gds || { echo "metal-eco-signoff: no layout of $(ECO_NAME) at $(LEVEL); run metal-eco first"; exit 1; }
	rm -rf $(METAL_DIR)/signoff
	printf '%s\n' $(METAL_CHECKS) | xargs -P $(METAL_THREADS) -I CHECK sh -c 'signoff run signoff/$(LEVEL)_metal_eco.toml \
	    -D change=$(ECO_NAME) --only CHECK --out $(METAL_DIR)/signoff/CHECK -j 2 > $(METAL_DIR)/logs/signoff_CHECK.log 2>&1; true'
	for check in $(METAL_CHECKS); do \
	    grep -E '^(PASS|FAIL|OPEN|N/A) ' $(METAL_DIR)/logs/signoff_$$check.log || echo "FAIL  $$check: no verdict"; \
	    grep -q -E '^SIGNOFF (PARTIAL|OPEN)' $(METAL_DIR)/logs/signoff_$$check.log || echo "FAIL  $$check: the run gave no partial verdict"; \
	done | tee $(METAL_DIR)/signoff.txt
	! grep -q -E '^FAIL' $(METAL_DIR)/signoff.txt

# MAPPING ON THE PLACED LAYOUT
# The patch and its mapping onto the spares of the placed layout, without the route: the part of
# the stage that CI runs. metal-eco-stop runs it on a change that needs more spares of one
# function than its region holds, where it must stop and name the gate and the region.
METAL_MAP_DIR = $(METAL_DIR)/placed

metal-eco-map: $(FLOW_DIR)/8_detail_place.def $(EQUIVALENCE_DIR)/layout.v
	@test -n "$(ECO_CHANGE)" || { echo "metal-eco-map: give the change as ECO_CHANGE=tests/cases/eco/NAME.patch"; exit 1; }
	$(call metal_source,$(METAL_MAP_DIR))
	python3 scripts/eco_patch.py --release $(FLOW_DIR) --layout $(EQUIVALENCE_DIR)/layout.v $(FLOW_DIR)/8_detail_place.def \
	    --netlist $(METAL_MAP_DIR)/flow/synth/synth.v --liberty $(SLOW_LIB) --sram-liberty $(SRAM_LIB) --bound $(SPARE_REACH) \
	    --out $(METAL_MAP_DIR)/patch 2>&1 | tee $(METAL_MAP_DIR)/logs/patch.log

METAL_STOP_STAGE ?= metal-eco-map
METAL_STOP_LOG = $(if $(filter metal-eco,$(METAL_STOP_STAGE)),$(METAL_DIR),$(METAL_MAP_DIR))/logs/patch.log
METAL_STOP_MESSAGE ?= stopped: no free

metal-eco-stop:
	status=0; $(MAKE) $(METAL_STOP_STAGE) > /dev/null 2>&1 || status=$$?; tail -n 2 $(METAL_STOP_LOG); \
	    test $$status -ne 0 && grep -q '$(METAL_STOP_MESSAGE)' $(METAL_STOP_LOG) \
	    || { echo "metal-eco-stop: $(ECO_NAME) did not stop with '$(METAL_STOP_MESSAGE)' (exit $$status)"; exit 1; }
	@echo "metal-eco-stop: $(ECO_NAME) stops with '$(METAL_STOP_MESSAGE)', as it must"

# DRY RUNS
# Every change on the base, the register change on the revision and the lane change on the grade,
# each through the stage and sign-off's checks, then the busy flag as a second change on the base's
# lane change (a run FIRST+SECOND, in the folder FIRST_then_SECOND), and last the two changes
# that must stop on the base's routed layout: one needs too many spares, the other a register
# on parser_clk. The stages run one after
# another and their checks side by side. A check that a dry run fails stands in signoff/pending
# with its figure and cause, where sign-off shows it as open; any other failure fails the target.
METAL_RUNS := mianus_rans:lane_round mianus_rans:decoder_register mianus_rans:packer_busy \
    mianus_rans:set_register mianus_rans:lane_gated_register \
    mianus_rans_crc:decoder_register mianus_rans_fast:lane_round mianus_rans:lane_round+packer_busy
METAL_STOP_CHANGE := tests/cases/eco/packer_data_invert.patch
METAL_CLOCK_STOP_CHANGE := tests/cases/eco/fifo_write_register.patch
METAL_CLOCK_STOP_MESSAGE := no spare lies in the FIFO.s write domain
METAL_CHECK_JOBS := 8

# A run's folder keeps what its checks and a second change read once the stage is done, a check's
# folder its reports and logs once it has run, and the slow corner's extraction until the current
# density check has read it. A run's folder then keeps its reports, logs and final DEF. So the dry
# runs need a few GB at a time rather than one for each check.
METAL_PRUNE_STAGE = prune() { find "$$1" -type f -size +1M ! -path "$$1/final.*" ! -path "$$1/flow/synth/synth.v" \
    ! -path "$$1/reports/*" -delete; }; prune
METAL_PRUNE_CHECK = prune() { find "$$1" -type f -size +1M ! -name report.json ! -path "*/parasitics/parasitics/ss_100C_1v60.spef" \
    -delete; }; prune
METAL_PRUNE_RUN = prune() { find "$$1" -type f -size +1M ! -path "$$1/final.def" ! -name report.json ! -name '*.txt' -delete; }; prune
# A net that a change makes was never run by the workload, so it is taken at one transition in
# every cycle of the fastest core_clk, the speed grade's 10 ns.
METAL_NEW_RATE := 1e8

metal-eco-runs:
	@mkdir -p build/metal_eco
	rm -f build/metal_eco/current_density.txt build/metal_eco/crosstalk.txt
	status=0; \
	for run in $(METAL_RUNS); do \
	    level=$${run%%:*}; change=$${run##*:}; after=; \
	    case $$change in *+*) after=$${change%%+*}; change=$${change#*+};; esac; \
	    name=$${after:+$${after}_then_}$$change; \
	    prefix=$$(case $$level in mianus_rans_crc) echo crc-;; mianus_rans_fast) echo fast-;; esac); \
	    echo "metal-eco: $$level $$name"; \
	    $(MAKE) $${prefix}metal-eco ECO_CHANGE=tests/cases/eco/$$change.patch ECO_AFTER=$$after \
	        > build/metal_eco/$$level-$$name.log 2>&1 \
	        || { status=1; tail -n 20 build/metal_eco/$$level-$$name.log; }; \
	    $(METAL_PRUNE_STAGE) build/metal_eco/$$level/$$name; \
	done; \
	for run in $(METAL_RUNS); do \
	    level=$${run%%:*}; name=$$(echo $${run##*:} | sed 's/+/_then_/'); rm -rf build/metal_eco/$$level/$$name/signoff; \
	    for check in $(METAL_CHECKS); do echo "$$level $$name $$check"; done; \
	done | xargs -P $(METAL_CHECK_JOBS) -L 1 sh -c 'signoff run signoff/$$0_metal_eco.toml -D change=$$1 --only $$2 \
	    --out build/metal_eco/$$0/$$1/signoff/$$2 -j 2 > build/metal_eco/$$0/$$1/logs/signoff_$$2.log 2>&1; \
	    $(METAL_PRUNE_CHECK) build/metal_eco/$$0/$$1/signoff/$$2; true'; \
	for run in $(METAL_RUNS); do \
	    level=$${run%%:*}; name=$$(echo $${run##*:} | sed 's/+/_then_/'); \
	    for check in $(METAL_CHECKS); do \
	        log=build/metal_eco/$$level/$$name/logs/signoff_$$check.log; \
	        verdict=$$(grep -E '^(PASS|FAIL|OPEN|N/A) ' $$log | head -1 || true); \
	        grep -q -E '^SIGNOFF (PARTIAL|OPEN)' $$log || verdict="FAIL  $$check: no partial verdict"; \
	        echo "$$level $$name $${verdict:-FAIL  $$check: no verdict}"; \
	    done; \
	done | tee build/metal_eco/runs.txt; \
	grep -q -E '^\S+ \S+ FAIL' build/metal_eco/runs.txt && status=1; \
	for run in $(METAL_RUNS); do \
	    level=$${run%%:*}; name=$$(echo $${run##*:} | sed 's/+/_then_/'); folder=build/metal_eco/$$level/$$name; \
	    prefix=$$(case $$level in mianus_rans_crc) echo crc-;; mianus_rans_fast) echo fast-;; esac); \
	    $(MAKE) $${prefix}check-current-density DENSITY_CONFIG=signoff/$${level}_metal_eco.toml DENSITY_OUT=$$folder/current_density \
	        DENSITY_OPTIONS="--def $$folder/final.def --spef $$folder/signoff/parasitics/parasitics/ss_100C_1v60.spef \
	        --release-def $$(case $$level in mianus_rans_crc) echo $(CRC_DIR);; mianus_rans_fast) echo $(FAST_DIR);; *) echo build;; esac)/flow/final.def \
	        --new-rate $(METAL_NEW_RATE)" > $$folder/logs/current_density.log 2>&1 || status=1; \
	    echo "$$level $$name $$(grep -h '^CURRENT DENSITY' $$folder/logs/current_density.log || echo 'CURRENT DENSITY FAIL: no verdict')" \
	        | tee -a build/metal_eco/current_density.txt; \
	    $(MAKE) $${prefix}check-crosstalk CROSSTALK_DEF=$$folder/final.def CROSSTALK_OUT=$$folder/crosstalk \
	        CROSSTALK_OPTIONS=--prune > $$folder/logs/crosstalk.log 2>&1 || status=1; \
	    echo "$$level $$name $$(grep -h '^CROSSTALK' $$folder/logs/crosstalk.log || echo 'CROSSTALK FAIL: no verdict')" \
	        | tee -a build/metal_eco/crosstalk.txt; \
	    $(METAL_PRUNE_RUN) $$folder; \
	done; \
	$(MAKE) metal-eco-stop METAL_STOP_STAGE=metal-eco ECO_CHANGE=$(METAL_STOP_CHANGE) || status=1; \
	$(MAKE) metal-eco-stop METAL_STOP_STAGE=metal-eco ECO_CHANGE=$(METAL_CLOCK_STOP_CHANGE) METAL_STOP_MESSAGE='$(METAL_CLOCK_STOP_MESSAGE)' || status=1; \
	exit $$status

.DEFAULT_GOAL := $(metal_eco_goal)
