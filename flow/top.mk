ifndef STAMP
include flow/common/platform.mk
endif

TOP_DIR     ?= build/cgra_top
TOP_RTL     ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_CPUS    ?= 3-6
TOP_SYNTH_DELAY_PS ?= 1176

TOP_LOGS    := $(TOP_DIR)/logs
TOP_COMMON  := flow/common/platform.tcl flow/top/load.tcl
TOP_SDC     := constraints/cgra_top.func.sdc constraints/cgra_top.shift.sdc

# TILE VIEWS
# The tile's abstract is taken once the tile flow has written it, and a
# placeholder of the planned size and pins until then. The abstract is read
# as a plain input, never made from here: naming it as a prerequisite would
# let a top stage start the tile's own flow. The stamps hash it, so a
# rewritten abstract still reruns every stage that reads it.
TILE_ABSTRACT ?= build/cgra_tile/abstract
ifneq ($(wildcard $(TILE_ABSTRACT)/cgra_tile.lef),)
TOP_TILE_VIEWS := $(TILE_ABSTRACT)
TOP_TILE_MADE  :=
else
TOP_TILE_VIEWS := $(TOP_DIR)/tile_placeholder
TOP_TILE_MADE   = $(TOP_TILE_LEF) $(TOP_TILE_LIBS)
endif
TOP_TILE_LEF   := $(TOP_TILE_VIEWS)/cgra_tile.lef
TOP_TILE_LIBS  := $(foreach corner,ss tt ff,$(TOP_TILE_VIEWS)/cgra_tile_$(corner).lib)

$(TOP_DIR)/tile_placeholder/cgra_tile.lef $(foreach corner,ss tt ff,$(TOP_DIR)/tile_placeholder/cgra_tile_$(corner).lib) &: flow/top/tile_placeholder.tcl
	tclsh flow/top/tile_placeholder.tcl $(TOP_DIR)/tile_placeholder

# STAGE RUNNER
# $(call top_run,STAGE,COMMAND): runs one stage pinned to its CPUs, with a
# time limit and its log, and shows the log's end when it fails.
TOP_ENV = QT_QPA_PLATFORM=offscreen RESULT_DIR=$(TOP_DIR) TILE_LEF=$(TOP_TILE_LEF) \
          TILE_LIB_SS=$(TOP_TILE_VIEWS)/cgra_tile_ss.lib TILE_LIB_FF=$(TOP_TILE_VIEWS)/cgra_tile_ff.lib

define top_run
	@mkdir -p $(TOP_LOGS) $(TOP_DIR)/reports
	@echo "cgra_top: $(1)"
	@start=$$(date +%s); \
	if $(TOP_ENV) $(TIMEOUT) $(2) taskset -c $(TOP_CPUS) $(3) > $(TOP_LOGS)/$(1).log 2>&1; then \
	  echo "cgra_top: $(1) took $$(( $$(date +%s) - start )) s" | tee $(TOP_LOGS)/$(1).time; \
	else \
	  tail -n 30 $(TOP_LOGS)/$(1).log; echo "cgra_top: $(1) failed, see $(TOP_LOGS)/$(1).log"; exit 1; \
	fi
endef

.PHONY: top top-synth top-floorplan top-pins top-pdn top-scan top-place top-cts top-global-route top-route \
  top-eco top-final top-gds top-clean top-inputs

# Stamps are rewritten only when an input's content changes, so a stage
# reruns exactly when one of its inputs has changed.
top-inputs:

# SYNTHESIS
$(TOP_DIR)/1_synth.stamp: top-inputs $(TOP_TILE_MADE)
	@$(STAMP) $@ --text "$(TOP_RTL)" $(TOP_RTL) flow/top/1_synth.tcl flow/common/platform.tcl $(TOP_TILE_VIEWS)/cgra_tile_ss.lib

$(TOP_DIR)/1_synth.v: $(TOP_DIR)/1_synth.stamp
	$(call top_run,1_synth,1h,env TOP_RTL="$(TOP_RTL)" SYNTH_DELAY_PS=$(TOP_SYNTH_DELAY_PS) $(YOSYS) -c flow/top/1_synth.tcl)

top-synth: $(TOP_DIR)/1_synth.v

# PHYSICAL STAGES
# $(call top_stage,STAGE,PREVIOUS OUTPUT,EXTRA INPUTS,TIME LIMIT)
define top_stage
$(TOP_DIR)/$(1).stamp: top-inputs $(2) $(TOP_TILE_MADE)
	@$$(STAMP) $$@ $(2) flow/top/$(1).tcl $(TOP_COMMON) $(TOP_SDC) $(TOP_TILE_LEF) $(TOP_TILE_LIBS) $(3)

$(TOP_DIR)/$(1).odb: $(TOP_DIR)/$(1).stamp
	$$(call top_run,$(1),$(4),$$(OPENROAD) flow/top/$(1).tcl)
endef

$(eval $(call top_stage,2_floorplan,$(TOP_DIR)/1_synth.v,,30m))
$(eval $(call top_stage,3_pins,$(TOP_DIR)/2_floorplan.odb,,30m))
$(eval $(call top_stage,4_pdn,$(TOP_DIR)/3_pins.odb,,30m))
$(eval $(call top_stage,5_scan,$(TOP_DIR)/4_pdn.odb,,30m))
$(eval $(call top_stage,6_place,$(TOP_DIR)/5_scan.odb,flow/top/guides.tcl,2h))

