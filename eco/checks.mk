# ============================================================================
# checks.mk  Own checks of the ECO revision
# ============================================================================

# Each check runs the base revision's target in a recursive make on the ECO
# revision's layouts, sources and sign-off runs, and writes its results to
# folders of the ECO revision's own.
ECO_CHECK_INPUTS := CHECK_BUILD=$(ECO_BUILD) CHECK_SLICE_DIR=$(ECO_SLICE_DIR) CHECK_TOP_DIR=$(ECO_TOP_DIR) \
    CHECK_SLICE_SYNTH=$(ECO_SYNTH)/rat_slice CHECK_TOP_SYNTH=$(ECO_SYNTH)/rat_top \
    CHECK_RTL=$(ECO_RTL) CHECK_TB=$(ECO_TB) CHECK_SLICE_NAME=rat_slice_eco CHECK_TOP_NAME=rat_top_eco

# ----------------------------------------------------------------------------
# Changes against the base layouts
# ----------------------------------------------------------------------------

# Cells that the ECO may add, resize or move at each level, and the longest
# move in um
ECO_MOVES_DIR   := $(ECO_BUILD)/moves
ECO_SLICE_CELLS := 150
ECO_TOP_CELLS   := 40
ECO_MOVE_UM     := 10

.PHONY: eco-moves-slice eco-moves-top
eco-moves-slice: $(SLICE_DIR)/final.odb $(ECO_SLICE_DIR)/final.odb
	python3 scripts/eco_moves.py --base $(SLICE_DIR)/final.def --eco $(ECO_SLICE_DIR)/final.def \
	    --max-changed $(ECO_SLICE_CELLS) --max-move-um $(ECO_MOVE_UM) --report $(ECO_MOVES_DIR)/rat_slice.tsv

eco-moves-top: $(TOP_DIR)/final.odb $(ECO_TOP_DIR)/final.odb
	python3 scripts/eco_moves.py --base $(TOP_DIR)/final.def --eco $(ECO_TOP_DIR)/final.def \
	    --max-changed $(ECO_TOP_CELLS) --max-move-um $(ECO_MOVE_UM) --report $(ECO_MOVES_DIR)/rat_top.tsv

# The script's cases on bad DEFs are in tests/cases (make check-cases
# CASES=eco_moves).

# ----------------------------------------------------------------------------
# Equivalence, scan and four-state checks
# ----------------------------------------------------------------------------

# The synthesis stages of the patched RTL guide the proofs
.PHONY: equiv-slice-eco equiv-top-eco scan-sim-slice-eco scan-sim-top-eco xcheck-eco
equiv-slice-eco: $(ECO_SYNTH)/rat_slice/netlist.v
	$(MAKE) equiv-slice $(ECO_CHECK_INPUTS)

equiv-top-eco: $(ECO_SYNTH)/rat_top/netlist.v
	$(MAKE) equiv-top $(ECO_CHECK_INPUTS)

scan-sim-slice-eco: $(ECO_SLICE_DIR)/final.odb eco-sources
	$(MAKE) scan-sim-slice $(ECO_CHECK_INPUTS)

scan-sim-top-eco: $(ECO_SLICE_DIR)/final.odb $(ECO_TOP_DIR)/final.odb eco-sources
	$(MAKE) scan-sim-top $(ECO_CHECK_INPUTS)

# The four-state run reads every RTL file from the patched copy, and a bench
# file from its copy where the bench patch made one
ECO_XCHECK_LIST := $(ECO_BUILD)/xcheck/rat_xcheck.f

$(ECO_XCHECK_LIST): tb/rat_xcheck.f $(ECO_RTL)/patched $(ECO_TB)/patched
	@mkdir -p $(@D)
	@while read -r line; do \
	    case $$line in \
	        +incdir+rtl) echo "+incdir+$(ECO_RTL)" ;; \
	        rtl/*)       echo "$(ECO_RTL)/$${line#rtl/}" ;; \
	        tb/*)        if [ -f "$(ECO_TB)/$${line#tb/}" ]; then echo "$(ECO_TB)/$${line#tb/}"; else echo "$$line"; fi ;; \
	        *)           echo "$$line" ;; \
	    esac; \
	done < tb/rat_xcheck.f > $@.new
	@status=0; \
	while read -r line; do \
	    case $$line in \
	        //*|"")    ;; \
	        +incdir+*) [ -d "$${line#+incdir+}" ] || { echo "xcheck-eco: no folder $${line#+incdir+}"; status=1; } ;; \
	        *)         [ -f "$$line" ] || { echo "xcheck-eco: no file $$line"; status=1; } ;; \
	    esac; \
	done < $@.new; \
	exit $$status
	@mv $@.new $@
	@echo "xcheck-eco: $@ names $$(grep -c '^[^/+]' $@) files, $$(grep -c '^$(ECO_BUILD)/' $@) of them patched copies"

xcheck-eco: $(ECO_XCHECK_LIST)
	$(MAKE) xcheck $(ECO_CHECK_INPUTS) XCHECK_LIST=$(ECO_XCHECK_LIST)

# ----------------------------------------------------------------------------
# SLVT share, floorplan figures and power
# ----------------------------------------------------------------------------

.PHONY: slvt-share-eco strap-check-eco clock-lead-slice-eco utilization-slice-eco utilization-top-eco power-idle-eco
slvt-share-eco: $(ECO_SLICE_DIR)/final.odb $(ECO_TOP_DIR)/final.odb
	$(MAKE) slvt-share $(ECO_CHECK_INPUTS)

strap-check-eco: $(ECO_TOP_DIR)/final.odb
	$(MAKE) strap-check $(ECO_CHECK_INPUTS)

clock-lead-slice-eco: $(ECO_SLICE_DIR)/final.odb
	$(MAKE) clock-lead-slice $(ECO_CHECK_INPUTS)

# The ECO revision has no placed layout, so both levels are measured on the
# final one. There the slice's density east of the history SRAM, a
# placement bar, is printed and not judged.
utilization-slice-eco: $(ECO_SYNTH)/rat_slice/netlist.v
	$(MAKE) utilization-slice $(ECO_CHECK_INPUTS) SLICE_STAGE=final

utilization-top-eco:
	$(MAKE) utilization-top $(ECO_CHECK_INPUTS) TOP_STAGE=final

power-idle-eco: eco-sources
	$(MAKE) power-idle $(ECO_CHECK_INPUTS)

# ----------------------------------------------------------------------------
# Timing across both levels and the slices' power at the top
# ----------------------------------------------------------------------------

.PHONY: signoff-parasitics-eco flat-timing-eco view-accuracy-eco slice-power-entry-eco
signoff-parasitics-eco: $(ECO_SLICE_DIR)/final.odb $(ECO_TOP_DIR)/final.odb
	$(MAKE) signoff-parasitics $(ECO_CHECK_INPUTS)

flat-timing-eco:
	$(MAKE) flat-timing $(ECO_CHECK_INPUTS)

view-accuracy-eco:
	$(MAKE) view-accuracy $(ECO_CHECK_INPUTS)

slice-power-entry-eco:
	$(MAKE) slice-power-entry $(ECO_CHECK_INPUTS)
