# SMU build and flow

FLOW_HOME ?= /opt/orfs/flow
FLOW_VARIANT ?= base
WORK = $(CURDIR)/build/flow
STAGE_DIR = ihp-sg13g2/smu/$(FLOW_VARIANT)
RESULTS = $(WORK)/results/$(STAGE_DIR)
REPORTS = $(WORK)/reports/$(STAGE_DIR)
LOGS = $(WORK)/logs/$(STAGE_DIR)
FLOORPLAN_DIR = $(CURDIR)/build/floorplan/$(FLOW_VARIANT)
PDK_ROOT ?= /opt/pdk
CELL_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach m,256x32 256x16,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_$(m)_c2_bm_bist_typ_1p20V_25C.lib)
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(WORK) FLOW_VARIANT=$(FLOW_VARIANT)

.PHONY: synth floorplan-data floorplan place place-repair cts global-route route final early model ci-flow test-flow-checks test-notch ci bench mutants layout-picture \
  model-test floorplan-check ci-early ci-rtl ci-model ci-floorplan ci-global-place ci-check-start ci-check-placed \
  ci-check-floorplan-placed

# Synthesis and its cell count
synth:
	$(ORFS) synth
	python3 flow/count_cells.py $(RESULTS)/1_2_yosys.v $(REPORTS)/synth_cells.txt --liberty $(CELL_LIBERTY)

# Floorplan data from the synthesis area, one folder per variant, then the floorplan stages
floorplan-data: synth
	python3 flow/floorplan.py --out $(FLOORPLAN_DIR) --synth-area $(REPORTS)/synth_cells.txt \
	  --netlist $(RESULTS)/1_2_yosys.v

floorplan: floorplan-data
	$(ORFS) floorplan

# Placement and its slow-corner timing
place: floorplan
	$(ORFS) place
	rm -f $(REPORTS)/place_timing.rpt
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=report_place CORNERS=slow \
	  REPORT_DB=3_place.odb REPORT_SDC=3_place.sdc
	test -s $(REPORTS)/place_timing.rpt

# Setup repair after detailed placement and its slow-corner timing
# Repair only the worst tenth of the failing endpoints: the worst paths are deeper than the clock period, and a full
# repair runs for hours without closing them.
PLACE_TNS_END_PERCENT ?= 10

place-repair: place
	$(ORFS) place_repair_timing TNS_END_PERCENT=$(PLACE_TNS_END_PERCENT)
	rm -f $(REPORTS)/place_repair_timing.rpt
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=report_place_repair CORNERS=slow \
	  REPORT_DB=3_6_place_repair_timing.odb REPORT_SDC=3_place.sdc REPORT_FILE=place_repair_timing.rpt
	test -s $(REPORTS)/place_repair_timing.rpt

# Clock tree with its timing repair, global routing (judged before detailed routing), detailed routing, the repair on
# the routed database (flow/eco.mk), fill and GDS
cts: place
	$(ORFS) cts

global-route: cts
	$(ORFS) $(RESULTS)/5_1_grt.odb

route: global-route
	$(ORFS) $(RESULTS)/5_2_route.odb
	$(MAKE) --no-print-directory $(RESULTS)/5_3_fillcell.odb
	$(ORFS) $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc

final: route
	$(ORFS) finish

early:
	signoff run signoff/smu.toml --early $(RESULTS)/3_place.odb -j 4

model:
	$(MAKE) -C model model

# Floorplan check of one database into a log
# The log checks judge the verdict, so a failing check does not stop the others.
CHECK_FLOORPLAN = FLOORPLAN_DIR=$(FLOORPLAN_DIR) REPORTS_DIR=$(REPORTS) ODB_FILE=$(RESULTS)/$(1) \
  openroad -no_init -exit flow/check_floorplan.tcl 2>&1 | tee $(LOGS)/$(2)

# Continuous integration settings
# The flow stops at global placement, whose database already holds the stitched scan chains. Placement copies the
# floorplan's constraints unchanged, so they go with it.
CI_PLACED_DB = 3_3_place_gp.odb
CI_PLACED_SDC = 2_floorplan.sdc
CI_GROUPS = lock,design,bench,mutants,coverage
CI_EARLY_GROUPS = lock,sdc,constrained,exceptions
CI_SIGNOFF = build/signoff/ci-$(FLOW_VARIANT)
CI_SIGNOFF_JOBS ?= 6

# Fail unless sign-off wrote its report with every group asked for
CHECK_SIGNOFF_REPORT = python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
  missing = [group for group in sys.argv[2].split(",") if group not in report["checks"]]; \
  print(sys.argv[1] + ": " + report["verdict"] + ", groups missing: " + (" ".join(missing) or "none")); \
  sys.exit(1 if missing or report["verdict"] not in ("PASS", "OPEN", "PARTIAL") else 0)'

# Print when a part ended
CI_DONE = @echo "$@ done$(if $(CI_START), $$(( $$(date +%s) - $(CI_START) )) s into the run)"

