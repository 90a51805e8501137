# The project's own sign-off checks (scripts/), each with its self-test on
# the cases of tests/cases (make signoff-scripts-selftest)
#
# The checks read what a whole sign-off run leaves under
# build/signoff/NAME_full. CHECKS_TOP=placed takes a DEF of the top's layout
# (TOP_PLACED_DEF) and a netlist written from it instead, without
# parasitics, as a stand-in until the top is routed.

STA ?= sta
CHECKS := $(BUILD)/checks
CHECKS_TOP ?= final
CHECKS_THREADS ?= 2
SIGNOFF_OUT := $(BUILD)/signoff
KIT_CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell

GATHER_FINAL_NETLIST := $(SIGNOFF_OUT)/lvx_gather_full/layout/final.v
GATHER_FINAL_DEF := $(SIGNOFF_OUT)/lvx_gather_full/layout/final.def
TOP_PLACED_DEF ?= $(TOP_LAYOUT)/9_dpl.def
ifeq ($(CHECKS_TOP),placed)
TOP_CHECK_NETLIST := $(CHECKS)/placed/$(notdir $(basename $(TOP_PLACED_DEF))).v
TOP_CHECK_DEF := $(TOP_PLACED_DEF)
TOP_CHECK_SPEF := none
TOP_CHECK_INPUTS := $(TOP_CHECK_NETLIST)
else
TOP_CHECK_NETLIST := $(SIGNOFF_OUT)/lvx_top_full/layout/final.v
TOP_CHECK_DEF := $(SIGNOFF_OUT)/lvx_top_full/layout/final.def
TOP_CHECK_SPEF :=
TOP_CHECK_INPUTS :=
endif

.PHONY: signoff-scripts signoff-scripts-selftest flat-timing clock-flat slvt-share ir-top ir-split \
  floorplan-figures scan-chains xcheck xcheck-netlist xcheck-selftest static-check runs-rate

SIGNOFF_SCRIPTS := flat-timing clock-flat slvt-share ir-top ir-split floorplan-figures scan-chains xcheck xcheck-netlist runs-rate

