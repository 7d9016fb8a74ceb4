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
# A speed grade (GRADE=fast) takes its own functional constraints and release 1.2's pin assignment
GRADE ?=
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

.PHONY: all synth floorplan place place-check place-check-case check-spares check-spares-place crowded-gcells cts route trim eco final views pictures lec early check-floorplan check-outline check-vt check-fanout stage-slack stage-table-place stage-table-cts stage-table-route stage-table-trim hold-buffers scan-hops sram-hold failing-classes leakage check-views check-cases reset-sim scan-sim sim-cases own-checks eco-source eco-synth eco-patch eco-layout eco-final eco-views eco-pictures eco-checks eco-ci sat-source sat-synth sat-layout sat-final sat-views fast-design layout-checks grade-sdc check-grade-sdc pin-assignment check-release-inputs check-release-1.3-inputs check-release-1.5-inputs mask-cases mask-case-full release-checksums signoff signoff-release signoff-eco signoff-fast signoff-spares signoff-sat ci-sources sat-ci sat-checks sat-check-cases sat-masks sat-pictures clean FORCE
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
INPUTS_eco = $(PNR_DIR)/5_trim.odb flow/eco.tcl flow/incremental.tcl flow/repair.tcl flow/stage_procs.tcl $(SETTINGS) $(STAGE_HOOKS)
INPUTS_final = $(PNR_DIR)/6_eco.odb flow/final.tcl $(wildcard flow/stream_gds.*) $(SETTINGS) $(STAGE_HOOKS)

# SPARE CELLS
# SPARES=1 adds the spare step after placement and its guard after the tree, and SPARES=0 builds the
# same flow without them. Both take hold buffers back in the trim stage. The switch and its files
# join the stamps of these builds alone.
SPARES ?=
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

LAYOUT_PICTURE ?= doc/layout.png
ROUTING_PICTURE ?= doc/layout_routing.png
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

early: $(PNR_DIR)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/3_place.def

# The checks after placement run two at a time and all of them run, so one failure hides no other
ci:
	$(MAKE) -k -j2 ci-sources eco-ci sat-ci check-grade-sdc mask-cases
	$(MAKE) place
	$(MAKE) -j2 -k place-check lec early check-floorplan
	$(MAKE) fast-place
	$(MAKE) -j2 -k fast-place-check fast-lec fast-early fast-check-floorplan
	$(MAKE) spares-place
	$(MAKE) -j2 -k spares-place-check spares-lec spares-early spares-check-floorplan spares-check-spares-place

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

# ECO: GATE REJECT COUNTERS
# Release 1.2 stays buildable from rtl/ and tb/ as they are. The change stands as patches that are
# applied to a copy under the build folder, and its layout is the release layout edited by the ECO
# script: the patched RTL is synthesized, the patch netlist is taken from that synthesis against the
# routed netlist, and the ECO script adds it to the routed database.
ECO = gate_counters
ECO_DIR = $(BUILD)/$(ECO)
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = eco/$(ECO)/rtl.patch eco/$(ECO)/bench.patch
ECO_SYNTH = $(ECO_DIR)/synth/$(DESIGN).v
ECO_PNR = $(ECO_DIR)/pnr
ECO_CONFIG = signoff/$(DESIGN)_$(ECO).toml
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))' 2>/dev/null)
LIBERTY_SS = $(foreach vt,RVT LVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,--lib $(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))))

INPUTS_eco_source = $(ECO_PATCHES) $(RTL_FILES) $(BENCH_FILES) design.json scripts/eco_design.py
INPUTS_eco_synth = $(ECO_SRC)/design.json $(ECO_RTL_FILES) tools/synth.tcl $(SETTINGS)
INPUTS_eco_patch = $(PNR_DIR)/7_final.v $(ECO_SYNTH) scripts/eco_patch.py
INPUTS_eco_layout = $(PNR_DIR)/7_final.odb $(PNR_DIR)/7_final.spef $(BUILD)/reports/scan_chains.tsv $(ECO_DIR)/patch.txt eco/$(ECO)/eco.tcl flow/repair.tcl flow/stage_procs.tcl $(SETTINGS) $(STAGE_HOOKS)
INPUTS_eco_final = $(ECO_PNR)/6_eco.odb flow/final.tcl $(wildcard flow/stream_gds.*) $(SETTINGS) $(STAGE_HOOKS)
$(STAMP_DIR)/eco_synth.stamp: $(ECO_SRC)/design.json
$(STAMP_DIR)/eco_patch.stamp: $(ECO_SYNTH) $(PNR_DIR)/7_final.odb
$(STAMP_DIR)/eco_layout.stamp: $(ECO_DIR)/patch.txt
$(STAMP_DIR)/eco_final.stamp: $(ECO_PNR)/6_eco.odb

