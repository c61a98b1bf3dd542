# Pisces-RSB build

include tools/tools.mk

BUILD := build/pisces_rsb
export BUILD_DIR := $(BUILD)
RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps

.PHONY: all synth floorplan pdn scan_swap place scan_stitch detail_place picture early check_floorplan clean FORCE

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

# floorplan
floorplan: $(BUILD)/floorplan.odb

$(STAMPS)/floorplan.hash: flow/floorplan.tcl flow/settings.tcl constraints/func.sdc $(BUILD)/synth.v FORCE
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

# layout picture
picture: $(BUILD)/placed.png

$(BUILD)/placed.png: flow/picture.tcl $(BUILD)/placed.def
	$(call run_stage,picture,QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl)

# early sign-off of the placed layout
early: $(BUILD)/placed.def
	signoff run signoff/pisces_rsb.toml --early $(BUILD)/placed.def

# floorplan and scan targets
# Add CHECK_FLAGS=--frozen once the outline is frozen, which turns the
# utilization report into a check.
check_floorplan: $(BUILD)/placed.def
	python3 scripts/check_floorplan.py --def $(BUILD)/placed.def --settings flow/settings.tcl $(CHECK_FLAGS)

clean:
	rm -rf $(BUILD)
