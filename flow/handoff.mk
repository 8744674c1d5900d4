# views for chip integration, written from what make tile and make top have built, which is read here and never rebuilt
HANDOFF_OUT ?= $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_THREADS ?= 1
HANDOFF_TOP = $(HANDOFF_OUT)/$(TOP)
HANDOFF_TILE = $(HANDOFF_OUT)/$(TILE)

# views of each level under a root folder
handoff_top_views = $(addprefix $(1)/$(TOP)/$(TOP),.gds .lef .v _physical.v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
handoff_tile_views = $(addprefix $(1)/$(TILE)/$(TILE),.gds .lef .v _physical.v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef))
handoff_views = $(call handoff_top_views,$(1)) $(call handoff_tile_views,$(1))

# stamps and logs of each level beside its views
handoff_stage = BUILD=$(HANDOFF_OUT) $(STAGE)
HANDOFF_ENV = $(PLATFORM_ENV) FLOW_TOP FLOW_REPORTS FLOW_CORNERS $(foreach corner,$(HANDOFF_CORNERS),FLOW_LIB_$(corner)) \
  FLOW_SDC HANDOFF_DB HANDOFF_DIR HANDOFF_SPEF HANDOFF_CORNERS HANDOFF_RCX_RULES HANDOFF_LAYER_RESISTANCE
handoff_openroad = $(call stage_env,$(HANDOFF_ENV) $(2)) $(OPENROAD) -exit -no_init -threads $(HANDOFF_THREADS) $(1)
HANDOFF_COPY := flow/handoff/copy.sh

handoff-top-%: private FLOW_TOP = $(TOP)
handoff-top-%: private FLOW_REPORTS = $(HANDOFF_TOP)/reports
handoff-top-%: private HANDOFF_DB = $(TOP_BUILD)/6_final.odb
handoff-top-%: private HANDOFF_DIR = $(HANDOFF_TOP)
handoff-top-%: private HANDOFF_SPEF = $(HANDOFF_TOP)/$(TOP)_$(word 1,$(HANDOFF_CORNERS)).spef
handoff-top-%: private HANDOFF_RCX_RULES = $(TOP_RCX_RULES)
handoff-top-%: private HANDOFF_LAYER_RESISTANCE = $(TOP_GRID_LAYER_RESISTANCE)
handoff-top-%: private FLOW_LIB_SS = $(call liberty,SS,$(TOP_VT) $(TOP_REPAIR_VT)) $(HANDOFF_TILE)/$(TILE)_SS.lib
handoff-top-%: private FLOW_LIB_TT = $(call liberty,TT,$(TOP_VT) $(TOP_REPAIR_VT)) $(HANDOFF_TILE)/$(TILE)_TT.lib
handoff-top-%: private FLOW_LIB_FF = $(call liberty,FF,$(TOP_VT) $(TOP_REPAIR_VT)) $(HANDOFF_TILE)/$(TILE)_FF.lib
handoff-top-%: private FLOW_CORNERS = $(HANDOFF_CORNERS)
handoff-top-%: private FLOW_SDC = $(TOP_FUNC_SDC)
handoff-top-lef: private FLOW_BUMP_LAYER = $(TOP_BUMP_LAYER)
handoff-top-lef: private FLOW_BUMP_PITCH = $(TOP_BUMP_PITCH)
handoff-top-lef: private FLOW_BUMP_PAD = $(TOP_BUMP_PAD)
handoff-top-lef: private FLOW_BUMPS = $(TOP_BUMPS)

handoff-tile-%: private FLOW_TOP = $(TILE)
handoff-tile-%: private FLOW_REPORTS = $(HANDOFF_TILE)/reports
handoff-tile-%: private HANDOFF_DB = $(TILE_BUILD)/6_final.odb
handoff-tile-%: private HANDOFF_DIR = $(HANDOFF_TILE)
handoff-tile-%: private HANDOFF_RCX_RULES = $(TILE_RCX_RULES)
handoff-tile-%: private FLOW_LIB_SS = $(call liberty,SS,$(TILE_VT) $(TILE_REPAIR_VT))
handoff-tile-%: private FLOW_CORNERS = SS

.PHONY: handoff handoff-check handoff-fault handoff-top-gds handoff-top-netlist handoff-top-lef handoff-top-spef \
  handoff-tile-gds handoff-tile-lef handoff-tile-netlist handoff-tile-spef