eco-source: $(ECO_SRC)/design.json
$(ECO_SRC)/design.json: $(STAMP_DIR)/eco_source.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	python3 scripts/eco_design.py design.json $(ECO_SRC) > $@.new
	mv $@.new $@

eco-synth: $(ECO_SYNTH)
$(ECO_SYNTH): $(STAMP_DIR)/eco_synth.stamp
	@mkdir -p $(ECO_DIR)/synth $(ECO_DIR)/logs
	SYNTH_DIR=$(ECO_DIR)/synth RTL_FILES="$(ECO_RTL_FILES)" $(SYNTH_RUN) > $(ECO_DIR)/logs/1_synth.log 2>&1 || (tail -20 $(ECO_DIR)/logs/1_synth.log; exit 1)
	@grep -h "FLOW-040" $(ECO_DIR)/logs/1_synth.log || true

# The scan outputs are tied low in the RTL and rewired by the layout, so they are not compared
eco-patch: $(ECO_DIR)/patch.txt
$(ECO_DIR)/patch.txt: $(STAMP_DIR)/eco_patch.stamp
	python3 scripts/eco_patch.py --routed $(PNR_DIR)/7_final.v --new $(ECO_SYNTH) $(LIBERTY_SS) \
	  --inserted-port 'dft_scan_out*' --out $@.new > $(ECO_DIR)/logs/eco_patch.log
	mv $@.new $@
	tail -6 $(ECO_DIR)/logs/eco_patch.log

eco-layout: $(ECO_PNR)/6_eco.odb
$(ECO_PNR)/6_eco.odb: $(STAMP_DIR)/eco_layout.stamp
	@mkdir -p $(ECO_PNR) $(ECO_DIR)/logs
	BUILD=$(ECO_DIR) ECO_START_DIR=$(PNR_DIR) ECO_PATCH=$(ECO_DIR)/patch.txt ECO_CHAINS=$(BUILD)/reports/scan_chains.tsv \
	  $(call pnr,$(ECO_DIR)/logs/6_eco.log,eco/$(ECO)/eco.tcl) > /dev/null

eco-final: $(ECO_PNR)/7_final.odb
$(ECO_PNR)/7_final.odb: $(STAMP_DIR)/eco_final.stamp
	BUILD=$(ECO_DIR) $(call pnr,$(ECO_DIR)/logs/7_final.log,flow/final.tcl) > /dev/null

eco-views: eco-final
	BUILD=$(ECO_DIR) $(OPENROAD) scripts/stage_slack.tcl || [ $$? -eq 3 ]
	for corner in ss tt ff; do BUILD=$(ECO_DIR) CORNER=$$corner $(OPENROAD) scripts/clock_arrivals.tcl > /dev/null || exit 1; done
	python3 scripts/pin_table.py --def $(ECO_PNR)/7_final.def > $(ECO_DIR)/views/$(DESIGN)_pins.txt

# The ECO layout with the cells that the ECO added marked, copied to doc/ for the README
eco-pictures: eco-final
	$(call draw_layout,$(ECO_PNR)/7_final.def,$(ECO_DIR)/views/$(DESIGN)_eco_cells.png,--highlight $(ECO_DIR)/reports/eco_cells.txt)
	cp $(ECO_DIR)/views/$(DESIGN)_eco_cells.png doc/layout_eco_cells.png

# The own checks on the ECO layout. The ECO has no placed stage, so the outline and fanout checks
# read its final layout, and the scan run reads the chains as the ECO script left them. The floorplan
# check is left out: it judges the bands' fill of a placed layout without fill cells, and the ECO
# keeps the floorplan, which the frozen table of its sign-off compares. Its hold buffers are the
# release's and the ECO's own.
eco-checks:
	status=0; \
	python3 scripts/check_outline.py --def $(ECO_PNR)/7_final.def $(LEFS) --netlist $(ECO_SYNTH) || status=1; \
	BUILD=$(ECO_DIR) DEF=$(ECO_PNR)/7_final.def $(OPENROAD) scripts/check_fanout.tcl || status=1; \
	python3 scripts/check_vt.py --def $(ECO_PNR)/7_final.def || status=1; \
	BUILD=$(ECO_DIR) $(OPENROAD) scripts/stage_slack.tcl || status=1; \
	BUILD=$(ECO_DIR) $(OPENROAD) scripts/check_views.tcl || status=1; \
	RTL_FILES="$(ECO_RTL_FILES)" $(RESET_SIM) $(ECO_DIR)/sim/reset_rtl 1 rtl || status=1; \
	$(RESET_SIM) $(ECO_DIR)/sim/reset_synth 1 $(ECO_SYNTH) || status=1; \
	$(RESET_SIM) $(ECO_DIR)/sim/reset_final 1 $(ECO_PNR)/7_final.v || status=1; \
	$(SCAN_SIM) $(ECO_DIR)/sim/scan_final $(ECO_PNR)/7_final.v $(ECO_DIR)/reports/scan_chains.tsv || status=1; \
	for corner in ff ss; do BUILD=$(ECO_DIR) CORNER=$$corner LAYOUT=$(ECO_PNR)/7_final.def SPEF=$(ECO_PNR)/7_final.spef $(OPENROAD) scripts/scan_hops.tcl > /dev/null || status=1; done; \
	cat $(ECO_DIR)/reports/scan_hops_ff.txt $(ECO_DIR)/reports/scan_hops_ss.txt; \
	python3 scripts/hold_buffers.py $(LOG_DIR) $(ECO_PNR)/7_final.def --eco eco_$(ECO)=$(ECO_DIR)/logs/6_eco.log > $(ECO_DIR)/reports/hold_buffers.txt || status=1; \
	cat $(ECO_DIR)/reports/hold_buffers.txt; \
	BUILD=$(ECO_DIR) $(OPENROAD) scripts/sram_hold.tcl || status=1; \
	exit $$status

