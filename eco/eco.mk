# ============================================================================
# eco.mk  Late change: patched sources, synthesis and function checks
# ============================================================================

ECO_BUILD := $(BUILD)/eco
ECO_RTL   := $(ECO_BUILD)/rtl
ECO_TB    := $(ECO_BUILD)/tb

# ----------------------------------------------------------------------------
# Patched copies of the RTL and the bench
# ----------------------------------------------------------------------------

# The frozen rtl/ and tb/ stay as they are. Each copy is made again when
# the content of its sources or its patch changes, and a patch that does not
# apply exactly (no fuzz) stops the build.
define apply_patch
	@rm -rf $(ECO_BUILD)/$(1)
	@mkdir -p $(ECO_BUILD)/$(1)
	@cp $(2) $(ECO_BUILD)/$(1)/
	@patch -d $(ECO_BUILD) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    < eco/$(1).patch > $(ECO_BUILD)/$(1).patch.log 2>&1 || \
	    { cat $(ECO_BUILD)/$(1).patch.log; echo "eco: eco/$(1).patch does not apply to $(1)/"; exit 1; }
	@echo "eco: $(ECO_BUILD)/$(1) patched"
	@touch $@
endef

ECO_RTL_SOURCES := $(wildcard rtl/*.v rtl/*.vh)
ECO_TB_SOURCES  := tb/rat_tb.sv tb/rat_tb_pkg.sv tb/rat_xcheck.sv $(wildcard eco/tb/*)

$(ECO_BUILD)/rtl.sha256: FORCE
	$(call stamp,$(ECO_RTL_SOURCES) eco/rtl.patch)

$(ECO_BUILD)/tb.sha256: FORCE
	$(call stamp,$(ECO_TB_SOURCES) eco/tb.patch)

$(ECO_RTL)/patched: $(ECO_BUILD)/rtl.sha256
	$(call apply_patch,rtl,$(ECO_RTL_SOURCES))

$(ECO_TB)/patched: $(ECO_BUILD)/tb.sha256
	$(call apply_patch,tb,$(ECO_TB_SOURCES))

.PHONY: eco-sources
eco-sources: $(ECO_RTL)/patched $(ECO_TB)/patched

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

# Same settings as the base revision. The top reads the slice's slow view
# named by ECO_SLICE_LIB, the base slice's, whose ports and timing arcs the
# slice's ECO keeps.
ECO_SYNTH     := $(ECO_BUILD)/synth
ECO_SLICE_LIB ?= $(SLICE_LIB_SLOW)

ECO_SLICE_RTL := $(patsubst rtl/%,$(ECO_RTL)/%,$(SLICE_RTL))
ECO_TOP_RTL   := $(patsubst rtl/%,$(ECO_RTL)/%,$(TOP_RTL))

$(ECO_SYNTH)/rat_slice/inputs.sha256: FORCE
	$(call stamp,$(ECO_RTL)/patched $(ECO_SLICE_RTL) $(SLICE_SDCS) tools/synth.tcl tools/tools.mk)

$(ECO_SYNTH)/rat_top/inputs.sha256: FORCE
	$(call stamp,$(ECO_RTL)/patched $(ECO_TOP_RTL) $(TOP_SDCS) $(ECO_SLICE_LIB) tools/synth.tcl tools/tools.mk)

$(ECO_SYNTH)/rat_slice/inputs.sha256 $(ECO_SYNTH)/rat_top/inputs.sha256: $(ECO_RTL)/patched

$(ECO_SYNTH)/rat_slice/netlist.v: $(ECO_SYNTH)/rat_slice/inputs.sha256
	$(call logged,TOP=rat_slice OUT=$(ECO_SYNTH)/rat_slice INCLUDE=$(ECO_RTL) RTL="$(ECO_SLICE_RTL)" \
	    SDC=$(SLICE_SDC) KEEP_REGISTERS="*flush_keep_q*" $(SYNTH),$(ECO_SYNTH)/rat_slice/synth.log)
	@grep -h "^synthesis:" $(ECO_SYNTH)/rat_slice/synth.log

$(ECO_SYNTH)/rat_top/netlist.v: $(ECO_SYNTH)/rat_top/inputs.sha256
	$(call logged,TOP=rat_top OUT=$(ECO_SYNTH)/rat_top INCLUDE=$(ECO_RTL) RTL="$(ECO_TOP_RTL)" \
	    SDC=$(TOP_SDC) BLACKBOXES=rat_slice BLOCK_LIBS=$(ECO_SLICE_LIB) KEEP_MODULES=rat_spine_row \
	    $(SYNTH),$(ECO_SYNTH)/rat_top/synth.log)
	@grep -h "^synthesis:" $(ECO_SYNTH)/rat_top/synth.log

.PHONY: synth-slice-eco synth-top-eco
synth-slice-eco: $(ECO_SYNTH)/rat_slice/netlist.v
synth-top-eco:   $(ECO_SYNTH)/rat_top/netlist.v

# ----------------------------------------------------------------------------
# Function checks of the second revision
# ----------------------------------------------------------------------------

# Lock, design, bench, coverage and mutants of the patched sources, each
# level into its own folder
ECO_FUNCTION := lock,design,bench,coverage,mutants

.PHONY: function-slice-eco function-top-eco function-eco
function-slice-eco: eco-sources
	signoff run signoff/rat_slice_eco.toml -j $(THREADS) --only $(ECO_FUNCTION) \
	    --out $(BUILD)/signoff/rat_slice_eco.function

function-top-eco: eco-sources
	signoff run signoff/rat_top_eco.toml -j $(THREADS) --only $(ECO_FUNCTION) \
	    --out $(BUILD)/signoff/rat_top_eco.function

function-eco: function-slice-eco function-top-eco

# ----------------------------------------------------------------------------
# ECO layouts
# ----------------------------------------------------------------------------

# Each level's ECO is a stage on the base revision's final database, which
# make keeps building as it is. The top's ECO stands on the views of the
# slice's ECO layout.
ECO_SLICE_DIR := $(ECO_BUILD)/rat_slice
ECO_TOP_DIR   := $(ECO_BUILD)/rat_top
ECO_SCRIPTS   := eco/common.tcl flow/common/route.tcl

ECO_SLICE_VIEWS := $(ECO_SLICE_DIR)/rat_slice.lef \
                   $(addprefix $(ECO_SLICE_DIR)/rat_slice_,slow.lib typical.lib fast.lib)
ECO_SLICE_ENV   := SLICE_LEF=$(ECO_SLICE_DIR)/rat_slice.lef \
                   SLICE_LIB_SLOW=$(ECO_SLICE_DIR)/rat_slice_slow.lib \
                   SLICE_LIB_FAST=$(ECO_SLICE_DIR)/rat_slice_fast.lib

$(ECO_SLICE_DIR)/final.sha256: FORCE
	$(call stamp,$(SLICE_DIR)/final.odb eco/slice.tcl $(ECO_SCRIPTS) $(SLICE_FLOW))

$(ECO_TOP_DIR)/final.sha256: FORCE
	$(call stamp,$(TOP_DIR)/final.odb $(TOP_DIR)/scan_chains.tsv eco/top.tcl $(ECO_SCRIPTS) \
	    flow/top/settings.tcl $(TOP_SDCS) $(ECO_SLICE_VIEWS) tools/tools.mk)

$(ECO_SLICE_DIR)/final.sha256: $(SLICE_DIR)/final.odb
$(ECO_TOP_DIR)/final.sha256:   $(TOP_DIR)/final.odb $(ECO_SLICE_VIEWS)

$(ECO_SLICE_DIR)/final.odb: $(ECO_SLICE_DIR)/final.sha256
	$(call logged,SLICE_BUILD_DIR=$(SLICE_DIR) ECO_DIR=$(ECO_SLICE_DIR) $(PNR) eco/slice.tcl,$(ECO_SLICE_DIR)/eco.log)
	@grep -h "^eco: [a-z]* WNS" $(ECO_SLICE_DIR)/eco.log

$(ECO_TOP_DIR)/final.odb: $(ECO_TOP_DIR)/final.sha256
	$(call logged,TOP_BUILD_DIR=$(TOP_DIR) ECO_DIR=$(ECO_TOP_DIR) $(ECO_SLICE_ENV) $(PNR) eco/top.tcl,$(ECO_TOP_DIR)/eco.log)
	@grep -h "^[a-z]*: setup WNS" $(ECO_TOP_DIR)/eco.log

# Slice views, one a session, from the ECO layout
$(ECO_SLICE_VIEWS) &: $(ECO_SLICE_DIR)/final.odb flow/slice/views.tcl
	$(call logged,SLICE_BUILD_DIR=$(ECO_SLICE_DIR) STAGE=final VIEW=lef $(PNR) flow/slice/views.tcl,$(ECO_SLICE_DIR)/views.lef.log)
	$(call logged,SLICE_BUILD_DIR=$(ECO_SLICE_DIR) STAGE=final VIEW=slow $(PNR) flow/slice/views.tcl,$(ECO_SLICE_DIR)/views.slow.log)
	$(call logged,SLICE_BUILD_DIR=$(ECO_SLICE_DIR) STAGE=final VIEW=typical $(PNR) flow/slice/views.tcl,$(ECO_SLICE_DIR)/views.typical.log)
	$(call logged,SLICE_BUILD_DIR=$(ECO_SLICE_DIR) STAGE=final VIEW=fast $(PNR) flow/slice/views.tcl,$(ECO_SLICE_DIR)/views.fast.log)

$(ECO_SLICE_DIR)/rat_slice.gds: $(ECO_SLICE_DIR)/final.odb flow/common/stream.py
	$(call logged,$(STREAM) --def $(ECO_SLICE_DIR)/final.def \
	    --lef $(ASAP7)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(SRAM_LEFS) \
	    --gds $(CELL_GDS) --out $@,$(ECO_SLICE_DIR)/stream.log)

$(ECO_TOP_DIR)/rat_top.gds: $(ECO_TOP_DIR)/final.odb $(ECO_SLICE_DIR)/rat_slice.gds flow/common/stream.py
	$(call logged,$(STREAM) --def $(ECO_TOP_DIR)/final.def \
	    --lef $(ASAP7)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(ECO_SLICE_DIR)/rat_slice.lef \
	    --gds $(CELL_GDS) $(ECO_SLICE_DIR)/rat_slice.gds --out $@,$(ECO_TOP_DIR)/stream.log)

# Pictures of each level's ECO cells on its base layout, for runs/
.PHONY: eco-pictures
eco-pictures: $(SLICE_DIR)/final.odb $(TOP_DIR)/final.odb $(ECO_SLICE_DIR)/final.odb $(ECO_TOP_DIR)/final.odb
	$(foreach level,rat_slice rat_top,python3 scripts/eco_picture.py --base-def $(BUILD)/$(level)/final.def \
	    --eco-def $(ECO_BUILD)/$(level)/final.def --lef $(CELL_LEFS) --out runs/pictures/$(level)_eco.svg &&) true

.PHONY: eco-slice eco-top eco-layout
eco-slice:  $(ECO_SLICE_DIR)/rat_slice.gds $(ECO_SLICE_VIEWS)
eco-top:    $(ECO_TOP_DIR)/rat_top.gds
eco-layout: eco-slice eco-top

include eco/checks.mk
