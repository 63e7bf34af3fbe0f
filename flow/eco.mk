# PARTITION ECO
# The ECO reads the routed partition and writes a database of its own, so the
# partition's stages and scripts stay as they are and make rebuilds them first.

# Where the ECO makes Vt swaps alone, it lists them, and a second session makes
# them on the routed database with its wires kept.
$(PORT_ECO)/stamps/eco.md5: $(PORT)/6_final.odb $(PORT)/6_final.spef FORCE
	$(call stamp,flow/port_eco.tcl flow/port_eco_swap.tcl $(COMMON) $(PORT_SDC) $(PORT)/6_final.odb $(PORT)/6_final.spef)

$(PORT_ECO)/6_final.odb: $(PORT_ECO)/stamps/eco.md5
	$(call stage,eco,$@,rm -f $(PORT_ECO)/6_eco_swaps.txt; LEVEL=llr_port BUILD_DIR=$(PORT_ECO) \
	  $(OPENROAD) -log $(PORT_ECO)/logs/6_eco.log flow/port_eco.tcl >$(PORT_ECO)/logs/6_eco.out; \
	  if [ -f $(PORT_ECO)/6_eco_swaps.txt ]; then LEVEL=llr_port BUILD_DIR=$(PORT_ECO) \
	  $(OPENROAD) -log $(PORT_ECO)/logs/6_eco_swap.log flow/port_eco_swap.tcl >$(PORT_ECO)/logs/6_eco_swap.out; fi)

$(PORT_ECO)/6_final.def $(PORT_ECO)/6_final.v $(PORT_ECO)/6_final.spef: $(PORT_ECO)/6_final.odb

$(PORT_ECO)/6_final.gds: $(PORT_ECO)/6_final.odb scripts/write_gds.py
	$(PYTHON_EXE) scripts/write_gds.py --def $(PORT_ECO)/6_final.def --lyt $(LYT) \
	  $(foreach lef,$(TECH_LEF) $(CELL_LEFS),--lef $(lef)) $(foreach gds,$(CELL_GDS),--gds $(gds)) --out $@

.PHONY: port-eco
port-eco: $(PORT_ECO)/6_final.odb $(PORT_ECO)/6_final.gds

# TOP ECO
# The top's ECO starts from the top's global route and its parasitic estimate,
# and writes its own database. It is timed by the same partition views as the
# top, which come from the partition's ECO database, and its GDS holds that
# partition. The repair writes the legalized database, and the route stage
# routes every net (an ECO route that kept the other wires of a routed top did
# not converge, run top-eco-4), so the top's own detailed route and final
# stage (make top-gds) are not on the way to the ECO.
TOP_ECO_START := $(TOP)/6_3_global_route.odb $(TOP)/6_3_global_route_ss.spef $(TOP)/6_3_global_route_ff.spef
$(TOP)/6_3_global_route_ss.spef $(TOP)/6_3_global_route_ff.spef: $(TOP)/6_3_global_route.odb ;

$(TOP_ECO)/stamps/eco.md5: $(TOP_ECO_START) $(TOP_VIEW_LIBS) FORCE
	$(call stamp,flow/top_eco.tcl flow/top_eco_ports.tcl flow/regions.tcl $(COMMON) $(TOP_SDC) $(TOP_ECO_START) $(TOP_VIEW_LIBS))

$(TOP_ECO)/6_eco_placed.odb: $(TOP_ECO)/stamps/eco.md5
	@mkdir -p $(TOP_ECO); ln -sfn $(abspath $(TOP_VIEWS)) $(TOP_ECO)/views
	$(call stage,eco,$@,LEVEL=llr_top BUILD_DIR=$(TOP_ECO) \
	  $(OPENROAD) -log $(TOP_ECO)/logs/6_eco.log flow/top_eco.tcl >$(TOP_ECO)/logs/6_eco.out)

$(TOP_ECO)/stamps/eco_route.md5: $(TOP_ECO)/6_eco_placed.odb FORCE
	$(call stamp,flow/top_eco_route.tcl flow/top_eco_drt.tcl $(COMMON) $(TOP_SDC) $(TOP_ECO)/6_eco_placed.odb $(TOP_VIEW_LIBS))

$(TOP_ECO)/6_eco_routed.odb: $(TOP_ECO)/stamps/eco_route.md5
	$(call stage,eco route,$@,LEVEL=llr_top BUILD_DIR=$(TOP_ECO) \
	  $(OPENROAD) -log $(TOP_ECO)/logs/6_eco_route.log flow/top_eco_route.tcl >$(TOP_ECO)/logs/6_eco_route.out)

$(TOP_ECO)/reports/6_eco_route_drc.rpt: $(TOP_ECO)/6_eco_routed.odb ;

