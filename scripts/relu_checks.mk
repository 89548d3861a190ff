# RELU OWN CHECKS
# Each released own check runs unchanged on the ECO build, given the ECO's databases,
# netlists, parasitics, views and chain report in place of the released ones.
RELU_CHECKS_DIR  ?= $(RELU_DIR)/checks
RELU_TILE_FINAL  := $(RELU_TILE_DIR)/11_final
RELU_TOP_FINAL   := $(RELU_TOP_DIR)/10_final
RELU_TILE_REPORT := $(RELU_TILE_DIR)/reports/12_eco_stitch.rpt
RELU_TILE_VIEW   := $(RELU_TILE_DIR)/abstract/cgra_tile

# The ECO splices flops into the tile's chains only, so the chain report of the top's
# own scan placement, in its new run on the patched RTL, gives the top's part of every
# chain.
RELU_TOP_REPORT  := $(RELU_BASE_DIR)/reports/6_place_scan.rpt

# The ECO starts from the released routed tile and has no floorplan database of its own,
# so check_floorplan.tcl reads the starting utilization from the released 5_scan.odb.
RELU_FLOORPLAN_DIR := $(TILE_DIR)

RELU_STRUCTURE_VARS := CHECKS_DIR=$(RELU_CHECKS_DIR) TOP_FINAL_DB=$(RELU_TOP_FINAL).odb \
  TILE_FINAL_DB=$(RELU_TILE_FINAL).odb TOP_SCAN_REPORT=$(RELU_TOP_REPORT) \
  TILE_SCAN_REPORT=$(RELU_TILE_REPORT) TILE_FLOORPLAN_DIR=$(RELU_FLOORPLAN_DIR)

RELU_TIMING_VARS := CHECKS_DIR=$(RELU_CHECKS_DIR) TOP_NETLIST=$(RELU_TOP_FINAL).v \
  TOP_SPEF=$(RELU_TOP_FINAL).spef TILE_NETLIST=$(RELU_TILE_FINAL).v TILE_SPEF=$(RELU_TILE_FINAL).spef \
  TILE_SS_LIB=$(RELU_TILE_VIEW)_ss.lib TILE_FF_LIB=$(RELU_TILE_VIEW)_ff.lib

RELU_CHECKS := relu-check-reset-x relu-check-scan-tile relu-check-scan-top relu-check-flat-timing \
  relu-check-clock-skew relu-check-vt-share relu-check-floorplan-top relu-check-floorplan-tile

.PHONY: relu-checks $(RELU_CHECKS)

# SINGLE CHECKS
# The inputs are plain files, never prerequisites, so that a missing ECO view fails the
# check instead of starting the ECO flow. The patched RTL comes from make relu-source.
relu-check-reset-x:
	taskset -c $(STRUCTURE_CPUS) scripts/reset_xcheck.sh $(RELU_CHECKS_DIR)/reset_xcheck $(RELU_SRC)/rtl

relu-check-scan-tile:
	taskset -c $(STRUCTURE_CPUS) scripts/scan_shift_tile.sh $(RELU_TILE_FINAL).odb $(RELU_TILE_REPORT) \
	  $(RELU_CHECKS_DIR)/scan_shift_tile

relu-check-scan-top:
	@$(MAKE) --no-print-directory check-scan-top $(RELU_STRUCTURE_VARS)

relu-check-flat-timing:
	@$(MAKE) --no-print-directory check-flat-timing $(RELU_TIMING_VARS)

relu-check-clock-skew:
	@$(MAKE) --no-print-directory check-clock-skew $(RELU_TIMING_VARS)

relu-check-vt-share:
	@$(MAKE) --no-print-directory check-vt-share $(RELU_STRUCTURE_VARS)

relu-check-floorplan-top:
	@$(MAKE) --no-print-directory check-floorplan-top $(RELU_STRUCTURE_VARS)

# The released tile-check-floorplan reads the placed tile, which the ECO does not have,
# so the ECO tile is checked on its final database.
relu-check-floorplan-tile:
	@$(call structure_run,$(RELU_CHECKS_DIR)/floorplan_tile,floorplan_tile.log,env RESULT_DIR=$(RELU_FLOORPLAN_DIR) \
	  TILE_SETTINGS=flow/tile/settings.tcl PLACED_DB=$(RELU_TILE_FINAL).odb $(STRUCTURE_OPENROAD) scripts/check_floorplan.tcl)

# ALL CHECKS
# As in make signoff, every check runs even when an earlier one fails, one after the
# other, and the target fails at the end if any did.
relu-checks:
	@mkdir -p $(RELU_CHECKS_DIR)/logs
	@failed=""; \
	for check in $(RELU_CHECKS); do \
	  echo "relu own check: $$check"; \
	  $(MAKE) --no-print-directory $$check > $(RELU_CHECKS_DIR)/logs/$$check.log 2>&1 || failed="$$failed $$check"; \
	  tail -2 $(RELU_CHECKS_DIR)/logs/$$check.log; \
	done; \
	if [ -n "$$failed" ]; then echo "relu-checks: not passed:$$failed"; exit 1; fi; \
	echo "relu-checks: every own check passed on the ECO build"

# TILE VIEWS AT THE OTHER CORNERS
# A measurement beside the own checks, so not in RELU_CHECKS: hold at SS, setup at FF
# and both at TT, each view against flat timing at its own corner.
RELU_CORNERS_OUT ?= $(RELU_CHECKS_DIR)/tile_model_corners

.PHONY: relu-tile-model-corners

relu-tile-model-corners:
	@env TOP_NETLIST=$(RELU_TOP_FINAL).v TOP_SPEF=$(RELU_TOP_FINAL).spef TILE_NETLIST=$(RELU_TILE_FINAL).v \
	  TILE_SPEF=$(RELU_TILE_FINAL).spef TOP_SDC=$(TIMING_TOP_SDC) TILE_SS_LIB=$(RELU_TILE_VIEW)_ss.lib \
	  TILE_TT_LIB=$(RELU_TILE_VIEW)_tt.lib TILE_FF_LIB=$(RELU_TILE_VIEW)_ff.lib \
	  TIMING_CPUS=$(TIMING_CPUS) TIMING_THREADS=$(TIMING_THREADS) TIMING_TIMEOUT=$(TIMING_TIMEOUT) \
	  CORNERS_OUT=$(RELU_CORNERS_OUT) scripts/tile_model_corners.sh