# SPEED GRADE 1.1 GHZ
# Release 1.3's function, the patched copy of the ECO, through every stage of the flow in a build
# folder of its own, with the grade's clocks, release 1.2's pins fixed and SLVT cells for the layout's
# repairs. Every target of the flow runs for the grade as fast-TARGET (make fast-place, fast-views).
FAST = fast
FAST_DIR = $(BUILD)/$(FAST)
FAST_CONFIG = signoff/$(DESIGN)_$(FAST).toml
FAST_SDC = constraints/$(DESIGN)_$(FAST).func.sdc
FAST_CLK_PS = 909
FAST_CFG_CLK_PS = 3636
FAST_MAKE = $(MAKE) --no-print-directory BUILD=$(FAST_DIR) GRADE=$(FAST) SIGNOFF_CONFIG=$(FAST_CONFIG) RTL_FILES="$(ECO_RTL_FILES)" \
  LAYOUT_PICTURE=doc/layout_$(FAST).png ROUTING_PICTURE=doc/layout_$(FAST)_routing.png

INPUTS_fast_design = $(ECO_SRC)/design.json scripts/grade_design.py
$(STAMP_DIR)/fast_design.stamp: $(ECO_SRC)/design.json

fast-design: $(FAST_DIR)/design.json
$(FAST_DIR)/design.json: $(STAMP_DIR)/fast_design.stamp
	@mkdir -p $(FAST_DIR)
	python3 scripts/grade_design.py $(ECO_SRC)/design.json --clock clk=$(FAST_CLK_PS) --clock cfg_clk=$(FAST_CFG_CLK_PS) \
	  --sdc $(FAST_SDC) > $@.new
	mv $@.new $@

fast-%: $(FAST_DIR)/design.json
	$(FAST_MAKE) $*

layout-checks: $(LAYOUT_CHECKS)

# SPARE CELLS 1.1 GHZ
# The grade's flow with the spare step, in a build folder of its own (make spares-place, spares-views)
SPARES_NAME = spares
SPARES_DIR = $(BUILD)/$(SPARES_NAME)
SPARES_CONFIG = signoff/$(DESIGN)_$(SPARES_NAME).toml
SPARES_MAKE = $(MAKE) --no-print-directory BUILD=$(SPARES_DIR) GRADE=$(FAST) SPARES=1 SIGNOFF_CONFIG=$(SPARES_CONFIG) \
  RTL_FILES="$(ECO_RTL_FILES)" LAYOUT_PICTURE=doc/layout_$(SPARES_NAME).png ROUTING_PICTURE=doc/layout_$(SPARES_NAME)_routing.png

spares-%: $(FAST_DIR)/design.json
	$(SPARES_MAKE) $*

# The same flow with the spare step off, against which the spares are measured
nospares-%: $(FAST_DIR)/design.json
	$(MAKE) --no-print-directory BUILD=$(BUILD)/nospares GRADE=$(FAST) SPARES=0 SIGNOFF_CONFIG=$(FAST_CONFIG) \
	  RTL_FILES="$(ECO_RTL_FILES)" $*

# The tiles that release 1.4's global route found most crowded, which spare clusters avoid, written
# once from the grade's tree-stage database
crowded-gcells: $(FAST_DIR)/pnr/4_cts.odb
	@mkdir -p $(FAST_DIR)/reports
	BUILD=$(FAST_DIR) GRADE=$(FAST) GUIDES=$(FAST_DIR)/reports/route_guides.txt \
	  $(call pnr,$(FAST_DIR)/logs/route_guides.log,scripts/route_guides.tcl) > /dev/null
	python3 scripts/track_usage.py --guides $(FAST_DIR)/reports/route_guides.txt --die 0,0,260.928,209.52 --crowded 0.10 \
	  --source "release 1.4's global route (run 21's build, tree-stage database, scripts/route_guides.tcl)" > flow/crowded_gcells.tsv

