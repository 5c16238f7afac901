SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
RTL_DIR ?= rtl
BUILD ?= build
export OUTLINE ?= flow/settings/outline.tcl

LANE := $(BUILD)/rast_lane
TOP := $(BUILD)/rast_top

# the top is built on the routed lane's views; the checks build it on views
# of the placed lane, which a short run can reach
VIEWS_FROM ?= $(if $(filter check%,$(MAKECMDGOALS)),place,final)
ifeq ($(VIEWS_FROM),place)
LANE_VIEW_DIR := $(LANE)/place_views
LANE_VIEW_INPUTS := $(LANE)/5_place.odb
else ifeq ($(VIEWS_FROM),cts)
# the lane after its clock tree, for a top started before the lane is routed
LANE_VIEW_DIR := $(LANE)/cts_views
LANE_VIEW_INPUTS := $(LANE)/7_cts.odb
else
LANE_VIEW_DIR := $(LANE)
LANE_VIEW_INPUTS := $(LANE)/10_final.odb $(LANE)/10_final.spef
endif
export LANE_DIR := $(LANE_VIEW_DIR)

LANE_RTL := $(RTL_DIR)/rast_pkg.sv $(RTL_DIR)/rast_icg.sv $(sort $(wildcard $(RTL_DIR)/rast_lane*.sv))
TOP_RTL := $(sort $(wildcard $(RTL_DIR)/*.sv))

YOSYS := yosys -c
OPENROAD := openroad -no_init -no_splash -exit
# openroad reads a script file while it runs, so each stage sources its script
# whole, and an edit during a run cannot mix two versions
openroad = $(OPENROAD) <(echo source $(1))
KLAYOUT := klayout -b -r flow/image.py
KLAYOUT_GDS := klayout -b -r flow/gds.py -rd tech_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
CELL_GDS := $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds

SYNTH_INPUTS := flow/synth.tcl flow/abc.script flow/lcu_han_carlson.v flow/settings/platform.tcl flow/settings/synth.tcl
PLATFORM := flow/settings/platform.tcl flow/platform.tcl
LANE_VIEWS := $(addprefix $(LANE_VIEW_DIR)/,rast_lane.lef rast_lane_ss.lib rast_lane_tt.lib rast_lane_ff.lib)
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
IMAGE_LEFS := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
  $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef

# run LEVEL_DIR, stage and command, with the log in LEVEL_DIR/logs and the
# runtime in LEVEL_DIR/reports
run = @mkdir -p $(1)/logs $(1)/reports; echo "$(notdir $(1)) $(2)"; \
  start=$$(date +%s); \
  if ! LEVEL_DIR=$(1) $(3) > $(1)/logs/$(2).log 2>&1; then tail -n 20 $(1)/logs/$(2).log; exit 1; fi; \
  echo "$(2) $$(( $$(date +%s) - start )) s" > $(1)/reports/runtime_$(2).txt

.PHONY: all lane top FORCE lane-outline
.PHONY: lane-synth lane-scan lane-floorplan lane-grid lane-place lane-views
.PHONY: lane-stitch lane-cts lane-groute lane-droute lane-eco lane-final lane-gds
.PHONY: top-synth top-scan top-floorplan top-grid top-place
.PHONY: top-stitch top-cts top-groute top-droute top-eco top-final top-gds

all: lane top

lane: lane-place lane-gds lane-views
lane-synth: $(LANE)/1_synth.v
lane-scan: $(LANE)/2_scan.odb
lane-floorplan: $(LANE)/3_floorplan.odb
lane-grid: $(LANE)/4_grid.odb
lane-place: $(LANE)/5_place.odb $(LANE)/reports/place.png
lane-stitch: $(LANE)/6_stitch.odb
lane-cts: $(LANE)/7_cts.odb
lane-groute: $(LANE)/8_groute.odb
lane-droute: $(LANE)/9_route.odb
lane-eco: $(LANE)/9_eco.odb
lane-final: $(LANE)/10_final.odb
lane-gds: $(LANE)/rast_lane.gds
lane-views: $(LANE_VIEWS)

top: top-place top-gds
top-synth: $(TOP)/1_synth.v
top-scan: $(TOP)/2_scan.odb
top-floorplan: $(TOP)/3_floorplan.odb
top-grid: $(TOP)/4_grid.odb
top-place: $(TOP)/5_place.odb $(TOP)/reports/place.png
top-stitch: $(TOP)/6_stitch.odb
top-cts: $(TOP)/7_cts.odb
top-groute: $(TOP)/8_groute.odb
top-droute: $(TOP)/9_route.odb
top-eco: $(TOP)/9_eco.odb
top-final: $(TOP)/10_final.odb
top-gds: $(TOP)/rast_top.gds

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

$(LANE)/stamps/stitch.hash: $(LANE)/5_place.odb FORCE
	@flow/stamp.sh $@ flow/stitch.tcl flow/legalize.tcl flow/settings/scan.tcl flow/settings/place.tcl $(PLATFORM) $<
$(LANE)/6_stitch.odb: $(LANE)/stamps/stitch.hash
	$(call run,$(LANE),stitch,LEVEL=rast_lane $(call openroad,flow/stitch.tcl))

$(LANE)/stamps/cts.hash: $(LANE)/6_stitch.odb FORCE
	@flow/stamp.sh $@ flow/cts.tcl flow/legalize.tcl flow/settings/cts.tcl flow/settings/place.tcl constraints/rast_lane.func.sdc $(PLATFORM) $<
$(LANE)/7_cts.odb: $(LANE)/stamps/cts.hash
	$(call run,$(LANE),cts,LEVEL=rast_lane $(call openroad,flow/cts.tcl))

$(LANE)/stamps/groute.hash: $(LANE)/7_cts.odb FORCE
	@flow/stamp.sh $@ flow/groute.tcl flow/legalize.tcl flow/settings/route.tcl flow/settings/cts.tcl constraints/rast_lane.func.sdc $(PLATFORM) $<
$(LANE)/8_groute.odb: $(LANE)/stamps/groute.hash
	$(call run,$(LANE),groute,LEVEL=rast_lane $(call openroad,flow/groute.tcl))

$(LANE)/stamps/droute.hash: $(LANE)/8_groute.odb FORCE
	@flow/stamp.sh $@ flow/droute.tcl flow/settings/route.tcl $(PLATFORM) $<
$(LANE)/9_route.odb: $(LANE)/stamps/droute.hash
	$(call run,$(LANE),droute,LEVEL=rast_lane $(call openroad,flow/droute.tcl))

$(LANE)/stamps/eco.hash: $(LANE)/9_route.odb FORCE
	@flow/stamp.sh $@ flow/eco.tcl flow/legalize.tcl flow/settings/eco.tcl flow/settings/route.tcl flow/settings/cts.tcl constraints/rast_lane.func.sdc $(PLATFORM) $<
$(LANE)/9_eco.odb: $(LANE)/stamps/eco.hash
	$(call run,$(LANE),eco,LEVEL=rast_lane $(call openroad,flow/eco.tcl))

$(LANE)/stamps/final.hash: $(LANE)/9_eco.odb FORCE
	@flow/stamp.sh $@ flow/final.tcl flow/settings/final.tcl constraints/rast_lane.func.sdc $(PLATFORM) $<
$(LANE)/10_final.odb: $(LANE)/stamps/final.hash
	$(call run,$(LANE),final,LEVEL=rast_lane $(call openroad,flow/final.tcl))

$(LANE)/10_final.spef $(LANE)/10_final.def: $(LANE)/10_final.odb ;

$(LANE)/rast_lane.gds: $(LANE)/10_final.odb flow/gds.py
	$(call run,$(LANE),gds,$(KLAYOUT_GDS) -rd def_file=$(LANE)/10_final.def -rd lefs="$(IMAGE_LEFS)" \
	  -rd gds_files="$(CELL_GDS)" -rd top=rast_lane -rd allow_empty= -rd out=$@)

$(LANE_VIEW_DIR)/stamps/views.hash: $(LANE_VIEW_INPUTS) FORCE
	@flow/stamp.sh $@ flow/views.tcl constraints/rast_lane.func.sdc $(PLATFORM) $(LANE_VIEW_INPUTS)
view = VIEW_DIR=$(LANE_VIEW_DIR) VIEW_DB=$(firstword $(LANE_VIEW_INPUTS)) VIEW_SPEF=$(word 2,$(LANE_VIEW_INPUTS)) \
  VIEW_TREE=$(if $(filter place,$(VIEWS_FROM)),0,1) \
  LEVEL=rast_lane VIEW=$(1) $(call openroad,flow/views.tcl)
$(LANE_VIEW_DIR)/rast_lane.lef: $(LANE_VIEW_DIR)/stamps/views.hash
	$(call run,$(LANE),views_lef,$(call view,lef))
$(LANE_VIEW_DIR)/rast_lane_ss.lib: $(LANE_VIEW_DIR)/stamps/views.hash
	$(call run,$(LANE),views_ss,$(call view,ss))
$(LANE_VIEW_DIR)/rast_lane_ff.lib: $(LANE_VIEW_DIR)/stamps/views.hash
	$(call run,$(LANE),views_ff,$(call view,ff))
$(LANE_VIEW_DIR)/rast_lane_tt.lib: $(LANE_VIEW_DIR)/stamps/views.hash
	$(call run,$(LANE),views_tt,$(call view,tt))
$(LANE_VIEW_DIR)/rast_lane_%.latency: $(LANE_VIEW_DIR)/rast_lane_%.lib ;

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
	@flow/stamp.sh $@ flow/rast_top/floorplan.tcl flow/rast_top/settings.tcl flow/rast_top/pins.tcl flow/settings/floorplan.tcl $(OUTLINE) $(PLATFORM) $<
$(TOP)/3_floorplan.odb: $(TOP)/stamps/floorplan.hash
	$(call run,$(TOP),floorplan,LEVEL=rast_top $(call openroad,flow/rast_top/floorplan.tcl))

$(TOP)/stamps/grid.hash: $(TOP)/3_floorplan.odb FORCE
	@flow/stamp.sh $@ flow/rast_top/grid.tcl flow/settings/floorplan.tcl $(OUTLINE) $(PLATFORM) $<
$(TOP)/4_grid.odb: $(TOP)/stamps/grid.hash
	$(call run,$(TOP),grid,LEVEL=rast_top $(call openroad,flow/rast_top/grid.tcl))

$(TOP)/stamps/place.hash: $(TOP)/4_grid.odb $(LANE_VIEW_DIR)/rast_lane_ss.latency $(LANE_VIEW_DIR)/rast_lane_ff.latency FORCE
	@flow/stamp.sh $@ flow/place.tcl flow/settings/place.tcl flow/settings/floorplan.tcl flow/rast_top/place_setup.tcl flow/rast_top/repeaters.tcl flow/rast_top/pins.tcl flow/legalize.tcl $(OUTLINE) constraints/rast_top.func.sdc $(PLATFORM) $< $(LANE_VIEWS) \
	  $(LANE_VIEW_DIR)/rast_lane_ss.latency $(LANE_VIEW_DIR)/rast_lane_ff.latency
$(TOP)/5_place.odb: $(TOP)/stamps/place.hash
	$(call run,$(TOP),place,LEVEL=rast_top $(call openroad,flow/place.tcl))

$(TOP)/reports/place.png: $(TOP)/5_place.odb flow/image.py
	$(call run,$(TOP),image,$(KLAYOUT) -rd def_file=$(TOP)/5_place.def \
	  -rd lefs="$(IMAGE_LEFS) $(PLATFORM_LEF)/fakeram_256x64.lef $(LANE_VIEW_DIR)/rast_lane.lef" -rd image=$@ -rd width=800)

# the global route's congestion over the placed top, for the run records
$(TOP)/reports/groute_congestion.png: $(TOP)/8_groute.odb $(TOP)/5_place.def flow/congestion_image.py
	$(call run,$(TOP),image_congestion,klayout -b -r flow/congestion_image.py -rd def_file=$(TOP)/5_place.def \
	  -rd lefs="$(IMAGE_LEFS) $(PLATFORM_LEF)/fakeram_256x64.lef $(LANE_VIEW_DIR)/rast_lane.lef" \
	  -rd report=$(TOP)/reports/groute_congestion.rpt -rd image=$@ -rd width=800)

# the routed top, for the run records: lanes, the top's cells, repeaters and
# the clock tree
$(TOP)/reports/route.png: $(TOP)/10_final.def flow/route_image.py
	$(call run,$(TOP),image_route,klayout -b -r flow/route_image.py -rd def_file=$(TOP)/10_final.def \
	  -rd lefs="$(IMAGE_LEFS) $(PLATFORM_LEF)/fakeram_256x64.lef $(LANE_VIEW_DIR)/rast_lane.lef" -rd image=$@ -rd width=800)

$(TOP)/stamps/stitch.hash: $(TOP)/5_place.odb FORCE
	@flow/stamp.sh $@ flow/stitch.tcl flow/legalize.tcl flow/settings/scan.tcl flow/settings/place.tcl flow/rast_top/repeaters.tcl $(PLATFORM) $< $(LANE_VIEWS)
$(TOP)/6_stitch.odb: $(TOP)/stamps/stitch.hash
	$(call run,$(TOP),stitch,LEVEL=rast_top $(call openroad,flow/stitch.tcl))

$(TOP)/stamps/cts.hash: $(TOP)/6_stitch.odb $(LANE_VIEW_DIR)/rast_lane_ss.latency $(LANE_VIEW_DIR)/rast_lane_ff.latency FORCE
	@flow/stamp.sh $@ flow/cts.tcl flow/rast_top/clock_tree.tcl flow/rast_top/settings.tcl flow/rast_top/scan_wires.tcl flow/legalize.tcl flow/settings/cts.tcl flow/settings/place.tcl constraints/rast_top.func.sdc $(PLATFORM) $< $(LANE_VIEWS) \
	  $(LANE_VIEW_DIR)/rast_lane_ss.latency $(LANE_VIEW_DIR)/rast_lane_ff.latency
$(TOP)/7_cts.odb: $(TOP)/stamps/cts.hash
	$(call run,$(TOP),cts,LEVEL=rast_top $(call openroad,flow/cts.tcl))

$(TOP)/stamps/groute.hash: $(TOP)/7_cts.odb FORCE
	@flow/stamp.sh $@ flow/rast_top/groute.tcl flow/rast_top/groute_layers.tcl flow/rast_top/report_classes.tcl flow/legalize.tcl flow/settings/route.tcl flow/settings/cts.tcl $(OUTLINE) constraints/rast_top.func.sdc $(PLATFORM) $< $(LANE_VIEWS)
$(TOP)/8_groute.odb: $(TOP)/stamps/groute.hash
	$(call run,$(TOP),groute,LEVEL=rast_top $(call openroad,flow/rast_top/groute.tcl))

$(TOP)/stamps/droute.hash: $(TOP)/8_groute.odb FORCE
	@flow/stamp.sh $@ flow/droute.tcl flow/settings/route.tcl $(PLATFORM) $< $(LANE_VIEWS)
$(TOP)/9_route.odb: $(TOP)/stamps/droute.hash
	$(call run,$(TOP),droute,LEVEL=rast_top $(call openroad,flow/droute.tcl))

$(TOP)/stamps/eco.hash: $(TOP)/9_route.odb FORCE
	@flow/stamp.sh $@ flow/rast_top/eco.tcl flow/rast_top/groute_layers.tcl flow/rast_top/report_classes.tcl flow/legalize.tcl \
	  flow/settings/eco.tcl flow/settings/route.tcl flow/settings/cts.tcl flow/settings/place.tcl flow/settings/floorplan.tcl \
	  $(OUTLINE) constraints/rast_top.func.sdc $(PLATFORM) $< $(LANE_VIEWS)
$(TOP)/9_eco.odb: $(TOP)/stamps/eco.hash
	$(call run,$(TOP),eco,LEVEL=rast_top $(call openroad,flow/rast_top/eco.tcl))

$(TOP)/stamps/final.hash: $(TOP)/9_eco.odb FORCE
	@flow/stamp.sh $@ flow/final.tcl flow/settings/final.tcl constraints/rast_top.func.sdc $(PLATFORM) $< $(LANE_VIEWS)
$(TOP)/10_final.odb: $(TOP)/stamps/final.hash
	$(call run,$(TOP),final,LEVEL=rast_top $(call openroad,flow/final.tcl))

$(TOP)/10_final.spef $(TOP)/10_final.def: $(TOP)/10_final.odb ;

$(TOP)/rast_top.gds: $(TOP)/10_final.odb $(LANE)/rast_lane.gds flow/gds.py
	$(call run,$(TOP),gds,$(KLAYOUT_GDS) -rd def_file=$(TOP)/10_final.def \
	  -rd lefs="$(IMAGE_LEFS) $(PLATFORM_LEF)/fakeram_256x64.lef $(LANE_VIEW_DIR)/rast_lane.lef" \
	  -rd gds_files="$(CELL_GDS) $(LANE)/rast_lane.gds" -rd top=rast_top -rd allow_empty=fakeram_256x64 -rd out=$@)

# Full sign-off, outside CI, takes both levels to GDS, runs signoff on the
# lane and then the top and the power workloads, and runs the project's own
# checks.
SIGNOFF_OUT := $(BUILD)/signoff
.PHONY: signoff signoff-lane signoff-top signoff-power handoff

signoff-lane: $(LANE)/rast_lane.gds $(LANE_VIEWS)
	signoff run signoff/rast_lane.toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/rast_lane

signoff-top: $(TOP)/rast_top.gds signoff/rast_top.sources.toml signoff-lane
	signoff run signoff/rast_top.toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/rast_top

signoff-power: signoff-lane
	for level in rast_lane rast_top; do for load in idle partial; do \
	  signoff run signoff/$$level.$$load.toml --only power --out $(SIGNOFF_OUT)/$$level-$$load || exit 1; \
	done; done

signoff: CHECK_STAGE = 10_final
signoff: signoff-lane signoff-top signoff-power
	$(MAKE) CHECK_STAGE=10_final lane-power power-ratios flat-timing check-shares check-xprop check-scan check-toggles

# Hand-off views are written from the final databases. The top gets its GDS,
# LEF, netlist, parasitics, Liberty at each corner and constraints of each
# mode, the lane its LEF, Liberty, GDS and netlist, and a manifest names the
# commit and the databases that they were written from.
HANDOFF := $(BUILD)/handoff
handoff_view = VIEW=$(1) VIEW_DB=$(TOP)/10_final.odb VIEW_SPEF=$(TOP)/10_final.spef HANDOFF_DIR=$(HANDOFF)/rast_top \
  LEVEL=rast_top LEVEL_DIR=$(TOP) $(call openroad,flow/handoff.tcl) > $(TOP)/logs/handoff_$(1).log 2>&1
handoff: $(TOP)/rast_top.gds $(TOP)/10_final.spef $(LANE)/rast_lane.gds $(LANE_VIEWS)
	@test "$(VIEWS_FROM)" = final || { echo "handoff: the views come from the routed lane only (VIEWS_FROM=final)"; exit 1; }
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/rast_top $(HANDOFF)/rast_lane $(TOP)/logs
	cp $(TOP)/rast_top.gds $(HANDOFF)/rast_top/rast_top.gds
	cp $(TOP)/10_final.v $(HANDOFF)/rast_top/rast_top.v
	cp $(TOP)/10_final.spef $(HANDOFF)/rast_top/rast_top.spef
	for view in lef ss tt ff func scan_shift; do \
	  echo "rast_top handoff $$view"; $(call handoff_view,$$view) || { tail -n 20 $(TOP)/logs/handoff_$$view.log; exit 1; }; \
	done
	cp $(LANE_VIEWS) $(LANE)/rast_lane.gds $(HANDOFF)/rast_lane/
	cp $(LANE)/10_final.v $(HANDOFF)/rast_lane/rast_lane.v
	python3 scripts/handoff_manifest.py --top $(TOP) --lane $(LANE) --lane-views $(LANE_VIEW_DIR) --out $(HANDOFF)

# feed points for static IR, committed with this generator
signoff/rast_top.sources.toml: $(TOP)/4_grid.odb scripts/power_sources.tcl
	DB=$< OUT=$@ $(OPENROAD) scripts/power_sources.tcl

FORCE:

include flow/checks.mk

# `make check` is the test command that the README gives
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
	signoff run signoff/rast_lane.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(CHECK)/lane-function

check-top-function:
	signoff run signoff/rast_top.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(CHECK)/top-function

check-reset-gates:
	python3 scripts/check_reset_gates.py designs/rast_lane.json
	python3 scripts/check_reset_gates.py design.json rast_lane

check-lane-early: $(LANE)/5_place.odb
	signoff run signoff/rast_lane.toml --early $(LANE)/5_place.odb --out $(CHECK)/lane-early

check-top-early: $(TOP)/1_synth.v $(LANE_VIEWS)
	signoff run signoff/rast_top.toml --early $(TOP)/1_synth.v -D lane_views=$(LANE_VIEW_DIR) --out $(CHECK)/top-early

check-lane-floorplan: $(LANE)/5_place.odb
	LEVEL=rast_lane DB=$(LANE)/5_place.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl

# CI places only the lane; the top is held to its plan at the power grid stage
check-top-floorplan: $(TOP)/4_grid.odb
	LEVEL=rast_top STAGE=floorplan DB=$(TOP)/4_grid.odb LANE_LEF=$(LANE_VIEW_DIR)/rast_lane.lef \
	  $(OPENROAD) scripts/check_floorplan.tcl
