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

# The slice is built from its own modules, the package and the shared leaf
# cells, so a change in a top-only unit leaves it as it is.
TOP_ONLY_RTL := $(addprefix $(RTL_DIR)/, heron_pxc.sv heron_eng_port.sv heron_crossbar.sv \
                  heron_skid.sv heron_miss_queue.sv heron_tracker.sv heron_evict_rows.sv \
                  heron_snoop.sv heron_fill_enc.sv heron_wb_check.sv heron_line_buffer.sv \
                  heron_link.sv heron_csr.sv mem_line.sv heron_reset_sync.sv heron_sync.sv)
SLICE_RTL    := $(filter-out $(TOP_ONLY_RTL), $(RTL_FILES))

export PLATFORM_DIR LIB_DIR RTL_DIR THREADS CLOCK_PS

.PHONY: all flow slice top views signoff signoff-slice signoff-top clean-flow ci-flow early check-floorplan \
        check-floorplan-case images ci ci-function ci-early ci-physical model stage-times
.DELETE_ON_ERROR:

all: flow

flow: slice top

# ---------------------------------------------------------------- stage runners

# Each stage runs from the repository root with its level's name and
# output folder in the environment, and keeps its own log. The runner
# takes the stage's digest, its first prerequisite, and adds a line to
# logs/stage_times.txt.
STAGE    = scripts/stage.sh $<
YOSYS    = mkdir -p $(@D)/logs $(@D)/reports && \
           DESIGN=$(DESIGN) OUT=$(@D) $(STAGE) yosys -c
OPENROAD = mkdir -p $(@D)/logs $(@D)/reports && \
           DESIGN=$(DESIGN) OUT=$(@D) CORNER=$(CORNER) $(STAGE) openroad -no_init -no_splash -exit -threads $(THREADS)

# ---------------------------------------------------------------- content digests

# A stage is redone when its digest is newer than its product. The digest
# lists the hash of every script, source and kit file that the stage reads,
# its settings and the digest of the stage before it. It keeps its date
# while that list matches NAME.done, the copy that scripts/stage.sh leaves
# once the product is written, so a fresh checkout redoes nothing that
# build/ holds. The digest is written inside $(shell) so that make -n
# writes it too and plans from it, and a failed digest expands to exit 1.
DIGEST   = $(shell BUILD=$(BUILD) KIT_SUMS=$(KIT_SUMS) scripts/stage_digest.sh $@ \
               $(filter-out FORCE $(KIT_SUMS),$^) $(STAGE_SETTINGS) || echo exit 1)

FORCE:

# Kit files
KIT_SUMS     := $(BUILD)/kit.sha256
SDC_HELPER   := /opt/signoff/sdc.tcl
KIT_LEFS     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(foreach ram,fakeram7_64x28 fakeram_256x64 fakeram7_64x256,$(PLATFORM_DIR)/lef/$(ram).lef)
KIT_RAM_LIBS := $(foreach ram,fakeram7_64x28 fakeram_256x64 fakeram7_64x256,$(KIT_LIB_DIR)/$(ram).lib)
KIT_TCL      := $(PLATFORM_DIR)/liberty_suppressions.tcl $(PLATFORM_DIR)/setRC.tcl \
                $(PLATFORM_DIR)/openRoad/make_tracks.tcl
KIT_RCX      := $(PLATFORM_DIR)/rcx_patterns.rules
KIT_SYNTH    := $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_*_[RL]VT_SS_nldm_*.lib.gz) \
                $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(KIT_RAM_LIBS) \
                $(FLOW_HOME)/scripts/abc_speed.script
GDS_LIBS     := $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)
KIT_GDS      := $(GDS_LIBS) $(PLATFORM_DIR)/KLayout/asap7.lyt \
                $(FLOW_HOME)/util/generate_klayout_tech.py $(FLOW_HOME)/util/def2stream.py

# The Liberty files that flow/platform.tcl reads at one corner
kit_libs      = $(foreach vt,R L SL, \
                  $(foreach group,AO_$(vt)VT_$(1)_nldm_211120 INVBUF_$(vt)VT_$(1)_nldm_220122 \
                                  OA_$(vt)VT_$(1)_nldm_211120 SIMPLE_$(vt)VT_$(1)_nldm_211120, \
                    $(KIT_LIB_DIR)/asap7sc7p5t_$(group).lib.gz) \
                  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib) $(KIT_RAM_LIBS)

KIT_FILES    := $(sort $(KIT_SYNTH) $(KIT_LEFS) $(KIT_TCL) $(KIT_RCX) $(KIT_GDS) $(SDC_HELPER) \
                  $(foreach corner,SS TT FF,$(call kit_libs,$(corner))))

# The kit is hashed once a run, and the stages look their files up here.
$(KIT_SUMS): FORCE
	+$(shell BUILD=$(BUILD) scripts/stage_digest.sh --kit $@ $(KIT_FILES) || echo exit 1)

STAGES        := synth 1_floorplan 2_pdn 3_place 4_cts 5_grt 6_route 6_split 7_eco final klayout gds \
                 sdc_func sdc_shift abstract_SS abstract_TT abstract_FF views
STAGE_DIGESTS := $(foreach level,$(SLICE) $(TOP),$(addprefix $(level)/,$(addsuffix .sha256,$(STAGES))))

$(STAGE_DIGESTS): $(KIT_SUMS) FORCE

# ---------------------------------------------------------------- libraries

# ABC reads no compressed Liberty, so the SS views that synthesis maps to
# are unpacked into the build folder. The kit's files carry no useful
# dates, so they are unpacked again when the kit's digest changes.
SS_LIBS := $(foreach vt,R L, \
             $(foreach lib,$(notdir $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_*_$(vt)VT_SS_nldm_*.lib.gz)), \
               $(LIB_DIR)/$(lib:.gz=))) \
           $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

