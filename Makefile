# Pisces-RSB build

include tools/tools.mk

BUILD := build/pisces_rsb
export BUILD_DIR := $(BUILD)
RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps

.PHONY: all synth regfile_lef floorplan pdn scan_swap place scan_stitch detail_place cts route balance timing_eco vt_recovery final gds views floorplan_picture route_picture report_clock report_leakage report_utilization report_vt_mix picture early check_floorplan clean FORCE

all: picture

# content stamps
# A stage runs again only when the content of one of its inputs changes. Its
# stamp holds a hash of the inputs and is rewritten only when the hash moves,
# so an input that is rebuilt with the same content reruns nothing.
define stamp
	@mkdir -p $(STAMPS)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
endef

# run one stage with its log and time
define run_stage
	@mkdir -p $(LOGS)
	@echo "$(1): running, log in $(LOGS)/$(1).log"
	@start=$$(date +%s); \
	if $(2) > $(LOGS)/$(1).log 2>&1; then \
	    echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	else \
	    tail -30 $(LOGS)/$(1).log; echo "$(1): failed"; false; \
	fi
endef

# synthesis
synth: $(BUILD)/synth.v

$(STAMPS)/synth.hash: tools/synth.tcl constraints/func.sdc $(RTL) FORCE
	$(stamp)

$(BUILD)/synth.v: $(STAMPS)/synth.hash
	$(call run_stage,synth,$(SYNTH_CMD) $@ $(RTL))

# memory abstracts
# The coefficient memory is read from a copy of the kit's abstract with its
# M4 supply straps set back from the pin edge. Every stage and report that
# reads memory abstracts takes the copy.
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
REGFILE_LEF := build/kit/fakeregfile_128x64.lef
LEF_FILES := $(addprefix $(KIT_LEF)/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeregfile_64x64.lef) $(REGFILE_LEF)

regfile_lef: $(REGFILE_LEF)

$(REGFILE_LEF): scripts/regfile_lef.py $(KIT_LEF)/fakeregfile_128x64.lef
	$(call run_stage,regfile_lef,python3 scripts/regfile_lef.py --input $(KIT_LEF)/fakeregfile_128x64.lef --output $@)

# floorplan
floorplan: $(BUILD)/floorplan.odb

$(STAMPS)/floorplan.hash: flow/floorplan.tcl flow/settings.tcl flow/pins.csv constraints/func.sdc $(BUILD)/synth.v $(REGFILE_LEF) FORCE
	$(stamp)

$(BUILD)/floorplan.odb: $(STAMPS)/floorplan.hash
	$(call run_stage,floorplan,$(PNR_CMD) flow/floorplan.tcl)

# power grid
pdn: $(BUILD)/pdn.odb

$(STAMPS)/pdn.hash: flow/pdn.tcl flow/settings.tcl $(BUILD)/floorplan.odb FORCE
	$(stamp)

$(BUILD)/pdn.odb: $(STAMPS)/pdn.hash
	$(call run_stage,pdn,$(PNR_CMD) flow/pdn.tcl)

# scan flops
scan_swap: $(BUILD)/scan_swap.odb

$(STAMPS)/scan_swap.hash: flow/scan_swap.tcl flow/settings.tcl $(BUILD)/pdn.odb FORCE
	$(stamp)

$(BUILD)/scan_swap.odb: $(STAMPS)/scan_swap.hash
	$(call run_stage,scan_swap,$(PNR_CMD) flow/scan_swap.tcl)

# global placement
place: $(BUILD)/place.odb

$(STAMPS)/place.hash: flow/place.tcl flow/settings.tcl constraints/func.sdc $(BUILD)/scan_swap.odb FORCE
	$(stamp)

$(BUILD)/place.odb: $(STAMPS)/place.hash
	$(call run_stage,place,$(PNR_CMD) flow/place.tcl)

# scan chains
scan_stitch: $(BUILD)/scan_stitch.odb

$(STAMPS)/scan_stitch.hash: flow/scan_stitch.tcl flow/settings.tcl $(BUILD)/place.odb FORCE
	$(stamp)

