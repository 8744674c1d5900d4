# checks of every landing
SIGNOFF_CI_OUT := build/signoff-ci

.PHONY: ci ci-model ci-function-tile ci-function-top ci-xprop

ci: ci-model ci-function-tile ci-xprop check-tile
	@echo "ci: all checks passed"

ci-model:
	python3 -m pytest -q tests/test_model.py

ci-function-tile:
	signoff run signoff/tr_tile.toml --only lock,design,bench,mutants --out $(SIGNOFF_CI_OUT)/tr_tile | tee $(SIGNOFF_CI_OUT)-tr_tile.log
	@tail -1 $(SIGNOFF_CI_OUT)-tr_tile.log | grep -q "^SIGNOFF PARTIAL" || { echo "ci: tr_tile function checks failed"; exit 1; }

ci-xprop:
	tests/xprop/run.sh
