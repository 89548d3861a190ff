PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
THREADS      := 4

YOSYS    := yosys
OPENROAD  = openroad -no_init -no_splash -threads $(THREADS) -exit
TIMEOUT  := timeout --foreground

# Yosys's abc hangs with a long TMPDIR or a dumb terminal.
export TMPDIR := /tmp
export TERM   := xterm
export OMP_NUM_THREADS := $(THREADS)

STAMP := flow/common/stamp.sh

COMMON_TCL := flow/common/platform.tcl
PYTHON_EXE ?= python3