$(BUILD)/scan_stitch.odb: $(STAMPS)/scan_stitch.hash
	$(call run_stage,scan_stitch,$(PNR_CMD) flow/scan_stitch.tcl)

# detailed placement
detail_place: $(BUILD)/placed.odb

$(STAMPS)/detail_place.hash: flow/detail_place.tcl flow/settings.tcl constraints/func.sdc $(BUILD)/scan_stitch.odb FORCE
	$(stamp)

$(BUILD)/placed.odb $(BUILD)/placed.def &: $(STAMPS)/detail_place.hash
	$(call run_stage,detail_place,$(PNR_CMD) flow/detail_place.tcl)

# clock tree
cts: $(BUILD)/cts.odb

$(STAMPS)/cts.hash: flow/cts.tcl flow/clock_balance.tcl flow/clock_checks.tcl flow/corners.tcl flow/settings.tcl constraints/func.sdc $(BUILD)/placed.odb FORCE
	$(stamp)

$(BUILD)/cts.odb: $(STAMPS)/cts.hash
	$(call run_stage,cts,$(PNR_CMD) flow/cts.tcl)

# routing
route: $(BUILD)/routed.odb

$(STAMPS)/route.hash: flow/route.tcl flow/corners.tcl flow/settings.tcl constraints/func.sdc $(BUILD)/cts.odb FORCE
	$(stamp)

$(BUILD)/routed.odb $(BUILD)/routed.def &: $(STAMPS)/route.hash
	$(call run_stage,route,$(PNR_CMD) flow/route.tcl)

# clock balance on the routed layout
balance: $(BUILD)/balanced.odb

$(STAMPS)/balance.hash: flow/balance.tcl flow/clock_balance.tcl flow/clock_checks.tcl flow/corners.tcl flow/settings.tcl constraints/func.sdc $(BUILD)/routed.odb FORCE
	$(stamp)

$(BUILD)/balanced.odb $(BUILD)/balanced.def &: $(STAMPS)/balance.hash
	$(call run_stage,balance,$(PNR_CMD) flow/balance.tcl)

# ECO on the routed layout
# The ECO saves the balanced layout unchanged when no violations remain.
# ECO=0 skips it and takes the balanced layout as the final one.
ECO ?= 1
timing_eco: $(BUILD)/eco.odb

$(STAMPS)/eco.hash: flow/eco.tcl flow/corners.tcl flow/settings.tcl constraints/func.sdc $(BUILD)/balanced.odb FORCE
	$(stamp)

$(BUILD)/eco.odb $(BUILD)/eco.def &: $(STAMPS)/eco.hash
	$(call run_stage,eco,$(PNR_CMD) flow/eco.tcl)

# threshold voltage recovery on the ECO's layout
# Swaps logic cells to RVT where setup slack allows and reports the leakage
# at TT before and after. The guard then times scan shift with and without
# the swaps, and a loss there removes the recovered layout. VT_RECOVERY=0
# skips the stage.
VT_RECOVERY ?= 1
vt_recovery: $(BUILD)/recovered.odb

$(STAMPS)/eco_spef.hash: flow/extract.tcl flow/settings.tcl $(BUILD)/eco.def $(REGFILE_LEF) FORCE
	$(stamp)

$(BUILD)/eco.spef: $(STAMPS)/eco_spef.hash
	$(call run_stage,eco_extract,EXTRACT_DEF=$(BUILD)/eco.def EXTRACT_SPEF=$@ openroad -exit flow/extract.tcl)

$(STAMPS)/vt_recovery.hash: flow/vt_recovery.tcl flow/vt_guard.tcl flow/corners.tcl flow/settings.tcl constraints/func.sdc \
		constraints/shift.sdc $(BUILD)/eco.odb $(BUILD)/eco.spef FORCE
	$(stamp)

$(BUILD)/recovered.odb $(BUILD)/recovered.def &: $(STAMPS)/vt_recovery.hash
	$(call run_stage,vt_recovery,$(PNR_CMD) flow/vt_recovery.tcl) || { rm -f $(BUILD)/recovered.odb $(BUILD)/recovered.def; exit 1; }
	@$(MAKE) --no-print-directory vt_guard || { rm -f $(BUILD)/recovered.odb $(BUILD)/recovered.def; exit 1; }