# Every check runs, and the target fails if any one failed
signoff-scripts: $(TOP_CHECK_INPUTS)
	@mkdir -p $(CHECKS)
	@echo "inputs:"; for file in $(TOP_CHECK_DEF) $(TOP_CHECK_NETLIST) $(GATHER_FINAL_NETLIST) $(GATHER_FINAL_DEF); do \
	  [ -f $$file ] && echo "  $$(md5sum < $$file | cut -c1-12) $$file" || echo "  missing $$file"; done
	@failed=""; \
	for check in $(SIGNOFF_SCRIPTS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-scripts: failed:$$failed"; exit 1; fi; \
	echo "signoff-scripts: all passed"

# Netlist of the placed top, for the stand-in
$(CHECKS)/placed/%.v: $(TOP_PLACED_DEF)
	@mkdir -p $(@D)
	@( echo "read_lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef"; \
	  for vt in R L SL; do echo "read_lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$${vt}_1x_220121a.lef"; done; \
	  for macro in fakeram_256x128 fakeregfile_128x64; do echo "read_lef $(PLATFORM_DIR)/lef/$$macro.lef"; done; \
	  echo "read_lef $(BLOCK_DIR)/lvx_gather.lef"; echo "read_def $<"; echo "write_verilog $@" ) > $(@D)/$*.tcl
	@$(OPENROAD) -no_init -no_splash -exit $(@D)/$*.tcl > $(@D)/$*.log 2>&1 || { tail -5 $(@D)/$*.log; exit 1; }

# Flat timing and clock in sta, one session a mode and corner
flat_env = LVX_CHECKS_OUT=$(CHECKS) LVX_TOP_NETLIST=$(1) $(if $(2),LVX_TOP_SPEF=$(2)) LVX_MODE=$(3) LVX_CORNER=$(4)
flat_run = $(call flat_env,$(1),$(2),$(3),$(4)) $(STA) -no_init -no_splash -threads $(CHECKS_THREADS) -exit $(5)

define flat_session
.PHONY: flat-timing-$(1)-$(2)
flat-timing-$(1)-$(2): $(TOP_CHECK_INPUTS)
	@mkdir -p $(CHECKS)/flat
	@$$(call flat_run,$(TOP_CHECK_NETLIST),$(TOP_CHECK_SPEF),$(1),$(2),scripts/flat_timing) > $(CHECKS)/flat/$(1)_$(2).log 2>&1; \
	  status=$$$$?; grep -v '^Warning' $(CHECKS)/flat/$(1)_$(2).log | grep -v '^$$$$'; exit $$$$status
endef
$(foreach mode,func shift,$(foreach corner,SS FF,$(eval $(call flat_session,$(mode),$(corner)))))

flat-timing:
	@failed=0; \
	for session in func-SS func-FF shift-SS shift-FF; do \
	  $(MAKE) --no-print-directory flat-timing-$$session || failed=$$((failed + 1)); \
	done; \
	exit $$failed

clock-flat: $(TOP_CHECK_INPUTS)
	@mkdir -p $(CHECKS)/flat
	@$(call flat_run,$(TOP_CHECK_NETLIST),$(TOP_CHECK_SPEF),func,SS,scripts/clock_flat) > $(CHECKS)/flat/clock.log 2>&1; \
	  status=$$?; grep -v '^Warning' $(CHECKS)/flat/clock.log; exit $$status

# Netlists, reports and DEFs of both levels
# The runs job of the sign-off's bench run, against the interface's floor
runs-rate:
	@python3 scripts/runs_rate $(SIGNOFF_OUT)/lvx_top_full/bench/run.test=rates.log

slvt-share: $(TOP_CHECK_INPUTS)
	@python3 scripts/slvt_share lvx_gather=$(GATHER_FINAL_NETLIST) lvx_top=$(TOP_CHECK_NETLIST)

# The top's drop with each partition's current at its own pins, which
# sign-off's analysis puts on one node, at an input activity that gives the
# top's cells more power than the workload does
IR_TOP_ACTIVITY ?= 0.15
ir_top_run = LVX_DEF=$(TOP_CHECK_DEF) PLATFORM_DIR=$(PLATFORM_DIR) LVX_BLOCK_DIR=$(GATHER_VIEWS) \
  LVX_SDC=sdc/lvx_top.func.sdc LVX_ACTIVITY=$(IR_TOP_ACTIVITY) LVX_LIMIT_PCT=0.8 LVX_OUT=$(CHECKS)/$(1) \
  LVX_PARTITION_MW=$(2) LVX_MACRO_MW="$(macro_mw)" $(OPENROAD) -no_init -no_splash -exit scripts/ir_top
macro_mw := $(shell python3 -c "import tomllib; print(' '.join(f'{k} {v}' for k, v in tomllib.load(open('signoff/lvx_top.limits.toml', 'rb'))['power']['macro_mw'].items()))")
partition_mw = $$(python3 -c "import json; print(json.load(open('$(SIGNOFF_OUT)/lvx_gather_full/report.json'))['figures']['power_mw'])")

ir-top: $(TOP_CHECK_INPUTS)
	@mkdir -p $(CHECKS)/ir_top
	@$(call ir_top_run,ir_top,$(partition_mw)) > $(CHECKS)/ir_top/ir_top.log 2>&1; status=$$?; \
	  grep -E "power|memories|drop|pins|FAIL|ir_top:" $(CHECKS)/ir_top/ir_top.log | grep -v '^\[\|Worstcase\|Average\|Percentage'; exit $$status

ir-split: ir-top
	@python3 scripts/ir_split lvx_gather=$(SIGNOFF_OUT)/lvx_gather_full/report.json \
	  lvx_top=$(CHECKS)/ir_top/ir_top.txt

figures_run = LVX_LEVEL=$(1) LVX_DEF=$(2) PLATFORM_DIR=$(PLATFORM_DIR) LVX_GATHER_LEF=$(GATHER_VIEWS)/lvx_gather.lef \
  $(OPENROAD) -no_init -no_splash -exit scripts/floorplan_figures

floorplan-figures:
	@mkdir -p $(CHECKS)/floorplan
	@failed=0; \
	for level in lvx_gather lvx_top; do \
	  def=$$([ $$level = lvx_gather ] && echo $(GATHER_FINAL_DEF) || echo $(TOP_CHECK_DEF)); \
	  $(call figures_run,$$level,$$def) > $(CHECKS)/floorplan/$$level.log 2>&1 || failed=$$((failed + 1)); \
	  grep -v '^\[INFO\|^\[WARNING' $(CHECKS)/floorplan/$$level.log; \
	done; \
	exit $$failed

# Chains of both levels; the top's chain 11 holds the reg_clk flops alone
scan-chains: $(TOP_CHECK_INPUTS)
	@failed=0; \
	echo "lvx_gather: $(GATHER_FINAL_NETLIST)"; \
	python3 scripts/scan_chains.py $(GATHER_FINAL_NETLIST) --clock clk || failed=$$((failed + 1)); \
	echo "lvx_top: $(TOP_CHECK_NETLIST)"; \
	python3 scripts/scan_chains.py $(TOP_CHECK_NETLIST) --clock clk --clock reg_clk=11 || failed=$$((failed + 1)); \
	exit $$failed

# Four-state reset check of the RTL, with the kit's model of the clock gate.
# The simulator reads the paths in a file list from its working folder, so
# it runs in the folder of the tree it checks.
XCHECK_CELLS := $(abspath $(KIT_CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v)
xcheck_sim = (cd $(1) && $(POPPY) sim -f rtl/files.f -f rtl/models.f -v $(XCHECK_CELLS) +incdir+tb tb/lvx_xcheck_tb.sv \
  --top lvx_xcheck_tb --seed 1 --threads 2 --build-threads 2)

xcheck:
	@mkdir -p $(CHECKS)/xcheck
	@$(call xcheck_sim,.) > $(CHECKS)/xcheck/xcheck.log 2>&1; status=$$?; \
	  grep -E 'XCHECK|error|Error' $(CHECKS)/xcheck/xcheck.log | head -20; \
	  [ $$status -eq 0 ] && grep -q '^XCHECK PASS' $(CHECKS)/xcheck/xcheck.log

# Static selects across a START (sdc/lvx_top.func.sdc, section Static
# selects): the run without injection, then unknown and inverted values in
# the cycle of each START, each of which must end clean with the same trace
# hash. The same injection one cycle later is the check's bad input and must
# fail. $(1) the tree to run, $(2) its defines, $(3) the log folder
static_sim = (cd $(1) && $(POPPY) sim -f rtl/files.f -f rtl/models.f -v $(XCHECK_CELLS) $(2) +incdir+tb tb/lvx_static_tb.sv \
  --top lvx_static_tb --seed 1 --threads 2 --build-threads 2 $(3))
define static_runs
	@mkdir -p $(3)
	@failed=0; \
	for run in none:0 x:0 flip:0 x:1; do \
	  inject=$${run%:*}; late=$${run#*:}; log=$(3)/$${inject}_$${late}.log; \
	  $(call static_sim,$(1),$(2),+inject=$$inject +late=$$late) > $$log 2>&1; status=$$?; \
	  line=$$(grep -m1 '^STATIC inject' $$log); hash=$$(printf '%s' "$$line" | grep -o 'hash [0-9a-f]*'); \
	  clean=$$([ $$status -eq 0 ] && grep -q '^STATIC RUN CLEAN' $$log && echo 1 || echo 0); \
	  if [ $$late = 0 ] && [ -z "$$hash" ]; then echo "FAIL $$inject at START: no trace in $$log"; failed=1; \
	  elif [ $$late = 0 ] && [ $$inject = none ]; then reference=$$hash; \
	    if [ $$clean = 1 ]; then echo "pass no injection: $$line"; else echo "FAIL no injection: $$line"; failed=1; fi; \
	  elif [ $$late = 0 ]; then \
	    if [ $$clean = 1 ] && [ "$$hash" = "$$reference" ]; then echo "pass $$inject at START: the same trace"; \
	    else echo "FAIL $$inject at START: $$line"; grep -m3 'unknown output\|not taken\|no reg_ack' $$log; failed=1; fi; \
	  elif [ $$clean = 0 ] || [ "$$hash" != "$$reference" ]; then echo "pass $$inject one cycle after START fails, as it must"; \
	  else echo "FAIL $$inject one cycle after START passed: the bench shows no use of the selects"; failed=1; fi; \
	done; exit $$failed
endef

static-check:
	$(call static_runs,.,,$(CHECKS)/static)

# The same bench on the synthesized top with the partition's RTL. An
# unknown that the RTL's if statements resolve can stay unknown in gates.
XCHECK_NETLIST ?= $(BUILD)/lvx_top/synth/lvx_top.v
XCHECK_GATES := $(CHECKS)/xcheck_netlist
XCHECK_GATHER_RTL := lvx_pkg lvx_icg lvx_rf_128x64 lvx_gather_load lvx_gather_valid lvx_gather_select lvx_gather_xbar lvx_gather

xcheck-netlist: $(XCHECK_NETLIST)
	@mkdir -p $(XCHECK_GATES)
	@python3 scripts/cell_models.py $(PLATFORM_DIR)/verilog/stdcell $(XCHECK_GATES)/cells > /dev/null
	@(cat $(XCHECK_GATES)/cells/cells.f; printf 'rtl/%s.sv\n' $(XCHECK_GATHER_RTL); \
	  printf '%s\n' rtl/models/fakeram_256x128.sv rtl/models/fakeregfile_128x64.sv $(XCHECK_NETLIST) tb/lvx_xcheck_tb.sv) \
	  > $(XCHECK_GATES)/files.f
	@echo "netlist: $(XCHECK_NETLIST)"
	@$(POPPY) sim -f $(XCHECK_GATES)/files.f +incdir+tb --top lvx_xcheck_tb -nospecify --seed 1 --threads 2 --build-threads 2 \
	  > $(XCHECK_GATES)/xcheck.log 2>&1; status=$$?; \
	  grep -E 'XCHECK|error|Error' $(XCHECK_GATES)/xcheck.log | head -20; \
	  [ $$status -eq 0 ] && grep -q '^XCHECK PASS' $(XCHECK_GATES)/xcheck.log

# The same bench on a copy of the RTL with one control flop's reset removed
# must report an unknown output, and not merely fail to build. While the
# clean RTL has unknown outputs of its own, the copy must show more of them.
XCHECK_BAD := $(CHECKS)/xcheck_bad
unknown_bits = grep -m1 '^XCHECK unknown control output' $(1) | awk '{print $$NF}' | tr -cd 'xX' | wc -c

xcheck-selftest:
	@rm -rf $(XCHECK_BAD) && mkdir -p $(XCHECK_BAD)
	@cp -r rtl tb $(XCHECK_BAD)/
	@patch -d $(XCHECK_BAD) -p1 --quiet < tests/cases/xcheck_bad.patch
	@sed -i 's#^rtl/#$(abspath $(XCHECK_BAD))/rtl/#' $(XCHECK_BAD)/rtl/files.f $(XCHECK_BAD)/rtl/models.f
	@if $(call xcheck_sim,$(XCHECK_BAD)) > $(XCHECK_BAD)/xcheck.log 2>&1; then \
	  echo "FAIL the RTL without the beat counter's reset passed"; exit 1; fi
	@grep -q '^XCHECK unknown control output' $(XCHECK_BAD)/xcheck.log \
	  || { tail -5 $(XCHECK_BAD)/xcheck.log; echo "FAIL the patched RTL failed without an unknown output"; exit 1; }
	@$(call xcheck_sim,.) > $(XCHECK_BAD)/clean.log 2>&1; \
	  grep -q '^XCHECK [0-9]* samples' $(XCHECK_BAD)/clean.log || { tail -5 $(XCHECK_BAD)/clean.log; echo "FAIL the clean RTL did not run"; exit 1; }; \
	  clean=$$($(call unknown_bits,$(XCHECK_BAD)/clean.log)); bad=$$($(call unknown_bits,$(XCHECK_BAD)/xcheck.log)); \
	  if [ $$bad -le $$clean ]; then echo "FAIL the patched RTL shows $$bad unknown bits, the clean one $$clean"; exit 1; fi; \
	  echo "pass: xcheck_bad.patch fails the check with $$bad unknown bits against $$clean: $$(grep -m1 '^XCHECK unknown' $(XCHECK_BAD)/xcheck.log)"

# Self-test: each check on the cases of make_check_cases.py. The committed
# cases must equal the generator's, every bad case must fail on the figure
# it breaks, and the good stand-ins must pass.
CHECK_CASES := $(CHECKS)/cases
CHECK_CASES_COMMITTED := ir_report_open.json ir_report_high.json ir_report_low.json floorplan_top_bad.def xcheck_bad.patch
FLOOR_BAD_MISSES := outline width/height|channel P2-P3 um|pins off their edge

signoff-scripts-selftest:
	@rm -rf $(CHECK_CASES) && python3 tests/cases/make_check_cases.py $(CHECK_CASES)
	@for name in $(CHECK_CASES_COMMITTED); do \
	  cmp -s $(CHECK_CASES)/$$name tests/cases/$$name || { echo "FAIL tests/cases/$$name differs from its generator"; exit 1; }; \
	done
	@failed=0; \
	expect() { \
	  local wanted=$$1 pattern=$$2 log=$(CHECK_CASES)/$$3.log; shift 3; \
	  "$$@" > $$log 2>&1; local status=$$?; \
	  if [ $$wanted = pass ] && [ $$status -eq 0 ]; then echo "pass $$(basename $$log .log): passed"; \
	  elif [ $$wanted = fail ] && [ $$status -ne 0 ] && grep -q -- "$$pattern" $$log; then \
	    echo "pass $$(basename $$log .log): failed on '$$(grep -m1 -- "$$pattern" $$log | tr -s ' ')'"; \
	  else echo "FAIL $$(basename $$log .log): exit $$status, wanted $$wanted ($$pattern)"; tail -5 $$log; failed=$$((failed + 1)); fi; \
	}; \
	standin() { env LVX_CHECKS_OUT=$(CHECK_CASES) LVX_TOP_NETLIST=$(CHECK_CASES)/$$1 \
	  LVX_TOP_SPEF=$$([ -n "$$4" ] && echo $(CHECK_CASES)/$$4 || echo none) LVX_MODE=func \
	  LVX_CORNER=$$2 $(STA) -no_init -no_splash -threads $(CHECKS_THREADS) -exit scripts/$$3; }; \
	expect pass "" flat_good standin standin_top.v FF flat_timing; \
	expect pass "" flat_spef_good standin standin_top.v FF flat_timing standin_top.spef; \
	grep -q "^without SPEF *0 drivers with loads, [1-9][0-9]* without, 0 partially" $(CHECK_CASES)/flat_spef_good.log \
	  || { echo "FAIL flat_spef_good: no drivers without loads counted apart"; failed=$$((failed + 1)); }; \
	expect fail "1 drivers have no parasitics" flat_spef_missing standin standin_top.v FF flat_timing standin_top_missing.spef; \
	grep -q "no parasitics  out_reg_off_ready_0/QN" $(CHECK_CASES)/flat_spef_missing.log \
	  || { echo "FAIL flat_spef_missing: out_reg_off_ready_0/QN not named"; failed=$$((failed + 1)); }; \
	expect fail "1 drivers have parasitics that miss" flat_spef_partial standin standin_top.v FF flat_timing standin_top_partial.spef; \
	expect fail "1 drivers have no parasitics" clock_spef_missing standin standin_top.v SS clock_flat standin_top_missing.spef; \
	expect fail "hold .*MISS" flat_late standin standin_top_late.v FF flat_timing; \
	expect pass "" clock_good standin standin_top.v SS clock_flat; \
	expect fail "clk skew ps .*MISS" clock_late standin standin_top_late.v SS clock_flat; \
	grep -q "clk insertion ps, latest .*MISS" $(CHECK_CASES)/clock_late.log \
	  || { echo "FAIL clock_late: insertion not missed"; failed=$$((failed + 1)); }; \
	expect fail "lvx_gather .*MISS" slvt_bad python3 scripts/slvt_share lvx_gather=$(CHECK_CASES)/slvt_bad.v; \
	expect pass "" ir_low python3 scripts/ir_split lvx_gather=$(CHECK_CASES)/ir_report_low.json; \
	expect fail "lvx_gather .*MISS" ir_high python3 scripts/ir_split lvx_gather=$(CHECK_CASES)/ir_report_high.json; \
	expect fail "no ir_drop_pct figure" ir_open python3 scripts/ir_split lvx_gather=$(CHECK_CASES)/ir_report_open.json; \
	expect fail "partition pins .*MISS" ir_top_heavy env $(call ir_top_run,cases/ir_top_heavy,200); \
	expect fail "MISS" floorplan_top_bad env $(call figures_run,lvx_top,$(CHECK_CASES)/floorplan_top_bad.def); \
	missed=$$(grep ' MISS$$' $(CHECK_CASES)/floorplan_top_bad.log | cut -c1-34 | sed 's/ *$$//' | paste -sd'|'); \
	[ "$$missed" = "$(FLOOR_BAD_MISSES)" ] || { echo "FAIL floorplan_top_bad missed '$$missed'"; failed=$$((failed + 1)); }; \
	expect pass "" scan_good python3 scripts/scan_chains.py $(CHECK_CASES)/scan_top_good.v --clock clk --clock reg_clk=11; \
	expect fail "FAIL chain 11: clocks clk, reg_clk" scan_mixed python3 scripts/scan_chains.py $(CHECK_CASES)/scan_top_mixed.v \
	  --clock clk --clock reg_clk=11; \
	rates_log() { printf 'NOTE job dr07-runs\n%s\nBENCH PASS\n' "$$2" > $(CHECK_CASES)/$$1.txt; }; \
	rates_log rates_met "FIGURE runs_rows_per_cycle 7.912"; \
	rates_log rates_low "FIGURE runs_rows_per_cycle 5.458"; \
	rates_log rates_nan "FIGURE runs_rows_per_cycle -nan"; \
	rates_log rates_none "FIGURE rows_per_cycle 7.892"; \
	expect pass "" rates_met python3 scripts/runs_rate $(CHECK_CASES)/rates_met.txt; \
	expect fail "5.458 rows a cycle, floor 7.8  MISS" rates_low python3 scripts/runs_rate $(CHECK_CASES)/rates_low.txt; \
	expect fail "is not a number" rates_nan python3 scripts/runs_rate $(CHECK_CASES)/rates_nan.txt; \
	expect fail "0 runs_rows_per_cycle figures" rates_none python3 scripts/runs_rate $(CHECK_CASES)/rates_none.txt; \
	expect fail "cannot read the rates log" rates_missing python3 scripts/runs_rate $(CHECK_CASES)/rates_missing.txt; \
	$(MAKE) --no-print-directory xcheck-selftest || failed=$$((failed + 1)); \
	if [ $$failed -gt 0 ]; then echo "signoff-scripts-selftest: $$failed failed"; exit 1; fi; \
	echo "signoff-scripts-selftest: every case as expected"
