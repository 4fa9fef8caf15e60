PYTHON ?= python3

.PHONY: test model-test grant-check fp-units tile-unit cases

test:
	@passed=0; failed=0; \
	for target in model-test grant-check fp-units tile-unit; do \
	  if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "$$target: FAIL"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

model-test:
	$(PYTHON) model/test_model.py

grant-check:
	$(PYTHON) model/grant_check.py

fp-units:
	bash tests/unit/run_fp_units.sh

tile-unit:
	bash tests/unit/run_tile.sh

cases:
	$(PYTHON) model/gen_cases.py

-include flow/flow.mk
