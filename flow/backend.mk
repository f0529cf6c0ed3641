# Back end of brx from the placed database to GDS, and its own checks

FLOW_DIR ?= build/flow
FLOW_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
BACKEND_THREADS ?= 8
FLOW_GRADE ?= brx
CORE_PERIOD_PS ?= 1000
BACKEND_ENV := FLOW_DIR=$(FLOW_DIR) NUM_CORES=$(BACKEND_THREADS) FLOW_GRADE=$(FLOW_GRADE) CORE_PERIOD_PS=$(CORE_PERIOD_PS)
BACKEND_PROGRESS := ^(cts|route|finish|eco|views|timing|stream_gds|clock_report|scan_shift|xprop|check_targets|layout_image|PASS|FAIL|Error|ERROR)
BACKEND_COMMON := flow/settings.tcl flow/corners.tcl constraints/brx_func.sdc

# Run one stage with its log, show its progress lines, record its time,
# and remove its products if it fails
define backend_stage
	@mkdir -p $(FLOW_DIR)/reports $(FLOW_DIR)/logs
	@echo "backend: $(1) started, log in $(FLOW_DIR)/logs/$(1).log"
	@set -o pipefail; start=$$(date +%s); \
	  $(2) 2>&1 | tee $(FLOW_DIR)/logs/$(1).log | { grep --line-buffered -E '$(BACKEND_PROGRESS)' || true; }; \
	  status=$$?; seconds=$$(( $$(date +%s) - start )); \
	  echo "$(1) $$seconds s, exit $$status" >> $(FLOW_DIR)/reports/runtimes.txt; \
	  echo "backend: $(1) ended after $$seconds s with exit $$status"; \
	  if [ $$status -ne 0 ] && [ -n "$(3)" ]; then rm -f $(3); fi; \
	  exit $$status
endef

.PHONY: cts route final eco gds views backend backend-check backend-check-broken \
  views-compare views-compare-broken

# The signed-off layout is the ECO stage's output
SIGNED := $(FLOW_DIR)/7_eco

cts: $(FLOW_DIR)/4_cts.odb
route: $(FLOW_DIR)/5_route.odb
final: $(FLOW_DIR)/6_final.odb
eco: $(SIGNED).odb
gds: $(SIGNED).gds
backend: gds backend-check

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/3_place.odb flow/cts.tcl $(BACKEND_COMMON)
	$(call backend_stage,4_cts,$(BACKEND_ENV) openroad -no_init -exit flow/cts.tcl,$@)

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/4_cts.odb flow/route.tcl $(BACKEND_COMMON)
	$(call backend_stage,5_route,$(BACKEND_ENV) openroad -no_init -exit flow/route.tcl,$@ $(FLOW_DIR)/5_1_global.odb)

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/5_route.odb flow/finish.tcl flow/layout_image.py $(BACKEND_COMMON)
	$(call backend_stage,6_final,$(BACKEND_ENV) openroad -no_init -exit flow/finish.tcl,$@ $(FLOW_DIR)/6_final.def)
	$(call backend_stage,6_image,$(FLOW_PYTHON) flow/layout_image.py $(FLOW_DIR)/6_final.def $(FLOW_DIR)/reports/6_final.png)

# Last repairs on the routed database, as a script of its own
$(SIGNED).odb: $(FLOW_DIR)/6_final.odb flow/eco.sh flow/eco.tcl flow/vt_recovery.tcl flow/hold_recovery.tcl $(BACKEND_COMMON)
	$(call backend_stage,7_eco,$(BACKEND_ENV) flow/eco.sh,$@ $(SIGNED).def $(SIGNED).v)
	$(call backend_stage,7_image,$(FLOW_PYTHON) flow/layout_image.py $(SIGNED).def $(FLOW_DIR)/reports/7_eco.png)

$(SIGNED).gds: $(SIGNED).odb flow/stream_gds.py
	$(call backend_stage,7_gds,$(FLOW_PYTHON) flow/stream_gds.py $(SIGNED).def $@,$@)

# Hand-off views in $(FLOW_DIR)/views: GDS, abstract LEF, pin order, a
# Liberty timing model per corner (each written in a session of its own),
# netlist, SPEF, the integration SDC and a README
VIEWS := $(FLOW_DIR)/views
VIEW_FILES := brx_engine.gds brx_engine.lef brx_engine_pins.txt brx_engine_scan.txt brx_engine_slow.lib \
  brx_engine_typical.lib brx_engine_fast.lib brx_engine.v brx_engine.spef brx_engine.sdc \
  brx_engine_model.sdc README.txt