.PHONY: vt_guard vt_guard_test
vt_guard:
	$(call run_stage,vt_guard,$(PNR_CMD) flow/vt_guard.tcl)

# Both guards must fail on a recovery that gives up setup. With swapped cells
# allowed down to -40 ps and none returned, the recovery must stop on lost
# functional timing, and the shift guard on its layout on lost shift timing.
VT_TEST := $(BUILD)/vt_guard_test
vt_guard_test: $(BUILD)/eco.odb $(BUILD)/eco.spef
	@rm -rf $(VT_TEST) && mkdir -p $(VT_TEST)/reports
	cp $(BUILD)/eco.odb $(BUILD)/eco.spef $(VT_TEST)/
	@echo "vt_guard_test: recovery with -40 ps kept and no cells returned"
	@if env BUILD_DIR=$(VT_TEST) VT_KEEP_SLACK=-40 VT_GUARD_REPAIR=0 $(PNR_CMD) flow/vt_recovery.tcl > $(VT_TEST)/vt_recovery.log 2>&1; then \
	    echo "vt_guard_test: FAIL, the recovery passed"; exit 1; \
	fi; \
	if ! grep "vt_recovery: functional timing lost at" $(VT_TEST)/vt_recovery.log; then \
	    tail -20 $(VT_TEST)/vt_recovery.log; echo "vt_guard_test: FAIL, the recovery stopped for another reason"; exit 1; \
	fi
	@echo "vt_guard_test: shift guard on that layout"
	@if env BUILD_DIR=$(VT_TEST) $(PNR_CMD) flow/vt_guard.tcl > $(VT_TEST)/vt_guard.log 2>&1; then \
	    echo "vt_guard_test: FAIL, the shift guard passed"; exit 1; \
	fi; \
	if ! grep "vt_guard: scan shift timing lost by the recovery" $(VT_TEST)/vt_guard.log; then \
	    tail -20 $(VT_TEST)/vt_guard.log; echo "vt_guard_test: FAIL, the shift guard stopped for another reason"; exit 1; \
	fi
	@echo "vt_guard_test: the functional guard stopped a recovery that gave up setup, and the shift guard its layout"

# final layout
# final.odb and final.def are copies of the recovered layout, of the ECO's
# with VT_RECOVERY=0, or of the balanced one with ECO=0. The GDS, the views,
# the checks and sign-off read them.
LAYOUT := $(if $(filter 1,$(ECO)),$(if $(filter 1,$(VT_RECOVERY)),recovered,eco),balanced)
LAYOUT_ODB := $(BUILD)/final.odb
LAYOUT_DEF := $(BUILD)/final.def
final: $(LAYOUT_DEF)

$(STAMPS)/final.hash: $(BUILD)/$(LAYOUT).odb $(BUILD)/$(LAYOUT).def FORCE
	$(stamp)

$(BUILD)/final.odb $(BUILD)/final.def &: $(STAMPS)/final.hash
	cp $(BUILD)/$(LAYOUT).odb $(BUILD)/final.odb
	cp $(BUILD)/$(LAYOUT).def $(BUILD)/final.def
	@echo "final: $(BUILD)/final.def from the $(LAYOUT) layout"

# GDS
gds: $(BUILD)/final.gds

$(BUILD)/final.gds: scripts/merge_gds.py $(LAYOUT_DEF) $(REGFILE_LEF)
	$(call run_stage,gds,$$PYTHON_EXE scripts/merge_gds.py --def $(LAYOUT_DEF) --lef $(REGFILE_LEF) --output $@)

