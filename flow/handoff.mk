# =============================================================================
# handoff.mk    Hand-off views of both levels for chip integration
# =============================================================================

# The views are written from each level's final stage into build/handoff/NAME.
# A run removes NAME, builds the views in NAME.partial and renames that
# folder only once every view is present and not empty, so a failed run
# leaves no NAME folder behind.

HANDOFF_DIR    := build/handoff
HANDOFF_LEVELS := fdc_engine fdc_top
HANDOFF_STAGES := 6_final 7_eco 8_eco 9_eco 10_eco 11_eco 12_eco 13_eco 14_eco

# Sign-off's run on each level's final stage, and the target that makes it
HANDOFF_SIGNOFF_fdc_engine ?= build/signoff/fdc_engine
HANDOFF_SIGNOFF_fdc_top    ?= build/signoff/fdc_top
handoff_signoff_fdc_engine := signoff-engine
handoff_signoff_fdc_top    := signoff-top

# The views of one level, as make views lists them
handoff_views = $(1).gds $(1).lef $(1).v $(1)_pg.v \
                $(foreach corner,slow typ fast,$(1)_$(corner).lib $(1)_$(corner).spef) \
                $(foreach mode,func shift mbist,$(1)_$(mode).sdc) \
                $(1)_pins.csv

# Each level's stream places these cells, each with shapes of its own
handoff_cells_fdc_engine := RM_IHPSG13_2P_256x32_c2_bm_bist=4
handoff_cells_fdc_top    := fdc_engine=4 RM_IHPSG13_1P_256x64_c2_bm_bist=4 RM_IHPSG13_2P_256x32_c2_bm_bist=16

# -----------------------------------------------------------------------------
# Stream check
# -----------------------------------------------------------------------------

# Arguments: the GDS, its top cell, then CELL=COUNT for each cell that must be
# placed COUNT times in the whole hierarchy with shapes of its own
define HANDOFF_GDS_CHECK
import sys
import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.cell(sys.argv[2])
if top is None:
    sys.exit(f"handoff: {sys.argv[1]} has no cell {sys.argv[2]}")

placed = {}
def count(cell, times):
    for instance in cell.each_inst():
        child = layout.cell(instance.cell_index)
        copies = times * instance.size()
        placed[child.name] = placed.get(child.name, 0) + copies
        count(child, copies)
count(top, 1)

for entry in sys.argv[3:]:
    name, wanted = entry.split("=")
    cell = layout.cell(name)
    shapes = 0 if cell is None else sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    if placed.get(name, 0) != int(wanted) or shapes == 0:
        sys.exit(f"handoff: {sys.argv[1]} places {name} {placed.get(name, 0)} times with {shapes} shapes, not {wanted} times with its layout")
    print(f"handoff: {sys.argv[1]} places {name} {wanted} times, {shapes} shapes each")
endef
export HANDOFF_GDS_CHECK

# -----------------------------------------------------------------------------
# Views of one level
# -----------------------------------------------------------------------------

# $(1) is the level. Its final stage, its stream and sign-off's run on them
# are inputs that make views never builds: they come from a level's own flow
# and sign-off, which may be running beside it.
define handoff_level

handoff_$(1)_stage  := build/$(1)/$($(1)_FINAL)
handoff_$(1)_spefs  := $(HANDOFF_SIGNOFF_$(1))/parasitics/slow_1p08V_125C.spef \
                       $(HANDOFF_SIGNOFF_$(1))/parasitics/fast_1p32V_m40C.spef
handoff_$(1)_report := $(HANDOFF_SIGNOFF_$(1))/report.json
handoff_$(1)_finals := $$(handoff_$(1)_stage).odb $$(handoff_$(1)_stage).gds $$(handoff_$(1)_stage).spef

# Each file that sign-off judged, and the file here that must equal it. The
# top's stream holds the engine's, which its hand-off views describe.
handoff_$(1)_judged := $$(handoff_$(1)_stage).odb=$$(handoff_$(1)_stage).odb \
                       $$(handoff_$(1)_stage).gds=$$(handoff_$(1)_stage).gds \
                       $(if $(filter fdc_top,$(1)),build/fdc_engine/$(fdc_engine_FINAL).gds=$(HANDOFF_DIR)/fdc_engine/fdc_engine.gds)

.PHONY: handoff-inputs-$(1)
handoff-inputs-$(1):
	@case " $(HANDOFF_STAGES) " in *" $($(1)_FINAL) "*) ;; \
	    *) echo "handoff: $(1)_FINAL is $($(1)_FINAL), not one of the routed stages $(HANDOFF_STAGES)" >&2; exit 1 ;; \
	esac
	@for file in $$(handoff_$(1)_finals); do \
	    [ -s $$$$file ] || { echo "handoff: $$$$file is missing: make $(1)-gds first" >&2; exit 1; }; \
	done
	@for file in $$(handoff_$(1)_report) $$(handoff_$(1)_spefs); do \
	    [ -s $$$$file ] || { echo "handoff: $$$$file is missing. The $(1) views take their parasitics from sign-off's run on the final stage: make $(handoff_signoff_$(1)) first" >&2; exit 1; }; \
	done

STAMP_handoff_$(1) := flow/handoff.mk flow/lib/handoff.tcl flow/lib/timing_model.tcl flow/lib/pin_order.tcl \
        flow/lib/antenna_lef.tcl flow/lib/common.tcl flow/lib/kit.tcl flow/$(1)/setup.tcl \
        $(foreach sdc,constraints flow func shift mbist,flow/$(1)/$(sdc).sdc) \
        $$(handoff_$(1)_finals) $$(handoff_$(1)_spefs) $$(handoff_$(1)_report)