# The spare check on the placed design and on the final layout
SPARE_CHECK = python3 scripts/check_spares.py --plan flow/spare_plan.tsv --list $(BUILD)/reports/spare_cells.tsv $(LEFS)
check-spares-place: $(PNR_DIR)/3_place.odb
	$(SPARE_CHECK) --def $(PNR_DIR)/3_place.def --report $(BUILD)/reports/spare_check_place.txt

check-spares: $(PNR_DIR)/7_final.odb
	$(SPARE_CHECK) --def $(PNR_DIR)/7_final.def --report $(BUILD)/reports/spare_check.txt

# RELEASE 1.6: SATURATION FLAG
# A metal-only ECO on the spare build's routed layout. Its patches apply to a copy of release 1.3's
# patched sources, and its design description takes the grade's clocks.
SAT = saturation_flag
SAT_DIR = $(BUILD)/$(SAT)
SAT_SRC = $(SAT_DIR)/src
SAT_PATCHES = eco/$(SAT)/rtl.patch eco/$(SAT)/bench.patch
SAT_CONFIG = signoff/$(DESIGN)_$(SAT).toml
SAT_RTL_FILES = $(addprefix $(SAT_SRC)/,$(RTL_FILES))

INPUTS_sat_source = $(ECO_PATCHES) $(SAT_PATCHES) $(RTL_FILES) $(BENCH_FILES) design.json scripts/eco_design.py scripts/grade_design.py
$(STAMP_DIR)/sat_source.stamp: $(ECO_SRC)/design.json

sat-source: $(SAT_DIR)/design.json
$(SAT_DIR)/design.json: $(STAMP_DIR)/sat_source.stamp
	rm -rf $(SAT_SRC)
	mkdir -p $(SAT_SRC)
	cp -r rtl tb $(SAT_SRC)/
	for patch in $(ECO_PATCHES) $(SAT_PATCHES); do patch -p1 -s -d $(SAT_SRC) < $$patch || exit 1; done
	python3 scripts/eco_design.py design.json $(SAT_SRC) > $(SAT_SRC)/design.json
	python3 scripts/grade_design.py $(SAT_SRC)/design.json --clock clk=$(FAST_CLK_PS) --clock cfg_clk=$(FAST_CFG_CLK_PS) \
	  --sdc $(FAST_SDC) > $@.new
	mv $@.new $@

# The patched RTL's synthesis is the reference of equivalence. The fix itself starts from release
# 1.5's routed database: the ECO script reconnects spares, the changed nets are routed on the fix's
# layers in a scratch layout whose other nets are held, their wiring is spliced into the layout, and
# the final stage writes the views as for any layout.
SAT_SYNTH = $(SAT_DIR)/synth/$(DESIGN).v
SAT_PNR = $(SAT_DIR)/pnr
SAT_START = $(SPARES_DIR)/pnr
SAT_LAYERS = M2-M3
SAT_ENV = BUILD=$(SAT_DIR) GRADE=$(FAST) SPARES=1
FAST_SETTINGS = flow/settings.tcl $(FAST_SDC) constraints/$(DESIGN).shift.sdc flow/pin_assignment.tsv
TECH_AND_CELL_LEFS = $(foreach lef,asap7_tech_1x_201209 asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a,--lef $(PLATFORM_DIR)/lef/$(lef).lef)
SAT_TAPPED = u_accumulate._12198_ net1837 u_accumulate._10309_ u_accumulate._00007_ net3128 u_reg_file._01808_ \
  u_reg_file._01746_ u_reg_file._04405_ u_reg_file._04735_ u_accumulate._00284_ _2581_ net13220

INPUTS_sat_synth = $(SAT_DIR)/design.json $(SAT_RTL_FILES) tools/synth.tcl $(FAST_SETTINGS)
INPUTS_sat_layout = $(SAT_START)/7_final.odb $(SAT_START)/7_final.def eco/$(SAT)/eco.tcl eco/$(SAT)/anchors.tsv \
  scripts/metal_eco.py flow/metal_route.tcl flow/metal_load.tcl $(FAST_SETTINGS)
INPUTS_sat_final = $(SAT_PNR)/6_eco.odb flow/final.tcl $(wildcard flow/stream_gds.*) $(FAST_SETTINGS) $(STAGE_HOOKS)
$(STAMP_DIR)/sat_synth.stamp: $(SAT_DIR)/design.json
$(STAMP_DIR)/sat_final.stamp: $(SAT_PNR)/6_eco.odb

sat-synth: $(SAT_SYNTH)
$(SAT_SYNTH): $(STAMP_DIR)/sat_synth.stamp
	@mkdir -p $(SAT_DIR)/synth $(SAT_DIR)/logs
	SYNTH_DIR=$(SAT_DIR)/synth RTL_FILES="$(SAT_RTL_FILES)" GRADE=$(FAST) $(SYNTH_RUN) > $(SAT_DIR)/logs/1_synth.log 2>&1 || \
	  (tail -20 $(SAT_DIR)/logs/1_synth.log; exit 1)

