# Repair on the routed database

.PHONY: eco notch

# Extract the routed layout, repair on its parasitics, route the changed nets again, then extract the result
# Each extraction runs in a session of its own and saves nothing, since extraction rewrites the wires into paths that
# detailed routing cannot read back (DRT-1010). The stage reads the detailed router's 5_2_route.odb and writes
# 5_2_eco_route.odb, which the fill reads in place of the router's database.
#
# A second round runs only when the first one's extraction still reads a violation (flow/eco_result.py), and a third
# only when the second one's does. The repair works on nets without wire, so its result moves once the changed nets
# are routed: on full-07 the first round left -0.051 ns of setup and hold, and a second round on its result (eco-05)
# read 0.037 and 0.056 ns; on full-24 the second round left -0.090 ns. A later round starts from the one before,
# kept as 5_2_eco1_route.odb or 5_2_eco2_route.odb, and writes its logs under eco2_* or eco3_*. If a later round
# stops, the stage goes on with the database of the round before, whose misses sign-off then reports.
ECO_ROUTE_DB = $(RESULTS)/5_2_eco_route.odb

# One round: $(1) is the database it starts from, $(2) the stem of its logs, $(3) when setup is repaired (always, or
# violated: only if the round's routed extraction reads a setup violation)
ECO_ROUND = \
	ECO_STEP=extract ECO_DB=$(1) ECO_SPEF=eco_routed \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=$(2)_extract_routed && \
	ECO_STEP=repair ECO_DB=$(1) ECO_STEM=$(2) ECO_SETUP_REPAIR=$(3) \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=$(2)_repair && \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=$(2)_route && \
	ECO_STEP=extract ECO_DB=5_2_eco_route.odb ECO_SPEF=eco_repaired \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=$(2)_extract_repaired

# A later round: $(1) its number, $(2) the previous round's number
ECO_LATER_ROUND = \
	echo "Repair round $(1)"; \
	cp -p $(ECO_ROUTE_DB) $(RESULTS)/5_2_eco$(2)_route.odb || exit 1; \
	if $(call ECO_ROUND,5_2_eco$(2)_route.odb,eco$(1),violated); then \
	  status=0; python3 flow/eco_result.py $(LOGS)/eco$(1)_extract_repaired.log || status=$$?; \
	  if [ $$status -gt 1 ]; then exit $$status; fi; \
	else \
	  echo "Repair round $(1) stopped (logs eco$(1)_*): the stage keeps round $(2)'s database"; \
	  cp -p $(RESULTS)/5_2_eco$(2)_route.odb $(ECO_ROUTE_DB); \
	  status=0; \
	fi

$(ECO_ROUTE_DB): $(RESULTS)/5_2_route.odb
	rm -f $@ $(RESULTS)/5_2_eco1_route.odb $(RESULTS)/5_2_eco2_route.odb
	$(call ECO_ROUND,5_2_route.odb,eco,always)
	@status=0; python3 flow/eco_result.py $(LOGS)/eco_extract_repaired.log || status=$$?; \
	if [ $$status -gt 1 ]; then exit $$status; fi; \
	if [ $$status -eq 1 ]; then $(call ECO_LATER_ROUND,2,1); fi; \
	if [ $$status -eq 1 ]; then $(call ECO_LATER_ROUND,3,2); fi
	test -s $@

# Patch the notches in each net's own metal that the router's checker passes (flow/eco_notch.py)
# The step runs flow/notch_find.py in a Python with KLayout's module; set NOTCH_PYTHON where $PYTHON_EXE is not one.
NOTCH_ROUTE_DB = $(RESULTS)/5_2_notch_route.odb
NOTCH_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

$(NOTCH_ROUTE_DB): $(ECO_ROUTE_DB)
	rm -f $@
	NOTCH_PYTHON=$(NOTCH_PYTHON) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_notch.py RUN_LOG_NAME_STEM=5_2_notch
	test -s $@

# Fill the repaired and patched database, so that the flow's own fill step, which reads the router's database, is not
# used
$(RESULTS)/5_3_fillcell.odb: $(NOTCH_ROUTE_DB)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_fill.tcl RUN_LOG_NAME_STEM=5_3_fillcell
	test -s $@

eco: $(ECO_ROUTE_DB)

notch: $(NOTCH_ROUTE_DB)
