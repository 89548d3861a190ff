.PHONY: all
all:

include flow/common/platform.mk
include flow/tile/tile.mk
-include flow/top.mk
-include scripts/timing.mk
-include scripts/structure.mk
-include scripts/handoff.mk

all: tile

# OWN CHECKS
.PHONY: check-reset-x check-scan-tile
check-reset-x:
	scripts/reset_xcheck.sh build/checks/reset_xcheck

check-scan-tile: $(TILE_DIR)/11_final.odb
	scripts/scan_shift_tile.sh $(TILE_DIR)/11_final.odb $(TILE_DIR)/reports/7_stitch.rpt build/checks/scan_shift_tile

# SIGN-OFF
# Every level is built to GDS first, the tile ahead of the top that reads its views.
# Each sign-off run and each own check then runs even when an earlier one fails, and
# the target fails at the end if any did.
SIGNOFF_CHECKS := check-reset-x check-scan-tile check-scan-top check-flat-timing check-clock-skew \
  check-vt-share check-floorplan-top tile-check-floorplan

.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory tile
	$(MAKE) --no-print-directory top
	@mkdir -p build/signoff_logs
	@failed=""; \
	for level in cgra_tile cgra_top; do \
	  echo "signoff: $$level"; \
	  signoff run signoff/$$level.toml --record --out build/signoff/$$level > build/signoff_logs/$$level.log 2>&1; \
	  tail -1 build/signoff_logs/$$level.log; \
	  tail -1 build/signoff_logs/$$level.log | grep -q "SIGNOFF PASS" || failed="$$failed $$level"; \
	done; \
	for check in $(SIGNOFF_CHECKS); do \
	  echo "own check: $$check"; \
	  $(MAKE) --no-print-directory $$check > build/signoff_logs/$$check.log 2>&1 || failed="$$failed $$check"; \
	  tail -2 build/signoff_logs/$$check.log; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: not passed:$$failed"; exit 1; fi; \
	echo "signoff: every level and own check passed"
