# Pisces-RSB build

include tools/tools.mk

BUILD := build/pisces_rsb
export BUILD_DIR := $(BUILD)
RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps

.PHONY: all synth regfile_lef floorplan pdn scan_swap place scan_stitch detail_place cts route balance timing_eco vt_recovery final gds views floorplan_picture route_picture report_clock report_utilization report_vt_mix picture early check_floorplan clean FORCE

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
	    tail -30 $(LOGS)/$(1).log; echo "$(1): failed"; exit 1; \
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
# at TT before and after. VT_RECOVERY=0 skips it.
VT_RECOVERY ?= 1
vt_recovery: $(BUILD)/recovered.odb

$(STAMPS)/vt_recovery.hash: flow/vt_recovery.tcl flow/corners.tcl flow/settings.tcl constraints/func.sdc $(BUILD)/eco.odb FORCE
	$(stamp)

$(BUILD)/recovered.odb $(BUILD)/recovered.def &: $(STAMPS)/vt_recovery.hash
	$(call run_stage,vt_recovery,$(PNR_CMD) flow/vt_recovery.tcl)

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
.PHONY: bench_two_lanes
bench_two_lanes:
	@mkdir -p $(BENCH_TWO)
	$(call run_stage,bench_two_lanes_build,$(VERILATE_CMD) --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps \
		--top-module pisces_rsb_tb +define+RSB_LANES=2 $(RTL) macros/fakeram_256x128.sv macros/fakeregfile_64x64.sv \
		macros/fakeregfile_128x64.sv $(CELL_MODEL) model/rsb_model.sv tb/pisces_rsb_tb.sv -Mdir $(BENCH_TWO) -o pisces_rsb_tb)
	scripts/run_bench.sh $(BENCH_TWO)/pisces_rsb_tb $(BENCH_TESTS)

