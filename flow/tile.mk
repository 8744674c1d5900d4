TILE := tr_tile
TILE_BUILD := $(BUILD)/$(TILE)
TILE_DESIGN := designs/$(TILE).json
TILE_RTL = $(call design_field,$(TILE_DESIGN),files)
TILE_FUNC_SDC := constraints/$(TILE)_func.sdc
TILE_SHIFT_SDC := constraints/$(TILE)_shift.sdc
TILE_SIGNOFF := signoff/$(TILE).toml

TILE_VT ?= LVT RVT
# slvt only for timing repair, at most 28% of the cells
TILE_REPAIR_VT ?= SLVT
TILE_TAG = $(call vt_tag,$(word 1,$(TILE_VT)))
THREADS ?= 8

# synthesis
TILE_ABC_TARGET_PS ?= 650
TILE_CLOCK_GATE_MIN ?= 4
TILE_SYNTH_ENV = SYNTH_TOP SYNTH_RTL SYNTH_LIBERTY SYNTH_FLOP_VT SYNTH_DONT_USE \
  SYNTH_ABC_TARGET_PS SYNTH_ICG_CELL SYNTH_SCAN_ENABLE SYNTH_TIE_HIGH SYNTH_TIE_LOW SYNTH_BUFFER SYNTH_DRIVER \
  SYNTH_LOAD_FF SYNTH_CLOCK_GATE_MIN SYNTH_NETLIST SYNTH_REPORTS SYNTH_WORK
tile-synth: private SYNTH_TOP = $(TILE)
tile-synth: private SYNTH_RTL = $(TILE_RTL)
tile-synth: private SYNTH_LIBERTY = $(call liberty,SS,$(TILE_VT))
tile-synth: private SYNTH_FLOP_VT = $(word 1,$(TILE_VT))
tile-synth: private SYNTH_DONT_USE = $(DONT_USE_CELLS)
tile-synth: private SYNTH_ABC_TARGET_PS = $(TILE_ABC_TARGET_PS)
tile-synth: private SYNTH_ICG_CELL = ICGx2_ASAP7_75t_$(TILE_TAG)
tile-synth: private SYNTH_SCAN_ENABLE = scan_en
tile-synth: private SYNTH_TIE_HIGH = TIEHIx1_ASAP7_75t_$(TILE_TAG) H
tile-synth: private SYNTH_TIE_LOW = TIELOx1_ASAP7_75t_$(TILE_TAG) L
tile-synth: private SYNTH_BUFFER = BUFx2_ASAP7_75t_$(TILE_TAG) A Y
tile-synth: private SYNTH_DRIVER = BUFx2_ASAP7_75t_R
tile-synth: private SYNTH_LOAD_FF = 3.898
tile-synth: private SYNTH_CLOCK_GATE_MIN = $(TILE_CLOCK_GATE_MIN)
tile-synth: private SYNTH_NETLIST = $(TILE_BUILD)/1_synth.v
tile-synth: private SYNTH_REPORTS = $(TILE_BUILD)/reports
tile-synth: private SYNTH_WORK = $(TILE_BUILD)/synth

# floorplan, pins and grid
TILE_UTILIZATION := 0.58
TILE_CORE_MARGIN := 1.08
TILE_PIN_SIDE_LAYER := M4
TILE_PIN_NORTH_LAYER := M5
TILE_MIN_ROUTING_LAYER := M2
TILE_MAX_ROUTING_LAYER := M5

# placement
TILE_PLACE_DENSITY ?= 0.66
TILE_SETUP_MARGIN_PS ?= 10

# settings that every openroad stage of the tile reads
TILE_FLOW_ENV = $(PLATFORM_ENV) FLOW_CELL_LEFS FLOW_LIB_SS FLOW_LIB_FF FLOW_LIB_TT FLOW_CORNERS FLOW_SDC FLOW_TOP \
  FLOW_TAG FLOW_UTILIZATION FLOW_CORE_MARGIN FLOW_PIN_SIDE_LAYER FLOW_PIN_NORTH_LAYER \
  FLOW_MIN_ROUTING_LAYER FLOW_MAX_ROUTING_LAYER FLOW_PLACE_DENSITY FLOW_SETUP_MARGIN_PS FLOW_REPORTS \
  FLOW_ABSTRACT
