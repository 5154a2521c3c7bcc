# ============================================================================
# handoff.mk  Hand-off views of both levels for each revision
# ============================================================================

HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_WORK    := $(BUILD)/handoff_work
HANDOFF_THREADS := 4

# Revisions and the folders that hold their final databases, netlists and
# GDS (final.odb, final.v, LEVEL.gds)
HANDOFF_BASE       := base
HANDOFF_BASE_SLICE := $(BUILD)/rat_slice
HANDOFF_BASE_TOP   := $(BUILD)/rat_top
HANDOFF_ECO        := eco
HANDOFF_ECO_SLICE  := $(BUILD)/eco/rat_slice
HANDOFF_ECO_TOP    := $(BUILD)/eco/rat_top

HANDOFF_CORNERS     := slow typical fast
HANDOFF_SLICE_MODES := $(filter-out common,$(patsubst constraints/rat_slice.%.sdc,%,$(SLICE_SDCS)))
HANDOFF_TOP_MODES   := $(filter-out common,$(patsubst constraints/rat_top.%.sdc,%,$(TOP_SDCS)))

# Ports that may have no arc in a functional view: scan_en is held by case
# analysis, and the top reads neither HTRANS[0] nor write data above bit 1
HANDOFF_SLICE_UNTIMED := scan_en
HANDOFF_TOP_UNTIMED   := scan_en ahb_trans[0] $(foreach bit,$(shell seq 2 31),ahb_wdata[$(bit)])

# Layout sessions of the hand-off keep to their own thread count, beside
# other long runs. The count is private, so that a layout stage that make
# redoes on the way keeps its own.
$(HANDOFF_DIR)/% $(HANDOFF_WORK)/%: private THREADS = $(HANDOFF_THREADS)
HANDOFF_PNR = PNR_THREADS=$(HANDOFF_THREADS) $(PNR)

# Files of one level: $(1) revision folder, $(2) level, $(3) its modes
handoff_files = $(addprefix $(1)/$(2)/,$(2).gds $(2).lef $(2).v \
    $(foreach corner,$(HANDOFF_CORNERS),$(2)_$(corner).lib $(2)_$(corner).spef) \
    $(foreach mode,$(3),$(2).$(mode).sdc))

# ----------------------------------------------------------------------------
# Rules of one revision
# ----------------------------------------------------------------------------

# $(1) revision, $(2) slice database folder, $(3) top database folder
define handoff_revision

HANDOFF_FILES_$(1) := $(call handoff_files,$(HANDOFF_DIR)/$(1),rat_slice,$(HANDOFF_SLICE_MODES)) \
                      $(call handoff_files,$(HANDOFF_DIR)/$(1),rat_top,$(HANDOFF_TOP_MODES))

# Slice views, one a session. The slice's view script writes beside its
# database, so it runs on a work folder that links the final one.
$(addprefix $(HANDOFF_DIR)/$(1)/rat_slice/,rat_slice.lef $(foreach corner,$(HANDOFF_CORNERS),rat_slice_$(corner).lib)) &: \
        $(2)/final.odb flow/slice/views.tcl flow/slice/settings.tcl $(SLICE_SDCS)
	@mkdir -p $(HANDOFF_WORK)/$(1)/rat_slice $(HANDOFF_DIR)/$(1)/rat_slice
	@ln -sfn $(abspath $(2)/final.odb) $(HANDOFF_WORK)/$(1)/rat_slice/final.odb
	$(foreach view,lef $(HANDOFF_CORNERS),$$(call logged,SLICE_BUILD_DIR=$(HANDOFF_WORK)/$(1)/rat_slice STAGE=final VIEW=$(view) \
	    $$(HANDOFF_PNR) flow/slice/views.tcl,$(HANDOFF_WORK)/$(1)/rat_slice/views.$(view).log)
	)
	cp $(addprefix $(HANDOFF_WORK)/$(1)/rat_slice/,rat_slice.lef $(foreach corner,$(HANDOFF_CORNERS),rat_slice_$(corner).lib)) \
	    $(HANDOFF_DIR)/$(1)/rat_slice/

