.PHONY: all
all:

include flow/common/platform.mk
include flow/tile/tile.mk
-include flow/top.mk

all: tile
