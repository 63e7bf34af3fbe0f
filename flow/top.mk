TOP := build/llr_top
TOP_VIEWS := $(TOP)/views
TOP_RTL = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_SDC := $(sort $(wildcard sdc/llr_top_*.sdc))
TOP_MODES := func_full func_half scan_shift
TOP_SRAM_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x256.lib \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib
TOP_VIEW_LIBS := $(foreach mode,$(TOP_MODES),$(foreach corner,ss tt ff,$(TOP_VIEWS)/llr_port_$(mode)_$(corner).lib)) \
	$(foreach corner,ss tt ff,$(TOP_VIEWS)/llr_port_$(corner).lib)
TOP_REPORTS := $(foreach mode,$(TOP_MODES),$(TOP)/reports/5_place_timing_$(mode).rpt)

.PHONY: top top-synth top-views top-scan top-floorplan top-pdn top-place top-report top-check \
	top-image top-early clean-top

# PARTITION VIEWS
# The top places each partition from its abstract and times it from a Liberty
# view per mode and corner, and sign-off from one view per corner that holds
# both port clocks. All are written from the partition's ECO database, so that
# the top holds the partition as it is signed off. CI places only the
# partition and sets PORT_VIEW_DB to its placed database.
PORT_VIEW_DB ?= 6_final.odb
PORT_VIEW_DIR := $(if $(filter 6_final.odb,$(PORT_VIEW_DB)),$(PORT_ECO),$(PORT))
PORT_VIEW_INPUTS := $(PORT_VIEW_DIR)/$(PORT_VIEW_DB) $(if $(filter 6_final.odb,$(PORT_VIEW_DB)),$(PORT_VIEW_DIR)/6_final.spef)

$(TOP)/stamps/views.md5: $(PORT_VIEW_INPUTS) FORCE
	$(call stamp,flow/abstract.tcl $(COMMON) $(PORT_SDC) $(PORT_VIEW_INPUTS))

$(TOP_VIEWS)/llr_port.lef: $(TOP)/stamps/views.md5
	$(call timed,view lef,$(TOP)/views,BUILD_DIR=$(PORT_VIEW_DIR) VIEW_DIR=$(TOP_VIEWS) VIEW=lef VIEW_DB=$(PORT_VIEW_DB) LEVEL=llr_port $(OPENROAD) -log $(TOP)/logs/view_lef.log flow/abstract.tcl >$(TOP)/logs/view_lef.out)

$(TOP_VIEWS)/llr_port_%.lib: $(TOP)/stamps/views.md5
	$(call timed,view $*,$(TOP)/views,BUILD_DIR=$(PORT_VIEW_DIR) VIEW_DIR=$(TOP_VIEWS) VIEW=$* VIEW_DB=$(PORT_VIEW_DB) LEVEL=llr_port $(OPENROAD) -log $(TOP)/logs/view_$*.log flow/abstract.tcl >$(TOP)/logs/view_$*.out)

# TOP STAGES
# The partitions are black boxes whose ports come from their timing view, so
# that the netlist instantiates them exactly as the view and abstract name them.
$(TOP)/stamps/synth.md5: $(PLATFORM_LIB)/.unpacked $(TOP_VIEWS)/llr_port_func_full_ss.lib FORCE
	$(call stamp,flow/synth.tcl $(COMMON) $(TOP_RTL) $(TOP_VIEWS)/llr_port_func_full_ss.lib)

$(TOP)/1_synth.v: $(TOP)/stamps/synth.md5
	$(call stage,synth,$@,LEVEL=llr_top RTL_FILES="$(TOP_RTL)" MACRO_LIBS="$(TOP_SRAM_LIBS) $(TOP_VIEWS)/llr_port_func_full_ss.lib" $(YOSYS) -l $(TOP)/logs/1_synth.log -c flow/synth.tcl)

TOP_LEFS := $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef $(TOP_VIEWS)/llr_port.lef

$(TOP)/stamps/scan.md5: $(TOP)/1_synth.v $(TOP_VIEWS)/llr_port.lef FORCE
	$(call stamp,flow/scan.tcl $(COMMON) $(TOP)/1_synth.v $(TOP_VIEWS)/llr_port.lef)

$(TOP)/2_scan.odb: $(TOP)/stamps/scan.md5
	$(call stage,scan,$@,LEVEL=llr_top MACRO_LEFS="$(TOP_LEFS)" $(OPENROAD) -log $(TOP)/logs/2_scan.log flow/scan.tcl >$(TOP)/logs/2_scan.out)

$(TOP)/stamps/floorplan.md5: $(TOP)/2_scan.odb FORCE
	$(call stamp,flow/top_floorplan.tcl $(COMMON) $(TOP)/2_scan.odb)

$(TOP)/3_floorplan.odb: $(TOP)/stamps/floorplan.md5
	$(call stage,floorplan,$@,LEVEL=llr_top $(OPENROAD) -log $(TOP)/logs/3_floorplan.log flow/top_floorplan.tcl >$(TOP)/logs/3_floorplan.out)

$(TOP)/stamps/pdn.md5: $(TOP)/3_floorplan.odb FORCE
	$(call stamp,flow/top_pdn.tcl $(COMMON) $(TOP)/3_floorplan.odb)

$(TOP)/4_pdn.odb: $(TOP)/stamps/pdn.md5
	$(call stage,pdn,$@,LEVEL=llr_top $(OPENROAD) -log $(TOP)/logs/4_pdn.log flow/top_pdn.tcl >$(TOP)/logs/4_pdn.out)

