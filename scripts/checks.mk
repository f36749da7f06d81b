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

.PHONY: scan-shift clock-report four-state sram-clock check-spares check-spares-bad endpoint-classes \
    check-current-density check-current-density-bad check-current-density-cases device-tables \
    check-crosstalk check-crosstalk-bad check-crosstalk-cases check-write-side check-write-side-bad bench

scan-shift: $(CHECK_NETLIST) $(SRAM_LEF) scripts/scan_shift.py
	python3 scripts/scan_shift.py $< $(CHECK_LEFS) --simulator $(SCAN_SIMULATOR) --build $(CHECK_BUILD)/scan

clock-report: $(CHECK_DEF) $(CHECK_SPEF_FILES) $(SRAM_LIB) $(SRAM_LEF) scripts/clock_report.py scripts/clock_report.tcl
	python3 scripts/clock_report.py $< $(CHECK_LEFS) --macro-lib $(SRAM_LIB) $(addprefix --spef ,$(CHECK_SPEF)) \
	    --rc $(PLATFORM_DIR)/setRC.tcl --build $(CHECK_BUILD)/clock

four-state:
	tb/run_bench.sh --four-state $(FOUR_STATE_RUN)

# Each lane's gated P3 and P4 clocks against the ends of P3 and P4 of an active lane, by a checker
# bound into every lane, which sign-off's bench cannot hold since it names nets inside the design.
# The same bench must fail on a copy of the RTL whose lane 2 holds the P4 gate's enable at 1.
PROBE_BENCH := tb/mianus_rans_tb.sv tb/phase_clock_check.sv
# The project's whole bench: every run, the five-lane build and the 10.0 ns runs among them, of
# which sign-off's bench takes at most twelve.
bench:
	BENCH_BUILD=$(CHECK_BUILD)/bench RTL_FILES="$(RTL_FILES)" BENCH_FILES="$(BENCH_FILES)" tb/run_bench.sh

bench-probes:
	BENCH_FILES="$(PROBE_BENCH)" BENCH_BUILD=$(CHECK_BUILD)/bench_probes tb/run_bench.sh

