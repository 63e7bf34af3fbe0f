SIM := build/sim
SIM_PORT_NETLIST ?= $(PORT_ECO)/6_final.v
SIM_TOP_NETLIST ?= $(TOP_ECO)/6_final.v
SIM_MUX_NETLIST ?= $(SIM_PORT_NETLIST)
SIM_TIMEOUT ?= 1500

KIT_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_SRAMS := tb/sram_model_256x256.sv tb/sram_model_256x32.sv
ICARUS := iverilog -g2012
VERILATOR = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS)

.PHONY: sim sim-reset sim-mux-pulse sim-mux-pulse-stress sim-mux-sdf sim-scan-port sim-scan-top sim-fail-checks isunknown-probe

sim: sim-reset sim-mux-pulse sim-mux-pulse-stress sim-mux-sdf sim-scan-port sim-scan-top

# The netlists are read as they stand and never named as prerequisites, so
# that a check never starts the flow. A missing netlist fails the check.
define need_netlists
	for netlist in $(1); do \
	  [ -f $$netlist ] || { echo "FAIL: no netlist $$netlist"; exit 1; }; \
	done
endef

# CELL MODELS
# The kit ships four-state models for RVT only. The LVT and SLVT cells have the
# same functions, so the models are repeated under their names.
$(SIM)/cells/asap7_cells.v:
	@mkdir -p $(@D)
	for flavor in R L SL; do \
	  for group in INVBUF SIMPLE AO OA SEQ; do \
	    sed -E "s/^(module [A-Za-z0-9]+_ASAP7_75t)_R\b/\1_$$flavor/" $(KIT_MODELS)/asap7sc7p5t_$${group}_RVT_TT_*.v; \
	  done; \
	done > $@.tmp
	mv $@.tmp $@

# Filler and tap cells of the routed netlists have no function, and the kit
# gives them empty models for RVT only.
$(SIM)/cells/asap7_empty_cells.v:
	@mkdir -p $(@D)
	for flavor in R L SL; do \
	  sed -E "s/^(module [A-Za-z0-9]+_ASAP7_75t)_R\b/\1_$$flavor/" $(KIT_MODELS)/empty.v; \
	done > $@.tmp
	mv $@.tmp $@

# Verilator reads no UDP tables, so the scan flush uses two-state models that
# Yosys writes from the Liberty functions, and an own clock gate model.
$(SIM)/cells/asap7_liberty_cells.v: build/platform/lib/.unpacked
	@mkdir -p $(@D)
	yosys -q -p "$(foreach lib,$(sort $(wildcard build/platform/lib/asap7sc7p5t_*_SS_*.lib)),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.tmp"
	mv $@.tmp $@

# RESET
sim-reset: $(SIM)/cells/asap7_cells.v $(SIM)/cells/asap7_empty_cells.v
	@$(call need_netlists,$(SIM_TOP_NETLIST) $(SIM_PORT_NETLIST))
	@mkdir -p $(SIM)/reset
	$(ICARUS) -o $(SIM)/reset/reset_xcheck.vvp -s reset_xcheck_tb tb/reset_xcheck_tb.sv \
	  $(SIM_TOP_NETLIST) $(SIM_PORT_NETLIST) $(SIM_SRAMS) $(SIM)/cells/asap7_cells.v $(SIM)/cells/asap7_empty_cells.v \
	  > $(SIM)/reset/compile.log 2>&1 || { cat $(SIM)/reset/compile.log; exit 1; }
	@echo "netlists: $(SIM_TOP_NETLIST) $(SIM_PORT_NETLIST)" > $(SIM)/reset/reset_xcheck.rpt
	@status=0; timeout $(SIM_TIMEOUT) vvp -n $(SIM)/reset/reset_xcheck.vvp +report=$(SIM)/reset/reset_xcheck.rpt \
	  > $(SIM)/reset/reset_xcheck.log 2>&1 || status=$$?; \
	cat $(SIM)/reset/reset_xcheck.rpt; grep "RESET XCHECK" $(SIM)/reset/reset_xcheck.log || tail -3 $(SIM)/reset/reset_xcheck.log; \
	grep -q "RESET XCHECK PASS" $(SIM)/reset/reset_xcheck.log && [ $$status -eq 0 ]