sat-layout: $(SAT_PNR)/6_eco.odb
$(SAT_PNR)/6_eco.odb: $(STAMP_DIR)/sat_layout.stamp
	@mkdir -p $(SAT_PNR) $(SAT_DIR)/logs $(SAT_DIR)/reports
	$(SAT_ENV) ECO_START_DIR=$(SAT_START) ECO_EDITED_DEF=$(SAT_PNR)/6_1_edited.def \
	  $(call pnr,$(SAT_DIR)/logs/6_1_edit.log,eco/$(SAT)/eco.tcl) > /dev/null
	python3 scripts/metal_eco.py hold --start $(SAT_START)/7_final.def --edited $(SAT_PNR)/6_1_edited.def $(TECH_AND_CELL_LEFS) \
	  --anchors eco/$(SAT)/anchors.tsv --scratch $(SAT_PNR)/6_2_scratch.def --plan $(SAT_PNR)/6_2_plan.json
	$(SAT_ENV) ECO_SCRATCH_DEF=$(SAT_PNR)/6_2_scratch.def ECO_ROUTED_DEF=$(SAT_PNR)/6_3_routed.def ECO_LAYERS=$(SAT_LAYERS) \
	  $(call pnr,$(SAT_DIR)/logs/6_3_route.log,flow/metal_route.tcl) > /dev/null
	python3 scripts/metal_eco.py splice --edited $(SAT_PNR)/6_1_edited.def --routed $(SAT_PNR)/6_3_routed.def \
	  --plan $(SAT_PNR)/6_2_plan.json --out $(SAT_PNR)/6_4_eco.def
	$(SAT_ENV) ECO_DEF=$(SAT_PNR)/6_4_eco.def $(call pnr,$(SAT_DIR)/logs/6_4_load.log,flow/metal_load.tcl) > /dev/null
	python3 scripts/metal_eco.py check --scratch-report $(SAT_DIR)/reports/metal_eco_drc.rpt \
	  --layout-report $(SAT_DIR)/reports/metal_eco_check_drc.rpt --plan $(SAT_PNR)/6_2_plan.json || (rm -f $@; exit 1)

sat-final: $(SAT_PNR)/7_final.odb
$(SAT_PNR)/7_final.odb: $(STAMP_DIR)/sat_final.stamp
	$(SAT_ENV) $(call pnr,$(SAT_DIR)/logs/7_final.log,flow/final.tcl) > /dev/null

# The final views as for the other layouts, the spare list with the used spares marked, and the timing
# of the fix on its final netlist at SS and FF
sat-views: sat-final $(SAT_SYNTH)
	$(SAT_ENV) $(OPENROAD) scripts/stage_slack.tcl || [ $$? -eq 3 ]
	for corner in ss tt ff; do $(SAT_ENV) CORNER=$$corner $(OPENROAD) scripts/clock_arrivals.tcl > /dev/null || exit 1; done
	python3 scripts/pin_table.py --def $(SAT_PNR)/7_final.def > $(SAT_DIR)/views/$(DESIGN)_pins.txt
	for corner in ss ff; do $(SAT_ENV) CORNER=$$corner LAYOUT_DIR=$(SAT_PNR) USED_SPARES=eco/$(SAT)/spares_used.tsv TAPPED="$(SAT_TAPPED)" \
	  TABLE=$(SAT_DIR)/reports/eco_timing_$$corner.txt $(OPENROAD) scripts/eco_timing.tcl > /dev/null || exit 1; done
	for corner in ss ff; do $(SAT_ENV) CORNER=$$corner LAYOUT_DIR=$(SAT_START) USED_SPARES= TAPPED="$(SAT_TAPPED)" \
	  TABLE=$(SAT_DIR)/reports/eco_timing_before_$$corner.txt $(OPENROAD) scripts/eco_timing.tcl > /dev/null || exit 1; done
	cat $(SAT_DIR)/reports/eco_timing_ss.txt $(SAT_DIR)/reports/eco_timing_ff.txt
	paste $(SAT_DIR)/reports/eco_timing_before_ss.txt $(SAT_DIR)/reports/eco_timing_before_ff.txt
	$(SAT_SPARE_VIEW)
	$(MAKE) sat-masks

# The fix's pictures: the layout with the used spares marked, and the two windows of its wires
SAT_DRAW = $(PYTHON) scripts/draw_eco.py --def $(SAT_PNR)/7_final.def $(LEFS) --top $(DESIGN) --plan $(SAT_PNR)/6_2_plan.json \
  --used eco/$(SAT)/spares_used.tsv
