# sign-off of both levels
SIGNOFF_FULL := $(BUILD)/signoff-full
SIGNOFF_OWN := $(SIGNOFF_FULL)/own
SIGNOFF_RESULTS := $(SIGNOFF_OWN)/results.txt
SIGNOFF_TILE_OUT := $(SIGNOFF_FULL)/$(TILE)
SIGNOFF_TOP_OUT := $(SIGNOFF_FULL)/$(TOP)
CHECK_PYTHON ?= python3
# a comma inside the arguments of a call
COMMA := ,

# final views as signoff exports them, parasitics by corner
TILE_FINAL_NETLIST ?= $(SIGNOFF_TILE_OUT)/layout/final.v
TOP_FINAL_NETLIST ?= $(SIGNOFF_TOP_OUT)/layout/final.v
TILE_FINAL_SPEF ?= $(SIGNOFF_TILE_OUT)/parasitics/{corner}.spef
TOP_FINAL_SPEF ?= $(SIGNOFF_TOP_OUT)/parasitics/{corner}.spef
TILE_FINAL_DB ?= $(TILE_BUILD)/6_final.odb
TOP_FINAL_DB ?= $(TOP_BUILD)/6_final.odb

# settings of the checks
SIGNOFF_RECORD ?= --record
FLAT_CORNERS := SS FF TT
FLAT_JOBS ?= 2
UTIL_GROWTH_POINTS := 10
# --ideal times and powers views from before the clock tree
CHECK_CLOCKS ?=

SCAN_TILE_CMD = $(CHECK_PYTHON) scripts/scan_shift.py --netlist $(TILE_FINAL_NETLIST) --top $(TILE) --chains 1 \
  --work $(SIGNOFF_OWN)/scan_$(TILE) --key scan_shift_$(TILE)
SCAN_TOP_CMD = $(CHECK_PYTHON) scripts/scan_shift.py --netlist $(TOP_FINAL_NETLIST) --top $(TOP) \
  --tile-netlist $(TILE_FINAL_NETLIST) --tile $(TILE) --chains 18 --timeout 2400 --work $(SIGNOFF_OWN)/scan_$(TOP) \
  --key scan_shift_$(TOP)
SLVT_TILE_CMD = $(CHECK_PYTHON) scripts/slvt_share.py --netlist $(TILE_FINAL_NETLIST) --top $(TILE) --max-pct 28 \
  --key slvt_share_$(TILE)
SLVT_TOP_CMD = $(CHECK_PYTHON) scripts/slvt_share.py --netlist $(TOP_FINAL_NETLIST) --top $(TOP) --max-pct 28 \
  --key slvt_share_$(TOP)
UTIL_TILE_CMD = UTIL_DB=$(TILE_FINAL_DB) UTIL_LEVEL=tile UTIL_TARGET=$(TILE_UTILIZATION) UTIL_DENSITY=$(TILE_PLACE_DENSITY) \
  UTIL_GROWTH=$(UTIL_GROWTH_POINTS) UTIL_KEY=utilization_$(TILE) $(OPENROAD) -exit -no_init scripts/utilization.tcl
UTIL_TOP_CMD = UTIL_DB=$(TOP_FINAL_DB) UTIL_LEVEL=top UTIL_TARGET=$(TOP_STRIP_UTILIZATION) UTIL_DENSITY=$(TOP_PLACE_DENSITY) \
  UTIL_GROWTH=$(UTIL_GROWTH_POINTS) UTIL_KEY=utilization_$(TOP) $(OPENROAD) -exit -no_init scripts/utilization.tcl
FLAT_CMD = $(CHECK_PYTHON) scripts/flat_timing.py --top $(TOP) --netlist $(TOP_FINAL_NETLIST) --spef $(TOP_FINAL_SPEF) \
  --tile $(TILE) --tile-netlist $(TILE_FINAL_NETLIST) --tile-spef $(TILE_FINAL_SPEF) \
  --sdc func=$(TOP_FUNC_SDC) --sdc shift=$(TOP_SHIFT_SDC) --held-enable shift=scan_en \
  --corners $(FLAT_CORNERS) --jobs $(FLAT_JOBS) --out $(SIGNOFF_OWN)/flat --key flat_timing $(CHECK_CLOCKS)
SKEW_CMD = $(CHECK_PYTHON) scripts/clock_skew.py --reports $(SIGNOFF_OWN)/flat --clock clk --modes func \
  --corners $(FLAT_CORNERS) --max-ps 100 --key clock_skew