# Top views, one a session, on the slice views and the top's parasitics of
# the same revision
$(addprefix $(HANDOFF_DIR)/$(1)/rat_top/,rat_top.lef $(foreach corner,$(HANDOFF_CORNERS),rat_top_$(corner).lib)) &: \
        $(3)/final.odb flow/top/views.tcl flow/top/settings.tcl $(TOP_SDCS) \
        $(addprefix $(HANDOFF_DIR)/$(1)/rat_slice/,rat_slice.lef $(foreach corner,$(HANDOFF_CORNERS),rat_slice_$(corner).lib)) \
        $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/rat_top/rat_top_$(corner).spef)
	@mkdir -p $(HANDOFF_WORK)/$(1)/rat_top $(HANDOFF_DIR)/$(1)/rat_top
	$(foreach view,lef $(HANDOFF_CORNERS),$$(call logged,VIEW=$(view) VIEW_DATABASE=$(3)/final.odb \
	    VIEW_OUT=$(HANDOFF_DIR)/$(1)/rat_top VIEW_WORK=$(HANDOFF_WORK)/$(1)/rat_top \
	    $(if $(filter lef,$(view)),,VIEW_SPEF=$(HANDOFF_DIR)/$(1)/rat_top/rat_top_$(view).spef) \
	    SLICE_LEF=$(HANDOFF_DIR)/$(1)/rat_slice/rat_slice.lef \
	    SLICE_LIB_SLOW=$(HANDOFF_DIR)/$(1)/rat_slice/rat_slice_slow.lib \
	    SLICE_LIB_TYPICAL=$(HANDOFF_DIR)/$(1)/rat_slice/rat_slice_typical.lib \
	    SLICE_LIB_FAST=$(HANDOFF_DIR)/$(1)/rat_slice/rat_slice_fast.lib \
	    $$(HANDOFF_PNR) flow/top/views.tcl,$(HANDOFF_WORK)/$(1)/rat_top/views.$(view).log)
	)

# Parasitics. The kit has one set of extraction rules, so one extraction
# stands for every corner, and the corners' files are copies of it.
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/rat_slice/rat_slice_$(corner).spef) &: \
        $(2)/final.odb flow/flat/write_level.tcl flow/slice/settings.tcl
	@mkdir -p $(HANDOFF_WORK)/$(1)/spef $(HANDOFF_DIR)/$(1)/rat_slice
	$$(call logged,FLAT_LEVEL=rat_slice FLAT_DATABASE=$(2)/final.odb FLAT_OUT=$(HANDOFF_WORK)/$(1)/spef \
	    $$(HANDOFF_PNR) flow/flat/write_level.tcl,$(HANDOFF_WORK)/$(1)/spef/rat_slice.log)
	@grep -q "^write_level: rat_slice .*, extracted$$$$" $(HANDOFF_WORK)/$(1)/spef/rat_slice.log \
	    || { echo "handoff: $(2)/final.odb gave no extraction"; exit 1; }
	$(foreach corner,$(HANDOFF_CORNERS),cp $(HANDOFF_WORK)/$(1)/spef/rat_slice.spef $(HANDOFF_DIR)/$(1)/rat_slice/rat_slice_$(corner).spef &&) true

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/rat_top/rat_top_$(corner).spef) &: \
        $(3)/final.odb flow/flat/write_level.tcl flow/slice/settings.tcl \
        $(HANDOFF_DIR)/$(1)/rat_slice/rat_slice.lef $(HANDOFF_DIR)/$(1)/rat_slice/rat_slice_slow.lib
	@mkdir -p $(HANDOFF_WORK)/$(1)/spef $(HANDOFF_DIR)/$(1)/rat_top
	$$(call logged,FLAT_LEVEL=rat_top FLAT_DATABASE=$(3)/final.odb FLAT_OUT=$(HANDOFF_WORK)/$(1)/spef \
	    SLICE_LEF=$(HANDOFF_DIR)/$(1)/rat_slice/rat_slice.lef SLICE_LIB_SLOW=$(HANDOFF_DIR)/$(1)/rat_slice/rat_slice_slow.lib \
	    $$(HANDOFF_PNR) flow/flat/write_level.tcl,$(HANDOFF_WORK)/$(1)/spef/rat_top.log)
	@grep -q "^write_level: rat_top .*, extracted$$$$" $(HANDOFF_WORK)/$(1)/spef/rat_top.log \
	    || { echo "handoff: $(3)/final.odb gave no extraction"; exit 1; }
	$(foreach corner,$(HANDOFF_CORNERS),cp $(HANDOFF_WORK)/$(1)/spef/rat_top.spef $(HANDOFF_DIR)/$(1)/rat_top/rat_top_$(corner).spef &&) true

# Constraints of each mode, written out from the final layout and its
# parasitics
$(HANDOFF_DIR)/$(1)/rat_slice/rat_slice.%.sdc: $(2)/final.odb flow/common/mode_sdc.tcl flow/slice/settings.tcl $(SLICE_SDCS) \
        $(HANDOFF_DIR)/$(1)/rat_slice/rat_slice_slow.spef
	@mkdir -p $(HANDOFF_WORK)/$(1)/sdc
	$$(call logged,SDC_LEVEL=rat_slice SDC_MODE=$$* SDC_DATABASE=$(2)/final.odb SDC_OUT=$$@ \
	    SDC_SPEF=$(HANDOFF_DIR)/$(1)/rat_slice/rat_slice_slow.spef \
	    $$(HANDOFF_PNR) flow/common/mode_sdc.tcl,$(HANDOFF_WORK)/$(1)/sdc/rat_slice.$$*.log)