views: $(VIEWS)/brx_engine.gds
$(VIEWS)/brx_engine.gds: $(SIGNED).gds flow/views.tcl $(BACKEND_COMMON)
	@rm -rf $(VIEWS)
	$(call backend_stage,8_views_slow,$(BACKEND_ENV) VIEW_CORNER=slow openroad -no_init -exit flow/views.tcl,)
	$(call backend_stage,8_views_typical,$(BACKEND_ENV) VIEW_CORNER=typical openroad -no_init -exit flow/views.tcl,)
	$(call backend_stage,8_views_fast,$(BACKEND_ENV) VIEW_CORNER=fast openroad -no_init -exit flow/views.tcl,)
	cp $(SIGNED).v $(VIEWS)/brx_engine.v
	cp $(SIGNED).spef $(VIEWS)/brx_engine.spef
	cp $(SIGNED).gds $@
	@missing=0; for file in $(VIEW_FILES); do \
	  if [ ! -s $(VIEWS)/$$file ]; then echo "views: FAIL, no $(VIEWS)/$$file"; missing=1; fi; \
	done; \
	if [ $$missing -ne 0 ]; then rm -f $@; exit 1; fi
	@echo "views: $$(ls $(VIEWS) | tr '\n' ' ')"

# Read the views back as a top would, one corner a session, into
# $(VIEWS)/check. VIEWS_BREAK=sym_valid reads a Liberty copy without the
# sym_valid arc, on which the check must fail.
.PHONY: views-check
views-check:
	@rm -rf $(VIEWS)/check
	@for corner in slow typical fast; do \
	  $(MAKE) --no-print-directory backend-run STEP=9_views_check_$$corner \
	    COMMAND="$(BACKEND_ENV) VIEW_CORNER=$$corner openroad -no_init -exit scripts/read_views.tcl" || exit 1; \
	done
	@cat $(VIEWS)/check/summary.txt

# Compare the 1.1 GHz grade's outline, pins and pin order with the 1.0 GHz
# block's views. Blockages and timing views are left out because they may
# differ between grades.
VIEWS_REFERENCE ?= build/flow/views
VIEWS_GRADE ?= build/flow_1100/views
views-compare:
	$(FLOW_PYTHON) scripts/compare_views.py --reference $(VIEWS_REFERENCE) --grade $(VIEWS_GRADE)

# The comparison must fail between the grade and a copy of its LEF and pin
# order with the first pin moved one track (0.144 um) along its edge
VIEWS_MOVED := build/backend/broken/views_moved
views-compare-broken:
	@rm -rf $(VIEWS_MOVED); mkdir -p $(VIEWS_MOVED)
	@set -e; \
	row=$$(awk '!/^#/ && NF { print; exit }' $(VIEWS_GRADE)/brx_engine_pins.txt); \
	name=$$(echo "$$row" | awk '{ print $$1 }'); edge=$$(echo "$$row" | awk '{ print $$3 }'); \
	case "$$edge" in west|east) axis=y ;; north|south) axis=x ;; *) echo "views: FAIL, no pin row in $(VIEWS_GRADE)/brx_engine_pins.txt"; exit 1 ;; esac; \
	awk -v pin="$$name" -v axis=$$axis '\
	  $$1 == "PIN" && $$2 == pin { inside = 1 } \
	  inside && $$1 == "RECT" { \
	    if (axis == "y") { $$3 = sprintf("%.3f", $$3 + 0.144); $$5 = sprintf("%.3f", $$5 + 0.144) } \
	    else { $$2 = sprintf("%.3f", $$2 + 0.144); $$4 = sprintf("%.3f", $$4 + 0.144) } } \
	  $$1 == "END" && $$2 == pin { inside = 0 } \
	  { print }' $(VIEWS_GRADE)/brx_engine.lef > $(VIEWS_MOVED)/brx_engine.lef; \
	awk -v pin="$$name" -v axis=$$axis '\
	  !/^#/ && $$1 == pin { \
	    if (axis == "y") $$6 += 0.144; else $$5 += 0.144; \
	    $$0 = sprintf("%-24s %-9s %-5s %-5s %10.3f %10.3f", $$1, $$2, $$3, $$4, $$5, $$6) } \
	  { print }' $(VIEWS_GRADE)/brx_engine_pins.txt > $(VIEWS_MOVED)/brx_engine_pins.txt; \
	if cmp -s $(VIEWS_GRADE)/brx_engine.lef $(VIEWS_MOVED)/brx_engine.lef; then \
	  echo "views: FAIL, pin $$name was not moved in the LEF copy"; exit 1; fi; \
	echo "views: compare_views on $(VIEWS_MOVED), pin $$name moved 0.144 um in $$axis"; \
	log=build/backend/broken/views_compare.log; \
	if $(FLOW_PYTHON) scripts/compare_views.py --reference $(VIEWS_GRADE) --grade $(VIEWS_MOVED) > $$log 2>&1; then \
	  echo "views: compare_views passed a moved pin, see $$log"; exit 1; fi; \
	if ! grep -F "FAIL pin $$name " $$log; then \
	  echo "views: compare_views failed without naming pin $$name, see $$log"; exit 1; fi; \
	echo "views: compare_views failed on the moved pin"

