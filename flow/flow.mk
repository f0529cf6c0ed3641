# Physical flow of brx through placement

FLOW_DIR := build/flow
FLOW_THREADS ?= 4
FLOW_GRADE ?= brx
CORE_PERIOD_PS ?= 1000
FLOW_RTL := $(if $(RTL),$(RTL),rtl/brx_pkg.sv rtl/brx_tables_pkg.sv $(filter-out rtl/brx_pkg.sv rtl/brx_tables_pkg.sv,$(sort $(wildcard rtl/*.sv))))
FLOW_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
FLOW_ENV := FLOW_DIR=$(FLOW_DIR) NUM_CORES=$(FLOW_THREADS) FLOW_GRADE=$(FLOW_GRADE) CORE_PERIOD_PS=$(CORE_PERIOD_PS)
FLOW_PROGRESS := ^(floorplan|scan_swap|scan_stitch|place|check_constraints|check_floorplan|cells_by_unit|layout_image|PASS|FAIL|Error|ERROR)

# Run one stage with its log, show its progress lines, record its time,
# and remove its product if it fails
define flow_stage
	@mkdir -p $(FLOW_DIR)/reports $(FLOW_DIR)/logs
	@echo "flow: $(1) started, log in $(FLOW_DIR)/logs/$(1).log"
	@set -o pipefail; start=$$(date +%s); \
	  $(2) 2>&1 | tee $(FLOW_DIR)/logs/$(1).log | { grep --line-buffered -E '$(FLOW_PROGRESS)' || true; }; \
	  status=$$?; seconds=$$(( $$(date +%s) - start )); \
	  echo "$(1) $$seconds s, exit $$status" >> $(FLOW_DIR)/reports/runtimes.txt; \
	  echo "flow: $(1) ended after $$seconds s with exit $$status"; \
	  if [ $$status -ne 0 ] && [ -n "$(3)" ]; then rm -f $(3); fi; \
	  exit $$status
endef

.PHONY: synth floorplan place flow-check flow-check-broken flow-selftest flow-ci

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
place: $(FLOW_DIR)/3_place.odb

$(FLOW_DIR)/1_synth.v: $(FLOW_RTL) flow/synth.tcl flow/settings.tcl flow/cells_by_unit.py
	$(call flow_stage,1_synth,$(FLOW_ENV) RTL_FILES="$(FLOW_RTL)" yosys -c flow/synth.tcl,$@)
	$(call flow_stage,1_cells_by_unit,python3 flow/cells_by_unit.py $(FLOW_DIR)/reports/synth_stat_hier.json $(FLOW_DIR)/reports/synth_cells_by_unit.txt)

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/1_synth.v flow/floorplan.tcl flow/pins.tcl flow/scan_swap.tcl flow/check_constraints.tcl flow/check_physical.tcl \
                             flow/read_libraries.tcl flow/settings.tcl constraints/brx_func.sdc constraints/brx_shift.sdc
	$(call flow_stage,2_floorplan,$(FLOW_ENV) openroad -no_init -exit flow/floorplan.tcl,$@)

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/2_floorplan.odb flow/place.tcl flow/scan_stitch.tcl flow/check_constraints.tcl flow/check_physical.tcl \
                         flow/read_libraries.tcl flow/settings.tcl flow/layout_image.py \
                         constraints/brx_func.sdc constraints/brx_shift.sdc
	$(call flow_stage,3_place,$(FLOW_ENV) openroad -no_init -exit flow/place.tcl,$@)
	$(call flow_stage,3_image,$(FLOW_PYTHON) flow/layout_image.py $(FLOW_DIR)/3_place.def $(FLOW_DIR)/reports/3_place.png)

# Continuous integration: the flow through placement, which stops on a
# name that matches nothing, an unconstrained endpoint, an unbounded
# crossing, an illegal macro, an unconnected supply or an illegal
# placement; the floorplan and scan check; and every check seen to fail on
# a damaged copy, one at a time. Sign-off's early run then reads
# 3_place.odb.
flow-ci:
	@$(MAKE) --no-print-directory flow-check
	@$(MAKE) --no-print-directory flow-check-broken
	@$(MAKE) --no-print-directory flow-selftest

# Hold the placed design to the floorplan and scan targets
flow-check: $(FLOW_DIR)/3_place.odb scripts/check_floorplan.tcl
	$(call flow_stage,check_floorplan,$(FLOW_ENV) openroad -no_init -exit scripts/check_floorplan.tcl)

# The same check on broken copies must fail, each for its own reason
flow-check-broken: $(FLOW_DIR)/3_place.odb scripts/check_floorplan.tcl
	@for damage in macro:"FAIL macros" pin:"FAIL pins" chain:"FAIL chains"; do \
	  kind=$${damage%%:*}; wanted=$${damage#*:}; \
	  echo "flow: check_floorplan on a copy with a broken $$kind"; \
	  if $(FLOW_ENV) CHECK_BREAK=$$kind openroad -no_init -exit scripts/check_floorplan.tcl \
	       > $(FLOW_DIR)/logs/check_broken_$$kind.log 2>&1; then \
	    echo "flow: the check passed a broken $$kind"; exit 1; \
	  fi; \
	  if ! grep -q "^$$wanted" $(FLOW_DIR)/logs/check_broken_$$kind.log; then \
	    echo "flow: the check failed without '$$wanted'"; exit 1; \
	  fi; \
	  grep "^$$wanted" $(FLOW_DIR)/logs/check_broken_$$kind.log; \
	done
	@echo "flow: every broken copy failed as it should"

# The flow's own checks on damaged copies must stop, each for its own reason
FLOW_SELFTEST_CASES := unmatched unconstrained unbounded macro supply grid placement
flow-selftest: $(FLOW_DIR)/3_place.odb flow/selftest.tcl
	@for damage in $(FLOW_SELFTEST_CASES); do \
	  echo "flow: selftest with $$damage damage"; \
	  $(FLOW_ENV) SELFTEST_CASE=$$damage openroad -no_init -exit flow/selftest.tcl \
	    > $(FLOW_DIR)/logs/selftest_$$damage.log 2>&1 || { grep -E '^selftest' $(FLOW_DIR)/logs/selftest_$$damage.log; exit 1; }; \
	  grep -E '^selftest' $(FLOW_DIR)/logs/selftest_$$damage.log; \
	done
	@echo "flow: every damaged copy stopped its check"
