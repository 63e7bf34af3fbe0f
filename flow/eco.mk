# PARTITION ECO
# The ECO reads the routed partition and writes a database of its own, so the
# partition's stages and scripts stay as they are and make rebuilds them first.
PORT_ECO := build/llr_port_eco

$(PORT_ECO)/stamps/eco.md5: $(PORT)/6_final.odb $(PORT)/6_final.spef FORCE
	$(call stamp,flow/port_eco.tcl $(COMMON) $(PORT_SDC) $(PORT)/6_final.odb $(PORT)/6_final.spef)

$(PORT_ECO)/6_final.odb: $(PORT_ECO)/stamps/eco.md5
	$(call stage,eco,$@,LEVEL=llr_port BUILD_DIR=$(PORT_ECO) \
	  $(OPENROAD) -log $(PORT_ECO)/logs/6_eco.log flow/port_eco.tcl >$(PORT_ECO)/logs/6_eco.out)

$(PORT_ECO)/6_final.def $(PORT_ECO)/6_final.v $(PORT_ECO)/6_final.spef: $(PORT_ECO)/6_final.odb

$(PORT_ECO)/6_final.gds: $(PORT_ECO)/6_final.odb scripts/write_gds.py
	$(PYTHON_EXE) scripts/write_gds.py --def $(PORT_ECO)/6_final.def --lyt $(LYT) \
	  $(foreach lef,$(TECH_LEF) $(CELL_LEFS),--lef $(lef)) $(foreach gds,$(CELL_GDS),--gds $(gds)) --out $@

.PHONY: port-eco
port-eco: $(PORT_ECO)/6_final.odb $(PORT_ECO)/6_final.gds