sat-pictures: sat-final
	tail -n +2 eco/$(SAT)/spares_used.tsv | cut -f1 > $(SAT_DIR)/reports/used_spare_names.txt
	$(call draw_layout,$(SAT_PNR)/7_final.def,doc/layout_saturation_flag.png,--highlight $(SAT_DIR)/reports/used_spare_names.txt --highlight-label "used spares")
	$(SAT_DRAW) --window 216,94,232,112 --title "release 1.6 fix, clusters 12 and 19" --out doc/layout_saturation_flag_c19.png
	$(SAT_DRAW) --window 210,163,224,176 --title "release 1.6 fix, cluster 59" --out doc/layout_saturation_flag_c59.png

# The mask change list against release 1.5's GDS, a hand-off view for ordering the masks
sat-masks: sat-final
	$(MASK_CHANGES) --top $(DESIGN) --base $(SAT_START)/7_final.gds --new $(SAT_PNR)/7_final.gds \
	  --source "release 1.5 ($(SAT_START)) and the saturation flag fix" > $(SAT_DIR)/views/$(DESIGN)_mask_changes.tsv
	cat $(SAT_DIR)/views/$(DESIGN)_mask_changes.tsv

# The spare list of the fix's layout: release 1.5's view with a column of uses, each spare of the
# same cell, place and orientation as there
SAT_USED = eco/$(SAT)/spares_used.tsv
SAT_SPARE_VIEW = python3 scripts/eco_spare_view.py --def $(SAT_PNR)/7_final.def --list $(SPARES_DIR)/reports/spare_cells.tsv \
  --used $(SAT_USED) --view $(SPARES_DIR)/views/$(DESIGN)_spares.tsv > $(SAT_DIR)/views/$(DESIGN)_spares.tsv
SAT_CHAINS = $(SAT_DIR)/reports/scan_chains.tsv

# The own checks on the fix's final layout, as for the gate counter ECO. The scan table is release
# 1.5's with the two new flops inserted, and the scan run, the scan hops and the hold buffer count
# read it. The spare check takes the used spares as wired in, and the floorplan and scan check runs
# in its mode for a final layout, which reports the band density without judging it. The hold
# buffers are release 1.5's, since the fix's hold delay is a spare buffer and no repair ran.
sat-checks:
	status=0; \
	python3 scripts/eco_scan_chains.py --chains $(SPARES_DIR)/reports/scan_chains.tsv --insertions eco/$(SAT)/chain_insertions.tsv \
	  > $(SAT_CHAINS) || status=1; \
	python3 scripts/check_outline.py --def $(SAT_PNR)/7_final.def $(LEFS) --netlist $(SAT_SYNTH) || status=1; \
	$(SAT_ENV) DEF=$(SAT_PNR)/7_final.def $(OPENROAD) scripts/check_fanout.tcl || status=1; \
	python3 scripts/check_vt.py --def $(SAT_PNR)/7_final.def || status=1; \
	$(SAT_ENV) TABLE=$(SAT_DIR)/reports/stage_slack.txt $(OPENROAD) scripts/stage_slack.tcl || status=1; \
	$(SAT_ENV) $(OPENROAD) scripts/check_views.tcl || status=1; \
	RTL_FILES="$(SAT_RTL_FILES)" $(RESET_SIM) $(SAT_DIR)/sim/reset_rtl 1 rtl || status=1; \
	$(RESET_SIM) $(SAT_DIR)/sim/reset_synth 1 $(SAT_SYNTH) || status=1; \
	$(RESET_SIM) $(SAT_DIR)/sim/reset_final 1 $(SAT_PNR)/7_final.v || status=1; \
	$(SCAN_SIM) $(SAT_DIR)/sim/scan_final $(SAT_PNR)/7_final.v $(SAT_CHAINS) || status=1; \
	for corner in ff ss; do $(SAT_ENV) CORNER=$$corner LAYOUT=$(SAT_PNR)/7_final.def SPEF=$(SAT_PNR)/7_final.spef $(OPENROAD) scripts/scan_hops.tcl > /dev/null || status=1; done; \
	cat $(SAT_DIR)/reports/scan_hops_ff.txt $(SAT_DIR)/reports/scan_hops_ss.txt || status=1; \
	python3 scripts/hold_buffers.py $(SPARES_DIR)/logs $(SAT_PNR)/7_final.def > $(SAT_DIR)/reports/hold_buffers.txt || status=1; \
	cat $(SAT_DIR)/reports/hold_buffers.txt; \
	$(SAT_ENV) $(OPENROAD) scripts/sram_hold.tcl || status=1; \
	python3 scripts/check_spares.py --plan flow/spare_plan.tsv --list $(SPARES_DIR)/reports/spare_cells.tsv $(LEFS) \
	  --def $(SAT_PNR)/7_final.def --used $(SAT_USED) --report $(SAT_DIR)/reports/spare_check.txt || status=1; \
	$(SAT_ENV) STAGE=final SPARE_LIST=$(SPARES_DIR)/reports/spare_cells.tsv USED_SPARES=$(SAT_USED) \
	  $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	exit $$status