build/stamps/handoff_$(1).md5: | handoff-inputs-$(1)

$(HANDOFF_DIR)/$(1)/$(1)_views.txt: build/stamps/handoff_$(1).md5 \
        $(if $(filter fdc_top,$(1)),$(HANDOFF_DIR)/fdc_engine/fdc_engine_views.txt)
	rm -rf $(HANDOFF_DIR)/$(1) $(HANDOFF_DIR)/$(1).partial
	mkdir -p $(HANDOFF_DIR)/$(1).partial $(HANDOFF_DIR)/logs

# Sign-off judged exactly these files
	@for pair in $$(handoff_$(1)_judged); do \
	    judged=$$$$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2], "none"))' \
	        $$(handoff_$(1)_report) $$$${pair%%=*}); \
	    if [ "$$$$judged" != "$$$$(sha256sum < $$$${pair#*=} | cut -d ' ' -f 1)" ]; then \
	        echo "handoff: $$$${pair#*=} is not the $$$${pair%%=*} that $(HANDOFF_SIGNOFF_$(1)) judged: make $(handoff_signoff_$(1)) again" >&2; \
	        exit 1; \
	    fi; \
	done
	@if [ $$(handoff_$(1)_stage).gds -ot $$(handoff_$(1)_stage).odb ]; then \
	    echo "handoff: $$(handoff_$(1)_stage).gds is older than its database" >&2; exit 1; \
	fi

# Parasitics are sign-off's slow and fast extraction. The typical corner is
# the flow's own, which must equal sign-off's before its scaling of C.
	cp $$(word 1,$$(handoff_$(1)_spefs)) $(HANDOFF_DIR)/$(1).partial/$(1)_slow.spef
	cp $$(word 2,$$(handoff_$(1)_spefs)) $(HANDOFF_DIR)/$(1).partial/$(1)_fast.spef
	@cmp -s <(sed '/^\*DATE/d; /^\*C_UNIT/d' $$(handoff_$(1)_stage).spef) \
	        <(sed '/^\*DATE/d; /^\*C_UNIT/d' $$(word 1,$$(handoff_$(1)_spefs))) \
	    || { echo "handoff: $$(handoff_$(1)_stage).spef differs from sign-off's extraction in $(HANDOFF_SIGNOFF_$(1))" >&2; exit 1; }
	cp $$(handoff_$(1)_stage).spef $(HANDOFF_DIR)/$(1).partial/$(1)_typ.spef

	$(PYTHON) -c "$$$$HANDOFF_GDS_CHECK" $$(handoff_$(1)_stage).gds $(1) $(handoff_cells_$(1))
	cp $$(handoff_$(1)_stage).gds $(HANDOFF_DIR)/$(1).partial/$(1).gds

# One session for each corner's model, then one for each mode
	@for task in slow typ fast func shift mbist; do \
	    echo "handoff: $(1) $$$$task"; \
	    FDC_BLOCK=$(1) FDC_BUILD=build/$(1) FDC_STAGE=$($(1)_FINAL) FDC_TASK=$$$$task \
	    FDC_VIEWS=$(HANDOFF_DIR)/$(1).partial \
	    $(if $(filter fdc_top,$(1)),FDC_BLOCK_VIEWS=$(HANDOFF_DIR)/fdc_engine) \
	    $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/lib/handoff.tcl \
	        > $(HANDOFF_DIR)/logs/$(1)_$$$$task.log 2>&1 \
	        || { tail -n 20 $(HANDOFF_DIR)/logs/$(1)_$$$$task.log; \
	             echo "handoff: $(1) $$$$task failed, see $(HANDOFF_DIR)/logs/$(1)_$$$$task.log" >&2; exit 1; }; \
	done

# Every view present and not empty, then the folder takes its name
	@cd $(HANDOFF_DIR)/$(1).partial && for view in $(call handoff_views,$(1)); do \
	    [ -s $$$$view ] || { echo "handoff: $(1) has no $$$$view" >&2; exit 1; }; \
	done
	@if grep -l -E 'at_mean_arrival|/opt/signoff' $(HANDOFF_DIR)/$(1).partial/*.sdc; then \
	    echo "handoff: a written SDC still calls sign-off's helpers" >&2; exit 1; \
	fi
	cd $(HANDOFF_DIR)/$(1).partial && ls -l $(call handoff_views,$(1)) \
	    | awk '{ printf "%-28s %12d\n", $$$$NF, $$$$5 }' > $(1)_views.txt
	mv $(HANDOFF_DIR)/$(1).partial $(HANDOFF_DIR)/$(1)

.PHONY: $(1)-handoff
$(1)-handoff: $(HANDOFF_DIR)/$(1)/$(1)_views.txt

endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# -----------------------------------------------------------------------------
# All views
# -----------------------------------------------------------------------------

views: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)/$(level)_views.txt)
	@for level in $(HANDOFF_LEVELS); do \
	    echo "== $(HANDOFF_DIR)/$$level"; \
	    cat $(HANDOFF_DIR)/$$level/$${level}_views.txt; \
	done

# -----------------------------------------------------------------------------
# Pin tables of the integration notes
# -----------------------------------------------------------------------------

# doc/pin_order.rst is committed, so it is written only on request, from
# the views of the final stages.
.PHONY: pin-tables
pin-tables: views
	$(PYTHON) flow/lib/pin_table.py doc/pin_order.rst \
	    $(foreach level,$(HANDOFF_LEVELS),$(level) $(HANDOFF_DIR)/$(level)/$(level)_pins.csv)
