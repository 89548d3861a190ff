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
ROUTE_TIMEOUT  ?= 10800
TILE_CPUS      ?= 8-11
# Detailed routing runs on eight threads of its own; the count is fixed so that a
# rerun gives the same wires.
ROUTE_THREADS  := 8
ROUTE_CPUS     ?= 7-14

TILE_ENV := RESULT_DIR=$(TILE_DIR) TILE_SETTINGS=$(TILE_SETTINGS) \
  FUNC_SDC=$(TILE_FUNC_SDC) SHIFT_SDC=$(TILE_SHIFT_SDC) \
  SYNTH_DELAY_PS=$(SYNTH_DELAY_PS) TILE_RTL="$(TILE_RTL)"

TILE_COMMON := $(COMMON_TCL) $(TILE_SETTINGS) flow/common/platform.mk
TILE_BACKEND := flow/tile/stage.tcl $(TILE_FUNC_SDC) $(SIGNOFF_SDC) $(TILE_COMMON)

# The kit's cell views for the GDS, by full path.
TILE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TILE_GDS  := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# STAGE RUNNER
# $(1) stage, $(2) tool command. The log keeps the whole output, the run time is
# appended to logs/runtimes.txt, and a failing stage prints its last lines. Each tool
# runs on its own four cores, so that a rerun gives the same result.
define run_stage
	@mkdir -p $(TILE_DIR)/logs $(TILE_DIR)/reports
	@echo "cgra_tile: $(1)"
	@start=$$(date +%s); \
	$(TILE_ENV) $(TIMEOUT) $(STAGE_TIMEOUT) taskset -c $(TILE_CPUS) env $(2) > $(TILE_DIR)/logs/$(1).log 2>&1; status=$$?; \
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

$(TILE_STAMPS)/7_stitch.hash: FORCE $(TILE_STAMPS)/6_place.hash
	@$(STAMP) $@ flow/tile/7_stitch.tcl $(TILE_BACKEND) $(TILE_STAMPS)/6_place.hash

$(TILE_STAMPS)/8_cts.hash: FORCE $(TILE_STAMPS)/7_stitch.hash
	@$(STAMP) $@ flow/tile/8_cts.tcl $(TILE_BACKEND) $(TILE_STAMPS)/7_stitch.hash

$(TILE_STAMPS)/9_global_route.hash: FORCE $(TILE_STAMPS)/8_cts.hash
	@$(STAMP) $@ flow/tile/9_global_route.tcl $(TILE_BACKEND) $(TILE_STAMPS)/8_cts.hash

$(TILE_STAMPS)/10_route.hash: FORCE $(TILE_STAMPS)/9_global_route.hash
	@$(STAMP) $@ --text "$(ROUTE_THREADS)" flow/tile/10_route.tcl $(TILE_COMMON) $(TILE_STAMPS)/9_global_route.hash

$(TILE_STAMPS)/10_extract.hash: FORCE $(TILE_STAMPS)/10_route.hash
	@$(STAMP) $@ flow/tile/10_extract.tcl $(TILE_COMMON) $(TILE_STAMPS)/10_route.hash

$(TILE_STAMPS)/10_eco.hash: FORCE $(TILE_STAMPS)/10_extract.hash
	@$(STAMP) $@ flow/tile/10_eco.tcl $(TILE_BACKEND) $(TILE_STAMPS)/10_extract.hash

$(TILE_STAMPS)/10_eco_route.hash: FORCE $(TILE_STAMPS)/10_eco.hash
	@$(STAMP) $@ --text "$(ROUTE_THREADS)" flow/tile/10_eco_route.tcl $(TILE_COMMON) $(TILE_STAMPS)/10_eco.hash

$(TILE_STAMPS)/10_eco_extract.hash: FORCE $(TILE_STAMPS)/10_eco_route.hash
	@$(STAMP) $@ flow/tile/10_extract.tcl $(TILE_COMMON) $(TILE_STAMPS)/10_eco_route.hash

$(TILE_STAMPS)/10_clock.hash: FORCE $(TILE_STAMPS)/10_eco_extract.hash
	@$(STAMP) $@ --text "$(ROUTE_THREADS)" flow/tile/10_clock.tcl flow/tile/eco_route.tcl $(TILE_BACKEND) $(TILE_STAMPS)/10_eco_extract.hash

$(TILE_STAMPS)/10_clock_extract.hash: FORCE $(TILE_STAMPS)/10_clock.hash
	@$(STAMP) $@ flow/tile/10_extract.tcl $(TILE_COMMON) $(TILE_STAMPS)/10_clock.hash