$(LIB_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib.gz $(KIT_SUMS)
	mkdir -p $(@D)
	zcat $< > $@

$(LIB_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib $(KIT_SUMS)
	mkdir -p $(@D)
	cp $< $@

# ---------------------------------------------------------------- heron_slice

slice: $(SLICE)/final.gds $(SLICE)/heron_slice.lef \
       $(SLICE)/heron_slice_SS.lib $(SLICE)/heron_slice_TT.lib $(SLICE)/heron_slice_FF.lib

$(SLICE)/%: DESIGN = heron_slice
$(SLICE)/%: CORNER = SS

SLICE_SETUP  := flow/platform.tcl flow/heron_slice.targets.tcl flow/heron_slice.pins.tcl \
                flow/heron_slice.func.sdc $(SDC_HELPER)

# Synthesis
$(SLICE)/synth.sha256: private STAGE_SETTINGS = CLOCK_PS=$(CLOCK_PS)
$(SLICE)/synth.sha256: flow/synth.tcl $(SLICE_RTL) $(KIT_SYNTH) | $(SS_LIBS)
	+$(DIGEST)

$(SLICE)/synth.v: $(SLICE)/synth.sha256
	$(YOSYS) flow/synth.tcl > $(@D)/logs/synth.log

# Floorplan, grid and placement
$(SLICE)/1_floorplan.sha256: $(SLICE)/synth.v flow/heron_slice.floorplan.tcl flow/scan_swap.tcl \
        $(SLICE_SETUP) $(KIT_LEFS) $(KIT_TCL) $(call kit_libs,SS)
	+$(DIGEST)

$(SLICE)/1_floorplan.odb: $(SLICE)/1_floorplan.sha256
	$(OPENROAD) flow/heron_slice.floorplan.tcl > $(@D)/logs/1_floorplan.log

$(SLICE)/2_pdn.sha256: $(SLICE)/1_floorplan.sha256 flow/heron_slice.pdn.tcl $(SLICE_SETUP) | $(SLICE)/1_floorplan.odb
	+$(DIGEST)

$(SLICE)/2_pdn.odb: $(SLICE)/2_pdn.sha256
	$(OPENROAD) flow/heron_slice.pdn.tcl > $(@D)/logs/2_pdn.log

$(SLICE)/3_place.sha256: $(SLICE)/2_pdn.sha256 flow/place.tcl flow/scan_stitch.tcl flow/scan_trace.tcl $(SLICE_SETUP) \
        $(call kit_libs,SS) | $(SLICE)/2_pdn.odb
	+$(DIGEST)

$(SLICE)/3_place.odb: $(SLICE)/3_place.sha256
	$(OPENROAD) flow/place.tcl > $(@D)/logs/3_place.log

# ---------------------------------------------------------------- heron_pxc

top: $(TOP)/final.gds

$(TOP)/%: DESIGN = heron_pxc
$(TOP)/%: CORNER = SS

TOP_SETUP    := flow/platform.tcl flow/heron_pxc.targets.tcl flow/heron_pxc.pins.tcl \
                flow/heron_pxc.func.sdc $(SDC_HELPER)

# Synthesis reads the slice's RTL too, to see its ports.
$(TOP)/synth.sha256: private STAGE_SETTINGS = CLOCK_PS=$(CLOCK_PS)
$(TOP)/synth.sha256: flow/synth.tcl $(RTL_FILES) $(KIT_SYNTH) | $(SS_LIBS)
	+$(DIGEST)

$(TOP)/synth.v: $(TOP)/synth.sha256
	$(YOSYS) flow/synth.tcl > $(@D)/logs/synth.log

# Floorplan, grid and placement. The slice's LEF and SS view enter here.
$(TOP)/1_floorplan.sha256: $(TOP)/synth.v flow/heron_pxc.floorplan.tcl flow/scan_swap.tcl \
        $(TOP_SETUP) $(SLICE)/heron_slice.lef $(SLICE)/heron_slice_SS.lib $(KIT_LEFS) $(KIT_TCL) \
        $(call kit_libs,SS)
	+$(DIGEST)

$(TOP)/1_floorplan.odb: $(TOP)/1_floorplan.sha256
	$(OPENROAD) flow/heron_pxc.floorplan.tcl > $(@D)/logs/1_floorplan.log

$(TOP)/2_pdn.sha256: $(TOP)/1_floorplan.sha256 flow/heron_pxc.pdn.tcl $(TOP_SETUP) | $(TOP)/1_floorplan.odb
	+$(DIGEST)

$(TOP)/2_pdn.odb: $(TOP)/2_pdn.sha256
	$(OPENROAD) flow/heron_pxc.pdn.tcl > $(@D)/logs/2_pdn.log

# The top's placement holds its output and merge registers through the
# timing-driven pass (flow/heron_pxc.place.tcl, which runs place.tcl).
$(TOP)/3_place.sha256: $(TOP)/2_pdn.sha256 flow/heron_pxc.place.tcl flow/place.tcl flow/scan_stitch.tcl \
        flow/scan_trace.tcl $(TOP_SETUP) $(call kit_libs,SS) | $(TOP)/2_pdn.odb
	+$(DIGEST)

$(TOP)/3_place.odb: $(TOP)/3_place.sha256
	$(OPENROAD) flow/heron_pxc.place.tcl > $(@D)/logs/3_place.log

# ---------------------------------------------------------------- clock tree, routing and GDS

# Both levels take the same stages from placement on. The top's GDS adds
# the slice's LEF and layout.
BACKEND_KIT  := $(call kit_libs,SS) $(call kit_libs,FF)

# A case file named by SPLIT_CASE changes the split stage.
SPLIT_INPUTS := $(if $(SPLIT_CASE),$(SPLIT_CASE) SPLIT_CASE=$(SPLIT_CASE))

define backend
$(1)/4_cts.sha256: $(1)/3_place.sha256 flow/cts.tcl flow/scan_restitch.tcl flow/scan_trace.tcl $(2) $$(BACKEND_KIT) | $(1)/3_place.odb
	+$$(DIGEST)

$(1)/4_cts.odb: $(1)/4_cts.sha256
	$$(OPENROAD) flow/cts.tcl > $$(@D)/logs/4_cts.log

$(1)/5_grt.sha256: $(1)/4_cts.sha256 flow/grt.tcl $(2) | $(1)/4_cts.odb
	+$$(DIGEST)

$(1)/5_grt.odb: $(1)/5_grt.sha256
	$$(OPENROAD) flow/grt.tcl > $$(@D)/logs/5_grt.log

$(1)/6_route.sha256: $(1)/5_grt.sha256 flow/route.tcl $(2) | $(1)/5_grt.odb
	+$$(DIGEST)

$(1)/6_route.odb: $(1)/6_route.sha256
	$$(OPENROAD) flow/route.tcl > $$(@D)/logs/6_route.log

$(1)/6_split.sha256: $(1)/6_route.sha256 flow/split.tcl $(2) $$(KIT_RCX) $$(filter-out %=%,$$(SPLIT_INPUTS)) \
        | $(1)/6_route.odb
	+$$(DIGEST)

$(1)/6_split.sha256: private STAGE_SETTINGS = $$(filter %=%,$$(SPLIT_INPUTS))

$(1)/6_split.odb: $(1)/6_split.sha256
	$$(OPENROAD) flow/split.tcl > $$(@D)/logs/6_split.log

$(1)/7_eco.sha256: $(1)/6_split.sha256 flow/eco.tcl $(2) $$(KIT_RCX) | $(1)/6_split.odb
	+$$(DIGEST)

$(1)/7_eco.odb: $(1)/7_eco.sha256
	$$(OPENROAD) flow/eco.tcl > $$(@D)/logs/7_eco.log

$(1)/final.sha256: $(1)/7_eco.sha256 flow/final.tcl $(2) $$(KIT_RCX) | $(1)/7_eco.odb
	+$$(DIGEST)

$(1)/final.odb $(1)/final.def $(1)/final.v $(1)/final.sdc $(1)/final.spef &: $(1)/final.sha256
	$$(OPENROAD) flow/final.tcl > $$(@D)/logs/final.log

# KLayout finds the LEFs relative to the DEF's folder. The SRAMs have no
# layout in the kit and stay empty cells.
$(1)/klayout.sha256: $$(PLATFORM_DIR)/KLayout/asap7.lyt $$(FLOW_HOME)/util/generate_klayout_tech.py $$(KIT_LEFS)
	+$$(DIGEST)

$(1)/klayout.lyt: $(1)/klayout.sha256
	mkdir -p $(1)/logs
	$$(STAGE) $$(PYTHON_EXE) $$(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $$(PLATFORM_DIR)/KLayout/asap7.lyt --output $$@ \
	    --lef-files $$(KIT_LEFS) $(3) --reference-dir $(1) > $(1)/logs/klayout.log 2>&1

$(1)/gds.sha256: $(1)/final.sha256 $(1)/klayout.sha256 $$(GDS_LIBS) $$(FLOW_HOME)/util/def2stream.py \
        | $(1)/final.def $(1)/klayout.lyt
	+$$(DIGEST)

$(1)/final.gds: $(1)/gds.sha256
	GDS_ALLOW_EMPTY='fakeram.*' $$(STAGE) klayout -zz -rd design_name=$$(DESIGN) -rd in_def=$(1)/final.def \
	    -rd in_files="$$(GDS_LIBS) $(4)" -rd seal_file= -rd out_file=$$@ \
	    -rd tech_file=$(1)/klayout.lyt -rd layer_map= \
	    -r $$(FLOW_HOME)/util/def2stream.py > $(1)/logs/gds.log 2>&1
endef

$(eval $(call backend,$(SLICE),$(SLICE_SETUP),,))
$(eval $(call backend,$(TOP),$(TOP_SETUP),$(SLICE)/heron_slice.lef,$(SLICE)/final.gds))

# The top's settings for global route and after (flow/heron_pxc.route.tcl,
# which its targets file sources) enter the digests of those stages alone,
# so that a change to them keeps the placement and the tree.
TOP_ROUTE_SETUP := flow/heron_pxc.route.tcl
$(TOP)/5_grt.sha256 $(TOP)/6_route.sha256 $(TOP)/6_split.sha256 $(TOP)/7_eco.sha256 \
    $(TOP)/final.sha256: $(TOP_ROUTE_SETUP)

# The top's tree is balanced to the routed slice's leaf latency, which the
# slice's final stage writes, and its repair reads the slice's FF view. The
# slice's views enter by content, as at the floorplan, so that an edit of
# the view scripts that leaves them as they were plans nothing in the top.
$(TOP)/4_cts.sha256: $(SLICE)/final.sha256 $(SLICE)/heron_slice_FF.lib flow/heron_pxc.clock.tcl \
        | $(SLICE)/final.odb

$(TOP)/klayout.sha256: $(SLICE)/heron_slice.lef
$(TOP)/gds.sha256: $(SLICE)/gds.sha256 | $(SLICE)/final.gds

# ---------------------------------------------------------------- views

# Each level's views come from its VIEW_STAGE database, one session a mode
# for the SDCs and one a corner for the LEF and Liberty. CI, which stops at
# placement, makes the slice's LEF and Liberty from the placed slice with
# VIEW_STAGE=3_place, which is part of their digests. Only views of the
# final stage are copied into views/ for hand-off.
VIEW_STAGE   ?= final
export VIEW_STAGE

view_inputs   = $(1)/$(VIEW_STAGE).odb $(if $(filter final,$(VIEW_STAGE)),$(1)/final.spef)
view_files    = $(addprefix $(1)/views/$(2),.gds .lef .v .spef .func.sdc .shift.sdc _SS.lib _TT.lib _FF.lib)

define views
$(1)/sdc_func.sha256 $(1)/sdc_shift.sha256 $(1)/abstract_SS.sha256 $(1)/abstract_TT.sha256 \
$(1)/abstract_FF.sha256 $(1)/views.sha256: private STAGE_SETTINGS = VIEW_STAGE=$$(VIEW_STAGE)

# Mode SDCs, written out resolved, and the func SDC without input drivers
$(1)/sdc_func.sha256 $(1)/sdc_shift.sha256: $(1)/sdc_%.sha256: $(1)/$$(VIEW_STAGE).sha256 flow/view_sdc.tcl \
        flow/$(2).%.sdc $(3) $$(call kit_libs,SS) | $$(call view_inputs,$(1))
	+$$(DIGEST)

$(1)/$(2).func.sdc $(1)/$(2).model.sdc: export MODE = func
$(1)/$(2).shift.sdc: export MODE = shift

$(1)/$(2).func.sdc $(1)/$(2).model.sdc &: $(1)/sdc_func.sha256
	$$(OPENROAD) flow/view_sdc.tcl > $$(@D)/logs/sdc_func.log

$(1)/$(2).shift.sdc: $(1)/sdc_shift.sha256
	$$(OPENROAD) flow/view_sdc.tcl > $$(@D)/logs/sdc_shift.log

# LEF and Liberty, one corner a session
$(1)/abstract_SS.sha256 $(1)/abstract_TT.sha256 $(1)/abstract_FF.sha256: $(1)/abstract_%.sha256: \
        $(1)/$$(VIEW_STAGE).sha256 $(1)/sdc_func.sha256 flow/abstract.tcl $(3) $$(call kit_libs,%) \
        | $$(call view_inputs,$(1)) $(1)/$(2).model.sdc
	+$$(DIGEST)

$(1)/$(2)_TT.lib: CORNER = TT
$(1)/$(2)_FF.lib: CORNER = FF

$(1)/$(2).lef $(1)/$(2)_SS.lib &: $(1)/abstract_SS.sha256
	$$(OPENROAD) flow/abstract.tcl > $$(@D)/logs/abstract_SS.log

$(1)/$(2)_TT.lib $(1)/$(2)_FF.lib: $(1)/$(2)_%.lib: $(1)/abstract_%.sha256
	$$(OPENROAD) flow/abstract.tcl > $$(@D)/logs/abstract_$$*.log

# Hand-off set
$(1)/views.sha256: $(1)/final.sha256 $(1)/gds.sha256 $(1)/sdc_func.sha256 $(1)/sdc_shift.sha256 \
        $(1)/abstract_SS.sha256 $(1)/abstract_TT.sha256 $(1)/abstract_FF.sha256 scripts/views.sh \
        | $(1)/final.v $(1)/final.spef $(1)/final.gds $(1)/$(2).func.sdc $(1)/$(2).shift.sdc \
          $(1)/$(2).lef $(1)/$(2)_SS.lib $(1)/$(2)_TT.lib $(1)/$(2)_FF.lib
	+$$(if $$(filter-out final,$$(VIEW_STAGE)),$$(error views: hand-off views come from the final stage and not from VIEW_STAGE=$$(VIEW_STAGE)))$$(DIGEST)

$$(call view_files,$(1),$(2)) &: $(1)/views.sha256
	$$(STAGE) scripts/views.sh $(1) $(2) > $(1)/logs/views.log 2>&1
endef

$(eval $(call views,$(SLICE),heron_slice,$(SLICE_SETUP)))
$(eval $(call views,$(TOP),heron_pxc,$(TOP_SETUP)))

# The top's SDCs read the slice's SS view, and its LEF and Liberty the
# slice's view at their own corner, each by content.
$(TOP)/sdc_func.sha256 $(TOP)/sdc_shift.sha256: $(SLICE)/heron_slice_SS.lib
$(TOP)/abstract_SS.sha256 $(TOP)/abstract_TT.sha256 $(TOP)/abstract_FF.sha256: $(TOP)/abstract_%.sha256: \
        $(SLICE)/heron_slice_%.lib

views: $(call view_files,$(SLICE),heron_slice) $(call view_files,$(TOP),heron_pxc)

# ---------------------------------------------------------------- stage times

# The last wall time of every stage of both levels
stage-times:
	@scripts/stage_times.sh $(SLICE) $(TOP)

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

# The placed databases by default, the routed ones with CHECK_STAGE=final.
CHECK_STAGE ?= 3_place

check-floorplan: $(SLICE)/$(CHECK_STAGE).odb $(TOP)/$(CHECK_STAGE).odb
	ODB=$(SLICE)/$(CHECK_STAGE).odb TARGETS=flow/heron_slice.targets.tcl $(CHECK_RUN) scripts/check_floorplan.tcl 2>&1 \
	    | tee $(SLICE)/logs/check_floorplan.log
	ODB=$(TOP)/$(CHECK_STAGE).odb TARGETS=flow/heron_pxc.targets.tcl PIN_FILE=$(PIN_FILE) \
	    $(CHECK_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(TOP)/logs/check_floorplan.log

# The bad targets file puts every slice pin on the north edge, so the check
# must fail on pins.
check-floorplan-case: $(SLICE)/3_place.odb
	! ODB=$< TARGETS=tests/cases/floorplan_slice_pins_north.tcl $(CHECK_RUN) scripts/check_floorplan.tcl 2>&1 \
	    | tee $(SLICE)/logs/check_floorplan_case.log
	grep -q "^FAIL  pins" $(SLICE)/logs/check_floorplan_case.log
	! ODB=$< TARGETS=tests/cases/floorplan_slice_chain_limit.tcl $(CHECK_RUN) scripts/check_floorplan.tcl 2>&1 \
	    | tee $(SLICE)/logs/check_floorplan_chain_case.log
	grep -q "^FAIL  chains" $(SLICE)/logs/check_floorplan_chain_case.log

early: $(SLICE)/3_place.odb $(TOP)/3_place.odb
	signoff run signoff/heron_slice.toml --early $(SLICE)/3_place.odb
	signoff run signoff/heron_pxc.toml --early $(TOP)/3_place.odb

# ---------------------------------------------------------------- continuous integration

SIGNOFF_JOBS ?= 8
SIGNOFF_OUT  := $(BUILD)/signoff

# The testbench with its coverage and mutants on the top, and with its
# coverage on the slice as it stands in the top.
ci-function:
	signoff run signoff/heron_pxc.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	    --out $(SIGNOFF_OUT)/ci-heron_pxc
	signoff run signoff/heron_slice.toml --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) \
	    --out $(SIGNOFF_OUT)/ci-heron_slice

# Constraints of each level against its limits: the placed slice, and the
# top's netlist with the slice's views.
ci-early: $(SLICE)/3_place.odb $(SLICE)/heron_slice.lef $(SLICE)/heron_slice_SS.lib \
          $(SLICE)/heron_slice_TT.lib $(SLICE)/heron_slice_FF.lib $(TOP)/synth.v
	signoff run signoff/heron_slice.toml --early $(SLICE)/3_place.odb --out $(SIGNOFF_OUT)/early-heron_slice
	signoff run signoff/heron_pxc.toml --early $(TOP)/synth.v --out $(SIGNOFF_OUT)/early-heron_pxc

# The pin order, pin file and bump cases read the top's floorplan and grid,
# which take under a minute after the top's synthesis that ci-early needs.
ci-physical: ci-flow check-floorplan-case ci-early pin-order-case pin-file-case bump-sources-case

ci:
	scripts/ci.sh

# ---------------------------------------------------------------- sign-off

# Every level from a clean checkout to GDS, the sign-off command on each
# and the project's own checks, each step in a make of its own. Each step
# runs even when an earlier one fails, unless it needs a level whose build
# failed, and the target fails if any step did, naming them.
#
# Two lanes run side by side at most, and each pair sums to the 15 cores:
# the slice's build alone, then the top's build beside the slice's sign-off
# run, then the top's sign-off run beside the project's checks.
SLICE_BUILD_THREADS ?= 15
TOP_BUILD_THREADS   ?= 11
SLICE_SIGNOFF_JOBS  ?= 4
TOP_SIGNOFF_JOBS    ?= 11
CHECK_THREADS       ?= 4

# The lanes' makes are named by another variable so that make -n does not
# start them.
SUBMAKE := $(MAKE)

signoff:
	SIGNOFF_STEPS_DIR=$(BUILD)/signoff_steps SUBMAKE="$(SUBMAKE)" BUILD=$(BUILD) \
	    SLICE_BUILD_THREADS=$(SLICE_BUILD_THREADS) TOP_BUILD_THREADS=$(TOP_BUILD_THREADS) \
	    SLICE_SIGNOFF_JOBS=$(SLICE_SIGNOFF_JOBS) TOP_SIGNOFF_JOBS=$(TOP_SIGNOFF_JOBS) \
	    CHECK_THREADS=$(CHECK_THREADS) scripts/signoff_lanes.sh

signoff-slice: slice
	signoff run signoff/heron_slice.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/heron_slice

signoff-top: slice top
	signoff run signoff/heron_pxc.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/heron_pxc

# ---------------------------------------------------------------- pictures

images: $(SLICE)/3_place.png $(TOP)/3_place.png $(SLICE)/final.png $(TOP)/final.png \
        $(TOP)/5_grt_congestion.png

# The picture is drawn without a display by Qt's offscreen platform.
%/3_place.png: %/3_place.odb flow/image.tcl
	ODB=$< PNG=$@ QT_QPA_PLATFORM=offscreen $(CHECK_RUN) flow/image.tcl > $*/logs/image.log

%/final.png: %/final.odb flow/image.tcl
	ODB=$< PNG=$@ QT_QPA_PLATFORM=offscreen $(CHECK_RUN) flow/image.tcl > $*/logs/image_final.log

# The map is drawn from the router's guides. They carry no database units,
# so these are read from the tech LEF that every database is built on.
%/5_grt_congestion.png: %/5_grt.odb scripts/heat_map.py
	$(PYTHON_EXE) scripts/heat_map.py $*/5_grt.guide $*/logs/5_grt.log $@ \
	    --dbu-per-micron $$(awk '/DATABASE MICRONS/ {print $$3}' $(word 1,$(KIT_LEFS))) \
	    | tee $*/reports/5_grt_guide_usage.rpt

# ---------------------------------------------------------------- protocol models

include model/model.mk

# ---- project checks: flat timing, clock tree and shares

.PHONY: flat-timing flat-timing-case clock-tree clock-tree-case cell-shares cell-shares-case \
        floorplan-limits-case

CHECK_OUT      ?= $(BUILD)/checks
STA_RUN         = sta -no_init -no_splash -threads $(THREADS) -exit

# Flat timing links the top's netlist with the slice's netlist in each of
# its four copies, and reads the parasitics of each level. Routed levels
# give their own netlists and extracted SPEF. FLAT_FROM=placed takes both
# from placed databases, with the placement's estimate of the wires.
FLAT_FROM      ?= routed
FLAT_OUT       ?= $(CHECK_OUT)/flat
FLAT_SLICE_ODB ?= $(SLICE)/3_place.odb
FLAT_TOP_ODB   ?= $(TOP)/3_place.odb

ifeq ($(FLAT_FROM),placed)
FLAT_PARASITICS    := estimated
FLAT_SLICE_NETLIST := $(FLAT_OUT)/heron_slice.v
FLAT_SLICE_SPEF    := $(FLAT_OUT)/heron_slice.spef
FLAT_TOP_NETLIST   := $(FLAT_OUT)/heron_pxc.v
FLAT_TOP_SPEF      := $(FLAT_OUT)/heron_pxc.spef
else
FLAT_PARASITICS    := extracted
FLAT_SLICE_NETLIST := $(SLICE)/final.v
FLAT_SLICE_SPEF    := $(SLICE)/final.spef
FLAT_TOP_NETLIST   := $(TOP)/final.v
FLAT_TOP_SPEF      := $(TOP)/final.spef
endif

$(FLAT_OUT)/heron_slice.v $(FLAT_OUT)/heron_slice.spef &: $(FLAT_SLICE_ODB) scripts/flat_timing_estimate.tcl
	mkdir -p $(@D)
	DESIGN=heron_slice OUT=$(<D) ODB=$< NETLIST=$(FLAT_OUT)/heron_slice.v SPEF=$(FLAT_OUT)/heron_slice.spef \
	    $(CHECK_RUN) scripts/flat_timing_estimate.tcl > $(FLAT_OUT)/heron_slice_estimate.log

$(FLAT_OUT)/heron_pxc.v $(FLAT_OUT)/heron_pxc.spef &: $(FLAT_TOP_ODB) scripts/flat_timing_estimate.tcl
	mkdir -p $(@D)
	DESIGN=heron_pxc OUT=$(<D) ODB=$< NETLIST=$(FLAT_OUT)/heron_pxc.v SPEF=$(FLAT_OUT)/heron_pxc.spef \
	    $(CHECK_RUN) scripts/flat_timing_estimate.tcl > $(FLAT_OUT)/heron_pxc_estimate.log

# Inputs of every flat check
FLAT_LEVELS     = PARASITICS=$(FLAT_PARASITICS) SDC=flow/heron_pxc.func.sdc \
                  TOP_DESIGN=heron_pxc TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
                  SLICE_DESIGN=heron_slice SLICE_NETLIST=$(FLAT_SLICE_NETLIST) SLICE_SPEF=$(FLAT_SLICE_SPEF)

# Setup at SS and hold at FF, each corner in a session of its own. Both
# run, and either failing fails the target.
flat-timing: $(FLAT_SLICE_NETLIST) $(FLAT_SLICE_SPEF) $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) \
             scripts/flat_timing.tcl scripts/flat_load.tcl flow/heron_pxc.func.sdc
	mkdir -p $(FLAT_OUT)
	status=0; \
	for corner in SS FF; do \
	    CORNER=$$corner OUT=$(FLAT_OUT) $(FLAT_LEVELS) \
	        $(STA_RUN) scripts/flat_timing.tcl 2>&1 | tee $(FLAT_OUT)/flat_$$corner.log || status=1; \
	done; \
	exit $$status

# The case's boundary path misses setup only with both levels' wires
# joined, and a slice SPEF that is not there must stop the check.
FLAT_CASE      := tests/cases/flat_boundary
FLAT_CASE_RUN   = CORNER=SS OUT=$(FLAT_OUT)/case PARASITICS=extracted SDC=$(FLAT_CASE)/func.sdc \
                  TOP_DESIGN=flat_boundary_top TOP_NETLIST=$(FLAT_CASE)/top.v TOP_SPEF=$(FLAT_CASE)/top.spef \
                  SLICE_DESIGN=flat_boundary_slice SLICE_NETLIST=$(FLAT_CASE)/slice.v

flat-timing-case:
	mkdir -p $(FLAT_OUT)/case
	! $(FLAT_CASE_RUN) SLICE_SPEF=$(FLAT_CASE)/slice.spef $(STA_RUN) scripts/flat_timing.tcl 2>&1 \
	    | tee $(FLAT_OUT)/case/boundary.log
	grep -q "^FAIL  setup top to slice" $(FLAT_OUT)/case/boundary.log
	! $(FLAT_CASE_RUN) SLICE_SPEF=$(FLAT_CASE)/absent.spef $(STA_RUN) scripts/flat_timing.tcl 2>&1 \
	    | tee $(FLAT_OUT)/case/absent.log
	grep -q "^FAIL  flat_setup_SS .*cannot read" $(FLAT_OUT)/case/absent.log

# Clock arrival, skew and slew of the same flat levels, each corner in a
# session of its own. All corners run, and any failing fails the target.
# The boundary skew budget is read from the slice SDC. Placed levels have
# no tree yet, so the check fails on them.
CLOCK_TREE_OUT     ?= $(CHECK_OUT)/clock_tree
CLOCK_TREE_CORNERS ?= SS TT FF

clock-tree: $(FLAT_SLICE_NETLIST) $(FLAT_SLICE_SPEF) $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) \
            scripts/clock_tree.tcl scripts/flat_load.tcl flow/heron_pxc.func.sdc flow/heron_slice.func.sdc
	mkdir -p $(CLOCK_TREE_OUT)
	status=0; \
	for corner in $(CLOCK_TREE_CORNERS); do \
	    CORNER=$$corner OUT=$(CLOCK_TREE_OUT) SLICE_SDC=flow/heron_slice.func.sdc $(FLAT_LEVELS) \
	        $(STA_RUN) scripts/clock_tree.tcl 2>&1 | tee $(CLOCK_TREE_OUT)/clock_tree_$$corner.log || status=1; \
	done; \
	exit $$status

# The case passes with its own slice parasitics and two facing registers,
# and must fail with a slice clock about 200 ps late, with a slice SPEF that
# is not there, and with a slice SDC that holds no boundary budget.
CLOCK_CASE      := tests/cases/clock_boundary
CLOCK_CASE_RUN   = CORNER=SS OUT=$(CLOCK_TREE_OUT)/case PARASITICS=extracted SDC=$(CLOCK_CASE)/func.sdc \
                   TOP_DESIGN=clock_boundary_top TOP_NETLIST=$(CLOCK_CASE)/top.v TOP_SPEF=$(CLOCK_CASE)/top.spef \
                   SLICE_DESIGN=clock_boundary_slice SLICE_NETLIST=$(CLOCK_CASE)/slice.v

clock-tree-case:
	mkdir -p $(CLOCK_TREE_OUT)/case
	$(CLOCK_CASE_RUN) SLICE_SDC=flow/heron_slice.func.sdc SLICE_SPEF=$(CLOCK_CASE)/slice.spef \
	    $(STA_RUN) scripts/clock_tree.tcl 2>&1 | tee $(CLOCK_TREE_OUT)/case/balanced.log
	grep -q "^PASS  boundary u_slice0 clk .*facing top registers: 2$$" $(CLOCK_TREE_OUT)/case/balanced.log
	! $(CLOCK_CASE_RUN) SLICE_SDC=flow/heron_slice.func.sdc SLICE_SPEF=$(CLOCK_CASE)/slice_late.spef \
	    $(STA_RUN) scripts/clock_tree.tcl 2>&1 | tee $(CLOCK_TREE_OUT)/case/late.log
	grep -q "^FAIL  boundary u_slice0 clk" $(CLOCK_TREE_OUT)/case/late.log
	! $(CLOCK_CASE_RUN) SLICE_SDC=flow/heron_slice.func.sdc SLICE_SPEF=$(CLOCK_CASE)/absent.spef \
	    $(STA_RUN) scripts/clock_tree.tcl 2>&1 | tee $(CLOCK_TREE_OUT)/case/absent.log
	grep -q "^FAIL  clock_tree_SS .*cannot read" $(CLOCK_TREE_OUT)/case/absent.log
	! $(CLOCK_CASE_RUN) SLICE_SDC=$(CLOCK_CASE)/func.sdc SLICE_SPEF=$(CLOCK_CASE)/slice.spef \
	    $(STA_RUN) scripts/clock_tree.tcl 2>&1 | tee $(CLOCK_TREE_OUT)/case/budget.log
	grep -q "^FAIL  clock_tree_SS .*clock periods" $(CLOCK_TREE_OUT)/case/budget.log

# SLVT share and gated flops of each placed or routed level.
SHARES_ODBS    ?= $(SLICE)/3_place.odb $(TOP)/3_place.odb

cell-shares: $(SHARES_ODBS) scripts/cell_shares.tcl
	mkdir -p $(CHECK_OUT)
	status=0; \
	for odb in $(SHARES_ODBS); do \
	    level=$$(basename $$(dirname $$odb)); \
	    ODB=$$odb $(CHECK_RUN) scripts/cell_shares.tcl 2>&1 | tee $(CHECK_OUT)/cell_shares_$$level.log || status=1; \
	done; \
	exit $$status

# The case netlist is over the SLVT share, under the gated share, holds a
# scan flop and has a synchronizer behind a clock gate.
cell-shares-case:
	mkdir -p $(CHECK_OUT)
	! NETLIST=tests/cases/shares_slvt_ungated.v DESIGN=shares_slvt_ungated OUT=$(CHECK_OUT) \
	    $(CHECK_RUN) scripts/cell_shares.tcl 2>&1 | tee $(CHECK_OUT)/cell_shares_case.log
	grep -q "^FAIL  slvt" $(CHECK_OUT)/cell_shares_case.log
	grep -q "^FAIL  gated .* 1 scan flops" $(CHECK_OUT)/cell_shares_case.log
	grep -q "^FAIL  synchronizers" $(CHECK_OUT)/cell_shares_case.log

# The case moves the slice's west SRAM column off the core edge, leaving a
# 15 um channel without cells, and its targets ask for 70% utilization, so
# the check must fail on both.
FLOORPLAN_CASE_ODB ?= $(SLICE)/3_place.odb

floorplan-limits-case: $(FLOORPLAN_CASE_ODB)
	mkdir -p $(CHECK_OUT)
	ODB=$< CASE_ODB=$(CHECK_OUT)/slice_dead_channel.odb $(CHECK_RUN) \
	    tests/cases/floorplan_slice_dead_channel.tcl > $(CHECK_OUT)/slice_dead_channel.log
	! ODB=$(CHECK_OUT)/slice_dead_channel.odb TARGETS=tests/cases/floorplan_slice_dense.tcl \
	    $(CHECK_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(CHECK_OUT)/floorplan_limits_case.log
	grep -q "^FAIL  utilization" $(CHECK_OUT)/floorplan_limits_case.log
	grep -q "^FAIL  channels" $(CHECK_OUT)/floorplan_limits_case.log

# ---- project checks: scan and reset simulation

.PHONY: scan-shift scan-shift-slice scan-shift-top scan-shift-case \
        fourstate fourstate-slice fourstate-top fourstate-case

SIM_DIR      := $(BUILD)/sim
SIM_CELLS    := $(SIM_DIR)/cells.v
SIM_LIBS     := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
                  $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*)))