HANDOFF_CHECK = $(PYTHON) flow/handoff/check.py --list $(HANDOFF_OUT)/views.txt $(call handoff_views,$(HANDOFF_OUT))

handoff: handoff-top-gds handoff-top-netlist handoff-top-lef handoff-top-spef \
  $(addprefix handoff-top-liberty-,$(HANDOFF_CORNERS)) $(addprefix handoff-top-sdc-,$(HANDOFF_MODES)) \
  handoff-tile-gds handoff-tile-lef handoff-tile-netlist handoff-tile-spef $(addprefix handoff-tile-liberty-,$(HANDOFF_CORNERS))
	@$(HANDOFF_CHECK)

handoff-check:
	@$(HANDOFF_CHECK)

# tile layout, abstract and timing views as the tile's own stages wrote them, which the top was built with
handoff-tile-gds:
	@$(handoff_stage) $(TILE) gds "$(HANDOFF_TILE)/$(TILE).gds" "$(TILE_BUILD)/6_final.gds $(HANDOFF_COPY)" \
	  $(HANDOFF_COPY) $(TILE_BUILD)/6_final.gds $(TILE_BUILD)/6_final.odb $(HANDOFF_TILE)/$(TILE).gds

handoff-tile-lef:
	@$(handoff_stage) $(TILE) lef "$(HANDOFF_TILE)/$(TILE).lef" "$(TILE_ABSTRACT)/$(TILE).lef $(HANDOFF_COPY)" \
	  $(HANDOFF_COPY) $(TILE_ABSTRACT)/$(TILE).lef $(TILE_BUILD)/6_final.odb $(HANDOFF_TILE)/$(TILE).lef

handoff-tile-liberty-%:
	@$(handoff_stage) $(TILE) liberty_$* "$(HANDOFF_TILE)/$(TILE)_$*.lib" "$(TILE_ABSTRACT)/$(TILE)_$*.lib $(HANDOFF_COPY)" \
	  $(HANDOFF_COPY) $(TILE_ABSTRACT)/$(TILE)_$*.lib $(TILE_BUILD)/6_final.odb $(HANDOFF_TILE)/$(TILE)_$*.lib

handoff-tile-netlist:
	@$(handoff_stage) $(TILE) netlist "$(HANDOFF_TILE)/$(TILE).v $(HANDOFF_TILE)/$(TILE)_physical.v" \
	  "$(TILE_BUILD)/6_final.odb flow/handoff/netlist.tcl" \
	  $(call handoff_openroad,flow/handoff/netlist.tcl)

handoff-tile-spef:
	@$(handoff_stage) $(TILE) spef "$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE)/$(TILE)_$(corner).spef)" \
	  "$(TILE_BUILD)/6_final.odb flow/handoff/spef.tcl flow/open.tcl $(TILE_RCX_RULES)" \
	  $(call handoff_openroad,flow/handoff/spef.tcl)

# top layout, merged with the sixteen tiles by its own gds stage
handoff-top-gds:
	@$(handoff_stage) $(TOP) gds "$(HANDOFF_TOP)/$(TOP).gds" "$(TOP_BUILD)/6_final.gds $(HANDOFF_COPY)" \
	  $(HANDOFF_COPY) $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/6_final.odb $(HANDOFF_TOP)/$(TOP).gds

handoff-top-netlist:
	@$(handoff_stage) $(TOP) netlist "$(HANDOFF_TOP)/$(TOP).v $(HANDOFF_TOP)/$(TOP)_physical.v" \
	  "$(TOP_BUILD)/6_final.odb flow/handoff/netlist.tcl" \
	  $(call handoff_openroad,flow/handoff/netlist.tcl)

handoff-top-lef:
	@$(handoff_stage) $(TOP) lef "$(HANDOFF_TOP)/$(TOP).lef" \
	  "$(TOP_BUILD)/6_final.odb $(TOP_BUMPS) flow/handoff/lef.tcl" \
	  $(call handoff_openroad,flow/handoff/lef.tcl,FLOW_BUMP_LAYER FLOW_BUMP_PITCH FLOW_BUMP_PAD FLOW_BUMPS)

