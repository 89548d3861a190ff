TILE_DIR       ?= build/cgra_tile
TILE_SCRATCH   := build/flow_tile_scratch
TILE_STAMPS    := $(TILE_DIR)/stamps
TILE_SETTINGS  := flow/tile/settings.tcl
TILE_FUNC_SDC  := constraints/cgra_tile.func.sdc
TILE_SHIFT_SDC := constraints/cgra_tile.shift.sdc
SIGNOFF_SDC    := /opt/signoff/sdc.tcl

SYNTH_DELAY_PS ?= 850
TILE_RTL       ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/tile/*.sv))
STAGE_TIMEOUT  ?= 3600

TILE_ENV := RESULT_DIR=$(TILE_DIR) TILE_SETTINGS=$(TILE_SETTINGS) \
  FUNC_SDC=$(TILE_FUNC_SDC) SHIFT_SDC=$(TILE_SHIFT_SDC) \
  SYNTH_DELAY_PS=$(SYNTH_DELAY_PS) TILE_RTL="$(TILE_RTL)"

TILE_COMMON := $(COMMON_TCL) $(TILE_SETTINGS) flow/common/platform.mk

# STAGE RUNNER
# $(1) stage, $(2) tool command. The log keeps the whole output, the run time is
# appended to logs/runtimes.txt, and a failing stage prints its last lines.
define run_stage
	@mkdir -p $(TILE_DIR)/logs $(TILE_DIR)/reports
	@echo "cgra_tile: $(1)"
	@start=$$(date +%s); \
	$(TILE_ENV) $(TIMEOUT) $(STAGE_TIMEOUT) env $(2) > $(TILE_DIR)/logs/$(1).log 2>&1; status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s exit $$status" >> $(TILE_DIR)/logs/runtimes.txt; \
	if [ $$status -ne 0 ]; then grep -v STA-1212 $(TILE_DIR)/logs/$(1).log | tail -25; echo "cgra_tile: $(1) failed, log in $(TILE_DIR)/logs/$(1).log"; exit 1; fi
endef

# A constraint that names nothing only warns in OpenSTA, so the log is searched for it.
define check_sdc_matches
	@if grep -E 'STA-0(349|351|353|361|363|366)\]' $(TILE_DIR)/logs/$(1).log; then \
	  echo "cgra_tile: a constraint matches nothing"; exit 1; fi
endef

# CONTENT STAMPS
# Each stage's stamp hashes its scripts, settings and the previous stage's stamp. It is
# rewritten only when that hash changes, so make reruns a stage on new content, never on
# a new date alone.
$(TILE_STAMPS)/1_synth.hash: FORCE
	@$(STAMP) $@ --text "$(SYNTH_DELAY_PS) $(TILE_RTL)" flow/tile/1_synth.tcl $(COMMON_TCL) flow/common/platform.mk $(TILE_RTL)

$(TILE_STAMPS)/2_floorplan.hash: FORCE $(TILE_STAMPS)/1_synth.hash
	@$(STAMP) $@ --text "$(THREADS)" flow/tile/2_floorplan.tcl $(TILE_COMMON) $(TILE_STAMPS)/1_synth.hash

$(TILE_STAMPS)/3_pins.hash: FORCE $(TILE_STAMPS)/2_floorplan.hash
	@$(STAMP) $@ flow/tile/3_pins.tcl $(TILE_COMMON) $(TILE_STAMPS)/2_floorplan.hash

$(TILE_STAMPS)/4_pdn.hash: FORCE $(TILE_STAMPS)/3_pins.hash
	@$(STAMP) $@ flow/tile/4_pdn.tcl $(TILE_COMMON) $(TILE_STAMPS)/3_pins.hash

$(TILE_STAMPS)/5_scan.hash: FORCE $(TILE_STAMPS)/4_pdn.hash
	@$(STAMP) $@ flow/tile/5_scan.tcl $(TILE_COMMON) $(TILE_STAMPS)/4_pdn.hash

$(TILE_STAMPS)/6_place.hash: FORCE $(TILE_STAMPS)/5_scan.hash
	@$(STAMP) $@ flow/tile/6_place.tcl flow/tile/image.py $(TILE_FUNC_SDC) $(SIGNOFF_SDC) $(TILE_COMMON) $(TILE_STAMPS)/5_scan.hash

$(TILE_STAMPS)/6_global_place.hash: FORCE $(TILE_STAMPS)/5_scan.hash
	@$(STAMP) $@ flow/tile/6_place.tcl $(TILE_FUNC_SDC) $(SIGNOFF_SDC) $(TILE_COMMON) $(TILE_STAMPS)/5_scan.hash

$(TILE_STAMPS)/7_abstract.hash: FORCE $(TILE_STAMPS)/6_place.hash
	@$(STAMP) $@ flow/tile/7_abstract.tcl $(TILE_FUNC_SDC) $(SIGNOFF_SDC) $(TILE_COMMON) $(TILE_STAMPS)/6_place.hash

# STAGES
$(TILE_DIR)/1_synth.v: $(TILE_STAMPS)/1_synth.hash
	@if [ -z "$(strip $(wildcard rtl/tile/*.sv))" ] && [ "$(origin TILE_RTL)" != "command line" ]; then \
	  echo "cgra_tile: rtl/tile holds no RTL; name the sources with TILE_RTL=..."; exit 1; fi
	$(call run_stage,1_synth,$(YOSYS) -c flow/tile/1_synth.tcl)

$(TILE_DIR)/2_floorplan.odb: $(TILE_STAMPS)/2_floorplan.hash | $(TILE_DIR)/1_synth.v
	$(call run_stage,2_floorplan,$(OPENROAD) flow/tile/2_floorplan.tcl)

$(TILE_DIR)/3_pins.odb: $(TILE_STAMPS)/3_pins.hash | $(TILE_DIR)/2_floorplan.odb
	$(call run_stage,3_pins,$(OPENROAD) flow/tile/3_pins.tcl)

$(TILE_DIR)/4_pdn.odb: $(TILE_STAMPS)/4_pdn.hash | $(TILE_DIR)/3_pins.odb
	$(call run_stage,4_pdn,$(OPENROAD) flow/tile/4_pdn.tcl)

$(TILE_DIR)/5_scan.odb: $(TILE_STAMPS)/5_scan.hash | $(TILE_DIR)/4_pdn.odb
	$(call run_stage,5_scan,$(OPENROAD) flow/tile/5_scan.tcl)

$(TILE_DIR)/6_place.odb: $(TILE_STAMPS)/6_place.hash | $(TILE_DIR)/5_scan.odb
	$(call run_stage,6_place,$(OPENROAD) flow/tile/6_place.tcl)
	$(call check_sdc_matches,6_place)
	$(call run_stage,6_place_image,$(PYTHON_EXE) flow/tile/image.py $(TILE_DIR)/reports/6_place_cells.txt $(TILE_DIR)/reports/6_place.png)

$(TILE_DIR)/6_global_place.odb: $(TILE_STAMPS)/6_global_place.hash | $(TILE_DIR)/5_scan.odb
	$(call run_stage,6_global_place,STOP_AFTER_GLOBAL_PLACE=1 $(OPENROAD) flow/tile/6_place.tcl)
	$(call check_sdc_matches,6_global_place)

$(TILE_DIR)/abstract/cgra_tile.lef: $(TILE_STAMPS)/7_abstract.hash | $(TILE_DIR)/6_place.odb
	@mkdir -p $(TILE_DIR)/abstract
	$(call run_stage,7_abstract_ff,CORNER=ff $(OPENROAD) flow/tile/7_abstract.tcl)
	$(call run_stage,7_abstract_tt,CORNER=tt $(OPENROAD) flow/tile/7_abstract.tcl)
	$(call run_stage,7_abstract_ss,CORNER=ss $(OPENROAD) flow/tile/7_abstract.tcl)

# TARGETS
.PHONY: tile tile-synth tile-floorplan tile-pins tile-pdn tile-scan tile-place tile-abstract \
  tile-check-floorplan ci-tile clean-tile FORCE
tile: tile-abstract tile-check-floorplan
tile-synth: $(TILE_DIR)/1_synth.v
tile-floorplan: $(TILE_DIR)/2_floorplan.odb
tile-pins: $(TILE_DIR)/3_pins.odb
tile-pdn: $(TILE_DIR)/4_pdn.odb
tile-scan: $(TILE_DIR)/5_scan.odb
tile-place: $(TILE_DIR)/6_place.odb
tile-abstract: $(TILE_DIR)/abstract/cgra_tile.lef

tile-check-floorplan: $(TILE_DIR)/6_place.odb
	$(call run_stage,check_floorplan,$(OPENROAD) scripts/check_floorplan.tcl)
	@tail -3 $(TILE_DIR)/logs/check_floorplan.log

# CI: synthesis through global placement, the constraint checks and the floorplan check.
ci-tile: $(TILE_DIR)/6_global_place.odb
	$(call run_stage,ci_check_floorplan,PLACED_DB=$(TILE_DIR)/6_global_place.odb $(OPENROAD) scripts/check_floorplan.tcl)
	@tail -3 $(TILE_DIR)/logs/ci_check_floorplan.log

clean-tile:
	rm -rf $(TILE_DIR)

FORCE:
