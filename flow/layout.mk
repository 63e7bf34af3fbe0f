# CLOCK TREE, ROUTING AND FINAL VIEWS
# The same stages serve both levels. The top's stages also depend on the
# partition's timing views, given as the third argument, and the top routes
# with its own scripts, named by the prefix in the fifth.
LYT := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

define layout_stages
$(1)/stamps/cts.md5: $(1)/5_place.odb $(3) FORCE
	$$(call stamp,flow/cts.tcl flow/regions.tcl $(if $(5),flow/clock_latency.tcl) $$(COMMON) $(4) $(1)/5_place.odb $(3))

$(1)/6_1_cts.odb: $(1)/stamps/cts.md5
	$$(call stage,cts,$$@,LEVEL=$(2) $$(OPENROAD) -log $(1)/logs/6_1_cts.log flow/cts.tcl >$(1)/logs/6_1_cts.out)

# Hold is repaired once more in each of the other two modes, one session each.
$(1)/stamps/hold.md5: $(1)/6_1_cts.odb FORCE
	$$(call stamp,flow/hold.tcl flow/regions.tcl $$(COMMON) $(4) $(1)/6_1_cts.odb $(3))

$(1)/6_2_hold.odb: $(1)/stamps/hold.md5
	$$(call stage,hold func_half,$$@,MODE=func_half SOURCE_DB=6_1_cts.odb TARGET_DB=6_2_hold_func_half.odb LEVEL=$(2) \
	  $$(OPENROAD) -log $(1)/logs/6_2_hold_func_half.log flow/hold.tcl >$(1)/logs/6_2_hold_func_half.out)
	$$(call stage,hold scan_shift,$$@,MODE=scan_shift SOURCE_DB=6_2_hold_func_half.odb TARGET_DB=6_2_hold.odb LEVEL=$(2) \
	  $$(OPENROAD) -log $(1)/logs/6_2_hold_scan_shift.log flow/hold.tcl >$(1)/logs/6_2_hold_scan_shift.out)

# The top routes twice for parasitics, each time repairing setup and hold on
# them in a session of its own, and then routes the repaired database and
# repairs it once more on that route.
$(1)/stamps/global_route.md5: $(1)/6_2_hold.odb FORCE
	$$(call stamp,flow/$(5)global_route.tcl $(if $(5),flow/top_route_repair.tcl flow/regions.tcl flow/clock_latency.tcl) $$(COMMON) $(4) $(1)/6_2_hold.odb $(3))

$(1)/6_3_global_route.odb: $(1)/stamps/global_route.md5
	$(if $(5),$$(call stage,route estimate,$$@,SOURCE_DB=6_2_hold.odb ROUTE_ESTIMATE=1 GR_ITERATIONS=10 LEVEL=$(2) \
	  $$(OPENROAD) -log $(1)/logs/6_3_route_estimate.log flow/$(5)global_route.tcl >$(1)/logs/6_3_route_estimate.out))
	$(if $(5),$$(call stage,route repair,$$@,LEVEL=$(2) \
	  $$(OPENROAD) -log $(1)/logs/6_3_route_repair.log flow/top_route_repair.tcl >$(1)/logs/6_3_route_repair.out))
	$(if $(5),$$(call stage,route estimate 2,$$@,SOURCE_DB=6_3_repaired.odb ROUTE_ESTIMATE=1 LEVEL=$(2) \
	  $$(OPENROAD) -log $(1)/logs/6_3_route_estimate_2.log flow/$(5)global_route.tcl >$(1)/logs/6_3_route_estimate_2.out))
	$(if $(5),$$(call stage,route repair 2,$$@,LEVEL=$(2) \
	  $$(OPENROAD) -log $(1)/logs/6_3_route_repair_2.log flow/top_route_repair.tcl >$(1)/logs/6_3_route_repair_2.out))
	$$(call stage,global route,$$@,LEVEL=$(2) $$(OPENROAD) -log $(1)/logs/6_3_global_route.log flow/$(5)global_route.tcl >$(1)/logs/6_3_global_route.out)

$(1)/stamps/detail_route.md5: $(1)/6_3_global_route.odb FORCE
	$$(call stamp,flow/$(5)detail_route.tcl $$(COMMON) $(1)/6_3_global_route.odb)

$(1)/6_4_route.odb: $(1)/stamps/detail_route.md5
	$$(call stage,detailed route,$$@,LEVEL=$(2) $$(OPENROAD) -log $(1)/logs/6_4_route.log flow/$(5)detail_route.tcl >$(1)/logs/6_4_route.out)

$(1)/stamps/final.md5: $(1)/6_4_route.odb FORCE
	$$(call stamp,flow/final.tcl $$(COMMON) $(1)/6_4_route.odb)

$(1)/6_final.odb: $(1)/stamps/final.md5
	$$(call stage,final,$$@,LEVEL=$(2) $$(OPENROAD) -log $(1)/logs/6_final.log flow/final.tcl >$(1)/logs/6_final.out)

$(1)/6_final.def $(1)/6_final.v $(1)/6_final.spef: $(1)/6_final.odb
endef

$(eval $(call layout_stages,$(PORT),llr_port,,$(PORT_SDC)))

$(PORT)/6_final.gds: $(PORT)/6_final.odb scripts/write_gds.py
	$(PYTHON_EXE) scripts/write_gds.py --def $(PORT)/6_final.def --lyt $(LYT) \
	  $(foreach lef,$(TECH_LEF) $(CELL_LEFS),--lef $(lef)) $(foreach gds,$(CELL_GDS),--gds $(gds)) --out $@

.PHONY: port-cts port-hold port-route port-final port-gds
port-cts: $(PORT)/6_1_cts.odb
port-hold: $(PORT)/6_2_hold.odb
port-global-route: $(PORT)/6_3_global_route.odb
port-route: $(PORT)/6_4_route.odb
port-final: $(PORT)/6_final.odb
port-gds: $(PORT)/6_final.gds

# Timing of each mode at SS and FF on the global route, one session per mode.
$(PORT)/reports/6_3_timing_%.rpt: $(PORT)/6_3_global_route.odb flow/port_route_report.tcl
	$(call timed,route_report_$*,$(PORT)/6_3_global_route.odb,MODE=$* LEVEL=llr_port $(OPENROAD) -log $(PORT)/logs/6_3_report_$*.log flow/port_route_report.tcl >$(PORT)/logs/6_3_report_$*.out)

.PHONY: port-route-report
port-route-report: $(foreach mode,$(PORT_MODES),$(PORT)/reports/6_3_timing_$(mode).rpt)
