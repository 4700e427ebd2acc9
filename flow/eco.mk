# Repair on the routed database

.PHONY: eco

# Extract the routed layout, repair on its parasitics, route the changed nets again, then extract the result
# Each extraction runs in a session of its own and saves nothing, since extraction rewrites the wires into paths that
# detailed routing cannot read back (DRT-1010). The stage reads the detailed router's 5_2_route.odb and writes
# 5_2_eco_route.odb, which the fill reads in place of the router's database.
#
# A second round runs only when the first one's extraction still reads a violation (flow/eco_result.py). The repair
# works on nets without wire, so its result moves once the changed nets are routed: on full-07 the first round left
# -0.051 ns of setup and hold, and a second round on its result (eco-05) read 0.037 and 0.056 ns. The second round
# starts from the first one's database, kept as 5_2_eco1_route.odb, and writes its logs under eco2_*. If the second
# round stops, the stage goes on with the first round's database, whose misses sign-off then reports.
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

$(ECO_ROUTE_DB): $(RESULTS)/5_2_route.odb
	rm -f $@ $(RESULTS)/5_2_eco1_route.odb
	$(call ECO_ROUND,5_2_route.odb,eco,always)
	@status=0; python3 flow/eco_result.py $(LOGS)/eco_extract_repaired.log || status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "Second repair round"; \
	  cp -p $@ $(RESULTS)/5_2_eco1_route.odb || exit 1; \
	  if $(call ECO_ROUND,5_2_eco1_route.odb,eco2,violated); then \
	    python3 flow/eco_result.py $(LOGS)/eco2_extract_repaired.log || [ $$? -eq 1 ]; \
	  else \
	    echo "Second repair round stopped (logs eco2_*): the stage keeps the first round's database"; \
	    cp -p $(RESULTS)/5_2_eco1_route.odb $@; \
	  fi; \
	elif [ $$status -ne 0 ]; then \
	  exit $$status; \
	fi
	test -s $@

# Fill the repaired database, so that the flow's own fill step, which reads the router's database, is not used
$(RESULTS)/5_3_fillcell.odb: $(ECO_ROUTE_DB)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_fill.tcl RUN_LOG_NAME_STEM=5_3_fillcell
	test -s $@

eco: $(ECO_ROUTE_DB)
