SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

THREADS ?= 4
PYTHON ?= python3
PYTHON_EXE ?= python3
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export TMPDIR ?= /tmp
export THREADS

YOSYS := yosys -q
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit

PLATFORM_LIB := build/platform/lib
PORT := build/llr_port
PORT_ECO := build/llr_port_eco
TOP_ECO := build/llr_top_eco
PORT_RTL = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/port/*.sv))
PORT_SDC := $(sort $(wildcard sdc/llr_port_*.sdc))
PORT_MODES := func_full func_half scan_shift
COMMON := flow/common.tcl

.PHONY: all port port-synth port-scan port-floorplan port-pdn port-place port-report \
	port-cells port-image port-check ci ci-top-function ci-port-function ci-port-early fail-checks clean-port FORCE

all: port

# CONTENT STAMPS
# A stage runs again when the content of its inputs or the tool versions change,
# never on dates alone: each stamp is rewritten only when its digest differs.
# CI's steps run side by side and check the same stamps, so each digest goes to
# a file of its own first and replaces the stamp in one move.
define stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { yosys -V; openroad -version 2>/dev/null | head -1; md5sum $(1); } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# Runs a step and appends its wall time to the level's runtime report.
define timed
	@mkdir -p $(dir $(2))reports $(dir $(2))logs
	@start=$$(date +%s); $(3); \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(dir $(2))reports/runtime.txt
endef

# A stage of the main chain also stops at once while another make is running
# a stage of the same level, so that two runs never write one database.
define stage
	@mkdir -p $(dir $(2))reports $(dir $(2))logs
	@exec 9>$(dir $(2)).stage.lock; \
	flock -n 9 || { echo "another make is running a stage in $(dir $(2))"; exit 1; }; \
	start=$$(date +%s); $(3); \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(dir $(2))reports/runtime.txt
endef

# PLATFORM
# Run-time copy of the kit's Liberty, unpacked for yosys-abc.
$(PLATFORM_LIB)/.unpacked:
	@mkdir -p $(@D)
	@for lib in $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{RVT,LVT,SLVT}_{SS,TT,FF}_nldm_*.lib*; do \
	  name=$$(basename $$lib .gz); \
	  if [[ $$lib == *.gz ]]; then zcat $$lib > $(@D)/$$name; else cp $$lib $(@D)/$$name; fi; \
	done
	@touch $@

# PARTITION STAGES
$(PORT)/stamps/synth.md5: $(PLATFORM_LIB)/.unpacked FORCE
	$(call stamp,flow/synth.tcl $(COMMON) $(PORT_RTL))

$(PORT)/1_synth.v: $(PORT)/stamps/synth.md5
	$(call stage,synth,$@,LEVEL=llr_port RTL_FILES="$(PORT_RTL)" $(YOSYS) -l $(PORT)/logs/1_synth.log -c flow/synth.tcl)

$(PORT)/stamps/scan.md5: $(PORT)/1_synth.v FORCE
	$(call stamp,flow/scan.tcl $(COMMON) $(PORT)/1_synth.v)

$(PORT)/2_scan.odb: $(PORT)/stamps/scan.md5
	$(call stage,scan,$@,LEVEL=llr_port $(OPENROAD) -log $(PORT)/logs/2_scan.log flow/scan.tcl >$(PORT)/logs/2_scan.out)

$(PORT)/stamps/floorplan.md5: $(PORT)/2_scan.odb FORCE
	$(call stamp,flow/port_floorplan.tcl $(COMMON) $(PORT)/2_scan.odb)

$(PORT)/3_floorplan.odb: $(PORT)/stamps/floorplan.md5
	$(call stage,floorplan,$@,LEVEL=llr_port $(OPENROAD) -log $(PORT)/logs/3_floorplan.log flow/port_floorplan.tcl >$(PORT)/logs/3_floorplan.out)

$(PORT)/stamps/pdn.md5: $(PORT)/3_floorplan.odb FORCE
	$(call stamp,flow/port_pdn.tcl $(COMMON) $(PORT)/3_floorplan.odb)

$(PORT)/4_pdn.odb: $(PORT)/stamps/pdn.md5
	$(call stage,pdn,$@,LEVEL=llr_port $(OPENROAD) -log $(PORT)/logs/4_pdn.log flow/port_pdn.tcl >$(PORT)/logs/4_pdn.out)

$(PORT)/stamps/place.md5: $(PORT)/4_pdn.odb FORCE
	$(call stamp,flow/place.tcl $(COMMON) $(PORT_SDC) $(PORT)/4_pdn.odb)

$(PORT)/5_place.odb: $(PORT)/stamps/place.md5
	$(call stage,place,$@,LEVEL=llr_port $(OPENROAD) -log $(PORT)/logs/5_place.log flow/place.tcl >$(PORT)/logs/5_place.out)

port-synth: $(PORT)/1_synth.v
port-scan: $(PORT)/2_scan.odb
port-floorplan: $(PORT)/3_floorplan.odb
port-pdn: $(PORT)/4_pdn.odb
port-place: $(PORT)/5_place.odb

# PARTITION REPORTS
$(PORT)/stamps/report_%.md5: $(PORT)/5_place.odb FORCE
	$(call stamp,flow/port_report.tcl $(COMMON) $(PORT_SDC) $(PORT)/5_place.odb)

$(PORT)/reports/5_place_%.json: $(PORT)/stamps/report_%.md5
	$(call timed,report_$*,$(PORT)/5_place.odb,MODE=$* LEVEL=llr_port $(OPENROAD) -log $(PORT)/logs/5_report_$*.log flow/port_report.tcl >$(PORT)/logs/5_report_$*.out)

$(PORT)/reports/1_synth_cells.rpt: $(PORT)/1_synth.v scripts/count_cells.py
	$(PYTHON) scripts/count_cells.py $(PORT)/reports/1_synth_hier.json --top llr_port --report $@

$(PORT)/llr_port_place.png: $(PORT)/5_place.odb scripts/layout_image.py
	$(PYTHON_EXE) scripts/layout_image.py $(PORT)/5_place.def $@

port-report: $(foreach mode,$(PORT_MODES),$(PORT)/reports/5_place_$(mode).json)
port-cells: $(PORT)/reports/1_synth_cells.rpt
port-image: $(PORT)/llr_port_place.png

port-check: $(PORT)/5_place.odb
	$(PYTHON) scripts/check_floorplan.py --level llr_port --def $(PORT)/5_place.def \
	  --settings $(PORT)/5_place.json --limits signoff/llr_port.limits.toml

port: port-place port-cells port-report port-check port-image

# CHECKS ON BAD INPUTS
# Each flow check and the floorplan check must stop on a broken copy of its input.
# The copies live under build/ only, and the target passes when every one fails.
BAD := $(PORT)/bad

fail-checks: $(PORT)/5_place.odb $(PORT)/2_scan.odb $(PORT)/3_floorplan.odb build/llr_top/views/llr_port.lef
	@rm -rf $(BAD); mkdir -p $(BAD)/sdc $(BAD)/run/reports
	@cp $(PORT)/2_scan.odb $(PORT)/3_floorplan.odb $(PORT)/5_place.odb $(BAD)/run/
	@cp $(PORT)/reports/2_scan.rpt $(BAD)/run/reports/
	@cp sdc/llr_port_*.sdc $(BAD)/sdc/
	@sed -i 's/core_tx_abort}\]/core_tx_abrt}]/' $(BAD)/sdc/llr_port_functional.sdc
	@$(call expect_failure,constraint matching nothing,SDC query matches nothing,\
	  MODE=func_full LEVEL=llr_port BUILD_DIR=$(BAD)/run SDC_DIR=$(BAD)/sdc $(OPENROAD) flow/port_report.tcl)
	@cp sdc/llr_port_functional.sdc $(BAD)/sdc/
	@sed -i '/-max 589/d; s/\[concat $$core_outputs $$core_free\]/$$core_outputs/' $(BAD)/sdc/llr_port_functional.sdc
	@$(call expect_failure,unconstrained endpoint,unconstrained or unclocked,\
	  MODE=func_full LEVEL=llr_port BUILD_DIR=$(BAD)/run SDC_DIR=$(BAD)/sdc $(OPENROAD) flow/port_report.tcl)
	@sed -i '/u_rate_mux.u_status /d' $(BAD)/run/reports/2_scan.rpt
	@$(call expect_failure,unclocked flop missing from the scan report,unconstrained or unclocked,\
	  MODE=scan_shift LEVEL=llr_port BUILD_DIR=$(BAD)/run $(OPENROAD) flow/port_report.tcl)
	@sed 's|^source .*common.tcl.*|source $(CURDIR)/flow/common.tcl|; s|^check_macros$$|read_lef $$platform_dir/lef/fakeram7_256x32.lef\nset stray [odb::dbInst_create $$block [[ord::get_db] findMaster fakeram7_256x32] u_stray_macro]\n$$stray setLocation -4000 2000\n$$stray setPlacementStatus PLACED\ncheck_macros|' \
	  flow/port_floorplan.tcl > $(BAD)/port_floorplan.tcl
	@$(call expect_failure,illegal macro,lies outside the core,\
	  LEVEL=llr_port BUILD_DIR=$(BAD)/run $(OPENROAD) $(BAD)/port_floorplan.tcl)
	@sed 's|^source .*common.tcl.*|source $(CURDIR)/flow/common.tcl|; s|^global_connect$$|global_connect\nodb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] u_late_buffer|' \
	  flow/port_pdn.tcl > $(BAD)/port_pdn.tcl
	@$(call expect_failure,unconnected supply,supply pins unconnected,\
	  LEVEL=llr_port BUILD_DIR=$(BAD)/run $(OPENROAD) $(BAD)/port_pdn.tcl)
	@$(call expect_failure,floorplan and scan targets,FAIL scan chains,\
	  $(PYTHON) scripts/check_floorplan.py --level llr_port --def tests/cases/check_floorplan_bad.def \
	  --settings tests/cases/check_floorplan_bad.json --limits signoff/llr_port.limits.toml \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef)
	@$(call expect_failure,channels between partitions,channel between u_port1 and u_port2,\
	  $(PYTHON) scripts/check_floorplan.py --level llr_top --def tests/cases/check_channels_bad.def \
	  --settings tests/cases/check_channels_bad.json --limits signoff/llr_top.limits.toml \
	  --lef $(TOP_VIEWS)/llr_port.lef --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef)
	@rm -rf $(BAD)/handoff; cp -r tests/cases/handoff $(BAD)/handoff
	@sed -i 's/^core_tx_valid,north/core_tx_valid,south/' $(BAD)/handoff/llr_port/pin_order_core.csv
	@$(call expect_failure,hand-off pin order,core_tx_valid on the south edge,\
	  $(PYTHON) scripts/check_handoff.py --handoff $(BAD)/handoff --check $(BAD)/handoff/check \
	  --port-config signoff/llr_port.toml --modes func_full --corners ss)
	@rm -rf $(BAD)/handoff; cp -r tests/cases/handoff $(BAD)/handoff
	@sed -i 's/^\(u_port2,core_tx_valid,[^,]*,[^,]*,[^,]*\),1000.0/\1,1300.0/' $(BAD)/handoff/check/llr_top_func_full_ss.csv
	@$(call expect_failure,hand-off budget at a partition pin,u_port2/core_tx_valid arrives 750.0 ps,\
	  $(PYTHON) scripts/check_handoff.py --handoff $(BAD)/handoff --check $(BAD)/handoff/check \
	  --port-config signoff/llr_port.toml --modes func_full --corners ss)
	@echo "every check stopped on its bad input"

# Runs a command that must fail with the given message, and shows the lines that say so.
define expect_failure
	echo "== $(1)"; \
	if $(3) > $(BAD)/last.log 2>&1; then echo "the check passed on a bad input"; exit 1; fi; \
	grep -q -e "$(2)" $(BAD)/last.log || { echo "failed without the expected message:"; tail -5 $(BAD)/last.log; exit 1; }; \
	grep -m 4 -e "$(2)" -e "FAIL" -e "Warning: There" $(BAD)/last.log
endef

# CI
# Every step runs, even after one has failed, and CI fails at the end if any did.
# The top's rules add their own steps to CI_TOP_STEPS in flow/top.mk.
CI_TOP_STEPS ?=
CI_STEPS = ci-model-tests ci-top-function ci-port-function port-place port-report ci-port-early $(CI_TOP_STEPS) port-check fail-checks
CI_LOGS := build/ci
CI_JOBS ?= 16

# Steps run side by side under one job server, and each writes its own log,
# which is printed whole when the step ends. A step waits for the steps whose
# files it reads, so that no two steps build one file. The job server limits
# make's own jobs, such as the partition's thirteen views, and not the jobs of
# a sign-off run.
ci:
	@rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS)
	@$(MAKE) --no-print-directory -k -j $(CI_JOBS) $(addprefix ci-step-,$(CI_STEPS))
	@failed=""; \
	echo "== CI steps"; \
	for step in $(CI_STEPS); do \
	  if [ "$$(cat $(CI_LOGS)/$$step.rc 2>/dev/null)" = 0 ]; then verdict=passed; else verdict=failed; failed="$$failed $$step"; fi; \
	  printf '%-18s %-7s %5s s\n' $$step $$verdict "$$(cat $(CI_LOGS)/$$step.time 2>/dev/null)"; \
	done; \
	if [ -n "$$failed" ]; then echo "CI failed in:$$failed"; exit 1; fi; \
	echo "CI passed"

ci-step-%:
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory $* PORT_VIEW_DB=5_place.odb > $(CI_LOGS)/$*.log 2>&1 || status=$$?; \
	echo $$(( $$(date +%s) - start )) > $(CI_LOGS)/$*.time; \
	echo $$status > $(CI_LOGS)/$*.rc; \
	if [ $$status = 0 ]; then verdict=passed; else verdict=failed; fi; \
	{ echo "== CI step $* $$verdict after $$(cat $(CI_LOGS)/$*.time) s"; cat $(CI_LOGS)/$*.log; } | flock $(CI_LOGS)/.print cat

ci-step-port-report ci-step-ci-port-early ci-step-port-check ci-step-fail-checks: ci-step-port-place

CI_FUNCTION ?= lock,design,bench,mutants,coverage
SIGNOFF_JOBS ?= 8

# The partition's two sign-off runs end well before the top's function run and
# top-early, so they take fewer jobs and leave the cores to those two chains.
CI_PORT_JOBS ?= 4

ci-top-function:
	signoff run signoff/llr_top.toml --only $(CI_FUNCTION) -j $(SIGNOFF_JOBS) --out build/signoff/ci_top_function

ci-port-function:
	signoff run signoff/llr_port.toml --only $(CI_FUNCTION) -j $(CI_PORT_JOBS) --out build/signoff/ci_port_function

ci-port-early: $(PORT)/5_place.odb
	signoff run signoff/llr_port.toml --early $(PORT)/5_place.odb -j $(CI_PORT_JOBS) --out build/signoff/ci_port_early

ci-model-tests:
	$(PYTHON) -m pytest -q model/test_llr_model.py tb/test_fifo_depth.py

clean-port:
	rm -rf $(PORT)

FORCE:

-include flow/layout.mk
-include flow/top.mk
-include flow/eco.mk
-include flow/signoff.mk
-include flow/handoff.mk
-include flow/flat.mk
-include flow/sim.mk
-include flow/figures.mk
-include model/model.mk