SLEW_CMD = $(CHECK_PYTHON) scripts/clock_slew.py --reports $(SIGNOFF_OWN)/flat --sdc func=$(TOP_FUNC_SDC) \
  --sdc shift=$(TOP_SHIFT_SDC) --corners $(FLAT_CORNERS) --signoff $(TOP_SIGNOFF) --key clock_slew
POWER_CMD = $(SIGNOFF) run signoff/$(TILE)_idle.toml --only power --out $(SIGNOFF_OWN)/power/$(TILE); \
  $(SIGNOFF) run signoff/$(TOP)_idle.toml -D tile_report=$(SIGNOFF_OWN)/power/$(TILE)/report.json --only power \
  --out $(SIGNOFF_OWN)/power/$(TOP); $(CHECK_PYTHON) scripts/idle_power.py --idle $(SIGNOFF_OWN)/power/$(TOP) \
  --idle-tile $(SIGNOFF_OWN)/power/$(TILE) --full $(SIGNOFF_TOP_OUT) --full-tile $(SIGNOFF_TILE_OUT) --top $(TOP) \
  --tile $(TILE) --max-pct 15 --key idle_power_ratio
# tile port arrivals of the final layout at SS and FF against the tile's port budgets; scan_en is held by case
# analysis in the functional mode and tile_index is tied at the top, so no timed path reaches either
TILE_PORTS_UNTIMED := scan_en tile_index
TILE_PORTS_CMD = $(MAKE) --no-print-directory top-port-arrivals && $(CHECK_PYTHON) scripts/tile_ports.py \
  --sdc $(TILE_FUNC_SDC) --report SS=$(TOP_BUILD)/reports/6_port_arrivals_SS.rpt \
  --report FF=$(TOP_BUILD)/reports/6_port_arrivals_FF.rpt --untimed $(TILE_PORTS_UNTIMED) --key tile_ports
IR_CMD = $(CHECK_PYTHON) scripts/ir_drop.py --top-signoff $(SIGNOFF_TOP_OUT) --tile-signoff $(SIGNOFF_TILE_OUT) \
  --top $(TOP) --tile $(TILE) --max-pct 2 --key ir_drop

# runs a step, keeps its log and records its verdict, so that a failed step does not stop the later ones
own_step = echo "== $(1)"; if ( $(2) ) 2>&1 | tee $(SIGNOFF_OWN)/$(1).log; then echo "PASS $(1)" >> $(SIGNOFF_RESULTS); \
  else echo "FAIL $(1)" >> $(SIGNOFF_RESULTS); fi

# the project's own checks, in order
define own_checks
	@$(call own_step,scan_shift_$(TILE),$(SCAN_TILE_CMD))
	@$(call own_step,scan_shift_$(TOP),$(SCAN_TOP_CMD))
	@$(call own_step,slvt_share_$(TILE),$(SLVT_TILE_CMD))
	@$(call own_step,slvt_share_$(TOP),$(SLVT_TOP_CMD))
	@$(call own_step,utilization_$(TILE),$(UTIL_TILE_CMD))
	@$(call own_step,utilization_$(TOP),$(UTIL_TOP_CMD))
	@$(call own_step,flat_timing,$(FLAT_CMD))
	@$(call own_step,clock_skew,$(SKEW_CMD))
	@$(call own_step,clock_slew,$(SLEW_CMD))
	@$(call own_step,tile_ports,$(TILE_PORTS_CMD))
	@$(call own_step,idle_power_ratio,$(POWER_CMD))
	@$(call own_step,ir_drop,$(IR_CMD))
	@$(call own_step,xprop_reset,tests/xprop/run.sh)
endef

# counts the recorded verdicts and fails unless every one of the expected steps passed
own_summary = passed=$$(grep -c '^PASS' $(SIGNOFF_RESULTS)); failed=$$(grep -c '^FAIL' $(SIGNOFF_RESULTS)); \
  grep '^FAIL' $(SIGNOFF_RESULTS) || true; \
  echo "$(1): $$passed passed, $$failed failed (logs in $(SIGNOFF_OWN))"; \
  [ "$$failed" -eq 0 ] && [ "$$passed" -eq $(2) ]

