.PHONY: all
all:

include flow/common/platform.mk
include flow/tile/tile.mk
-include flow/top.mk
-include scripts/timing.mk
-include scripts/structure.mk
-include flow/relu/relu.mk
-include scripts/handoff.mk
-include scripts/relu_checks.mk

all: tile

# OWN CHECKS
.PHONY: check-reset-x check-scan-tile
check-reset-x:
	scripts/reset_xcheck.sh build/checks/reset_xcheck

check-scan-tile: $(TILE_DIR)/11_final.odb
	scripts/scan_shift_tile.sh $(TILE_DIR)/11_final.odb $(TILE_DIR)/reports/7_stitch.rpt build/checks/scan_shift_tile

# SIGN-OFF
# Release 1.1 is release 1.0's tile with the RELU ECO, and a new run of the top on the
# repaired top RTL. make signoff builds the released tile and then, side by side, the
# top's new run on the released tile's views and the ECO tile, whose sign-off run
# follows it. The top's ECO then times the new top on the ECO tile's views. The top's
# run waits for the tile's, since its levels check reads the tile's report, and the own
# checks on the ECO build run beside it. Each sign-off run
# and each own check runs even when an earlier one fails, and the target fails at the
# end if any did. The ECO tile's routing stages take cores 0 to 7, away from the top's
# routing.
RELU_SIGNOFF_CPUS := TILE_CPUS=0-3 ROUTE_CPUS=0-7

.PHONY: signoff signoff-1.0
signoff:
	$(MAKE) --no-print-directory tile
	@mkdir -p build/signoff_logs
	@failed=""; \
	echo "signoff: ECO tile and cgra_tile_relu, beside the top's build"; \
	( $(MAKE) --no-print-directory relu-tile $(RELU_SIGNOFF_CPUS) > build/signoff_logs/relu_tile.log 2>&1 && \
	  signoff run signoff/cgra_tile_relu.toml --record --out build/signoff/cgra_tile_relu \
	  > build/signoff_logs/cgra_tile_relu.log 2>&1 ) & tile_run=$$!; \
	$(MAKE) --no-print-directory relu-top-base || failed="$$failed top-build"; \
	wait $$tile_run || failed="$$failed relu-tile"; \
	tail -1 build/signoff_logs/cgra_tile_relu.log; \
	tail -1 build/signoff_logs/cgra_tile_relu.log | grep -q "SIGNOFF PASS" || failed="$$failed cgra_tile_relu"; \
	$(MAKE) --no-print-directory relu-top || failed="$$failed relu-top"; \
	echo "signoff: cgra_top_relu, beside the own checks"; \
	signoff run signoff/cgra_top_relu.toml --record --out build/signoff/cgra_top_relu \
	  > build/signoff_logs/cgra_top_relu.log 2>&1 & top_run=$$!; \
	$(MAKE) --no-print-directory relu-checks STRUCTURE_CPUS=12-14 TIMING_CPUS=12-14 \
	  > build/signoff_logs/relu_checks.log 2>&1 || failed="$$failed relu-checks"; \
	grep -E "^relu own check|PASS|FAIL|not passed" build/signoff_logs/relu_checks.log; \
	wait $$top_run; \
	tail -1 build/signoff_logs/cgra_top_relu.log; \
	tail -1 build/signoff_logs/cgra_top_relu.log | grep -q "SIGNOFF PASS" || failed="$$failed cgra_top_relu"; \
	if [ -n "$$failed" ]; then echo "signoff: not passed:$$failed"; exit 1; fi; \
	echo "signoff: every level and own check passed"

# Release 1.0, as it was signed off: both released levels and the own checks on them.
SIGNOFF_CHECKS := check-reset-x check-scan-tile check-scan-top check-flat-timing check-clock-skew \
  check-vt-share check-floorplan-top tile-check-floorplan

signoff-1.0:
	$(MAKE) --no-print-directory tile
	@mkdir -p build/signoff_logs
	@failed=""; \
	echo "signoff: cgra_tile, beside the top's build"; \
	signoff run signoff/cgra_tile.toml --record --out build/signoff/cgra_tile \
	  > build/signoff_logs/cgra_tile.log 2>&1 & tile_run=$$!; \
	$(MAKE) --no-print-directory top || failed="$$failed top-build"; \
	wait $$tile_run; \
	tail -1 build/signoff_logs/cgra_tile.log; \
	tail -1 build/signoff_logs/cgra_tile.log | grep -q "SIGNOFF PASS" || failed="$$failed cgra_tile"; \
	echo "signoff: cgra_top"; \
	signoff run signoff/cgra_top.toml --record --out build/signoff/cgra_top \
	  > build/signoff_logs/cgra_top.log 2>&1; \
	tail -1 build/signoff_logs/cgra_top.log; \
	tail -1 build/signoff_logs/cgra_top.log | grep -q "SIGNOFF PASS" || failed="$$failed cgra_top"; \
	for check in $(SIGNOFF_CHECKS); do \
	  echo "own check: $$check"; \
	  $(MAKE) --no-print-directory $$check > build/signoff_logs/$$check.log 2>&1 || failed="$$failed $$check"; \
	  tail -2 build/signoff_logs/$$check.log; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: not passed:$$failed"; exit 1; fi; \
	echo "signoff: every level and own check passed"

# RELEASE
# The release bars compare each level's figures with runs/signoff.csv, which only a
# recording run writes, so they run after make signoff and once its record is committed.
# Both levels run side by side on half the cores each.
RELEASE_JOBS ?= 7
RELEASE_LEVELS ?= cgra_tile_relu cgra_top_relu

.PHONY: release release-1.0
release:
	@mkdir -p build/signoff_logs
	@failed=""; \
	for level in $(RELEASE_LEVELS); do \
	  signoff run signoff/$$level.toml --release -j $(RELEASE_JOBS) --out build/signoff/$$level.release \
	    > build/signoff_logs/$$level.release.log 2>&1 & \
	done; \
	wait; \
	for level in $(RELEASE_LEVELS); do \
	  tail -1 build/signoff_logs/$$level.release.log; \
	  tail -1 build/signoff_logs/$$level.release.log | grep -q "SIGNOFF PASS" || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "release: not passed:$$failed"; exit 1; fi; \
	echo "release: both levels pass the release bars"

release-1.0:
	$(MAKE) --no-print-directory release RELEASE_LEVELS="cgra_tile cgra_top"
