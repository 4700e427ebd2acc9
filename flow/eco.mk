# Repair on the routed database

.PHONY: eco

# Extract the routed layout, repair on its parasitics, route the changed nets again, then extract the result
# Each extraction runs in a session of its own and saves nothing, since extraction rewrites the wires into paths that
# detailed routing cannot read back (DRT-1010). The stage reads the detailed router's 5_2_route.odb and writes
# 5_2_eco_route.odb, which the fill reads in place of the router's database.
ECO_ROUTE_DB = $(RESULTS)/5_2_eco_route.odb

$(ECO_ROUTE_DB): $(RESULTS)/5_2_route.odb
	ECO_STEP=extract ECO_DB=5_2_route.odb ECO_SPEF=eco_routed \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=eco_extract_routed
	ECO_STEP=repair ECO_DB=5_2_route.odb \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=eco_repair
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=eco_route
	ECO_STEP=extract ECO_DB=5_2_eco_route.odb ECO_SPEF=eco_repaired \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=eco_extract_repaired
	test -s $@

# Fill the repaired database, so that the flow's own fill step, which reads the router's database, is not used
$(RESULTS)/5_3_fillcell.odb: $(ECO_ROUTE_DB)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_fill.tcl RUN_LOG_NAME_STEM=5_3_fillcell
	test -s $@

eco: $(ECO_ROUTE_DB)