# hand-off views
# One router session a corner writes that corner's parasitics and timing
# model, since a session with several corners gives the fast model the slow
# corner's clock-to-output. The SS session also writes the abstract and the
# netlists. Each mode's constraints are then resolved with all three corners
# loaded, and the project's scripts add what the writers leave out.
VIEWS := $(BUILD)/views
TECH_LEF := $(KIT_LEF)/asap7_tech_1x_201209.lef
LAYOUT_GDS := $(BUILD)/final.gds
VIEW_FILES := $(addprefix $(VIEWS)/pisces_rsb,.lef _ss.lib _tt.lib _ff.lib _func.sdc _shift.sdc _vt_mix.rpt)
BUILT_FILES := $(addprefix $(VIEWS)/pisces_rsb,.v _pg.v _ss.spef _tt.spef _ff.spef)
VIEW_SCRIPTS := flow/views.tcl flow/corners.tcl flow/settings.tcl scripts/view_sdc.tcl scripts/lef_fields.py \
	scripts/lib_fields.py scripts/standalone_sdc.py scripts/report_vt_mix.py
.PHONY: manifest check_views

views: $(VIEW_FILES)

define write_views
	$(call run_stage,views$(2)_ss,BUILD_DIR=$(1) VIEW_CORNER=SS LAYOUT_ODB=$(1)/final.odb $(PNR_CMD) flow/views.tcl)
	$(call run_stage,views$(2)_tt,BUILD_DIR=$(1) VIEW_CORNER=TT LAYOUT_ODB=$(1)/final.odb $(PNR_CMD) flow/views.tcl)
	$(call run_stage,views$(2)_ff,BUILD_DIR=$(1) VIEW_CORNER=FF LAYOUT_ODB=$(1)/final.odb $(PNR_CMD) flow/views.tcl)
	$(call run_stage,views$(2)_func,BUILD_DIR=$(1) VIEW_MODE=func LAYOUT_ODB=$(1)/final.odb $(PNR_CMD) scripts/view_sdc.tcl)
	$(call run_stage,views$(2)_shift,BUILD_DIR=$(1) VIEW_MODE=shift LAYOUT_ODB=$(1)/final.odb $(PNR_CMD) scripts/view_sdc.tcl)
	$(call run_stage,views$(2)_lef,python3 scripts/lef_fields.py --input $(1)/views/raw/pisces_rsb.lef --tech $(TECH_LEF) \
		--output $(1)/views/pisces_rsb.lef)
	$(call run_stage,views$(2)_lib_ss,python3 scripts/lib_fields.py --corner SS --input $(1)/views/raw/pisces_rsb_ss.lib \
		--power $(1)/views/raw/power_ss.json --sdc $(1)/views/raw/model.sdc --lef $(1)/views/pisces_rsb.lef --output $(1)/views/pisces_rsb_ss.lib)
	$(call run_stage,views$(2)_lib_tt,python3 scripts/lib_fields.py --corner TT --input $(1)/views/raw/pisces_rsb_tt.lib \
		--power $(1)/views/raw/power_tt.json --sdc $(1)/views/raw/model.sdc --lef $(1)/views/pisces_rsb.lef --output $(1)/views/pisces_rsb_tt.lib)
	$(call run_stage,views$(2)_lib_ff,python3 scripts/lib_fields.py --corner FF --input $(1)/views/raw/pisces_rsb_ff.lib \
		--power $(1)/views/raw/power_ff.json --sdc $(1)/views/raw/model.sdc --lef $(1)/views/pisces_rsb.lef --output $(1)/views/pisces_rsb_ff.lib)
	$(call run_stage,views$(2)_sdc_func,python3 scripts/standalone_sdc.py --mode func --case scan_en=0 \
		--input $(1)/views/raw/func.sdc --arrivals $(1)/views/raw/func_arrivals.txt --output $(1)/views/pisces_rsb_func.sdc)
	$(call run_stage,views$(2)_sdc_shift,python3 scripts/standalone_sdc.py --mode shift --case scan_en=1 \
		--input $(1)/views/raw/shift.sdc --arrivals $(1)/views/raw/shift_arrivals.txt --output $(1)/views/pisces_rsb_shift.sdc)
	python3 scripts/report_vt_mix.py --def $(1)/final.def > $(1)/views/pisces_rsb_vt_mix.rpt
endef