.PHONY: signoff signoff-own signoff-faults
signoff:
	@rm -rf $(SIGNOFF_OWN) && mkdir -p $(SIGNOFF_OWN) && : > $(SIGNOFF_RESULTS)
	@$(call own_step,build_$(TILE),$(MAKE) --no-print-directory tile)
	@$(call own_step,build_$(TOP),$(MAKE) --no-print-directory top)
	@# the top's levels, power and drop checks read the tile's own run, so the tile goes first
	@# each level's figures go to runs/signoff.csv (--record); SIGNOFF_RECORD= leaves them out
	@$(call own_step,signoff_$(TILE),$(SIGNOFF) run $(TILE_SIGNOFF) $(SIGNOFF_RECORD) --out $(SIGNOFF_TILE_OUT))
	@$(call own_step,signoff_$(TOP),$(SIGNOFF) run $(TOP_SIGNOFF) $(SIGNOFF_RECORD) --out $(SIGNOFF_TOP_OUT))
	$(own_checks)
	@$(call own_summary,signoff,17)

# the own checks alone, on views that are already built
signoff-own:
	@rm -rf $(SIGNOFF_OWN) && mkdir -p $(SIGNOFF_OWN) && : > $(SIGNOFF_RESULTS)
	$(own_checks)
	@$(call own_summary,signoff-own,13)

# each check on a deliberately broken input, where every one must fail
FAULTS := $(SIGNOFF_FULL)/faults
FAULT_RESULTS := $(FAULTS)/results.txt
FAULT_TILE_NETLIST ?= $(TILE_BUILD)/3_2_place.v
FAULT_TILE_DB ?= $(TILE_BUILD)/3_2_place.odb
FAULT_TILE_SPEF ?= $(FAULTS)/$(TILE)_estimate.spef

# runs a check that must fail with a miss, not for want of an input, and records a pass only if it did
fault_step = echo "== $(1)"; if ( $(3) ) 2>&1 | tee $(FAULTS)/$(1).log; then echo "FAIL $(1) passed on its fault" >> $(FAULT_RESULTS); \
  elif grep -Eq '$(2)' $(FAULTS)/$(1).log; then echo "PASS $(1) failed as it must" >> $(FAULT_RESULTS); \
  else echo "FAIL $(1) failed without the expected miss" >> $(FAULT_RESULTS); fi

