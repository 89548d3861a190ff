# STRUCTURE CHECKS
CHECKS_DIR         ?= build/checks
STRUCTURE_CPUS     ?= 0-2
TOP_FINAL_DB       ?= build/cgra_top/10_final.odb
TILE_FINAL_DB      ?= build/cgra_tile/11_final.odb
TOP_SCAN_REPORT    ?= build/cgra_top/reports/6_place_scan.rpt
TILE_SCAN_REPORT   ?= build/cgra_tile/reports/7_stitch.rpt
# check_floorplan.tcl reads the tile's utilization from 5_scan.odb in this folder.
TILE_FLOORPLAN_DIR ?= build/cgra_tile

STRUCTURE_OPENROAD := timeout 1200 taskset -c $(STRUCTURE_CPUS) openroad -no_init -no_splash -threads 1 -exit

# $(call structure_run,FOLDER,LOG,COMMAND): runs one check with its log in its folder,
# prints the log's end and keeps the check's exit status.
structure_run = (mkdir -p $(1) && if $(3) > $(1)/$(2) 2>&1; then tail -n 12 $(1)/$(2); \
  else tail -n 25 $(1)/$(2); echo "$(2): failed, log in $(1)/$(2)"; false; fi)

.PHONY: check-scan-top check-vt-share check-floorplan-top

check-scan-top:
	@$(call structure_run,$(CHECKS_DIR)/scan_top,scan_top.log,taskset -c $(STRUCTURE_CPUS) scripts/scan_shift_top.sh \
	  $(TOP_FINAL_DB) $(TILE_FINAL_DB) $(TOP_SCAN_REPORT) $(TILE_SCAN_REPORT) $(CHECKS_DIR)/scan_top)

check-vt-share:
	@$(call structure_run,$(CHECKS_DIR)/vt_share,vt_share.log,env TOP_DB=$(TOP_FINAL_DB) TILE_DB=$(TILE_FINAL_DB) \
	  REPORT=$(CHECKS_DIR)/vt_share/vt_share.rpt $(STRUCTURE_OPENROAD) scripts/vt_share.tcl)

# The tile's utilization, aspect, pin sides and scan enables are held by the tile's own
# floorplan check, run here on the tile's final database. Both parts run before the
# target fails.
check-floorplan-top:
	@status=0; \
	$(call structure_run,$(CHECKS_DIR)/floorplan_top,floorplan_top.log,env TOP_DB=$(TOP_FINAL_DB) TILE_DB=$(TILE_FINAL_DB) \
	  $(STRUCTURE_OPENROAD) scripts/check_floorplan_top.tcl) || status=1; \
	$(call structure_run,$(CHECKS_DIR)/floorplan_top,floorplan_tile.log,env RESULT_DIR=$(TILE_FLOORPLAN_DIR) \
	  TILE_SETTINGS=flow/tile/settings.tcl PLACED_DB=$(TILE_FINAL_DB) $(STRUCTURE_OPENROAD) scripts/check_floorplan.tcl) || status=1; \
	exit $$status
