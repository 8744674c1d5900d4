# checks of every landing
SIGNOFF_CI_OUT := $(BUILD)/signoff-ci

.PHONY: ci ci-model ci-function-tile ci-function-top ci-xprop ci-clock-enable ci-reset-capture ci-top-early

ci: ci-model ci-function-tile ci-function-top ci-xprop ci-clock-enable ci-reset-capture check-tile ci-top-early
	@echo "ci: 8 passed, 0 failed"

ci-model:
	python3 -m pytest -q tests/test_model.py tests/test_merge_views.py tests/test_tile_ports.py

ci-function-tile:
	signoff run signoff/tr_tile.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_CI_OUT)/tr_tile

ci-function-top:
	signoff run signoff/maupin_tr.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_CI_OUT)/maupin_tr

ci-xprop:
	tests/xprop/run.sh

# the tile clock enables against the specification's windows, at the top and on the unit
ci-clock-enable:
	tests/clock_enable/run.sh

# the compute reset's copies with a delay of their own each, against a commit or write in flight
ci-reset-capture:
	tests/reset_capture/run.sh

# the top's constraints on its synthesized netlist, with the tile by its RTL ports
ci-top-early: top-synth
	signoff run signoff/maupin_tr.toml --early $(TOP_BUILD)/1_synth.v -D tile_views=$(BUILD)/tr_tile/no_views --out $(SIGNOFF_CI_OUT)/maupin_tr.early
