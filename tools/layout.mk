# Layout (laypnr) from the floorplan to the routed partition and its views and to the
# routed top, the GDS of both (KLayout), pictures (openroad, KLayout), the floorplan check, the
# scan shift test (poppy) and the whole sign-off of both levels
#
# Each stage reads the last stage's database and writes its own. A stage runs
# again only when the content of one of its inputs changes: every input is
# seen through an md5 stamp under $(BUILD)/stamps, which is rewritten only when
# the sum differs, and a stage's settings are the cfg lines of its own array.

LAYOUT_THREADS := 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
GATHER_NETLIST ?= $(BUILD)/lvx_gather/synth/lvx_gather.v
TOP_NETLIST ?= $(BUILD)/lvx_top/synth/lvx_top.v
GATHER_SDC ?= sdc/lvx_gather.func.sdc
GATHER_TIMING := $(GATHER_SDC) sdc/lvx_common.tcl
TOP_SDC ?= sdc/lvx_top.func.sdc
TOP_TIMING := $(TOP_SDC) sdc/lvx_common.tcl
GATHER_LAYOUT := $(BUILD)/lvx_gather/layout
TOP_LAYOUT := $(BUILD)/lvx_top/layout
BLOCK_DIR := $(GATHER_LAYOUT)/abstract
GATHER_VIEWS := $(BUILD)/lvx_gather/views

# What CI takes from the partition after global placement
GATHER_GPL_NETLIST := $(GATHER_LAYOUT)/7_gpl.v
GATHER_GPL_DEF := $(GATHER_LAYOUT)/7_gpl.def

.PHONY: place place-gather place-gather-gpl place-top pictures picture-gather picture-top eco-top \
  cts-gather grt-gather route-gather final-gather layout-gather gds-gather views-gather \
  scan-gather scan-top picture-gather-routed abstract-gather check-floorplan check-floorplan-gather check-floorplan-top \
  check-floorplan-selftest layout-force cts-top grt-top route-top final-top flat-top gds-top layout-top \
  picture-top-routed picture-top-overview signoff

place: place-gather place-top
place-gather-gpl: $(GATHER_LAYOUT)/7_gpl.odb
cts-gather: $(GATHER_LAYOUT)/10_cts.odb
grt-gather: $(GATHER_LAYOUT)/11_grt.odb
route-gather: $(GATHER_LAYOUT)/13_fill.odb
final-gather: $(GATHER_LAYOUT)/reports/final.txt
layout-gather: gds-gather views-gather picture-gather-routed
gds-gather: $(GATHER_LAYOUT)/lvx_gather.gds
views-gather: $(foreach view,lvx_gather.lef lvx_gather.v lvx_gather.sdc $(foreach corner,ss tt ff,lvx_gather_$(corner).lib lvx_gather_$(corner).spef),$(GATHER_VIEWS)/$(view))
place-gather: $(GATHER_LAYOUT)/reports/figures.txt
place-top: $(TOP_LAYOUT)/reports/figures.txt
abstract-gather: $(BLOCK_DIR)/lvx_gather.lef $(foreach corner,ss tt ff,$(BLOCK_DIR)/lvx_gather_$(corner).lib)
pictures: picture-gather picture-top
picture-gather: $(GATHER_LAYOUT)/placed.png
picture-gather-routed: $(GATHER_LAYOUT)/routed.png
picture-top: $(TOP_LAYOUT)/placed.png
cts-top: $(TOP_LAYOUT)/10_cts.odb
grt-top: $(TOP_LAYOUT)/11_grt.odb
route-top: $(TOP_LAYOUT)/13_fill.odb
eco-top: $(TOP_LAYOUT)/13_eco.odb
final-top: $(TOP_LAYOUT)/reports/final.txt
flat-top: $(TOP_LAYOUT)/reports/flat_ss.txt $(TOP_LAYOUT)/reports/flat_ff.txt
gds-top: $(TOP_LAYOUT)/lvx_top.gds
picture-top-routed: $(TOP_LAYOUT)/routed.png
layout-top: gds-top flat-top picture-top-routed

stamp = $(BUILD)/stamps/$(1).md5

layout-force:

$(BUILD)/stamps/%.md5: % layout-force
	@mkdir -p $(@D)
	@md5sum < $< | cmp -s - $@ || md5sum < $< > $@

# Settings of one stage: the cfg lines of its own array and the shared one
# $(1) level, $(2) array
define settings_stamp
$(BUILD)/stamps/settings/$(1)/$(2).md5: flow/$(1).cfg.tcl layout-force
	@mkdir -p $$(@D)
	@grep -E '^set (all|$(2))\(' $$< | md5sum | cmp -s - $$@ || grep -E '^set (all|$(2))\(' $$< | md5sum > $$@