tile-% check-tile: private FLOW_TOP = $(TILE)
tile-% check-tile: private FLOW_TAG = $(TILE_TAG)
tile-% check-tile: private FLOW_CELL_LEFS = $(call cell_lefs,$(TILE_VT) $(TILE_REPAIR_VT))
tile-% check-tile: private FLOW_LIB_SS = $(call liberty,SS,$(TILE_VT) $(TILE_REPAIR_VT))
tile-% check-tile: private FLOW_LIB_FF = $(call liberty,FF,$(TILE_VT) $(TILE_REPAIR_VT))
tile-% check-tile: private FLOW_LIB_TT = $(call liberty,TT,$(TILE_VT) $(TILE_REPAIR_VT))
tile-% check-tile: private FLOW_CORNERS = SS FF
tile-% check-tile: private FLOW_SDC = $(TILE_FUNC_SDC)
tile-% check-tile: private FLOW_UTILIZATION = $(TILE_UTILIZATION)
tile-% check-tile: private FLOW_CORE_MARGIN = $(TILE_CORE_MARGIN)
tile-% check-tile: private FLOW_PIN_SIDE_LAYER = $(TILE_PIN_SIDE_LAYER)
tile-% check-tile: private FLOW_PIN_NORTH_LAYER = $(TILE_PIN_NORTH_LAYER)
tile-% check-tile: private FLOW_MIN_ROUTING_LAYER = $(TILE_MIN_ROUTING_LAYER)
tile-% check-tile: private FLOW_MAX_ROUTING_LAYER = $(TILE_MAX_ROUTING_LAYER)
tile-% check-tile: private FLOW_PLACE_DENSITY = $(TILE_PLACE_DENSITY)
tile-% check-tile: private FLOW_SETUP_MARGIN_PS = $(TILE_SETUP_MARGIN_PS)
tile-% check-tile: private FLOW_REPORTS = $(TILE_BUILD)/reports

# clock tree and repair, with the tree's wires estimated on M5 where they are routed
TILE_SCAN_ENABLE := scan_en
TILE_PORT_BUFFER = BUFx4_ASAP7_75t_$(TILE_TAG)
TILE_CLOCK_LAYER := M5
TILE_CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_$(TILE_TAG)
# the clock port, whose entry buffer (of the root's cell) the clock stage puts beside the pin
TILE_CLOCK_PORT := clk
TILE_CTS_BUFFERS = BUFx12_ASAP7_75t_$(TILE_TAG) BUFx8_ASAP7_75t_$(TILE_TAG)
TILE_HOLD_MARGIN_PS ?= 10
# clock-gate balancing (flow/tile/clock_gates.tcl): delay buffer and its delay at SS, and the slew that the clock
# drivers are sized for on the placement's wire estimate, below the specification's 60 ps at every tree pin since
# the routed wires add to it (the seventh closure run's tile read 78.6 ps at SS at a leaf buffer's input)
TILE_CLOCK_DELAY_BUFFER = BUFx2_ASAP7_75t_$(TILE_TAG)
TILE_CLOCK_DELAY_STEP_PS := 21
TILE_CLOCK_SLEW_PS := 45

# routing, fill and extraction
TILE_LAYER_ADJUSTMENT ?= 0.25
TILE_ROUTE_ITERATIONS ?= 64
# fill cells of every Vt in the rows, since the filler stops on a flavour that it has no fill cell for (DPL-0050)
TILE_FILL_CELLS = $(foreach vt,$(TILE_VT) $(TILE_REPAIR_VT),\
  $(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(call vt_tag,$(vt))))
