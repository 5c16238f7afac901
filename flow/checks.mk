STA := sta -no_init -no_splash -exit
# sta reads a script file while it runs, like openroad, so it sources the script whole
sta = $(STA) <(echo source $(1))

# databases and netlists under test, by default the final ones (CHECK_STAGE=5_place
# judges the placed design)
CHECK_STAGE ?= 10_final
SIGNOFF_OUT ?= $(BUILD)/signoff
CHECK_TOP_DB ?= $(TOP)/$(CHECK_STAGE).odb
CHECK_LANE_DB ?= $(LANE)/$(CHECK_STAGE).odb
CHECK_TOP_NETLIST ?= $(TOP)/$(CHECK_STAGE).v
CHECK_LANE_NETLIST ?= $(LANE)/$(CHECK_STAGE).v

.PHONY: check-shares check-xprop check-scan check-toggles lane-power power-ratios flat-timing

check-shares:
	LEVEL=rast_lane DB=$(CHECK_LANE_DB) $(call openroad,scripts/check_shares.tcl)
	LEVEL=rast_top DB=$(CHECK_TOP_DB) $(call openroad,scripts/check_shares.tcl)
	TOP_DB=$(CHECK_TOP_DB) LANE_DB=$(CHECK_LANE_DB) $(call openroad,scripts/check_shares.tcl)

check-xprop:
	LEVEL=rast_lane NETLIST=$(CHECK_LANE_NETLIST) RUN_DIR=$(BUILD)/xprop/rast_lane scripts/check_xprop.sh
	LEVEL=rast_top NETLIST=$(CHECK_TOP_NETLIST) LANE_NETLIST=$(CHECK_LANE_NETLIST) \
	  RUN_DIR=$(BUILD)/xprop/rast_top scripts/check_xprop.sh

# shift runs simulate only the cells that reach scan_out with scan_en high, in
# up to four Icarus runs at once; the top takes about 45 minutes
check-scan:
	python3 scripts/check_scan.py --level rast_lane --netlist $(CHECK_LANE_NETLIST) \
	  --shift-cone --run-dir $(BUILD)/scan/rast_lane
	python3 scripts/check_scan.py --level rast_top --netlist $(CHECK_TOP_NETLIST) \
	  --lane-netlist $(CHECK_LANE_NETLIST) --shift-cone --run-dir $(BUILD)/scan/rast_top

# the traced run full writes a dump of about 1 GB
TOGGLE_TESTS ?= full idle partial
check-toggles:
	python3 scripts/lane_toggles.py --build $(BUILD)/toggles --tests $(TOGGLE_TESTS)

# Each lane's power at TT in runs full, idle and partial, from its own ports in
# the top's RTL bench replayed on the lane's final netlist; one JSON a run.
# The full run's dumps take about 5 GB while they are read.
LANE_POWER ?= $(BUILD)/lane_power
LANE_POWER_NETLIST ?= $(LANE)/10_final.v
LANE_POWER_SPEF ?= $(LANE)/10_final.spef
lane-power:
	python3 scripts/lane_power.py --build $(LANE_POWER) --netlist $(LANE_POWER_NETLIST) \
	  --spef $(LANE_POWER_SPEF) --sdc constraints/rast_lane.func.sdc --jobs 3

# Each workload's power comes from its own signoff run, signoff/NAME.toml for
# run full and signoff/NAME.idle.toml and signoff/NAME.partial.toml for the
# others. Sign-off counts every lane at the top with the lane's full-load
# power, so the top's ratios take the lanes from lane-power's figures of the
# same workload instead.
POWER_LEVELS ?= rast_top rast_lane
power-ratios:
	@status=0; for level in $(POWER_LEVELS); do \
	  echo "$$level"; \
	  if [ $$level = rast_top ]; then \
	    block="--block rast_lane 16 $(SIGNOFF_OUT)/rast_lane/report.json $(SIGNOFF_OUT)/rast_lane-idle/report.json $(SIGNOFF_OUT)/rast_lane-partial/report.json"; \
	    block="$$block --per-copy $(LANE_POWER)/full.json $(LANE_POWER)/idle.json $(LANE_POWER)/partial.json"; \
	  else block=; fi; \
	  python3 scripts/power_ratios.py $(SIGNOFF_OUT)/$$level/report.json \
	    $(SIGNOFF_OUT)/$$level-idle/report.json $(SIGNOFF_OUT)/$$level-partial/report.json $$block || status=1; \
	done; exit $$status

# Flat timing reads signoff's final netlists and parasitics. FLAT_NO_SPEF=1
# gives an estimate from the CHECK_STAGE netlists, which never passes.
FLAT_CORNERS ?= ss ff
FLAT_MODES ?= func scan_shift
FLAT_NO_SPEF ?=
flat-timing:
	@set -o pipefail; status=0; for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
	  spef=$$(echo $$corner | tr a-z A-Z); \
	  if [ -n "$(FLAT_NO_SPEF)" ]; then \
	    NO_SPEF=1 CORNER=$$corner MODE=$$mode TOP_NETLIST=$(CHECK_TOP_NETLIST) LANE_NETLIST=$(CHECK_LANE_NETLIST) \
	      $(call sta,scripts/flat_timing.tcl) | grep -v '^Warning' || status=1; \
	  else \
	    CORNER=$$corner MODE=$$mode \
	      TOP_NETLIST=$(SIGNOFF_OUT)/rast_top/layout/final.v LANE_NETLIST=$(SIGNOFF_OUT)/rast_lane/layout/final.v \
	      TOP_SPEF=$(SIGNOFF_OUT)/rast_top/parasitics/$$spef.spef LANE_SPEF=$(SIGNOFF_OUT)/rast_lane/parasitics/$$spef.spef \
	      $(call sta,scripts/flat_timing.tcl) | grep -v '^Warning' || status=1; \
	  fi; \
	done; done; exit $$status