# Run every own check of the final layout, and fail if any failed. Each
# grade keeps its work in its own flow folder.
CHECK_WORK = $(FLOW_DIR)/checks
backend-check: $(SIGNED).odb
	@status=0; \
	for corner in slow typical; do \
	  $(MAKE) --no-print-directory backend-run STEP=clock_$$corner \
	    COMMAND="$(BACKEND_ENV) CLOCK_CORNER=$$corner CLOCK_WORK=$(CHECK_WORK)/clock_report openroad -no_init -exit scripts/clock_report.tcl" || status=1; \
	done; \
	$(MAKE) --no-print-directory backend-run STEP=scan_shift COMMAND="scripts/scan_shift --netlist $(SIGNED).v --work $(CHECK_WORK)/scan_shift" || status=1; \
	$(MAKE) --no-print-directory backend-run STEP=xprop COMMAND="scripts/xprop --work $(CHECK_WORK)/xprop" || status=1; \
	$(MAKE) --no-print-directory backend-run STEP=xprop_netlist COMMAND="scripts/xprop --netlist $(SIGNED).v --work $(CHECK_WORK)/xprop_netlist" || status=1; \
	$(MAKE) --no-print-directory backend-run STEP=path_classes \
	  COMMAND="$(BACKEND_ENV) SLACK_OUT=$(FLOW_DIR)/reports/path_slack_slow.tsv openroad -no_init -exit scripts/path_slack.tcl \
	    && python3 scripts/path_classes.py $(FLOW_DIR)/reports/path_slack_slow.tsv --sram-least 25 \
	    | tee $(FLOW_DIR)/reports/path_classes_slow.txt" || status=1; \
	$(MAKE) --no-print-directory backend-run STEP=check_targets \
	  COMMAND="$(BACKEND_ENV) openroad -no_init -exit scripts/check_targets" || status=1; \
	if [ $$status -ne 0 ]; then echo "backend: FAIL, some checks failed, see $(FLOW_DIR)/logs"; fi; \
	exit $$status

.PHONY: backend-run
backend-run:
	$(call backend_stage,$(STEP),$(COMMAND),)

# Each check must fail on a bad input: a clock limit below the measured
# figure, a netlist copy with one scan connection cut, an RTL and a
# netlist run without the core reset, a layout copy over the SLVT share,
# and a views session with scan_out[3] cut from its chain
backend-check-broken: $(SIGNED).odb
	@for case in \
	  "clock_report|$(BACKEND_ENV) CLOCK_SKEW_PS=1 CLOCK_REPORT=build/backend/broken/clock_slow.txt openroad -no_init -exit scripts/clock_report.tcl|FAIL core_clk skew" \
	  "scan_shift|scripts/scan_shift --netlist $(SIGNED).v --work build/backend/broken/scan_shift --break-chain 3|FAIL chain 3" \
	  "xprop|scripts/xprop --work build/backend/broken/xprop --skip-core-reset|xprop: FAIL" \
	  "xprop_netlist|scripts/xprop --netlist $(SIGNED).v --work build/backend/broken/xprop_netlist --skip-core-reset|xprop: FAIL, the bench failed" \
	  "check_targets|$(BACKEND_ENV) TARGETS_BREAK=slvt openroad -no_init -exit scripts/check_targets|FAIL slvt" \
	  "check_targets_stall|$(BACKEND_ENV) TARGETS_BREAK=stall_cut openroad -no_init -exit scripts/check_targets|FAIL stall_gates" \
	  "path_classes|python3 scripts/path_classes.py $(FLOW_DIR)/reports/path_slack_slow.tsv --sram-least 1000|FAIL sram" \
	  "views_scan|$(BACKEND_ENV) VIEW_CORNER=slow VIEWS_BREAK=scan_chain VIEWS_OUT=build/backend/broken/views openroad -no_init -exit flow/views.tcl|scan chain 3 does not reach"; do \
	  name=$${case%%|*}; rest=$${case#*|}; command=$${rest%|*}; wanted=$${rest##*|}; \
	  mkdir -p build/backend/broken; log=build/backend/broken/$$name.log; \
	  echo "backend: $$name on a bad input"; \
	  if bash -c "$$command" > $$log 2>&1; then echo "backend: $$name passed a bad input"; exit 1; fi; \
	  if ! grep -q "$$wanted" $$log; then echo "backend: $$name failed without '$$wanted', see $$log"; exit 1; fi; \
	  grep -m1 "$$wanted" $$log; \
	done
	@echo "backend: every check failed on its bad input"
