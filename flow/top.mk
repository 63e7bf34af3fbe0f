TOP := build/llr_top
TOP_VIEWS := $(TOP)/views
TOP_RTL = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_SDC := $(sort $(wildcard sdc/llr_top_*.sdc))
TOP_MODES := func_full func_half scan_shift
TOP_SRAM_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x256.lib \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib
TOP_VIEW_LIBS := $(foreach mode,$(TOP_MODES),$(foreach corner,ss tt ff,$(TOP_VIEWS)/llr_port_$(mode)_$(corner).lib))
TOP_REPORTS := $(foreach mode,$(TOP_MODES),$(TOP)/reports/5_place_timing_$(mode).rpt)

.PHONY: top top-synth top-views top-scan top-floorplan top-pdn top-place top-report top-check \
	top-image top-early clean-top

# PARTITION VIEWS
# The top places each partition from its abstract and times it from a Liberty
# view per mode and corner, all written from the partition's placed database.
$(TOP)/stamps/views.md5: $(PORT)/5_place.odb FORCE
	$(call stamp,flow/port_abstract.tcl $(COMMON) $(PORT_SDC) $(PORT)/5_place.odb)

$(TOP_VIEWS)/llr_port.lef: $(TOP)/stamps/views.md5
	$(call timed,view lef,$(TOP)/views,VIEW=lef LEVEL=llr_port $(OPENROAD) -log $(TOP)/logs/view_lef.log flow/port_abstract.tcl >/dev/null)

$(TOP_VIEWS)/llr_port_%.lib: $(TOP)/stamps/views.md5
	$(call timed,view $*,$(TOP)/views,VIEW=$* LEVEL=llr_port $(OPENROAD) -log $(TOP)/logs/view_$*.log flow/port_abstract.tcl >/dev/null)

# TOP STAGES
# The partitions are black boxes whose ports come from their timing view, so
# that the netlist instantiates them exactly as the view and abstract name them.
$(TOP)/stamps/synth.md5: $(PLATFORM_LIB)/.unpacked $(TOP_VIEWS)/llr_port_func_full_ss.lib FORCE
	$(call stamp,flow/synth.tcl $(COMMON) $(TOP_RTL) $(TOP_VIEWS)/llr_port_func_full_ss.lib)

$(TOP)/1_synth.v: $(TOP)/stamps/synth.md5
	$(call timed,synth,$@,LEVEL=llr_top RTL_FILES="$(TOP_RTL)" MACRO_LIBS="$(TOP_SRAM_LIBS) $(TOP_VIEWS)/llr_port_func_full_ss.lib" $(YOSYS) -l $(TOP)/logs/1_synth.log -c flow/synth.tcl)

TOP_LEFS := $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef $(TOP_VIEWS)/llr_port.lef

$(TOP)/stamps/scan.md5: $(TOP)/1_synth.v $(TOP_VIEWS)/llr_port.lef FORCE
	$(call stamp,flow/scan.tcl $(COMMON) $(TOP)/1_synth.v $(TOP_VIEWS)/llr_port.lef)

$(TOP)/2_scan.odb: $(TOP)/stamps/scan.md5
	$(call timed,scan,$@,LEVEL=llr_top MACRO_LEFS="$(TOP_LEFS)" $(OPENROAD) -log $(TOP)/logs/2_scan.log flow/scan.tcl >/dev/null)

$(TOP)/stamps/floorplan.md5: $(TOP)/2_scan.odb FORCE
	$(call stamp,flow/top_floorplan.tcl $(COMMON) $(TOP)/2_scan.odb)

$(TOP)/3_floorplan.odb: $(TOP)/stamps/floorplan.md5
	$(call timed,floorplan,$@,LEVEL=llr_top $(OPENROAD) -log $(TOP)/logs/3_floorplan.log flow/top_floorplan.tcl >/dev/null)

$(TOP)/stamps/pdn.md5: $(TOP)/3_floorplan.odb FORCE
	$(call stamp,flow/top_pdn.tcl $(COMMON) $(TOP)/3_floorplan.odb)

$(TOP)/4_pdn.odb: $(TOP)/stamps/pdn.md5
	$(call timed,pdn,$@,LEVEL=llr_top $(OPENROAD) -log $(TOP)/logs/4_pdn.log flow/top_pdn.tcl >/dev/null)

$(TOP)/stamps/place.md5: $(TOP)/4_pdn.odb $(TOP_VIEWS)/llr_port_func_full_ss.lib FORCE
	$(call stamp,flow/top_place.tcl $(COMMON) $(TOP_SDC) $(TOP)/4_pdn.odb $(TOP_VIEWS)/llr_port_func_full_ss.lib)

$(TOP)/5_place.odb: $(TOP)/stamps/place.md5
	$(call timed,place,$@,LEVEL=llr_top $(OPENROAD) -log $(TOP)/logs/5_place.log flow/top_place.tcl >/dev/null)

# PLACED REPORTS
$(TOP)/stamps/report.md5: $(TOP)/5_place.odb $(TOP_VIEW_LIBS) FORCE
	$(call stamp,flow/top_report.tcl $(COMMON) $(TOP_SDC) $(TOP)/5_place.odb $(TOP_VIEW_LIBS))

$(TOP)/reports/5_place_timing_%.rpt: $(TOP)/stamps/report.md5
	$(call timed,report $*,$(TOP)/report,REPORT_MODE=$* LEVEL=llr_top $(OPENROAD) -log $(TOP)/logs/5_report_$*.log flow/top_report.tcl >/dev/null)

$(TOP)/llr_top_place.png: $(TOP)/5_place.odb scripts/layout_image.py
	$(PYTHON_EXE) scripts/layout_image.py $(TOP)/5_place.def $@ --lef $(TOP_VIEWS)/llr_port.lef \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef

# FLOORPLAN AND SCAN TARGETS
top-check: $(TOP)/5_place.odb
	$(PYTHON) scripts/check_floorplan.py --level llr_top --def $(TOP)/5_place.def \
	  --settings $(TOP)/5_place.json --limits signoff/llr_top.limits.toml \
	  --lef $(TOP_VIEWS)/llr_port.lef --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef

# CI holds the top's constraints to the specification's limits on its
# synthesized netlist, since CI places only the partition.
top-early: $(TOP)/1_synth.v $(TOP_VIEWS)/llr_port.lef $(TOP_VIEW_LIBS)
	signoff run signoff/llr_top.toml --early $(TOP)/1_synth.v -j $(SIGNOFF_JOBS) --out build/signoff/ci_top_early

CI_TOP_STEPS += top-early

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
