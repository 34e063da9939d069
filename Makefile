# ============================================================================
# Makefile
# Heron-PXC build: synthesis and physical flow
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c

THREADS      ?= 4
BUILD        ?= build
RTL_DIR      ?= rtl
CLOCK_PS     ?= 1000

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR  := $(PLATFORM_DIR)/lib/NLDM
LIB_DIR      := $(BUILD)/lib

SLICE        := $(BUILD)/heron_slice
TOP          := $(BUILD)/heron_pxc

RTL_FILES    := $(wildcard $(RTL_DIR)/*.sv)

export PLATFORM_DIR LIB_DIR RTL_DIR THREADS CLOCK_PS

.PHONY: all flow slice top clean-flow ci-flow early check-floorplan \
        check-floorplan-case images ci ci-function ci-early ci-physical model
.DELETE_ON_ERROR:

all: flow

flow: slice top

# ---------------------------------------------------------------- stage runners

# Each stage runs from the repository root with its level's name and
# output folder in the environment, and keeps its own log.
YOSYS    = mkdir -p $(@D)/logs $(@D)/reports && \
           DESIGN=$(DESIGN) OUT=$(@D) yosys -c
OPENROAD = mkdir -p $(@D)/logs $(@D)/reports && \
           DESIGN=$(DESIGN) OUT=$(@D) CORNER=$(CORNER) openroad -no_init -no_splash -exit -threads $(THREADS)

# ---------------------------------------------------------------- libraries

# ABC reads no compressed Liberty, so the SS views that synthesis maps to
# are unpacked into the build folder.
SS_LIBS := $(foreach vt,R L, \
             $(foreach lib,$(notdir $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_*_$(vt)VT_SS_nldm_*.lib.gz)), \
               $(LIB_DIR)/$(lib:.gz=))) \
           $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

$(LIB_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib.gz
	mkdir -p $(@D)
	zcat $< > $@

$(LIB_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib
	mkdir -p $(@D)
	cp $< $@

# ---------------------------------------------------------------- heron_slice

slice: $(SLICE)/3_place.odb $(SLICE)/heron_slice.lef \
       $(SLICE)/heron_slice_SS.lib $(SLICE)/heron_slice_TT.lib $(SLICE)/heron_slice_FF.lib

$(SLICE)/%: DESIGN = heron_slice
$(SLICE)/%: CORNER = SS
$(SLICE)/heron_slice_TT.lib: CORNER = TT
$(SLICE)/heron_slice_FF.lib: CORNER = FF

$(SLICE)/synth.v: flow/synth.tcl $(RTL_FILES) $(SS_LIBS)
	$(YOSYS) flow/synth.tcl > $(@D)/logs/synth.log

SLICE_SETUP  := flow/platform.tcl flow/heron_slice.targets.tcl flow/heron_slice.pins.tcl \
                flow/heron_slice.func.sdc

$(SLICE)/1_floorplan.odb: $(SLICE)/synth.v flow/heron_slice.floorplan.tcl $(SLICE_SETUP)
	$(OPENROAD) flow/heron_slice.floorplan.tcl > $(@D)/logs/1_floorplan.log

$(SLICE)/2_pdn.odb: $(SLICE)/1_floorplan.odb flow/heron_slice.pdn.tcl $(SLICE_SETUP)
	$(OPENROAD) flow/heron_slice.pdn.tcl > $(@D)/logs/2_pdn.log

$(SLICE)/3_place.odb: $(SLICE)/2_pdn.odb flow/place.tcl $(SLICE_SETUP)
	$(OPENROAD) flow/place.tcl > $(@D)/logs/3_place.log

# The views for the top come from the placed slice, one corner a session.
$(SLICE)/heron_slice.lef $(SLICE)/heron_slice_SS.lib &: $(SLICE)/3_place.odb flow/abstract.tcl $(SLICE_SETUP)
	$(OPENROAD) flow/abstract.tcl > $(@D)/logs/abstract_SS.log

$(SLICE)/heron_slice_TT.lib $(SLICE)/heron_slice_FF.lib: $(SLICE)/heron_slice_%.lib: \
        $(SLICE)/3_place.odb flow/abstract.tcl $(SLICE_SETUP)
	$(OPENROAD) flow/abstract.tcl > $(@D)/logs/abstract_$*.log

# ---------------------------------------------------------------- heron_pxc

top: $(TOP)/3_place.odb

$(TOP)/%: DESIGN = heron_pxc
$(TOP)/%: CORNER = SS

$(TOP)/synth.v: flow/synth.tcl $(RTL_FILES) $(SS_LIBS)
	$(YOSYS) flow/synth.tcl > $(@D)/logs/synth.log

TOP_SETUP    := flow/platform.tcl flow/heron_pxc.targets.tcl flow/heron_pxc.pins.tcl \
                flow/heron_pxc.func.sdc $(SLICE)/heron_slice.lef $(SLICE)/heron_slice_SS.lib

$(TOP)/1_floorplan.odb: $(TOP)/synth.v flow/heron_pxc.floorplan.tcl $(TOP_SETUP)
	$(OPENROAD) flow/heron_pxc.floorplan.tcl > $(@D)/logs/1_floorplan.log

$(TOP)/2_pdn.odb: $(TOP)/1_floorplan.odb flow/heron_pxc.pdn.tcl $(TOP_SETUP)
	$(OPENROAD) flow/heron_pxc.pdn.tcl > $(@D)/logs/2_pdn.log

$(TOP)/3_place.odb: $(TOP)/2_pdn.odb flow/place.tcl $(TOP_SETUP)
	$(OPENROAD) flow/place.tcl > $(@D)/logs/3_place.log

# ---------------------------------------------------------------- checks

CHECK_RUN  = openroad -no_init -no_splash -exit -threads $(THREADS)

# CI takes the slice through placement. It fails on an unconstrained
# endpoint, on any STA warning while the SDC is read (a name that matches
# nothing), on an illegal macro and on an unconnected supply pin.
ci-flow: $(SLICE)/3_place.odb
	DESIGN=heron_slice OUT=$(SLICE) $(CHECK_RUN) flow/check_place.tcl 2>&1 \
	    | tee $(SLICE)/logs/check_place.log
	! grep -H "WARNING STA\|ERROR" $(SLICE)/logs/check_place.log
	ODB=$< TARGETS=flow/heron_slice.targets.tcl $(CHECK_RUN) scripts/check_floorplan.tcl 2>&1 \
	    | tee $(SLICE)/logs/check_floorplan.log

check-floorplan: $(SLICE)/3_place.odb $(TOP)/3_place.odb
	ODB=$(SLICE)/3_place.odb TARGETS=flow/heron_slice.targets.tcl $(CHECK_RUN) scripts/check_floorplan.tcl 2>&1 \
	    | tee $(SLICE)/logs/check_floorplan.log
	ODB=$(TOP)/3_place.odb TARGETS=flow/heron_pxc.targets.tcl $(CHECK_RUN) scripts/check_floorplan.tcl 2>&1 \
	    | tee $(TOP)/logs/check_floorplan.log

# The bad targets file puts every slice pin on the north edge, so the check
# must fail on pins.
check-floorplan-case: $(SLICE)/3_place.odb
	! ODB=$< TARGETS=tests/cases/floorplan_slice_pins_north.tcl $(CHECK_RUN) scripts/check_floorplan.tcl 2>&1 \
	    | tee $(SLICE)/logs/check_floorplan_case.log
	grep -q "^FAIL  pins" $(SLICE)/logs/check_floorplan_case.log

early: $(SLICE)/3_place.odb $(TOP)/3_place.odb
	signoff run signoff/heron_slice.toml --early $(SLICE)/3_place.odb
	signoff run signoff/heron_pxc.toml --early $(TOP)/3_place.odb

# ---------------------------------------------------------------- continuous integration

SIGNOFF_JOBS ?= 8
SIGNOFF_OUT  := $(BUILD)/signoff

# The testbench with its mutants on the top, and on the slice as it stands
# in the top.
ci-function:
	signoff run signoff/heron_pxc.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) \
	    --out $(SIGNOFF_OUT)/ci-heron_pxc
	signoff run signoff/heron_slice.toml --only lock,design,bench -j $(SIGNOFF_JOBS) \
	    --out $(SIGNOFF_OUT)/ci-heron_slice

# Constraints of each level against its limits: the placed slice, and the
# top's netlist with the slice's views.
ci-early: $(SLICE)/3_place.odb $(SLICE)/heron_slice.lef $(SLICE)/heron_slice_SS.lib \
          $(SLICE)/heron_slice_TT.lib $(SLICE)/heron_slice_FF.lib $(TOP)/synth.v
	signoff run signoff/heron_slice.toml --early $(SLICE)/3_place.odb --out $(SIGNOFF_OUT)/early-heron_slice
	signoff run signoff/heron_pxc.toml --early $(TOP)/synth.v --out $(SIGNOFF_OUT)/early-heron_pxc

ci-physical: ci-flow check-floorplan-case ci-early

ci:
	scripts/ci.sh

# ---------------------------------------------------------------- pictures

images: $(SLICE)/3_place.png $(TOP)/3_place.png

# The picture is drawn without a display by Qt's offscreen platform.
%/3_place.png: %/3_place.odb flow/image.tcl
	ODB=$< PNG=$@ QT_QPA_PLATFORM=offscreen $(CHECK_RUN) flow/image.tcl > $*/logs/image.log

# ---------------------------------------------------------------- protocol models

include model/model.mk

# ---------------------------------------------------------------- clean

clean-flow:
	rm -rf $(SLICE) $(TOP) $(LIB_DIR)