# Cell models come from the kit's Liberty at run time. The clock gate has
# no function there and is taken from tb/models with the SRAM models.
$(SIM_CELLS): $(SIM_LIBS)
	mkdir -p $(@D)
	yosys -q -l $(SIM_DIR)/cells.log \
	    -p "$(foreach lib,$(SIM_LIBS),read_liberty -ignore_miss_func $(lib);) opt_clean -purge; write_verilog -noattr $@"

# The chains are flushed on the netlists of the placed databases, or on
# the routed levels' final.v with SCAN_FROM=routed. The top's run links the
# slice's netlist into each of its four copies.
SCAN_FROM         ?= placed
SCAN_SIMULATOR    ?= icarus
SCAN_SLICE_ODB    ?= $(SLICE)/3_place.odb
SCAN_TOP_ODB      ?= $(TOP)/3_place.odb

# The tree stage orders the chains again, so a placed netlist takes the
# placement's own list.
ifeq ($(SCAN_FROM),routed)
SCAN_SLICE_NETLIST := $(SLICE)/final.v
SCAN_TOP_NETLIST   := $(TOP)/final.v
SCAN_SLICE_CHAINS  ?= $(SLICE)/reports/scan_chains.txt
SCAN_TOP_CHAINS    ?= $(TOP)/reports/scan_chains.txt
else
SCAN_SLICE_NETLIST := $(SIM_DIR)/heron_slice_3_place.v
SCAN_TOP_NETLIST   := $(SIM_DIR)/heron_pxc_3_place.v
SCAN_SLICE_CHAINS  ?= $(SLICE)/reports/scan_chains_3_place.txt
SCAN_TOP_CHAINS    ?= $(TOP)/reports/scan_chains_3_place.txt
endif

