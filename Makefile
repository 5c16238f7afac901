SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
RTL_DIR ?= rtl
BUILD ?= build
export OUTLINE ?= flow/settings/outline.tcl

LANE := $(BUILD)/rast_lane
TOP := $(BUILD)/rast_top
export LANE_DIR := $(LANE)

LANE_RTL := $(RTL_DIR)/rast_pkg.sv $(RTL_DIR)/rast_icg.sv $(sort $(wildcard $(RTL_DIR)/rast_lane*.sv))
TOP_RTL := $(sort $(wildcard $(RTL_DIR)/*.sv))

YOSYS := yosys -c
OPENROAD := openroad -no_init -no_splash -exit
# openroad reads a script file while it runs, so each stage sources its script
# whole, and an edit during a run can't mix two versions
openroad = $(OPENROAD) <(echo source $(1))
KLAYOUT := klayout -b -r flow/image.py

SYNTH_INPUTS := flow/synth.tcl flow/abc.script flow/settings/platform.tcl flow/settings/synth.tcl
PLATFORM := flow/settings/platform.tcl flow/platform.tcl
LANE_VIEWS := $(LANE)/rast_lane.lef $(LANE)/rast_lane_ss.lib $(LANE)/rast_lane_tt.lib $(LANE)/rast_lane_ff.lib
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
IMAGE_LEFS := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
  $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef

# run LEVEL_DIR, stage, command: logs to LEVEL_DIR/logs, runtime to LEVEL_DIR/reports
run = @mkdir -p $(1)/logs $(1)/reports; echo "$(notdir $(1)) $(2)"; \
  start=$$(date +%s); \
  if ! LEVEL_DIR=$(1) $(3) > $(1)/logs/$(2).log 2>&1; then tail -n 20 $(1)/logs/$(2).log; exit 1; fi; \
  echo "$(2) $$(( $$(date +%s) - start )) s" > $(1)/reports/runtime_$(2).txt

.PHONY: all lane top FORCE lane-outline
.PHONY: lane-synth lane-scan lane-floorplan lane-grid lane-place lane-views
.PHONY: top-synth top-scan top-floorplan top-grid top-place

all: lane top

lane: lane-place lane-views
lane-synth: $(LANE)/1_synth.v
lane-scan: $(LANE)/2_scan.odb
lane-floorplan: $(LANE)/3_floorplan.odb
lane-grid: $(LANE)/4_grid.odb
lane-place: $(LANE)/5_place.odb $(LANE)/reports/place.png
lane-views: $(LANE_VIEWS)

top: top-place
top-synth: $(TOP)/1_synth.v
top-scan: $(TOP)/2_scan.odb
top-floorplan: $(TOP)/3_floorplan.odb
top-grid: $(TOP)/4_grid.odb
top-place: $(TOP)/5_place.odb $(TOP)/reports/place.png

# the lane outline is derived once from the first synthesis and then committed
lane-outline: $(LANE)/1_synth.v
	tclsh flow/derive_outline.tcl $(LANE)/reports/synth_stat.txt $(OUTLINE)

# lane
$(LANE)/stamps/synth.hash: FORCE
	@flow/stamp.sh $@ $(SYNTH_INPUTS) $(LANE_RTL)
$(LANE)/1_synth.v: $(LANE)/stamps/synth.hash
	$(call run,$(LANE),synth,LEVEL=rast_lane RTL_FILES="$(LANE_RTL)" $(YOSYS) flow/synth.tcl)

$(LANE)/stamps/scan.hash: $(LANE)/1_synth.v FORCE
	@flow/stamp.sh $@ flow/scan.tcl flow/settings/scan.tcl $(PLATFORM) $<
$(LANE)/2_scan.odb: $(LANE)/stamps/scan.hash
	$(call run,$(LANE),scan,LEVEL=rast_lane $(call openroad,flow/scan.tcl))

$(LANE)/stamps/floorplan.hash: $(LANE)/2_scan.odb FORCE
	@flow/stamp.sh $@ flow/rast_lane/floorplan.tcl flow/rast_lane/pins.tcl flow/settings/floorplan.tcl $(OUTLINE) $(PLATFORM) $<
$(LANE)/3_floorplan.odb: $(LANE)/stamps/floorplan.hash
	$(call run,$(LANE),floorplan,LEVEL=rast_lane $(call openroad,flow/rast_lane/floorplan.tcl))

$(LANE)/stamps/grid.hash: $(LANE)/3_floorplan.odb FORCE
	@flow/stamp.sh $@ flow/rast_lane/grid.tcl $(PLATFORM) $<
$(LANE)/4_grid.odb: $(LANE)/stamps/grid.hash
	$(call run,$(LANE),grid,LEVEL=rast_lane $(call openroad,flow/rast_lane/grid.tcl))

$(LANE)/stamps/place.hash: $(LANE)/4_grid.odb FORCE
	@flow/stamp.sh $@ flow/place.tcl flow/settings/place.tcl flow/settings/floorplan.tcl flow/rast_lane/pins.tcl constraints/rast_lane.func.sdc $(PLATFORM) $<
$(LANE)/5_place.odb: $(LANE)/stamps/place.hash
	$(call run,$(LANE),place,LEVEL=rast_lane $(call openroad,flow/place.tcl))

$(LANE)/reports/place.png: $(LANE)/5_place.odb flow/image.py
	$(call run,$(LANE),image,$(KLAYOUT) -rd def_file=$(LANE)/5_place.def -rd lefs="$(IMAGE_LEFS)" -rd image=$@ -rd width=800)

$(LANE)/stamps/views.hash: $(LANE)/5_place.odb FORCE
	@flow/stamp.sh $@ flow/views.tcl constraints/rast_lane.func.sdc $(PLATFORM) $<
$(LANE)/rast_lane.lef: $(LANE)/stamps/views.hash
	$(call run,$(LANE),views_lef,LEVEL=rast_lane VIEW=lef $(call openroad,flow/views.tcl))
$(LANE)/rast_lane_ss.lib: $(LANE)/stamps/views.hash
	$(call run,$(LANE),views_ss,LEVEL=rast_lane VIEW=ss $(call openroad,flow/views.tcl))
$(LANE)/rast_lane_ff.lib: $(LANE)/stamps/views.hash
	$(call run,$(LANE),views_ff,LEVEL=rast_lane VIEW=ff $(call openroad,flow/views.tcl))
$(LANE)/rast_lane_tt.lib: $(LANE)/stamps/views.hash
	$(call run,$(LANE),views_tt,LEVEL=rast_lane VIEW=tt $(call openroad,flow/views.tcl))

# top, placed on the lane's abstract and timing views
$(TOP)/stamps/synth.hash: FORCE
	@flow/stamp.sh $@ $(SYNTH_INPUTS) $(TOP_RTL)
$(TOP)/1_synth.v: $(TOP)/stamps/synth.hash
	$(call run,$(TOP),synth,LEVEL=rast_top RTL_FILES="$(TOP_RTL)" $(YOSYS) flow/synth.tcl)

$(TOP)/stamps/scan.hash: $(TOP)/1_synth.v $(LANE_VIEWS) FORCE
	@flow/stamp.sh $@ flow/scan.tcl flow/settings/scan.tcl $(PLATFORM) $< $(LANE_VIEWS)
$(TOP)/2_scan.odb: $(TOP)/stamps/scan.hash
	$(call run,$(TOP),scan,LEVEL=rast_top $(call openroad,flow/scan.tcl))

$(TOP)/stamps/floorplan.hash: $(TOP)/2_scan.odb FORCE
	@flow/stamp.sh $@ flow/rast_top/floorplan.tcl flow/rast_top/pins.tcl flow/settings/floorplan.tcl $(OUTLINE) $(PLATFORM) $<
$(TOP)/3_floorplan.odb: $(TOP)/stamps/floorplan.hash
	$(call run,$(TOP),floorplan,LEVEL=rast_top $(call openroad,flow/rast_top/floorplan.tcl))

$(TOP)/stamps/grid.hash: $(TOP)/3_floorplan.odb FORCE
	@flow/stamp.sh $@ flow/rast_top/grid.tcl $(OUTLINE) $(PLATFORM) $<
$(TOP)/4_grid.odb: $(TOP)/stamps/grid.hash
	$(call run,$(TOP),grid,LEVEL=rast_top $(call openroad,flow/rast_top/grid.tcl))

$(TOP)/stamps/place.hash: $(TOP)/4_grid.odb FORCE
	@flow/stamp.sh $@ flow/place.tcl flow/settings/place.tcl flow/settings/floorplan.tcl flow/rast_top/place_setup.tcl flow/rast_top/pins.tcl $(OUTLINE) constraints/rast_top.func.sdc $(PLATFORM) $< $(LANE_VIEWS)
$(TOP)/5_place.odb: $(TOP)/stamps/place.hash
	$(call run,$(TOP),place,LEVEL=rast_top $(call openroad,flow/place.tcl))

$(TOP)/reports/place.png: $(TOP)/5_place.odb flow/image.py
	$(call run,$(TOP),image,$(KLAYOUT) -rd def_file=$(TOP)/5_place.def \
	  -rd lefs="$(IMAGE_LEFS) $(PLATFORM_LEF)/fakeram_256x64.lef $(LANE)/rast_lane.lef" -rd image=$@ -rd width=800)

FORCE:

# checks: the README's test command is `make check`
CHECK := $(BUILD)/check
SIGNOFF_JOBS ?= 4

.PHONY: check check-model check-lane-function check-top-function check-lane-early check-top-early
.PHONY: check-reset-gates check-lane-floorplan check-top-floorplan

check: check-model check-lane-function check-top-function check-reset-gates \
  check-lane-early check-lane-floorplan check-top-early check-top-floorplan
	@echo "make check: all checks passed"

check-model:
	python3 model/test_model.py
	python3 model/gen_cases.py --check

check-lane-function:
	signoff run signoff/rast_lane.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out $(CHECK)/lane-function

check-top-function:
	signoff run signoff/rast_top.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out $(CHECK)/top-function

check-reset-gates:
	python3 scripts/check_reset_gates.py designs/rast_lane.json
	python3 scripts/check_reset_gates.py design.json rast_lane

check-lane-early: $(LANE)/5_place.odb
	signoff run signoff/rast_lane.toml --early $(LANE)/5_place.odb --out $(CHECK)/lane-early

check-top-early: $(TOP)/1_synth.v $(LANE_VIEWS)
	signoff run signoff/rast_top.toml --early $(TOP)/1_synth.v --out $(CHECK)/top-early

check-lane-floorplan: $(LANE)/5_place.odb
	LEVEL=rast_lane DB=$(LANE)/5_place.odb SYNTH_STAT=$(LANE)/reports/synth_stat.txt \
	  $(OPENROAD) scripts/check_floorplan.tcl

# CI places only the lane; the top is held to its plan at the power grid stage
check-top-floorplan: $(TOP)/4_grid.odb
	LEVEL=rast_top STAGE=floorplan DB=$(TOP)/4_grid.odb LANE_LEF=$(LANE)/rast_lane.lef \
	  $(OPENROAD) scripts/check_floorplan.tcl