# RATE MUX PULSE WIDTH
# The mux is simulated as its cells in the partition netlist. Clock skews of
# 50 ps either way stand for the unequal wiring from the two clock pins.
MUX_PORTS := --input clk_full=clk_pf --input clk_half=clk_ph --input rst_n=rst_core_n --input sel_half=core_clk_half \
	--output clk_out=u_clock_reset.u_rate_mux.u_merge/Y --output is_half=u_clock_reset.u_rate_mux.u_status/QN
MUX_HEADER := "   skew  rapid  switches  pulses  shortest high  shortest low  distortion  under limit  unknown  unsettled"

# Arguments: mux cells, report, runs as skew:rapid.
define mux_runs
	@$(call need_netlists,$(SIM_MUX_NETLIST))
	@mkdir -p $(SIM)/mux_pulse
	python3 scripts/extract_cells.py $(SIM_MUX_NETLIST) --top llr_port --prefix u_clock_reset.u_rate_mux. \
	  --module clock_rate_mux $(MUX_PORTS) -o $(1)
	$(ICARUS) -o $(1:.v=.vvp) -s rate_mux_pulse_tb tb/rate_mux_pulse_tb.sv $(1) $(SIM)/cells/asap7_cells.v \
	  > $(SIM)/mux_pulse/compile.log 2>&1 || { cat $(SIM)/mux_pulse/compile.log; exit 1; }
	@echo "netlist: $(SIM_MUX_NETLIST)" > $(2); echo $(MUX_HEADER) >> $(2); \
	failed=0; \
	for run in $(3); do \
	  skew=$${run%:*}; rapid=$${run#*:}; \
	  timeout $(SIM_TIMEOUT) vvp -n $(1:.v=.vvp) +skew_ps=$$skew +rapid=$$rapid +report=$(2) \
	    > $(SIM)/mux_pulse/run.log 2>&1 || failed=1; \
	  grep -v -e finish -e "^FATAL" -e "^ *Time:" $(SIM)/mux_pulse/run.log || true; \
	done; \
	cat $(2); [ $$failed -eq 0 ]
endef

sim-mux-pulse: $(SIM)/cells/asap7_cells.v
	$(call mux_runs,$(SIM)/mux_pulse/clock_rate_mux_cells.v,$(SIM)/mux_pulse/rate_mux_pulse.rpt,0:1 50:0 -50:0)

# Select changes faster than a switch completes, with skew.
sim-mux-pulse-stress: $(SIM)/cells/asap7_cells.v
	$(call mux_runs,$(SIM)/mux_pulse/stress_cells.v,$(SIM)/mux_pulse/rate_mux_stress.rpt,50:1 -50:1)

# Delays from the routed partition's extracted parasitics, one corner a
# session. The mux's cells are cut out of the netlist with their input
# buffers, and the SDF is cut down to the same cells. Skews cover the offset
# between clk_ph and clk_pf at the pins that the interface allows.
SIM_MUX_SPEF ?= $(SIM_MUX_NETLIST:.v=.spef)
MUX_SDF_SKEWS := -50 -25 0 25 50
MUX_SDF := $(SIM)/mux_sdf

$(SIM)/cells/asap7_cells_ps.v: $(SIM)/cells/asap7_cells.v
	sed 's|`timescale 1ns/10ps|`timescale 1ns/1ps|' $< > $@

sim-mux-sdf: $(SIM)/cells/asap7_cells_ps.v build/platform/lib/.unpacked
	@$(call need_netlists,$(SIM_MUX_NETLIST) $(SIM_MUX_SPEF))
	@rm -rf $(MUX_SDF); mkdir -p $(MUX_SDF)
	python3 scripts/extract_cells.py $(SIM_MUX_NETLIST) --top llr_port --prefix u_clock_reset.u_rate_mux. \
	  --module clock_rate_mux $(MUX_PORTS) -o $(MUX_SDF)/mux_cells.v
	@echo "netlist: $(SIM_MUX_NETLIST), parasitics: $(SIM_MUX_SPEF)" > $(MUX_SDF)/rate_mux_sdf.rpt; \
	failed=0; \
	for corner in ss tt ff; do \
	  LEVEL=llr_port SDF_CORNER=$$corner SDF_NETLIST=$(SIM_MUX_NETLIST) SDF_SPEF=$(SIM_MUX_SPEF) \
	    SDF_OUT=$(MUX_SDF)/llr_port_$$corner.sdf timeout $(SIM_TIMEOUT) sta -no_init -no_splash -threads $(THREADS) -exit \
	    flow/mux_sdf.tcl > $(MUX_SDF)/sdf_$$corner.log 2>&1 || { tail -5 $(MUX_SDF)/sdf_$$corner.log; exit 1; }; \
	  python3 scripts/sdf_subset.py $(MUX_SDF)/llr_port_$$corner.sdf $(MUX_SDF)/mux_cells.v --design clock_rate_mux \
	    --port clk_full=clk_pf --port clk_half=clk_ph --port rst_n=rst_core_n --port sel_half=core_clk_half \
	    -o $(MUX_SDF)/mux_$$corner.sdf --netlist-out $(MUX_SDF)/mux_plain.v || exit 1; \
	  $(ICARUS) -gspecify -ginterconnect -o $(MUX_SDF)/mux.vvp -s rate_mux_pulse_tb tb/rate_mux_pulse_tb.sv \
	    $(MUX_SDF)/mux_plain.v $(SIM)/cells/asap7_cells_ps.v > $(MUX_SDF)/compile.log 2>&1 \
	    || { grep -v -e "Timing checks" -e ifnone $(MUX_SDF)/compile.log; exit 1; }; \
	  echo "corner $$corner" >> $(MUX_SDF)/rate_mux_sdf.rpt; echo $(MUX_HEADER) >> $(MUX_SDF)/rate_mux_sdf.rpt; \
	  for rapid in 0 1; do \
	    for skew in $(MUX_SDF_SKEWS); do \
	      timeout $(SIM_TIMEOUT) vvp -n $(MUX_SDF)/mux.vvp +sdf=$(MUX_SDF)/mux_$$corner.sdf +skew_ps=$$skew +rapid=$$rapid \
	        +report=$(MUX_SDF)/rate_mux_sdf.rpt > $(MUX_SDF)/run.log 2>&1 || failed=1; \
	      if grep -q "SDF ERROR" $(MUX_SDF)/run.log; then grep -m 3 "SDF ERROR" $(MUX_SDF)/run.log; failed=1; fi; \
	      grep -q -e "MUX PULSE PASS" -e "MUX PULSE FAIL" $(MUX_SDF)/run.log || failed=1; \
	      grep -v -e finish -e "^FATAL" -e "^ *Time:" -e "SDF WARNING" $(MUX_SDF)/run.log | sed "s/^/$$corner: /" || true; \
	    done; \
	  done; \
	done; \
	cat $(MUX_SDF)/rate_mux_sdf.rpt; [ $$failed -eq 0 ]

# SCAN FLUSH
# Chains are traced in the netlist, then every chain shifts at once and each
# scan output must give the pattern back after the traced number of cycles.
SCAN_MODELS = tb/scan_icg_model.sv $(SIM_SRAMS) $(SIM)/cells/asap7_liberty_cells.v $(SIM)/cells/asap7_empty_cells.v

# Arguments: level, chains, netlists, define for the top.
define scan_flush
	@$(call need_netlists,$(3))
	@mkdir -p $(SIM)/scan_$(1)
	@echo "netlists: $(3)" > $(SIM)/scan_$(1)/scan_flush.rpt
	python3 scripts/scan_chains.py $(3) --top llr_$(1) --chains $(2) --table $(SIM)/scan_$(1)/chains.txt \
	  --order $(SIM)/scan_$(1)/chain_order.txt --report $(SIM)/scan_$(1)/chains.rpt > /dev/null \
	  || { cat $(SIM)/scan_$(1)/chains.rpt 2>/dev/null; exit 1; }
	@cat $(SIM)/scan_$(1)/chains.rpt >> $(SIM)/scan_$(1)/scan_flush.rpt
	timeout $(SIM_TIMEOUT) $(VERILATOR) $(4) --top-module scan_flush_tb -Mdir $(SIM)/scan_$(1)/obj -o scan_flush \
	  tb/scan_flush_tb.sv $(3) $(SCAN_MODELS) > $(SIM)/scan_$(1)/verilate.log 2>&1 \
	  || { tail -20 $(SIM)/scan_$(1)/verilate.log; exit 1; }
	@echo >> $(SIM)/scan_$(1)/scan_flush.rpt
	@status=0; timeout $(SIM_TIMEOUT) $(SIM)/scan_$(1)/obj/scan_flush +chains=$(SIM)/scan_$(1)/chains.txt \
	  +report=$(SIM)/scan_$(1)/scan_flush.rpt $(SCAN_PLUSARGS) > $(SIM)/scan_$(1)/scan_flush.log 2>&1 || status=$$?; \
	cat $(SIM)/scan_$(1)/scan_flush.rpt; grep -e "SCAN FLUSH" -e "SHIFT ENABLE" $(SIM)/scan_$(1)/scan_flush.log || tail -3 $(SIM)/scan_$(1)/scan_flush.log; \
	grep -q "SCAN FLUSH PASS" $(SIM)/scan_$(1)/scan_flush.log && [ $$status -eq 0 ]
endef

sim-scan-port: $(SIM)/cells/asap7_liberty_cells.v $(SIM)/cells/asap7_empty_cells.v
	$(call scan_flush,port,8,$(SIM_PORT_NETLIST),)

sim-scan-top: $(SIM)/cells/asap7_liberty_cells.v $(SIM)/cells/asap7_empty_cells.v
	$(call scan_flush,top,43,$(SIM_TOP_NETLIST) $(SIM_PORT_NETLIST),-DSCAN_TOP)

# ICARUS PROBE
# Prints how Icarus Verilog judges $isunknown in the forms that the project's
# Icarus benches use, and in a form that it was seen to get wrong
# (tests/probes/icarus_isunknown.sv). It judges nothing.
isunknown-probe:
	@mkdir -p $(SIM)/probe
	$(ICARUS) -s isunknown_probe -o $(SIM)/probe/isunknown.vvp tests/probes/icarus_isunknown.sv
	$(ICARUS) -s isunknown_probe_fault -o $(SIM)/probe/isunknown_fault.vvp tests/probes/icarus_isunknown.sv
	@iverilog -V 2>&1 | sed -n 1p
	@vvp -n $(SIM)/probe/isunknown.vvp | grep -v '\$$finish'
	@vvp -n $(SIM)/probe/isunknown_fault.vvp | grep -v '\$$finish'

# CHECKS ON BAD INPUTS
# Broken copies live under build/sim/bad, and the target passes when every
# check stops on its copy.
BAD_SIM := $(SIM)/bad

define sim_expect_failure
	echo "== $(1)"; \
	if $(3) > $(BAD_SIM)/last.log 2>&1; then echo "the check passed on a bad input"; exit 1; fi; \
	grep -q -e "$(2)" $(BAD_SIM)/last.log || { echo "failed without the expected message:"; tail -5 $(BAD_SIM)/last.log; exit 1; }; \
	grep -m 3 -e "$(2)" $(BAD_SIM)/last.log
endef

sim-fail-checks: $(SIM)/cells/asap7_cells.v $(SIM)/cells/asap7_liberty_cells.v
	@$(call need_netlists,$(SIM_PORT_NETLIST) $(SIM_TOP_NETLIST))
	@rm -rf $(BAD_SIM); mkdir -p $(BAD_SIM)
	@python3 scripts/netlist_fault.py $(SIM_PORT_NETLIST) -o $(BAD_SIM)/unknown_valid.v --unknown-d 'u_tx_link.pcs_tx_valid$$'
	@$(call sim_expect_failure,transmit valid register without a known input,^pcs0_tx_valid ,\
	  $(MAKE) --no-print-directory sim-reset SIM=$(BAD_SIM)/run SIM_PORT_NETLIST=$(BAD_SIM)/unknown_valid.v)
	@python3 scripts/netlist_fault.py $(SIM_PORT_NETLIST) -o $(BAD_SIM)/unknown_data.v --unknown-d 'u_tx_link.pcs_tx_data[100]'
	@$(call sim_expect_failure,transmit data register without a known input,^pcs0_tx_data under valid ,\
	  $(MAKE) --no-print-directory sim-reset SIM=$(BAD_SIM)/run SIM_PORT_NETLIST=$(BAD_SIM)/unknown_data.v)
	@$(ICARUS) -o $(BAD_SIM)/and_or.vvp -s rate_mux_pulse_tb tb/rate_mux_pulse_tb.sv tests/cases/rate_mux_and_or.v \
	  $(SIM)/cells/asap7_cells.v > $(BAD_SIM)/compile.log 2>&1 || { cat $(BAD_SIM)/compile.log; exit 1; }
	@$(call sim_expect_failure,rate mux without synchronization,MUX PULSE FAIL,\
	  vvp -n $(BAD_SIM)/and_or.vvp +rapid=0 +report=$(BAD_SIM)/and_or.rpt)
	@$(ICARUS) -o $(BAD_SIM)/no_hold.vvp -s rate_mux_pulse_tb tb/rate_mux_pulse_tb.sv tests/cases/rate_mux_no_hold.v \
	  $(SIM)/cells/asap7_cells.v > $(BAD_SIM)/compile.log 2>&1 || { cat $(BAD_SIM)/compile.log; exit 1; }
	@$(call sim_expect_failure,rate mux that does not hold its select during a switch,MUX PULSE FAIL,\
	  vvp -n $(BAD_SIM)/no_hold.vvp +skew_ps=-50 +rapid=1 +report=$(BAD_SIM)/no_hold.rpt)
	@[ -f $(MUX_SDF)/mux.vvp ] && [ -f $(MUX_SDF)/mux_ss.sdf ] || { echo "FAIL: run sim-mux-sdf first"; exit 1; }
	@sed '/INSTANCE u_clock_reset_u_rate_mux_u_half_enable)/,/^  )/s/(IOPATH CLK QN ([0-9.]*) ([0-9.]*))/(IOPATH CLK QN (1.400000) (1.400000))/' \
	  $(MUX_SDF)/mux_ss.sdf > $(BAD_SIM)/late_enable.sdf
	@! cmp -s $(MUX_SDF)/mux_ss.sdf $(BAD_SIM)/late_enable.sdf || { echo "FAIL: the late enable was not written"; exit 1; }
	@$(call sim_expect_failure,half-rate enable that changes while its clock is high,MUX PULSE FAIL,\
	  vvp -n $(MUX_SDF)/mux.vvp +sdf=$(BAD_SIM)/late_enable.sdf +rapid=0 +report=$(BAD_SIM)/late_enable.rpt)
	@python3 scripts/scan_chains.py $(SIM_PORT_NETLIST) --top llr_port --chains 8 --table $(BAD_SIM)/chains.txt \
	  --order $(BAD_SIM)/chain_order.txt --report $(BAD_SIM)/chains.rpt > /dev/null
	@python3 scripts/netlist_fault.py $(SIM_PORT_NETLIST) -o $(BAD_SIM)/swapped_si.v --swap-si \
	  "$$(awk '$$1 == 0 && $$2 == 100 {print $$4}' $(BAD_SIM)/chain_order.txt)" \
	  "$$(awk '$$1 == 3 && $$2 == 100 {print $$4}' $(BAD_SIM)/chain_order.txt)"
	@$(call sim_expect_failure,scan inputs of two flops swapped,FAIL scan chains,\
	  python3 scripts/scan_chains.py $(BAD_SIM)/swapped_si.v --top llr_port --chains 8 \
	  --table $(BAD_SIM)/swapped_chains.txt --order $(BAD_SIM)/swapped_order.txt --report $(BAD_SIM)/swapped.rpt)
	@python3 scripts/netlist_fault.py $(SIM_PORT_NETLIST) -o $(BAD_SIM)/tied_se.v \
	  --tie-se "$$(awk '$$1 == 2 && $$2 == 500 {print $$4}' $(BAD_SIM)/chain_order.txt)"
	@$(call sim_expect_failure,scan enable of one flop tied low,SCAN FLUSH FAIL,\
	  $(MAKE) --no-print-directory sim-scan-port SIM=$(BAD_SIM)/run SIM_PORT_NETLIST=$(BAD_SIM)/tied_se.v)
	@$(call sim_expect_failure,scan enable low at one shift edge,SHIFT ENABLE FAIL,\
	  $(MAKE) --no-print-directory sim-scan-port SIM=$(BAD_SIM)/run SCAN_PLUSARGS=+scan_en_low_cycle=20)
	@echo "every simulation check stopped on its bad input"