WRITE_NETLIST = mkdir -p $(@D) && \
                openroad -no_init -no_splash -exit <(echo "read_db $<; write_verilog $@") > $(@:.v=.log)

$(SIM_DIR)/heron_slice_3_place.v: $(SCAN_SLICE_ODB)
	$(WRITE_NETLIST)

$(SIM_DIR)/heron_pxc_3_place.v: $(SCAN_TOP_ODB)
	$(WRITE_NETLIST)

SCAN_RUN = CELLS=$(SIM_CELLS) SIMULATOR=$(SCAN_SIMULATOR) THREADS=$(THREADS) tclsh scripts/scan_shift.tcl

scan-shift: scan-shift-slice scan-shift-top

scan-shift-slice: $(SIM_CELLS) $(SCAN_SLICE_NETLIST) $(SCAN_SLICE_CHAINS)
	DESIGN=heron_slice NETLIST=$(SCAN_SLICE_NETLIST) CHAINS=$(SCAN_SLICE_CHAINS) \
	    OUT=$(SLICE)/scan_shift $(SCAN_RUN)

scan-shift-top: $(SIM_CELLS) $(SCAN_TOP_NETLIST) $(SCAN_TOP_CHAINS) $(SCAN_SLICE_NETLIST) $(SCAN_SLICE_CHAINS)
	DESIGN=heron_pxc NETLIST=$(SCAN_TOP_NETLIST) CHAINS=$(SCAN_TOP_CHAINS) \
	    SLICE_NETLIST=$(SCAN_SLICE_NETLIST) SLICE_CHAINS=$(SCAN_SLICE_CHAINS) \
	    OUT=$(TOP)/scan_shift $(SCAN_RUN)