# Sign-off groups on the RTL, and the model's tests
ci-rtl:
	signoff run signoff/smu.toml --only $(CI_GROUPS) -j $(CI_SIGNOFF_JOBS) --out $(CI_SIGNOFF)-rtl
	$(CHECK_SIGNOFF_REPORT) $(CI_SIGNOFF)-rtl/report.json $(CI_GROUPS)
	$(CI_DONE)

ci-model: model-test
	$(CI_DONE)

# Synthesis through the floorplan, then global placement
# The flow's make runs serially (-j1): one of its rules makes 1_2_yosys.v and 1_2_yosys.sdc together, and a parallel
# make would start that recipe once for each.
ci-floorplan:
	$(MAKE) --no-print-directory -j1 floorplan
	$(CI_DONE)

ci-global-place: ci-floorplan
	$(ORFS) -j1 $(RESULTS)/$(CI_PLACED_DB)
	$(CI_DONE)

# Check the floorplan database beside global placement
ci-check-start: ci-floorplan
	rm -f $(LOGS)/check_floorplan_start.log
	$(call CHECK_FLOORPLAN,2_floorplan.odb,check_floorplan_start.log)

# Check the globally placed database
ci-check-placed: ci-global-place
	rm -f $(LOGS)/check_placed.log
	$(ORFS) -j1 run RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl RUN_LOG_NAME_STEM=check_placed \
	  CHECK_DB=$(CI_PLACED_DB) CHECK_SDC=$(CI_PLACED_SDC)

ci-check-floorplan-placed: ci-global-place
	rm -f $(LOGS)/check_floorplan_placed.log
	$(call CHECK_FLOORPLAN,$(CI_PLACED_DB),check_floorplan_placed.log)

# Synthesis through global placement with its checks, judged from the logs
ci-flow: ci-check-start ci-check-placed ci-check-floorplan-placed
	python3 flow/check_flow.py $(LOGS) $(LOGS)/check_placed.log \
	  --floorplan-log $(LOGS)/check_floorplan_start.log $(LOGS)/check_floorplan_placed.log
	$(CI_DONE)

ci-early: ci-global-place
	signoff run signoff/smu.toml --early $(RESULTS)/$(CI_PLACED_DB) -D variant=$(FLOW_VARIANT) \
	  -j $(CI_SIGNOFF_JOBS) --out $(CI_SIGNOFF)-early
	$(CHECK_SIGNOFF_REPORT) $(CI_SIGNOFF)-early/report.json $(CI_EARLY_GROUPS)
	$(CI_DONE)

# Feed the notch finder of the notch patch (flow/eco_notch.py) a notch, its patch and broken inputs
test-notch:
	flow/test_notch.sh
	$(CI_DONE)

# Feed the ci-flow checks broken inputs; they must fail
test-flow-checks:
	FLOW_VARIANT=$(FLOW_VARIANT) flow/test_flow_checks.sh

# Bench and mutants through sign-off
SIGNOFF_JOBS ?= 8

bench:
	signoff run signoff/smu.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench

mutants:
	signoff run signoff/smu.toml --only mutants -j $(SIGNOFF_JOBS) --out build/signoff/mutants

model-test:
	python3 -m pytest -q model/test_smu_model.py

# Floorplan, pin, grid and scan checks on the floorplan and the globally placed database
# A legalized database from 3_place.odb on is also judged on its halos, padding and full grid check:
# make floorplan-check FLOORPLAN_CHECK_DBS="2_floorplan.odb 3_place.odb"
FLOORPLAN_CHECK_DBS ?= 2_floorplan.odb $(CI_PLACED_DB)

floorplan-check:
	@status=0; \
	for database in $(FLOORPLAN_CHECK_DBS); do \
	  echo "Checking $$database"; \
	  FLOORPLAN_DIR=$(FLOORPLAN_DIR) REPORTS_DIR=$(REPORTS) ODB_FILE=$(RESULTS)/$$database \
	    openroad -no_init -exit flow/check_floorplan.tcl || status=1; \
	done; \
	exit $$status

# The test command of continuous integration
# The parts run side by side, and each prints its output when it ends. With -k the others go on after a failure, so
# that every failing part is shown, and the run fails if any part failed.
CI_PARTS = ci-rtl ci-model ci-flow ci-early test-notch

ci:
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory -j 6 -k --output-sync=target CI_START=$$start $(CI_PARTS); then \
	  echo "CI passed in $$(( $$(date +%s) - start )) s"; \
	else \
	  echo "CI failed after $$(( $$(date +%s) - start )) s"; \
	  exit 1; \
	fi

include signoff/checks.mk
include flow/handoff.mk
include flow/eco.mk

# Layout picture for the README, from the final database
layout-picture:
	IMAGE_DB=$(RESULTS)/6_final.odb IMAGE_PNG=runs/layout.png openroad -python -exit flow/save_layout.py

# Full sign-off from a clean checkout: every stage to GDS, the sign-off command, the project's own checks, then the
# hand-off views with their check
# Every part runs even if an earlier one fails, so that every miss is listed; the target fails if any does.
.PHONY: signoff
signoff: final
	@status=0; \
	signoff run signoff/smu.toml -D variant=$(FLOW_VARIANT) -j $(SIGNOFF_JOBS) --out $(OWN_SIGNOFF) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $$status