endef

# $(1) level, $(2) netlist, $(3) SDC, $(4) extra environment
layout_env = LVX_LEVEL=$(1) LVX_OUT=$(BUILD)/$(1)/layout LVX_NETLIST=$(2) LVX_SDC=$(3) \
  PLATFORM_DIR=$(PLATFORM_DIR) LVX_BLOCK_DIR=$($(1)_BLOCK_DIR) LVX_HOOKS=$(CURDIR)/tools/hooks $(4)

stage_log = $(BUILD)/$(1)/layout/logs/$(basename $(notdir $(2))).log

# One stage: $(1) level, $(2) output name, $(3) script, $(4) settings array,
# $(5) earlier database or empty, $(6) other inputs, $(7) extra environment
define layout_stage
$(BUILD)/$(1)/layout/$(2): $(call stamp,flow/$(3).tcl) $(call stamp,flow/setup.tcl) \
  $(BUILD)/stamps/settings/$(1)/$(4).md5 $(if $(5),$(call stamp,$(BUILD)/$(1)/layout/$(5))) \
  $(foreach input,$(6),$(call stamp,$(input)))
	@mkdir -p $(BUILD)/$(1)/layout/logs
	@echo "layout $(1): $(basename $(notdir $(2)))"
	@$$(call layout_env,$(1),$$($(1)_NETLIST),$$($(1)_SDC),$(7)) \
	  $(LAYPNR) -threads $(LAYOUT_THREADS) -exit flow/$(3).tcl > $(call stage_log,$(1),$(2)) 2>&1 \
	  || { tail -20 $(call stage_log,$(1),$(2)); exit 1; }
endef

lvx_gather_NETLIST = $(GATHER_NETLIST)
lvx_gather_SDC = $(GATHER_SDC)
lvx_top_NETLIST = $(TOP_NETLIST)
lvx_top_SDC = $(TOP_SDC)
lvx_gather_BLOCK_DIR = $(BLOCK_DIR)
lvx_top_BLOCK_DIR = $(GATHER_VIEWS)

ARRAYS := floorplan macros pins taps pdn scan_swap gpl scan_stitch dpl timing abstract picture \
  cts grt drt fill eco final views flat
$(foreach level,lvx_gather lvx_top,$(foreach array,$(ARRAYS),$(eval $(call settings_stamp,$(level),$(array)))))

# Partition
BLOCK_FILES := $(BLOCK_DIR)/lvx_gather.lef $(BLOCK_DIR)/lvx_gather_ss.lib
$(eval $(call layout_stage,lvx_gather,1_floorplan.odb,floorplan,floorplan,,$(GATHER_NETLIST)))
$(eval $(call layout_stage,lvx_gather,2_macros.odb,macros_gather,macros,1_floorplan.odb))
$(eval $(call layout_stage,lvx_gather,3_pins.odb,pins_gather,pins,2_macros.odb,$(GATHER_TIMING)))
$(eval $(call layout_stage,lvx_gather,4_taps.odb,taps,taps,3_pins.odb))
$(eval $(call layout_stage,lvx_gather,5_pdn.odb,pdn,pdn,4_taps.odb))
$(eval $(call layout_stage,lvx_gather,6_scan_swap.odb,scan_swap,scan_swap,5_pdn.odb))
$(eval $(call layout_stage,lvx_gather,7_gpl.odb,gpl,gpl,6_scan_swap.odb,$(GATHER_TIMING)))
$(eval $(call layout_stage,lvx_gather,8_scan_stitch.odb,scan_stitch,scan_stitch,7_gpl.odb))
$(eval $(call layout_stage,lvx_gather,9_dpl.odb,dpl,dpl,8_scan_stitch.odb,$(GATHER_TIMING)))
$(eval $(call layout_stage,lvx_gather,reports/figures.txt,timing,timing,9_dpl.odb,$(GATHER_TIMING)))
$(eval $(call layout_stage,lvx_gather,abstract/lvx_gather_ss.lib,abstract,abstract,9_dpl.odb,$(GATHER_TIMING),LVX_CORNER=SS LVX_NO_PORT_DRIVERS=1))
$(eval $(call layout_stage,lvx_gather,abstract/lvx_gather_ff.lib,abstract,abstract,9_dpl.odb,$(GATHER_TIMING),LVX_CORNER=FF LVX_NO_PORT_DRIVERS=1))
$(eval $(call layout_stage,lvx_gather,abstract/lvx_gather_tt.lib,abstract,abstract,9_dpl.odb,$(GATHER_TIMING),LVX_CORNER=TT LVX_NO_PORT_DRIVERS=1))
$(BLOCK_DIR)/lvx_gather.lef: $(BLOCK_DIR)/lvx_gather_ss.lib

# Partition after placement: clock tree, routing, sign-off views
GATHER_AFTER_TREE := flow/corners.tcl $(GATHER_TIMING)
$(eval $(call layout_stage,lvx_gather,10_cts.odb,cts,cts,9_dpl.odb,$(GATHER_AFTER_TREE)))
$(eval $(call layout_stage,lvx_gather,11_grt.odb,grt,grt,10_cts.odb,$(GATHER_AFTER_TREE)))
$(eval $(call layout_stage,lvx_gather,12_drt.odb,drt,drt,11_grt.odb,$(GATHER_AFTER_TREE)))
$(eval $(call layout_stage,lvx_gather,13_fill.odb,fill,fill,12_drt.odb,flow/corners.tcl))
$(eval $(call layout_stage,lvx_gather,reports/final.txt,final,final,13_fill.odb,$(GATHER_AFTER_TREE)))
$(GATHER_LAYOUT)/14_final.odb $(GATHER_LAYOUT)/lvx_gather.def: $(GATHER_LAYOUT)/reports/final.txt

# GDS: the final DEF with the kit's cell layouts (KLayout). The banks have no
# layout in the kit and stay as their LEF's pins.
KLAYOUT ?= klayout
GATHER_CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
GATHER_CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(GATHER_LAYOUT)/lvx_gather.gds: $(call stamp,$(GATHER_LAYOUT)/lvx_gather.def) $(call stamp,flow/gds.py)
	@echo "layout lvx_gather: gds"
	@$(KLAYOUT) -zz -r flow/gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd def=$(GATHER_LAYOUT)/lvx_gather.def \
	  -rd lefs="$(GATHER_CELL_LEFS)" -rd gds="$(GATHER_CELL_GDS)" -rd allow_empty='fakeregfile_.*' \
	  -rd out=$@ > $(GATHER_LAYOUT)/logs/gds.log 2>&1 || { tail -20 $(GATHER_LAYOUT)/logs/gds.log; exit 1; }

# Views for the top, each corner in a session of its own and from the SDC
# without port drivers
define view_rule
$(GATHER_VIEWS)/lvx_gather_$(1).lib: $(call stamp,$(GATHER_LAYOUT)/14_final.odb) $(call stamp,flow/views.tcl) \
  $(call stamp,flow/setup.tcl) $(BUILD)/stamps/settings/lvx_gather/views.md5 $(foreach input,$(GATHER_AFTER_TREE),$(call stamp,$(input)))
	@mkdir -p $(GATHER_VIEWS)/logs
	@echo "layout lvx_gather: views $(1)"
	@$$(call layout_env,lvx_gather,$(GATHER_NETLIST),$(GATHER_SDC),LVX_CORNER=$(2) LVX_NO_PORT_DRIVERS=1 LVX_VIEWS=$(GATHER_VIEWS)) \
	  $(LAYPNR) -threads $(LAYOUT_THREADS) -exit flow/views.tcl > $(GATHER_VIEWS)/logs/$(1).log 2>&1 \
	  || { tail -20 $(GATHER_VIEWS)/logs/$(1).log; exit 1; }
endef
$(eval $(call view_rule,ss,SS))
$(eval $(call view_rule,tt,TT))
$(eval $(call view_rule,ff,FF))
$(foreach view,lvx_gather.lef lvx_gather.v lvx_gather.sdc lvx_gather_ss.spef,$(eval $(GATHER_VIEWS)/$(view): $(GATHER_VIEWS)/lvx_gather_ss.lib))
$(GATHER_VIEWS)/lvx_gather_tt.spef: $(GATHER_VIEWS)/lvx_gather_tt.lib
$(GATHER_VIEWS)/lvx_gather_ff.spef: $(GATHER_VIEWS)/lvx_gather_ff.lib

# Views of the routed top on the partition's views, in the same way, into
# TOP_VIEWS
TOP_VIEWS ?= $(BUILD)/lvx_top/views
TOP_VIEW_INPUTS := flow/corners.tcl tools/hooks/lvx_top.tcl $(TOP_TIMING) $(GATHER_VIEWS)/lvx_gather.lef \
  $(foreach corner,ss tt ff,$(GATHER_VIEWS)/lvx_gather_$(corner).lib)
.PHONY: views-top
views-top: $(foreach view,lvx_top.lef lvx_top.v lvx_top.sdc $(foreach corner,ss tt ff,lvx_top_$(corner).lib lvx_top_$(corner).spef),$(TOP_VIEWS)/$(view))

# $(1) corner in lower case, $(2) corner, $(3) views folder, $(4) layout folder
define top_view_rule
$(3)/lvx_top_$(1).lib: $(call stamp,$(4)/14_final.odb) $(call stamp,flow/views.tcl) \
  $(call stamp,flow/setup.tcl) $(BUILD)/stamps/settings/lvx_top/views.md5 $(foreach input,$(TOP_VIEW_INPUTS),$(call stamp,$(input)))
	@mkdir -p $(3)/logs
	@echo "layout lvx_top: views $(1) in $(3)"
	@$$(call layout_env,lvx_top,$(TOP_NETLIST),$(TOP_SDC),LVX_OUT=$(4) LVX_CORNER=$(2) LVX_NO_PORT_DRIVERS=1 LVX_VIEWS=$(3)) \
	  $(LAYPNR) -threads $(LAYOUT_THREADS) -exit flow/views.tcl > $(3)/logs/$(1).log 2>&1 \
	  || { tail -20 $(3)/logs/$(1).log; exit 1; }
endef
define top_views
$(eval $(call top_view_rule,ss,SS,$(1),$(2)))
$(eval $(call top_view_rule,tt,TT,$(1),$(2)))
$(eval $(call top_view_rule,ff,FF,$(1),$(2)))
$(foreach view,lvx_top.lef lvx_top.v lvx_top.sdc lvx_top_ss.spef,$(eval $(1)/$(view): $(1)/lvx_top_ss.lib))
$(eval $(1)/lvx_top_tt.spef: $(1)/lvx_top_tt.lib)
$(eval $(1)/lvx_top_ff.spef: $(1)/lvx_top_ff.lib)
endef
$(eval $(call top_views,$(TOP_VIEWS),$(TOP_LAYOUT)))

# Scan shift through every chain of the routed netlist (poppy), with the kit's
# cell models copied for each Vt. The copy with chain 5 cut at its 100th flop
# must fail, on that chain alone.
GATHER_SCAN := $(BUILD)/lvx_gather/scan
GATHER_SCAN_CUT := 5
SCAN_THREADS := 4
# $(1) file list, $(2) testbench, $(3) folder of its chains.svh
scan_sim = $(POPPY) sim -f $(1) --top $(2) +incdir+$(3) +incdir+tb -nospecify --seed 1 --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS)

scan-gather: $(GATHER_VIEWS)/lvx_gather.v
	@mkdir -p $(GATHER_SCAN)
	@python3 scripts/cell_models.py $(PLATFORM_DIR)/verilog/stdcell $(GATHER_SCAN)/cells
	@python3 scripts/scan_chains.py $(GATHER_VIEWS)/lvx_gather.v --stitched $(GATHER_LAYOUT)/reports/scan_chains.txt \
	  --svh $(GATHER_SCAN)/chains.svh --json $(GATHER_SCAN)/chains.json | tee $(GATHER_SCAN)/chains.txt
	@(cat $(GATHER_SCAN)/cells/cells.f; echo rtl/models/fakeregfile_128x64.sv; echo $(GATHER_VIEWS)/lvx_gather.v; \
	  echo tb/lvx_gather_scan_tb.sv) > $(GATHER_SCAN)/files.f
	@$(call scan_sim,$(GATHER_SCAN)/files.f,lvx_gather_scan_tb,$(GATHER_SCAN)) > $(GATHER_SCAN)/scan.log 2>&1 || { tail -20 $(GATHER_SCAN)/scan.log; exit 1; }
	@grep '^chain' $(GATHER_SCAN)/scan.log
	@python3 scripts/cut_chain.py $(GATHER_VIEWS)/lvx_gather.v $(GATHER_SCAN)/lvx_gather_cut.v --chain $(GATHER_SCAN_CUT) --at 100
	@sed 's#^$(GATHER_VIEWS)/lvx_gather.v$$#$(GATHER_SCAN)/lvx_gather_cut.v#' $(GATHER_SCAN)/files.f > $(GATHER_SCAN)/files_cut.f
	@if $(call scan_sim,$(GATHER_SCAN)/files_cut.f,lvx_gather_scan_tb,$(GATHER_SCAN)) > $(GATHER_SCAN)/scan_cut.log 2>&1; then \
	  echo "FAIL the cut chain passed"; exit 1; fi
	@failed=$$(grep -o 'chain [0-9]*: [0-9]* bits wrong' $(GATHER_SCAN)/scan_cut.log | cut -d: -f1 | sort -u | paste -sd,); \
	  if [ "$$failed" = "chain $(GATHER_SCAN_CUT)" ]; then echo "pass: the copy with chain $(GATHER_SCAN_CUT) cut fails on it alone"; \
	  else echo "FAIL the cut copy failed on '$$failed'"; exit 1; fi

# Scan shift of the routed top through all its chains, the partitions' chains
# traced through the partition's netlist. The copy with one top chain cut
# must fail on that chain alone. The shift still runs when the chain table
# breaks a rule (length, clock), so the table's verdict is taken last.
# $(1) folder, $(2) top netlist, $(3) cut_chain.py's choice of flop,
# $(4) more scan_chains.py options
TOP_SCAN := $(BUILD)/lvx_top/scan
TOP_SCAN_CHAINS := 60
TOP_SCAN_CUT := --chain 11 --at 20

scan_top_files = (cat $(1)/cells/cells.f; printf '%s\n' rtl/models/fakeram_256x128.sv rtl/models/fakeregfile_128x64.sv \
  $(GATHER_VIEWS)/lvx_gather.v $(2) tb/lvx_top_scan_tb.sv) > $(3)

define scan_top
	@mkdir -p $(1)
	@python3 scripts/cell_models.py $(PLATFORM_DIR)/verilog/stdcell $(1)/cells
	@rm -f $(1)/chains.svh; python3 scripts/scan_chains.py $(2) --chains $(TOP_SCAN_CHAINS) --clock clk --clock reg_clk=11 \
	  --block lvx_gather=$(GATHER_VIEWS)/lvx_gather.v $(4) --svh $(1)/chains.svh --json $(1)/chains.json > $(1)/chains.txt; \
	  echo $$? > $(1)/chains.status; cat $(1)/chains.txt; test -s $(1)/chains.svh
	@$(call scan_top_files,$(1),$(2),$(1)/files.f)
	@start=$$(date +%s); $(call scan_sim,$(1)/files.f,lvx_top_scan_tb,$(1)) > $(1)/scan.log 2>&1 \
	  || { tail -20 $(1)/scan.log; exit 1; }; echo "shift simulation: $$(( $$(date +%s) - start )) s"
	@grep '^chain' $(1)/scan.log
	@grep -q '^scan shift: 0 of $(TOP_SCAN_CHAINS) chains failed$$' $(1)/scan.log || { echo "FAIL no clean end in $(1)/scan.log"; exit 1; }
	@python3 scripts/cut_chain.py $(2) $(1)/lvx_top_cut.v $(3) > $(1)/cut.txt || { cat $(1)/cut.txt; exit 1; }; cat $(1)/cut.txt
	@$(call scan_top_files,$(1),$(1)/lvx_top_cut.v,$(1)/files_cut.f)
	@if $(call scan_sim,$(1)/files_cut.f,lvx_top_scan_tb,$(1)) > $(1)/scan_cut.log 2>&1; then \
	  echo "FAIL the cut chain passed"; exit 1; fi
	@cut=$$(grep -o '^cut chain [0-9]*' $(1)/cut.txt | cut -d' ' -f2-); \
	  failed=$$(grep -o 'chain [0-9]*: [0-9]* bits wrong' $(1)/scan_cut.log | cut -d: -f1 | sort -u | paste -sd,); \
	  if [ -n "$$cut" ] && [ "$$failed" = "$$cut" ]; then echo "pass: the copy with $$cut cut fails on it alone"; \
	  else echo "FAIL the copy with '$$cut' cut failed on '$$failed'"; exit 1; fi
	@[ "$$(cat $(1)/chains.status)" = 0 ] || { echo "FAIL the chain table breaks a rule (above)"; exit 1; }
endef

scan-top: $(TOP_LAYOUT)/lvx_top.v $(GATHER_VIEWS)/lvx_gather.v
	$(call scan_top,$(TOP_SCAN),$(TOP_LAYOUT)/lvx_top.v,$(TOP_SCAN_CUT),--stitched $(TOP_LAYOUT)/reports/scan_chains.txt)

# Top, on the views of the routed partition
TOP_BLOCK_FILES := $(GATHER_VIEWS)/lvx_gather.lef $(GATHER_VIEWS)/lvx_gather_ss.lib
$(eval $(call layout_stage,lvx_top,1_floorplan.odb,floorplan,floorplan,,$(TOP_NETLIST) $(TOP_BLOCK_FILES)))
$(eval $(call layout_stage,lvx_top,2_macros.odb,macros_top,macros,1_floorplan.odb))
$(eval $(call layout_stage,lvx_top,3_pins.odb,pins_top,pins,2_macros.odb,$(TOP_TIMING) $(TOP_BLOCK_FILES)))
$(eval $(call layout_stage,lvx_top,4_taps.odb,taps,taps,3_pins.odb))
$(eval $(call layout_stage,lvx_top,5_pdn.odb,pdn,pdn,4_taps.odb))
$(eval $(call layout_stage,lvx_top,6_scan_swap.odb,scan_swap,scan_swap,5_pdn.odb))
$(eval $(call layout_stage,lvx_top,7_gpl.odb,gpl_top,gpl,6_scan_swap.odb,$(TOP_TIMING) $(TOP_BLOCK_FILES) flow/corners.tcl tools/hooks/lvx_top.tcl))
$(eval $(call layout_stage,lvx_top,8_scan_stitch.odb,scan_stitch,scan_stitch,7_gpl.odb))
$(eval $(call layout_stage,lvx_top,9_dpl.odb,dpl,dpl,8_scan_stitch.odb,$(TOP_TIMING) $(TOP_BLOCK_FILES)))
$(eval $(call layout_stage,lvx_top,reports/figures.txt,timing,timing,9_dpl.odb,$(TOP_TIMING) $(TOP_BLOCK_FILES)))

# Top after placement: clock tree, routing, fill, extracted and flat timing
TOP_AFTER_TREE := flow/corners.tcl tools/hooks/lvx_top.tcl $(TOP_TIMING) \
  $(GATHER_VIEWS)/lvx_gather.lef $(foreach corner,ss tt ff,$(GATHER_VIEWS)/lvx_gather_$(corner).lib)
$(eval $(call layout_stage,lvx_top,10_cts.odb,cts,cts,9_dpl.odb,$(TOP_AFTER_TREE)))
$(eval $(call layout_stage,lvx_top,11_grt.odb,grt,grt,10_cts.odb,$(TOP_AFTER_TREE)))
$(eval $(call layout_stage,lvx_top,12_drt.odb,drt,drt,11_grt.odb,$(TOP_AFTER_TREE) $(TOP_LAYOUT)/reports/grt_short.txt))
$(eval $(call layout_stage,lvx_top,13_fill.odb,fill,fill,12_drt.odb,flow/corners.tcl tools/hooks/lvx_top.tcl))
$(eval $(call layout_stage,lvx_top,13_eco.odb,eco_top,eco,13_fill.odb,$(TOP_AFTER_TREE)))
$(eval $(call layout_stage,lvx_top,reports/final.txt,final,final,13_eco.odb,$(TOP_AFTER_TREE)))
$(TOP_LAYOUT)/14_final.odb $(TOP_LAYOUT)/lvx_top.def $(TOP_LAYOUT)/lvx_top.v $(TOP_LAYOUT)/lvx_top.spef: $(TOP_LAYOUT)/reports/final.txt
TOP_FLAT_INPUTS := flow/corners.tcl $(TOP_LAYOUT)/lvx_top.v $(TOP_LAYOUT)/lvx_top.spef $(TOP_TIMING) $(GATHER_VIEWS)/lvx_gather.v sdc/lvx_gather_flat.sdc
$(eval $(call layout_stage,lvx_top,reports/flat_ss.txt,flat_top,flat,14_final.odb,$(TOP_FLAT_INPUTS) $(GATHER_VIEWS)/lvx_gather_ss.spef,LVX_CORNER=SS))
$(eval $(call layout_stage,lvx_top,reports/flat_ff.txt,flat_top,flat,14_final.odb,$(TOP_FLAT_INPUTS) $(GATHER_VIEWS)/lvx_gather_ff.spef,LVX_CORNER=FF))

# The global route's own count of gcell edges with more wires than tracks,
# from its last message of that kind, for the gate before detailed
# routing. GRT-9012 gives the count, and GRT-9010 says that every crowded
# edge still has free tracks, which counts as none.
$(TOP_LAYOUT)/reports/grt_short.txt: $(TOP_LAYOUT)/11_grt.odb
	@last=$$(grep -E 'GRT-90(10|12)' $(TOP_LAYOUT)/logs/11_grt.log | tail -1); \
	  case "$$last" in \
	    *GRT-9012*) short=$$(printf '%s' "$$last" | grep -o '[0-9]* gcell edges short of free tracks' | cut -d' ' -f1) ;; \
	    *GRT-9010*'all have free tracks'*) short=0 ;; \
	    *) short= ;; \
	  esac; \
	  if [ -z "$$short" ]; then echo "no count of short gcell edges in $(TOP_LAYOUT)/logs/11_grt.log"; exit 1; fi; \
	  printf 'short_edges %s\n' $$short > $@

# GDS of the top with the routed partition's own GDS. The memories and banks
# have no layout in the kit and stay as their LEF's pins. KLayout finds a
# relative LEF path from the DEF's folder, so the partition's LEF is named by
# its full path.
TOP_CELL_LEFS = $(GATHER_CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(abspath $(GATHER_VIEWS)/lvx_gather.lef)
# $(1) the top's layout folder
define top_gds
$(1)/lvx_top.gds: $(call stamp,$(1)/lvx_top.def) $(call stamp,flow/gds.py) $(call stamp,$(GATHER_LAYOUT)/lvx_gather.gds)
	@echo "layout $(1): gds"
	@$(KLAYOUT) -zz -r flow/gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd def=$(1)/lvx_top.def \
	  -rd lefs="$$(TOP_CELL_LEFS)" -rd gds="$(GATHER_CELL_GDS)" -rd blocks="$(GATHER_LAYOUT)/lvx_gather.gds" -rd block_cells="lvx_gather" \
	  -rd allow_empty='fake(ram|regfile)_.*' -rd out=$$@ > $(1)/logs/gds.log 2>&1 \
	  || { tail -20 $(1)/logs/gds.log; exit 1; }
endef
$(eval $(call top_gds,$(TOP_LAYOUT)))

# Pictures from the placed DEF, written by the detailed placement stage
define picture_rule
$(BUILD)/$(1)/layout/placed.png: $(call stamp,$(BUILD)/$(1)/layout/9_dpl.odb) $(call stamp,flow/picture.tcl) \
  $(BUILD)/stamps/settings/$(1)/picture.md5
	@$$(call layout_env,$(1),,,) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $$(@D)/logs/picture.log 2>&1 \
	  || { tail -20 $$(@D)/logs/picture.log; exit 1; }
endef
$(eval $(call picture_rule,lvx_gather))
$(eval $(call picture_rule,lvx_top))

# Picture of the routed partition, from its final DEF
$(GATHER_LAYOUT)/routed.png: $(call stamp,$(GATHER_LAYOUT)/lvx_gather.def) $(call stamp,flow/picture_routed.tcl) \
  $(BUILD)/stamps/settings/lvx_gather/picture.md5
	@$(call layout_env,lvx_gather,,,) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture_routed.tcl > $(@D)/logs/picture_routed.log 2>&1 \
	  || { tail -20 $(@D)/logs/picture_routed.log; exit 1; }

# Picture of the routed top, from its final DEF
$(TOP_LAYOUT)/routed.png: $(call stamp,$(TOP_LAYOUT)/lvx_top.def) $(call stamp,flow/picture_routed_top.tcl) \
  $(BUILD)/stamps/settings/lvx_top/picture.md5
	@$(call layout_env,lvx_top,,,) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture_routed_top.tcl > $(@D)/logs/picture_routed.log 2>&1 \
	  || { tail -20 $(@D)/logs/picture_routed.log; exit 1; }

# Overview of the routed top for the README, blocks and cells by kind (KLayout)
TOP_OVERVIEW := doc/lvx_top_overview.png
picture-top-overview: $(TOP_OVERVIEW)
$(TOP_OVERVIEW): $(call stamp,$(TOP_LAYOUT)/lvx_top.def) $(call stamp,flow/picture_overview.py)
	@echo "layout lvx_top: overview picture"
	@$(KLAYOUT) -zz -r flow/picture_overview.py -rd def=$(TOP_LAYOUT)/lvx_top.def -rd lefs="$(TOP_CELL_LEFS)" \
	  -rd out=$@ > $(TOP_LAYOUT)/logs/picture_overview.log 2>&1 || { tail -20 $(TOP_LAYOUT)/logs/picture_overview.log; exit 1; }

# Every level from a clean checkout to GDS, each signed off as it stands,
# then the zip-rule ECO on the routed top. The partition's sign-off runs
# while the top is laid out on the partition's views, and the ECO's copy,
# bench and layout while the top is signed off; the top's sign-off starts
# only once the partition's has written its record, which the top's levels
# check reads. The two top sign-offs run one after the other, since each can
# take most of the machine's memory. The project's own checks follow for the
# base and for the ECO. Every step runs, and the target fails at the end if
# any step failed. The sign-off runs write their figures to
# runs/signoff.csv; the logs of the steps run beside another are in
# $(SIGNOFF_OUT)/logs.
SIGNOFF_OUT ?= $(BUILD)/signoff
SIGNOFF_LOGS := $(SIGNOFF_OUT)/logs
ECO_CHECKS_ARGS = CHECKS=$(BUILD)/checks_eco TOP_CHECK_NETLIST=$(SIGNOFF_OUT)/lvx_top_eco/layout/final.v \
  TOP_CHECK_DEF=$(SIGNOFF_OUT)/lvx_top_eco/layout/final.def
ECO_SCRIPTS := flat-timing clock-flat slvt-share ir-top ir-split scan-chains xcheck-eco static-check-eco scan-top-eco
signoff:
	$(MAKE) synth THREADS=$(THREADS)
	$(MAKE) layout-gather scan-gather
	@failed=""; mkdir -p $(SIGNOFF_LOGS); \
	$(SIGNOFF) run signoff/lvx_gather.toml -j $(THREADS) --record --out $(SIGNOFF_OUT)/lvx_gather_full \
	  > $(SIGNOFF_LOGS)/lvx_gather.log 2>&1 & gather=$$!; \
	$(MAKE) layout-top views-top || { wait $$gather; echo "signoff: the top's layout failed"; exit 1; }; \
	wait $$gather || failed="$$failed lvx_gather"; cat $(SIGNOFF_LOGS)/lvx_gather.log; \
	$(MAKE) eco-copy eco-bench eco-patch eco-layout eco-views THREADS=$(THREADS) > $(SIGNOFF_LOGS)/eco_layout.log 2>&1 & eco=$$!; \
	$(SIGNOFF) run signoff/lvx_top.toml -j $(THREADS) --record --out $(SIGNOFF_OUT)/lvx_top_full || failed="$$failed lvx_top"; \
	$(MAKE) signoff-scripts || failed="$$failed signoff-scripts"; \
	$(MAKE) scan-top || failed="$$failed scan-top"; \
	if wait $$eco; then \
	  $(MAKE) eco-signoff THREADS=$(THREADS) ECO_SIGNOFF_ARGS=--record || failed="$$failed lvx_top_eco"; \
	  for check in $(ECO_SCRIPTS); do $(MAKE) --no-print-directory $$check $(ECO_CHECKS_ARGS) || failed="$$failed eco:$$check"; done; \
	else tail -30 $(SIGNOFF_LOGS)/eco_layout.log; failed="$$failed eco-layout"; fi; \
	if [ -n "$$failed" ]; then echo "signoff: not passed:$$failed"; exit 1; fi; echo "signoff: every step passed"

# Floorplan check of each placed level
check_env = LVX_LEVEL=$(1) LVX_DEF=$(2) PLATFORM_DIR=$(PLATFORM_DIR) LVX_BLOCK_DIR=$($(1)_BLOCK_DIR)

check-floorplan: check-floorplan-gather check-floorplan-top

check-floorplan-gather: $(GATHER_LAYOUT)/9_dpl.odb
	@$(call check_env,lvx_gather,$(GATHER_LAYOUT)/9_dpl.def) \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan 2>&1 | tee $(GATHER_LAYOUT)/reports/check_floorplan.txt \
	  | grep -v '^\[INFO\|^read '; exit $${PIPESTATUS[0]}

check-floorplan-top: $(TOP_LAYOUT)/9_dpl.odb
	@$(call check_env,lvx_top,$(TOP_LAYOUT)/9_dpl.def) \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan 2>&1 | tee $(TOP_LAYOUT)/reports/check_floorplan.txt \
	  | grep -v '^\[INFO\|^read '; exit $${PIPESTATUS[0]}

# The check on the cases of tests/cases: the good one passes, and each bad
# one misses exactly the figures that floorplan_cases.txt names
check-floorplan-selftest:
	@rm -rf $(BUILD)/check_floorplan && mkdir -p $(BUILD)/check_floorplan
	@python3 tests/cases/make_floorplan_cases.py $(BUILD)/check_floorplan/cases
	@for file in $(BUILD)/check_floorplan/cases/*; do \
	  cmp -s $$file tests/cases/$$(basename $$file) || { echo "FAIL tests/cases/$$(basename $$file) differs from its generator"; exit 1; }; \
	done
	@failed=0; \
	while read -r def expected; do \
	  case "$$def" in '#'*|'') continue ;; esac; \
	  log=$(BUILD)/check_floorplan/$${def%.def}.log; \
	  $(call check_env,lvx_gather,tests/cases/$$def) $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan > $$log 2>&1; \
	  status=$$?; \
	  missed=$$(grep ' MISS$$' $$log | cut -c1-38 | sed 's/ *$$//' | sort | paste -sd'|'); \
	  wanted=$$(printf '%s' "$$expected" | tr '|' '\n' | sort | paste -sd'|'); \
	  if [ -z "$$expected" ] && [ $$status -eq 0 ] && [ -z "$$missed" ]; then \
	    echo "pass $$def: all met"; \
	  elif [ -n "$$expected" ] && [ $$status -eq 1 ] && [ "$$missed" = "$$wanted" ]; then \
	    echo "pass $$def: missed $$missed"; \
	  else \
	    echo "FAIL $$def: exit $$status, missed '$$missed', wanted '$$wanted'"; failed=$$((failed + 1)); \
	  fi; \
	done < tests/cases/floorplan_cases.txt; \
	exit $$failed