# The two-chain case must pass as written. With an inverter inside chain 0,
# or with a flop left out of its list, chain 0 must fail.
SCAN_CASE = DESIGN=scan_case OUT=$(SIM_DIR)/cases/$(1) NETLIST=tests/cases/$(2) CHAINS=tests/cases/$(3) $(SCAN_RUN)

scan-shift-case: $(SIM_CELLS)
	$(call SCAN_CASE,scan_good,scan_two_chains.v,scan_two_chains.txt)
	! $(call SCAN_CASE,scan_inverted,scan_two_chains_inverted.v,scan_two_chains.txt)
	grep -Eq "^0 +scan_case +clk +5 +5 +no +FAIL" $(SIM_DIR)/cases/scan_inverted/scan_shift.rpt
	! $(call SCAN_CASE,scan_short,scan_two_chains.v,scan_two_chains_short.txt)
	grep -Eq "^0 +scan_case +clk +4 +5 +yes +FAIL" $(SIM_DIR)/cases/scan_short/scan_shift.rpt
	grep -q "^FAIL  scan flop core_q_reg\[2\] is on no chain" $(SIM_DIR)/cases/scan_short/scan_shift.rpt

# The reset simulation runs on the synthesized netlists.
FOURSTATE_SLICE_NETLIST ?= $(SLICE)/synth.v
FOURSTATE_TOP_NETLIST   ?= $(TOP)/synth.v

