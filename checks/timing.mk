# =============================================================================
# timing.mk    Flat timing across fdc_top and its engines
# =============================================================================

STA               ?= sta
TCLSH             ?= tclsh
OPENROAD          ?= openroad
FLAT_THREADS      := 4

CHECK_STAGE_ENGINE ?= $(fdc_engine_FINAL)
CHECK_STAGE_TOP    ?= $(fdc_top_FINAL)
CHECK_STAGE        ?= $(CHECK_STAGE_ENGINE)/$(CHECK_STAGE_TOP)
FLAT_STAGE_TOP    ?= $(CHECK_STAGE_TOP)
FLAT_STAGE_ENGINE ?= $(CHECK_STAGE_ENGINE)
FLAT_SOURCE       ?= signoff
FLAT_CORNERS      ?= slow fast
FLAT_MODES        ?= func shift mbist
FLAT_DIR          := build/checks/timing

# signoff names its parasitics after the kit's corners
FLAT_SPEF_slow    := slow_1p08V_125C
FLAT_SPEF_fast    := fast_1p32V_m40C

# -----------------------------------------------------------------------------
# Netlists and parasitics
# -----------------------------------------------------------------------------

ifeq ($(FLAT_SOURCE),signoff)
flat_netlist = build/signoff/$(1)/layout/final.v
else ifeq ($(FLAT_SOURCE),flow)
flat_netlist = build/$(1)/$(FLAT_STAGE_$(1)).v
else
$(error FLAT_SOURCE is signoff or flow, not $(FLAT_SOURCE))
endif

flat_spef = build/signoff/$(1)/parasitics/@CORNER@.spef

FLAT_STAGE_fdc_top    = $(FLAT_STAGE_TOP)
FLAT_STAGE_fdc_engine = $(FLAT_STAGE_ENGINE)

FLAT_DEV     := $(FLAT_DIR)/dev
FLAT_DEV_TOP := $(FLAT_DEV)/fdc_top_$(FLAT_STAGE_TOP)
FLAT_DEV_ENG := $(FLAT_DEV)/fdc_engine_$(FLAT_STAGE_ENGINE)

# -----------------------------------------------------------------------------
# Sessions
# -----------------------------------------------------------------------------

