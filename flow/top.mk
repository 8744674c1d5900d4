TOP := maupin_tr
TOP_BUILD := $(BUILD)/$(TOP)
TOP_DESIGN := design.json
TOP_RTL = $(call design_field,$(TOP_DESIGN),files)
TOP_FUNC_SDC := constraints/$(TOP)_func.sdc
TOP_SHIFT_SDC := constraints/$(TOP)_shift.sdc
TOP_SIGNOFF := signoff/$(TOP).toml
TOP_BUMPS := signoff/$(TOP)_bumps.toml

TOP_VT ?= LVT RVT
# slvt only for timing repair, at most 28% of the cells
TOP_REPAIR_VT ?= SLVT
TOP_TAG = $(call vt_tag,$(word 1,$(TOP_VT)))
# threads of every top stage; a run repeats exactly only at the same count (12 from the eighth closure run, 8 before)
TOP_THREADS ?= 12

# tile views
TOP_MACRO := tr_tile
TOP_ABSTRACT ?= $(BUILD)/$(TOP_MACRO)/abstract
TOP_MACRO_LEF = $(TOP_ABSTRACT)/$(TOP_MACRO).lef
top_macro_lib = $(TOP_ABSTRACT)/$(TOP_MACRO)_$(1).lib

# synthesis
TOP_SYNTH_SCRIPT ?= flow/synth.tcl
TOP_ABC_TARGET_PS ?= 650
TOP_CLOCK_GATE_MIN ?= 4
TOP_SYNTH_ENV = SYNTH_TOP SYNTH_RTL SYNTH_LIBERTY SYNTH_FLOP_VT SYNTH_DONT_USE \
  SYNTH_ABC_TARGET_PS SYNTH_ICG_CELL SYNTH_SCAN_ENABLE SYNTH_TIE_HIGH SYNTH_TIE_LOW SYNTH_BUFFER SYNTH_DRIVER \
  SYNTH_LOAD_FF SYNTH_CLOCK_GATE_MIN SYNTH_NETLIST SYNTH_REPORTS SYNTH_WORK SYNTH_BLACKBOXES
top-synth: private SYNTH_TOP = $(TOP)
top-synth: private SYNTH_RTL = $(TOP_RTL)
top-synth: private SYNTH_LIBERTY = $(call liberty,SS,$(TOP_VT))
top-synth: private SYNTH_FLOP_VT = $(word 1,$(TOP_VT))
top-synth: private SYNTH_DONT_USE = $(DONT_USE_CELLS)
top-synth: private SYNTH_ABC_TARGET_PS = $(TOP_ABC_TARGET_PS)
top-synth: private SYNTH_ICG_CELL = ICGx2_ASAP7_75t_$(TOP_TAG)
top-synth: private SYNTH_SCAN_ENABLE = scan_en
top-synth: private SYNTH_TIE_HIGH = TIEHIx1_ASAP7_75t_$(TOP_TAG) H
top-synth: private SYNTH_TIE_LOW = TIELOx1_ASAP7_75t_$(TOP_TAG) L
top-synth: private SYNTH_BUFFER = BUFx2_ASAP7_75t_$(TOP_TAG) A Y
top-synth: private SYNTH_DRIVER = BUFx2_ASAP7_75t_R
top-synth: private SYNTH_LOAD_FF = 3.898
top-synth: private SYNTH_CLOCK_GATE_MIN = $(TOP_CLOCK_GATE_MIN)
top-synth: private SYNTH_NETLIST = $(TOP_BUILD)/1_synth.v
top-synth: private SYNTH_REPORTS = $(TOP_BUILD)/reports
top-synth: private SYNTH_WORK = $(TOP_BUILD)/synth
top-synth: private SYNTH_BLACKBOXES = $(TOP_MACRO)


# floorplan, tile array, pins and grid
TOP_CORE_MARGIN := 1.08
TOP_CHANNEL := 10
TOP_HALO := 2
TOP_STRIP_MIN := 10
# spines by their wires: about 800 nets cross a spine's band at its busiest column (sample buses to the transport
# registers, broadcast, write bus and partial sums), and M2, M4 and M6 give about 37 usable horizontal tracks a um
TOP_SPINE_MIN := 20
TOP_STRIP_UTILIZATION := 0.3
TOP_PIN_SIDE_LAYER := M4
TOP_PIN_SOUTH_LAYER := M5
TOP_MIN_ROUTING_LAYER := M2
TOP_MAX_ROUTING_LAYER := M7

# flip-chip bumps of each supply, the two arrays offset by half the pitch, each fed over its pad
TOP_BUMP_LAYER := M9
TOP_BUMP_PITCH := 50
TOP_BUMP_PAD := 16
TOP_BUMP_FEED_OFFSETS := -6 -2 2 6

# placement
TOP_PLACE_DENSITY ?= 0.6
TOP_PORT_REGISTER_INSET := 3
TOP_SETUP_MARGIN_PS ?= 10
TOP_REPAIR_PASSES ?= 500

