MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

.PHONY: model golden

model:
	python3 -B $(MODEL_DIR)/test_model.py
	python3 -B $(MODEL_DIR)/make_golden.py --check

golden:
	python3 -B $(MODEL_DIR)/make_golden.py