$(VIEW_FILES) $(BUILT_FILES) &: $(VIEW_SCRIPTS) constraints/func.sdc constraints/shift.sdc $(LAYOUT_ODB) $(LAYOUT_DEF)
	$(call write_views,$(BUILD),)

# sizes and checksums of the hand-off files that are not committed
manifest: $(LAYOUT_GDS) $(BUILT_FILES)
	python3 scripts/manifest.py --output views/MANIFEST.rst $^

# check of the views against each other and the layout
check_views: $(VIEW_FILES) $(BUILT_FILES) $(LAYOUT_GDS)
	$$PYTHON_EXE scripts/check_views.py --views $(VIEWS) --gds $(LAYOUT_GDS) --work $(BUILD)/check_views

# the model's hold constraint of fft_ready against the timer's, each corner
# It prints the figures and judges nothing.
.PHONY: model_hold_probe
model_hold_probe: $(VIEW_FILES) $(BUILT_FILES)
	@for corner in SS TT FF; do \
	    python3 scripts/model_hold_probe.py --views $(VIEWS) --corner $$corner --port fft_ready --uncertainty 8 \
	        --work $(BUILD)/model_probe || exit 1; \
	done

# floorplan picture of the final layout, for the README
floorplan_picture: runs/floorplan.png

runs/floorplan.png: scripts/floorplan_picture.py $(LAYOUT_DEF) $(REGFILE_LEF)
	python3 scripts/floorplan_picture.py --def $(LAYOUT_DEF) --lef $(KIT_LEF)/fakeram_256x128.lef --lef $(KIT_LEF)/fakeregfile_64x64.lef --lef $(REGFILE_LEF) --scale 2.5 --output $@

# routed layout picture
route_picture: runs/routed.png

runs/routed.png: flow/route_picture.tcl $(LAYOUT_DEF) $(REGFILE_LEF)
	$(call run_stage,route_picture,QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(LAYOUT_DEF) openroad -exit flow/route_picture.tcl)

# the clock tree checks, shown to fail on a broken copy of the built tree
.PHONY: clock_checks_test
clock_checks_test: $(BUILD)/cts.odb tests/flow/clock_checks_fail.tcl flow/clock_checks.tcl
	$(call run_stage,clock_checks_test,LAYOUT_ODB=$(BUILD)/cts.odb $(PNR_CMD) tests/flow/clock_checks_fail.tcl)
	@grep "clock_checks_test:" $(LOGS)/clock_checks_test.log

# layout checks
# one timer session a corner, side by side
report_clock: $(LAYOUT_DEF) $(REGFILE_LEF)
	@mkdir -p $(BUILD)/reports
	@status=0; jobs=""; \
	for corner in ss tt ff; do \
	    CLOCK_CORNER=$$corner CLOCK_DEF=$(LAYOUT_DEF) openroad -exit scripts/report_clock.tcl > $(BUILD)/reports/clock_$$corner.log 2>&1 & \
	    jobs="$$jobs $$!"; \
	done; \
	for job in $$jobs; do wait $$job || status=1; done; \
	grep -h "report_clock:" $(BUILD)/reports/clock_ss.log $(BUILD)/reports/clock_tt.log $(BUILD)/reports/clock_ff.log; \
	exit $$status

# TT leakage of the logic cells against its target
report_leakage: $(LAYOUT_DEF) $(REGFILE_LEF)
	@mkdir -p $(BUILD)/reports
	@openroad -exit scripts/report_leakage.tcl > $(BUILD)/reports/leakage_tt.log 2>&1; status=$$?; \
	grep -h "report_leakage:" $(BUILD)/reports/leakage_tt.log; \
	exit $$status

# power of the final layout by part
# It reads a sign-off run that held the power check and the clock report's
# listing of the clock network at TT, so run report_clock first.
POWER_RUN ?= build/signoff/pisces_rsb
.PHONY: power_parts
power_parts:
	python3 scripts/power_by_part.py --run $(POWER_RUN) --clock-list $(BUILD)/final.clock_power_tt.rpt

report_utilization: $(LAYOUT_DEF) $(REGFILE_LEF)
	python3 scripts/report_utilization.py --def $(LAYOUT_DEF) $(addprefix --lef ,$(LEF_FILES))

