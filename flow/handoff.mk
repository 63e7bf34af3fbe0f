# HAND-OFF VIEWS
# GDS, abstract, Liberty per mode and corner, netlist, parasitics, SDC per mode
# and pin orders of both levels, all from the routed databases. The partition's
# abstract and Liberty are the ones that the top was built with.
HANDOFF := build/handoff
VIEW_NAMES := $(foreach mode,$(TOP_MODES),$(foreach corner,ss tt ff,$(mode)_$(corner)))
PORT_HANDOFF := $(HANDOFF)/llr_port
TOP_HANDOFF := $(HANDOFF)/llr_top

# The partition's abstract and Liberty are taken only from the routed partition.
define copy_view
	@test "$(PORT_VIEW_DB)" = 6_final.odb || { echo "hand-off views need the routed partition"; exit 1; }
	@mkdir -p $(@D)
	cp $< $@
endef

$(PORT_HANDOFF)/llr_port.%: $(PORT)/6_final.%
	$(copy_view)

$(TOP_HANDOFF)/llr_top.%: $(TOP)/6_final.%
	$(copy_view)

$(PORT_HANDOFF)/llr_port.lef: $(TOP_VIEWS)/llr_port.lef
	$(copy_view)

$(PORT_HANDOFF)/llr_port_%.lib: $(TOP_VIEWS)/llr_port_%.lib
	$(copy_view)

$(PORT_HANDOFF)/pin_order_%.csv: $(PORT)/pin_order_%.csv
	$(copy_view)

$(TOP_HANDOFF)/pin_order_%.csv: $(TOP)/pin_order_%.csv
	$(copy_view)

$(TOP)/stamps/handoff.md5: $(TOP)/6_final.odb $(TOP)/6_final.spef $(TOP_VIEW_LIBS) FORCE
	$(call stamp,flow/abstract.tcl $(COMMON) $(TOP_SDC) $(TOP)/6_final.odb $(TOP)/6_final.spef $(TOP_VIEW_LIBS))

$(TOP_HANDOFF)/llr_top.lef: $(TOP)/stamps/handoff.md5
	$(call timed,handoff lef,$(TOP)/handoff,VIEW_DIR=$(TOP_HANDOFF) VIEW=lef LEVEL=llr_top $(OPENROAD) -log $(TOP)/logs/handoff_lef.log flow/abstract.tcl >$(TOP)/logs/handoff_lef.out)

$(TOP_HANDOFF)/llr_top_%.lib: $(TOP)/stamps/handoff.md5
	$(call timed,handoff $*,$(TOP)/handoff,VIEW_DIR=$(TOP_HANDOFF) VIEW=$* LEVEL=llr_top $(OPENROAD) -log $(TOP)/logs/handoff_$*.log flow/abstract.tcl >$(TOP)/logs/handoff_$*.out)

$(TOP_HANDOFF)/llr_top_%.sdc: $(TOP)/stamps/handoff.md5
	$(call timed,handoff sdc $*,$(TOP)/handoff,VIEW_DIR=$(TOP_HANDOFF) VIEW=sdc_$* LEVEL=llr_top $(OPENROAD) -log $(TOP)/logs/handoff_sdc_$*.log flow/abstract.tcl >$(TOP)/logs/handoff_sdc_$*.out)

$(PORT)/stamps/handoff.md5: $(PORT)/6_final.odb $(PORT)/6_final.spef FORCE
	$(call stamp,flow/abstract.tcl $(COMMON) $(PORT_SDC) $(PORT)/6_final.odb $(PORT)/6_final.spef)

$(PORT_HANDOFF)/llr_port_%.sdc: $(PORT)/stamps/handoff.md5
	$(call timed,handoff sdc $*,$(PORT)/handoff,VIEW_DIR=$(PORT_HANDOFF) VIEW=sdc_$* LEVEL=llr_port $(OPENROAD) -log $(PORT)/logs/handoff_sdc_$*.log flow/abstract.tcl >$(PORT)/logs/handoff_sdc_$*.out)

HANDOFF_FILES := \
	$(foreach level,llr_port llr_top,$(foreach kind,gds lef v spef,$(HANDOFF)/$(level)/$(level).$(kind)) \
	  $(foreach view,$(VIEW_NAMES),$(HANDOFF)/$(level)/$(level)_$(view).lib) \
	  $(foreach mode,$(TOP_MODES),$(HANDOFF)/$(level)/$(level)_$(mode).sdc)) \
	$(PORT_HANDOFF)/pin_order_pcs.csv $(PORT_HANDOFF)/pin_order_core.csv \
	$(TOP_HANDOFF)/pin_order_pcs.csv $(TOP_HANDOFF)/pin_order_switch_core.csv

.PHONY: handoff
handoff: $(HANDOFF_FILES)
	@ls -l $(HANDOFF_FILES) | awk '{print $$5, $$9}'
