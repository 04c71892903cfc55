# Kit and tool settings

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
THREADS ?= 6

export PLATFORM_DIR LIB_DIR LEF_DIR THREADS
export TMPDIR := /tmp

# tools, one session per stage
YOSYS ?= yosys
OPENROAD ?= openroad
OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

# mirroring repeats only in a session of one thread (flow/mirror.tcl)
MIRROR_RUN = $(OPENROAD) -no_init -no_splash -threads 1 -exit

# content stamps
STAMP := flow/stamp.sh
.PHONY: FORCE
FORCE:
