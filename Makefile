# ------------------------------------------------------------------------------
# Makefile
# Implementation flow of the slice and the top
# ------------------------------------------------------------------------------

PROJECT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
# Threads of the stages that run while the other level waits for them: the
# slice from detailed routing to its views, which the top's tree stage
# needs, and the top from its ECO stage to its sign-off and the project's
# checks. With make -j2, the top was placed 16 minutes into the slice's
# routing of run 56 and then waited, and the slice's sign-off ends before
# the top's ECO stage, so each of these stages has the machine to itself.
# Detailed routing differs with the thread count, so the stages that route
# hash it.
CRITICAL_CORES ?= $(NUM_CORES)
OPENROAD  ?= openroad
YOSYS     ?= yosys
SIGNOFF   ?= signoff

BUILD ?= build
SLICE := $(BUILD)/spgemm_slice
TOP   := $(BUILD)/spgemm

.PHONY: all synth floorplan place views final signoff early ci ci-slice check-floorplan check-floorplan-test \
        slice-synth slice-floorplan slice-global slice-place slice-views slice-early \
        slice-cts slice-grt slice-route slice-eco slice-final \
        top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-final top-early clean-slice clean-top FORCE

all: place

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

SLICE_RTL ?= rtl/slice
TOP_RTL   ?= rtl/top