# $(1) output folder, $(2) top netlist, $(3) engine netlist, $(4) top SPEF
# and $(5) engine SPEF, where @CORNER@ stands for the corner. One sta session
# per corner and mode, so that each reads one Liberty corner and one SDC.
define flat_sessions
	@mkdir -p $(1)
	@rm -f $(1)/*.status $(1)/*.summary $(1)/*.log $(1)/summary.txt
	@for corner in $(FLAT_CORNERS); do \
	    for mode in $(FLAT_MODES); do \
	        case $$corner in \
	            slow) spef=$(FLAT_SPEF_slow) ;; \
	            fast) spef=$(FLAT_SPEF_fast) ;; \
	            *) spef=unknown ;; \
	        esac; \
	        echo "flat timing: $$corner $$mode"; \
	        FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_OUT=$(1) \
	        FLAT_TOP_NETLIST=$(2) FLAT_ENGINE_NETLIST=$(3) \
	        FLAT_TOP_SPEF=$$(echo $(4) | sed "s/@CORNER@/$$spef/") \
	        FLAT_ENGINE_SPEF=$$(echo $(5) | sed "s/@CORNER@/$$spef/") \
	        $(STA) -no_splash -no_init -threads $(FLAT_THREADS) -exit checks/timing/flat_timing.tcl \
	            > $(1)/$${corner}_$$mode.log 2>&1; \
	        echo $$? > $(1)/$${corner}_$$mode.status; \
	    done; \
	done
	$(TCLSH) checks/timing/summary.tcl $(1) $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(corner)_$(mode)))
endef

.PHONY: check-flat-timing check-flat-timing-dev check-flat-timing-dev-copy

# Routed netlists of both levels with signoff's extracted parasitics
check-flat-timing:
	$(call flat_sessions,$(FLAT_DIR)/run,$(call flat_netlist,fdc_top),$(call flat_netlist,fdc_engine),$(call flat_spef,fdc_top),$(call flat_spef,fdc_engine))

# -----------------------------------------------------------------------------
# Development runs
# -----------------------------------------------------------------------------

# The flow rewrites its stage files while it runs, so development reads
# copies taken by check-flat-timing-dev-copy. Parasitics are estimated from
# placement, clock nets included, and the summary never passes.
check-flat-timing-dev-copy:
	@mkdir -p $(FLAT_DEV)/views
	cp build/fdc_top/$(FLAT_STAGE_TOP).v      $(FLAT_DEV_TOP).v
	cp build/fdc_top/$(FLAT_STAGE_TOP).def    $(FLAT_DEV_TOP).def
	cp build/fdc_engine/$(FLAT_STAGE_ENGINE).v   $(FLAT_DEV_ENG).v
	cp build/fdc_engine/$(FLAT_STAGE_ENGINE).def $(FLAT_DEV_ENG).def
	cp build/fdc_engine/views/fdc_engine.lef build/fdc_engine/views/fdc_engine_slow.lib $(FLAT_DEV)/views/

$(FLAT_DEV)/%.spef: $(FLAT_DEV)/%.def checks/timing/estimate_spef.tcl
	FLAT_LEVEL=$(if $(filter fdc_top_%,$*),fdc_top,fdc_engine) FLAT_DEF=$< FLAT_SPEF=$@ \
	FLAT_ENGINE_LEF=$(FLAT_DEV)/views/fdc_engine.lef FLAT_ENGINE_LIB=$(FLAT_DEV)/views/fdc_engine_slow.lib \
	$(OPENROAD) -no_init -no_splash -threads $(FLAT_THREADS) -exit checks/timing/estimate_spef.tcl \
	    > $(FLAT_DEV)/$*_spef.log 2>&1 || { tail -n 20 $(FLAT_DEV)/$*_spef.log; exit 1; }

check-flat-timing-dev: export FLAT_DEVELOPMENT = 1
check-flat-timing-dev: $(FLAT_DEV_TOP).spef $(FLAT_DEV_ENG).spef
	$(call flat_sessions,$(FLAT_DEV)/run_$(FLAT_STAGE_TOP)_$(FLAT_STAGE_ENGINE),$(FLAT_DEV_TOP).v,$(FLAT_DEV_ENG).v,$(FLAT_DEV_TOP).spef,$(FLAT_DEV_ENG).spef)

# -----------------------------------------------------------------------------
# Engine timing model against flat timing
# -----------------------------------------------------------------------------

ENGINE_MODEL_DIR              := $(FLAT_DIR)/engine_model
ENGINE_MODEL_SDC              ?= flow/fdc_top/func.sdc
ENGINE_MODEL_TOP_NETLIST      ?= $(call flat_netlist,fdc_top)
ENGINE_MODEL_ENGINE_NETLIST   ?= $(call flat_netlist,fdc_engine)
ENGINE_MODEL_TOP_SPEF_slow    ?= build/signoff/fdc_top/parasitics/$(FLAT_SPEF_slow).spef
ENGINE_MODEL_TOP_SPEF_fast    ?= build/signoff/fdc_top/parasitics/$(FLAT_SPEF_fast).spef
ENGINE_MODEL_ENGINE_SPEF_slow ?= build/signoff/fdc_engine/parasitics/$(FLAT_SPEF_slow).spef
ENGINE_MODEL_ENGINE_SPEF_fast ?= build/signoff/fdc_engine/parasitics/$(FLAT_SPEF_fast).spef

# The engine's Liberty models as the top's sign-off reads them
ENGINE_MODEL_LIB_slow         ?= build/fdc_engine/views/fdc_engine_slow.lib
ENGINE_MODEL_LIB_fast         ?= build/fdc_engine/views/fdc_engine_fast.lib

# $(1) flat or model, $(2) slow or fast
define engine_model_session
	@echo "engine model: $(1) $(2)"
	@ENGINE_MODEL_VIEW=$(1) ENGINE_MODEL_CORNER=$(2) ENGINE_MODEL_OUT=$(ENGINE_MODEL_DIR)/$(1)_$(2).tsv \
	ENGINE_MODEL_SDC=$(ENGINE_MODEL_SDC) ENGINE_MODEL_TOP_NETLIST=$(ENGINE_MODEL_TOP_NETLIST) \
	ENGINE_MODEL_TOP_SPEF=$(ENGINE_MODEL_TOP_SPEF_$(2)) ENGINE_MODEL_ENGINE_NETLIST=$(ENGINE_MODEL_ENGINE_NETLIST) \
	ENGINE_MODEL_ENGINE_SPEF=$(ENGINE_MODEL_ENGINE_SPEF_$(2)) ENGINE_MODEL_ENGINE_LIB=$(ENGINE_MODEL_LIB_$(2)) \
	$(STA) -no_splash -no_init -threads $(FLAT_THREADS) -exit checks/timing/engine_model.tcl \
	    > $(ENGINE_MODEL_DIR)/$(1)_$(2).log 2>&1 || { tail -n 20 $(ENGINE_MODEL_DIR)/$(1)_$(2).log; exit 1; }
endef

.PHONY: check-engine-model

# Func mode only, setup at the slow corner and hold at the fast one
check-engine-model:
	@mkdir -p $(ENGINE_MODEL_DIR)
	@rm -f $(ENGINE_MODEL_DIR)/*.tsv $(ENGINE_MODEL_DIR)/*.part $(ENGINE_MODEL_DIR)/*.log $(ENGINE_MODEL_DIR)/*.sdc $(ENGINE_MODEL_DIR)/summary.txt
	$(call engine_model_session,flat,slow)
	$(call engine_model_session,model,slow)
	$(call engine_model_session,flat,fast)
	$(call engine_model_session,model,fast)
	$(TCLSH) checks/timing/engine_model_summary.tcl $(ENGINE_MODEL_DIR)
