# TIMING CHECKS
# The inputs are plain files, never prerequisites, so that a missing netlist or SPEF
# fails the check instead of starting a flow.
TOP_NETLIST  ?= build/cgra_top/10_final.v
TOP_SPEF     ?= build/cgra_top/10_final.spef
TILE_NETLIST ?= build/cgra_tile/11_final.v
TILE_SPEF    ?= build/cgra_tile/11_final.spef
TILE_SS_LIB  ?= build/cgra_tile/abstract/cgra_tile_ss.lib
TILE_FF_LIB  ?= build/cgra_tile/abstract/cgra_tile_ff.lib
TIMING_TOP_SDC  ?= constraints/cgra_top.func.sdc
TIMING_TILE_SDC ?= constraints/cgra_tile.func.sdc

TIMING_CPUS    ?= 0-2
TIMING_THREADS := 2
# A flat session holds about 9 GB and runs for about 25 minutes, most of it in the SDC's
# measurement of the mean clock arrival over every register of the 16 tiles.
TIMING_TIMEOUT ?= 3h
CHECKS_DIR      ?= build/checks
FLAT_TIMING_OUT ?= $(CHECKS_DIR)/flat_timing
CLOCK_SKEW_OUT  ?= $(CHECKS_DIR)/clock_skew

TIMING_ENV := TOP_NETLIST=$(TOP_NETLIST) TOP_SPEF=$(TOP_SPEF) TILE_NETLIST=$(TILE_NETLIST) \
  TILE_SPEF=$(TILE_SPEF) TILE_LIB=$(TILE_SS_LIB) TOP_SDC=$(TIMING_TOP_SDC) \
  TILE_SDC=$(TIMING_TILE_SDC) TIMING_CPUS=$(TIMING_CPUS) \
  TIMING_THREADS=$(TIMING_THREADS) TIMING_TIMEOUT=$(TIMING_TIMEOUT)

.PHONY: check-flat-timing check-clock-skew

check-flat-timing:
	@env $(TIMING_ENV) FLAT_TIMING_OUT=$(FLAT_TIMING_OUT) TILE_SS_LIB=$(TILE_SS_LIB) \
	  TILE_FF_LIB=$(TILE_FF_LIB) scripts/flat_timing.sh

check-clock-skew:
	@env $(TIMING_ENV) CLOCK_SKEW_OUT=$(CLOCK_SKEW_OUT) scripts/clock_skew.sh