TILE_RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# layout
TILE_KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
TILE_CELL_GDS = $(foreach vt,$(TILE_VT) $(TILE_REPAIR_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)

tile-% check-tile: private FLOW_SCAN_ENABLE = $(TILE_SCAN_ENABLE)
tile-% check-tile: private FLOW_PORT_BUFFER = $(TILE_PORT_BUFFER)
tile-% check-tile: private FLOW_CLOCK_LAYER = $(TILE_CLOCK_LAYER)
tile-% check-tile: private FLOW_CTS_ROOT_BUFFER = $(TILE_CTS_ROOT_BUFFER)
tile-% check-tile: private FLOW_CLOCK_PORT = $(TILE_CLOCK_PORT)
tile-% check-tile: private FLOW_CTS_BUFFERS = $(TILE_CTS_BUFFERS)
tile-% check-tile: private FLOW_HOLD_MARGIN_PS = $(TILE_HOLD_MARGIN_PS)
tile-% check-tile: private FLOW_CLOCK_DELAY_BUFFER = $(TILE_CLOCK_DELAY_BUFFER)
tile-% check-tile: private FLOW_CLOCK_DELAY_STEP_PS = $(TILE_CLOCK_DELAY_STEP_PS)
tile-% check-tile: private FLOW_CLOCK_SLEW_PS = $(TILE_CLOCK_SLEW_PS)
tile-% check-tile: private FLOW_LAYER_ADJUSTMENT = $(TILE_LAYER_ADJUSTMENT)
tile-% check-tile: private FLOW_ROUTE_ITERATIONS = $(TILE_ROUTE_ITERATIONS)
tile-% check-tile: private FLOW_FILL_CELLS = $(TILE_FILL_CELLS)
tile-% check-tile: private FLOW_RCX_RULES = $(TILE_RCX_RULES)

TILE_COMMON = flow/open.tcl $(TILE_FUNC_SDC) /opt/signoff/sdc.tcl
tile_openroad = $(call stage_env,$(TILE_FLOW_ENV)) $(OPENROAD) -exit -no_init -threads $(1) $(2)

# settings of the back-end stages besides those of every stage, kept out of the earlier stages' hashes
TILE_CTS_ENV := FLOW_SCAN_ENABLE FLOW_PORT_BUFFER FLOW_CLOCK_LAYER FLOW_CTS_ROOT_BUFFER FLOW_CLOCK_PORT FLOW_CTS_BUFFERS FLOW_HOLD_MARGIN_PS \
  FLOW_CLOCK_DELAY_BUFFER FLOW_CLOCK_DELAY_STEP_PS FLOW_CLOCK_SLEW_PS
TILE_GLOBAL_ROUTE_ENV := FLOW_SCAN_ENABLE FLOW_LAYER_ADJUSTMENT FLOW_HOLD_MARGIN_PS
TILE_ROUTE_ENV := FLOW_SCAN_ENABLE FLOW_ROUTE_ITERATIONS
TILE_FINAL_ENV := FLOW_SCAN_ENABLE FLOW_FILL_CELLS FLOW_RCX_RULES
tile_stage_openroad = $(call stage_env,$(TILE_FLOW_ENV) $(1)) $(OPENROAD) -exit -no_init -threads $(THREADS) $(2)

.PHONY: tile tile-synth tile-floorplan tile-pins tile-pdn tile-global-place tile-place tile-cts \
  tile-global-route tile-route tile-final tile-gds tile-abstract tile-image check-tile signoff-tile-early clean-tile

tile: tile-gds tile-abstract

tile-synth:
	@$(STAGE) $(TILE) 1_synth "$(TILE_BUILD)/1_synth.v" \
	  "$(TILE_DESIGN) $(TILE_RTL) flow/synth.tcl flow/techmap_clock_gate.v" \
	  $(call stage_env,$(TILE_SYNTH_ENV)) $(YOSYS) -q -l $(TILE_BUILD)/logs/1_synth.yosys.log -c flow/synth.tcl

tile-floorplan: tile-synth
	@$(STAGE) $(TILE) 2_1_floorplan "$(TILE_BUILD)/2_1_floorplan.odb" \
	  "$(TILE_BUILD)/1_synth.v flow/tile/floorplan.tcl $(TILE_COMMON)" \
	  $(call tile_openroad,$(STAGE_THREADS),flow/tile/floorplan.tcl)

tile-pins: tile-floorplan
	@$(STAGE) $(TILE) 2_2_pins "$(TILE_BUILD)/2_2_pins.odb" \
	  "$(TILE_BUILD)/2_1_floorplan.odb flow/tile/pins.tcl $(TILE_COMMON)" \
	  $(call tile_openroad,$(STAGE_THREADS),flow/tile/pins.tcl)

tile-pdn: tile-pins
	@$(STAGE) $(TILE) 2_3_pdn "$(TILE_BUILD)/2_3_pdn.odb" \
	  "$(TILE_BUILD)/2_2_pins.odb flow/tile/pdn.tcl $(TILE_COMMON)" \
	  $(call tile_openroad,$(STAGE_THREADS),flow/tile/pdn.tcl)

tile-global-place: tile-pdn
	@$(STAGE) $(TILE) 3_1_global_place "$(TILE_BUILD)/3_1_global_place.odb" \
	  "$(TILE_BUILD)/2_3_pdn.odb flow/tile/global_place.tcl $(TILE_COMMON)" \
	  $(call tile_openroad,$(THREADS),flow/tile/global_place.tcl)

tile-place: tile-global-place
	@$(STAGE) $(TILE) 3_2_place "$(TILE_BUILD)/3_2_place.odb $(TILE_BUILD)/3_2_place.def" \
	  "$(TILE_BUILD)/3_1_global_place.odb flow/tile/place.tcl $(TILE_COMMON)" \
	  $(call tile_openroad,$(THREADS),flow/tile/place.tcl)

tile-cts: tile-place
	@$(STAGE) $(TILE) 4_cts "$(TILE_BUILD)/4_cts.odb" \
	  "$(TILE_BUILD)/3_2_place.odb flow/tile/cts.tcl flow/tile/clock_gates.tcl flow/clock_tree.tcl $(TILE_COMMON)" \
	  $(call tile_stage_openroad,$(TILE_CTS_ENV),flow/tile/cts.tcl)

tile-global-route: tile-cts
	@$(STAGE) $(TILE) 5_1_global_route "$(TILE_BUILD)/5_1_global_route.odb" \
	  "$(TILE_BUILD)/4_cts.odb flow/tile/global_route.tcl $(TILE_COMMON)" \
	  $(call tile_stage_openroad,$(TILE_GLOBAL_ROUTE_ENV),flow/tile/global_route.tcl)

tile-route: tile-global-route
	@$(STAGE) $(TILE) 5_2_route "$(TILE_BUILD)/5_2_route.odb" \
	  "$(TILE_BUILD)/5_1_global_route.odb flow/tile/route.tcl $(TILE_COMMON)" \
	  $(call tile_stage_openroad,$(TILE_ROUTE_ENV),flow/tile/route.tcl)

tile-final: tile-route
	@$(STAGE) $(TILE) 6_final "$(TILE_BUILD)/6_final.odb $(TILE_BUILD)/6_final.def $(TILE_BUILD)/6_final.spef" \
	  "$(TILE_BUILD)/5_2_route.odb $(TILE_BUILD)/reports/5_1_global_route_summary.rpt \
	  $(TILE_BUILD)/reports/5_2_route_summary.rpt flow/tile/final.tcl $(TILE_COMMON) $(TILE_RCX_RULES)" \
	  $(call tile_stage_openroad,$(TILE_FINAL_ENV),flow/tile/final.tcl)

tile-gds: tile-final
	@$(STAGE) $(TILE) 6_gds "$(TILE_BUILD)/6_final.gds" \
	  "$(TILE_BUILD)/6_final.def flow/gds.py $(TILE_KLAYOUT_TECH) $(TILE_CELL_GDS)" \
	  $(PYTHON) flow/gds.py --top $(TILE) --def $(TILE_BUILD)/6_final.def --tech $(TILE_KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(call cell_lefs,$(TILE_VT) $(TILE_REPAIR_VT)) --gds $(TILE_CELL_GDS) --out $(TILE_BUILD)/6_final.gds

# abstract of the routed tile with its extracted parasitics, one session a corner because a session with several
# gives every view the slow clock-to-output
TILE_ABSTRACT := $(TILE_BUILD)/abstract
TILE_VIEWS := lef SS FF TT
tile-abstract: $(addprefix tile-abstract-,$(TILE_VIEWS))
# transition at the tile's clock pin from the top's tile clock gate (an ICGx4), as the top's routed layout of the
# fifth closure run gave it at SS, TT and FF (45.5, 30.7 and 23.0 ps); the top's final stage checks its own against it
TILE_CLOCK_PIN_SLEW_PS_SS := 46
TILE_CLOCK_PIN_SLEW_PS_TT := 31
TILE_CLOCK_PIN_SLEW_PS_FF := 23
# slowest transition that the top may deliver at a data pin, at every corner: the views' setup checks are taken at
# it and their data pins carry it as max_transition; the seventh closure run's top drove half of the pins above 112 ps
# at SS and the slowest at 287 ps
TILE_DATA_PIN_SLEW_PS := 150
tile-abstract-%: private FLOW_ABSTRACT = $*
tile-abstract-%: private FLOW_CORNERS = $(if $(filter lef,$*),SS,$*)
tile-abstract-%: private FLOW_CLOCK_PIN_SLEW_PS = $(TILE_CLOCK_PIN_SLEW_PS_$*)
tile-abstract-%: private FLOW_DATA_PIN_SLEW_PS = $(TILE_DATA_PIN_SLEW_PS)
tile-abstract-%: tile-final
	@$(STAGE) $(TILE) 7_abstract_$* "$(TILE_ABSTRACT)/$(TILE)$(if $(filter lef,$*),.lef,_$*.lib)" \
	  "$(TILE_BUILD)/6_final.odb $(TILE_BUILD)/6_final.spef flow/tile/abstract.tcl flow/merge_views.py \
	  $(TILE_COMMON)" $(call stage_env,$(TILE_FLOW_ENV) FLOW_CLOCK_PIN_SLEW_PS FLOW_DATA_PIN_SLEW_PS) $(OPENROAD) -exit -no_init -threads $(STAGE_THREADS) \
	  flow/tile/abstract.tcl

# placement picture, registers coloured by unit
tile-image: tile-place
	@$(STAGE) $(TILE) 3_3_image "$(TILE_BUILD)/reports/3_2_place.png" \
	  "$(TILE_BUILD)/3_2_place.def flow/image.py" \
	  $(PYTHON) flow/image.py $(TILE_BUILD)/3_2_place.def $(TILE_BUILD)/reports/3_2_place.png $(FLOW_CELL_LEFS)

# picture of the routed GDS, metal layers only
tile-final-image: tile-gds
	@$(STAGE) $(TILE) 6_image "$(TILE_BUILD)/reports/6_final.png" \
	  "$(TILE_BUILD)/6_final.gds flow/gds_image.py" \
	  $(PYTHON) flow/gds_image.py $(TILE_BUILD)/6_final.gds $(TILE_BUILD)/reports/6_final.png $(TILE) \
	  M1=19 M2=20 M3=30 M4=40 M5=50 --size 700

# checks that CI runs on the flow through global placement
TILE_CHECKED ?= $(TILE_BUILD)/3_1_global_place.odb
check-tile: tile-global-place
	$(call tile_openroad,$(STAGE_THREADS),flow/tile/check.tcl) 2>&1 | tee $(TILE_BUILD)/logs/check.log
	$(MAKE) --no-print-directory tile-check-floorplan TILE_CHECKED=$(TILE_CHECKED)
	$(MAKE) --no-print-directory signoff-tile-early TILE_CHECKED=$(TILE_CHECKED)

tile-check-floorplan:
	$(call stage_env,$(TILE_FLOW_ENV)) CHECK_FLOORPLAN=$(TILE_BUILD)/2_1_floorplan.odb CHECK_PLACED=$(TILE_CHECKED) \
	  $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl 2>&1 | tee $(TILE_BUILD)/logs/check_floorplan.log

signoff-tile-early:
	$(SIGNOFF) run $(TILE_SIGNOFF) --early $(TILE_CHECKED) 2>&1 | tee $(TILE_BUILD)/logs/signoff_early.log

clean-tile:
	rm -rf $(TILE_BUILD)
