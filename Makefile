DESIGN = saluzzo_icp
BUILD ?= build
THREADS ?= 8
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
export BUILD THREADS PLATFORM_DIR

include tools/tools.mk
export FLOW_HOOKS

SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
# Checks that CI runs on the sources; mutants and coverage join as the testbench matures
CI_CHECKS ?= lock,design,bench,coverage,mutants

SYNTH_DIR = $(BUILD)/synth
PNR_DIR = $(BUILD)/pnr
LOG_DIR = $(BUILD)/logs
STAMP_DIR = $(BUILD)/stamps
NETLIST = $(SYNTH_DIR)/$(DESIGN).v
# The release is the 1.1 GHz grade (GRADE=fast), which takes its own functional constraints and
# release 1.2's pin assignment. GRADE= selects the 1.0 GHz constraints and pins placed by the flow,
# as release 1.2's build did; no release is built that way here.
GRADE ?= fast
export GRADE
ifeq ($(GRADE),)
SDC = constraints/$(DESIGN).func.sdc constraints/$(DESIGN).shift.sdc
SETTINGS = flow/settings.tcl $(SDC)
else
SDC = constraints/$(DESIGN)_$(GRADE).func.sdc constraints/$(DESIGN).shift.sdc
SETTINGS = flow/settings.tcl $(SDC) flow/pin_assignment.tsv
endif

# The RTL file list is the one that the sign-off reads
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv)

export SYNTH_DIR RTL_FILES

.PHONY: all synth floorplan place place-check place-check-case check-spares check-spares-place cts route trim eco final views pictures lec early check-floorplan check-outline check-vt check-fanout stage-slack stage-table-place stage-table-cts stage-table-route stage-table-trim hold-buffers scan-hops sram-hold failing-classes leakage check-views check-cases reset-sim scan-sim sim-cases own-checks layout-checks bench-copy grade-sdc check-grade-sdc ci ci-sources release-checksums signoff signoff-run clean FORCE
all: final

# STAMPS
# A stamp holds the content hash of a stage's inputs and is rewritten only when that hash changes,
# so a stage reruns on new content and never on a new date alone.
STAMP_EXTRA = THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) $(TOOL_VERSIONS)
export STAMP_EXTRA

