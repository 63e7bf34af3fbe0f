PYTHON ?= python3
FIGURES := build/bench_figures

.PHONY: bench-figures bench-figures-fail-check

# FIGURE RUN CONFIGURATION
# The replay monitor is bound into port_replay, and a bench that reaches inside
# the design fails the sign-off design check. The monitor is therefore added to
# a copy of the top's design under build/, and only the bench group runs on it.
$(FIGURES)/llr_top.json: designs/llr_top.json tb/replay_monitor.sv
	@mkdir -p $(@D)
	$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); files = design["bench"]["files"]; \
	  files.insert(files.index("tb/llr_tb.sv") + 1, "tb/replay_monitor.sv"); json.dump(design, open(sys.argv[2], "w"), indent=2)' $< $@

$(FIGURES)/llr_top.toml: signoff/llr_top.toml $(FIGURES)/llr_top.json
	sed 's|^design = .*|design = "$(FIGURES)/llr_top.json"|' $< > $@
	grep -q '^design = "$(FIGURES)/llr_top.json"' $@

# BENCH FIGURES
# The bench records the rescale and replay latency figures but judges neither,
# so the script holds them to the specification's limits.
bench-figures: $(FIGURES)/llr_top.toml
	signoff run $(FIGURES)/llr_top.toml --only bench -j 4 --out build/signoff/bench_figures
	$(PYTHON) scripts/check_bench_figures.py build/signoff/bench_figures/report.json

# CHECK ON BAD INPUTS
# Runs the script on a broken report, which must fail with the given message.
define figures_must_fail
	@echo "== $(1)"
	@if $(PYTHON) scripts/check_bench_figures.py tests/cases/$(2) > $(FIGURES)/$(2).log 2>&1; then \
	  cat $(FIGURES)/$(2).log; echo "the check passed on a bad input"; exit 1; fi
	@grep -q "$(3)" $(FIGURES)/$(2).log || \
	  { cat $(FIGURES)/$(2).log; echo "failed without the expected message"; exit 1; }
	@grep "^FAIL" $(FIGURES)/$(2).log
endef

bench-figures-fail-check:
	@mkdir -p $(FIGURES)
	$(call figures_must_fail,replay latency over the limit,bench_figures_bad.json,FAIL bench_replay_latency_max is 9)
	$(call figures_must_fail,replay count missing,bench_figures_missing.json,FAIL bench_replay_count is missing)
	@echo "the figure check stopped on both bad inputs"