# drain interrupt, a metal-only ECO on the routed layout
# The ECO's patches are applied to copies of the RTL, the model and the
# testbench in the build folder. The patched RTL is synthesized only for the
# equivalence checks of the ECO's netlist.
ECO_DIR := eco/drain_irq
ECO_BUILD := build/drain_irq
ECO_SRC := $(ECO_BUILD)/src
ECO_DESIGN := $(ECO_BUILD)/design.json
ECO_PATCHES := $(wildcard $(ECO_DIR)/*.patch)
.PHONY: eco_src eco_synth eco_bench
eco_src: $(ECO_DESIGN)

$(ECO_DESIGN): scripts/eco_sources.py design.json $(RTL) model/rsb_model.sv tb/pisces_rsb_tb.sv $(ECO_PATCHES)
	python3 scripts/eco_sources.py --eco $(ECO_DIR) --out $(ECO_BUILD)

ECO_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_DESIGN)'))['files']))")
eco_synth: $(ECO_BUILD)/synth.v

$(ECO_BUILD)/synth.v: $(ECO_DESIGN) tools/synth.tcl constraints/func.sdc
	$(call run_stage,eco_synth,$(SYNTH_CMD) $@ $(ECO_RTL))

# tables of the ECO
# The spare cells' mapping, the moved pins of the logic and the scan plan are
# written by hand. The tables that the ECO stage reads are generated from them
# and the netlist of release 1.2, and committed.
.PHONY: eco_tables
eco_tables: $(BUILD)/final.v
	python3 scripts/eco_tables.py --netlist $(BUILD)/final.v --mapping $(ECO_DIR)/mapping.csv --pins $(ECO_DIR)/pins.csv \
		--scan $(ECO_DIR)/scan.csv --cells-out $(ECO_DIR)/cells.csv --rewire-out $(ECO_DIR)/rewire.csv

# ECO stage on the routed layout of release 1.2
# The connections come from the ECO's tables of spare cells and moved pins.
# Only the nets whose pins change are routed again, in a session of their
# own, and their wiring is spliced into the layout.
ECO_TABLES := $(ECO_DIR)/cells.csv $(ECO_DIR)/rewire.csv
ECO_STAMPS := $(ECO_BUILD)/stamps
.PHONY: eco eco_connect eco_route eco_gds eco_views
eco: $(ECO_BUILD)/final.gds

eco_connect: $(ECO_BUILD)/connected.def

$(ECO_STAMPS)/connect.hash: flow/drain_eco.tcl flow/settings.tcl $(ECO_TABLES) $(LAYOUT_ODB) FORCE
	@mkdir -p $(ECO_STAMPS)
	$(stamp)

$(ECO_BUILD)/connected.odb $(ECO_BUILD)/connected.def $(ECO_BUILD)/changed_nets.txt $(ECO_BUILD)/upper_nets.txt &: $(ECO_STAMPS)/connect.hash
	$(call run_stage,eco_connect,ECO_DIR=$(ECO_DIR) ECO_BUILD=$(ECO_BUILD) $(PNR_CMD) flow/drain_eco.tcl)

# route the changed nets and splice their wiring into the layout
# The changed nets route in two passes: first those that had no wires above
# M5, on M2 to M5, then those that had, on M2 to M7. The mask comparison runs
# on the spliced layout before the final one is written, so a change it does
# not allow leaves no final layout behind: on V5 to M7 only the nets of the
# second pass may change, and M8 and up do not change.
ECO_CONNECTED_DEF := $(ECO_BUILD)/connected.def
ECO_CHANGED_NETS := $(ECO_BUILD)/changed_nets.txt
ECO_UPPER_NETS := $(ECO_BUILD)/upper_nets.txt
ECO_FROZEN_LAYERS := V7 M8 V8 M9
ECO_UPPER_LAYERS := V5 M6 V6 M7
eco_route: $(ECO_BUILD)/final.def

$(ECO_STAMPS)/route.hash: flow/eco_route.tcl flow/settings.tcl scripts/eco_splice.py scripts/def_wiring_diff.py \
	$(ECO_CONNECTED_DEF) $(ECO_CHANGED_NETS) $(ECO_UPPER_NETS) $(LAYOUT_DEF) $(REGFILE_LEF) FORCE
	$(stamp)

$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def &: $(ECO_STAMPS)/route.hash
	$(call run_stage,eco_route,ECO_BUILD=$(ECO_BUILD) ECO_DEF=$(ECO_CONNECTED_DEF) ECO_NETS=$(ECO_CHANGED_NETS) \
		ECO_UPPER_NETS=$(ECO_UPPER_NETS) $(PNR_CMD) flow/eco_route.tcl)
	grep -v -x -F -f $(ECO_UPPER_NETS) $(ECO_CHANGED_NETS) > $(ECO_BUILD)/lower_nets.txt
	$(call run_stage,eco_splice,python3 scripts/eco_splice.py --eco-def $(ECO_CONNECTED_DEF) --routed-def $(ECO_BUILD)/eco_scratch.def \
		--nets $(ECO_BUILD)/lower_nets.txt --output $(ECO_BUILD)/eco_spliced_lower.def)
	$(call run_stage,eco_splice_upper,python3 scripts/eco_splice.py --eco-def $(ECO_BUILD)/eco_spliced_lower.def \
		--routed-def $(ECO_BUILD)/eco_scratch_upper.def --nets $(ECO_UPPER_NETS) --output $(ECO_BUILD)/eco_spliced.def)
	$(call run_stage,eco_masks,python3 scripts/def_wiring_diff.py --before $(LAYOUT_DEF) --after $(ECO_BUILD)/eco_spliced.def \
		--lef $(TECH_LEF) --nets $(ECO_CHANGED_NETS) --frozen $(ECO_FROZEN_LAYERS) \
		--upper-layers $(ECO_UPPER_LAYERS) --upper-nets $(ECO_UPPER_NETS))
	$(call run_stage,eco_final,ECO_BUILD=$(ECO_BUILD) ECO_NETS=$(ECO_CHANGED_NETS) ECO_SPLICED_DEF=$(ECO_BUILD)/eco_spliced.def \
		$(PNR_CMD) flow/eco_route.tcl)

eco_gds: $(ECO_BUILD)/final.gds

$(ECO_BUILD)/final.gds: scripts/merge_gds.py $(ECO_BUILD)/final.def $(REGFILE_LEF)
	$(call run_stage,eco_gds,$$PYTHON_EXE scripts/merge_gds.py --def $(ECO_BUILD)/final.def --lef $(REGFILE_LEF) --output $@)

$(ECO_BUILD)/final.v: $(ECO_BUILD)/final.odb flow/write_netlist.tcl
	$(call run_stage,eco_netlist,LAYOUT_ODB=$< NETLIST_FILE=$@ $(PNR_CMD) flow/write_netlist.tcl)

ECO_VIEW_FILES := $(addprefix $(ECO_BUILD)/views/pisces_rsb,.lef _ss.lib _tt.lib _ff.lib _func.sdc _shift.sdc _vt_mix.rpt)
ECO_BUILT_FILES := $(addprefix $(ECO_BUILD)/views/pisces_rsb,.v _pg.v _ss.spef _tt.spef _ff.spef)
eco_views: $(ECO_VIEW_FILES)

# The ECO's layout is read back from DEF, which lists the supply pins first:
# its abstract takes the pin order of the committed abstract of release 1.1.
$(ECO_VIEW_FILES) $(ECO_BUILT_FILES) &: $(VIEW_SCRIPTS) scripts/lef_pin_order.py views/pisces_rsb.lef constraints/func.sdc \
		constraints/shift.sdc $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def
	$(call write_views,$(ECO_BUILD),_eco)
	python3 scripts/lef_pin_order.py --input $(ECO_BUILD)/views/pisces_rsb.lef --reference views/pisces_rsb.lef \
		--output $(ECO_BUILD)/views/pisces_rsb.lef.ordered
	mv $(ECO_BUILD)/views/pisces_rsb.lef.ordered $(ECO_BUILD)/views/pisces_rsb.lef

# the ECO's abstract must equal the committed one of release 1.1 byte for byte
.PHONY: eco_lef_check
eco_lef_check: $(ECO_BUILD)/views/pisces_rsb.lef
	cmp $(ECO_BUILD)/views/pisces_rsb.lef views/pisces_rsb.lef
	@echo "eco_lef_check: the ECO's abstract equals views/pisces_rsb.lef"

# picture of the ECO: changed nets over the used and unused spares
.PHONY: eco_picture
eco_picture: runs/eco_drain_irq.png

runs/eco_drain_irq.png: scripts/eco_picture.py scripts/floorplan_picture.py $(ECO_BUILD)/final.def $(ECO_DIR)/cells.csv
	python3 scripts/eco_picture.py --def $(ECO_BUILD)/final.def --table $(ECO_DIR)/cells.csv \
		--nets $(ECO_BUILD)/changed_nets.txt --output $@

# own checks of the ECO's layout
# They take the ECO's table, which lists the spare cells in use. A listed
# spare is held as a functional cell, and every other spare to its tie.
ECO_TABLE := $(ECO_DIR)/cells.csv
ECO_NETLIST := $(ECO_BUILD)/final.v
ECO_BENCH_RUNS = $(shell python3 -c "import json; print(' '.join(run.lstrip('+') for run in json.load(open('$(ECO_DESIGN)'))['bench']['plusargs']))")
.PHONY: eco_check_layout eco_check_floorplan_test eco_scan_flush eco_xcheck eco_equiv eco_report_clock \
	eco_clock_checks_test eco_gate_bench eco_checks
eco_check_layout: $(ECO_BUILD)/final.def $(ECO_TABLE) $(REGFILE_LEF) flow/pins.csv flow/settings.tcl
	python3 scripts/check_floorplan.py --def $(ECO_BUILD)/final.def --settings flow/settings.tcl --routed --lef $(SLVT_LEF) \
		--eco-table $(ECO_TABLE)

eco_check_floorplan_test: $(ECO_BUILD)/final.def $(ECO_TABLE) $(REGFILE_LEF) flow/pins.csv flow/settings.tcl
	python3 tests/flow/check_floorplan_fail.py --def $(ECO_BUILD)/final.def --settings flow/settings.tcl --routed \
		--lef $(SLVT_LEF) --work $(ECO_BUILD)/check_floorplan_fail --eco-table $(ECO_TABLE)
	python3 tests/flow/scan_chains_fail.py --netlist $(ECO_NETLIST) --eco-table $(ECO_TABLE) --work $(ECO_BUILD)/scan_chains_fail

eco_scan_flush: $(ECO_NETLIST) $(ECO_TABLE)
	ECO_TABLE=$(ECO_TABLE) GATE_SIM_CMD="$(GATE_SIM_CMD)" scripts/scan_flush.sh $(ECO_NETLIST) $(ECO_BUILD)/scan_flush

eco_xcheck: $(ECO_NETLIST)
	GATE_SIM_CMD="$(GATE_SIM_CMD)" scripts/xcheck.sh $(ECO_NETLIST) $(ECO_BUILD)/xcheck

# The proof pairs registers by name: it reads a copy of the netlist in which
# the used spare flops carry the names of their RTL registers.
eco_equiv: $(ECO_NETLIST) $(ECO_DESIGN) $(ECO_BUILD)/synth.v $(ECO_TABLE) scripts/eco_register_names.py
	python3 scripts/eco_register_names.py --netlist $(ECO_NETLIST) --synth $(ECO_BUILD)/synth.v --table $(ECO_TABLE) \
		--output $(ECO_BUILD)/final_rtl_names.v
	$(EQUIV_RUN_CMD) $(ECO_BUILD)/final_rtl_names.v $(ECO_BUILD)/equiv $(ECO_RTL)

eco_report_clock: $(ECO_BUILD)/final.def $(ECO_TABLE) $(REGFILE_LEF)
	@mkdir -p $(ECO_BUILD)/reports
	@status=0; jobs=""; \
	for corner in ss tt ff; do \
	    ECO_TABLE=$(ECO_TABLE) CLOCK_CORNER=$$corner CLOCK_DEF=$(ECO_BUILD)/final.def openroad -exit scripts/report_clock.tcl \
	        > $(ECO_BUILD)/reports/clock_$$corner.log 2>&1 & \
	    jobs="$$jobs $$!"; \
	done; \
	for job in $$jobs; do wait $$job || status=1; done; \
	grep -h "report_clock:" $(ECO_BUILD)/reports/clock_ss.log $(ECO_BUILD)/reports/clock_tt.log $(ECO_BUILD)/reports/clock_ff.log; \
	exit $$status

eco_clock_checks_test: $(ECO_BUILD)/final.odb $(ECO_TABLE) tests/flow/clock_checks_fail.tcl flow/clock_checks.tcl
	$(call run_stage,eco_clock_checks_test,ECO_TABLE=$(ECO_TABLE) LAYOUT_ODB=$(ECO_BUILD)/final.odb $(PNR_CMD) tests/flow/clock_checks_fail.tcl)
	@grep "clock_checks_test:" $(LOGS)/eco_clock_checks_test.log

# testbench of the ECO on its final netlist, every run at gate level
eco_gate_bench: $(ECO_NETLIST) $(ECO_DESIGN)
	GATE_SIM_CMD="$(GATE_SIM_CMD)" scripts/gate_bench.sh $(ECO_NETLIST) $(ECO_BUILD)/gate_bench $(ECO_SRC)/model/rsb_model.sv \
		$(ECO_SRC)/tb/pisces_rsb_tb.sv $(ECO_BENCH_RUNS)

# register slack on the clock leaves that the ECO touched, before and after
# It reads the parasitics of the two whole sign-offs (or of any runs named by
# R21_SPEF_DIR and ECO_SPEF_DIR) and judges nothing: the figures go to the
# run record.
R21_SPEF_DIR ?= build/signoff/pisces_rsb/parasitics
ECO_SPEF_DIR ?= build/signoff/pisces_rsb_drain_irq/parasitics
ECO_LEAVES = $(shell grep -o "clock_leaf_[0-9]*_out" $(ECO_TABLE) | sort -u | paste -sd, -)
.PHONY: eco_leaf_slack
eco_leaf_slack: $(BUILD)/final.v $(ECO_NETLIST) $(ECO_TABLE) scripts/leaf_slack.tcl scripts/leaf_compare.py
	@mkdir -p $(ECO_BUILD)/leaf
	@for corner in SS FF; do \
	    LEAF_CORNER=$$corner LEAF_OUTPUT=$(ECO_BUILD)/leaf/r21_$$corner.csv LEAF_NETLIST=$(BUILD)/final.v \
	        LEAF_SPEF=$(R21_SPEF_DIR)/$$corner.spef LEAF_NETS=$(ECO_LEAVES) openroad -exit -no_init scripts/leaf_slack.tcl \
	        > $(ECO_BUILD)/leaf/r21_$$corner.log 2>&1 || exit 1; \
	    LEAF_CORNER=$$corner LEAF_OUTPUT=$(ECO_BUILD)/leaf/eco_$$corner.csv LEAF_NETLIST=$(ECO_NETLIST) \
	        LEAF_SPEF=$(ECO_SPEF_DIR)/$$corner.spef LEAF_NETS=$(ECO_LEAVES) openroad -exit -no_init scripts/leaf_slack.tcl \
	        > $(ECO_BUILD)/leaf/eco_$$corner.log 2>&1 || exit 1; \
	    python3 scripts/leaf_compare.py --before $(ECO_BUILD)/leaf/r21_$$corner.csv \
	        --after $(ECO_BUILD)/leaf/eco_$$corner.csv --corner $$corner || exit 1; \
	done

eco_checks:
	@status=0; \
	$(MAKE) -k eco_check_layout eco_scan_flush eco_xcheck eco_equiv eco_report_clock eco_gate_bench eco_lef_check || status=1; \
	exit $$status

# testbench of the ECO on its patched RTL, every test with its default seed
ECO_BENCH := $(ECO_BUILD)/bench
eco_bench: $(ECO_DESIGN)
	@mkdir -p $(ECO_BENCH)
	$(call run_stage,eco_bench_build,$(VERILATE_CMD) --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps \
		--top-module pisces_rsb_tb $(ECO_RTL) macros/fakeram_256x128.sv macros/fakeregfile_64x64.sv \
		macros/fakeregfile_128x64.sv $(CELL_MODEL) $(ECO_SRC)/model/rsb_model.sv $(ECO_SRC)/tb/pisces_rsb_tb.sv \
		-Mdir $(ECO_BENCH) -o pisces_rsb_tb)
	scripts/run_bench.sh $(ECO_BENCH)/pisces_rsb_tb $(shell python3 -c "import json; print(' '.join(run.lstrip('+') for run in json.load(open('$(ECO_DESIGN)'))['bench']['plusargs']))")

# continuous integration
# The functional checks run beside the flow. The routed layout is then held to
# the listed misses by the sign-off's own placement, macro, grid, routing,
# slack and equivalence checks, and the placed layout to its constraints by
# the early run, and the final netlist to the RTL by the own equivalence run
# beside the sign-off's.
SIGNOFF_CONFIG := signoff/pisces_rsb.toml
ECO_SIGNOFF_CONFIG := signoff/pisces_rsb_drain_irq.toml
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=
CI_FUNCTION := lock,design,bench,coverage,mutants
CI_LAYOUT := placement,macros,grid,routing,slack,equiv
CI_ECO_FUNCTION := lock,design,bench,coverage,mutants,faults
CI_ECO_LAYOUT := frozen,equiv,rtl

ci:
	@echo "ci: functional checks and the flow side by side"
	@mkdir -p build
	@( signoff run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION) -j 6 --out build/signoff/ci_function > build/ci_function.log 2>&1; echo $$? > build/ci_function.rc; \
	  { $(MAKE) eco_src && signoff run $(ECO_SIGNOFF_CONFIG) --only $(CI_ECO_FUNCTION) -j 6 --out build/signoff/ci_eco_function; } \
	  > build/ci_eco_function.log 2>&1; echo $$? > build/ci_eco_function.rc ) & \
	$(MAKE) final gds; flow_rc=$$?; \
	wait; \
	tail -25 build/ci_function.log; \
	tail -25 build/ci_eco_function.log; \
	test $$flow_rc -eq 0 || { echo "ci: flow failed"; exit 1; }; \
	test "$$(cat build/ci_function.rc)" -eq 0 || { echo "ci: functional checks failed"; exit 1; }; \
	test "$$(cat build/ci_eco_function.rc)" -eq 0 || { echo "ci: functional checks of the drain interrupt ECO failed"; exit 1; }
	@echo "ci: early sign-off of the placed layout"
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/placed.def --out build/signoff/ci_early
	@echo "ci: sign-off checks of the routed layout"
	signoff run $(SIGNOFF_CONFIG) --only $(CI_LAYOUT) -j 8 --out build/signoff/ci_layout
	@echo "ci: floorplan, pin, spare and scan targets"
	$(MAKE) check_floorplan check_layout
	@echo "ci: equivalence of the final netlist with the RTL"
	$(MAKE) equiv NETLIST=$(BUILD)/final.v
	@echo "ci: testbench at two lanes"
	$(MAKE) bench_two_lanes
	@echo "ci: drain interrupt ECO on the routed layout, with its frozen and equivalence checks"
	$(MAKE) eco eco_synth $(ECO_NETLIST)
	signoff run $(ECO_SIGNOFF_CONFIG) --only $(CI_ECO_LAYOUT) -j 8 --out build/signoff/ci_eco_layout
	$(MAKE) eco_equiv
	@echo "ci: every check passed"

# full sign-off from a clean build, with the project's own checks
# Every check runs even when an earlier one fails, and the target fails at
# the end if any did.
# Release 1.2 and its drain interrupt ECO (release 1.3) are both rebuilt,
# checked by the own checks and signed off, one sign-off after the other.
signoff:
	rm -rf $(BUILD) $(ECO_BUILD)
	$(MAKE) final gds views
	$(MAKE) eco eco_src eco_synth eco_views $(ECO_NETLIST)
	@status=0; \
	$(MAKE) -k scan_flush xcheck equiv NETLIST=$(BUILD)/final.v || status=1; \
	$(MAKE) -k report_clock report_utilization report_vt_mix check_floorplan check_layout check_views || status=1; \
	$(MAKE) -k eco_checks eco_check_floorplan_test eco_clock_checks_test || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	test $$status -eq 0 || { echo "signoff: at least one check failed, see above"; exit 1; }

clean:
	rm -rf $(BUILD)
