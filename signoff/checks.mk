# Own sign-off checks

OWN_RESULTS ?= build/flow/results/ihp-sg13g2/smu/$(FLOW_VARIANT)
OWN_SIGNOFF ?= build/signoff/smu
OWN_WORK ?= build/own_checks
OWN_PLACED_DB ?= $(OWN_RESULTS)/3_place.odb
OWN_ROUTED_DB ?= $(OWN_RESULTS)/5_route.odb
OWN_FINAL_DB ?= $(OWN_RESULTS)/6_final.odb
OWN_GDS ?= $(OWN_RESULTS)/6_final.gds
OWN_SYNTH_NETLIST ?= $(OWN_RESULTS)/1_2_yosys.v
OWN_FINAL_NETLIST ?= $(OWN_RESULTS)/6_final.v
OWN_SPEF ?= slow=$(OWN_SIGNOFF)/parasitics/slow_1p08V_125C.spef fast=$(OWN_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
OWN_CURRENT ?= $(OWN_SIGNOFF)/ir/VDD.current.csv $(OWN_SIGNOFF)/ir/VSS.current.csv
OWN_FLOORPLAN_DATA ?= build/floorplan/$(FLOW_VARIANT)/floorplan_data.tcl
OWN_MODES ?= func=constraints/smu_func.sdc shift=constraints/smu_shift.sdc
OWN_TIMEOUT ?= 3600
OWN_TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
OWN_SLOW_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Limits from the specification
# The outline is sized for 50% with macros counted; at first placement 45% to 55% is accepted.
UTILIZATION_MIN_PCT ?= 45
UTILIZATION_MAX_PCT ?= 55
CLOCK_INSERTION_NS ?= 2.7
CLOCK_SKEW_NS ?= 0.6
CLOCK_PIN_STUB_UM ?= 1.5

OWN_CHECKS = own-utilization own-clock-tree own-clock-slew own-clock-layers own-padding own-reserved-tracks \
  own-electromigration own-topmetal2-spacing own-x-check own-scan-shift own-unused-cells
OPENROAD_TCL = timeout $(OWN_TIMEOUT) openroad -no_init -exit
OPENROAD_PYTHON = timeout $(OWN_TIMEOUT) openroad -python -exit

.PHONY: own-checks test-own-checks $(OWN_CHECKS)

# Run every own check, then fail if any failed
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "Own checks failed:$$failed"; exit 1; fi; \
	echo "Own checks passed"

own-utilization:
	CHECK_DB=$(OWN_PLACED_DB) UTILIZATION_MIN_PCT=$(UTILIZATION_MIN_PCT) UTILIZATION_MAX_PCT=$(UTILIZATION_MAX_PCT) \
	  $(OPENROAD_TCL) signoff/checks/utilization.tcl

own-clock-tree:
	python3 signoff/checks/clock_tree.py --db $(OWN_FINAL_DB) $(addprefix --mode ,$(OWN_MODES)) \
	  $(addprefix --spef ,$(OWN_SPEF)) --work $(OWN_WORK)/clock_tree --timeout $(OWN_TIMEOUT) \
	  --max-insertion $(CLOCK_INSERTION_NS) --max-skew $(CLOCK_SKEW_NS)

own-clock-slew:
	python3 signoff/checks/clock_slew.py --db $(OWN_FINAL_DB) $(addprefix --mode ,$(OWN_MODES)) \
	  $(addprefix --spef ,$(OWN_SPEF)) --work $(OWN_WORK)/clock_slew --timeout $(OWN_TIMEOUT)

own-clock-layers:
	$(OPENROAD_PYTHON) signoff/checks/clock_layers.py --db $(OWN_ROUTED_DB) --sdc constraints/smu_func.sdc \
	  --liberty $(OWN_SLOW_LIB) --stub-um $(CLOCK_PIN_STUB_UM)

own-padding:
	$(OPENROAD_PYTHON) signoff/checks/padding.py --db $(OWN_ROUTED_DB)

own-reserved-tracks:
	$(OPENROAD_PYTHON) signoff/checks/reserved_tracks.py --db $(OWN_ROUTED_DB) --floorplan-data $(OWN_FLOORPLAN_DATA)

own-electromigration:
	$(OPENROAD_PYTHON) signoff/checks/electromigration.py --db $(OWN_FINAL_DB) --tech-lef $(OWN_TECH_LEF) \
	  $(addprefix --current ,$(OWN_CURRENT))

own-topmetal2-spacing:
	timeout $(OWN_TIMEOUT) $(PYTHON_EXE) signoff/checks/topmetal2_spacing.py --gds $(OWN_GDS)

own-x-check:
	python3 signoff/checks/x_check.py --work $(OWN_WORK)/x_check --timeout $(OWN_TIMEOUT) \
	  --netlist $(OWN_SYNTH_NETLIST) --netlist $(OWN_FINAL_NETLIST)

own-scan-shift:
	python3 signoff/checks/scan_shift.py --netlist $(OWN_FINAL_NETLIST) --work $(OWN_WORK)/scan_shift \
	  --timeout $(OWN_TIMEOUT)

own-unused-cells:
	$(OPENROAD_PYTHON) signoff/checks/unused_cells.py --db $(OWN_FINAL_DB) --max-unused 0

# Feed each own check its bad case; each must report FAIL
# A run that stops with ERROR has not judged the case, so it does not count as the expected failure.
OWN_BAD_WORK = $(OWN_WORK)/bad_cases
OWN_EXPECT_FAIL = sh -c 'log=$$1; shift; "$$@" > $$log 2>&1; status=$$?; tail -n 3 $$log; \
  if [ $$status -ne 0 ] && grep -q "^FAIL" $$log; then echo "failed as expected"; \
  else echo "did not fail on its bad case (exit $$status)"; exit 1; fi' check

test-own-checks:
	@mkdir -p $(OWN_BAD_WORK)
	@echo "utilization, two flops and six delay cells in a small core"
	@$(OWN_EXPECT_FAIL) $(OWN_BAD_WORK)/utilization.log env CHECK_DB=tests/cases/clock_bad.def \
	  UTILIZATION_MIN_PCT=$(UTILIZATION_MIN_PCT) UTILIZATION_MAX_PCT=$(UTILIZATION_MAX_PCT) \
	  $(OPENROAD_TCL) signoff/checks/utilization.tcl
	@echo "clock_tree, six delay cells ahead of one flop"
	@$(OWN_EXPECT_FAIL) $(OWN_BAD_WORK)/clock_tree.log python3 signoff/checks/clock_tree.py \
	  --db tests/cases/clock_bad.def --mode func=tests/cases/clock_bad.sdc --work $(OWN_BAD_WORK)/clock_tree \
	  --max-insertion $(CLOCK_INSERTION_NS) --max-skew $(CLOCK_SKEW_NS)
	@echo "clock_slew, a 30 ps clock-path limit"
	@$(OWN_EXPECT_FAIL) $(OWN_BAD_WORK)/clock_slew.log python3 signoff/checks/clock_slew.py \
	  --db tests/cases/clock_bad.def --mode func=tests/cases/clock_bad.sdc --work $(OWN_BAD_WORK)/clock_slew
	@echo "clock_layers, a clock trunk on Metal2 and Metal3"
	@$(OWN_EXPECT_FAIL) $(OWN_BAD_WORK)/clock_layers.log $(OPENROAD_PYTHON) signoff/checks/clock_layers.py \
	  --db tests/cases/layout_bad.def --sdc tests/cases/layout_bad.sdc --liberty $(OWN_SLOW_LIB) \
	  --stub-um $(CLOCK_PIN_STUB_UM)
	@echo "padding, a scan flop touching a gate"
	@$(OWN_EXPECT_FAIL) $(OWN_BAD_WORK)/padding.log $(OPENROAD_PYTHON) signoff/checks/padding.py \
	  --db tests/cases/layout_bad.def
	@echo "reserved_tracks, wires on a reserved Metal4 and Metal5 track"
	@$(OWN_EXPECT_FAIL) $(OWN_BAD_WORK)/reserved_tracks.log $(OPENROAD_PYTHON) signoff/checks/reserved_tracks.py \
	  --db tests/cases/layout_bad.def --floorplan-data tests/cases/layout_bad_floorplan.tcl
	@echo "electromigration, 2 mA on a 0.4 um Metal5 stripe"
	@$(OWN_EXPECT_FAIL) $(OWN_BAD_WORK)/electromigration.log $(OPENROAD_PYTHON) signoff/checks/electromigration.py \
	  --db tests/cases/layout_bad.def --tech-lef $(OWN_TECH_LEF) --current tests/cases/electromigration_bad/VDD.current.csv
	@echo "topmetal2_spacing, two 10 um TopMetal2 lines 3 um apart"
	@$(OWN_EXPECT_FAIL) $(OWN_BAD_WORK)/topmetal2_spacing.log $(PYTHON_EXE) signoff/checks/topmetal2_spacing.py \
	  --gds tests/cases/topmetal2_bad.txt
	@echo "x_check, ready flops without a reset"
	@$(OWN_EXPECT_FAIL) $(OWN_BAD_WORK)/x_check.log python3 signoff/checks/x_check.py \
	  --rtl tests/cases/x_check_bad.sv --work $(OWN_BAD_WORK)/x_check
	@echo "scan_shift, a chain flop held in reset"
	@$(OWN_EXPECT_FAIL) $(OWN_BAD_WORK)/scan_shift.log python3 signoff/checks/scan_shift.py \
	  --netlist tests/cases/scan_shift_bad.v --work $(OWN_BAD_WORK)/scan_shift
	@echo "unused_cells, gates and flops whose outputs drive nothing"
	@$(OWN_EXPECT_FAIL) $(OWN_BAD_WORK)/unused_cells.log $(OPENROAD_PYTHON) signoff/checks/unused_cells.py \
	  --db tests/cases/layout_bad.def --max-unused 0
	@echo "Every own check failed on its bad case"
