.PHONY: all
all:

include flow/common/platform.mk
include flow/tile/tile.mk
-include flow/top.mk
-include scripts/timing.mk
-include scripts/structure.mk
-include scripts/handoff.mk
-include flow/relu/relu.mk
-include scripts/relu_checks.mk

all: tile

# OWN CHECKS
.PHONY: check-reset-x check-scan-tile
check-reset-x:
	scripts/reset_xcheck.sh build/checks/reset_xcheck

check-scan-tile: $(TILE_DIR)/11_final.odb
	scripts/scan_shift_tile.sh $(TILE_DIR)/11_final.odb $(TILE_DIR)/reports/7_stitch.rpt build/checks/scan_shift_tile

# SIGN-OFF
# Every level is built to GDS first, the tile ahead of the top that reads its views. The
# tile's sign-off run starts as soon as the tile is built and runs beside the top's build,
# which reads the same tile views and writes none of them; the top's run waits for both,
# since its levels check reads the tile's report. Each sign-off run and each own check
# then runs even when an earlier one fails, and the target fails at the end if any did.
SIGNOFF_CHECKS := check-reset-x check-scan-tile check-scan-top check-flat-timing check-clock-skew \
  check-vt-share check-floorplan-top tile-check-floorplan

.PHONY: signoff
signoff:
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

.PHONY: release
release:
	@mkdir -p build/signoff_logs
	@failed=""; \
	for level in cgra_tile cgra_top; do \
	  signoff run signoff/$$level.toml --release -j $(RELEASE_JOBS) --out build/signoff/$$level.release \
	    > build/signoff_logs/$$level.release.log 2>&1 & \
	done; \
	wait; \
	for level in cgra_tile cgra_top; do \
	  tail -1 build/signoff_logs/$$level.release.log; \
	  tail -1 build/signoff_logs/$$level.release.log | grep -q "SIGNOFF PASS" || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "release: not passed:$$failed"; exit 1; fi; \
	echo "release: both levels pass the release bars"