$(TOP)/stamps/place.md5: $(TOP)/4_pdn.odb $(TOP_VIEWS)/llr_port_func_full_ss.lib FORCE
	$(call stamp,flow/top_place.tcl flow/regions.tcl $(COMMON) $(TOP_SDC) $(TOP)/4_pdn.odb $(TOP_VIEWS)/llr_port_func_full_ss.lib)

$(TOP)/5_place.odb: $(TOP)/stamps/place.md5
	$(call stage,place,$@,LEVEL=llr_top $(OPENROAD) -log $(TOP)/logs/5_place.log flow/top_place.tcl >$(TOP)/logs/5_place.out)

# CLOCK TREE TO GDS
# The top's clock tree also reads the partition's mean clk_core insertion,
# which the func_full SS view's session writes beside it.
TOP_VIEW_MEAN := $(TOP_VIEWS)/llr_port_func_full_ss.mean
$(TOP_VIEW_MEAN): $(TOP_VIEWS)/llr_port_func_full_ss.lib ;

$(eval $(call layout_stages,$(TOP),llr_top,$(TOP_VIEW_LIBS) $(TOP_VIEW_MEAN),$(TOP_SDC),top_))

$(TOP)/6_final.gds: $(TOP)/6_final.odb $(PORT_ECO)/6_final.gds scripts/write_gds.py
	$(PYTHON_EXE) scripts/write_gds.py --def $(TOP)/6_final.def --lyt $(LYT) \
	  $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(TOP_LEFS),--lef $(lef)) \
	  $(foreach gds,$(CELL_GDS) $(PORT_ECO)/6_final.gds,--gds $(gds)) --allow-empty fakeram7_ --out $@

.PHONY: top-cts top-hold top-global-route top-route top-final top-gds
top-cts: $(TOP)/6_1_cts.odb
top-hold: $(TOP)/6_2_hold.odb
top-global-route: $(TOP)/6_3_global_route.odb
top-route: $(TOP)/6_4_route.odb
top-final: $(TOP)/6_final.odb
top-gds: $(TOP)/6_final.gds

# PLACED REPORTS
$(TOP)/stamps/report.md5: $(TOP)/5_place.odb $(TOP_VIEW_LIBS) FORCE
	$(call stamp,flow/top_report.tcl $(COMMON) $(TOP_SDC) $(TOP)/5_place.odb $(TOP_VIEW_LIBS))

$(TOP)/reports/5_place_timing_%.rpt: $(TOP)/stamps/report.md5
	$(call timed,report $*,$(TOP)/report,REPORT_MODE=$* LEVEL=llr_top $(OPENROAD) -log $(TOP)/logs/5_report_$*.log flow/top_report.tcl >$(TOP)/logs/5_report_$*.out)

$(TOP)/llr_top_place.png: $(TOP)/5_place.odb scripts/layout_image.py
	$(PYTHON_EXE) scripts/layout_image.py $(TOP)/5_place.def $@ --lef $(TOP_VIEWS)/llr_port.lef \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef

# CONGESTION MAP
# Guides of the global route per 2 um tile against the raw tracks, with the
# blocks outlined from the placed DEF.
$(TOP)/llr_top_congestion.png: $(TOP)/6_3_global_route.odb scripts/congestion_image.py
	$(PYTHON_EXE) scripts/congestion_image.py $(TOP)/6_3_global_route.guide $(TOP)/5_place.def $@ \
	  --tech-lef $(TECH_LEF) --lef $(TOP_VIEWS)/llr_port.lef \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef

.PHONY: top-congestion-image
top-congestion-image: $(TOP)/llr_top_congestion.png

# IR ESTIMATE
# Static drop of the top's grid on the placed database, ahead of sign-off.
.PHONY: top-ir-estimate
top-ir-estimate: $(TOP)/5_place.odb $(TOP_VIEW_LIBS)
	STAGE_DB=5_place.odb LEVEL=llr_top $(OPENROAD) -log $(TOP)/logs/5_ir_estimate.log flow/top_ir_estimate.tcl >$(TOP)/logs/5_ir_estimate.out

# FLOORPLAN AND SCAN TARGETS
top-check: $(TOP)/5_place.odb
	$(PYTHON) scripts/check_floorplan.py --level llr_top --def $(TOP)/5_place.def \
	  --settings $(TOP)/5_place.json --limits signoff/llr_top.limits.toml \
	  --lef $(TOP_VIEWS)/llr_port.lef --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef

# CI holds the top's constraints to the specification's limits on its scan
# netlist, since CI places only the partition. The shift SDC holds scan_en at
# the scan flops' SE pins, which the synthesized netlist does not have yet.
top-early: $(TOP)/2_scan.odb $(TOP_VIEWS)/llr_port.lef $(TOP_VIEW_LIBS)
	signoff run signoff/llr_top.toml --early $(TOP)/2_scan.v -j $(SIGNOFF_JOBS) --out build/signoff/ci_top_early

# The views are a step of their own, so that the top's synthesis doesn't wait
# for a job behind them and fail-checks, which reads the abstract, can start
# beside top-early.
CI_TOP_STEPS += top-views top-early

ci-step-top-views: ci-step-port-place
ci-step-top-early ci-step-fail-checks: ci-step-top-views

top-views: $(TOP_VIEWS)/llr_port.lef $(TOP_VIEW_LIBS)
top-synth: $(TOP)/1_synth.v
top-scan: $(TOP)/2_scan.odb
top-floorplan: $(TOP)/3_floorplan.odb
top-pdn: $(TOP)/4_pdn.odb
top-place: $(TOP)/5_place.odb
top-report: $(TOP_REPORTS)
top-image: $(TOP)/llr_top_place.png
top: top-place top-report top-check top-image

clean-top:
	rm -rf $(TOP)