$(TILE_STAMPS)/10_trim.hash: FORCE $(TILE_STAMPS)/10_clock_extract.hash
	@$(STAMP) $@ --text "$(ROUTE_THREADS)" flow/tile/10_trim.tcl flow/tile/eco_route.tcl flow/common/vt_swap.tcl $(TILE_BACKEND) $(TILE_STAMPS)/10_clock_extract.hash

$(TILE_STAMPS)/11_final.hash: FORCE $(TILE_STAMPS)/10_trim.hash
	@$(STAMP) $@ flow/tile/11_final.tcl $(TILE_BACKEND) $(TILE_STAMPS)/10_trim.hash

$(TILE_STAMPS)/11_gds.hash: FORCE $(TILE_STAMPS)/11_final.hash
	@$(STAMP) $@ --text "$(TILE_LEFS) $(TILE_GDS)" flow/tile/gds.py flow/tile/route_image.py $(TILE_STAMPS)/11_final.hash

$(TILE_STAMPS)/12_abstract.hash: FORCE $(TILE_STAMPS)/11_final.hash
	@$(STAMP) $@ flow/tile/12_abstract.tcl $(TILE_FUNC_SDC) $(SIGNOFF_SDC) $(TILE_COMMON) $(TILE_STAMPS)/11_final.hash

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

$(TILE_DIR)/7_stitch.odb: $(TILE_STAMPS)/7_stitch.hash | $(TILE_DIR)/6_place.odb
	$(call run_stage,7_stitch,$(OPENROAD) flow/tile/7_stitch.tcl)
	$(call check_sdc_matches,7_stitch)

$(TILE_DIR)/8_cts.odb: $(TILE_STAMPS)/8_cts.hash | $(TILE_DIR)/7_stitch.odb
	$(call run_stage,8_cts,$(OPENROAD) flow/tile/8_cts.tcl)
	$(call check_sdc_matches,8_cts)

$(TILE_DIR)/9_global_route.odb: $(TILE_STAMPS)/9_global_route.hash | $(TILE_DIR)/8_cts.odb
	$(call run_stage,9_global_route,$(OPENROAD) flow/tile/9_global_route.tcl)
	$(call check_sdc_matches,9_global_route)

# Detailed routing takes over an hour on four threads.
$(TILE_DIR)/10_route.odb: private STAGE_TIMEOUT := $(ROUTE_TIMEOUT)
$(TILE_DIR)/10_route.odb: private TILE_CPUS := $(ROUTE_CPUS)
$(TILE_DIR)/10_route.odb: private THREADS := $(ROUTE_THREADS)
$(TILE_DIR)/10_route.odb: $(TILE_STAMPS)/10_route.hash | $(TILE_DIR)/9_global_route.odb
	$(call run_stage,10_route,$(OPENROAD) flow/tile/10_route.tcl)

# POST-ROUTE REPAIR
# The routed wires are extracted and the repair runs on them. The router then routes
# every net again, on a new global route.
$(TILE_DIR)/10_route.spef: $(TILE_STAMPS)/10_extract.hash | $(TILE_DIR)/10_route.odb
	$(call run_stage,10_extract,EXTRACT_DB=10_route.odb EXTRACT_SPEF=10_route.spef $(OPENROAD) flow/tile/10_extract.tcl)

$(TILE_DIR)/10_eco_placed.odb: $(TILE_STAMPS)/10_eco.hash | $(TILE_DIR)/10_route.spef
	$(call run_stage,10_eco,$(OPENROAD) flow/tile/10_eco.tcl)
	$(call check_sdc_matches,10_eco)

$(TILE_DIR)/10_eco.odb: private STAGE_TIMEOUT := $(ROUTE_TIMEOUT)
$(TILE_DIR)/10_eco.odb: private TILE_CPUS := $(ROUTE_CPUS)
$(TILE_DIR)/10_eco.odb: private THREADS := $(ROUTE_THREADS)
$(TILE_DIR)/10_eco.odb: $(TILE_STAMPS)/10_eco_route.hash | $(TILE_DIR)/10_eco_placed.odb
	$(call run_stage,10_eco_route,$(OPENROAD) flow/tile/10_eco_route.tcl)

# Clock leaves that the reroute left over the slew target are split on the extracted
# wires, and the new clock nets are routed and extracted before any hold repair.
$(TILE_DIR)/10_eco.spef: $(TILE_STAMPS)/10_eco_extract.hash | $(TILE_DIR)/10_eco.odb
	$(call run_stage,10_eco_extract,EXTRACT_DB=10_eco.odb EXTRACT_SPEF=10_eco.spef $(OPENROAD) flow/tile/10_extract.tcl)