STAGE_HOOKS = $(wildcard $(FLOW_HOOKS)/*.tcl)
INPUTS_synth = $(RTL_FILES) tools/synth.tcl $(SETTINGS)
INPUTS_floorplan = $(NETLIST) flow/floorplan.tcl flow/pdn.tcl flow/pins.tcl flow/pin_constraints.tcl flow/scan_insert.tcl $(SETTINGS) $(wildcard $(FLOW_HOOKS)/*.tcl)
INPUTS_place = $(PNR_DIR)/2_floorplan.odb flow/place.tcl flow/scan_stitch.tcl flow/stage_procs.tcl flow/pin_constraints.tcl $(SETTINGS) $(wildcard $(FLOW_HOOKS)/*.tcl)
INPUTS_cts = $(PNR_DIR)/3_place.odb flow/cts.tcl flow/repair.tcl flow/stage_skew.tcl flow/stage_procs.tcl $(SETTINGS) $(STAGE_HOOKS)
INPUTS_route = $(PNR_DIR)/4_cts.odb flow/route.tcl flow/repair.tcl $(SETTINGS) $(STAGE_HOOKS)
INPUTS_trim = $(PNR_DIR)/5_route.odb flow/trim.tcl flow/incremental.tcl flow/repair.tcl flow/stage_trim.tcl flow/stage_procs.tcl $(SETTINGS) $(STAGE_HOOKS)
INPUTS_eco = $(PNR_DIR)/5_trim.odb flow/eco.tcl flow/incremental.tcl flow/repair.tcl flow/stage_procs.tcl flow/port_skew.tcl $(SETTINGS) $(STAGE_HOOKS)
INPUTS_final = $(PNR_DIR)/6_eco.odb flow/final.tcl $(wildcard flow/stream_gds.*) $(SETTINGS) $(STAGE_HOOKS)

# SPARE CELLS
# SPARES=1 (the release) adds the spare step after placement and its guard after the tree, and
# SPARES=0 builds the same flow without them. Both take hold buffers back in the trim stage. The
# switch and its files join the stamps of these builds alone.
SPARES ?= 1
export SPARES
ifneq ($(SPARES),)
STAMP_EXTRA += SPARES=$(SPARES)
INPUTS_trim += flow/hold_recovery.tcl
endif
ifeq ($(SPARES),1)
INPUTS_place += flow/spares.tcl flow/spare_plan.tsv flow/crowded_gcells.tsv
INPUTS_cts += flow/spare_clocks.tcl flow/spare_guard.tcl
endif

$(STAMP_DIR)/%.stamp: FORCE
	@sh flow/stamp.sh $@ $(INPUTS_$*)

# Each stamp is taken after the stage before it is up to date
$(STAMP_DIR)/floorplan.stamp: $(NETLIST)
$(STAMP_DIR)/place.stamp: $(PNR_DIR)/2_floorplan.odb
$(STAMP_DIR)/cts.stamp: $(PNR_DIR)/3_place.odb
$(STAMP_DIR)/route.stamp: $(PNR_DIR)/4_cts.odb
$(STAMP_DIR)/trim.stamp: $(PNR_DIR)/5_route.odb
$(STAMP_DIR)/eco.stamp: $(PNR_DIR)/5_trim.odb
$(STAMP_DIR)/final.stamp: $(PNR_DIR)/6_eco.odb

FORCE:

# STAGES
synth: $(NETLIST)
$(NETLIST): $(STAMP_DIR)/synth.stamp
	@mkdir -p $(SYNTH_DIR) $(LOG_DIR)
	$(SYNTH_RUN) > $(LOG_DIR)/1_synth.log 2>&1 || (tail -20 $(LOG_DIR)/1_synth.log; exit 1)
	@grep -h "FLOW-040" $(LOG_DIR)/1_synth.log || true

floorplan: $(PNR_DIR)/2_floorplan.odb
$(PNR_DIR)/2_floorplan.odb: $(STAMP_DIR)/floorplan.stamp
	@mkdir -p $(PNR_DIR) $(LOG_DIR)
	$(call pnr,$(LOG_DIR)/2_1_floorplan.log,flow/floorplan.tcl) > /dev/null
	$(call pnr,$(LOG_DIR)/2_2_pdn.log,flow/pdn.tcl) > /dev/null
	$(call pnr,$(LOG_DIR)/2_3_pins.log,flow/pins.tcl) > /dev/null
	$(call pnr,$(LOG_DIR)/2_4_scan_insert.log,flow/scan_insert.tcl) > /dev/null

place: $(PNR_DIR)/3_place.odb
$(PNR_DIR)/3_place.odb: $(STAMP_DIR)/place.stamp
	@mkdir -p $(LOG_DIR)
	$(call pnr,$(LOG_DIR)/3_place.log,flow/place.tcl) > /dev/null
	@cat $(BUILD)/reports/place_summary.txt
	$(if $(filter 1,$(SPARES)),$(call pnr,$(LOG_DIR)/3_spares.log,flow/spares.tcl) > /dev/null || (tail -20 $(LOG_DIR)/3_spares.log; rm -f $@; exit 1))

place-check: $(PNR_DIR)/3_place.odb
	$(call pnr_strict,$(LOG_DIR)/3_place_check.log,flow/check_place.tcl) > /dev/null || (tail -20 $(LOG_DIR)/3_place_check.log; exit 1)

# The placement check's bad case: a copy of the placed layout with REGISTER's clock pin left open
CASE_BUILD = $(BUILD)/reports/check_cases/unclocked
place-check-case: $(PNR_DIR)/3_place.odb
	rm -rf $(CASE_BUILD)
	mkdir -p $(CASE_BUILD)/logs
	CASE_BUILD=$(CASE_BUILD) $(call pnr,$(CASE_BUILD)/logs/unclock.log,scripts/unclock_register.tcl) > /dev/null
	BUILD=$(CASE_BUILD) $(call pnr_strict,$(CASE_BUILD)/logs/3_place_check.log,flow/check_place.tcl) > /dev/null || \
	  (tail -20 $(CASE_BUILD)/logs/3_place_check.log; exit 1)

cts: $(PNR_DIR)/4_cts.odb
$(PNR_DIR)/4_cts.odb: $(STAMP_DIR)/cts.stamp
	$(call pnr,$(LOG_DIR)/4_cts.log,flow/cts.tcl) > /dev/null
	$(if $(filter 1,$(SPARES)),$(call pnr,$(LOG_DIR)/4_spare_guard.log,flow/spare_guard.tcl) > /dev/null || (tail -20 $(LOG_DIR)/4_spare_guard.log; rm -f $@; exit 1))

route: $(PNR_DIR)/5_route.odb
$(PNR_DIR)/5_route.odb: $(STAMP_DIR)/route.stamp
	$(call pnr,$(LOG_DIR)/5_route.log,flow/route.tcl) > /dev/null

trim: $(PNR_DIR)/5_trim.odb
$(PNR_DIR)/5_trim.odb: $(STAMP_DIR)/trim.stamp
	$(call pnr,$(LOG_DIR)/5_trim.log,flow/trim.tcl) > /dev/null

eco: $(PNR_DIR)/6_eco.odb
$(PNR_DIR)/6_eco.odb: $(STAMP_DIR)/eco.stamp
	$(call pnr,$(LOG_DIR)/6_eco.log,flow/eco.tcl) > /dev/null

final: $(PNR_DIR)/7_final.odb
$(PNR_DIR)/7_final.odb: $(STAMP_DIR)/final.stamp
	$(call pnr,$(LOG_DIR)/7_final.log,flow/final.tcl) > /dev/null

# Hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC by mode) come out of the final stage, and the
# stage slack table, the clock arrivals per corner and the pin list from the routed design. An open
# stage balance (exit 3) still writes the table.
views: final
	$(OPENROAD) scripts/stage_slack.tcl || [ $$? -eq 3 ]
	for corner in ss tt ff; do CORNER=$$corner $(OPENROAD) scripts/clock_arrivals.tcl > /dev/null || exit 1; done
	cat $(BUILD)/views/$(DESIGN)_clock_arrivals_*.txt
	python3 scripts/pin_table.py --def $(PNR_DIR)/7_final.def > $(BUILD)/views/$(DESIGN)_pins.txt
	$(if $(filter 1,$(SPARES)),python3 scripts/spare_view.py --def $(PNR_DIR)/7_final.def --list $(BUILD)/reports/spare_cells.tsv > $(BUILD)/views/$(DESIGN)_spares.tsv)

# The layout picture and the routing picture, copied to doc/ for the README
PYTHON ?= $(or $(PYTHON_EXE),python3)
# The layout picture of a final DEF: $(1) the DEF, $(2) the picture, $(3) further options
draw_layout = $(PYTHON) scripts/draw_layout.py --def $(1) $(LEFS) --top $(DESIGN) $(3) --out $(2)

LAYOUT_PICTURE ?= doc/layout_release_1_7.png
ROUTING_PICTURE ?= doc/layout_release_1_7_routing.png
# The spare build's picture marks its spare cells
SPARE_MARKS = $(if $(filter 1,$(SPARES)),--highlight $(BUILD)/reports/spare_names.txt --highlight-label "spare cells")
pictures: $(PNR_DIR)/7_final.odb
	$(if $(filter 1,$(SPARES)),tail -n +2 $(BUILD)/reports/spare_cells.tsv | cut -f1 > $(BUILD)/reports/spare_names.txt)
	$(call draw_layout,$(PNR_DIR)/7_final.def,$(BUILD)/views/$(DESIGN)_layout.png,$(SPARE_MARKS))
	cp $(BUILD)/views/$(DESIGN)_layout.png $(LAYOUT_PICTURE)
	cp $(BUILD)/views/$(DESIGN).png $(ROUTING_PICTURE)

# CHECKS
# Equivalence of the last placed netlist with the RTL
lec: $(PNR_DIR)/3_place.odb
	$(LEC_RUN) $(PNR_DIR)/3_place.v $(SYNTH_DIR) $(BUILD)/lec $(RTL_FILES) > $(LOG_DIR)/lec.log 2>&1 || (tail -30 $(LOG_DIR)/lec.log; exit 1)
	@tail -3 $(LOG_DIR)/lec.log

early: $(PNR_DIR)/3_place.odb $(DESIGN_JSON)
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/3_place.def --out $(BUILD)/signoff/early

# The checks after placement run two at a time and all of them run, so one failure hides no other
ci:
	$(MAKE) -k -j2 ci-sources check-grade-sdc
	$(MAKE) place
	$(MAKE) -j2 -k place-check lec early check-floorplan check-spares-place

# The floorplan and scan check reads the placed design and the flow's settings
check-floorplan: $(PNR_DIR)/3_place.odb
	$(if $(filter 1,$(SPARES)),SPARE_LIST=$(BUILD)/reports/spare_cells.tsv) $(OPENROAD) scripts/check_floorplan.tcl

# OWN CHECKS
# Targets that the sign-off command does not measure: outline, threshold mix, fanout, stage balance,
# the timing views against the routed design, the four-state reset run and the scan shift run, each
# with a bad input that must fail.
LEFS = $(foreach lef,asap7_tech_1x_201209 asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram7_2048x39 fakeram_256x128,--lef $(PLATFORM_DIR)/lef/$(lef).lef)
OPENROAD = openroad -exit -no_init -no_splash
SIM_DIR = $(BUILD)/sim

check-outline: $(PNR_DIR)/3_place.odb
	python3 scripts/check_outline.py --def $(PNR_DIR)/3_place.def $(LEFS) --netlist $(NETLIST)

check-vt: $(PNR_DIR)/7_final.odb
	python3 scripts/check_vt.py --def $(PNR_DIR)/7_final.def

check-fanout: $(PNR_DIR)/3_place.odb
	$(OPENROAD) scripts/check_fanout.tcl

stage-slack: $(PNR_DIR)/7_final.odb
	$(OPENROAD) scripts/stage_slack.tcl

# The same table on the placed layout with ideal clocks and after the clock tree, to judge a cut
# before routing. Neither fails on the spread alone.
stage-table-place: $(PNR_DIR)/3_place.odb
	LAYOUT=$(PNR_DIR)/3_place.def IDEAL=1 TABLE=$(BUILD)/reports/stage_slack_place.txt $(OPENROAD) scripts/stage_slack.tcl || [ $$? -eq 3 ]

stage-table-cts: $(PNR_DIR)/4_cts.odb
	LAYOUT=$(PNR_DIR)/4_cts.def TABLE=$(BUILD)/reports/stage_slack_cts.txt $(OPENROAD) scripts/stage_slack.tcl || [ $$? -eq 3 ]

# The routed tables before and after the trim, with the flow's extraction
stage-table-route: $(PNR_DIR)/5_route.odb
	LAYOUT=$(PNR_DIR)/5_route.def SPEF=$(PNR_DIR)/5_route.spef TABLE=$(BUILD)/reports/stage_slack_route.txt $(OPENROAD) scripts/stage_slack.tcl || [ $$? -eq 3 ]

stage-table-trim: $(PNR_DIR)/5_trim.odb
	LAYOUT=$(PNR_DIR)/5_trim.def SPEF=$(PNR_DIR)/5_trim.spef TABLE=$(BUILD)/reports/stage_slack_trim.txt $(OPENROAD) scripts/stage_slack.tcl || [ $$? -eq 3 ]

# Setup endpoints at SS under SLACK_MAX ps (0) classed by unit and kind, and the leakage at TT by
# threshold class with the SLVT cells by unit, on the final layout
failing-classes: $(PNR_DIR)/7_final.odb
	$(OPENROAD) scripts/failing_classes.tcl > /dev/null
	cat $(BUILD)/reports/failing_classes.txt

leakage: $(PNR_DIR)/7_final.odb
	@mkdir -p $(BUILD)/reports
	python3 scripts/leakage_by_vt.py --def $(PNR_DIR)/7_final.def | tee $(BUILD)/reports/leakage_by_vt.txt

check-views: $(PNR_DIR)/7_final.odb
	$(OPENROAD) scripts/check_views.tcl

check-cases:
	sh scripts/test_checks.sh

# Hold buffers by the stage and mode that inserted them, and those left in the layout
hold-buffers: $(PNR_DIR)/7_final.odb scan-hops
	@mkdir -p $(BUILD)/reports
	python3 scripts/hold_buffers.py $(LOG_DIR) $(PNR_DIR)/7_final.def > $(BUILD)/reports/hold_buffers.txt; \
	  status=$$?; cat $(BUILD)/reports/hold_buffers.txt; exit $$status

# Chain hops by clock tree class with their hold buffers, and the clk insertion by clock gate group,
# on the final layout at FF and SS (one corner a session)
scan-hops: $(PNR_DIR)/7_final.odb
	for corner in ff ss; do CORNER=$$corner LAYOUT=$(PNR_DIR)/7_final.def SPEF=$(PNR_DIR)/7_final.spef $(OPENROAD) scripts/scan_hops.tcl > /dev/null || exit 1; done
	cat $(BUILD)/reports/scan_hops_ff.txt $(BUILD)/reports/scan_hops_ss.txt

# Hold into the SRAM pins at FF by the final timing, at least 10 ps
sram-hold: $(PNR_DIR)/7_final.odb
	$(OPENROAD) scripts/sram_hold.tcl

reset-sim: $(NETLIST)
	$(RESET_SIM) $(SIM_DIR)/reset_rtl 1 rtl
	$(RESET_SIM) $(SIM_DIR)/reset_synth 1 $(NETLIST)
	@if [ -f $(PNR_DIR)/7_final.v ]; then $(RESET_SIM) $(SIM_DIR)/reset_final 1 $(PNR_DIR)/7_final.v; fi

scan-sim: $(PNR_DIR)/3_place.odb
	$(SCAN_SIM) $(SIM_DIR)/scan_place $(PNR_DIR)/3_place.v $(BUILD)/reports/scan_chains.tsv
	@if [ -f $(PNR_DIR)/7_final.v ]; then $(SCAN_SIM) $(SIM_DIR)/scan_final $(PNR_DIR)/7_final.v $(BUILD)/reports/scan_chains.tsv; fi

sim-cases:
	! $(RESET_SIM) $(SIM_DIR)/case_reset 1 rtl -f tests/cases/reset_sim_no_core_reset.f
	! $(SCAN_SIM) $(SIM_DIR)/case_scan tests/cases/scan_tiny.v tests/cases/scan_tiny_chains.tsv
	! $(SCAN_SIM) $(SIM_DIR)/case_short tests/cases/scan_tiny.v tests/cases/scan_tiny_short.tsv

LAYOUT_CHECKS = check-floorplan check-outline check-fanout check-vt stage-slack check-views reset-sim scan-sim hold-buffers scan-hops sram-hold $(if $(filter 1,$(SPARES)),check-spares)
own-checks: $(LAYOUT_CHECKS) check-cases sim-cases


# The spare check on the placed design and on the final layout
SPARE_CHECK = python3 scripts/check_spares.py --plan flow/spare_plan.tsv --list $(BUILD)/reports/spare_cells.tsv $(LEFS)
check-spares-place: $(PNR_DIR)/3_place.odb
	$(SPARE_CHECK) --def $(PNR_DIR)/3_place.def --report $(BUILD)/reports/spare_check_place.txt

check-spares: $(PNR_DIR)/7_final.odb
	$(SPARE_CHECK) --def $(PNR_DIR)/7_final.def --report $(BUILD)/reports/spare_check.txt

layout-checks: $(LAYOUT_CHECKS)

# BENCH AND DESIGN DESCRIPTION
# The bench in tb/ stays release 1.2's. The bench patches of releases 1.3, 1.6 and 1.7 apply to a
# copy under the build folder, and the sign-off reads a design description that names the copy and
# the grade's clocks. The RTL in rtl/ is the release's own.
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))' 2>/dev/null)
BENCH_PATCHES = eco/gate_counters/bench.patch eco/saturation_flag/bench.patch patches/release_1_7/bench.patch
BENCH_COPY = $(BUILD)/bench
DESIGN_JSON = $(BUILD)/design.json
FAST_SDC = constraints/$(DESIGN)_fast.func.sdc
FAST_CLK_PS = 909
FAST_CFG_CLK_PS = 3636

INPUTS_bench = $(BENCH_PATCHES) $(BENCH_FILES) $(wildcard tb/models/*.sv) design.json scripts/grade_design.py

bench-copy: $(DESIGN_JSON)
$(DESIGN_JSON): $(STAMP_DIR)/bench.stamp
	rm -rf $(BENCH_COPY)
	mkdir -p $(BENCH_COPY)
	cp -r tb $(BENCH_COPY)/
	for patch in $(BENCH_PATCHES); do patch -p1 -s -d $(BENCH_COPY) < $$patch || exit 1; done
	python3 scripts/grade_design.py design.json --bench $(BENCH_COPY) --clock clk=$(FAST_CLK_PS) \
	  --clock cfg_clk=$(FAST_CFG_CLK_PS) --sdc $(FAST_SDC) > $@.new
	mv $@.new $@

# The grade's constraints are written from the functional ones, and CI compares the two
grade-sdc:
	python3 scripts/grade_sdc.py constraints/$(DESIGN).func.sdc $(FAST_CLK_PS) $(FAST_CFG_CLK_PS) > $(FAST_SDC)

check-grade-sdc:
	python3 scripts/grade_sdc.py constraints/$(DESIGN).func.sdc $(FAST_CLK_PS) $(FAST_CFG_CLK_PS) | diff -u $(FAST_SDC) -

# RELEASE CHECKSUMS
# A rebuild of the release must give its netlists, final DEF, hand-off SDCs and spare list byte for
# byte as the table in tools/ holds them. The table keeps the rows of earlier releases, whose builds
# run at their own commits.
release-checksums:
	@mkdir -p $(BUILD)/reports
	python3 scripts/release_checksums.py --build $(BUILD) --table tools/release_checksums.tsv --releases release_1_7 \
	  --report $(BUILD)/reports/release_checksums.tsv

# SIGN-OFF
# The source checks of CI
ci-sources: $(DESIGN_JSON)
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out $(BUILD)/signoff/ci_sources

# The whole sign-off: every stage to the final views, the sign-off command beside the own checks on
# the layout with their bad cases. Both run even when one fails, and the target fails if either did.
signoff: views
	$(MAKE) -k -j2 signoff-run own-checks

signoff-run: $(DESIGN_JSON)
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pnr $(BUILD)/logs $(BUILD)/stamps $(BUILD)/reports $(BUILD)/lec $(BUILD)/views $(BUILD)/sim \
	  $(BUILD)/bench $(BUILD)/design.json $(BUILD)/signoff
