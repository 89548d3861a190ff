# HAND-OFF VIEWS
# The final outputs of both levels are prerequisites, so make brings them up to date
# by their own rules before they are collected. The top decides at parse time whether
# it reads the tile's views or its placeholder, so on a clean checkout the tile is
# built first (make tile), as make signoff does.
HANDOFF_DIR      ?= build/handoff
HANDOFF_LOGS     ?= build/handoff_logs
HANDOFF_CPUS     ?= 0-2
HANDOFF_THREADS  := 2
HANDOFF_OPENROAD := timeout 3600 taskset -c $(HANDOFF_CPUS) openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

# RELEASE
# Release 1.1 (the default) hands off the RELU ECO's views, release 1.0 its own. The
# ECO's top is timed on, and merges, exactly the ECO tile's views.
HANDOFF_RELEASE ?= 1.1
ifeq ($(HANDOFF_RELEASE),1.0)
HANDOFF_TILE_DIR   := $(TILE_DIR)
HANDOFF_TOP_DIR    := $(TOP_DIR)
HANDOFF_TILE_VIEWS := $(TOP_TILE_VIEWS)
else
HANDOFF_TILE_DIR   := $(RELU_TILE_DIR)
HANDOFF_TOP_DIR    := $(RELU_TOP_DIR)
HANDOFF_TILE_VIEWS := $(RELU_TILE_DIR)/abstract

$(addprefix $(RELU_TOP_DIR)/,10_final.v 10_final.spef cgra_top.lef): $(RELU_TOP_DIR)/10_final.odb
	@test -f $@ || { echo "relu cgra_top: 10_final did not write $@"; exit 1; }
endif

# The released top must be built on exactly the tile views that go out beside it.
ifneq ($(filter handoff,$(MAKECMDGOALS)),)
ifeq ($(HANDOFF_RELEASE),1.0)
ifneq ($(abspath $(TOP_TILE_VIEWS)),$(abspath $(TILE_DIR)/abstract))
$(error handoff: the top reads its tile views from $(TOP_TILE_VIEWS), not from $(TILE_DIR)/abstract; build the tile first (make tile) and leave TILE_ABSTRACT at its default)
endif
ifneq ($(abspath $(TOP_TILE_GDS)),$(abspath $(TILE_DIR)/11_final.gds))
$(error handoff: the top merges the tile GDS $(TOP_TILE_GDS), not $(TILE_DIR)/11_final.gds)
endif
endif
endif

# VIEWS WITHOUT A RULE
# The final stage writes these beside its database, and the abstract stage writes the
# Liberty views with the LEF.
TILE_FINAL_VIEWS := $(HANDOFF_TILE_DIR)/11_final.v $(HANDOFF_TILE_DIR)/11_final.spef
TILE_LIBERTY     := $(foreach corner,ss tt ff,$(HANDOFF_TILE_DIR)/abstract/cgra_tile_$(corner).lib)

$(TILE_FINAL_VIEWS): $(HANDOFF_TILE_DIR)/11_final.odb
	@test -f $@ || { echo "cgra_tile: 11_final did not write $@"; exit 1; }

$(TILE_LIBERTY): $(HANDOFF_TILE_DIR)/abstract/cgra_tile.lef
	@test -f $@ || { echo "cgra_tile: 12_abstract did not write $@"; exit 1; }

# COPIES
# name in the hand-off folder=source
HANDOFF_COPIES := \
  cgra_tile/cgra_tile.gds=$(HANDOFF_TILE_DIR)/11_final.gds \
  cgra_tile/cgra_tile.lef=$(HANDOFF_TILE_DIR)/abstract/cgra_tile.lef \
  $(foreach corner,ss tt ff,cgra_tile/cgra_tile_$(corner).lib=$(HANDOFF_TILE_DIR)/abstract/cgra_tile_$(corner).lib) \
  cgra_tile/cgra_tile.v=$(HANDOFF_TILE_DIR)/11_final.v \
  cgra_tile/cgra_tile.spef=$(HANDOFF_TILE_DIR)/11_final.spef \
  cgra_top/cgra_top.gds=$(HANDOFF_TOP_DIR)/10_final.gds \
  cgra_top/cgra_top.lef=$(HANDOFF_TOP_DIR)/cgra_top.lef \
  cgra_top/cgra_top.v=$(HANDOFF_TOP_DIR)/10_final.v \
  cgra_top/cgra_top.spef=$(HANDOFF_TOP_DIR)/10_final.spef

