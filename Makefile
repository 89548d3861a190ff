.PHONY: all
all:

include flow/common/platform.mk
include flow/tile/tile.mk
-include flow/top.mk

all: tile

# OWN CHECKS
.PHONY: check-reset-x
check-reset-x:
	scripts/reset_xcheck.sh build/checks/reset_xcheck