# Bad copies of the fix's layout, used spare list and scan table, each of which a check above must fail
sat-check-cases:
	BUILD=$(BUILD) sh scripts/test_sat_checks.sh

# MASK CHANGES
# The layers of a GDS that differ from another's, with their class (base, metal or other) and the
# area of the difference, for the hand-off of a metal-only change
MASK_CHANGES = $(PYTHON) scripts/mask_changes.py
# $(1) a change list that must hold the metal layer $(2) and no other row
mask_metal_only = awk -F'\t' '/^\#/ || $$1 == "layer" { next } { rows++; if ($$2 != "$(2)" || $$3 != "metal") found = found " " $$2 } \
  END { if (rows != 1 || found != "") { print "$(1): $(2) must be the only row, found" found; exit 1 } }' $(1)
# $(1) a change list that must name a base layer
mask_names_base = awk -F'\t' '$$3 == "base" { found = 1 } END { if (!found) { print "$(1) names no base layer"; exit 1 } }' $(1)

# Small pairs: an M3 wire lengthened must give M3 alone, a cell moved by one site and a moved macro
# without layout must each give a base row, and a layer outside the layer map or a missing top
# must fail. Each list check must also fail on the other pair's list.
MASK_CASES = $(BUILD)/reports/check_cases/mask_changes
mask-cases:
	rm -rf $(MASK_CASES)
	$(PYTHON) tests/cases/gds_pairs.py $(MASK_CASES)
	for pair in wire moved macro; do \
	  $(MASK_CHANGES) --base $(MASK_CASES)/base.gds --new $(MASK_CASES)/$$pair.gds --source "tests/cases/gds_pairs.py" \
	    > $(MASK_CASES)/$$pair.tsv || exit 1; \
	done
	$(call mask_metal_only,$(MASK_CASES)/wire.tsv,30/0)
	$(call mask_names_base,$(MASK_CASES)/moved.tsv)
	$(call mask_names_base,$(MASK_CASES)/macro.tsv)
	! $(call mask_metal_only,$(MASK_CASES)/moved.tsv,30/0)
	! $(call mask_names_base,$(MASK_CASES)/wire.tsv)
	! $(MASK_CHANGES) --base $(MASK_CASES)/base.gds --new $(MASK_CASES)/unmapped.gds > /dev/null 2> $(MASK_CASES)/unmapped.log
	grep "not in the layer map .*: 123/0" $(MASK_CASES)/unmapped.log
	! $(MASK_CHANGES) --base $(MASK_CASES)/base.gds --new $(MASK_CASES)/wire.gds --top no_such_cell > /dev/null
	@echo "mask change cases pass"

# A full-size GDS against a copy with one standard cell of the top moved by one site must name a
# base layer (make mask-case-full GDS=build/spares/pnr/7_final.gds)
MASK_FULL = $(BUILD)/reports/check_cases/mask_full
mask-case-full:
	@test -n "$(GDS)" || (echo "mask-case-full needs GDS=<layout>"; exit 1)
	@mkdir -p $(MASK_FULL)
	$(PYTHON) scripts/move_gds_cell.py --in $(GDS) --out $(MASK_FULL)/moved.gds --top $(DESIGN) \
	  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
	$(MASK_CHANGES) --top $(DESIGN) --base $(GDS) --new $(MASK_FULL)/moved.gds --source "$(GDS) and a copy with one cell moved" \
	  > $(MASK_FULL)/moved.tsv
	rm -f $(MASK_FULL)/moved.gds
	$(call mask_names_base,$(MASK_FULL)/moved.tsv)

# The grade's constraints are written from the functional ones, and CI compares the two
grade-sdc:
	python3 scripts/grade_sdc.py constraints/$(DESIGN).func.sdc $(FAST_CLK_PS) $(FAST_CFG_CLK_PS) > $(FAST_SDC)

check-grade-sdc:
	python3 scripts/grade_sdc.py constraints/$(DESIGN).func.sdc $(FAST_CLK_PS) $(FAST_CFG_CLK_PS) | diff -u $(FAST_SDC) -

# The grade's pins are release 1.2's, written once from its final layout
pin-assignment: $(PNR_DIR)/7_final.odb
	python3 scripts/pin_assignment.py --def $(PNR_DIR)/7_final.def --source "release 1.2" > flow/pin_assignment.tsv