# The recovery step has run on the final layout, so the report is a check.
VT_FLAGS ?= --check
report_vt_mix: $(LAYOUT_DEF)
	python3 scripts/report_vt_mix.py --def $(LAYOUT_DEF) $(VT_FLAGS)

# layout picture
picture: $(BUILD)/placed.png

$(BUILD)/placed.png: flow/picture.tcl $(BUILD)/placed.def $(REGFILE_LEF)
	$(call run_stage,picture,QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl)

# early sign-off of the placed layout
early: $(BUILD)/placed.def
	signoff run signoff/pisces_rsb.toml --early $(BUILD)/placed.def

# floorplan and scan targets
# The outline is frozen, so utilization is held to its target on the placed
# layout. The routed layout is held to the same pins, spares and chains.
CHECK_FLAGS ?= --frozen
SLVT_LEF := $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef
.PHONY: check_layout check_floorplan_test pin_table spare_list
check_floorplan: $(BUILD)/placed.def $(REGFILE_LEF) flow/pins.csv flow/settings.tcl
	python3 scripts/check_floorplan.py --def $(BUILD)/placed.def --settings flow/settings.tcl $(CHECK_FLAGS)

check_layout: $(LAYOUT_DEF) $(REGFILE_LEF) flow/pins.csv flow/settings.tcl
	python3 scripts/check_floorplan.py --def $(LAYOUT_DEF) --settings flow/settings.tcl --routed --lef $(SLVT_LEF)

# the floorplan checks, shown to fail on broken copies of the routed layout
check_floorplan_test: $(LAYOUT_DEF) $(REGFILE_LEF) flow/pins.csv flow/settings.tcl
	python3 tests/flow/check_floorplan_fail.py --def $(LAYOUT_DEF) --settings flow/settings.tcl --routed \
		--lef $(SLVT_LEF) --work $(BUILD)/check_floorplan_fail

# pin table from the abstract of release 1.1
# The table is committed. Run this only to write it again from the history.
PIN_REVISION := 098c680
pin_table:
	python3 scripts/pin_table.py --revision $(PIN_REVISION) --release 1.1 --output flow/pins.csv

# list of the spare cells for metal-only changes, committed with the views
spare_list: $(LAYOUT_DEF) flow/settings.tcl
	python3 scripts/spare_list.py --def $(LAYOUT_DEF) --settings flow/settings.tcl --lef $(SLVT_LEF) \
		--csv views/pisces_rsb_spares.csv --rst doc/spare_clusters.rst

# netlist checks
# NETLIST is the netlist of the latest layout, written from its database.
# The equivalence run synthesizes the RTL once more for the checker's hints,
# proves that netlist equal to the RTL and the given one equal to it.
.PHONY: scan_flush xcheck equiv
NETLIST ?= $(BUILD)/placed.v

$(BUILD)/%.v: $(BUILD)/%.odb flow/write_netlist.tcl
	$(call run_stage,netlist_$*,LAYOUT_ODB=$< NETLIST_FILE=$@ $(PNR_CMD) flow/write_netlist.tcl)

scan_flush: $(NETLIST)
	GATE_SIM_CMD="$(GATE_SIM_CMD)" scripts/scan_flush.sh $(NETLIST) $(BUILD)/scan_flush

xcheck: $(NETLIST)
	GATE_SIM_CMD="$(GATE_SIM_CMD)" scripts/xcheck.sh $(NETLIST) $(BUILD)/xcheck

equiv: $(NETLIST)
	$(EQUIV_RUN_CMD) $(NETLIST) $(BUILD)/equiv $(RTL)

# model checking of the ownership rules, outside CI
.PHONY: model ci signoff
model:
	scripts/run_models.sh

