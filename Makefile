# ============================================================================
# Makefile  Build of Hollandite-RAT by level and stage
# ============================================================================

include tools/tools.mk

SHELL       := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD := build

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

INCLUDE    := rtl
PARAMS     := rtl/rat_params.vh
SLICE_RTL  := $(addprefix rtl/,rat_slice.v rat_rename_slice.v rat_map.v rat_free_list.v \
                rat_ckpt_capture.v rat_ckpt_store.v rat_ckpt_ram.v rat_hist_log.v \
                rat_hist_ram.v rat_walk.v rat_clock_gate.v)
TOP_RTL    := $(wildcard rtl/*.v)

SLICE_SDC  := constraints/rat_slice.func.sdc
SLICE_SDCS := $(wildcard constraints/rat_slice.*.sdc)
TOP_SDC    := constraints/rat_top.func.sdc
TOP_SDCS   := $(wildcard constraints/rat_top.*.sdc)

# Scripts that several stages source
ROWS_TCL   := flow/common/rows.tcl
SCAN_TCL   := flow/common/scan.tcl
CLOCK_TCL  := flow/common/clock.tcl
ROUTE_TCL  := flow/common/route.tcl
PORTS_TCL  := flow/common/ports.tcl

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage depends on the stamp of its inputs, which is rewritten only when
# their content differs from the last run, so that a new date alone redoes
# nothing. Each make writes its own temporary file, so that two makes that
# hash one stamp at once both leave it whole.
define stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; sha256sum $(1) > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$@: inputs changed"; fi
endef

# Runs a command into a log, and shows the log's end if it fails.
define logged
	@echo "$(2)"
	@$(1) > $(2) 2>&1 || { tail -30 $(2); echo "failed: see $(2)"; exit 1; }
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------

SLICE_SYNTH := $(BUILD)/synth/rat_slice
SLICE_DIR   := $(BUILD)/rat_slice
SLICE_FLOW  := flow/slice/settings.tcl $(SLICE_SDCS) tools/tools.mk

export SLICE_BUILD_DIR := $(SLICE_DIR)
export SLICE_NETLIST   := $(SLICE_SYNTH)/netlist.v
export SLICE_SDC
export SLICE_LEF       := $(SLICE_DIR)/rat_slice.lef
export SLICE_LIB_SLOW  := $(SLICE_DIR)/rat_slice_slow.lib
export SLICE_LIB_FAST  := $(SLICE_DIR)/rat_slice_fast.lib
export SLICE_GDS       := $(SLICE_DIR)/rat_slice.gds
export PNR_THREADS     := $(THREADS)

$(SLICE_SYNTH)/inputs.sha256: FORCE
	$(call stamp,$(SLICE_RTL) $(PARAMS) $(SLICE_SDCS) tools/synth.tcl tools/tools.mk)

$(SLICE_SYNTH)/netlist.v: $(SLICE_SYNTH)/inputs.sha256
	$(call logged,TOP=rat_slice OUT=$(SLICE_SYNTH) INCLUDE=$(INCLUDE) RTL="$(SLICE_RTL)" \
	    SDC=$(SLICE_SDC) KEEP_REGISTERS="*flush_keep_q*" $(SYNTH),$(SLICE_SYNTH)/synth.log)
	@grep -h "^synthesis:" $(SLICE_SYNTH)/synth.log

$(SLICE_DIR)/floorplan.sha256: FORCE
	$(call stamp,$(SLICE_NETLIST) flow/slice/floorplan.tcl $(ROWS_TCL) $(SCAN_TCL) $(SLICE_FLOW))

$(SLICE_DIR)/pdn.sha256: FORCE
	$(call stamp,$(SLICE_DIR)/floorplan.odb flow/slice/pdn.tcl $(SLICE_FLOW))

$(SLICE_DIR)/place.sha256: FORCE
	$(call stamp,$(SLICE_DIR)/pdn.odb flow/slice/place.tcl $(ROWS_TCL) $(SCAN_TCL) $(SLICE_FLOW))

$(SLICE_DIR)/cts.sha256: FORCE
	$(call stamp,$(SLICE_DIR)/place.odb flow/slice/cts.tcl $(CLOCK_TCL) $(SLICE_FLOW))

$(SLICE_DIR)/route.sha256: FORCE
	$(call stamp,$(SLICE_DIR)/cts.odb flow/slice/route.tcl $(ROUTE_TCL) $(SLICE_FLOW))

$(SLICE_DIR)/final.sha256: FORCE
	$(call stamp,$(SLICE_DIR)/route.odb flow/slice/final.tcl $(ROUTE_TCL) $(PORTS_TCL) $(SLICE_FLOW))

$(SLICE_DIR)/views.sha256: FORCE
	$(call stamp,$(SLICE_DIR)/final.odb flow/slice/views.tcl $(SLICE_FLOW))

$(SLICE_DIR)/floorplan.sha256: $(SLICE_NETLIST)
$(SLICE_DIR)/pdn.sha256:       $(SLICE_DIR)/floorplan.odb
$(SLICE_DIR)/place.sha256:     $(SLICE_DIR)/pdn.odb
$(SLICE_DIR)/cts.sha256:       $(SLICE_DIR)/place.odb
$(SLICE_DIR)/route.sha256:     $(SLICE_DIR)/cts.odb
$(SLICE_DIR)/final.sha256:     $(SLICE_DIR)/route.odb
$(SLICE_DIR)/views.sha256:     $(SLICE_DIR)/final.odb

$(SLICE_DIR)/%.odb: $(SLICE_DIR)/%.sha256
	$(call logged,$(PNR) flow/slice/$*.tcl,$(SLICE_DIR)/$*.log)

SLICE_VIEWS := $(SLICE_LEF) $(addprefix $(SLICE_DIR)/rat_slice_,slow.lib typical.lib fast.lib)

# One view a session, from the final layout
$(SLICE_VIEWS) &: $(SLICE_DIR)/views.sha256
	$(call logged,STAGE=final VIEW=lef $(PNR) flow/slice/views.tcl,$(SLICE_DIR)/views.lef.log)
	$(call logged,STAGE=final VIEW=slow $(PNR) flow/slice/views.tcl,$(SLICE_DIR)/views.slow.log)
	$(call logged,STAGE=final VIEW=typical $(PNR) flow/slice/views.tcl,$(SLICE_DIR)/views.typical.log)
	$(call logged,STAGE=final VIEW=fast $(PNR) flow/slice/views.tcl,$(SLICE_DIR)/views.fast.log)

# GDS from the final DEF and the kit's cell layouts; the SRAMs stay black
# boxes
ASAP7      := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= /opt/eda/bin/python3
CELL_LEFS  := $(addprefix $(ASAP7)/lef/asap7sc7p5t_28_,R_1x_220121a.lef L_1x_220121a.lef SL_1x_220121a.lef)
CELL_GDS   := $(addprefix $(ASAP7)/gds/asap7sc7p5t_28_,R_220121a.gds L_220121a.gds SL_220121a.gds)
SRAM_LEFS  := $(ASAP7)/lef/fakeram_32x46.lef $(ASAP7)/lef/fakeram7_64x256.lef
STREAM     := $(PYTHON_EXE) flow/common/stream.py --tech $(ASAP7)/KLayout/asap7.lyt \
                  --allow-empty 'fakeram*'

$(SLICE_DIR)/rat_slice.gds: $(SLICE_DIR)/final.odb flow/common/stream.py
	$(call logged,$(STREAM) --def $(SLICE_DIR)/final.def \
	    --lef $(ASAP7)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(SRAM_LEFS) \
	    --gds $(CELL_GDS) --out $@,$(SLICE_DIR)/stream.log)

.PHONY: synth-slice floorplan-slice pdn-slice place-slice cts-slice route-slice final-slice gds-slice \
                 views-slice
synth-slice:     $(SLICE_NETLIST)
floorplan-slice: $(SLICE_DIR)/floorplan.odb
pdn-slice:       $(SLICE_DIR)/pdn.odb
place-slice:     $(SLICE_DIR)/place.odb
cts-slice:       $(SLICE_DIR)/cts.odb
route-slice:     $(SLICE_DIR)/route.odb
final-slice:     $(SLICE_DIR)/final.odb
gds-slice:       $(SLICE_DIR)/rat_slice.gds
views-slice:     $(SLICE_VIEWS)

# Reports and checks of the placed slice

.PHONY: timing-slice check-slice image-slice early-slice
timing-slice: $(SLICE_DIR)/place.odb
	$(call logged,MODE=func $(PNR) flow/slice/timing.tcl,$(SLICE_DIR)/timing.func.log)
	$(call logged,MODE=shift $(PNR) flow/slice/timing.tcl,$(SLICE_DIR)/timing.shift.log)
	@grep -h "^timing" $(SLICE_DIR)/timing.func.log $(SLICE_DIR)/timing.shift.log

check-slice: $(SLICE_DIR)/place.odb
	$(call logged,$(PNR) flow/check_floorplan.tcl,$(SLICE_DIR)/check_floorplan.log)
	@grep -h "^check" $(SLICE_DIR)/check_floorplan.log

image-slice: $(SLICE_DIR)/final.odb
	STAGE=final QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/slice/image.tcl \
	    > $(SLICE_DIR)/image.log 2>&1

early-slice: $(SLICE_DIR)/place.odb
	signoff run signoff/rat_slice.toml --early $(SLICE_DIR)/place.def

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

TOP_SYNTH := $(BUILD)/synth/rat_top
TOP_DIR   := $(BUILD)/rat_top
TOP_FLOW  := flow/top/settings.tcl $(TOP_SDCS) $(SLICE_VIEWS) tools/tools.mk

export TOP_BUILD_DIR := $(TOP_DIR)
export TOP_NETLIST   := $(TOP_SYNTH)/netlist.v
export TOP_SDC

$(TOP_SYNTH)/inputs.sha256: FORCE
	$(call stamp,$(TOP_RTL) $(PARAMS) $(TOP_SDCS) $(SLICE_LIB_SLOW) tools/synth.tcl tools/tools.mk)

$(TOP_SYNTH)/inputs.sha256: $(SLICE_LIB_SLOW)

$(TOP_SYNTH)/netlist.v: $(TOP_SYNTH)/inputs.sha256
	$(call logged,TOP=rat_top OUT=$(TOP_SYNTH) INCLUDE=$(INCLUDE) RTL="$(TOP_RTL)" \
	    SDC=$(TOP_SDC) BLACKBOXES=rat_slice BLOCK_LIBS=$(SLICE_LIB_SLOW) KEEP_MODULES=rat_spine_row \
	    $(SYNTH),$(TOP_SYNTH)/synth.log)
	@grep -h "^synthesis:" $(TOP_SYNTH)/synth.log

$(TOP_DIR)/floorplan.sha256: FORCE
	$(call stamp,$(TOP_NETLIST) $(addprefix flow/top/,floorplan.tcl strips.tcl pins.tcl) $(SCAN_TCL) $(TOP_FLOW))

$(TOP_DIR)/pdn.sha256: FORCE
	$(call stamp,$(TOP_DIR)/floorplan.odb flow/top/pdn.tcl $(TOP_FLOW))

$(TOP_DIR)/place.sha256: FORCE
	$(call stamp,$(TOP_DIR)/pdn.odb $(addprefix flow/top/,place.tcl pins.tcl column_buses.tcl \
	    result_bus.tcl scan_stitch.tcl) $(SCAN_TCL) $(TOP_FLOW))

$(TOP_DIR)/groute.sha256: FORCE
	$(call stamp,$(TOP_DIR)/place.odb flow/top/groute.tcl $(TOP_FLOW))

$(TOP_DIR)/cts.sha256: FORCE
	$(call stamp,$(TOP_DIR)/place.odb flow/top/cts.tcl $(ROUTE_TCL) $(TOP_FLOW))

$(TOP_DIR)/route.sha256: FORCE
	$(call stamp,$(TOP_DIR)/cts.odb flow/top/route.tcl $(ROUTE_TCL) $(TOP_FLOW))

$(TOP_DIR)/final.sha256: FORCE
	$(call stamp,$(TOP_DIR)/route.odb flow/top/final.tcl $(ROUTE_TCL) $(PORTS_TCL) $(TOP_FLOW))

$(TOP_DIR)/floorplan.sha256: $(TOP_NETLIST) $(SLICE_VIEWS)
$(TOP_DIR)/pdn.sha256:       $(TOP_DIR)/floorplan.odb
$(TOP_DIR)/place.sha256:     $(TOP_DIR)/pdn.odb
$(TOP_DIR)/groute.sha256:    $(TOP_DIR)/place.odb
$(TOP_DIR)/cts.sha256:       $(TOP_DIR)/place.odb
$(TOP_DIR)/route.sha256:     $(TOP_DIR)/cts.odb
$(TOP_DIR)/final.sha256:     $(TOP_DIR)/route.odb

$(TOP_DIR)/%.odb: $(TOP_DIR)/%.sha256
	$(call logged,$(PNR) flow/top/$*.tcl,$(TOP_DIR)/$*.log)

$(TOP_DIR)/rat_top.gds: $(TOP_DIR)/final.odb $(SLICE_DIR)/rat_slice.gds flow/common/stream.py
	$(call logged,$(STREAM) --def $(TOP_DIR)/final.def \
	    --lef $(ASAP7)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(SLICE_LEF) \
	    --gds $(CELL_GDS) $(SLICE_DIR)/rat_slice.gds --out $@,$(TOP_DIR)/stream.log)

# Heat map of the global route, from its guides and the grid's wires
$(TOP_DIR)/groute_congestion.png: $(TOP_DIR)/groute.odb flow/top/congestion_map.py
	python3 flow/top/congestion_map.py --def $(TOP_DIR)/groute.def --guide $(TOP_DIR)/groute.guide \
	    --lef $(SLICE_LEF) --settings flow/top/settings.tcl \
	    --png $@ --summary $(TOP_DIR)/reports/groute_congestion_map.txt

.PHONY: synth-top floorplan-top pdn-top place-top groute-top cts-top route-top final-top \
        gds-top early-top
synth-top:     $(TOP_NETLIST)
floorplan-top: $(TOP_DIR)/floorplan.odb
pdn-top:       $(TOP_DIR)/pdn.odb
place-top:     $(TOP_DIR)/place.odb
groute-top:    $(TOP_DIR)/groute.odb $(TOP_DIR)/groute_congestion.png
cts-top:       $(TOP_DIR)/cts.odb
route-top:     $(TOP_DIR)/route.odb
final-top:     $(TOP_DIR)/final.odb
gds-top:       $(TOP_DIR)/rat_top.gds

# Placement density map of the slice, in bins of 2.16 um
.PHONY: density-map-slice
density-map-slice: $(SLICE_DIR)/place.odb flow/slice/density_map.py
	python3 flow/slice/density_map.py --def $(SLICE_DIR)/place.def \
	    --lef $(CELL_LEFS) --png $(SLICE_DIR)/place_density.png

.PHONY: image-top
image-top: $(TOP_DIR)/final.odb
	TOP_DEF=$(TOP_DIR)/final.def TOP_IMAGE=$(TOP_DIR)/final.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit flow/top/image.tcl > $(TOP_DIR)/image.log 2>&1

# The README's floorplan picture, from both final DEFs
floorplan-picture: $(SLICE_DIR)/final.odb $(TOP_DIR)/final.odb
	python3 scripts/floorplan_picture.py --top-def $(TOP_DIR)/final.def \
	    --slice-def $(SLICE_DIR)/final.def --lef $(SLICE_LEF) $(SRAM_LEFS) \
	    --north 21.6 --south 38.88 --scale 0.8 --out runs/pictures/rat_floorplan.svg

early-top: $(TOP_DIR)/place.odb
	signoff run signoff/rat_top.toml --early $(TOP_DIR)/place.def

# Checks and timing of a stage in each mode, after placement unless
# TOP_STAGE names another stage (groute)
TOP_STAGE := place

.PHONY: timing-top check-top
timing-top: $(TOP_DIR)/$(TOP_STAGE).odb
	$(call logged,TOP_STAGE=$(TOP_STAGE) TOP_MODE=func $(PNR) flow/top/report.tcl,$(TOP_DIR)/timing.func.log)
	$(call logged,TOP_STAGE=$(TOP_STAGE) TOP_MODE=shift $(PNR) flow/top/report.tcl,$(TOP_DIR)/timing.shift.log)
	@grep -h "^timing" $(TOP_DIR)/timing.func.log $(TOP_DIR)/timing.shift.log

check-top: $(TOP_DIR)/place.odb
	$(call logged,$(PNR) flow/top/check.tcl,$(TOP_DIR)/check_floorplan.log)
	@grep -h "^check" $(TOP_DIR)/check_floorplan.log

# ----------------------------------------------------------------------------
# Inputs of the project's own checks
# ----------------------------------------------------------------------------

# The checks below read the base revision. eco/checks.mk runs them again on
# the ECO revision with these variables set to its folders, and its results
# land apart from the base revision's.
CHECK_BUILD       := $(BUILD)
CHECK_SLICE_DIR   := $(SLICE_DIR)
CHECK_TOP_DIR     := $(TOP_DIR)
CHECK_SLICE_SYNTH := $(SLICE_SYNTH)
CHECK_TOP_SYNTH   := $(TOP_SYNTH)
CHECK_RTL         := rtl
CHECK_TB          := tb

# Design description and sign-off configuration of each level
CHECK_SLICE_NAME  := rat_slice
CHECK_TOP_NAME    := rat_top

CHECK_SLICE_RTL   := $(patsubst rtl/%,$(CHECK_RTL)/%,$(SLICE_RTL))
CHECK_TOP_RTL     := $(patsubst rtl/%,$(CHECK_RTL)/%,$(TOP_RTL))
CHECK_SLICE_LIB   := $(CHECK_SLICE_DIR)/rat_slice_slow.lib

# Slice views in the environment of every layout tool run on the top
CHECK_SLICE_VIEWS := SLICE_LEF=$(CHECK_SLICE_DIR)/rat_slice.lef SLICE_LIB_SLOW=$(CHECK_SLICE_LIB) \
    SLICE_LIB_TYPICAL=$(CHECK_SLICE_DIR)/rat_slice_typical.lib

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQUIV_DIR := $(CHECK_BUILD)/equiv

.PHONY: equiv-slice equiv-top
equiv-slice: $(CHECK_SLICE_DIR)/final.odb
	@mkdir -p $(EQUIV_DIR)
	$(call logged,RTL="$(CHECK_SLICE_RTL)" INCLUDE=$(CHECK_RTL) CLOCKS=clk STAGES=$(CHECK_SLICE_SYNTH)/stages \
	    $(EQUIV_CHECK) rat_slice $(CHECK_SLICE_DIR)/final.v $(EQUIV_DIR)/rat_slice,$(EQUIV_DIR)/rat_slice.log)
	@grep -h "^equivalence:" $(EQUIV_DIR)/rat_slice.log

equiv-top: $(CHECK_TOP_DIR)/final.odb $(CHECK_SLICE_LIB)
	@mkdir -p $(EQUIV_DIR)
	$(call logged,RTL="$(CHECK_TOP_RTL)" INCLUDE=$(CHECK_RTL) CLOCKS="clk hclk" BLOCK_LIBS=$(CHECK_SLICE_LIB) \
	    STAGES=$(CHECK_TOP_SYNTH)/stages $(EQUIV_CHECK) rat_top $(CHECK_TOP_DIR)/final.v $(EQUIV_DIR)/rat_top,$(EQUIV_DIR)/rat_top.log)
	@grep -h "^equivalence:" $(EQUIV_DIR)/rat_top.log

# ----------------------------------------------------------------------------
# Idle power and flat timing
# ----------------------------------------------------------------------------

# Sign-off's netlists and parasitics of each level (make signoff-parasitics)
PARASITICS_SLICE := $(BUILD)/signoff/$(CHECK_SLICE_NAME).parasitics
PARASITICS_TOP   := $(BUILD)/signoff/$(CHECK_TOP_NAME).parasitics

# Idle against full-load standard-cell power from the workload's two windows,
# on the final layouts with their own extraction unless POWER_ARGS names
# other inputs. The activity comes from the level's own RTL and bench.
POWER_DIR   := $(CHECK_BUILD)/power
FLAT_LAYOUT := $(POWER_DIR)/flat
POWER_ARGS  := --clock-tree-built \
    --slice-design $(CHECK_SLICE_DIR)/final.odb --slice-spef $(FLAT_LAYOUT)/rat_slice.spef \
    --top-design $(CHECK_TOP_DIR)/final.odb --top-spef $(FLAT_LAYOUT)/rat_top.spef

.PHONY: power-idle flat-timing flat-layout flat-timing-layout
power-idle: flat-layout
	@mkdir -p $(POWER_DIR)
	$(CHECK_SLICE_VIEWS) ACTIVITY_DESIGN=designs/$(CHECK_TOP_NAME).json PNR="$(PNR)" \
	    python3 scripts/idle_power.py --out $(POWER_DIR) $(POWER_ARGS)

# Flat timing and the clock trees across both levels, one corner and mode a
# session, from sign-off's netlists and SPEF (make signoff-parasitics)
# unless FLAT_INPUTS names others
FLAT_CORNERS := slow fast
FLAT_MODES   := func shift
FLAT_INPUTS  :=

flat-timing:
	@mkdir -p $(POWER_DIR)
	@status=0; \
	for corner in $(FLAT_CORNERS); do \
	    case $$corner in \
	        slow) spef=SS ;; \
	        fast) spef=FF ;; \
	        *)    echo "flat-timing: no parasitics of corner $$corner"; exit 1 ;; \
	    esac; \
	    for mode in $(FLAT_MODES); do \
	        log=$(POWER_DIR)/flat.$$corner.$$mode.log; \
	        env FLAT_REPORTS=$(FLAT_LAYOUT)/reports \
	            FLAT_SLICE_NETLIST=$(PARASITICS_SLICE)/layout/final.v FLAT_TOP_NETLIST=$(PARASITICS_TOP)/layout/final.v \
	            FLAT_SLICE_SPEF=$(PARASITICS_SLICE)/parasitics/$$spef.spef \
	            FLAT_TOP_SPEF=$(PARASITICS_TOP)/parasitics/$$spef.spef \
	            $(FLAT_INPUTS) FLAT_CORNER=$$corner FLAT_MODE=$$mode \
	            $(PNR) flow/flat/flat_timing.tcl > $$log 2>&1 || status=1; \
	        grep -h "^flat" $$log || { echo "flat-timing: no figures in $$log"; status=1; }; \
	    done; \
	done; \
	exit $$status

# The top's drop analysis loads each slice with the power of the slice's
# own whole sign-off run
.PHONY: slice-power-entry
slice-power-entry:
	python3 scripts/slice_power_entry.py --entry signoff/$(CHECK_TOP_NAME).slices.toml \
	    --report $(BUILD)/signoff/$(CHECK_SLICE_NAME)/report.json

# The slices' timing model against flat timing on the paths from the
# slices to the merge, endpoint by endpoint, on the sign-off netlists and
# slow-corner parasitics
VIEW_DIR    := $(CHECK_BUILD)/views
VIEW_INPUTS := FLAT_SLICE_NETLIST=$(PARASITICS_SLICE)/layout/final.v \
    FLAT_TOP_NETLIST=$(PARASITICS_TOP)/layout/final.v \
    FLAT_SLICE_SPEF=$(PARASITICS_SLICE)/parasitics/SS.spef \
    FLAT_TOP_SPEF=$(PARASITICS_TOP)/parasitics/SS.spef SLICE_LIB_VIEW=$(CHECK_SLICE_LIB)

# Sign-off's netlists and parasitics of both final layouts, which a whole
# run does not keep, for flat timing and the model's accuracy
.PHONY: signoff-parasitics
signoff-parasitics:
	signoff run signoff/$(CHECK_SLICE_NAME).toml -j 4 --only parasitics --out $(PARASITICS_SLICE)
	signoff run signoff/$(CHECK_TOP_NAME).toml -j 4 --only parasitics --out $(PARASITICS_TOP)

.PHONY: view-accuracy
view-accuracy:
	@mkdir -p $(VIEW_DIR)
	$(call logged,env $(VIEW_INPUTS) VIEW_TIMING=model VIEW_OUT=$(VIEW_DIR)/model.tsv \
	    $(PNR) flow/flat/view_paths.tcl,$(VIEW_DIR)/model.log)
	$(call logged,env $(VIEW_INPUTS) VIEW_TIMING=flat VIEW_OUT=$(VIEW_DIR)/flat.tsv \
	    $(PNR) flow/flat/view_paths.tcl,$(VIEW_DIR)/flat.log)
	python3 scripts/view_accuracy.py --model $(VIEW_DIR)/model.tsv --flat $(VIEW_DIR)/flat.tsv

# Netlists and extracted parasitics of the final layouts, written by the
# layout tool, for the power and the flat timing before sign-off has run
flat-layout: $(CHECK_SLICE_DIR)/final.odb $(CHECK_TOP_DIR)/final.odb
	@mkdir -p $(FLAT_LAYOUT)
	$(call logged,FLAT_LEVEL=rat_slice FLAT_DATABASE=$(CHECK_SLICE_DIR)/final.odb FLAT_OUT=$(FLAT_LAYOUT) \
	    $(PNR) flow/flat/write_level.tcl,$(FLAT_LAYOUT)/rat_slice.log)
	$(call logged,$(CHECK_SLICE_VIEWS) FLAT_LEVEL=rat_top FLAT_DATABASE=$(CHECK_TOP_DIR)/final.odb \
	    FLAT_OUT=$(FLAT_LAYOUT) $(PNR) flow/flat/write_level.tcl,$(FLAT_LAYOUT)/rat_top.log)

flat-timing-layout: flat-layout
	$(MAKE) flat-timing FLAT_INPUTS="CLOCK_TREE_BUILT=1 FLAT_REPORTS=$(FLAT_LAYOUT)/reports \
	    FLAT_SLICE_NETLIST=$(FLAT_LAYOUT)/rat_slice.v FLAT_TOP_NETLIST=$(FLAT_LAYOUT)/rat_top.v \
	    FLAT_SLICE_SPEF=$(FLAT_LAYOUT)/rat_slice.spef FLAT_TOP_SPEF=$(FLAT_LAYOUT)/rat_top.spef"

# ----------------------------------------------------------------------------
# Scan, SLVT share and floorplan figures
# ----------------------------------------------------------------------------

DFT_DIR            := $(CHECK_BUILD)/dft
SCAN_SLICE_NETLIST := $(CHECK_SLICE_DIR)/final.v
SCAN_TOP_NETLIST   := $(CHECK_TOP_DIR)/final.v

# The reset run reads the level's bench from its design description, with
# the includes of the same revision
scan_bench = SCAN_DESIGN=designs/$(1).json SCAN_RTL_DIR=$(CHECK_RTL) SCAN_TB_DIR=$(CHECK_TB)

.PHONY: scan-sim-slice scan-sim-top slvt-share utilization-slice utilization-top
scan-sim-slice: $(SCAN_SLICE_NETLIST)
	@mkdir -p $(DFT_DIR)
	$(call logged,$(call scan_bench,$(CHECK_SLICE_NAME)) SCAN_WORK=$(DFT_DIR)/slice \
	    tools/scan_sim.sh slice $(SCAN_SLICE_NETLIST),$(DFT_DIR)/scan_sim_slice.log)
	@grep -h "^scan chain\|^scan_sim" $(DFT_DIR)/scan_sim_slice.log

scan-sim-top: $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST)
	@mkdir -p $(DFT_DIR)
	$(call logged,$(call scan_bench,$(CHECK_TOP_NAME)) SCAN_WORK=$(DFT_DIR)/top \
	    tools/scan_sim.sh top $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST) $(CHECK_TOP_DIR)/scan_chains.tsv,$(DFT_DIR)/scan_sim_top.log)
	@grep -h "^scan chain\|^scan pass\|^scan_sim" $(DFT_DIR)/scan_sim_top.log

slvt-share: $(SCAN_SLICE_NETLIST) $(SCAN_TOP_NETLIST)
	python3 scripts/slvt_share.py --slice $(SCAN_SLICE_NETLIST) --top $(SCAN_TOP_NETLIST)

# The SRAM clocks' lead on the register leaves of the routed slice, one
# corner a session: bounded at the slow corner, stated at the fast one
.PHONY: clock-lead-slice
clock-lead-slice: $(CHECK_SLICE_DIR)/final.odb
	$(call logged,SLICE_BUILD_DIR=$(CHECK_SLICE_DIR) LEAD_CORNER=slow $(PNR) flow/slice/clock_lead.tcl,$(CHECK_SLICE_DIR)/clock_lead.slow.log)
	$(call logged,SLICE_BUILD_DIR=$(CHECK_SLICE_DIR) LEAD_CORNER=fast $(PNR) flow/slice/clock_lead.tcl,$(CHECK_SLICE_DIR)/clock_lead.fast.log)
	@grep -h "^clock_lead" $(CHECK_SLICE_DIR)/clock_lead.slow.log $(CHECK_SLICE_DIR)/clock_lead.fast.log

# The slices' M6 straps at the top against the points where the drop
# analysis takes each slice's current in
.PHONY: strap-check
strap-check: $(CHECK_TOP_DIR)/final.odb
	python3 scripts/strap_check.py --def $(CHECK_TOP_DIR)/final.def --lef $(CHECK_SLICE_DIR)/rat_slice.lef

# Floorplan figures of a stage's layout, the placed one unless SLICE_STAGE
# or TOP_STAGE names another. The slice's bars (density east of the history
# SRAM, chains traced flop to flop) hold for placement, before the tree and
# hold repair add cells and hold cells join the chains.
SLICE_STAGE := place

utilization-slice: $(CHECK_SLICE_DIR)/$(SLICE_STAGE).odb
	$(call logged,CHECK_LAYOUT=$< CHECK_STAGE=$(SLICE_STAGE) SLICE_NETLIST=$(CHECK_SLICE_SYNTH)/netlist.v \
	    $(PNR) flow/check_floorplan.tcl,$(CHECK_SLICE_DIR)/check_floorplan.$(SLICE_STAGE).log)
	@grep -h "^check" $(CHECK_SLICE_DIR)/check_floorplan.$(SLICE_STAGE).log

utilization-top: $(CHECK_TOP_DIR)/$(TOP_STAGE).odb
	$(call logged,$(CHECK_SLICE_VIEWS) UTIL_LAYOUT=$< $(PNR) scripts/utilization.tcl,$(CHECK_TOP_DIR)/utilization.$(TOP_STAGE).log)
	@grep -h "^util" $(CHECK_TOP_DIR)/utilization.$(TOP_STAGE).log

# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------

# Four-state simulation of the top from unknown values through both resets,
# on the sources that XCHECK_LIST names
XCHECK_LIST := tb/rat_xcheck.f

.PHONY: xcheck
xcheck: $(XCHECK_LIST)
	@mkdir -p $(CHECK_BUILD)/xcheck
	$(call logged,XCHECK_FILES=$(XCHECK_LIST) tools/xcheck.sh,$(CHECK_BUILD)/xcheck/xcheck.log)
	@grep -h "^xcheck\|^XCHECK" $(CHECK_BUILD)/xcheck/xcheck.log

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

include flow/handoff.mk

# ----------------------------------------------------------------------------
# Everything
# ----------------------------------------------------------------------------

.PHONY: all ci signoff clean
all: gds-slice views-slice gds-top

# Every level from the sources to GDS, the whole sign-off of each, and the
# project's own checks
signoff:
	scripts/signoff.sh

# Sign-off checks on the sources, and the flow as far as it goes at each
# level with its checks
ci:
	scripts/ci.sh

clean:
	rm -rf $(SLICE_SYNTH) $(SLICE_DIR) $(TOP_SYNTH) $(TOP_DIR)

# ----------------------------------------------------------------------------
# Late change
# ----------------------------------------------------------------------------

include eco/eco.mk

# ----------------------------------------------------------------------------
# Checks on bad inputs
# ----------------------------------------------------------------------------

include tests/cases/cases.mk