FOURSTATE_RUN = CELLS=$(SIM_CELLS) tclsh scripts/fourstate.tcl

fourstate: fourstate-slice fourstate-top

fourstate-slice: $(SIM_CELLS) $(FOURSTATE_SLICE_NETLIST)
	DESIGN=heron_slice NETLIST=$(FOURSTATE_SLICE_NETLIST) OUT=$(SLICE)/fourstate $(FOURSTATE_RUN)

fourstate-top: $(SIM_CELLS) $(FOURSTATE_TOP_NETLIST) $(FOURSTATE_SLICE_NETLIST)
	DESIGN=heron_pxc NETLIST=$(FOURSTATE_TOP_NETLIST) SLICE_NETLIST=$(FOURSTATE_SLICE_NETLIST) \
	    OUT=$(TOP)/fourstate $(FOURSTATE_RUN)

# The case's ready flop has no reset, so the check must fail on it alone.
# Its read data has no reset either, which is allowed while csr_ack is low.
fourstate-case: $(SIM_CELLS)
	! DESIGN=fourstate_case NETLIST=tests/cases/fourstate_unreset_ready.v \
	    OUT=$(SIM_DIR)/cases/fourstate_unreset_ready $(FOURSTATE_RUN)
	grep -Eq "^out_ready .* FAIL$$" $(SIM_DIR)/cases/fourstate_unreset_ready/fourstate.rpt
	grep -Eq "^csr_rdata .* unknown only while csr_ack low$$" $(SIM_DIR)/cases/fourstate_unreset_ready/fourstate.rpt
	grep -q "^FOURSTATE FAIL  failures: 1$$" $(SIM_DIR)/cases/fourstate_unreset_ready/fourstate.rpt

# ---- project checks: power and SRAM enables

.PHONY: power power-case sram-enables sram-enables-case