# RELEASES 1.2 TO 1.5
# The files that the builds of releases 1.2 to 1.5 read stay those of the release commits, and the
# layouts must come out byte for byte as the checksum table gives them. Release 1.3's sources are
# compared with its own commit, and every input of the four builds with release 1.5's commit: the
# stage scripts, constraints, the pin assignment, spare plan and crowded tiles, release 1.3's ECO,
# the grade's design script, the scripts that write the hand-off views, and the sign-off
# configurations with their limits. Later releases may add files beside these, which the old builds
# never read, but no hook: a stage sources the hook of its name as soon as one exists. The Makefile
# and tools/tools.mk are left out, since later releases extend them; the layouts' checksums cover
# what they run.
RELEASE_1_3 ?= 039f4c8
RELEASE_1_3_INPUTS = rtl tb eco/gate_counters design.json signoff/saluzzo_icp.toml signoff/saluzzo_icp_gate_counters.toml
RELEASE_1_5 ?= 8cfa310
RELEASE_1_5_INPUTS = $(RELEASE_1_3_INPUTS) constraints flow tools/synth.tcl \
  scripts/eco_design.py scripts/eco_patch.py scripts/grade_design.py \
  scripts/stage_slack.tcl scripts/clock_arrivals.tcl scripts/final_timing.tcl scripts/pin_table.py scripts/spare_view.py \
  signoff/saluzzo_icp_fast.toml signoff/saluzzo_icp_spares.toml signoff/saluzzo_icp.limits.toml
RELEASE_1_5_HOOKS = tools/hooks

# $(1) the release commit, $(2) its inputs, with added and untracked files. git diff leaves out
# files that git does not track.
compare_release_inputs = git diff --exit-code --stat $(1) -- $(2) && \
  untracked="$$(git ls-files --others --exclude-standard -- $(2))" && \
  if [ -n "$$untracked" ]; then echo "untracked files among the inputs:" $$untracked; exit 1; fi

check-release-inputs: check-release-1.3-inputs check-release-1.5-inputs

check-release-1.3-inputs:
	$(call compare_release_inputs,$(RELEASE_1_3),$(RELEASE_1_3_INPUTS))
	@echo "sources of releases 1.2 and 1.3 unchanged since $(RELEASE_1_3)"

# Changed, deleted and renamed files count, added ones only among the hooks
check-release-1.5-inputs:
	git diff --exit-code --stat --diff-filter=a $(RELEASE_1_5) -- $(RELEASE_1_5_INPUTS)
	$(call compare_release_inputs,$(RELEASE_1_5),$(RELEASE_1_5_HOOKS))
	@echo "inputs of releases 1.2 to 1.5 unchanged since $(RELEASE_1_5)"

release-checksums:
	@mkdir -p $(BUILD)/reports
	python3 scripts/release_checksums.py --build $(BUILD) --table tools/release_checksums.tsv \
	  --report $(BUILD)/reports/release_checksums.tsv

# The source checks of CI on the patched copy
ci-sources:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS)

eco-ci: eco-source
	signoff run $(ECO_CONFIG) --only $(CI_CHECKS)

sat-ci: sat-source
	signoff run $(SAT_CONFIG) --only $(CI_CHECKS)

# The whole sign-off of releases 1.2 to 1.6: every stage to the final views of the five layouts, the
# release inputs and checksums, the sign-off command on each configuration, and the own checks on
# each layout, with release 1.6's bad cases and its full-size mask case. Each sign-off runs beside
# another layout's own checks. Every step runs even when one before it failed, and the target fails
# if any did. Only release 1.6's figures are recorded; the other releases are judged against their
# committed rows.
signoff: views eco-views fast-views spares-views sat-views
	status=0; \
	$(MAKE) -k check-release-inputs || status=1; \
	$(MAKE) release-checksums || status=1; \
	$(MAKE) -k -j2 signoff-release eco-checks || status=1; \
	$(MAKE) -k -j2 signoff-eco own-checks || status=1; \
	$(MAKE) -k -j2 signoff-fast spares-layout-checks || status=1; \
	$(MAKE) -k -j2 signoff-spares fast-layout-checks || status=1; \
	$(MAKE) -k -j2 signoff-sat sat-checks sat-check-cases mask-case-full GDS=$(SAT_PNR)/7_final.gds || status=1; \
	exit $$status

RELEASE_SIGNOFF_ARGS = $(filter-out --record,$(SIGNOFF_ARGS))
signoff-release:
	signoff run $(SIGNOFF_CONFIG) $(RELEASE_SIGNOFF_ARGS)

signoff-eco:
	signoff run $(ECO_CONFIG) $(RELEASE_SIGNOFF_ARGS)

signoff-fast:
	signoff run $(FAST_CONFIG) $(RELEASE_SIGNOFF_ARGS)

signoff-spares:
	signoff run $(SPARES_CONFIG) $(RELEASE_SIGNOFF_ARGS)

signoff-sat:
	signoff run $(SAT_CONFIG) $(SIGNOFF_ARGS)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pnr $(BUILD)/logs $(BUILD)/stamps $(BUILD)/reports $(BUILD)/lec $(ECO_DIR) $(FAST_DIR) $(SPARES_DIR) $(BUILD)/nospares $(SAT_DIR)
