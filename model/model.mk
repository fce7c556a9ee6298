# Reference model and generated test cases

MODEL_PYTHON ?= python3
MODEL_CASES := tests/cases
MODEL_TRACES := build/model/traces

.PHONY: model model-selftest model-cases model-check

model: model-selftest model-cases

model-selftest:
	$(MODEL_PYTHON) model/selftest.py

model-cases: model-selftest
	$(MODEL_PYTHON) model/gen_cases.py --out $(MODEL_CASES) --trace-dir $(MODEL_TRACES)

# rerun the model on the case files as they stand
model-check:
	for case in $(MODEL_CASES)/*.in.hex; do \
	  $(MODEL_PYTHON) model/ppht_model.py --check $${case%.in.hex} || exit 1; \
	done