# The router's markers against kept wires are cleared by rip-up passes on
# the nets that they name, and the ECO is then filled and extracted.
$(TOP_ECO)/stamps/eco_reroute.md5: $(TOP_ECO)/6_eco_routed.odb FORCE
	$(call stamp,flow/top_eco_reroute.tcl flow/top_eco_drt.tcl $(COMMON) $(TOP_SDC) $(TOP_ECO)/6_eco_routed.odb \
	  $(TOP_ECO)/reports/6_eco_route_drc.rpt $(TOP_VIEW_LIBS))

$(TOP_ECO)/6_eco_filled.odb: $(TOP_ECO)/stamps/eco_reroute.md5
	$(call stage,eco reroute,$@,LEVEL=llr_top BUILD_DIR=$(TOP_ECO) \
	  $(OPENROAD) -log $(TOP_ECO)/logs/6_eco_reroute.log flow/top_eco_reroute.tcl >$(TOP_ECO)/logs/6_eco_reroute.out)

$(TOP_ECO)/6_eco_filled.spef: $(TOP_ECO)/6_eco_filled.odb ;

# Post-route fixes on the routed and extracted ECO: clock leaves split for
# clock-pin slew, port registers moved towards the clock mean, drivers and
# buffers for signal slew, sizing for setup, hold buffers. Only the nets that
# they change are routed again; every other wire stays.
$(TOP_ECO)/stamps/eco_fix.md5: $(TOP_ECO)/6_eco_filled.odb $(TOP_ECO)/6_eco_filled.spef FORCE
	$(call stamp,flow/top_eco_fix.tcl flow/top_eco_drt.tcl flow/regions.tcl $(COMMON) $(TOP_SDC) \
	  $(TOP_ECO)/6_eco_filled.odb $(TOP_ECO)/6_eco_filled.spef $(TOP_VIEW_LIBS))

$(TOP_ECO)/6_eco_fixed.odb: $(TOP_ECO)/stamps/eco_fix.md5
	$(call stage,eco fix,$@,LEVEL=llr_top BUILD_DIR=$(TOP_ECO) \
	  $(OPENROAD) -log $(TOP_ECO)/logs/6_eco_fix.log flow/top_eco_fix.tcl >$(TOP_ECO)/logs/6_eco_fix.out)

$(TOP_ECO)/6_eco_fixed.spef: $(TOP_ECO)/6_eco_fixed.odb ;

# Vt swaps on the fixed and extracted ECO, with every wire kept, for the
# setup misses that the new wires of the route leave.
$(TOP_ECO)/stamps/eco_swap.md5: $(TOP_ECO)/6_eco_fixed.odb $(TOP_ECO)/6_eco_fixed.spef FORCE
	$(call stamp,flow/top_eco_swap.tcl flow/top_eco_swap_apply.tcl $(COMMON) $(TOP_SDC) $(TOP_ECO)/6_eco_fixed.odb $(TOP_ECO)/6_eco_fixed.spef $(TOP_VIEW_LIBS))

$(TOP_ECO)/6_final.odb: $(TOP_ECO)/stamps/eco_swap.md5
	$(call stage,eco swap,$@,rm -f $(TOP_ECO)/6_eco_swaps.txt; LEVEL=llr_top BUILD_DIR=$(TOP_ECO) \
	  $(OPENROAD) -log $(TOP_ECO)/logs/6_eco_swap.log flow/top_eco_swap.tcl >$(TOP_ECO)/logs/6_eco_swap.out; \
	  LEVEL=llr_top BUILD_DIR=$(TOP_ECO) \
	  $(OPENROAD) -log $(TOP_ECO)/logs/6_eco_swap_apply.log flow/top_eco_swap_apply.tcl >$(TOP_ECO)/logs/6_eco_swap_apply.out)

$(TOP_ECO)/6_final.def $(TOP_ECO)/6_final.v $(TOP_ECO)/6_final.spef: $(TOP_ECO)/6_final.odb

$(TOP_ECO)/6_final.gds: $(TOP_ECO)/6_final.odb $(TOP_VIEWS)/llr_port.lef $(PORT_ECO)/6_final.gds scripts/write_gds.py
	$(PYTHON_EXE) scripts/write_gds.py --def $(TOP_ECO)/6_final.def --lyt $(LYT) \
	  $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(TOP_LEFS),--lef $(lef)) \
	  $(foreach gds,$(CELL_GDS) $(PORT_ECO)/6_final.gds,--gds $(gds)) --allow-empty fakeram7_ --out $@

.PHONY: top-eco
top-eco: $(TOP_ECO)/6_final.odb $(TOP_ECO)/6_final.gds
