# Burst receiver engine build

SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 4

RTL_PACKAGES := rtl/brx_pkg.sv rtl/brx_tables_pkg.sv
RTL_UNITS := $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*.sv)))
RTL := $(RTL_PACKAGES) $(RTL_UNITS)
MACRO_MODELS := tb/models/fakeram7_128x64.sv tb/models/fakeram7_64x256.sv
BENCH := tb/brx_tb.sv
SIGNOFF_CONFIG ?= signoff/brx.toml

.PHONY: all test model-test tables cases sim lint signoff-ci early clean

all: test

# Check the model, the bench and the sign-off front end
test: model-test signoff-ci

model-test:
	$(PYTHON) -m pytest -q model/test_model.py

tables:
	$(PYTHON) model/tables.py

cases:
	$(PYTHON) model/gen_cases.py

lint:
	verilator --lint-only -Wall -Wno-fatal --top-module brx_engine $(RTL) $(MACRO_MODELS) tb/models/asap7_icg.sv tb/models/asap7_buffer.sv

# Build the bench in Verilator with the project's own clock gate model
build/sim/Vbrx_tb: $(RTL) $(MACRO_MODELS) $(BENCH) tb/models/asap7_icg.sv tb/models/asap7_buffer.sv
	mkdir -p build/sim
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module brx_tb \
	  -Mdir build/sim/obj -j $(THREADS) -o ../Vbrx_tb \
	  $(RTL) $(MACRO_MODELS) tb/models/asap7_icg.sv tb/models/asap7_buffer.sv $(BENCH)

# Run one bench run, for example make sim RUN="+test=gaps +case=workload +seed=2"
RUN ?= +test=workload +case=workload
sim: build/sim/Vbrx_tb
	build/sim/Vbrx_tb $(RUN) +period_ns=1

signoff-ci:
	signoff run signoff/brx.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci -j $(THREADS)
	signoff run signoff/brx_1100.toml --only lock,design,bench --out build/signoff/ci_1100 -j $(THREADS)

clean:
	rm -rf build/sim build/signoff

-include flow/flow.mk
-include flow/backend.mk
-include eco/eco.mk

# Sign-off's early checks on the placed database of one grade
early: $(FLOW_DIR)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/3_place.odb --out build/signoff/early_$(FLOW_GRADE) -j $(THREADS)

# Speed grades: brx at 1.0 GHz in build/flow, and brx_1100 at 1.1 GHz in
# build/flow_1100, from the same sources
# The grade routes on 7 threads, so that both grades side by side (make -j2
# signoff) take the 15 cores
GRADE_1100 := FLOW_DIR=build/flow_1100 FLOW_GRADE=brx_1100 CORE_PERIOD_PS=909 BACKEND_THREADS=7 \
  SIGNOFF_CONFIG=signoff/brx_1100.toml

# Rebuild both grades to GDS, run the whole sign-off of each and record it,
# then the project's own checks
.PHONY: signoff signoff-1000 signoff-1100 signoff-grade grade-1100
signoff: signoff-1000 signoff-1100

signoff-1000:
	$(MAKE) --no-print-directory signoff-grade

signoff-1100:
	$(MAKE) --no-print-directory signoff-grade $(GRADE_1100)

signoff-grade: $(FLOW_DIR)/7_eco.gds
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_DIR) --record -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory backend-check || status=1; \
	exit $$status

# Run any target for the grade, for example make grade-1100 TARGET=route
TARGET ?= gds
grade-1100:
	$(MAKE) --no-print-directory $(TARGET) $(GRADE_1100)
