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
ECO_TB_SOURCES  := tb/rat_tb.sv tb/rat_tb_pkg.sv $(wildcard eco/tb/*)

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
# named by ECO_SLICE_LIB, the base slice's until the slice's ECO layout
# writes its own.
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