bench-probes-bad:
	rm -rf $(CHECK_BUILD)/bench_probes_bad
	mkdir -p $(CHECK_BUILD)/bench_probes_bad/rtl
	cp rtl/*.sv $(CHECK_BUILD)/bench_probes_bad/rtl/
	sed -i '/u_symbol_gate/,/gated_clock/s/(phase\[4\] & active)/((LANE_INDEX == 2) ? 1'"'"'b1 : phase[4] \& active)/' \
	    $(CHECK_BUILD)/bench_probes_bad/rtl/lane.sv
	grep -q "LANE_INDEX == 2) ? 1'b1" $(CHECK_BUILD)/bench_probes_bad/rtl/lane.sv
	status=0; BENCH_FILES="$(PROBE_BENCH)" RTL_FILES="$$(ls $(CHECK_BUILD)/bench_probes_bad/rtl/*.sv)" \
	    BENCH_BUILD=$(CHECK_BUILD)/bench_probes_bad/tb tb/run_bench.sh workload > $(CHECK_BUILD)/bench_probes_bad/bench.txt \
	    || status=$$?; cat $(CHECK_BUILD)/bench_probes_bad/bench.txt; \
	    test $$status -ne 0 && grep -q 'g_lane\[2\]\.u_lane\.u_phase_clock_check P3 .* P4 registers 1 against 0' \
	    $(CHECK_BUILD)/bench_probes_bad/tb/run.workload.log \
	    || { echo "bench: the probe does not catch lane 2's P4 gate held open"; exit 1; }
	@echo "bench: the probe fails as it must on lane 2's P4 gate held open"

# Each SRAM bank's clock pulses against the cycles that select it, on the RTL at the level's period.
sram-clock:
	SRAM_CLOCK_BUILD=$(CHECK_BUILD)/sram_clock scripts/sram_clock_bench.sh $(or $(CORE_PERIOD),12.0)

# INPUT FIFO WRITE SIDE
# A register of the parser_clk side without asynchronous reset or set, and a clock gate on
# parser_clk, may decide only from registers that change at parser_clk edges alone. Only the
# named samplers may read a reset port or a register that a reset changes at once.
WRITE_SIDE_SAMPLERS := u_input_fifo.beat_taken u_input_fifo.clearing u_input_fifo.running u_input_fifo.reset_seen \
    u_input_fifo.core_stop
WRITE_SIDE_CASE := tests/cases/write_side/torn_input_fifo.sv
WRITE_SIDE_COMMAND = python3 scripts/write_side_check.py --top $(TOP) --clock parser_clk --reset parser_rst_n \
    --reset core_rst_n --threads 4

check-write-side: scripts/write_side_check.py
	$(WRITE_SIDE_COMMAND) $(addprefix --sampler ,$(WRITE_SIDE_SAMPLERS)) --build $(CHECK_BUILD)/write_side $(RTL_FILES)

# The check must fail on the input FIFO of release 1.8, without samplers and without errors, on
# the write pointer and on each entry's clock gate and mark bit.
WRITE_SIDE_BAD := $(CHECK_BUILD)/write_side_bad
check-write-side-bad: scripts/write_side_check.py
	@mkdir -p $(WRITE_SIDE_BAD)
	status=0; $(WRITE_SIDE_COMMAND) --build $(WRITE_SIDE_BAD) $(filter-out %/input_fifo.sv,$(RTL_FILES)) $(WRITE_SIDE_CASE) \
	    > $(WRITE_SIDE_BAD)/report.txt || status=$$?; cat $(WRITE_SIDE_BAD)/report.txt; \
	    test $$status -eq 1 && grep -q -E '^WRITE SIDE FAIL: [0-9]+ of [0-9]+ endpoints .*, 0 errors$$' $(WRITE_SIDE_BAD)/report.txt \
	    && grep -q -E '^FAIL register u_input_fifo\.write_pointer\[[0-4]\] D reaches ' $(WRITE_SIDE_BAD)/report.txt \
	    && test $$(grep -c -E '^FAIL gate u_input_fifo\.g_entry\[[0-9]+\]\.u_entry_gate\.u_cell GATE reaches ' \
	    $(WRITE_SIDE_BAD)/report.txt) -eq 16 \
	    && test $$(grep -c -E '^FAIL register u_input_fifo\.g_entry\[[0-9]+\]\.storage\[33\] D reaches ' \
	    $(WRITE_SIDE_BAD)/report.txt) -eq 16 \
	    || { echo "write side: the torn case gave exit $$status without the pointer, 16 gates and 16 marks"; exit 1; }
	@echo "write side: fails as it must on the torn case"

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

# CURRENT DENSITY
# The supply and signal nets of a routed layout against the kit's limits, at the supply, junction
# temperature and rates that the specification derives in its section Current density. It reads
# the workload activity and the slow-corner extraction of the layout's sign-off run, and writes
# its own analysis of the supply nets at that corner.
KIT_TECH_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
HOT_LIB := $(CELL_KIT)/lib/sky130_fd_sc_hd__ff_100C_1v95.lib
DENSITY_RUN ?= build/signoff/$(LEVEL)
DENSITY_CONFIG ?= signoff/$(LEVEL).toml
DENSITY_OUT ?= $(CHECK_BUILD)/current_density
DENSITY_OPTIONS ?=
DENSITY_CONDITIONS := --volts 1.95 --junction 100 --rated 90 --activation 0.9 --exponent 2 --nominal-volts 1.80 \
    --shift-rate 2.5e7 --idle-rate 1e8
DENSITY_COMMAND = python3 scripts/current_density.py --run $(DENSITY_RUN) --config $(DENSITY_CONFIG) $(CHECK_LEFS) \
    --kit-lef $(KIT_TECH_LEF) --lib $(HOT_LIB) --lib $(SRAM_LIB) --sdc constraints/func.sdc $(DENSITY_CONDITIONS)

check-current-density: $(SRAM_LIB) $(SRAM_LEF) scripts/current_density.py scripts/current_density.tcl
	$(DENSITY_COMMAND) $(DENSITY_OPTIONS) --out $(DENSITY_OUT)

# The check must fail on a copy of the layout where one SRAM's supply rails join the straps by a
# single cut each, and on its own signal table where the core_clk trunk carries 1 pF under a
# 0.1 ns edge at minimum width.
DENSITY_SRAM := g_lane\\\[1\\\].u_lane.u_frequency_bank.u_macro
DENSITY_TRUNK := clknet_0_core_clk

define density_case
	status=0; $(DENSITY_COMMAND) $(2) --out $(DENSITY_OUT)_$(1) > $(DENSITY_OUT)_$(1).txt || status=$$?; \
	    tail -n 1 $(DENSITY_OUT)_$(1).txt; \
	    test $$status -eq 1 && grep -q -E '$(3)' $(DENSITY_OUT)_$(1).txt \
	    || { echo "current density: the case $(1) gave exit $$status without '$(3)'"; exit 1; }
	@echo "current density: fails as it must on the case $(1)"
endef

check-current-density-bad: $(SRAM_LIB) $(SRAM_LEF) scripts/current_density.py scripts/current_density.tcl
	@test -f $(DENSITY_OUT)/nets.tsv || { echo "current density: run check-current-density first"; exit 1; }
	rm -rf $(DENSITY_OUT)_sram_cuts $(DENSITY_OUT)_clock_trunk
	mkdir -p $(DENSITY_OUT)_sram_cuts $(DENSITY_OUT)_clock_trunk
	python3 scripts/current_density_cases.py sram-cuts $(DENSITY_RUN)/layout/final.def $(DENSITY_SRAM) --lef $(SRAM_LEF) \
	    $(DENSITY_OUT)_sram_cuts/final.def
	$(call density_case,sram_cuts,--def $(DENSITY_OUT)_sram_cuts/final.def,^OVER .* via4 .* net VDD at)
	python3 scripts/current_density_cases.py over-inside $(DENSITY_OUT)_sram_cuts.txt $(DENSITY_OUT)_sram_cuts/final.box
	cp $(DENSITY_OUT)/VDD.current.csv $(DENSITY_OUT)/VSS.current.csv $(DENSITY_OUT)_clock_trunk/
	python3 scripts/current_density_cases.py clock-trunk $(DENSITY_OUT)/nets.tsv $(DENSITY_TRUNK) \
	    $(DENSITY_OUT)_clock_trunk/nets.tsv
	$(call density_case,clock_trunk,--reuse,^OVER .* rms against .* met[12] 0.14 um net $(DENSITY_TRUNK) )

# The judgement alone on a small hand-written layout with the analysis's files given: one case
# within the limits must pass, the same with 2 mA through a single via4 cut and a 1 pF clock net
# must fail on both, and the first with a feed point off its strap must fail on that feed.
DENSITY_CASES := tests/cases/current_density
DENSITY_CASE_COMMAND = python3 scripts/current_density.py --reuse --run $(DENSITY_CASES) --config $(DENSITY_CASES)/config.toml \
    --def $(DENSITY_CASES)/layout.def --lef $(TECH_LEF) --lef $(CELL_LEF) --kit-lef $(KIT_TECH_LEF) --lib $(HOT_LIB) \
    --sdc constraints/func.sdc $(DENSITY_CONDITIONS)

check-current-density-cases: scripts/current_density.py
	rm -rf $(CHECK_BUILD)/density_cases
	mkdir -p $(CHECK_BUILD)/density_cases
	cp -r $(DENSITY_CASES)/within $(DENSITY_CASES)/over $(CHECK_BUILD)/density_cases/
	cp -r $(DENSITY_CASES)/within $(CHECK_BUILD)/density_cases/dead_feed
	$(DENSITY_CASE_COMMAND) --out $(CHECK_BUILD)/density_cases/within | tail -n 1
	status=0; $(DENSITY_CASE_COMMAND) --out $(CHECK_BUILD)/density_cases/over > $(CHECK_BUILD)/density_cases/over.txt || status=$$?; \
	    grep -E '^OVER' $(CHECK_BUILD)/density_cases/over.txt || true; \
	    test $$status -eq 1 && grep -q -E '^OVER .* via4 1 cuts net VSS' $(CHECK_BUILD)/density_cases/over.txt \
	    && grep -q -E '^OVER .* rms against .* net trunk ' $(CHECK_BUILD)/density_cases/over.txt \
	    || { echo "current density: the case over gave exit $$status without both misses"; exit 1; }
	@echo "current density: fails as it must on the case over"
	status=0; $(DENSITY_CASE_COMMAND:$(DENSITY_CASES)/config.toml=$(DENSITY_CASES)/dead_feed.toml) \
	    --out $(CHECK_BUILD)/density_cases/dead_feed > $(CHECK_BUILD)/density_cases/dead_feed.txt || status=$$?; \
	    tail -n 1 $(CHECK_BUILD)/density_cases/dead_feed.txt; \
	    test $$status -eq 1 && grep -q 'VSS: the feed point met5 (11.0, 70.0) takes 0.0000 mA' $(CHECK_BUILD)/density_cases/dead_feed.txt \
	    || { echo "current density: the case dead_feed gave exit $$status without the dead feed"; exit 1; }
	@echo "current density: fails as it must on the case dead_feed"

# CROSSTALK
# Delay and glitch analysis of coupling on a routed layout, as the specification derives it in its
# section Signal integrity: its own extraction with every coupling kept, timing of both modes at the
# three corners with switch factors from the edges where timing windows overlap, and the glitch on
# every quiet net, screened by a bound or simulated with its neighbours aligned in their windows,
# against what its receivers tolerate at its width, from the kit's device models. A failing item
# stands open where signoff/pending lists it under the level's key.
KIT_SRAM_LIB := $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib
TYPICAL_LIB := $(CELL_KIT)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
RC_NOM_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
CROSSTALK_DEF ?= $(FLOW_DIR)/final.def
CROSSTALK_NETLIST ?= $(FLOW_DIR)/final.v
CROSSTALK_OUT ?= $(CHECK_BUILD)/crosstalk
CROSSTALK_OPTIONS ?= --stale
CROSSTALK_KEY = crosstalk$(if $(filter-out $(TOP),$(LEVEL)),_$(LEVEL))
NOISE_MARGINS := signoff/devices/noise_margins.tsv
NOISE_IMMUNITY ?= signoff/devices/noise_immunity.tsv
HOLDING := signoff/devices/holding_resistance.tsv
DEVICE_CORNERS := --corner ss:100:1.60 --corner ff:-40:1.95
CROSSTALK_CORNERS = --corner ss_100C_1v60:slow:$(SLOW_LIB):1.60 --corner tt_025C_1v80:typical:$(TYPICAL_LIB):1.80 \
    --corner ff_n40C_1v95:fast:$(FAST_LIB):1.95 --rules-max $(RC_MAX_RULES) --rules-min $(RC_MIN_RULES)
# The SRAM's delays are 1.95 times its typical view's at ss (constraints/margins.sdc), and so is the
# resistance that holds its outputs.
CROSSTALK_CONDITIONS := --glitch-corner ss_100C_1v60 --glitch-corner ff_n40C_1v95 --macro-scale ss_100C_1v60=1.95 \
    --threshold 0.0 --ramp-factor 0.8 --victim-ramp-factor 0.6 --port-driver sky130_fd_sc_hd__buf_4/X
# Windows are on core_clk's cycle. The input stream's ports and everything that parser_clk's registers
# reach get none. Each window is widened by the setup uncertainty, and setup is given back the
# tree's share of the derates in constraints/margins.sdc. The SRAMs launch read data on the falling
# edge, so both edges of their clock nets count.
CROSSTALK_WINDOWS := --clock core_clk --foreign-port 's_axis_*' --window-margin 0.36 --derate 0.95:1.05 \
    --macro-clock-pin clk0 --macro-clock-pin clk1
# Six timing sessions of two threads each, and twelve solver processes.
CROSSTALK_THREADS := --jobs 6 --threads 2 --simulation-jobs 12
CROSSTALK_COMMAND = python3 scripts/crosstalk.py --def $(CROSSTALK_DEF) $(CHECK_LEFS) --kit-lef $(KIT_TECH_LEF) \
    $(CROSSTALK_CORNERS) --macro-lib $(KIT_SRAM_LIB) --mode func:constraints/func.sdc --mode shift:constraints/shift.sdc \
    --var CORE_PERIOD=$(CORE_PERIOD) --margins $(NOISE_MARGINS) --immunity $(NOISE_IMMUNITY) --holding $(HOLDING) \
    $(CROSSTALK_CONDITIONS) $(CROSSTALK_WINDOWS) $(CROSSTALK_THREADS)

# COMPARISON WITH A FULL SIMULATION
# The worst glitch of each class and twenty nets drawn from each class, and the three worst setup
# and hold paths of the check's final timing at ss in mode func, whole and stage by stage with the
# launch and capture branches of the tree, each simulated in ngspice with every coupled neighbour's
# wires and every switching neighbour's driver at transistor level. The check's figure must be at
# or above the simulation's on every one.
COMPARE_OUT ?= $(CROSSTALK_OUT)/compare
COMPARE_JOBS ?= 8
COMPARE_WINDOWS = $(filter --clock% --foreign-port% --window-margin% --macro-clock-pin% clk% core_clk 's_axis_*' 0.36,$(CROSSTALK_WINDOWS))
crosstalk-compare: scripts/crosstalk_compare.py scripts/crosstalk_validation.py
	@test -f $(CROSSTALK_OUT)/report.txt || { echo "crosstalk: run check-crosstalk first"; exit 1; }
	mkdir -p $(COMPARE_OUT)
	python3 scripts/crosstalk_compare.py glitches --check $(CROSSTALK_OUT) --spef $(CROSSTALK_OUT)/max/extracted.spef \
	    --out $(COMPARE_OUT)/glitch_rows.tsv $(COMPARE_WINDOWS)
	python3 scripts/crosstalk_compare.py paths --check $(CROSSTALK_OUT) --spef $(CROSSTALK_OUT)/max/extracted.spef \
	    --paths $(CROSSTALK_OUT)/ss_100C_1v60/func --delays $(CROSSTALK_OUT)/ss_100C_1v60/delays.tsv \
	    --out $(COMPARE_OUT)/stages.tsv $(COMPARE_WINDOWS)
	python3 scripts/crosstalk_validation.py --glitches $(COMPARE_OUT)/glitch_rows.tsv --stages $(COMPARE_OUT)/stages.tsv \
	    --out $(COMPARE_OUT) --spef $(CROSSTALK_OUT)/max/extracted.spef --netlist $(CROSSTALK_NETLIST) --timing $(CROSSTALK_OUT) \
	    --holding $(HOLDING) --sram-lib $(KIT_SRAM_LIB) --build $(CHECK_BUILD)/crosstalk_validation --jobs $(COMPARE_JOBS)

# The check's linear driver against the cell's netlist in the check's own circuit, for the largest
# late changes, small drivers and the worst setup path's tree at ss in func.
driver-compare: scripts/driver_comparison.py
	@test -f $(CROSSTALK_OUT)/report.txt || { echo "crosstalk: run check-crosstalk first"; exit 1; }
	mkdir -p $(COMPARE_OUT)
	python3 scripts/driver_comparison.py --check $(CROSSTALK_OUT) --out $(COMPARE_OUT)/driver_comparison.tsv \
	    --build $(CHECK_BUILD)/driver_comparison --netlist $(CROSSTALK_NETLIST) --layout $(CROSSTALK_DEF) \
	    --net net9149 --net net3053 --net clknet_0_core_clk:rise --net clknet_0_core_clk:fall \
	    --net clknet_2_1_0_core_clk:rise --net clknet_3_1__f_core_clk:rise --sets 3 --jobs 6

# DEVICE TABLES
# The noise margins and the noise immunity of every input pin that the three levels connect, with
# the SRAM's pins taken from its own netlist, and the small case's receivers; the holding resistance
# of every output pin of the cells that the three levels use, the spares and the small case's. All
# come from the kit's device models at the glitch corners. The resistance is taken at the largest
# margin's distance from the rail. The tables are committed; the check fails on a pin that they lack,
# and make device-tables writes them again.
DEVICE_NETLISTS = build/flow/final.v build/crc/flow/final.v build/fast/flow/final.v
DEVICE_BUILD ?= $(CHECK_BUILD)/devices
SRAM_SPICE := $(SRAM_KIT)/spice/$(SRAM).spice
MARGIN_RECEIVERS := $(addprefix --pair sky130_fd_sc_hd__,inv_1:A nand2_1:A nand3_1:A nand4_1:A nand4_1:D nor2_1:A \
    nor3_1:A nor4_1:A nor4_1:D a2111oi_0:A1 a2111oi_0:D1 o2111ai_1:A1 o2111ai_1:D1 dfxtp_1:D dfxtp_1:CLK dfrtp_1:D \
    dfrtp_1:CLK dfrtp_1:RESET_B buf_1:A buf_2:A buf_8:A)
# A spare's output drives nothing until a metal-only change uses it.
SPARE_DRIVERS := $(addprefix --pair sky130_fd_sc_hd__,inv_1:Y inv_2:Y nand2_1:Y nand2_2:Y nor2_1:Y nor2_2:Y a21o_2:X \
    xor2_2:X mux2_2:X sdfrtp_1:Q sdfstp_1:Q buf_2:X buf_8:X dlygate4sd3_1:X dfxtp_1:Q dfrtp_1:Q buf_1:X buf_4:X)

device-tables: scripts/noise_margin.py scripts/noise_immunity.py scripts/holding_resistance.py
	mkdir -p signoff/devices $(DEVICE_BUILD)
	python3 scripts/noise_margin.py $(addprefix --netlist ,$(DEVICE_NETLISTS)) --macro $(SRAM_SPICE) \
	    $(MARGIN_RECEIVERS) $(DEVICE_CORNERS) --jobs 4 --build $(DEVICE_BUILD)/margin --out $(NOISE_MARGINS)
	python3 scripts/noise_immunity.py --margins $(NOISE_MARGINS) --macro $(SRAM_SPICE) $(DEVICE_CORNERS) \
	    --jobs 4 --build $(DEVICE_BUILD)/immunity --out $(NOISE_IMMUNITY)
	python3 scripts/holding_resistance.py $(addprefix --netlist ,$(DEVICE_NETLISTS)) $(SPARE_DRIVERS) $(DEVICE_CORNERS) \
	    --jobs 4 --build $(DEVICE_BUILD)/holding $$(python3 scripts/crosstalk.py --largest-margins $(NOISE_MARGINS)) \
	    --out $(HOLDING)

check-crosstalk: $(KIT_SRAM_LIB) $(SRAM_LEF) scripts/crosstalk.py scripts/crosstalk.tcl
	$(CROSSTALK_COMMAND) --pending signoff/pending --key $(CROSSTALK_KEY) $(CROSSTALK_OPTIONS) --out $(CROSSTALK_OUT)

# The check must fail on a copy of its inputs where 0.4 pF joins an address net of lane 1's
# frequency bank, on the sign-off run's worst setup path, to the core_clk trunk, and 0.4 pF joins the
# enable of lane 1's slot bank clock gate to the same trunk. Without the pending list, the first must
# be among the most coupled nets of a setup path below the plain check's worst, and the second's
# glitch must go over its margin.
CROSSTALK_PATH_PIN := g_lane[1].u_lane.u_frequency_bank.u_macro/addr0[2]
CROSSTALK_STATE_PIN := g_lane[1].u_lane.u_slot_bank.u_clock_gate.u_cell/GATE
CROSSTALK_AGGRESSOR_PIN := clkbuf_0_core_clk/X

check-crosstalk-bad: scripts/crosstalk.py scripts/crosstalk.tcl scripts/crosstalk_cases.py
	@test -f $(CROSSTALK_OUT)/report.txt || { echo "crosstalk: run check-crosstalk first"; exit 1; }
	status=0; $(CROSSTALK_COMMAND) --prune --out $(CROSSTALK_OUT)_coupled \
	    --add-coupling '$(CROSSTALK_PATH_PIN)' $(CROSSTALK_AGGRESSOR_PIN) 400 \
	    --add-coupling '$(CROSSTALK_STATE_PIN)' $(CROSSTALK_AGGRESSOR_PIN) 400 \
	    > $(CROSSTALK_OUT)_coupled.txt || status=$$?; tail -n 1 $(CROSSTALK_OUT)_coupled.txt; \
	    test $$status -eq 1 && python3 scripts/crosstalk_cases.py coupled $(CROSSTALK_OUT)/report.txt $(CROSSTALK_OUT)_coupled.txt \
	    || { echo "crosstalk: the coupled case gave exit $$status without both misses"; exit 1; }
	@echo "crosstalk: fails as it must on the coupled case"

# The judgement on a small hand-written layout with its parasitics given: with 1 fF between a weak
# driver's data net, a reset net and a strong neighbour it must pass, and with 150 fF it must fail
# on setup and on the reset net's glitch.
CROSSTALK_CASES := tests/cases/crosstalk
CROSSTALK_CASE_PAIRS := $(addprefix --pair sky130_fd_sc_hd__,dfxtp_1:D dfxtp_1:CLK dfrtp_1:D dfrtp_1:CLK dfrtp_1:RESET_B \
    inv_1:A buf_1:A buf_2:A buf_8:A)
CROSSTALK_CASE_DRIVERS := $(addprefix --pair sky130_fd_sc_hd__,dfxtp_1:Q dfrtp_1:Q inv_1:Y buf_1:X buf_2:X buf_4:X buf_8:X)
CROSSTALK_CASE_COMMAND = python3 scripts/crosstalk.py --def $(CROSSTALK_CASES)/layout.def --lef $(TECH_LEF) --lef $(CELL_LEF) \
    --kit-lef $(KIT_TECH_LEF) --corner ss_100C_1v60:slow:$(SLOW_LIB):1.60 --corner ff_n40C_1v95:fast:$(FAST_LIB):1.95 \
    --rules-max $(RC_MAX_RULES) --rules-min $(RC_MIN_RULES) --mode func:$(CROSSTALK_CASES)/case.sdc \
    --margins $(NOISE_MARGINS) --immunity $(NOISE_IMMUNITY) --holding $(HOLDING) \
    $(CROSSTALK_CONDITIONS) --clock clk --window-margin 0.05 --derate 0.95:1.05 \
    --spef max=$(CHECK_BUILD)/crosstalk_cases/parasitics.spef --spef min=$(CHECK_BUILD)/crosstalk_cases/parasitics.spef

# The case floating leaves the reset pin without a wire to its driver, so the solver must refuse the
# reset net's network and stop the check.
# The case over must miss setup on the victim, whose aggressor switches within its window, and put
# a simulated glitch on the reset net over the height that the reset pin tolerates at its width.
# The toggle input's net switches late in the cycle (case_apart.sdc), outside the victim's window,
# so its switch factor stays 1 and setup passes with the factors. The victim's slow edge still runs
# when it switches, so the waveform change must take setup below zero: the factors are no bound.
# The same input taken as another clock's gets no window at all.
# The aggressor's buf_8 edge is several times faster than the weak victim's, so its switch factor is
# near three: the coupling below passes setup at a fixed factor of two and must miss with the edges.
# With the toggle input's late windows, 20 fF from that neighbour takes the path below zero with the
# switch factors, and the waveform change on the victim (0.48 ns) must keep it there.
CROSSTALK_APART_FF := 17
CROSSTALK_FASTER_FF := 60
CROSSTALK_WAVEFORM_FF := 20

check-crosstalk-cases: scripts/crosstalk.py scripts/crosstalk.tcl scripts/crosstalk_cases.py
	rm -rf $(CHECK_BUILD)/crosstalk_cases
	mkdir -p $(CHECK_BUILD)/crosstalk_cases
	python3 scripts/crosstalk_cases.py spef $(CROSSTALK_CASES)/nets.toml $(CHECK_BUILD)/crosstalk_cases/parasitics.spef
	$(CROSSTALK_CASE_COMMAND) --out $(CHECK_BUILD)/crosstalk_cases/within | tail -n 1
	status=0; $(CROSSTALK_CASE_COMMAND) --out $(CHECK_BUILD)/crosstalk_cases/over \
	    --add-coupling victim aggressor 150 --add-coupling reset aggressor 150 \
	    > $(CHECK_BUILD)/crosstalk_cases/over.txt || status=$$?; tail -n 1 $(CHECK_BUILD)/crosstalk_cases/over.txt; \
	    test $$status -eq 1 && grep -q -E '^MISS setup' $(CHECK_BUILD)/crosstalk_cases/over.txt \
	    && grep -q -E '^OVER .* ns wide against .*\(simulated\)  net reset \(reset' $(CHECK_BUILD)/crosstalk_cases/over.txt \
	    || { echo "crosstalk: the case over gave exit $$status without both misses"; exit 1; }
	@echo "crosstalk: fails as it must on the case over"
	grep -v -E '^(\[\[coupling\]\]|nets = |pf = )' $(CROSSTALK_CASES)/nets.toml > $(CHECK_BUILD)/crosstalk_cases/uncoupled.toml
	python3 scripts/crosstalk_cases.py spef $(CHECK_BUILD)/crosstalk_cases/uncoupled.toml $(CHECK_BUILD)/crosstalk_cases/uncoupled.spef
	status=0; $(CROSSTALK_CASE_COMMAND:parasitics.spef=uncoupled.spef) --out $(CHECK_BUILD)/crosstalk_cases/uncoupled \
	    > $(CHECK_BUILD)/crosstalk_cases/uncoupled.txt || status=$$?; tail -n 2 $(CHECK_BUILD)/crosstalk_cases/uncoupled.txt; \
	    test $$status -eq 1 && grep -q 'holds no coupling capacitance' $(CHECK_BUILD)/crosstalk_cases/uncoupled.txt \
	    || { echo "crosstalk: the case uncoupled gave exit $$status without naming the missing coupling"; exit 1; }
	@echo "crosstalk: fails as it must on the case uncoupled"
	status=0; $(CROSSTALK_CASE_COMMAND:case.sdc=case_apart.sdc) --out $(CHECK_BUILD)/crosstalk_cases/apart \
	    --add-coupling victim toggle_in $(CROSSTALK_APART_FF) > $(CHECK_BUILD)/crosstalk_cases/apart.txt || status=$$?; \
	    tail -n 1 $(CHECK_BUILD)/crosstalk_cases/apart.txt; \
	    test $$status -eq 1 && grep -q -E '^MISS setup' $(CHECK_BUILD)/crosstalk_cases/apart.txt \
	    && grep -q -E 'switch factors alone: setup \+' $(CHECK_BUILD)/crosstalk_cases/apart.txt \
	    || { echo "crosstalk: the case apart gave exit $$status without a setup miss after the factors passed"; exit 1; }
	@echo "crosstalk: fails as it must on the case apart"
	status=0; $(CROSSTALK_CASE_COMMAND:case.sdc=case_apart.sdc) --out $(CHECK_BUILD)/crosstalk_cases/foreign \
	    --add-coupling victim toggle_in $(CROSSTALK_APART_FF) --foreign-port toggle_in \
	    > $(CHECK_BUILD)/crosstalk_cases/foreign.txt || status=$$?; tail -n 1 $(CHECK_BUILD)/crosstalk_cases/foreign.txt; \
	    test $$status -eq 1 && grep -q -E '^MISS setup' $(CHECK_BUILD)/crosstalk_cases/foreign.txt \
	    || { echo "crosstalk: the case foreign gave exit $$status without a setup miss"; exit 1; }
	@echo "crosstalk: fails as it must on the case foreign"
	status=0; $(CROSSTALK_CASE_COMMAND) --out $(CHECK_BUILD)/crosstalk_cases/twice --fixed-factor 2 \
	    --add-coupling victim aggressor $(CROSSTALK_FASTER_FF) > $(CHECK_BUILD)/crosstalk_cases/twice.txt || status=$$?; \
	    tail -n 1 $(CHECK_BUILD)/crosstalk_cases/twice.txt; grep -q -E '^PASS setup' $(CHECK_BUILD)/crosstalk_cases/twice.txt \
	    || { echo "crosstalk: the case faster does not pass setup at a fixed factor of two"; exit 1; }
	status=0; $(CROSSTALK_CASE_COMMAND) --out $(CHECK_BUILD)/crosstalk_cases/faster \
	    --add-coupling victim aggressor $(CROSSTALK_FASTER_FF) > $(CHECK_BUILD)/crosstalk_cases/faster.txt || status=$$?; \
	    tail -n 1 $(CHECK_BUILD)/crosstalk_cases/faster.txt; \
	    test $$status -eq 1 && grep -q -E '^MISS setup' $(CHECK_BUILD)/crosstalk_cases/faster.txt \
	    || { echo "crosstalk: the case faster gave exit $$status without a setup miss"; exit 1; }
	@echo "crosstalk: fails as it must on the case faster"
	status=0; $(CROSSTALK_CASE_COMMAND:case.sdc=case_apart.sdc) --out $(CHECK_BUILD)/crosstalk_cases/waveform \
	    --add-coupling victim aggressor $(CROSSTALK_WAVEFORM_FF) > $(CHECK_BUILD)/crosstalk_cases/waveform.txt || status=$$?; \
	    tail -n 1 $(CHECK_BUILD)/crosstalk_cases/waveform.txt; \
	    test $$status -eq 1 && grep -q -E '^MISS setup' $(CHECK_BUILD)/crosstalk_cases/waveform.txt \
	    && grep -q -E 'switch factors alone: setup -' $(CHECK_BUILD)/crosstalk_cases/waveform.txt \
	    && grep -q -E 'waveform changes on [1-9][0-9]* nets' $(CHECK_BUILD)/crosstalk_cases/waveform.txt \
	    || { echo "crosstalk: the case waveform gave exit $$status without a setup miss after waveform changes"; exit 1; }
	@echo "crosstalk: fails as it must on the case waveform"
	grep -v 'reset:2 capture:RESET_B' $(CHECK_BUILD)/crosstalk_cases/parasitics.spef > $(CHECK_BUILD)/crosstalk_cases/floating.spef
	status=0; $(CROSSTALK_CASE_COMMAND:parasitics.spef=floating.spef) --out $(CHECK_BUILD)/crosstalk_cases/floating \
	    --add-coupling reset aggressor 150 > $(CHECK_BUILD)/crosstalk_cases/floating.txt || status=$$?; \
	    tail -n 2 $(CHECK_BUILD)/crosstalk_cases/floating.txt; \
	    test $$status -eq 1 && grep -q 'so it floats' $(CHECK_BUILD)/crosstalk_cases/floating.txt \
	    || { echo "crosstalk: the case floating gave exit $$status without naming the floating receiver"; exit 1; }
	@echo "crosstalk: fails as it must on the case floating"

# SETUP ENDPOINTS BY CLASS
# The endpoints of a stage from placement to global routing below CLASS_SLACK, by kind of path.
CLASS_STAGE ?= 11_global_route
CLASS_SLACK ?= 0.0

endpoint-classes: $(FLOW_DIR)/$(CLASS_STAGE).odb scripts/endpoint_classes.tcl
	@mkdir -p $(FLOW_DIR)/reports $(FLOW_DIR)/logs
	CLASS_STAGE=$(CLASS_STAGE) CLASS_SLACK=$(CLASS_SLACK) CLASS_OUT=$(FLOW_DIR)/reports/classes_$(CLASS_STAGE).txt \
	    $(ROUTE) -log $(FLOW_DIR)/logs/classes_$(CLASS_STAGE).log scripts/endpoint_classes.tcl

.DEFAULT_GOAL := $(checks_goal)