# clock tree, the H-tree's wires estimated on M6 as they are routed, on M6 and M7 where the tiles leave both free
TOP_CLOCK_LAYER := M6
TOP_CLOCK_BUFFER = BUFx12f_ASAP7_75t_$(TOP_TAG)
TOP_CLOCK_DELAY_BUFFER = BUFx2_ASAP7_75t_$(TOP_TAG)
# The clock entry buffers at the clk and hclk pins: the constraints drive each clock port from a BUFx2 with 5 fF on
# the port, so a BUFx12f's 2.26 fF input left its pin at 59.5 and 60.2 ps at SS in the tenth closure run, against
# 60 ps. BUFx12 drives as hard from 1.16 fF (51.3 and 52.0 ps on the same layout, 5.3 ps later at SS).
TOP_CLOCK_ENTRY_BUFFER = BUFx12_ASAP7_75t_$(TOP_TAG)
TOP_CLOCK_BUFFER_DISTANCE := 80
# Repeater runs of 75 to 88 um reached 66 to 72 ps of slew at SS, against the constraints' 60 ps.
TOP_CLOCK_REPEATER_DISTANCE := 55
TOP_CTS_BUFFERS = $(foreach size,4 8 12f,BUFx$(size)_ASAP7_75t_$(TOP_TAG))
TOP_CLOCK_GATE_FANOUT := 32
TOP_HOLD_MARGIN_PS ?= 10
# clock drivers resized in the ECO above this slew at SS, 5 ps inside the constraints' limit for the rerouted wires
TOP_CLOCK_SLEW_PS := 55
# the constraints' limit on every pin of the clock tree (set_max_transition -clock_path 60 on each clock, in both
# modes), which each ECO stage reads on its extracted wires before it ends (flow/top/eco_tree.sh), with at most
# TOP_TREE_PASSES repair passes, and the constraints with which the tree is read
TOP_TREE_SLEW_LIMIT_PS := 60
TOP_TREE_PASSES := 2
# the specification's limit on the spread of clock arrivals over the registers of both levels, and the margin that
# the ECO's useful skew keeps from it. The flow takes the earliest tile register from the tile's view, which put it
# 10.5 ps later than flat timing of both levels found it in the ninth closure run (784.8 against 774.3 ps at SS), so
# a margin of 10 ps kept nothing: the margin is that difference and 10 ps besides.
TOP_SKEW_LIMIT_PS := 100
TOP_SKEW_MARGIN_PS := 20

# routing, signals and clocks up to M7, M8 and M9 left to the grid
TOP_CLOCK_MIN_ROUTING_LAYER := M6
# nets longer than this run on the clock trees' layers (um)
# M2 and M3 reach the specification's 45 ps of wire delay at 103 and 127 um, and routed nets ran to 1.6 times their
# pins' span (213 um for 133 um at 399 ps of slew), so nets that span more than 60 um go up.
TOP_LONG_NET_LENGTH := 60
TOP_LAYER_ADJUSTMENT := 0.25
TOP_ANTENNA_ITERATIONS := 5
TOP_ROUTE_ITERATIONS ?= 64
# fill cells of every Vt in the rows, since the filler stops on a flavour that it has no fill cell for (DPL-0050)
TOP_FILL_CELLS = $(foreach vt,$(TOP_VT) $(TOP_REPAIR_VT),\
  $(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(call vt_tag,$(vt))))

# extraction, with the rules' resistance in kohm/um for the grid's layers, which the platform leaves at zero
TOP_RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
TOP_GRID_LAYER_RESISTANCE := M8 8.44656e-3 M9 8.89465e-3