COMMON_RTL     ?= rtl/common
COMMON_VERILOG := $(sort $(abspath $(wildcard $(COMMON_RTL)/*.v)))
SLICE_VERILOG  := $(sort $(abspath $(wildcard $(SLICE_RTL)/*.v))) $(COMMON_VERILOG)
TOP_VERILOG    := $(sort $(abspath $(wildcard $(TOP_RTL)/*.v))) $(COMMON_VERILOG)

SLICE_SDC := $(wildcard constraints/spgemm_slice*.sdc)
TOP_SDC   := $(filter-out constraints/spgemm_slice%,$(wildcard constraints/spgemm*.sdc))

# ------------------------------------------------------------------------------
# Synthesis settings
# ------------------------------------------------------------------------------

# RVT comes first, so synthesis maps the flops to RVT. The clock trees are
# built from LVT buffers (flow/cts.tcl), and the top's clock gates are swapped
# to LVT after scan (flow/spgemm/clock_gates.tcl). DFFHQx4 has no scan twin,
# so it is barred and flops map to DFFHQN.
FLOW_VT         ?= RVT LVT
# Flavours that only the ECO stage's clock trim takes, from the routed
# database on (flow/clock_vt.tcl): loaded by that stage and every stage and
# view after it, and barred from the repairs.
FLOW_CLOCK_VT   ?= SLVT
CLOCK_VT_ENV    = FLOW_CLOCK_VT="$(FLOW_CLOCK_VT)"
FLOW_SYNTH_ARGS ?=
DONT_USE        := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
VERILOG_PARAMS  ?=

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    FLOW_HOME=$(FLOW_HOME) \
    OPENROAD_EXE=$(shell command -v $(OPENROAD)) \
    YOSYS_EXE=$(shell command -v $(YOSYS)) \
    NUM_CORES=$(NUM_CORES) \
    PROJECT=$(PROJECT) \
    "DONT_USE_CELLS=$(DONT_USE)" \
    "FLOW_VT=$(FLOW_VT)" \
    "FLOW_SYNTH_ARGS=$(FLOW_SYNTH_ARGS)" \
    "VERILOG_TOP_PARAMS=$(VERILOG_PARAMS)"

# ------------------------------------------------------------------------------
# Stage runner
# ------------------------------------------------------------------------------

# A stage reruns only when the hash of its inputs changes. The hash file is
# rewritten only then, so its time stamp follows the content. Paths are
# hashed relative to the project, so a checkout in another folder keeps its
# hashes.
define hash
	@mkdir -p $(dir $@)
	@{ cd $(PROJECT) && sha256sum $(patsubst $(PROJECT)/%,%,$(1)); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A stage writes into a staging folder beside its target and moves its
# outputs into place once they are all complete, the target last
# (scripts/commit_stage.sh). A stage stopped at any moment, even by SIGKILL,
# leaves its target older than its hash, so the same make command runs it
# again. Each run starts from an empty staging folder.
staging   = $(basename $(1)).staging
stage_log = $(notdir $(basename $(1))).log

# While the stage runs, and after it fails, its log in the level's logs
# folder is a link to the staged one, which replaces the link on commit. A
# failed stage's reports stay in its staging folder.
define stage_start
	@rm -rf $(call staging,$(2))
	@mkdir -p $(call staging,$(2))/reports $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@ln -sfr $(call staging,$(2))/$(call stage_log,$(2)) $(BUILD)/$(1)/logs/$(call stage_log,$(2))
endef

define stage_commit
	@scripts/commit_stage.sh $(call staging,$(2)) $(2) $(BUILD)/$(1)
endef

# openroad session of a stage: level, script, input, output, extra
# settings, threads (NUM_CORES when not given)
define stage_run
	$(call stage_start,$(1),$(4))
	FLOW_LEVEL=$(1) FLOW_IN=$(3) FLOW_OUT=$(call staging,$(4))/$(notdir $(4)) FLOW_VT="$(FLOW_VT)" FLOW_SLICE=$(SLICE) $(5) \
	FLOW_REPORTS=$(call staging,$(4))/reports FLOW_DONT_USE="$(DONT_USE)" \
	$(OPENROAD) -no_init -exit -threads $(or $(6),$(NUM_CORES)) $(2) \
	    > $(call staging,$(4))/$(call stage_log,$(4)) 2>&1 \
	    || { tail -30 $(call staging,$(4))/$(call stage_log,$(4)); exit 1; }
	@grep -h "^flow:" $(call staging,$(4))/$(call stage_log,$(4)) || true
endef

# openroad stage, same arguments
define stage
	$(call stage_run,$(1),$(2),$(3),$(4),$(5),$(6))
	$(call stage_commit,$(1),$(4))
endef

# GDS of the final stage from its staged DEF, into the same staging folder:
# level, final database, macro views
define final_gds
	@ln -sfr $(call staging,$(2))/6_gds.log $(BUILD)/$(1)/logs/6_gds.log
	FLOW_VT="$(FLOW_VT)" $(CLOCK_VT_ENV) scripts/stream_gds.sh $(1) $(call staging,$(2))/6_final.def $(call staging,$(2))/6_final.gds $(3) \
	    > $(call staging,$(2))/6_gds.log 2>&1 || { tail -20 $(call staging,$(2))/6_gds.log; exit 1; }
endef

COMMON_TCL := flow/common.tcl

# ------------------------------------------------------------------------------
# Slice
# ------------------------------------------------------------------------------

slice-synth:     $(SLICE)/1_synth.odb
slice-floorplan: $(SLICE)/2_4_scan.odb
slice-global:    $(SLICE)/3_1_global.odb
slice-place:     $(SLICE)/3_place.odb
slice-cts:       $(SLICE)/4_cts.odb
slice-grt:       $(SLICE)/5_1_grt.odb
slice-route:     $(SLICE)/5_2_route.odb
slice-eco:       $(SLICE)/5_3_eco.odb
slice-final:     $(SLICE)/6_final.odb
slice-views:     $(SLICE)/spgemm_slice.lef $(SLICE)/spgemm_slice_ss.lib $(SLICE)/spgemm_slice_tt.lib $(SLICE)/spgemm_slice_ff.lib $(SLICE)/spgemm_slice_insertion_ss.txt

$(SLICE)/1_synth.hash: $(SLICE_VERILOG) flow/spgemm_slice/config.mk $(SLICE_SDC) FORCE
	$(call hash,$(filter-out FORCE,$^),$(FLOW_VT) $(FLOW_SYNTH_ARGS) $(DONT_USE) $(VERILOG_PARAMS))

$(SLICE)/1_synth.odb: $(SLICE)/1_synth.hash
	rm -rf $(SLICE)/orfs $(call staging,$@)
	$(ORFS) DESIGN_CONFIG=$(PROJECT)/flow/spgemm_slice/config.mk WORK_HOME=$(PROJECT)/$(SLICE)/orfs \
	    "SLICE_VERILOG=$(SLICE_VERILOG)" synth > $(SLICE)/synth.log 2>&1 || { tail -30 $(SLICE)/synth.log; exit 1; }
	mkdir -p $(call staging,$@)
	cp $(SLICE)/orfs/results/asap7/spgemm_slice/base/1_2_yosys.v $(call staging,$@)/1_synth.v
	cp $(SLICE)/orfs/results/asap7/spgemm_slice/base/1_synth.odb $(call staging,$@)/1_synth.odb
	cp $(SLICE)/orfs/reports/asap7/spgemm_slice/base/synth_stat.txt $(call staging,$@)/synth_stat.txt
	$(call stage_commit,spgemm_slice,$@)

$(SLICE)/2_1_floorplan.hash: $(SLICE)/1_synth.odb flow/spgemm_slice/floorplan.tcl $(COMMON_TCL) $(SLICE_SDC) FORCE
	$(call hash,$(filter-out FORCE,$^),$(FLOW_VT))
$(SLICE)/2_1_floorplan.odb: $(SLICE)/2_1_floorplan.hash
	$(call stage,spgemm_slice,flow/spgemm_slice/floorplan.tcl,$(SLICE)/1_synth.odb,$@)

$(SLICE)/2_2_pins.hash: $(SLICE)/2_1_floorplan.odb flow/spgemm_slice/pins.tcl flow/ports.tcl $(COMMON_TCL) FORCE
	$(call hash,$(filter-out FORCE,$^),)
$(SLICE)/2_2_pins.odb: $(SLICE)/2_2_pins.hash
	$(call stage,spgemm_slice,flow/spgemm_slice/pins.tcl,$(SLICE)/2_1_floorplan.odb,$@)

$(SLICE)/2_3_power.hash: $(SLICE)/2_2_pins.odb flow/spgemm_slice/power.tcl $(COMMON_TCL) FORCE
	$(call hash,$(filter-out FORCE,$^),)
$(SLICE)/2_3_power.odb: $(SLICE)/2_3_power.hash
	$(call stage,spgemm_slice,flow/spgemm_slice/power.tcl,$(SLICE)/2_2_pins.odb,$@)

$(SLICE)/2_4_scan.hash: $(SLICE)/2_3_power.odb flow/scan.tcl $(COMMON_TCL) FORCE
	$(call hash,$(filter-out FORCE,$^),)
$(SLICE)/2_4_scan.odb: $(SLICE)/2_4_scan.hash
	$(call stage,spgemm_slice,flow/scan.tcl,$(SLICE)/2_3_power.odb,$@)

$(SLICE)/3_1_global.hash: $(SLICE)/2_4_scan.odb flow/global_place.tcl flow/stitch.tcl $(COMMON_TCL) $(SLICE_SDC) FORCE
	$(call hash,$(filter-out FORCE,$^),$(FLOW_VT))
$(SLICE)/3_1_global.odb: $(SLICE)/3_1_global.hash
	$(call stage,spgemm_slice,flow/global_place.tcl,$(SLICE)/2_4_scan.odb,$@)

$(SLICE)/3_place.hash: $(SLICE)/3_1_global.odb flow/place.tcl flow/worst_paths.tcl $(COMMON_TCL) $(SLICE_SDC) FORCE
	$(call hash,$(filter-out FORCE,$^),$(FLOW_VT))
$(SLICE)/3_place.odb: $(SLICE)/3_place.hash
	$(call stage,spgemm_slice,flow/place.tcl,$(SLICE)/3_1_global.odb,$@)

$(SLICE)/4_cts.hash: $(SLICE)/3_place.odb flow/cts.tcl flow/corners.tcl flow/clock_pins.tcl flow/worst_paths.tcl $(COMMON_TCL) $(SLICE_SDC) FORCE
	$(call hash,$(filter-out FORCE,$^),$(FLOW_VT))
$(SLICE)/4_cts.odb: $(SLICE)/4_cts.hash
	$(call stage,spgemm_slice,flow/cts.tcl,$(SLICE)/3_place.odb,$@)

$(SLICE)/5_1_grt.hash: $(SLICE)/4_cts.odb flow/grt.tcl flow/corners.tcl flow/clock_pins.tcl $(COMMON_TCL) $(SLICE_SDC) FORCE
	$(call hash,$(filter-out FORCE,$^),$(FLOW_VT))
$(SLICE)/5_1_grt.odb: $(SLICE)/5_1_grt.hash
	$(call stage,spgemm_slice,flow/grt.tcl,$(SLICE)/4_cts.odb,$@)

$(SLICE)/5_2_route.hash: $(SLICE)/5_1_grt.odb flow/route.tcl flow/fill.tcl flow/corners.tcl $(COMMON_TCL) $(SLICE_SDC) FORCE
	$(call hash,$(filter-out FORCE,$^),$(FLOW_VT) threads $(CRITICAL_CORES))
$(SLICE)/5_2_route.odb: $(SLICE)/5_2_route.hash
	$(call stage,spgemm_slice,flow/route.tcl,$(SLICE)/5_1_grt.odb,$@,,$(CRITICAL_CORES))

$(SLICE)/5_3_eco.hash: $(SLICE)/5_2_route.odb flow/eco.tcl flow/eco_wires.tcl flow/eco_slew.tcl flow/clock_pins.tcl flow/clock_vt.tcl flow/corners.tcl flow/fill.tcl $(COMMON_TCL) $(SLICE_SDC) FORCE
	$(call hash,$(filter-out FORCE,$^),$(FLOW_VT) $(FLOW_CLOCK_VT) threads $(CRITICAL_CORES))
$(SLICE)/5_3_eco.odb: $(SLICE)/5_3_eco.hash
	$(call stage,spgemm_slice,flow/eco.tcl,$(SLICE)/5_2_route.odb,$@,FLOW_OPENROAD=$(OPENROAD) $(CLOCK_VT_ENV),$(CRITICAL_CORES))

$(SLICE)/6_final.hash: $(SLICE)/5_3_eco.odb flow/final.tcl flow/corners.tcl flow/clock_pins.tcl scripts/stream_gds.sh $(COMMON_TCL) $(SLICE_SDC) FORCE
	$(call hash,$(filter-out FORCE,$^),$(FLOW_VT) $(FLOW_CLOCK_VT))
$(SLICE)/6_final.odb: $(SLICE)/6_final.hash
	$(call stage_run,spgemm_slice,flow/final.tcl,$(SLICE)/5_3_eco.odb,$@,$(CLOCK_VT_ENV),$(CRITICAL_CORES))
	$(call final_gds,spgemm_slice,$@)
	$(call stage_commit,spgemm_slice,$@)

$(SLICE)/6_final.gds: $(SLICE)/6_final.odb ;

# Abstract and one timing view a corner, each in its own session
# The final views come from the routed slice and serve the top from its clock
# tree on, and its sign-off. Early views from the slice's global route, with
# its clock tree, let the top run from floorplan to placement meanwhile.
VIEW_DB ?= $(SLICE)/6_final.odb
SLICE_EARLY := $(SLICE)/early
SLICE_EARLY_VIEWS := $(SLICE_EARLY)/spgemm_slice.lef $(SLICE_EARLY)/spgemm_slice_ss.lib $(SLICE_EARLY)/spgemm_slice_ff.lib \
    $(SLICE_EARLY)/spgemm_slice_insertion_ss.txt

$(SLICE_EARLY)/views.hash: $(SLICE)/5_1_grt.odb flow/views.tcl $(COMMON_TCL) $(SLICE_SDC) FORCE
	$(call hash,$(filter-out FORCE,$^),$(FLOW_VT))
$(SLICE_EARLY)/spgemm_slice.lef: $(SLICE_EARLY)/views.hash
	$(call stage,spgemm_slice,flow/views.tcl,$(SLICE)/5_1_grt.odb,$@)
$(SLICE_EARLY)/spgemm_slice_ss.lib: $(SLICE_EARLY)/views.hash
	$(call stage,spgemm_slice,flow/views.tcl,$(SLICE)/5_1_grt.odb,$@,FLOW_CORNER=WC)
$(SLICE_EARLY)/spgemm_slice_ff.lib: $(SLICE_EARLY)/views.hash
	$(call stage,spgemm_slice,flow/views.tcl,$(SLICE)/5_1_grt.odb,$@,FLOW_CORNER=BC)
# The slow session writes the mean register insertion beside its model
$(SLICE_EARLY)/spgemm_slice_insertion_ss.txt: $(SLICE_EARLY)/spgemm_slice_ss.lib ;

$(SLICE)/views.hash: $(VIEW_DB) flow/views.tcl $(COMMON_TCL) $(SLICE_SDC) FORCE
	$(call hash,$(filter-out FORCE,$^),$(FLOW_VT) $(FLOW_CLOCK_VT))
$(SLICE)/spgemm_slice.lef: $(SLICE)/views.hash
	$(call stage,spgemm_slice,flow/views.tcl,$(VIEW_DB),$@,$(CLOCK_VT_ENV))
$(SLICE)/spgemm_slice_ss.lib: $(SLICE)/views.hash
	$(call stage,spgemm_slice,flow/views.tcl,$(VIEW_DB),$@,FLOW_CORNER=WC $(CLOCK_VT_ENV))
$(SLICE)/spgemm_slice_tt.lib: $(SLICE)/views.hash
	$(call stage,spgemm_slice,flow/views.tcl,$(VIEW_DB),$@,FLOW_CORNER=TC $(CLOCK_VT_ENV))
$(SLICE)/spgemm_slice_ff.lib: $(SLICE)/views.hash
	$(call stage,spgemm_slice,flow/views.tcl,$(VIEW_DB),$@,FLOW_CORNER=BC $(CLOCK_VT_ENV))
$(SLICE)/spgemm_slice_insertion_ss.txt: $(SLICE)/spgemm_slice_ss.lib ;

clean-slice:
	rm -rf $(SLICE)

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------

top-synth:     $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_4_scan.odb
top-place:     $(TOP)/3_place.odb
top-cts:       $(TOP)/4_cts.odb
top-grt:       $(TOP)/5_1_grt.odb
top-route:     $(TOP)/5_2_route.odb
top-eco:       $(TOP)/5_3_eco.odb
top-final:     $(TOP)/6_final.odb

SLICE_VIEWS := $(SLICE)/spgemm_slice.lef $(SLICE)/spgemm_slice_ss.lib $(SLICE)/spgemm_slice_ff.lib $(SLICE)/spgemm_slice_insertion_ss.txt

TOP_SYNTH_VERILOG := $(TOP_VERILOG) $(sort $(abspath $(wildcard $(SLICE_RTL)/*.v)))

$(TOP)/1_synth.hash: $(TOP_SYNTH_VERILOG) flow/spgemm/config.mk $(TOP_SDC) FORCE
	$(call hash,$(filter-out FORCE,$^),$(FLOW_VT) $(FLOW_SYNTH_ARGS) $(DONT_USE))

# Synthesis stops at the netlist, since the slice has no LEF yet
$(TOP)/1_synth.v: $(TOP)/1_synth.hash
	rm -rf $(TOP)/orfs $(call staging,$@)
	$(ORFS) DESIGN_CONFIG=$(PROJECT)/flow/spgemm/config.mk WORK_HOME=$(PROJECT)/$(TOP)/orfs \
	    "TOP_VERILOG=$(TOP_SYNTH_VERILOG)" \
	    $(PROJECT)/$(TOP)/orfs/results/asap7/spgemm/base/1_2_yosys.v > $(TOP)/synth.log 2>&1 || { tail -30 $(TOP)/synth.log; exit 1; }
	mkdir -p $(call staging,$@)
	cp $(TOP)/orfs/results/asap7/spgemm/base/1_2_yosys.v $(call staging,$@)/1_synth.v
	cp $(TOP)/orfs/reports/asap7/spgemm/base/synth_stat.txt $(call staging,$@)/synth_stat.txt
	$(call stage_commit,spgemm,$@)

$(TOP)/2_1_floorplan.hash: $(TOP)/1_synth.v $(SLICE_EARLY_VIEWS) flow/spgemm/floorplan.tcl $(COMMON_TCL) $(TOP_SDC) FORCE
	$(call hash,$(filter-out FORCE,$^),$(FLOW_VT))
$(TOP)/2_1_floorplan.odb: $(TOP)/2_1_floorplan.hash
	$(call stage,spgemm,flow/spgemm/floorplan.tcl,$(TOP)/1_synth.v,$@,FLOW_SLICE=$(SLICE_EARLY))

$(TOP)/2_2_pins.hash: $(TOP)/2_1_floorplan.odb flow/spgemm/pins.tcl flow/ports.tcl $(COMMON_TCL) FORCE
	$(call hash,$(filter-out FORCE,$^),)
$(TOP)/2_2_pins.odb: $(TOP)/2_2_pins.hash
	$(call stage,spgemm,flow/spgemm/pins.tcl,$(TOP)/2_1_floorplan.odb,$@,FLOW_SLICE=$(SLICE_EARLY))

$(TOP)/2_3_power.hash: $(TOP)/2_2_pins.odb flow/spgemm/power.tcl $(COMMON_TCL) FORCE
	$(call hash,$(filter-out FORCE,$^),)
$(TOP)/2_3_power.odb: $(TOP)/2_3_power.hash
	$(call stage,spgemm,flow/spgemm/power.tcl,$(TOP)/2_2_pins.odb,$@,FLOW_SLICE=$(SLICE_EARLY))

$(TOP)/2_4_scan.hash: $(TOP)/2_3_power.odb flow/scan.tcl $(COMMON_TCL) FORCE
	$(call hash,$(filter-out FORCE,$^),)
$(TOP)/2_4_scan.odb: $(TOP)/2_4_scan.hash
	$(call stage,spgemm,flow/scan.tcl,$(TOP)/2_3_power.odb,$@,FLOW_SLICE=$(SLICE_EARLY))

$(TOP)/3_1_global.hash: $(TOP)/2_4_scan.odb $(SLICE_EARLY_VIEWS) flow/global_place.tcl flow/stitch.tcl flow/spgemm/port_registers.tcl $(COMMON_TCL) $(TOP_SDC) FORCE
	$(call hash,$(filter-out FORCE,$^),$(FLOW_VT))
$(TOP)/3_1_global.odb: $(TOP)/3_1_global.hash
	$(call stage,spgemm,flow/global_place.tcl,$(TOP)/2_4_scan.odb,$@,FLOW_SLICE=$(SLICE_EARLY))

# Four chains of the top's own, stitched by location, with a lockup latch
# where a chain passes from hclk to clk flops
$(TOP)/3_2_chains.hash: $(TOP)/3_1_global.odb flow/spgemm/scan_chains.tcl flow/spgemm/scan_enable.tcl flow/spgemm/check_chains.tcl flow/spgemm/slice_resets.tcl flow/spgemm/clock_gates.tcl flow/stitch.tcl $(COMMON_TCL) $(TOP_SDC) FORCE
	$(call hash,$(filter-out FORCE,$^),$(FLOW_VT))
$(TOP)/3_2_chains.odb: $(TOP)/3_2_chains.hash
	$(call stage,spgemm,flow/spgemm/scan_chains.tcl,$(TOP)/3_1_global.odb,$@,FLOW_SLICE=$(SLICE_EARLY))

$(TOP)/3_place.hash: $(TOP)/3_2_chains.odb $(SLICE_EARLY_VIEWS) flow/place.tcl flow/worst_paths.tcl $(COMMON_TCL) $(TOP_SDC) FORCE
	$(call hash,$(filter-out FORCE,$^),$(FLOW_VT))
$(TOP)/3_place.odb: $(TOP)/3_place.hash
	$(call stage,spgemm,flow/place.tcl,$(TOP)/3_2_chains.odb,$@,FLOW_SLICE=$(SLICE_EARLY))

# From the clock tree on, the top reads the routed slice's views: the tree
# balances each slice pin by the routed slice's own register insertion. The
# early views had read it 40 ps later than the routed slice (353.5 against
# 312.9 ps at SS, run 41), so run 44's top clocked its slices about 40 ps
# early, and flat timing read -47.5 ps setup into the slices' inputs and
# -16.4 ps hold from their outputs.
$(TOP)/4_cts.hash: $(TOP)/3_place.odb $(SLICE_VIEWS) flow/cts.tcl flow/corners.tcl flow/clock_pins.tcl flow/worst_paths.tcl $(COMMON_TCL) $(TOP_SDC) FORCE
	$(call hash,$(filter-out FORCE,$^),$(FLOW_VT))
$(TOP)/4_cts.odb: $(TOP)/4_cts.hash
	$(call stage,spgemm,flow/cts.tcl,$(TOP)/3_place.odb,$@)

$(TOP)/5_1_grt.hash: $(TOP)/4_cts.odb flow/grt.tcl flow/corners.tcl flow/clock_pins.tcl $(COMMON_TCL) $(TOP_SDC) FORCE
	$(call hash,$(filter-out FORCE,$^),$(FLOW_VT))
$(TOP)/5_1_grt.odb: $(TOP)/5_1_grt.hash
	$(call stage,spgemm,flow/grt.tcl,$(TOP)/4_cts.odb,$@)

$(TOP)/5_2_route.hash: $(TOP)/5_1_grt.odb flow/route.tcl flow/fill.tcl flow/corners.tcl $(COMMON_TCL) $(TOP_SDC) FORCE
	$(call hash,$(filter-out FORCE,$^),$(FLOW_VT))
$(TOP)/5_2_route.odb: $(TOP)/5_2_route.hash
	$(call stage,spgemm,flow/route.tcl,$(TOP)/5_1_grt.odb,$@)

$(TOP)/5_3_eco.hash: $(TOP)/5_2_route.odb $(SLICE_VIEWS) flow/eco.tcl flow/eco_wires.tcl flow/eco_slew.tcl flow/clock_pins.tcl flow/clock_vt.tcl flow/corners.tcl flow/fill.tcl $(COMMON_TCL) $(TOP_SDC) FORCE
	$(call hash,$(filter-out FORCE,$^),$(FLOW_VT) $(FLOW_CLOCK_VT) threads $(CRITICAL_CORES))
$(TOP)/5_3_eco.odb: $(TOP)/5_3_eco.hash
	$(call stage,spgemm,flow/eco.tcl,$(TOP)/5_2_route.odb,$@,FLOW_OPENROAD=$(OPENROAD) $(CLOCK_VT_ENV),$(CRITICAL_CORES))

# The top's database keeps the slice master of the early abstract it was
# placed on, which lacks the final abstract's SLVT implant obstructions.
$(TOP)/5_4_master.hash: $(TOP)/5_3_eco.odb $(SLICE)/spgemm_slice.lef flow/spgemm/slice_master.tcl $(COMMON_TCL) FORCE
	$(call hash,$(filter-out FORCE,$^),$(FLOW_VT))
$(TOP)/5_4_master.odb: $(TOP)/5_4_master.hash
	$(call stage,spgemm,flow/spgemm/slice_master.tcl,$(TOP)/5_3_eco.odb,$@)

$(TOP)/6_final.hash: $(TOP)/5_4_master.odb $(SLICE)/6_final.gds flow/final.tcl flow/corners.tcl flow/clock_pins.tcl scripts/stream_gds.sh $(COMMON_TCL) $(TOP_SDC) FORCE
	$(call hash,$(filter-out FORCE,$^),$(FLOW_VT) $(FLOW_CLOCK_VT))
$(TOP)/6_final.odb: $(TOP)/6_final.hash
	$(call stage_run,spgemm,flow/final.tcl,$(TOP)/5_4_master.odb,$@,$(CLOCK_VT_ENV),$(CRITICAL_CORES))
	$(call final_gds,spgemm,$@,$(SLICE)/spgemm_slice.lef $(SLICE)/6_final.gds)
	$(call stage_commit,spgemm,$@)

clean-top:
	rm -rf $(TOP)

# ------------------------------------------------------------------------------
# Both levels
# ------------------------------------------------------------------------------

synth:     slice-synth top-synth
floorplan: slice-floorplan top-floorplan
place:     slice-place top-place
views:     slice-views
final:     slice-final top-final

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# Both levels to GDS, the sign-off command on each, then the project's own
# checks on the results. Each step runs even when the one before missed, and
# the target fails if any did. The slice's run needs only the slice, so with
# make -j2 it runs while the top is built, and the top's run follows it.
SIGNOFF_OUT := $(BUILD)/signoff

# Extra options of both sign-off runs, such as --record or --release. The
# sign-off command refuses the two together (a release compares its figures
# with the record, so the record is written by a run of its own first), which
# stopped both sign-off runs of run 51 at once.
SIGNOFF_ARGS ?=

.PHONY: signoff-slice signoff-top

signoff-slice: slice-final slice-views
	@mkdir -p $(SIGNOFF_OUT)
	@status=0; $(SIGNOFF) run signoff/spgemm_slice.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	echo $$status > $(SIGNOFF_OUT)/spgemm_slice.status

# The two runs do not overlap: together they ran out of memory, and the
# slice's routing rule check lost a tile process to the kernel (run 46).
# The slice's run is phony, so make signoff-top alone runs it first too;
# the top's levels check needs that run to have passed on the same GDS.
signoff-top: top-final slice-views | signoff-slice
	@mkdir -p $(SIGNOFF_OUT)
	@status=0; $(SIGNOFF) run signoff/spgemm.toml -j $(CRITICAL_CORES) $(SIGNOFF_ARGS) || status=1; \
	echo $$status > $(SIGNOFF_OUT)/spgemm.status

signoff: signoff-slice signoff-top
	@status=0; \
	for level in spgemm_slice spgemm; do \
	    test "$$(cat $(SIGNOFF_OUT)/$$level.status 2>/dev/null)" = 0 || { echo "signoff: $$level not signed off"; status=1; }; \
	done; \
	scripts/checks/run_all.sh --jobs $(CRITICAL_CORES) $(BUILD) || status=1; \
	scripts/scan_shift/run_levels.sh $(BUILD) || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------------

# The views of both levels for the chip go into build/handoff: the top's GDS
# with its slices, both abstracts, the timing models at SS, TT and FF, both
# netlists, SPEF a corner and the SDC of each mode as signed off. Each view
# is then read back by the tool that consumes it, and the target fails on a
# mismatch. handoff-views runs the same scripts on the final databases in
# BUILD as they stand and starts no stage, for a build folder whose stage
# hashes were made at another commit (make handoff-views BUILD=...).
HANDOFF := $(BUILD)/handoff

.PHONY: handoff handoff-views

define handoff_views
	OPENROAD=$(OPENROAD) FLOW_VT="$(FLOW_VT)" $(CLOCK_VT_ENV) flow/handoff/views.sh $(BUILD)
	OPENROAD=$(OPENROAD) FLOW_VT="$(FLOW_VT)" $(CLOCK_VT_ENV) flow/handoff/readback.sh $(HANDOFF) $(TOP)/6_final.def \
	    > $(HANDOFF)/readback.log 2>&1; status=$$?; cat $(HANDOFF)/readback.log; exit $$status
endef

handoff: top-final slice-final slice-views
	$(handoff_views)

handoff-views:
	$(handoff_views)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

slice-early: $(SLICE)/3_place.odb
	$(SIGNOFF) run signoff/spgemm_slice.toml --early $(SLICE)/3_place.odb

top-early: $(TOP)/1_synth.v
	$(SIGNOFF) run signoff/spgemm.toml --early $(TOP)/1_synth.v

early: slice-early top-early

# CI holds the slice after global placement to its constraints, macros,
# supplies and floorplan, one session a mode.
CI_DB    := $(SLICE)/3_1_global.odb
CHECK_DB ?= $(CI_DB)

$(SLICE)/reports/ci_%.ok: $(CI_DB) flow/check_placed.tcl $(COMMON_TCL) $(SLICE_SDC)
	$(call stage,spgemm_slice,flow/check_placed.tcl,$(CI_DB),$@,FLOW_MODES=$*)

check-floorplan: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) FLOW_VT="$(FLOW_VT)" \
	    $(OPENROAD) -no_init -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl

# The floorplan check is also seen to fail on the same slice with two SRAMs
# abutting.
check-floorplan-test: $(CHECK_DB)
	FLOW_VT="$(FLOW_VT)" tests/checks/test_floorplan.sh $(CHECK_DB)

ci-slice: $(SLICE)/reports/ci_func.ok $(SLICE)/reports/ci_shift.ok $(SLICE)/reports/ci_flow.ok check-floorplan check-floorplan-test
	$(SIGNOFF) run signoff/spgemm_slice.toml --early $(CI_DB)

ci: ci-slice

FORCE:
