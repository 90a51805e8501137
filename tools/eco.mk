# The zip-rule ECO on a copy of the checkout
#
# make eco-copy           the committed checkout in build/eco/src with eco/zip_rule.patch applied
# make eco-bench          the copy's bench, every run under both zip rules, then the zip run
# make eco-synth          synthesis of the copy's top into build/eco/synth
# make eco-bench-selftest eco-bench on two bad copies, each of which must fail

ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCH := eco/zip_rule.patch
ECO_CELLS := $(CURDIR)/eco/icg_cell.sv
ECO_STAMP := $(ECO_SRC)/.patched
ECO_BENCH := $(ECO_SRC)/obj_dir/Vlvx_tb
ECO_LOGS := $(ECO)/bench
ECO_RUNS ?=
ECO_JOBS ?= $(THREADS)

.PHONY: eco-copy eco-bench eco-synth eco-bench-selftest

# git apply inside the checkout's own work tree (a build folder that is no
# link) skips every path outside the current folder without a word, so it
# must not look for a repository above the copy. The reverse check shows
# that the patch is in.
eco_git = GIT_CEILING_DIRECTORIES=$$(dirname $$PWD) git

# Export and patch. git apply takes no fuzz, so a hunk that does not match
# the checkout exactly fails the copy.
define eco_copy
	rm -rf $(1) && mkdir -p $(1)
	git archive --format=tar HEAD | tar -x -C $(1)
	cd $(1) && $(eco_git) apply --check $(CURDIR)/$(ECO_PATCH) && $(eco_git) apply $(CURDIR)/$(ECO_PATCH) \
	  && $(eco_git) apply --reverse --check $(CURDIR)/$(ECO_PATCH)
endef

eco-copy:
	$(call eco_copy,$(ECO_SRC))
	touch $(ECO_STAMP)
	@echo "eco-copy: $(ECO_PATCH) applied to $$(git rev-parse --short HEAD) in $(ECO_SRC)"

$(ECO_STAMP): $(ECO_PATCH)
	$(MAKE) --no-print-directory eco-copy

# The bench as the bench README builds it, with the project's model of the
# kit's clock gate in the file list
define eco_build
	cd $(1) && verilator --binary --timing -j $(THREADS) --timescale 1ns/1ps -Wno-fatal \
	  --top-module lvx_tb -f rtl/files.f -f rtl/models.f $(ECO_CELLS) \
	  model/lvx_ref_pkg.sv tb/lvx_tb_pkg.sv tb/lvx_model_check.sv \
	  tb/lvx_clock_gen.sv tb/lvx_reg_host.sv tb/lvx_offset_sender.sv \
	  tb/lvx_column_decoder.sv tb/lvx_row_writer.sv tb/lvx_row_checker.sv \
	  tb/lvx_tb.sv > build.log 2>&1 || { tail -20 build.log; exit 1; }
endef

$(ECO_BENCH): $(ECO_STAMP) $(ECO_CELLS)
	$(call eco_build,$(ECO_SRC))

# Every bench run of the copy's design.json under both rules, and the zip
# run once more if the list lacks it. A run passes only on BENCH PASS and
# no BENCH FAIL. ECO_RUNS replaces the list.
define eco_runs
	@mkdir -p $(2)
	@period=$$(python3 -c "import json; print(json.load(open('$(1)/design.json'))['clocks'][0]['period_ns'])"); \
	if [ -n "$(ECO_RUNS)" ]; then printf '%s\n' $(ECO_RUNS) | sed 's/^/+test=/'; \
	else python3 -c "import json; runs = json.load(open('$(1)/design.json'))['bench']['plusargs']; \
	  print('\n'.join(f'{run} +zip={rule}' for rule in (0, 1) for run in runs)); \
	  print('' if '+test=zip' in runs else '+test=zip')"; fi \
	  | grep -v '^$$' > $(2)/runs.txt; \
	cat $(2)/runs.txt | xargs -P $(ECO_JOBS) -I {} sh -c \
	  'log=$(2)/$$(echo "{}" | tr -d + | tr " =" "_-").log; start=$$(date +%s%N); \
	   $(1)/obj_dir/Vlvx_tb {} +period_ns='"$$period"' > $$log 2>&1; \
	   tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	   if grep -q "^BENCH FAIL" $$log || ! grep -q "^BENCH PASS" $$log; then verdict=FAIL; else verdict=pass; fi; \
	   printf "%-4s %-34s %4d.%d s\n" $$verdict "{}" $$((tenths / 10)) $$((tenths % 10))'; \
	failed=0; total=0; \
	for log in $(2)/*.log; do total=$$((total + 1)); \
	  if grep -q '^BENCH FAIL' $$log || ! grep -q '^BENCH PASS' $$log; then \
	    failed=$$((failed + 1)); echo "FAIL $$log"; grep -m3 '^ERROR' $$log; fi; done; \
	if [ $$failed -gt 0 ]; then echo "eco-bench: $$failed of $$total runs failed"; exit 1; fi; \
	echo "eco-bench: all $$total runs passed"
endef

eco-bench: $(ECO_BENCH)
	@rm -rf $(ECO_LOGS)
	$(call eco_runs,$(ECO_SRC),$(ECO_LOGS))

# Synthesis of the copy's top with the project's script, run in the copy
eco-synth: $(ECO_STAMP)
	@run=$(abspath $(ECO))/synth.run.$$$$; rm -rf $$run; mkdir -p $$run; \
	cd $(ECO_SRC) && $(GATESYN) tools/synth.tcl lvx_top $$run $(THREADS) > $$run/synth.log 2>&1 \
	  || { tail -20 $$run/synth.log; exit 1; }; \
	rm -rf $(abspath $(ECO))/synth && mv $$run $(abspath $(ECO))/synth
	cat $(ECO)/synth/results.txt $(ECO)/synth/figures.txt

# Two bad copies must fail the zip run: the patch without its RTL hunks
# (the base RTL ignores bit 1), and the patched copy with a model that keeps
# the longest-list rule
ECO_BAD := $(ECO)/selftest

eco-bench-selftest:
	@rm -rf $(ECO_BAD) && mkdir -p $(ECO_BAD)
	awk '/^diff --git /{skip = ($$3 ~ /^a\/rtl\//)} !skip' $(ECO_PATCH) > $(ECO_BAD)/no_rtl.patch
	grep -q '^diff --git a/rtl/' $(ECO_PATCH) && ! grep -q '^diff --git a/rtl/' $(ECO_BAD)/no_rtl.patch
	rm -rf $(ECO_BAD)/no_rtl && mkdir -p $(ECO_BAD)/no_rtl
	git archive --format=tar HEAD | tar -x -C $(ECO_BAD)/no_rtl
	cd $(ECO_BAD)/no_rtl && $(eco_git) apply $(abspath $(ECO_BAD))/no_rtl.patch \
	  && $(eco_git) apply --reverse --check $(abspath $(ECO_BAD))/no_rtl.patch
	$(call eco_copy,$(ECO_BAD)/longest_model)
	sed -i 's/if (zip ? lengths\[i\] < count : lengths\[i\] > count)/if (lengths[i] > count)/' \
	  $(ECO_BAD)/longest_model/model/lvx_ref_pkg.sv
	! cmp -s $(ECO_SRC)/model/lvx_ref_pkg.sv $(ECO_BAD)/longest_model/model/lvx_ref_pkg.sv
	@failed=0; for bad in no_rtl longest_model; do \
	  $(MAKE) --no-print-directory eco-selftest-case ECO_CASE=$$bad ECO_RUNS=zip > $(ECO_BAD)/$$bad.txt 2>&1; status=$$?; \
	  cat $(ECO_BAD)/$$bad.txt | grep -E '^(FAIL|pass|eco-bench|ERROR)' | head -8; \
	  if [ $$status -eq 0 ]; then echo "FAIL eco-bench passed on the $$bad copy"; failed=$$((failed + 1)); \
	  elif ! grep -q '^eco-bench: [0-9]* of [0-9]* runs failed' $(ECO_BAD)/$$bad.txt; then \
	    echo "FAIL the $$bad copy failed without a failed run"; tail -5 $(ECO_BAD)/$$bad.txt; failed=$$((failed + 1)); \
	  else echo "pass: eco-bench fails on the $$bad copy"; fi; done; \
	exit $$failed

.PHONY: eco-selftest-case
eco-selftest-case:
	$(call eco_build,$(ECO_BAD)/$(ECO_CASE))
	$(call eco_runs,$(ECO_BAD)/$(ECO_CASE),$(ECO_BAD)/$(ECO_CASE)_logs)

# The zip rule on the routed top (laypnr), as a netlist patch that
# scripts/eco_patch.py builds from the copy's synthesis
#
# make eco-patch     the patch, checked by simulation against the copy's netlist
# make eco-layout    the routed top with the patch, its final report and GDS
# make eco-signoff   sign-off of the ECO revision, run in the copy
ECO_SYNTH := $(ECO)/synth/lvx_top.v
ECO_PATCH_DIR := $(ECO)/patch
ECO_LAYOUT := $(ECO)/layout
ECO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(GATHER_VIEWS)/lvx_gather.lef

.PHONY: eco-patch eco-layout eco-signoff

$(ECO_SYNTH): $(ECO_STAMP)
	$(MAKE) --no-print-directory eco-synth

eco-patch: $(ECO_PATCH_DIR)/zip_patch.tcl
ECO_CHAINS := $(TOP_LAYOUT)/reports/scan_chains.txt
$(ECO_CHAINS): $(TOP_LAYOUT)/8_scan_stitch.odb ;
$(ECO_PATCH_DIR)/zip_patch.tcl: $(call stamp,$(TOP_LAYOUT)/lvx_top.v) $(call stamp,$(ECO_CHAINS)) $(call stamp,$(ECO_SYNTH)) \
  $(call stamp,scripts/eco_patch.py) $(call stamp,scripts/eco_netlist.py)
	@mkdir -p $(@D)
	@echo "eco: netlist patch"
	@python3 scripts/eco_patch.py $(TOP_LAYOUT)/lvx_top.v $(ECO_SYNTH) $(@D) $(foreach lef,$(ECO_LEFS),--lef $(lef)) \
	  --ignore-endpoint port:scan_out --chains $(ECO_CHAINS) > $(@D)/eco_patch.log 2>&1 || { tail -20 $(@D)/eco_patch.log; exit 1; }
	@grep -v '^  "' $(@D)/eco_patch.log | head -12

$(eval $(call settings_stamp,lvx_top,zip))
eco_env = $(call layout_env,lvx_top,$(TOP_NETLIST),$(TOP_SDC),LVX_OUT=$(ECO_LAYOUT) $(1))

$(ECO_LAYOUT)/13_base.odb: $(TOP_LAYOUT)/14_final.odb
	@mkdir -p $(@D)/logs
	cp $< $@

$(ECO_LAYOUT)/13_eco.odb: $(call stamp,$(ECO_LAYOUT)/13_base.odb) $(call stamp,$(ECO_PATCH_DIR)/zip_patch.tcl) \
  $(call stamp,flow/eco_zip.tcl) $(call stamp,flow/setup.tcl) $(BUILD)/stamps/settings/lvx_top/zip.md5 \
  $(BUILD)/stamps/settings/lvx_top/fill.md5 \
  $(foreach input,$(TOP_AFTER_TREE),$(call stamp,$(input)))
	@echo "layout eco: 13_eco"
	@$(call eco_env,LVX_ZIP_PATCH=$(abspath $(ECO_PATCH_DIR)/zip_patch.tcl)) \
	  $(LAYPNR) -threads $(LAYOUT_THREADS) -exit flow/eco_zip.tcl > $(ECO_LAYOUT)/logs/13_eco.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT)/logs/13_eco.log; exit 1; }

$(ECO_LAYOUT)/reports/final.txt: $(call stamp,$(ECO_LAYOUT)/13_eco.odb) $(call stamp,flow/final.tcl) \
  $(BUILD)/stamps/settings/lvx_top/final.md5 $(foreach input,$(TOP_AFTER_TREE),$(call stamp,$(input)))
	@echo "layout eco: final"
	@$(call eco_env,) $(LAYPNR) -threads $(LAYOUT_THREADS) -exit flow/final.tcl > $(ECO_LAYOUT)/logs/final.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT)/logs/final.log; exit 1; }
$(ECO_LAYOUT)/14_final.odb $(ECO_LAYOUT)/lvx_top.def $(ECO_LAYOUT)/lvx_top.v $(ECO_LAYOUT)/lvx_top.spef: $(ECO_LAYOUT)/reports/final.txt

$(eval $(call top_gds,$(ECO_LAYOUT)))

# Views of the ECO's routed top, as the base's
ECO_VIEWS := $(ECO)/views
$(eval $(call top_views,$(ECO_VIEWS),$(ECO_LAYOUT)))
.PHONY: eco-views
eco-views: $(foreach view,lvx_top.lef lvx_top.v lvx_top.sdc $(foreach corner,ss tt ff,lvx_top_$(corner).lib lvx_top_$(corner).spef),$(ECO_VIEWS)/$(view))

eco-layout: $(ECO_LAYOUT)/lvx_top.gds
	@grep -h . $(ECO_LAYOUT)/reports/zip_route.txt
	@grep -E 'setup_wns|hold_wns' $(ECO_LAYOUT)/reports/final.txt

# Sign-off reads the copy's design, RTL and bench, and this checkout's
# build folder through a link. The partition is tested by the top's bench,
# so it is signed off again in the copy, into the report that the ECO's
# levels check reads, and then the ECO's top. Both run, and the target
# fails if either fails.
ECO_SIGNOFF_OUT ?= $(abspath $(SIGNOFF_OUT))/lvx_top_eco
ECO_GATHER_SIGNOFF_OUT := $(abspath $(BUILD))/signoff/lvx_gather_eco
eco-signoff: $(ECO_LAYOUT)/lvx_top.gds $(ECO_SYNTH)
	ln -sfn $(abspath $(BUILD)) $(ECO_SRC)/build
	@failed=""; \
	cd $(ECO_SRC) || exit 1; \
	$(SIGNOFF) run signoff/lvx_gather.toml -j $(THREADS) $(ECO_SIGNOFF_ARGS) --out $(ECO_GATHER_SIGNOFF_OUT) || failed="lvx_gather"; \
	$(SIGNOFF) run signoff/lvx_top_eco.toml -j $(THREADS) $(ECO_SIGNOFF_ARGS) --out $(ECO_SIGNOFF_OUT) || failed="$$failed lvx_top_eco"; \
	if [ -n "$$failed" ]; then echo "eco-signoff: not passed: $$failed"; exit 1; fi

# Scan shift of the ECO's routed top as the base's. The stitch report is the
# base's, which lacks the two new registers, so the lengths are not compared
# with it. The cut is made at job_zip, to show that its chain is checked.
ECO_SCAN := $(ECO)/scan
.PHONY: scan-top-eco
scan-top-eco: $(ECO_LAYOUT)/lvx_top.v $(GATHER_VIEWS)/lvx_gather.v
	$(call scan_top,$(ECO_SCAN),$(ECO_LAYOUT)/lvx_top.v,--flop u_front.u_regfile.job_zip,)

# The patch check on a bad input: the copy's netlist with one AND gate of
# the length unit's cone made an OR must fail, since the base then differs
# from it with the new registers at 0
.PHONY: eco-patch-selftest
eco-patch-selftest: $(ECO_SYNTH)
	@mkdir -p $(ECO)/patch_selftest
	@awk '!done && /^ *AND2x2_ASAP7_75t_SL / { sub(/AND2x2_ASAP7_75t_SL/, "OR2x2_ASAP7_75t_SL"); done = 1 } 1' \
	  $(ECO_SYNTH) > $(ECO)/patch_selftest/bad.v
	@! cmp -s $(ECO_SYNTH) $(ECO)/patch_selftest/bad.v
	@if python3 scripts/eco_patch.py $(TOP_LAYOUT)/lvx_top.v $(ECO)/patch_selftest/bad.v $(ECO)/patch_selftest \
	  $(foreach lef,$(ECO_LEFS),--lef $(lef)) --ignore-endpoint port:scan_out --chains $(ECO_CHAINS) > $(ECO)/patch_selftest/log 2>&1; then \
	  echo "FAIL eco_patch.py passed a netlist with an AND made an OR"; exit 1; fi
	@grep -q "differs from the patched netlist" $(ECO)/patch_selftest/log \
	  || { echo "FAIL eco_patch.py stopped for another reason:"; tail -3 $(ECO)/patch_selftest/log; exit 1; }
	@echo "eco-patch-selftest: $$(grep -m1 'differs from the patched netlist' $(ECO)/patch_selftest/log)"

# The static-select check on the patched copy, whose rule bit is a static
# select too
.PHONY: static-check-eco
static-check-eco: $(ECO_STAMP)
	$(call static_runs,$(ECO_SRC),+define+LVX_ZIP,$(CHECKS)/static_eco)

# The four-state check on the zip-rule ECO's patched copy of the RTL
.PHONY: xcheck-eco
xcheck-eco: $(ECO_STAMP)
	@mkdir -p $(CHECKS)/xcheck
	@$(call xcheck_sim,$(ECO_SRC)) > $(CHECKS)/xcheck/xcheck.log 2>&1; status=$$?; \
	  grep -E 'XCHECK|error|Error' $(CHECKS)/xcheck/xcheck.log | head -20; \
	  [ $$status -eq 0 ] && grep -q '^XCHECK PASS' $(CHECKS)/xcheck/xcheck.log