# layout, with the tile's own
TOP_MACRO_GDS ?= $(BUILD)/$(TOP_MACRO)/6_final.gds
TOP_CELL_GDS = $(foreach vt,$(TOP_VT) $(TOP_REPAIR_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
TOP_LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyt

# settings that every openroad stage of the top reads
TOP_FLOW_ENV = $(PLATFORM_ENV) FLOW_CELL_LEFS FLOW_LIB_SS FLOW_LIB_FF FLOW_LIB_TT FLOW_CORNERS FLOW_SDC FLOW_TOP \
  FLOW_TAG FLOW_MACRO FLOW_CORE_MARGIN FLOW_CHANNEL FLOW_HALO FLOW_STRIP_MIN FLOW_SPINE_MIN FLOW_STRIP_UTILIZATION \
  FLOW_PIN_SIDE_LAYER FLOW_PIN_SOUTH_LAYER FLOW_MIN_ROUTING_LAYER FLOW_MAX_ROUTING_LAYER \
  FLOW_PLACE_DENSITY FLOW_PORT_REGISTER_INSET FLOW_SETUP_MARGIN_PS FLOW_REPAIR_PASSES FLOW_REPORTS
TOP_BUMP_ENV = FLOW_TOP FLOW_BUMP_LAYER FLOW_BUMP_PITCH FLOW_BUMP_PAD FLOW_BUMP_FEED_OFFSETS FLOW_BUMPS
top-% check-top: private FLOW_TOP = $(TOP)
top-% check-top: private FLOW_TAG = $(TOP_TAG)
top-% check-top: private FLOW_MACRO = $(TOP_MACRO)
top-% check-top: private FLOW_CELL_LEFS = $(call cell_lefs,$(TOP_VT) $(TOP_REPAIR_VT)) $(TOP_MACRO_LEF)
top-% check-top: private FLOW_LIB_SS = $(call liberty,SS,$(TOP_VT) $(TOP_REPAIR_VT)) $(call top_macro_lib,SS)
top-% check-top: private FLOW_LIB_FF = $(call liberty,FF,$(TOP_VT) $(TOP_REPAIR_VT)) $(call top_macro_lib,FF)
top-% check-top: private FLOW_LIB_TT = $(call liberty,TT,$(TOP_VT) $(TOP_REPAIR_VT)) $(call top_macro_lib,TT)
top-% check-top: private FLOW_CORNERS = SS FF
top-% check-top: private FLOW_SDC = $(TOP_FUNC_SDC)
top-% check-top: private FLOW_CORE_MARGIN = $(TOP_CORE_MARGIN)
top-% check-top: private FLOW_CHANNEL = $(TOP_CHANNEL)
top-% check-top: private FLOW_HALO = $(TOP_HALO)
top-% check-top: private FLOW_STRIP_MIN = $(TOP_STRIP_MIN)
top-% check-top: private FLOW_SPINE_MIN = $(TOP_SPINE_MIN)
top-% check-top: private FLOW_STRIP_UTILIZATION = $(TOP_STRIP_UTILIZATION)
top-% check-top: private FLOW_PIN_SIDE_LAYER = $(TOP_PIN_SIDE_LAYER)
top-% check-top: private FLOW_PIN_SOUTH_LAYER = $(TOP_PIN_SOUTH_LAYER)
top-% check-top: private FLOW_MIN_ROUTING_LAYER = $(TOP_MIN_ROUTING_LAYER)
top-% check-top: private FLOW_MAX_ROUTING_LAYER = $(TOP_MAX_ROUTING_LAYER)
top-% check-top: private FLOW_PLACE_DENSITY = $(TOP_PLACE_DENSITY)
top-% check-top: private FLOW_PORT_REGISTER_INSET = $(TOP_PORT_REGISTER_INSET)
top-% check-top: private FLOW_SETUP_MARGIN_PS = $(TOP_SETUP_MARGIN_PS)
top-% check-top: private FLOW_REPAIR_PASSES = $(TOP_REPAIR_PASSES)
top-% check-top: private FLOW_REPORTS = $(TOP_BUILD)/reports
top-% check-top: private FLOW_BUMP_LAYER = $(TOP_BUMP_LAYER)
top-% check-top: private FLOW_BUMP_PITCH = $(TOP_BUMP_PITCH)
top-% check-top: private FLOW_BUMP_PAD = $(TOP_BUMP_PAD)
top-% check-top: private FLOW_BUMP_FEED_OFFSETS = $(TOP_BUMP_FEED_OFFSETS)
top-% check-top: private FLOW_BUMPS = $(TOP_BUILD)/2_4_bumps.toml
top-%: private FLOW_CLOCK_LAYER = $(TOP_CLOCK_LAYER)
top-%: private FLOW_CLOCK_BUFFER = $(TOP_CLOCK_BUFFER)
top-%: private FLOW_CLOCK_DELAY_BUFFER = $(TOP_CLOCK_DELAY_BUFFER)
top-%: private FLOW_CLOCK_ENTRY_BUFFER = $(TOP_CLOCK_ENTRY_BUFFER)
top-%: private FLOW_CLOCK_BUFFER_DISTANCE = $(TOP_CLOCK_BUFFER_DISTANCE)
top-%: private FLOW_CLOCK_REPEATER_DISTANCE = $(TOP_CLOCK_REPEATER_DISTANCE)
top-%: private FLOW_CTS_BUFFERS = $(TOP_CTS_BUFFERS)
top-%: private FLOW_CLOCK_GATE_FANOUT = $(TOP_CLOCK_GATE_FANOUT)
top-%: private FLOW_HOLD_MARGIN_PS = $(TOP_HOLD_MARGIN_PS)
top-%: private FLOW_CLOCK_SLEW_PS = $(TOP_CLOCK_SLEW_PS)
top-%: private FLOW_TREE_SLEW_LIMIT_PS = $(TOP_TREE_SLEW_LIMIT_PS)
top-%: private FLOW_TREE_PASSES = $(TOP_TREE_PASSES)
top-%: private FLOW_TREE_SDC = $(TOP_FUNC_SDC)
top-%: private FLOW_SKEW_LIMIT_PS = $(TOP_SKEW_LIMIT_PS)
top-%: private FLOW_SKEW_MARGIN_PS = $(TOP_SKEW_MARGIN_PS)
top-%: private FLOW_CLOCK_MIN_ROUTING_LAYER = $(TOP_CLOCK_MIN_ROUTING_LAYER)
top-%: private FLOW_LONG_NET_LENGTH = $(TOP_LONG_NET_LENGTH)
top-%: private FLOW_LAYER_ADJUSTMENT = $(TOP_LAYER_ADJUSTMENT)
top-%: private FLOW_ANTENNA_ITERATIONS = $(TOP_ANTENNA_ITERATIONS)
top-%: private FLOW_ROUTE_ITERATIONS = $(TOP_ROUTE_ITERATIONS)
top-%: private FLOW_FILL_CELLS = $(TOP_FILL_CELLS)
top-%: private FLOW_RCX_RULES = $(TOP_RCX_RULES)
top-%: private FLOW_GRID_LAYER_RESISTANCE = $(TOP_GRID_LAYER_RESISTANCE)

TOP_VIEWS = $(TOP_MACRO_LEF) $(foreach corner,SS FF TT,$(call top_macro_lib,$(corner)) $(TOP_ABSTRACT)/$(TOP_MACRO)_$(corner)_clock.txt)
TOP_COMMON = flow/open.tcl flow/clock_tree.tcl $(TOP_FUNC_SDC) /opt/signoff/sdc.tcl $(TOP_VIEWS)
top_openroad = $(call stage_env,$(TOP_FLOW_ENV)) $(OPENROAD) -exit -no_init -threads $(1) $(2)

.PHONY: top top-synth top-floorplan top-pins top-pdn top-bumps top-bumps-update top-global-place top-place \
  top-cts top-global-route top-route top-eco-1 top-eco top-eco-3 top-shift-hold top-ports top-final top-gds top-port-arrivals

top: top-gds

top-synth:
	$(STAGE) $(TOP) 1_synth "$(TOP_BUILD)/1_synth.v" \
	  "$(TOP_DESIGN) $(TOP_RTL) $(TOP_SYNTH_SCRIPT) flow/techmap_clock_gate.v" \
	  $(call stage_env,$(TOP_SYNTH_ENV)) $(YOSYS) -q -l $(TOP_BUILD)/logs/1_synth.yosys.log -c $(TOP_SYNTH_SCRIPT)

top-floorplan: top-synth
	$(STAGE) $(TOP) 2_1_floorplan "$(TOP_BUILD)/2_1_floorplan.odb" \
	  "$(TOP_BUILD)/1_synth.v $(TOP_BUILD)/reports/synth_units.rpt flow/top/floorplan.tcl $(TOP_COMMON)" \
	  $(call top_openroad,$(STAGE_THREADS),flow/top/floorplan.tcl)

top-pins: top-floorplan
	$(STAGE) $(TOP) 2_2_pins "$(TOP_BUILD)/2_2_pins.odb" \
	  "$(TOP_BUILD)/2_1_floorplan.odb flow/top/pins.tcl $(TOP_COMMON)" \
	  $(call top_openroad,$(STAGE_THREADS),flow/top/pins.tcl)

top-pdn: top-pins
	$(STAGE) $(TOP) 2_3_pdn "$(TOP_BUILD)/2_3_pdn.odb" \
	  "$(TOP_BUILD)/2_2_pins.odb flow/top/pdn.tcl $(TOP_COMMON)" \
	  $(call top_openroad,$(STAGE_THREADS),flow/top/pdn.tcl)

top-global-place: top-pdn
	$(STAGE) $(TOP) 3_1_global_place "$(TOP_BUILD)/3_1_global_place.odb" \
	  "$(TOP_BUILD)/2_3_pdn.odb flow/top/global_place.tcl flow/top/scan.tcl $(TOP_COMMON)" \
	  $(call top_openroad,$(TOP_THREADS),flow/top/global_place.tcl)

top-place: top-global-place
	$(STAGE) $(TOP) 3_2_place "$(TOP_BUILD)/3_2_place.odb $(TOP_BUILD)/3_2_place.def" \
	  "$(TOP_BUILD)/3_1_global_place.odb flow/top/place.tcl $(TOP_COMMON)" \
	  $(call top_openroad,$(TOP_THREADS),flow/top/place.tcl)

# settings of each back-end stage besides those of every stage
TOP_CTS_ENV := FLOW_CLOCK_LAYER FLOW_CLOCK_BUFFER FLOW_CLOCK_DELAY_BUFFER FLOW_CLOCK_ENTRY_BUFFER FLOW_CLOCK_BUFFER_DISTANCE \
  FLOW_CLOCK_REPEATER_DISTANCE FLOW_CTS_BUFFERS FLOW_CLOCK_GATE_FANOUT FLOW_HOLD_MARGIN_PS
TOP_ROUTE_ENV := FLOW_CLOCK_LAYER FLOW_CLOCK_MIN_ROUTING_LAYER FLOW_LAYER_ADJUSTMENT FLOW_ANTENNA_ITERATIONS FLOW_HOLD_MARGIN_PS \
  FLOW_LONG_NET_LENGTH FLOW_CLOCK_DELAY_BUFFER
TOP_DETAIL_ROUTE_ENV := $(TOP_ROUTE_ENV) FLOW_ROUTE_ITERATIONS
TOP_FINAL_ENV := FLOW_FILL_CELLS FLOW_RCX_RULES FLOW_GRID_LAYER_RESISTANCE FLOW_TILE_CLOCK_SLEW_PS FLOW_FINAL_FROM
TOP_ECO_ENV := $(TOP_DETAIL_ROUTE_ENV) FLOW_RCX_RULES FLOW_GRID_LAYER_RESISTANCE FLOW_CLOCK_SLEW_PS FLOW_SKEW_LIMIT_PS \
  FLOW_SKEW_MARGIN_PS FLOW_TREE_SLEW_LIMIT_PS FLOW_TREE_PASSES FLOW_TREE_SDC
top_stage_openroad = $(call stage_env,$(TOP_FLOW_ENV) $(1)) $(OPENROAD) -exit -no_init -threads $(TOP_THREADS) $(2)

top-cts: top-place
	$(STAGE) $(TOP) 4_cts "$(TOP_BUILD)/4_cts.odb" \
	  "$(TOP_BUILD)/3_2_place.odb flow/top/cts.tcl flow/top/clock.tcl $(TOP_COMMON)" \
	  $(call top_stage_openroad,$(TOP_CTS_ENV),flow/top/cts.tcl)

top-global-route: top-cts
	$(STAGE) $(TOP) 5_1_global_route "$(TOP_BUILD)/5_1_global_route.odb" \
	  "$(TOP_BUILD)/4_cts.odb flow/top/global_route.tcl flow/top/long_nets.tcl flow/top/clock.tcl $(TOP_COMMON)" \
	  $(call top_stage_openroad,$(TOP_ROUTE_ENV),flow/top/global_route.tcl)

top-route: top-global-route
	$(STAGE) $(TOP) 5_2_route "$(TOP_BUILD)/5_2_route.odb" \
	  "$(TOP_BUILD)/5_1_global_route.odb flow/top/route.tcl $(TOP_COMMON)" \
	  $(call top_stage_openroad,$(TOP_DETAIL_ROUTE_ENV),flow/top/route.tcl)

# the ECO extracts, routes and reports in sessions of their own, since extraction drops the router's patches from
# memory and a router started again in the session where it stopped kept that run's violations
top_eco_openroad = $(call stage_env,$(TOP_FLOW_ENV) $(TOP_ECO_ENV)) $(2) $(OPENROAD) -exit -no_init -threads $(TOP_THREADS) $(1)
# at most this many routing sessions a round, each after a stop on a pin without access (DRT-1231)
TOP_ECO_ROUTE_SESSIONS ?= 4
top_eco_route = $(call stage_env,$(TOP_FLOW_ENV) $(TOP_ECO_ENV)) FLOW_ECO_TO=$(1) flow/retry.sh $(TOP_ECO_ROUTE_SESSIONS) \
  $(OPENROAD) -exit -no_init -threads $(TOP_THREADS) flow/top/eco_route.tcl
# the clock tree's check at the end of each ECO stage, and its repair passes
TOP_TREE_INPUTS = flow/top/eco_tree.tcl flow/top/eco_tree_repair.tcl flow/top/eco_tree_check.tcl flow/top/eco_tree.sh \
  flow/top/eco_last.tcl flow/top/eco_summary.tcl
top_eco_tree = $(call stage_env,$(TOP_FLOW_ENV) $(TOP_ECO_ENV)) FLOW_BUILD_DIR=$(TOP_BUILD) FLOW_THREADS=$(TOP_THREADS) \
  FLOW_ECO_ROUTE_SESSIONS=$(TOP_ECO_ROUTE_SESSIONS) flow/top/eco_tree.sh $(1) $(2)
# an ECO stage with its tree repair passes may outlast the 90 minutes that flow/stage.sh allows a stage by default
TOP_ECO_TIMEOUT := 10800
TOP_ECO_INPUTS = flow/top/extract.tcl flow/top/eco.tcl flow/top/eco_steps.tcl flow/top/eco_route.tcl flow/retry.sh \
  flow/top/clock.tcl flow/top/eco_clock.tcl flow/top/long_nets.tcl $(TOP_TREE_INPUTS) $(TOP_COMMON) $(TOP_RCX_RULES)
# two rounds, each a stage, the second on the wires that the first routed, since the first repairs its own new nets
# on estimates
top-eco-1: top-route
	STAGE_TIMEOUT=$(TOP_ECO_TIMEOUT) $(STAGE) $(TOP) 5_3_eco_1 "$(TOP_BUILD)/5_3_eco_1.odb $(TOP_BUILD)/5_3_eco_1.spef $(TOP_BUILD)/reports/5_3_eco_1_clock_tree.rpt" \
	  "$(TOP_BUILD)/5_2_route.odb $(TOP_ECO_INPUTS)" \
	  bash -c "$(call top_eco_openroad,flow/top/extract.tcl,FLOW_EXTRACT_STAGE=5_2_route FLOW_EXTRACT_SPEF=$(TOP_BUILD)/5_3_eco_start.spef) \
	  && $(call top_eco_openroad,flow/top/eco.tcl,FLOW_ECO_FROM=5_2_route FLOW_ECO_SPEF=$(TOP_BUILD)/5_3_eco_start.spef FLOW_ECO_TO=5_3_eco_1) \
	  && $(call top_eco_route,5_3_eco_1) \
	  && $(call top_eco_openroad,flow/top/extract.tcl,FLOW_EXTRACT_STAGE=5_3_eco_1 FLOW_EXTRACT_SPEF=$(TOP_BUILD)/5_3_eco_1.spef) \
	  && $(call top_eco_tree,5_3_eco_1,$(TOP_BUILD)/reports/5_3_eco_1_changes.rpt)"

top-eco: top-eco-1
	STAGE_TIMEOUT=$(TOP_ECO_TIMEOUT) $(STAGE) $(TOP) 5_3_eco "$(TOP_BUILD)/5_3_eco.odb $(TOP_BUILD)/reports/5_3_eco_summary.rpt $(TOP_BUILD)/reports/5_3_eco_clock_tree.rpt" \
	  "$(TOP_BUILD)/5_3_eco_1.odb $(TOP_BUILD)/5_3_eco_1.spef flow/top/eco_summary.tcl $(TOP_ECO_INPUTS)" \
	  bash -c "$(call top_eco_openroad,flow/top/eco.tcl,FLOW_ECO_FROM=5_3_eco_1 FLOW_ECO_SPEF=$(TOP_BUILD)/5_3_eco_1.spef FLOW_ECO_TO=5_3_eco) \
	  && $(call top_eco_route,5_3_eco) \
	  && $(call top_eco_openroad,flow/top/extract.tcl,FLOW_EXTRACT_STAGE=5_3_eco FLOW_EXTRACT_SPEF=$(TOP_BUILD)/5_3_eco.spef) \
	  && $(call top_eco_tree,5_3_eco,$(TOP_BUILD)/reports/5_3_eco_changes.rpt) \
	  && $(call top_eco_openroad,flow/top/eco_summary.tcl,FLOW_CORNERS='SS TT FF' FLOW_ECO_STAGE=5_3_eco FLOW_ECO_EARLIER=$(TOP_BUILD)/reports/5_3_eco_1_changes.rpt)"

# a last round, on the wires of the second, that changes the clock tree only where a pin is over its limit, at every
# corner, in passes while its extracted figures still miss (flow/top/eco_last.sh)
TOP_ECO_PASSES ?= 3
# stage time limit of the last round: a pass takes 25 to 35 minutes on the full top, and three passes passed the
# 90 minutes that flow/stage.sh allows a stage by default (the eighth closure run stopped in its third pass)
TOP_ECO_LAST_TIMEOUT := 10800
TOP_ECO_LAST_INPUTS = flow/top/eco_last.sh flow/top/extract.tcl flow/top/eco_last.tcl flow/top/eco_steps.tcl \
  flow/top/eco_summary.tcl flow/top/eco_route.tcl flow/retry.sh flow/top/clock.tcl flow/top/eco_clock.tcl \
  flow/top/long_nets.tcl $(TOP_TREE_INPUTS) \
  $(TOP_COMMON) $(TOP_RCX_RULES)
top-eco-3: top-eco
	STAGE_TIMEOUT=$(TOP_ECO_LAST_TIMEOUT) $(STAGE) $(TOP) 5_3_eco_3 "$(TOP_BUILD)/5_3_eco_3.odb $(TOP_BUILD)/5_3_eco_3.spef $(TOP_BUILD)/reports/5_3_eco_3_summary.rpt $(TOP_BUILD)/reports/5_3_eco_3_clock_tree.rpt" \
	  "$(TOP_BUILD)/5_3_eco.odb $(TOP_BUILD)/5_3_eco.spef $(TOP_BUILD)/reports/5_3_eco_summary.rpt $(TOP_ECO_LAST_INPUTS)" \
	  $(call stage_env,$(TOP_FLOW_ENV) $(TOP_ECO_ENV)) FLOW_BUILD_DIR=$(TOP_BUILD) FLOW_THREADS=$(TOP_THREADS) \
	  FLOW_ECO_PASSES=$(TOP_ECO_PASSES) FLOW_ECO_ROUTE_SESSIONS=$(TOP_ECO_ROUTE_SESSIONS) flow/top/eco_last.sh

# hold repair in the shift mode, whose paths from rst_n through the synchronizer's bypass the functional constraints
# leave without a hold check (flow/top/eco_shift.tcl), on the wires of the last round, with its own summary in both
# modes
TOP_SHIFT_HOLD_INPUTS = flow/top/eco_shift.tcl flow/top/eco_shift_read.tcl flow/top/eco_shift_summary.tcl \
  flow/top/extract.tcl flow/top/eco_steps.tcl flow/top/eco_summary.tcl flow/top/eco_route.tcl flow/retry.sh \
  flow/top/clock.tcl flow/top/long_nets.tcl $(TOP_TREE_INPUTS) $(TOP_SHIFT_SDC) $(TOP_COMMON) $(TOP_RCX_RULES)
top-shift-hold: top-eco-3
	STAGE_TIMEOUT=$(TOP_ECO_TIMEOUT) $(STAGE) $(TOP) 5_4_shift_hold "$(TOP_BUILD)/5_4_shift_hold.odb $(TOP_BUILD)/5_4_shift_hold.spef $(TOP_BUILD)/reports/5_4_shift_hold_summary.rpt $(TOP_BUILD)/reports/5_4_shift_hold_clock_tree.rpt" \
	  "$(TOP_BUILD)/5_3_eco_3.odb $(TOP_BUILD)/5_3_eco_3.spef $(TOP_BUILD)/reports/5_3_eco_3_summary.rpt $(TOP_SHIFT_HOLD_INPUTS)" \
	  bash -c "$(call top_eco_openroad,flow/top/eco_shift.tcl,FLOW_SDC=$(TOP_SHIFT_SDC) FLOW_CORNERS='SS TT FF' FLOW_ECO_FROM=5_3_eco_3 FLOW_ECO_SPEF=$(TOP_BUILD)/5_3_eco_3.spef FLOW_ECO_TO=5_4_shift_hold) \
	  && $(call top_eco_route,5_4_shift_hold) \
	  && $(call top_eco_openroad,flow/top/extract.tcl,FLOW_EXTRACT_STAGE=5_4_shift_hold FLOW_EXTRACT_SPEF=$(TOP_BUILD)/5_4_shift_hold.spef) \
	  && $(call top_eco_tree,5_4_shift_hold,$(TOP_BUILD)/reports/5_4_shift_hold_changes.rpt) \
	  && $(call top_eco_openroad,flow/top/eco_summary.tcl,FLOW_CORNERS='SS TT FF' FLOW_ECO_STAGE=5_4_shift_hold FLOW_ECO_EARLIER=$(TOP_BUILD)/reports/5_3_eco_3_summary.rpt) \
	  && $(call top_eco_openroad,flow/top/eco_shift_summary.tcl,FLOW_SDC=$(TOP_SHIFT_SDC) FLOW_CORNERS='SS TT FF' FLOW_ECO_STAGE=5_4_shift_hold)"

# Tile port ECO (flow/top/eco_ports.tcl) on the wires of the shift-mode hold stage: the targets at which it works on
# a tile port, each inside the figure that the top holds for it (the specification's Tile port budgets, and the
# README's targets for the ports that the top does not hold). rst_n is worked on above 290 ps at SS, 10 ps inside its
# 300 ps budget for the change from estimated to extracted wires; inputs earlier than -10 ps at FF get a delay buffer,
# 5 ps inside the -15 ps target. The tiles' clock-to-output is read at a late derate of 1.11 in place of the
# constraints' 1.05 during the setup repair, about 24 ps of a 400 ps clock-to-output at SS, so that the worst path
# after a detector sum (ted_sum, 14.5 ps of slack and 794.5 ps taken after the pin on release 1.4's layout) ends
# 10 ps inside the 786 ps target once its slack reaches the setup margin.
TOP_PORT_RESET_PS := 290
TOP_PORT_EARLIEST_PS := -10
TOP_PORT_OUTPUT_DERATE := 1.11
TOP_PORT_BUFFER = BUFx2_ASAP7_75t_$(TOP_TAG)
TOP_PORT_DELAY_BUFFER = BUFx2_ASAP7_75t_R
top-%: private FLOW_PORT_RESET_PS = $(TOP_PORT_RESET_PS)
top-%: private FLOW_PORT_EARLIEST_PS = $(TOP_PORT_EARLIEST_PS)
top-%: private FLOW_PORT_OUTPUT_DERATE = $(TOP_PORT_OUTPUT_DERATE)
top-%: private FLOW_PORT_BUFFER = $(TOP_PORT_BUFFER)
top-%: private FLOW_PORT_DELAY_BUFFER = $(TOP_PORT_DELAY_BUFFER)
TOP_PORTS_ENV := FLOW_PORT_RESET_PS FLOW_PORT_EARLIEST_PS FLOW_PORT_OUTPUT_DERATE FLOW_PORT_BUFFER FLOW_PORT_DELAY_BUFFER
top_ports_openroad = $(call stage_env,$(TOP_FLOW_ENV) $(TOP_ECO_ENV) $(TOP_PORTS_ENV)) $(2) $(OPENROAD) -exit -no_init -threads $(TOP_THREADS) $(1)
TOP_PORTS_INPUTS = flow/top/eco_ports.tcl flow/top/eco_shift_read.tcl flow/top/eco_shift_summary.tcl \
  flow/top/extract.tcl flow/top/eco_steps.tcl flow/top/eco_summary.tcl flow/top/eco_route.tcl flow/retry.sh \
  flow/top/clock.tcl flow/top/long_nets.tcl $(TOP_TREE_INPUTS) $(TOP_SHIFT_SDC) $(TOP_COMMON) $(TOP_RCX_RULES)
top-ports: top-shift-hold
	STAGE_TIMEOUT=$(TOP_ECO_TIMEOUT) $(STAGE) $(TOP) 5_5_ports "$(TOP_BUILD)/5_5_ports.odb $(TOP_BUILD)/5_5_ports.spef $(TOP_BUILD)/reports/5_5_ports_summary.rpt $(TOP_BUILD)/reports/5_5_ports_clock_tree.rpt" \
	  "$(TOP_BUILD)/5_4_shift_hold.odb $(TOP_BUILD)/5_4_shift_hold.spef $(TOP_BUILD)/reports/5_4_shift_hold_summary.rpt $(TOP_PORTS_INPUTS)" \
	  bash -c "$(call top_ports_openroad,flow/top/eco_ports.tcl,FLOW_CORNERS='SS TT FF' FLOW_ECO_FROM=5_4_shift_hold FLOW_ECO_SPEF=$(TOP_BUILD)/5_4_shift_hold.spef FLOW_ECO_TO=5_5_ports) \
	  && $(call top_eco_route,5_5_ports) \
	  && $(call top_eco_openroad,flow/top/extract.tcl,FLOW_EXTRACT_STAGE=5_5_ports FLOW_EXTRACT_SPEF=$(TOP_BUILD)/5_5_ports.spef) \
	  && $(call top_eco_tree,5_5_ports,$(TOP_BUILD)/reports/5_5_ports_changes.rpt) \
	  && $(call top_eco_openroad,flow/top/eco_summary.tcl,FLOW_CORNERS='SS TT FF' FLOW_ECO_STAGE=5_5_ports FLOW_ECO_EARLIER=$(TOP_BUILD)/reports/5_4_shift_hold_summary.rpt) \
	  && $(call top_eco_openroad,flow/top/eco_shift_summary.tcl,FLOW_SDC=$(TOP_SHIFT_SDC) FLOW_CORNERS='SS TT FF' FLOW_ECO_STAGE=5_5_ports)"

top-final: private FLOW_TILE_CLOCK_SLEW_PS = $(TILE_CLOCK_PIN_SLEW_PS_SS)
top-final: private FLOW_FINAL_FROM = 5_5_ports
top-final: top-ports
	$(STAGE) $(TOP) 6_final "$(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.spef" \
	  "$(TOP_BUILD)/5_5_ports.odb $(TOP_BUILD)/reports/5_1_global_route_summary.rpt $(TOP_BUILD)/reports/5_5_ports_summary.rpt \
	  flow/top/final.tcl flow/top/net_classes.tcl $(TOP_COMMON) $(TOP_RCX_RULES)" \
	  $(call top_stage_openroad,$(TOP_FINAL_ENV),flow/top/final.tcl)

# the tiles' layout comes from the tile's own flow, and the stage stops while it is missing
top-gds: top-final
	$(STAGE) $(TOP) 6_gds "$(TOP_BUILD)/6_final.gds" \
	  "$(TOP_BUILD)/6_final.def flow/top/gds.py $(TOP_MACRO_GDS) $(TOP_CELL_GDS) $(TOP_LAYER_MAP) $(TOP_MACRO_LEF)" \
	  $(PYTHON) flow/top/gds.py --top $(TOP) --def $(TOP_BUILD)/6_final.def --tech $(TOP_LAYER_MAP) \
	  --lef $(TECH_LEF) $(call cell_lefs,$(TOP_VT) $(TOP_REPAIR_VT)) $(TOP_MACRO_LEF) --gds $(TOP_CELL_GDS) \
	  --macro $(TOP_MACRO)=$(TOP_MACRO_GDS) --count $(TOP_MACRO)=16 --out $(TOP_BUILD)/6_final.gds

# tile ports against the routed top, at SS and FF, one corner a session (flow/top/port_arrivals.tcl): the figures
# that the specification's tile port budgets are measured against
top-port-arrivals: top-final
	$(STAGE) $(TOP) 6_port_arrivals "$(TOP_BUILD)/reports/6_port_arrivals_SS.rpt $(TOP_BUILD)/reports/6_port_arrivals_FF.rpt" \
	  "$(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.spef flow/top/port_arrivals.tcl flow/top/clock.tcl $(TOP_COMMON)" \
	  bash -c "$(call top_eco_openroad,flow/top/port_arrivals.tcl,FLOW_CORNERS=SS) \
	  && $(call top_eco_openroad,flow/top/port_arrivals.tcl,FLOW_CORNERS=FF)"

# feed points, written from the grid and committed beside the configuration
# picture of the routed GDS with the tiles, metal layers from M4 up
top-final-image: top-gds
	@$(STAGE) $(TOP) 6_image "$(TOP_BUILD)/reports/6_final.png" \
	  "$(TOP_BUILD)/6_final.gds flow/gds_image.py" \
	  $(PYTHON) flow/gds_image.py $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/reports/6_final.png $(TOP) \
	  M4=40 M5=50 M6=60 M7=70 --size 800

top-bumps: top-pdn
	$(STAGE) $(TOP) 2_4_bumps "$(TOP_BUILD)/2_4_bumps.toml" \
	  "$(TOP_BUILD)/2_3_pdn.odb flow/top/bumps.tcl" \
	  $(call stage_env,$(TOP_BUMP_ENV)) $(OPENROAD) -exit -no_init flow/top/bumps.tcl

top-bumps-update: top-bumps
	cp $(TOP_BUILD)/2_4_bumps.toml $(TOP_BUMPS)

# checks for CI: constraints and connections of the placed top, committed feed points, early sign-off
TOP_CHECKED ?= $(TOP_BUILD)/3_2_place.odb
.PHONY: check-top signoff-top-early
check-top: top-place top-bumps
	set -o pipefail; $(call top_openroad,$(STAGE_THREADS),flow/top/check.tcl) 2>&1 | tee $(TOP_BUILD)/logs/check.log
	cmp $(TOP_BUILD)/2_4_bumps.toml $(TOP_BUMPS)
	$(MAKE) --no-print-directory signoff-top-early TOP_CHECKED=$(TOP_CHECKED)

signoff-top-early:
	$(SIGNOFF) run $(TOP_SIGNOFF) --early $(TOP_CHECKED) -D tile_views=$(TOP_ABSTRACT)

# placement picture for runs/
.PHONY: top-image
top-image: top-place
	$(PYTHON) flow/top/image.py --def $(TOP_BUILD)/3_2_place.def --lef $(TECH_LEF) $(call cell_lefs,$(TOP_VT) $(TOP_REPAIR_VT)) $(TOP_MACRO_LEF) \
	  --macro $(TOP_MACRO) --png $(TOP_BUILD)/3_2_place.png