POWER_DIR        ?= $(BUILD)/power
ENABLES_DIR      ?= $(BUILD)/sram_enables
BENCH_FILES      := $(shell jq -r '.bench.files[]' designs/heron_pxc.json)
HARNESS_FILES    := scripts/power/heron_harness_pkg.sv $(wildcard tb/models/*.sv) $(BENCH_FILES) \
                    scripts/power/heron_sram_probe.sv scripts/power/heron_harness.sv
VERILATE         := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                    -j $(THREADS) --top-module heron_harness -o harness

# The routed netlists and their SPEF are taken once they exist, else the
# synthesized netlists with pin loads alone. POWER_WINDOWS names a file of
# FIGURE lines that replaces the run's own phase windows.
POWER_SLICE_NETLIST ?= $(firstword $(wildcard $(SLICE)/final.v) $(SLICE)/synth.v)
POWER_TOP_NETLIST   ?= $(firstword $(wildcard $(TOP)/final.v) $(TOP)/synth.v)
POWER_SLICE_SPEF    ?= $(if $(filter %/final.v,$(POWER_SLICE_NETLIST)),$(wildcard $(SLICE)/final.spef))
POWER_TOP_SPEF      ?= $(if $(filter %/final.v,$(POWER_TOP_NETLIST)),$(wildcard $(TOP)/final.spef))
POWER_WINDOWS       ?=

POWER_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
                $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*)))

# Cell models come from the kit's Liberty. The clock gate has no function
# there and is taken from tb/models.
$(POWER_DIR)/cells.v: $(POWER_LIBS)
	mkdir -p $(@D)
	yosys -q -l $(@D)/cells.log \
	    -p "$(foreach lib,$(POWER_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

# The gate-level build traces every net, underscored names included. Its
# C++ is compiled without optimization, because the runs take seconds and
# the compile most of the time.
$(POWER_DIR)/sim/harness: $(POWER_DIR)/cells.v $(POWER_SLICE_NETLIST) $(POWER_TOP_NETLIST) $(HARNESS_FILES)
	mkdir -p $(@D)
	$(VERILATE) --trace --trace-underscore -MAKEFLAGS OPT_FAST=-O0 --Mdir $(@D) \
	    $(RTL_DIR)/heron_pkg.sv $(POWER_DIR)/cells.v \
	    $(POWER_SLICE_NETLIST) $(POWER_TOP_NETLIST) $(HARNESS_FILES) > $(@D)/build.log 2>&1

power: $(POWER_DIR)/sim/harness
	POWER_DIR=$(POWER_DIR) HARNESS=$< THREADS=$(THREADS) POWER_WINDOWS=$(POWER_WINDOWS) \
	    SLICE_NETLIST=$(POWER_SLICE_NETLIST) TOP_NETLIST=$(POWER_TOP_NETLIST) \
	    SLICE_SPEF=$(POWER_SLICE_SPEF) TOP_SPEF=$(POWER_TOP_SPEF) scripts/power.sh

# The case's idle window draws 28% of the full-load power in the top, so
# the check must fail on the idle ratio alone.
power-case:
	mkdir -p $(POWER_DIR)
	! tclsh scripts/power/power_report.tcl 1000 none tests/cases/power_idle_high 2>&1 \
	    | tee $(POWER_DIR)/case.log
	grep -q "^FAIL  idle/full .* top 28.0%" $(POWER_DIR)/case.log
	grep -q "^PASS  quarter/full" $(POWER_DIR)/case.log

# Hits are taken from the slices' launches in the RTL, so the enables of
# each are known by their edges.
$(ENABLES_DIR)/sim/harness: $(RTL_FILES) $(HARNESS_FILES) scripts/power/heron_launch_probe.sv
	mkdir -p $(@D)
	$(VERILATE) --assert --Mdir $(@D) $(shell jq -r '.files[]' designs/heron_pxc.json) \
	    $(HARNESS_FILES) scripts/power/heron_launch_probe.sv > $(@D)/build.log 2>&1

sram-enables: $(ENABLES_DIR)/sim/harness
	for run in workload basic; do \
	    $< +test=$$run +period_ns=1 +trace=$(ENABLES_DIR)/$$run.trace > $(ENABLES_DIR)/$$run.log 2>&1 & \
	done; wait
	tclsh scripts/sram_enables.tcl 1000 $(foreach run,workload basic,$(ENABLES_DIR)/$(run).trace $(ENABLES_DIR)/$(run).log) \
	    | tee $(ENABLES_DIR)/report.txt

# The case's trace has one hit that enables three data SRAMs, a follower
# that reads and one enable in the idle window.
sram-enables-case:
	mkdir -p $(ENABLES_DIR)
	! tclsh scripts/sram_enables.tcl 1000 tests/cases/sram_enables_bad.trace tests/cases/sram_enables_bad.log 2>&1 \
	    | tee $(ENABLES_DIR)/case.log
	grep -q "^FAIL  SRAMs per hit " $(ENABLES_DIR)/case.log
	grep -q "^FAIL  follower reads " $(ENABLES_DIR)/case.log
	grep -q "^FAIL  idle window " $(ENABLES_DIR)/case.log

# ---- project checks: fill error against a replaying entry

.PHONY: replay-error replay-error-frozen ci-replay

REPLAY_DIR    ?= $(BUILD)/replay_error
REPLAY_TB     := tests/heron_replay_error_tb.sv
REPLAY_MODELS := tb/models/fakeram7_64x28.sv tb/models/fakeram_256x64.sv tb/models/ICG_ASAP7_75t.sv
REPLAY_FIX    := tests/cases/replay_error_fix.patch
REPLAY_BUILD   = verilator --binary --timing --timescale 1ns/1ps --assert -Wno-fatal -Wno-lint -Wno-style \
                 -j $(THREADS) --top-module heron_replay_error_tb -o replay_error --Mdir $(@D) \
                 $(1)/heron_pkg.sv $(filter-out %/heron_pkg.sv,$(addprefix $(1)/,$(notdir $(SLICE_RTL)))) \
                 $(REPLAY_MODELS) $(REPLAY_TB) > $(@D)/build.log 2>&1
REPLAY_RUN     = $< 2>&1 | tee $(<D)/replay_error.log && grep -q "^REPLAY-ERROR PASS" $(<D)/replay_error.log

# The slice alone, with the SRAM and clock gate models.
$(REPLAY_DIR)/sim/replay_error: $(SLICE_RTL) $(REPLAY_TB) $(REPLAY_MODELS)
	mkdir -p $(@D)
	$(call REPLAY_BUILD,$(RTL_DIR))

replay-error: $(REPLAY_DIR)/sim/replay_error
	$(REPLAY_RUN)

# The fix of the pending queue is taken out again on a copy of the slice
# RTL, which restores the frozen RTL's miss.
$(REPLAY_DIR)/frozen/sim/replay_error: $(SLICE_RTL) $(REPLAY_FIX) $(REPLAY_TB) $(REPLAY_MODELS)
	rm -rf $(REPLAY_DIR)/frozen/rtl
	mkdir -p $(REPLAY_DIR)/frozen/rtl $(@D)
	cp $(SLICE_RTL) $(REPLAY_DIR)/frozen/rtl
	patch -s -R -p1 -d $(REPLAY_DIR)/frozen < $(REPLAY_FIX)
	$(call REPLAY_BUILD,$(REPLAY_DIR)/frozen/rtl)

replay-error-frozen: $(REPLAY_DIR)/frozen/sim/replay_error
	$(REPLAY_RUN)

# ---- project checks: fill error against a new request held in S2

.PHONY: fill-error-s2 fill-error-s2-frozen

FILL_S2_DIR   ?= $(BUILD)/fill_error_s2
FILL_S2_TB    := tests/heron_fill_error_s2_tb.sv
FILL_S2_FIX   := tests/cases/fill_error_s2_fix.patch
FILL_S2_BUILD  = verilator --binary --timing --timescale 1ns/1ps --assert -Wno-fatal -Wno-lint -Wno-style \
                 -j $(THREADS) --top-module heron_fill_error_s2_tb -o fill_error_s2 --Mdir $(@D) \
                 $(1)/heron_pkg.sv $(filter-out %/heron_pkg.sv,$(addprefix $(1)/,$(notdir $(SLICE_RTL)))) \
                 $(REPLAY_MODELS) $(FILL_S2_TB) > $(@D)/build.log 2>&1
FILL_S2_RUN    = $< 2>&1 | tee $(<D)/fill_error_s2.log && grep -q "^FILL-ERROR-S2 PASS" $(<D)/fill_error_s2.log

$(FILL_S2_DIR)/sim/fill_error_s2: $(SLICE_RTL) $(FILL_S2_TB) $(REPLAY_MODELS)
	mkdir -p $(@D)
	$(call FILL_S2_BUILD,$(RTL_DIR))

fill-error-s2: $(FILL_S2_DIR)/sim/fill_error_s2
	$(FILL_S2_RUN)

# The S2 fix of the pending queue is taken out again on a copy of the slice
# RTL, which restores the miss.
$(FILL_S2_DIR)/frozen/sim/fill_error_s2: $(SLICE_RTL) $(FILL_S2_FIX) $(FILL_S2_TB) $(REPLAY_MODELS)
	rm -rf $(FILL_S2_DIR)/frozen/rtl
	mkdir -p $(FILL_S2_DIR)/frozen/rtl $(@D)
	cp $(SLICE_RTL) $(FILL_S2_DIR)/frozen/rtl
	patch -s -R -p1 -d $(FILL_S2_DIR)/frozen < $(FILL_S2_FIX)
	$(call FILL_S2_BUILD,$(FILL_S2_DIR)/frozen/rtl)

fill-error-s2-frozen: $(FILL_S2_DIR)/frozen/sim/fill_error_s2
	$(FILL_S2_RUN)

# CI requires each test to pass on the RTL and to fail on the pending
# queue without its fix, with the error that it was written for.
ci-replay:
	mkdir -p $(REPLAY_DIR) $(FILL_S2_DIR)
	$(MAKE) --no-print-directory replay-error > $(REPLAY_DIR)/ci.log 2>&1
	! $(MAKE) --no-print-directory replay-error-frozen > $(REPLAY_DIR)/ci_frozen.log 2>&1
	grep -q "got status OK, expected DATA_ERR" $(REPLAY_DIR)/frozen/sim/replay_error.log
	@echo "PASS  replay-error passes on the RTL and fails on the frozen pending queue"
	$(MAKE) --no-print-directory fill-error-s2 > $(FILL_S2_DIR)/ci.log 2>&1
	! $(MAKE) --no-print-directory fill-error-s2-frozen > $(FILL_S2_DIR)/ci_frozen.log 2>&1
	grep -q "^FAIL  run 2: B (tag 0x011, line 0x00000040c) got status OK, expected DATA_ERR" \
	    $(FILL_S2_DIR)/frozen/sim/fill_error_s2.log
	@echo "PASS  fill-error-s2 passes on the RTL and fails without the pending queue's S2 fix"

# ---------------------------------------------------------------- clean

clean-flow:
	rm -rf $(SLICE) $(TOP) $(LIB_DIR)

# ---- pin file

.PHONY: pin-file pin-positions pin-order-case pin-file-case

PIN_ORDER      := flow/heron_pxc.pin_order.txt
PIN_FILE       := flow/heron_pxc.pins.txt

# The top's south-edge order is written from the ports of its synthesized
# netlist and committed. A south port that the order misses, or a name in
# it that is no port, stops the generator. The pin file for hand-off is then
# written from the floorplan placed in that order, which the make of its
# own rebuilds first when the order has changed.
pin-file: $(TOP)/synth.v scripts/pin_file.tcl flow/heron_pxc.targets.tcl
	tclsh scripts/pin_file.tcl $< $(PIN_ORDER)
	$(MAKE) --no-print-directory pin-positions

pin-positions: $(TOP)/1_floorplan.odb scripts/pin_positions.tcl
	ODB=$< OUT=$(PIN_FILE) $(CHECK_RUN) scripts/pin_positions.tcl

$(TOP)/1_floorplan.sha256 $(TOP)/3_place.sha256: $(PIN_ORDER)

# The case file swaps the h2d_data_data lanes of bytes 0 and 1, so the
# check must fail on the order of the top's pins.
pin-order-case: $(TOP)/1_floorplan.odb
	mkdir -p $(CHECK_OUT)
	! ODB=$< TARGETS=flow/heron_pxc.targets.tcl PIN_ORDER=tests/cases/pin_order_swapped_lanes.txt \
	    PIN_FILE=$(PIN_FILE) $(CHECK_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(CHECK_OUT)/pin_order_case.log
	grep -q "^FAIL  pin_order .* out of order: 2 " $(CHECK_OUT)/pin_order_case.log

# The floorplan fails other checks before placement, so only the pin file's
# line is judged. The committed pin file must pass. The case file swaps the
# positions of eng0_req_addr[0] and eng0_req_addr[1], puts scan_en on M4
# and leaves out clk, so the check must fail on each.
pin-file-case: $(TOP)/1_floorplan.odb
	mkdir -p $(CHECK_OUT)
	ODB=$< TARGETS=flow/heron_pxc.targets.tcl PIN_FILE=$(PIN_FILE) \
	    $(CHECK_RUN) scripts/check_floorplan.tcl > $(CHECK_OUT)/pin_file_good.log 2>&1 || true
	grep "pin_file" $(CHECK_OUT)/pin_file_good.log
	grep -q "^PASS  pin_file " $(CHECK_OUT)/pin_file_good.log
	! ODB=$< TARGETS=flow/heron_pxc.targets.tcl PIN_FILE=tests/cases/pin_file_faults.txt \
	    $(CHECK_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(CHECK_OUT)/pin_file_case.log
	grep -q "^FAIL  pin_file .* missing from the file: 1 clk;" $(CHECK_OUT)/pin_file_case.log
	grep -q "^FAIL  pin_file .* other layer: 1 {scan_en M5, file M4};" $(CHECK_OUT)/pin_file_case.log
	grep -q "^FAIL  pin_file .* moved: 2 [^;]*eng0_req_addr\[0\] at" $(CHECK_OUT)/pin_file_case.log
	grep -q "^FAIL  pin_file .* moved: 2 [^;]*eng0_req_addr\[1\] at" $(CHECK_OUT)/pin_file_case.log

# ---- bump sources and IR map

.PHONY: bump-sources bump-sources-case ir-map ir-map-case

BUMP_SOURCES := signoff/heron_pxc.bumps.toml
IR_LEVEL     ?= heron_pxc
IR_DIR       := $(SIGNOFF_OUT)/$(IR_LEVEL)/ir
IR_MAP_DIR   ?= $(BUILD)/$(IR_LEVEL)

# Signoff's power corner is the typical one, so the rails sit at 0.70 V.
IR_SUPPLY_V  ?= 0.70

# The feed points under the top's pads are committed, and written again
# whenever the grid is rebuilt, so that sign-off never reads stale points.
bump-sources: $(BUMP_SOURCES)

$(BUMP_SOURCES): $(TOP)/2_pdn.odb scripts/bump_sources.tcl
	ODB=$< OUT=$@ $(CHECK_RUN) scripts/bump_sources.tcl

signoff-top: $(BUMP_SOURCES)

# One case puts a pad of 2 um between two VDD straps and the other has no VSS pad, so
# the generator must stop on each.
bump-sources-case: $(TOP)/2_pdn.odb
	mkdir -p $(CHECK_OUT)
	! ODB=$< BUMPS=tests/cases/bumps_off_straps.txt OUT=$(CHECK_OUT)/bumps_off_straps.toml \
	    $(CHECK_RUN) scripts/bump_sources.tcl 2>&1 | tee $(CHECK_OUT)/bumps_off_straps.log
	grep -q "no M9 strap of VDD under the VDD pad at (255.355, 126.335)" $(CHECK_OUT)/bumps_off_straps.log
	! ODB=$< BUMPS=tests/cases/bumps_no_ground.txt OUT=$(CHECK_OUT)/bumps_no_ground.toml \
	    $(CHECK_RUN) scripts/bump_sources.tcl 2>&1 | tee $(CHECK_OUT)/bumps_no_ground.log
	grep -q "supply net VSS has no bump" $(CHECK_OUT)/bumps_no_ground.log

# One map a rail from a level's last sign-off run. The slice is fed over
# its straps, so only the top's map marks bumps.
IR_TABLES  := $(wildcard $(IR_DIR)/*.voltage.csv)
IR_SOURCES := $(if $(filter heron_pxc,$(IR_LEVEL)),--sources $(BUMP_SOURCES))

ir-map:
	test -n "$(IR_TABLES)" || { echo "ir-map: no voltage table in $(IR_DIR)"; exit 1; }
	status=0; \
	for table in $(IR_TABLES); do \
	    net=$$(basename $$table .voltage.csv); \
	    $(PYTHON_EXE) scripts/ir_map.py $$table $(IR_MAP_DIR)/ir_$$net.png --supply $(IR_SUPPLY_V) \
	        $(IR_SOURCES) --net $$net || status=1; \
	done; \
	exit $$status

# The small table must give its known worst pin. A row without its voltage,
# and a current table in place of the voltages, must stop the map.
IR_CASE := tests/cases/ir_map

ir-map-case:
	mkdir -p $(CHECK_OUT)
	$(PYTHON_EXE) scripts/ir_map.py $(IR_CASE)/VDD.voltage.csv $(CHECK_OUT)/ir_map_case.png --supply 0.70 \
	    --sources $(IR_CASE)/sources.toml --tile-um 5 | tee $(CHECK_OUT)/ir_map_case.log
	grep -q "worst drop 9.20 mV (1.314% of 0.7 V) at u_cell_5_0/VDD" $(CHECK_OUT)/ir_map_case.log
	! $(PYTHON_EXE) scripts/ir_map.py $(IR_CASE)/VDD.short_row.csv $(CHECK_OUT)/ir_map_short_row.png \
	    --supply 0.70 2>&1 | tee $(CHECK_OUT)/ir_map_short_row.log
	grep -q "VDD.short_row.csv:17: 5 fields" $(CHECK_OUT)/ir_map_short_row.log
	! $(PYTHON_EXE) scripts/ir_map.py $(IR_CASE)/VDD.current_columns.csv $(CHECK_OUT)/ir_map_current.png \
	    --supply 0.70 2>&1 | tee $(CHECK_OUT)/ir_map_current.log
	grep -q "unknown format" $(CHECK_OUT)/ir_map_current.log