$(TILE_DIR)/10_clock.odb: private STAGE_TIMEOUT := $(ROUTE_TIMEOUT)
$(TILE_DIR)/10_clock.odb: private TILE_CPUS := $(ROUTE_CPUS)
$(TILE_DIR)/10_clock.odb: private THREADS := $(ROUTE_THREADS)
$(TILE_DIR)/10_clock.odb: $(TILE_STAMPS)/10_clock.hash | $(TILE_DIR)/10_eco.spef
	$(call run_stage,10_clock,$(OPENROAD) flow/tile/10_clock.tcl)
	$(call check_sdc_matches,10_clock)

$(TILE_DIR)/10_clock.spef: $(TILE_STAMPS)/10_clock_extract.hash | $(TILE_DIR)/10_clock.odb
	$(call run_stage,10_clock_extract,EXTRACT_DB=10_clock.odb EXTRACT_SPEF=10_clock.spef $(OPENROAD) flow/tile/10_extract.tcl)

# Vt swaps on the rerouted tile, timed on its own extraction, keep every pin shape.
# Buffers for what is left are routed on their own nets, among the kept wires.
$(TILE_DIR)/10_trim.odb: private STAGE_TIMEOUT := $(ROUTE_TIMEOUT)
$(TILE_DIR)/10_trim.odb: private TILE_CPUS := $(ROUTE_CPUS)
$(TILE_DIR)/10_trim.odb: private THREADS := $(ROUTE_THREADS)
$(TILE_DIR)/10_trim.odb: $(TILE_STAMPS)/10_trim.hash | $(TILE_DIR)/10_clock.spef
	$(call run_stage,10_trim,$(OPENROAD) flow/tile/10_trim.tcl)
	$(call check_sdc_matches,10_trim)

$(TILE_DIR)/11_final.odb: $(TILE_STAMPS)/11_final.hash | $(TILE_DIR)/10_trim.odb
	$(call run_stage,11_final,$(OPENROAD) flow/tile/11_final.tcl)
	$(call check_sdc_matches,11_final)

$(TILE_DIR)/11_final.gds: $(TILE_STAMPS)/11_gds.hash | $(TILE_DIR)/11_final.odb
	$(call run_stage,11_gds,$(PYTHON_EXE) flow/tile/gds.py $(TILE_DIR)/11_final.def \
	  $(PLATFORM_DIR)/KLayout/asap7.lyt $(TILE_DIR)/11_final.partial.gds cgra_tile $(TILE_LEFS) --gds $(TILE_GDS))
	@mv $(TILE_DIR)/11_final.partial.gds $@
	$(call run_stage,11_image,$(PYTHON_EXE) flow/tile/route_image.py $@ $(TILE_DIR)/reports/11_final.png)

$(TILE_DIR)/abstract/cgra_tile.lef: $(TILE_STAMPS)/12_abstract.hash | $(TILE_DIR)/11_final.odb
	@mkdir -p $(TILE_DIR)/abstract
	$(call run_stage,12_abstract_ff,CORNER=ff $(OPENROAD) flow/tile/12_abstract.tcl)
	$(call run_stage,12_abstract_tt,CORNER=tt $(OPENROAD) flow/tile/12_abstract.tcl)
	$(call run_stage,12_abstract_ss,CORNER=ss $(OPENROAD) flow/tile/12_abstract.tcl)

# TARGETS
.PHONY: tile tile-synth tile-floorplan tile-pins tile-pdn tile-scan tile-place tile-stitch tile-cts \
  tile-global-route tile-route tile-eco tile-clock tile-trim tile-final tile-gds tile-abstract tile-check-floorplan ci-tile clean-tile FORCE
tile: tile-gds tile-abstract tile-check-floorplan
tile-synth: $(TILE_DIR)/1_synth.v
tile-floorplan: $(TILE_DIR)/2_floorplan.odb
tile-pins: $(TILE_DIR)/3_pins.odb
tile-pdn: $(TILE_DIR)/4_pdn.odb
tile-scan: $(TILE_DIR)/5_scan.odb
tile-place: $(TILE_DIR)/6_place.odb
tile-stitch: $(TILE_DIR)/7_stitch.odb
tile-cts: $(TILE_DIR)/8_cts.odb
tile-global-route: $(TILE_DIR)/9_global_route.odb
tile-route: $(TILE_DIR)/10_route.odb
tile-eco: $(TILE_DIR)/10_eco.odb
tile-clock: $(TILE_DIR)/10_clock.odb
tile-trim: $(TILE_DIR)/10_trim.odb
tile-final: $(TILE_DIR)/11_final.odb
tile-gds: $(TILE_DIR)/11_final.gds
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
