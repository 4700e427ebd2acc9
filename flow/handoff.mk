# Hand-off views for chip integration

HANDOFF_DIR = $(CURDIR)/build/handoff/$(FLOW_VARIANT)
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_DB = $(RESULTS)/6_final.odb
HANDOFF_THREADS ?= 3
HANDOFF_TIMEOUT ?= 3600
HANDOFF_OPENROAD = timeout $(HANDOFF_TIMEOUT) openroad -threads $(HANDOFF_THREADS) -no_init -exit
HANDOFF_TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
HANDOFF_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
HANDOFF_FILL_CELLS ?= sg13g2_fill_1 sg13g2_fill_2
HANDOFF_VIEWS = smu.gds smu.lef smu_slow.lib smu_fast.lib smu_typ.lib smu.v smu_slow.spef smu_fast.spef \
  smu_typ.spef smu_func.sdc smu_shift.sdc pin_order.txt

# Liberty of each corner
# The SRAMs' fast corner is characterized at -55 C, the cells' at -40 C.
HANDOFF_SRAMS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
HANDOFF_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
HANDOFF_CELL_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
HANDOFF_LIBERTY_slow = $(HANDOFF_CELL_LIB)_slow_1p08V_125C.lib \
  $(foreach m,$(HANDOFF_SRAMS),$(HANDOFF_SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
HANDOFF_LIBERTY_fast = $(HANDOFF_CELL_LIB)_fast_1p32V_m40C.lib \
  $(foreach m,$(HANDOFF_SRAMS),$(HANDOFF_SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
HANDOFF_LIBERTY_typ = $(HANDOFF_CELL_LIB)_typ_1p20V_25C.lib \
  $(foreach m,$(HANDOFF_SRAMS),$(HANDOFF_SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# Run a command into its log, then show its summary lines, or the log's end if it failed
# A failed run removes its targets, so that a partial view is never taken as built.
HANDOFF_RUN = sh -c 'log=$$1; shift; "$$@" > $$log 2>&1; status=$$?; \
  if [ $$status -eq 0 ]; then grep -E "^(Wrote|Corner|Obstruction|Cut|Antenna|Reference|Compared|\# Reserved)" $$log; \
  else tail -n 20 $$log; echo "failed with exit $$status, see $$log"; fi; exit $$status' run

.PHONY: handoff test-handoff-check

# Build every view, check them, then list them with their checksums
handoff: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))
	@rm -f $(HANDOFF_DIR)/manifest.txt
	@echo "Checking the views in $(HANDOFF_DIR)"
	python3 flow/check_handoff.py --dir $(HANDOFF_DIR) --floorplan-dir $(FLOORPLAN_DIR) --constraints-dir constraints \
	  --tech-lef $(HANDOFF_TECH_LEF) $(foreach m,$(HANDOFF_SRAMS),--sram-lef $(HANDOFF_SRAM_DIR)/lef/$(m).lef)
	@cd $(HANDOFF_DIR) && { \
	  echo "# smu hand-off, variant $(FLOW_VARIANT), source $$(git -C $(CURDIR) describe --always --dirty 2>/dev/null || echo unknown)"; \
	  echo "# sha256, bytes, view"; \
	  for view in $(HANDOFF_VIEWS); do \
	    printf '%s %11d %s\n' $$(sha256sum $$view | cut -d' ' -f1) $$(stat -c %s $$view) $$view; \
	  done; } > manifest.txt
	@cat $(HANDOFF_DIR)/manifest.txt

# Feed the check broken views, one fault at a time; each must fail
test-handoff-check: handoff
	flow/test_check_handoff.sh $(HANDOFF_DIR) $(FLOORPLAN_DIR) $(HANDOFF_TECH_LEF) \
	  $(foreach m,$(HANDOFF_SRAMS),$(HANDOFF_SRAM_DIR)/lef/$(m).lef)

$(HANDOFF_LOGS):
	mkdir -p $@

# Copy the layout
$(HANDOFF_DIR)/smu.gds: $(RESULTS)/6_final.gds | $(HANDOFF_LOGS)
	cp $< $@

# Pin order from the pin table that places the pins
$(HANDOFF_DIR)/pin_order.txt: $(FLOORPLAN_DIR)/floorplan_data.tcl flow/handoff_pin_order.py | $(HANDOFF_LOGS)
	python3 flow/handoff_pin_order.py --floorplan-data $< --variant $(FLOW_VARIANT) --out $@

# Abstract with the reserved tracks left open and the pins' antenna areas
HANDOFF_CELL_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach m,$(HANDOFF_SRAMS),$(HANDOFF_SRAM_DIR)/lef/$(m).lef)

$(HANDOFF_DIR)/smu.lef: $(HANDOFF_DB) flow/handoff_lef.tcl flow/floorplan_util.tcl $(FLOORPLAN_DIR)/floorplan_data.tcl \
  | $(HANDOFF_LOGS)
	@echo "Writing the LEF abstract"
	@FLOORPLAN_DIR=$(FLOORPLAN_DIR) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_LEF=$@ HANDOFF_CELL_LEFS="$(HANDOFF_CELL_LEFS)" \
	  $(HANDOFF_RUN) $(HANDOFF_LOGS)/lef.log $(HANDOFF_OPENROAD) flow/handoff_lef.tcl || { rm -f $@; exit 1; }

# Parasitics of the three corners and the netlist from one extraction
# Each openroad run waits for the one before, since they share the machine's memory.
HANDOFF_EXTRACTED = $(foreach corner,typ slow fast,$(HANDOFF_DIR)/smu_$(corner).spef) $(HANDOFF_DIR)/smu.v

$(HANDOFF_EXTRACTED) &: $(HANDOFF_DB) flow/handoff_timing.tcl | $(HANDOFF_DIR)/smu.lef
	@echo "Extracting the parasitics and writing the netlist"
	@HANDOFF_STEP=extract HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) \
	  HANDOFF_RULES=$(HANDOFF_RULES) HANDOFF_FILL_CELLS="$(HANDOFF_FILL_CELLS)" \
	  $(HANDOFF_RUN) $(HANDOFF_LOGS)/extract.log $(HANDOFF_OPENROAD) flow/handoff_timing.tcl \
	  || { rm -f $(HANDOFF_EXTRACTED); exit 1; }

# Timing model of each corner, in a run of its own with only that corner's Liberty
$(HANDOFF_DIR)/smu_%.lib: $(HANDOFF_DIR)/smu_%.spef constraints/smu_func.sdc flow/handoff_timing.tcl
	@echo "Writing the $* timing model"
	@HANDOFF_STEP=$* HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SDC=constraints/smu_func.sdc \
	  HANDOFF_LIBERTY="$(HANDOFF_LIBERTY_$*)" \
	  $(HANDOFF_RUN) $(HANDOFF_LOGS)/timing_$*.log $(HANDOFF_OPENROAD) flow/handoff_timing.tcl || { rm -f $@; exit 1; }

$(HANDOFF_DIR)/smu_slow.lib: | $(HANDOFF_EXTRACTED)
$(HANDOFF_DIR)/smu_fast.lib: | $(HANDOFF_DIR)/smu_slow.lib
$(HANDOFF_DIR)/smu_typ.lib: | $(HANDOFF_DIR)/smu_fast.lib

# Constraints of each mode that stand alone
# The port budgets' reference is measured at the slow corner and written as a number. A second run reads the new file
# and fails if any port's slack is better than with the committed constraints.
HANDOFF_SDC_ENV = HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SPEF=$(HANDOFF_DIR)/smu_slow.spef \
  HANDOFF_LIBERTY="$(HANDOFF_LIBERTY_slow)" HANDOFF_VARIANT=$(FLOW_VARIANT) HANDOFF_SDC=constraints/smu_$*.sdc \
  HANDOFF_OUT=$@.new HANDOFF_PORT_SLACK=$(HANDOFF_LOGS)/port_slack_$*.txt

$(HANDOFF_DIR)/smu_%.sdc: constraints/smu_%.sdc $(HANDOFF_DIR)/smu_slow.spef flow/handoff_sdc.tcl
	@echo "Writing the $* constraints"
	@HANDOFF_STEP=write $(HANDOFF_SDC_ENV) $(HANDOFF_RUN) $(HANDOFF_LOGS)/sdc_$*.log $(HANDOFF_OPENROAD) \
	  flow/handoff_sdc.tcl || { rm -f $@.new; exit 1; }
	@HANDOFF_STEP=compare $(HANDOFF_SDC_ENV) $(HANDOFF_RUN) $(HANDOFF_LOGS)/sdc_$*_compare.log $(HANDOFF_OPENROAD) \
	  flow/handoff_sdc.tcl || { rm -f $@.new; exit 1; }
	@mv $@.new $@

$(HANDOFF_DIR)/smu_func.sdc: | $(HANDOFF_DIR)/smu_typ.lib
$(HANDOFF_DIR)/smu_shift.sdc: | $(HANDOFF_DIR)/smu_func.sdc
