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

.PHONY: synth floorplan-data floorplan place place-repair cts global-route route final early model ci-flow test-flow-checks ci bench mutants layout-picture \
  model-test floorplan-check ci-early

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

# Synthesis through detailed placement, then the checks
ci-flow: floorplan-data
	$(ORFS) $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc
	rm -f $(LOGS)/check_placed.log $(LOGS)/check_floorplan_start.log $(LOGS)/check_floorplan_placed.log
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl RUN_LOG_NAME_STEM=check_placed \
	  CHECK_DB=3_place.odb CHECK_SDC=3_place.sdc
	$(call CHECK_FLOORPLAN,2_floorplan.odb,check_floorplan_start.log)
	$(call CHECK_FLOORPLAN,3_place.odb,check_floorplan_placed.log)
	python3 flow/check_flow.py $(LOGS) $(LOGS)/check_placed.log \
	  --floorplan-log $(LOGS)/check_floorplan_start.log $(LOGS)/check_floorplan_placed.log

# Feed the ci-flow checks broken inputs; they must fail
test-flow-checks:
	flow/test_flow_checks.sh

# Bench and mutants through sign-off
SIGNOFF_JOBS ?= 8

bench:
	signoff run signoff/smu.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench

mutants:
	signoff run signoff/smu.toml --only mutants -j $(SIGNOFF_JOBS) --out build/signoff/mutants

model-test:
	python3 -m pytest -q model/test_smu_model.py

# Floorplan, pin and grid checks on the floorplan and the legalized database
floorplan-check:
	@status=0; \
	for database in 2_floorplan.odb 3_place.odb; do \
	  echo "Checking $$database"; \
	  FLOORPLAN_DIR=$(FLOORPLAN_DIR) REPORTS_DIR=$(REPORTS) ODB_FILE=$(RESULTS)/$$database \
	    openroad -no_init -exit flow/check_floorplan.tcl || status=1; \
	done; \
	exit $$status

ci-early:
	signoff run signoff/smu.toml --early $(RESULTS)/3_place.odb -j $(SIGNOFF_JOBS) --out build/signoff/early

# The test command of continuous integration
ci:
	signoff run signoff/smu.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff/ci
	$(MAKE) --no-print-directory model-test
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory ci-early
	$(MAKE) --no-print-directory floorplan-check

include signoff/checks.mk
include flow/handoff.mk
include flow/eco.mk

# Layout picture for the README, from the final database
layout-picture:
	IMAGE_DB=$(RESULTS)/6_final.odb IMAGE_PNG=runs/layout.png openroad -python -exit flow/save_layout.py

# Full sign-off from a clean checkout: every stage to GDS, the sign-off command, then the project's own checks
# Both parts run even if the first fails, so that every miss is listed; the target fails if either does.
.PHONY: signoff
signoff: final
	@status=0; \
	signoff run signoff/smu.toml -D variant=$(FLOW_VARIANT) -j $(SIGNOFF_JOBS) --out $(OWN_SIGNOFF) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status