define handoff_copy
$(HANDOFF_DIR)/$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@.partial
	@mv $$@.partial $$@
endef
$(foreach pair,$(HANDOFF_COPIES),$(eval $(call handoff_copy,$(firstword $(subst =, ,$(pair))),$(lastword $(subst =, ,$(pair))))))

# CONSTRAINTS BY MODE
# Each mode's SDC is read on the final database with its parasitics and written back
# with every port delay resolved, so that the file stands without the project's Tcl.
HANDOFF_SDC_SOURCES := \
  $(foreach mode,func shift,cgra_tile/cgra_tile.$(mode).sdc=$(HANDOFF_TILE_DIR)/11_final.odb) \
  $(foreach mode,func shift,cgra_top/cgra_top.$(mode).sdc=$(HANDOFF_TOP_DIR)/10_final.odb)
HANDOFF_SDC_INPUTS := scripts/handoff/write_sdc.tcl flow/common/platform.tcl $(SIGNOFF_SDC)

# A constraint that names nothing only warns in OpenSTA, so the log is searched for it.
# $(call handoff_sdc,LEVEL,MODE,ENVIRONMENT)
define handoff_sdc
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@echo "handoff: $(1) $(2) constraints"
	@if ! env DESIGN=$(1) MODE_SDC=constraints/$(1).$(2).sdc OUTPUT=$@ $(3) \
	    $(HANDOFF_OPENROAD) scripts/handoff/write_sdc.tcl > $(HANDOFF_LOGS)/$(1).$(2).sdc.log 2>&1; then \
	  grep -v STA-1111 $(HANDOFF_LOGS)/$(1).$(2).sdc.log | tail -20; rm -f $@; \
	  echo "handoff: no $(2) SDC for $(1), log in $(HANDOFF_LOGS)/$(1).$(2).sdc.log"; exit 1; fi
	@if grep -E 'STA-0(349|351|353|361|363|366)\]' $(HANDOFF_LOGS)/$(1).$(2).sdc.log; then \
	  rm -f $@; echo "handoff: a constraint of $(1) $(2) matches nothing"; exit 1; fi
endef

$(HANDOFF_DIR)/cgra_tile/cgra_tile.%.sdc: constraints/cgra_tile.%.sdc $(HANDOFF_TILE_DIR)/11_final.odb $(HANDOFF_TILE_DIR)/11_final.spef \
  $(HANDOFF_SDC_INPUTS)
	$(call handoff_sdc,cgra_tile,$*,DB=$(HANDOFF_TILE_DIR)/11_final.odb SPEF=$(HANDOFF_TILE_DIR)/11_final.spef)

$(HANDOFF_DIR)/cgra_top/cgra_top.%.sdc: constraints/cgra_top.%.sdc $(HANDOFF_TOP_DIR)/10_final.odb $(HANDOFF_TOP_DIR)/10_final.spef \
  $(HANDOFF_TILE_VIEWS)/cgra_tile_ss.lib $(HANDOFF_TILE_VIEWS)/cgra_tile_ff.lib $(HANDOFF_SDC_INPUTS)
	$(call handoff_sdc,cgra_top,$*,DB=$(HANDOFF_TOP_DIR)/10_final.odb SPEF=$(HANDOFF_TOP_DIR)/10_final.spef \
	  TILE_LIB_SS=$(HANDOFF_TILE_VIEWS)/cgra_tile_ss.lib TILE_LIB_FF=$(HANDOFF_TILE_VIEWS)/cgra_tile_ff.lib)

# MANIFEST
# It is written afresh on every call, since it records the commit and the open items.
HANDOFF_ENTRIES := $(HANDOFF_COPIES) $(HANDOFF_SDC_SOURCES)
HANDOFF_FILES   := $(foreach entry,$(HANDOFF_ENTRIES),$(HANDOFF_DIR)/$(firstword $(subst =, ,$(entry))))

.PHONY: handoff handoff-1.0
handoff: $(HANDOFF_FILES)
	@env PYTHON_EXE=$(PYTHON_EXE) HANDOFF_RELEASE=$(HANDOFF_RELEASE) taskset -c $(HANDOFF_CPUS) \
	  scripts/handoff/manifest.sh $(HANDOFF_DIR) $(HANDOFF_ENTRIES)

handoff-1.0:
	$(MAKE) --no-print-directory handoff HANDOFF_RELEASE=1.0 HANDOFF_DIR=build/handoff_1.0 HANDOFF_LOGS=build/handoff_1.0_logs