top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-pins: $(TOP_DIR)/3_pins.odb
top-pdn: $(TOP_DIR)/4_pdn.odb
top-scan: $(TOP_DIR)/5_scan.odb
top-place: $(TOP_DIR)/reports/6_place.png

$(TOP_DIR)/reports/6_place.png: $(TOP_DIR)/6_place.odb flow/top/image.py
	$(call top_run,6_place_image,10m,$(PYTHON_EXE) flow/top/image.py $(TOP_DIR)/reports/6_place_cells.txt $@)

# CLOCK TREE TO FINAL
# These stages also hash their shared procedures and the SDC's helper for the mean
# clock arrival.
TOP_BACKEND := flow/top/backend.tcl /opt/signoff/sdc.tcl

$(eval $(call top_stage,7_cts,$(TOP_DIR)/6_place.odb,$(TOP_BACKEND),1h))
$(eval $(call top_stage,8_global_route,$(TOP_DIR)/7_cts.odb,$(TOP_BACKEND),2h))
$(eval $(call top_stage,9_route,$(TOP_DIR)/8_global_route.odb,$(TOP_BACKEND),6h))

# POST-ROUTE REPAIR
# The routed wires are extracted in a session of their own, and the repair times on
# them. It swaps Vts and adds hold buffers, whose nets alone are routed again.
$(TOP_DIR)/9_extract.stamp: top-inputs $(TOP_DIR)/9_route.odb $(TOP_TILE_MADE)
	@$(STAMP) $@ $(TOP_DIR)/9_route.odb flow/top/9_extract.tcl $(TOP_COMMON) $(TOP_TILE_LEF) $(TOP_TILE_LIBS)

$(TOP_DIR)/9_route.spef: $(TOP_DIR)/9_extract.stamp
	$(call top_run,9_extract,1h,$(OPENROAD) flow/top/9_extract.tcl)

$(eval $(call top_stage,9_eco,$(TOP_DIR)/9_route.spef,$(TOP_BACKEND) flow/common/vt_swap.tcl $(TOP_DIR)/9_route.odb,3h))
$(eval $(call top_stage,10_final,$(TOP_DIR)/9_eco.odb,$(TOP_BACKEND),1h))

# Detailed routing runs on the tile's eight routing threads and cores.
$(TOP_DIR)/9_route.odb $(TOP_DIR)/9_eco.odb: private TOP_CPUS := $(ROUTE_CPUS)
$(TOP_DIR)/9_route.odb $(TOP_DIR)/9_eco.odb: private THREADS := $(ROUTE_THREADS)

# A constraint that names nothing only warns in OpenSTA, so the logs are searched.
TOP_CHECKED := 7_cts 8_global_route 9_route 9_eco 10_final
$(foreach stage,$(TOP_CHECKED),$(TOP_DIR)/$(stage).checked): $(TOP_DIR)/%.checked: $(TOP_DIR)/%.odb
	@if grep -E 'STA-0(349|351|353|361|363|366)\]' $(TOP_LOGS)/$*.log; then \
	  echo "cgra_top: a constraint in $* matches nothing"; exit 1; fi
	@touch $@

TOP_VIEWS := $(addprefix $(TOP_DIR)/,10_final.def 10_final.v 10_final.spef 10_final.sdc cgra_top.lef)
$(TOP_VIEWS): $(TOP_DIR)/10_final.odb
	@test -f $@ || { echo "cgra_top: 10_final did not write $@"; exit 1; }

top-cts: $(TOP_DIR)/7_cts.checked
top-global-route: $(TOP_DIR)/8_global_route.checked
top-route: $(TOP_DIR)/9_route.checked
top-eco: $(TOP_DIR)/9_eco.checked
top-final: $(TOP_DIR)/10_final.checked $(TOP_VIEWS)

# GDS
# The tile's GDS is a plain input, checked here and never made from here, for the
# same reason as its abstract. The stamp hashes it, so a new tile GDS reruns the merge.
TOP_TILE_GDS ?= build/cgra_tile/11_final.gds
TOP_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TOP_CELL_GDS := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TOP_DIR)/10_gds.stamp: top-inputs $(TOP_DIR)/10_final.def
	@test -f $(TOP_TILE_GDS) || { echo "cgra_top: the tile's GDS $(TOP_TILE_GDS) is missing; the tile flow writes it"; exit 1; }
	@$(STAMP) $@ --text "$(TOP_LEFS) $(TOP_CELL_GDS)" $(TOP_DIR)/10_final.def $(TOP_TILE_GDS) $(TOP_TILE_LEF) \
	  flow/top/gds.py flow/top/route_image.py

$(TOP_DIR)/10_final.gds: $(TOP_DIR)/10_gds.stamp
	$(call top_run,10_gds,30m,$(PYTHON_EXE) flow/top/gds.py $(TOP_DIR)/10_final.def \
	  $(PLATFORM_DIR)/KLayout/asap7.lyt $(TOP_DIR)/10_final.partial.gds cgra_top $(TOP_TILE_GDS) $(TOP_LEFS) $(TOP_TILE_LEF) --gds $(TOP_CELL_GDS))
	@mv $(TOP_DIR)/10_final.partial.gds $@
	$(call top_run,10_image,10m,$(PYTHON_EXE) flow/top/route_image.py $@ $(TOP_DIR)/reports/10_final.png)

top-gds: $(TOP_DIR)/10_final.gds

top: top-gds top-final

top-clean:
	rm -rf $(TOP_DIR)