signoff-faults:
	@rm -rf $(FAULTS) && mkdir -p $(FAULTS) && : > $(FAULT_RESULTS)
	@sed -f tests/faults/scan_open_si.sed $(FAULT_TILE_NETLIST) > $(FAULTS)/scan_open_si.v
	@$(call fault_step,scan_open_si,^FAIL scan_shift_$(TILE): [0-9]+ misses,$(CHECK_PYTHON) scripts/scan_shift.py --netlist $(FAULTS)/scan_open_si.v --top $(TILE) \
	  --chains 1 --work $(FAULTS)/scan_open_si --key scan_shift_$(TILE))
	@awk -f tests/faults/scan_gate_closed.awk $(FAULT_TILE_NETLIST) > $(FAULTS)/scan_gate_closed.v
	@$(call fault_step,scan_gate_closed,^FAIL scan_shift_$(TILE): [0-9]+ misses,$(CHECK_PYTHON) scripts/scan_shift.py --netlist $(FAULTS)/scan_gate_closed.v \
	  --top $(TILE) --chains 1 --work $(FAULTS)/scan_gate_closed --key scan_shift_$(TILE))
	@sed -f tests/faults/slvt_swap.sed $(FAULT_TILE_NETLIST) > $(FAULTS)/slvt_swap.v
	@$(call fault_step,slvt_swap,^FAIL slvt_share_$(TILE): [0-9]+ misses,$(CHECK_PYTHON) scripts/slvt_share.py --netlist $(FAULTS)/slvt_swap.v --top $(TILE) \
	  --max-pct 28 --key slvt_share_$(TILE))
	@$(call fault_step,utilization_target,^FAIL utilization_$(TILE): utilization,set -a && . tests/faults/utilization_target.env && set +a && \
	  UTIL_DB=$(FAULT_TILE_DB) UTIL_LEVEL=tile UTIL_DENSITY=$(TILE_PLACE_DENSITY) UTIL_GROWTH=$(UTIL_GROWTH_POINTS) \
	  UTIL_KEY=utilization_$(TILE) $(OPENROAD) -exit -no_init scripts/utilization.tcl)
	@ESTIMATE_DB=$(FAULT_TILE_DB) ESTIMATE_LIBERTY="$(call liberty,TT,RVT LVT SLVT)" ESTIMATE_SPEF=$(FAULT_TILE_SPEF) \
	  $(OPENROAD) -exit -no_init scripts/estimate_spef.tcl > $(FAULTS)/estimate_spef.log 2>&1 || true
	@$(call fault_step,flat_timing_tight,^FAIL flat_timing: [0-9]+ misses,$(CHECK_PYTHON) scripts/flat_timing.py --top $(TILE) \
	  --netlist $(FAULT_TILE_NETLIST) --spef $(FAULT_TILE_SPEF) --sdc func=tests/faults/flat_timing_tight.sdc \
	  --corners SS --ideal --out $(FAULTS)/flat_timing_tight --key flat_timing)
	@$(call fault_step,clock_skew_report,^FAIL clock_skew: [0-9]+ misses,$(CHECK_PYTHON) scripts/clock_skew.py --reports tests/faults/flat_report \
	  --corners SS --key clock_skew)
	@$(call fault_step,clock_slew_report,^FAIL clock_slew: [0-9]+ misses,$(CHECK_PYTHON) scripts/clock_slew.py --reports tests/faults/flat_report \
	  --sdc func=$(TOP_FUNC_SDC) --corners SS --signoff $(TOP_SIGNOFF) --key clock_slew)
	@mkdir -p $(FAULTS)/idle_power_busy/project && cp -r design.json designs rtl tb tests signoff constraints doc model \
	  $(FAULTS)/idle_power_busy/project && ln -s $(abspath $(BUILD)) $(FAULTS)/idle_power_busy/project/build && \
	  patch -d $(FAULTS)/idle_power_busy/project -p1 -i $(CURDIR)/tests/faults/idle_power_busy.patch \
	  > $(FAULTS)/idle_power_busy/patch.log
	@$(call fault_step,idle_power_busy,idle_power_ratio: miss: idle power is,cd $(FAULTS)/idle_power_busy/project && { \
	  $(SIGNOFF) run signoff/$(TILE)_idle.toml --only power --out ../$(TILE); \
	  $(SIGNOFF) run signoff/$(TOP)_idle.toml -D tile_report=../$(TILE)/report.json --only power --out ../$(TOP); \
	  $(CHECK_PYTHON) $(CURDIR)/scripts/idle_power.py --idle ../$(TOP) --idle-tile ../$(TILE) \
	  --full $(abspath $(SIGNOFF_TOP_OUT)) --full-tile $(abspath $(SIGNOFF_TILE_OUT)) --top $(TOP) --tile $(TILE) \
	  --max-pct 15 --key idle_power_ratio; })
	@$(call fault_step,tile_ports_late_reset,^tile_ports: miss: rst_n at SS: arrives at [0-9.]+ ps$(COMMA) after its 300 ps budget,\
	  $(CHECK_PYTHON) scripts/tile_ports.py --sdc $(TILE_FUNC_SDC) --report SS=tests/faults/tile_ports_release_1_4/6_port_arrivals_SS.rpt \
	  --report FF=tests/faults/tile_ports_release_1_4/6_port_arrivals_FF.rpt --untimed $(TILE_PORTS_UNTIMED) --key tile_ports)
	@$(call fault_step,ir_level_sum,^FAIL ir_drop: [0-9]+ misses,$(IR_CMD) --top-signoff tests/faults/ir_level_sum/$(TOP) \
	  --tile-signoff tests/faults/ir_level_sum/$(TILE))
	@$(call fault_step,xprop_psi_reset,XPROP FAIL,tests/xprop/run.sh --fault tests/faults/xprop_psi_reset.patch)
	@mkdir -p $(FAULTS)/reset_capture_async && cp -r rtl $(FAULTS)/reset_capture_async && \
	  patch -d $(FAULTS)/reset_capture_async -p1 -i $(CURDIR)/tests/faults/reset_capture_async.patch \
	  > $(FAULTS)/reset_capture_async/patch.log
	@$(call fault_step,reset_capture_async,RESET CAPTURE FAIL: [0-9]+ of,tests/reset_capture/run.sh $(FAULTS)/reset_capture_async/rtl)
	@passed=$$(grep -c '^PASS' $(FAULT_RESULTS)); failed=$$(grep -c '^FAIL' $(FAULT_RESULTS)); \
	  cat $(FAULT_RESULTS); echo "signoff-faults: $$passed failed as they must, $$failed did not"; \
	  [ "$$failed" -eq 0 ] && [ "$$passed" -eq 12 ]