# parasitics, with the kit's slow libraries for the units of the layers' resistance
handoff-top-spef: private FLOW_CORNERS = SS
handoff-top-spef: private FLOW_LIB_SS = $(call liberty,SS,$(TOP_VT) $(TOP_REPAIR_VT))
handoff-top-spef:
	@$(handoff_stage) $(TOP) spef "$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/$(TOP)_$(corner).spef)" \
	  "$(TOP_BUILD)/6_final.odb flow/handoff/spef.tcl flow/open.tcl $(TOP_RCX_RULES)" \
	  $(call handoff_openroad,flow/handoff/spef.tcl)

# timing models, one session a corner
# with the data inputs' setup checks taken at the transition that the tile's views take (flow/merge_views.py)
handoff-top-liberty-%: private FLOW_CORNERS = $*
handoff-top-liberty-%: private FLOW_DATA_PIN_SLEW_PS = $(TILE_DATA_PIN_SLEW_PS)
handoff-top-liberty-%: private FLOW_MACRO = $(TILE)
handoff-top-liberty-%: handoff-top-spef handoff-tile-liberty-%
	@$(handoff_stage) $(TOP) liberty_$* "$(HANDOFF_TOP)/$(TOP)_$*.lib" \
	  "$(TOP_BUILD)/6_final.odb $(HANDOFF_SPEF) $(HANDOFF_TILE)/$(TILE)_$*.lib flow/handoff/liberty.tcl flow/open.tcl \
	  flow/merge_views.py $(TOP_FUNC_SDC) /opt/signoff/sdc.tcl" \
	  $(call handoff_openroad,flow/handoff/liberty.tcl,FLOW_DATA_PIN_SLEW_PS FLOW_MACRO)

handoff-top-sdc-%: private FLOW_SDC = constraints/$(TOP)_$*.sdc
handoff-top-sdc-%: handoff-top-spef $(addprefix handoff-tile-liberty-,$(HANDOFF_CORNERS))
	@$(handoff_stage) $(TOP) sdc_$* "$(HANDOFF_TOP)/$(TOP)_$*.sdc" \
	  "$(TOP_BUILD)/6_final.odb $(HANDOFF_SPEF) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE)/$(TILE)_$(corner).lib) \
	  flow/handoff/sdc.tcl flow/open.tcl constraints/$(TOP)_$*.sdc /opt/signoff/sdc.tcl" \
	  $(call handoff_openroad,flow/handoff/sdc.tcl)

# the check on a copy of the views with one missing, one empty and one cut short, where it must fail on each
HANDOFF_FAULT = $(HANDOFF_OUT)/fault
HANDOFF_FAULT_MISSING = $(HANDOFF_FAULT)/$(TOP)/$(TOP)_FF.lib
HANDOFF_FAULT_EMPTY = $(HANDOFF_FAULT)/$(TILE)/$(TILE).lef
HANDOFF_FAULT_SHORT = $(HANDOFF_FAULT)/$(TOP)/$(TOP).v
handoff-fault:
	@rm -rf $(HANDOFF_FAULT) && mkdir -p $(HANDOFF_FAULT)/$(TOP) $(HANDOFF_FAULT)/$(TILE)
	@for view in $(call handoff_views,$(HANDOFF_OUT)); do ln -s $$(realpath $$view) $(HANDOFF_FAULT)/$${view#$(HANDOFF_OUT)/}; done
	@rm $(HANDOFF_FAULT_MISSING) $(HANDOFF_FAULT_EMPTY) && : > $(HANDOFF_FAULT_EMPTY)
	@head -c 65536 $$(realpath $(HANDOFF_FAULT_SHORT)) > $(HANDOFF_FAULT)/short.v && mv $(HANDOFF_FAULT)/short.v $(HANDOFF_FAULT_SHORT)
	@if $(PYTHON) flow/handoff/check.py --list $(HANDOFF_FAULT)/views.txt $(call handoff_views,$(HANDOFF_FAULT)) \
	  > $(HANDOFF_FAULT)/check.log 2>&1; then cat $(HANDOFF_FAULT)/check.log; echo "handoff-fault: the check passed a broken set"; exit 1; fi
	@cat $(HANDOFF_FAULT)/check.log
	@grep -q '^missing .*$(notdir $(HANDOFF_FAULT_MISSING))$$' $(HANDOFF_FAULT)/check.log
	@grep -q '^empty .*$(notdir $(HANDOFF_FAULT_EMPTY))$$' $(HANDOFF_FAULT)/check.log
	@grep -q '^bad .*$(notdir $(HANDOFF_FAULT_SHORT))' $(HANDOFF_FAULT)/check.log
	@echo "handoff-fault: the check failed on each of the three faults"
