RELU_DIR      ?= build/relu
RELU_SRC      := $(RELU_DIR)/src
RELU_STAMPS   := $(RELU_DIR)/stamps
RELU_TILE_DIR := $(RELU_DIR)/cgra_tile
RELU_TOP_DIR  := $(RELU_DIR)/cgra_top
RELU_PATCHES  := eco/relu_rtl.patch eco/relu_bench.patch eco/fix_rtl.patch eco/fix_bench.patch \
                 eco/swap_rtl.patch eco/swap_bench.patch
RELU_COPIED   := $(sort $(wildcard rtl/*/*.sv model/*.sv tb/*.sv))
RELU_TILE_RTL := $(patsubst %,$(RELU_SRC)/%,$(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/tile/*.sv)))

# PATCHED SOURCES
# The released RTL, model and testbench are copied and the patches applied to the copy,
# so that rtl/ stays as released: the RELU change first, then the repairs of the top's
# stream adapters, sequencer and register port.
$(RELU_STAMPS)/source.hash: FORCE
	@$(STAMP) $@ $(RELU_COPIED) $(RELU_PATCHES)

$(RELU_SRC)/patched: $(RELU_STAMPS)/source.hash
	@echo "relu: patched sources"
	@rm -rf $(RELU_SRC)
	@mkdir -p $(RELU_SRC)
	@cp --parents $(RELU_COPIED) $(RELU_SRC)/
	@for patch in $(RELU_PATCHES); do \
	  patch -d $(RELU_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	@touch $@

# RESYNTHESIS
# The patched RTL goes through the released synthesis script unchanged. Its netlist is
# what equivalence compares the ECO's layout with.
$(RELU_STAMPS)/1_synth.hash: FORCE $(RELU_SRC)/patched
	@$(STAMP) $@ --text "$(SYNTH_DELAY_PS) $(RELU_TILE_RTL)" flow/tile/1_synth.tcl $(COMMON_TCL) flow/common/platform.mk $(RELU_TILE_RTL)

$(RELU_TILE_DIR)/1_synth.v: $(RELU_STAMPS)/1_synth.hash
	@mkdir -p $(RELU_TILE_DIR)/logs $(RELU_TILE_DIR)/reports
	@echo "relu: 1_synth"
	@RESULT_DIR=$(RELU_TILE_DIR) SYNTH_DELAY_PS=$(SYNTH_DELAY_PS) TILE_RTL="$(RELU_TILE_RTL)" \
	  $(TIMEOUT) $(STAGE_TIMEOUT) taskset -c $(TILE_CPUS) $(YOSYS) -c flow/tile/1_synth.tcl \
	  > $(RELU_TILE_DIR)/logs/1_synth.log 2>&1 || { tail -20 $(RELU_TILE_DIR)/logs/1_synth.log; exit 1; }

.PHONY: relu-source relu-synth
relu-source: $(RELU_SRC)/patched
relu-synth: $(RELU_TILE_DIR)/1_synth.v

# TILE ECO
# The change is made on the released routed tile, the database that its final views
# come from. The released repair and final stages then run unchanged on the result,
# under the names that they read, so the ECO is repaired with the flow's own margins.
RELU_TILE_ENV := RESULT_DIR=$(RELU_TILE_DIR) START_DIR=$(TILE_DIR) TILE_SETTINGS=$(TILE_SETTINGS) \
  FUNC_SDC=$(TILE_FUNC_SDC) SHIFT_SDC=$(TILE_SHIFT_SDC)

# $(1) stage, $(2) tool command, as run_stage does for the released tile.
define relu_stage
	@mkdir -p $(RELU_TILE_DIR)/logs $(RELU_TILE_DIR)/reports
	@echo "relu cgra_tile: $(1)"
	@start=$$(date +%s); \
	$(RELU_TILE_ENV) $(TIMEOUT) $(STAGE_TIMEOUT) taskset -c $(TILE_CPUS) env $(2) > $(RELU_TILE_DIR)/logs/$(1).log 2>&1; status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s exit $$status" >> $(RELU_TILE_DIR)/logs/runtimes.txt; \
	if [ $$status -ne 0 ]; then grep -v 'STA-1[12]1[12]' $(RELU_TILE_DIR)/logs/$(1).log | tail -25; \
	  echo "relu cgra_tile: $(1) failed, log in $(RELU_TILE_DIR)/logs/$(1).log"; exit 1; fi
	@if grep -E 'STA-0(349|351|353|361|363|366)\]' $(RELU_TILE_DIR)/logs/$(1).log; then \
	  echo "relu cgra_tile: a constraint matches nothing"; exit 1; fi
endef

$(RELU_STAMPS)/12_eco.hash: FORCE $(TILE_STAMPS)/11_final.hash
	@$(STAMP) $@ --text "$(ROUTE_THREADS)" flow/relu/tile_eco.tcl flow/tile/eco_route.tcl $(TILE_BACKEND) $(TILE_STAMPS)/11_final.hash

$(RELU_STAMPS)/12_eco_extract.hash: FORCE $(RELU_STAMPS)/12_eco.hash
	@$(STAMP) $@ flow/tile/10_extract.tcl $(TILE_COMMON) $(RELU_STAMPS)/12_eco.hash

$(RELU_STAMPS)/10_trim.hash: FORCE $(RELU_STAMPS)/12_eco_extract.hash
	@$(STAMP) $@ --text "$(ROUTE_THREADS)" flow/tile/10_trim.tcl flow/tile/eco_route.tcl flow/common/vt_swap.tcl $(TILE_BACKEND) $(RELU_STAMPS)/12_eco_extract.hash

$(RELU_STAMPS)/11_final.hash: FORCE $(RELU_STAMPS)/10_trim.hash
	@$(STAMP) $@ flow/tile/11_final.tcl $(TILE_BACKEND) $(RELU_STAMPS)/10_trim.hash

$(RELU_STAMPS)/11_gds.hash: FORCE $(RELU_STAMPS)/11_final.hash
	@$(STAMP) $@ --text "$(TILE_LEFS) $(TILE_GDS)" flow/tile/gds.py flow/tile/route_image.py flow/relu/eco_image.py \
	  $(RELU_STAMPS)/11_final.hash

$(RELU_STAMPS)/12_abstract.hash: FORCE $(RELU_STAMPS)/11_final.hash
	@$(STAMP) $@ flow/relu/tile_views.tcl $(TILE_FUNC_SDC) $(SIGNOFF_SDC) $(TILE_COMMON) $(RELU_STAMPS)/11_final.hash

$(RELU_TILE_DIR)/12_eco.odb: private STAGE_TIMEOUT := $(ROUTE_TIMEOUT)
$(RELU_TILE_DIR)/12_eco.odb: private TILE_CPUS := $(ROUTE_CPUS)
$(RELU_TILE_DIR)/12_eco.odb: private THREADS := $(ROUTE_THREADS)
$(RELU_TILE_DIR)/12_eco.odb: $(RELU_STAMPS)/12_eco.hash | $(TILE_DIR)/11_final.odb
	$(call relu_stage,12_eco,$(OPENROAD) flow/relu/tile_eco.tcl)

$(RELU_TILE_DIR)/12_eco.spef: $(RELU_STAMPS)/12_eco_extract.hash | $(RELU_TILE_DIR)/12_eco.odb
	$(call relu_stage,12_eco_extract,EXTRACT_DB=12_eco.odb EXTRACT_SPEF=12_eco.spef $(OPENROAD) flow/tile/10_extract.tcl)

# The repair stage reads 10_clock.odb and its extraction.
$(RELU_TILE_DIR)/10_trim.odb: private STAGE_TIMEOUT := $(ROUTE_TIMEOUT)
$(RELU_TILE_DIR)/10_trim.odb: private TILE_CPUS := $(ROUTE_CPUS)
$(RELU_TILE_DIR)/10_trim.odb: private THREADS := $(ROUTE_THREADS)
$(RELU_TILE_DIR)/10_trim.odb: $(RELU_STAMPS)/10_trim.hash | $(RELU_TILE_DIR)/12_eco.spef
	@ln -sf 12_eco.odb $(RELU_TILE_DIR)/10_clock.odb
	@ln -sf 12_eco.spef $(RELU_TILE_DIR)/10_clock.spef
	$(call relu_stage,10_trim,$(OPENROAD) flow/tile/10_trim.tcl)

$(RELU_TILE_DIR)/11_final.odb: $(RELU_STAMPS)/11_final.hash | $(RELU_TILE_DIR)/10_trim.odb
	$(call relu_stage,11_final,$(OPENROAD) flow/tile/11_final.tcl)

$(RELU_TILE_DIR)/11_final.gds: $(RELU_STAMPS)/11_gds.hash | $(RELU_TILE_DIR)/11_final.odb
	$(call relu_stage,11_gds,$(PYTHON_EXE) flow/tile/gds.py $(RELU_TILE_DIR)/11_final.def \
	  $(PLATFORM_DIR)/KLayout/asap7.lyt $(RELU_TILE_DIR)/11_final.partial.gds cgra_tile $(TILE_LEFS) --gds $(TILE_GDS))
	@mv $(RELU_TILE_DIR)/11_final.partial.gds $@
	$(call relu_stage,11_image,$(PYTHON_EXE) flow/tile/route_image.py $@ $(RELU_TILE_DIR)/reports/11_final.png)
	$(call relu_stage,11_eco_image,QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/relu/eco_image.py $(TILE_DIR)/11_final.def \
	  $(RELU_TILE_DIR)/11_final.def $(RELU_TILE_DIR)/reports/eco_cells.png)

# One corner in each session, as for the released views.
$(RELU_TILE_DIR)/abstract/cgra_tile.lef: $(RELU_STAMPS)/12_abstract.hash | $(RELU_TILE_DIR)/11_final.odb
	@mkdir -p $(RELU_TILE_DIR)/abstract
	$(call relu_stage,12_abstract_ff,CORNER=ff $(OPENROAD) flow/relu/tile_views.tcl)
	$(call relu_stage,12_abstract_tt,CORNER=tt $(OPENROAD) flow/relu/tile_views.tcl)
	$(call relu_stage,12_abstract_ss,CORNER=ss $(OPENROAD) flow/relu/tile_views.tcl)

.PHONY: relu-tile relu-tile-eco relu-tile-final
relu-tile-eco: $(RELU_TILE_DIR)/12_eco.odb
relu-tile-final: $(RELU_TILE_DIR)/11_final.odb
relu-tile: $(RELU_TILE_DIR)/11_final.gds $(RELU_TILE_DIR)/abstract/cgra_tile.lef $(RELU_TILE_DIR)/1_synth.v

# TOP
# The repairs change the top's RTL, so the top of release 1.1 is a new run of the
# released top flow, unchanged, on the patched RTL and the released tile's views, in
# its own folder. Its routed database is then timed again on the ECO tile's views and
# repaired only where they call for it. The released final stage writes the top's
# views from the result, and the GDS takes the ECO tile's.
RELU_BASE_DIR := $(RELU_DIR)/cgra_top_base
RELU_TOP_RTL  := $(patsubst %,$(RELU_SRC)/%,$(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv)))

.PHONY: relu-top-base relu-top-synth
relu-top-base: $(RELU_SRC)/patched
	@$(MAKE) --no-print-directory top-final TOP_DIR=$(RELU_BASE_DIR) TOP_RTL="$(RELU_TOP_RTL)"

relu-top-synth: $(RELU_SRC)/patched
	@$(MAKE) --no-print-directory top-synth TOP_DIR=$(RELU_BASE_DIR) TOP_RTL="$(RELU_TOP_RTL)"

RELU_TILE_VIEWS := $(RELU_TILE_DIR)/abstract
RELU_TOP_ENV := QT_QPA_PLATFORM=offscreen RESULT_DIR=$(RELU_TOP_DIR) START_DIR=$(RELU_BASE_DIR) \
  TILE_LEF=$(RELU_TILE_VIEWS)/cgra_tile.lef \
  TILE_LIB_SS=$(RELU_TILE_VIEWS)/cgra_tile_ss.lib TILE_LIB_FF=$(RELU_TILE_VIEWS)/cgra_tile_ff.lib

# $(1) stage, $(2) time limit, $(3) tool command, as top_run does for the released top.
define relu_top_stage
	@mkdir -p $(RELU_TOP_DIR)/logs $(RELU_TOP_DIR)/reports
	@echo "relu cgra_top: $(1)"
	@start=$$(date +%s); \
	if $(RELU_TOP_ENV) $(TIMEOUT) $(2) taskset -c $(TOP_CPUS) $(3) > $(RELU_TOP_DIR)/logs/$(1).log 2>&1; then \
	  echo "relu cgra_top: $(1) took $$(( $$(date +%s) - start )) s" | tee $(RELU_TOP_DIR)/logs/$(1).time; \
	else \
	  tail -n 30 $(RELU_TOP_DIR)/logs/$(1).log; echo "relu cgra_top: $(1) failed, see $(RELU_TOP_DIR)/logs/$(1).log"; exit 1; \
	fi
	@if grep -E 'STA-0(349|351|353|361|363|366)\]' $(RELU_TOP_DIR)/logs/$(1).log; then \
	  echo "relu cgra_top: a constraint in $(1) matches nothing"; exit 1; fi
endef

RELU_TOP_VIEWS_IN := $(RELU_TILE_VIEWS)/cgra_tile.lef $(foreach corner,ss tt ff,$(RELU_TILE_VIEWS)/cgra_tile_$(corner).lib)

$(RELU_STAMPS)/top_9_eco.hash: FORCE relu-top-base $(RELU_STAMPS)/12_abstract.hash
	@$(STAMP) $@ flow/relu/top_eco.tcl $(TOP_COMMON) $(TOP_SDC) $(TOP_BACKEND) flow/common/vt_swap.tcl \
	  $(RELU_BASE_DIR)/10_final.stamp $(RELU_TOP_VIEWS_IN)

$(RELU_STAMPS)/top_10_final.hash: FORCE $(RELU_STAMPS)/top_9_eco.hash
	@$(STAMP) $@ flow/top/10_final.tcl $(TOP_COMMON) $(TOP_SDC) $(TOP_BACKEND) $(RELU_STAMPS)/top_9_eco.hash

$(RELU_STAMPS)/top_10_gds.hash: FORCE $(RELU_STAMPS)/top_10_final.hash $(RELU_STAMPS)/11_gds.hash
	@$(STAMP) $@ --text "$(TOP_LEFS) $(TOP_CELL_GDS)" flow/top/gds.py flow/top/route_image.py \
	  $(RELU_STAMPS)/top_10_final.hash $(RELU_STAMPS)/11_gds.hash

$(RELU_TOP_DIR)/9_eco.odb: private TOP_CPUS := $(ROUTE_CPUS)
$(RELU_TOP_DIR)/9_eco.odb: private THREADS := $(ROUTE_THREADS)
$(RELU_TOP_DIR)/9_eco.odb: $(RELU_STAMPS)/top_9_eco.hash | relu-top-base $(RELU_TILE_VIEWS)/cgra_tile.lef
	$(call relu_top_stage,9_eco,3h,$(OPENROAD) flow/relu/top_eco.tcl)

$(RELU_TOP_DIR)/10_final.odb: $(RELU_STAMPS)/top_10_final.hash | $(RELU_TOP_DIR)/9_eco.odb
	$(call relu_top_stage,10_final,1h,$(OPENROAD) flow/top/10_final.tcl)

$(RELU_TOP_DIR)/10_final.gds: $(RELU_STAMPS)/top_10_gds.hash | $(RELU_TOP_DIR)/10_final.odb $(RELU_TILE_DIR)/11_final.gds
	$(call relu_top_stage,10_gds,30m,$(PYTHON_EXE) flow/top/gds.py $(RELU_TOP_DIR)/10_final.def \
	  $(PLATFORM_DIR)/KLayout/asap7.lyt $(RELU_TOP_DIR)/10_final.partial.gds cgra_top $(RELU_TILE_DIR)/11_final.gds \
	  $(TOP_LEFS) $(RELU_TILE_VIEWS)/cgra_tile.lef --gds $(TOP_CELL_GDS))
	@mv $(RELU_TOP_DIR)/10_final.partial.gds $@
	$(call relu_top_stage,10_image,10m,$(PYTHON_EXE) flow/top/route_image.py $@ $(RELU_TOP_DIR)/reports/10_final.png)

.PHONY: relu-top relu
relu-top: $(RELU_TOP_DIR)/10_final.gds
relu: relu-tile relu-top