$(HANDOFF_DIR)/$(1)/rat_top/rat_top.%.sdc: $(3)/final.odb flow/common/mode_sdc.tcl flow/top/settings.tcl $(TOP_SDCS) \
        $(HANDOFF_DIR)/$(1)/rat_slice/rat_slice.lef $(HANDOFF_DIR)/$(1)/rat_slice/rat_slice_slow.lib \
        $(HANDOFF_DIR)/$(1)/rat_top/rat_top_slow.spef
	@mkdir -p $(HANDOFF_WORK)/$(1)/sdc
	$$(call logged,SDC_LEVEL=rat_top SDC_MODE=$$* SDC_DATABASE=$(3)/final.odb SDC_OUT=$$@ \
	    SDC_SPEF=$(HANDOFF_DIR)/$(1)/rat_top/rat_top_slow.spef \
	    SLICE_LEF=$(HANDOFF_DIR)/$(1)/rat_slice/rat_slice.lef SLICE_LIB_SLOW=$(HANDOFF_DIR)/$(1)/rat_slice/rat_slice_slow.lib \
	    $$(HANDOFF_PNR) flow/common/mode_sdc.tcl,$(HANDOFF_WORK)/$(1)/sdc/rat_top.$$*.log)

# Netlists and GDS as the flow wrote them, which sign-off and the
# equivalence check read
$(HANDOFF_DIR)/$(1)/rat_slice/rat_slice.v: $(2)/final.odb
	@mkdir -p $$(@D)
	cp $(2)/final.v $$@

$(HANDOFF_DIR)/$(1)/rat_top/rat_top.v: $(3)/final.odb
	@mkdir -p $$(@D)
	cp $(3)/final.v $$@

$(HANDOFF_DIR)/$(1)/rat_slice/rat_slice.gds: $(2)/rat_slice.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/rat_top/rat_top.gds: $(3)/rat_top.gds
	@mkdir -p $$(@D)
	cp $$< $$@

# Checks of the views: an arc on every timed port, every pin on an edge
$(HANDOFF_WORK)/$(1)/rat_slice.arcs.tsv: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/rat_slice/rat_slice_$(corner).lib) \
        scripts/liberty_arcs.py
	python3 scripts/liberty_arcs.py --cell rat_slice $(foreach port,$(HANDOFF_SLICE_UNTIMED),--allow '$(port)') \
	    --report $$@ $$(filter %.lib,$$^)

$(HANDOFF_WORK)/$(1)/rat_top.arcs.tsv: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/rat_top/rat_top_$(corner).lib) \
        scripts/liberty_arcs.py
	python3 scripts/liberty_arcs.py --cell rat_top $(foreach port,$(HANDOFF_TOP_UNTIMED),--allow '$(port)') \
	    --report $$@ $$(filter %.lib,$$^)

$(HANDOFF_WORK)/$(1)/rat_slice.pins.txt: $(HANDOFF_DIR)/$(1)/rat_slice/rat_slice.lef scripts/block_pins.py
	python3 scripts/block_pins.py --lef $$< --macro rat_slice --out $$@

$(HANDOFF_WORK)/$(1)/rat_top.pins.txt: $(HANDOFF_DIR)/$(1)/rat_top/rat_top.lef scripts/block_pins.py
	python3 scripts/block_pins.py --lef $$< --macro rat_top --out $$@

# List of the files with their checksums and sizes
$(HANDOFF_DIR)/$(1)/manifest.txt: $$(HANDOFF_FILES_$(1)) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py --root $(HANDOFF_DIR)/$(1) --revision $(1) --out $$@ $$(HANDOFF_FILES_$(1))

.PHONY: handoff-$(1)
handoff-$(1): $(HANDOFF_DIR)/$(1)/manifest.txt \
        $(foreach level,rat_slice rat_top,$(HANDOFF_WORK)/$(1)/$(level).arcs.tsv $(HANDOFF_WORK)/$(1)/$(level).pins.txt)

endef

$(eval $(call handoff_revision,$(HANDOFF_BASE),$(HANDOFF_BASE_SLICE),$(HANDOFF_BASE_TOP)))
$(eval $(call handoff_revision,$(HANDOFF_ECO),$(HANDOFF_ECO_SLICE),$(HANDOFF_ECO_TOP)))

.PHONY: handoff
handoff: handoff-$(HANDOFF_BASE) handoff-$(HANDOFF_ECO)