# testbench at two lanes
# The sign-off cannot take this build as an extra testbench (signoff/pending),
# so this target builds it and runs every test with its default seed.
BENCH_TWO := $(BUILD)/bench_two_lanes
BENCH_TESTS := $(shell python3 -c "import json; print(' '.join(run.lstrip('+') for run in json.load(open('design.json'))['bench']['plusargs']))")
CELL_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
.PHONY: bench bench_two_lanes
# BENCH_DIR and BENCH_RUNS let a run build elsewhere or run fewer tests
BENCH_DIR ?= $(BUILD)/bench
BENCH_RUNS ?= $(BENCH_TESTS)
bench:
	@mkdir -p $(BENCH_DIR)
	$(call run_stage,bench_build,$(VERILATE_CMD) --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps \
		--top-module pisces_rsb_tb $(RTL) macros/fakeram_256x128.sv macros/fakeregfile_64x64.sv \
		macros/fakeregfile_128x64.sv $(CELL_MODEL) model/rsb_model.sv tb/pisces_rsb_tb.sv -Mdir $(BENCH_DIR) -o pisces_rsb_tb)
	scripts/run_bench.sh $(BENCH_DIR)/pisces_rsb_tb $(BENCH_RUNS)

bench_two_lanes:
	@mkdir -p $(BENCH_TWO)
	$(call run_stage,bench_two_lanes_build,$(VERILATE_CMD) --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps \
		--top-module pisces_rsb_tb +define+RSB_LANES=2 $(RTL) macros/fakeram_256x128.sv macros/fakeregfile_64x64.sv \
		macros/fakeregfile_128x64.sv $(CELL_MODEL) model/rsb_model.sv tb/pisces_rsb_tb.sv -Mdir $(BENCH_TWO) -o pisces_rsb_tb)
	scripts/run_bench.sh $(BENCH_TWO)/pisces_rsb_tb $(BENCH_TESTS)

# continuous integration
# The functional checks run beside the flow. The routed layout is then held to
# the listed misses by the sign-off's own placement, macro, grid, routing,
# slack and equivalence checks, and the placed layout to its constraints by
# the early run, and the final netlist to the RTL by the own equivalence run
# beside the sign-off's.
SIGNOFF_CONFIG := signoff/pisces_rsb.toml
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=
CI_FUNCTION := lock,design,bench,coverage,mutants,faults
CI_LAYOUT := placement,macros,grid,routing,slack,equiv

ci:
	@echo "ci: functional checks and the flow side by side"
	@mkdir -p build
	@( signoff run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION) -j 6 --out build/signoff/ci_function > build/ci_function.log 2>&1; \
	  echo $$? > build/ci_function.rc ) & \
	$(MAKE) final gds; flow_rc=$$?; \
	wait; \
	tail -25 build/ci_function.log; \
	test $$flow_rc -eq 0 || { echo "ci: flow failed"; exit 1; }; \
	test "$$(cat build/ci_function.rc)" -eq 0 || { echo "ci: functional checks failed"; exit 1; }
	@echo "ci: early sign-off of the placed layout"
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/placed.def --out build/signoff/ci_early
	@echo "ci: sign-off checks of the routed layout"
	signoff run $(SIGNOFF_CONFIG) --only $(CI_LAYOUT) -j 8 --out build/signoff/ci_layout
	@echo "ci: floorplan, pin, spare and scan targets"
	$(MAKE) check_floorplan check_layout
	@echo "ci: the Vt recovery's guards on a recovery that gives up setup"
	$(MAKE) vt_guard_test
	@echo "ci: equivalence of the final netlist with the RTL"
	$(MAKE) equiv NETLIST=$(BUILD)/final.v
	@echo "ci: testbench at two lanes"
	$(MAKE) bench_two_lanes
	@echo "ci: every check passed"

# full sign-off from a clean build, with the project's own checks
# Every check runs even when an earlier one fails, and the target fails at
# the end if any did.
signoff:
	rm -rf $(BUILD)
	$(MAKE) final gds views
	@status=0; \
	$(MAKE) -k scan_flush xcheck equiv NETLIST=$(BUILD)/final.v || status=1; \
	$(MAKE) -k report_clock report_leakage report_utilization report_vt_mix check_floorplan check_layout check_views || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	test $$status -eq 0 || { echo "signoff: at least one check failed, see above"; exit 1; }

clean:
	rm -rf $(BUILD)
