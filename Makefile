include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

BUILD := build

TILE_RTL := rtl/pcf_pkg.sv rtl/pcf_clock_gate.sv $(sort $(wildcard rtl/pcf_lane*.sv)) rtl/pcf_tile.sv
TOP_RTL := rtl/pcf_pkg.sv $(sort $(filter-out rtl/pcf_pkg.sv,$(wildcard rtl/*.sv)))
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SRAM_LIBS := $(KIT_LIB_DIR)/fakeram_256x128.lib $(KIT_LIB_DIR)/fakeram7_64x28.lib
TILE_VIEWS := $(BUILD)/pcf_tile/views
TILE_LEF := $(TILE_VIEWS)/pcf_tile.lef
TILE_LIBS := $(TILE_VIEWS)/pcf_tile_slow.lib $(TILE_VIEWS)/pcf_tile_typical.lib $(TILE_VIEWS)/pcf_tile_fast.lib
TILE_GDS := $(BUILD)/pcf_tile/final.gds
KIT_DIR := $(FLOW_HOME)/platforms/asap7

TOP_UNITS := pcf_ingress pcf_payload pcf_meta_queue pcf_compactor pcf_egress pcf_regs pcf_program_store \
  pcf_sequencer pcf_spine pcf_verdicts pcf_time

TILE_STAGES := floorplan pins power taps scan_swap global_place scan_stitch detail_place \
  cts global_route detail_route fill eco final
TOP_STAGES := floorplan macros pins power taps scan_swap global_place scan_stitch detail_place \
  cts global_route detail_route fill eco final
ROUTE_STAGES := cts global_route detail_route fill eco final
FLOW_COMMON := flow/open.tcl flow/asap7.tcl

.PHONY: all synth tile-synth top-synth tile top tile-place top-place tile-views tile-gds tile-final tile-picture \
  tile-signoff tile-early top-early early top-gds top-final top-picture top-signoff \
  tile-check top-check ci versions clean-tile clean-top FORCE
all: tile-place top-place

# A stamp holds the hashes of a step's inputs and is rewritten only when they change, so
# that a step is redone when the content of its inputs changes, not their dates.
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# LEVEL, STEP, COMMAND: runs a step into its log and notes its wall time
define run_step
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "$(1) $(2)"
	@start=$$(date +%s); $(3) > $(BUILD)/$(1)/logs/$(2).log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/$(2).log; exit 1; }; \
	  echo "$(2) $$(( $$(date +%s) - start )) s" >> $(BUILD)/$(1)/logs/times.txt
endef

# synthesis
$(BUILD)/pcf_tile/stamps/synth.sum: $(TILE_RTL) tools/synth.tcl tools/tools.mk flow/asap7.tcl constraints/pcf_tile.func.sdc FORCE
	$(stamp)

$(BUILD)/pcf_tile/synth.v: $(BUILD)/pcf_tile/stamps/synth.sum
	$(call run_step,pcf_tile,synth,$(SYNTHESIZE) pcf_tile constraints/pcf_tile.func.sdc $(BUILD)/pcf_tile "" "" "" $(TILE_RTL))

$(BUILD)/pcf_top/stamps/synth.sum: $(TOP_RTL) tools/synth.tcl tools/tools.mk flow/asap7.tcl constraints/pcf_top.func.sdc $(TILE_LIBS) FORCE
	$(stamp)

$(BUILD)/pcf_top/synth.v: $(BUILD)/pcf_top/stamps/synth.sum
	$(call run_step,pcf_top,synth,$(SYNTHESIZE) pcf_top constraints/pcf_top.func.sdc $(BUILD)/pcf_top \
	  "$(SRAM_LIBS) $(TILE_VIEWS)/pcf_tile_slow.lib" pcf_tile "$(TOP_UNITS)" $(TOP_RTL))

# the top's synthesis reads the tile's timing view, so it follows the tile's placement
tile-synth: $(BUILD)/pcf_tile/synth.v
top-synth: $(BUILD)/pcf_top/synth.v
synth: tile-synth top-synth

# layout stages: LEVEL, SHORT NAME, STAGE, INPUT CHECKPOINT, EXTRA INPUTS
# From the clock tree on, a stage also times the shift mode, and the ECO reads the
# parasitics of a whole sign-off run of the layout where there is one.
define layout_stage
$(BUILD)/$(1)/stamps/$(3).sum: flow/$(3).tcl flow/$(1).tcl $(FLOW_COMMON) constraints/$(1).func.sdc $(4) $(5) \
  $(if $(filter power,$(3)),flow/grid_$(2).tcl) \
  $(if $(filter $(ROUTE_STAGES),$(3)),constraints/$(1).shift.sdc) \
  $(if $(filter eco,$(3)),$(wildcard $(BUILD)/$(1)/signoff/report.json)) FORCE
	$$(stamp)

$(BUILD)/$(1)/$(3).odb: $(BUILD)/$(1)/stamps/$(3).sum
	$$(call run_step,$(1),$(3),LEVEL=$(1) $$(LAYOUT) flow/$(3).tcl)

.PHONY: $(2)-$(subst _,-,$(3))
$(2)-$(subst _,-,$(3)): $(BUILD)/$(1)/$(3).odb
endef

# stage n of a level starts from stage n - 1, the first from the netlist
define layout_level
$(foreach n,$(shell seq $(words $(3))),$(eval $(call layout_stage,$(1),$(2),$(word $(n),$(3)),\
  $(if $(filter 1,$(n)),$(BUILD)/$(1)/synth.v,$(BUILD)/$(1)/$(word $(shell expr $(n) - 1),$(3)).odb),$(4))))
endef

$(call layout_level,pcf_tile,tile,$(TILE_STAGES),)
$(call layout_level,pcf_top,top,$(TOP_STAGES),$(TILE_LEF) $(TILE_LIBS))

# timing at placement
$(BUILD)/%/stamps/place_timing.sum: flow/place_timing.tcl flow/%.tcl $(FLOW_COMMON) constraints/%.func.sdc $(BUILD)/%/detail_place.odb FORCE
	$(stamp)

$(BUILD)/%/reports/place_summary.txt: $(BUILD)/%/stamps/place_timing.sum
	$(call run_step,$*,place_timing,LEVEL=$* $(LAYOUT) flow/place_timing.tcl)
	@cat $@

tile-place: $(BUILD)/pcf_tile/reports/place_summary.txt
top-place: $(BUILD)/pcf_top/reports/place_summary.txt
tile: tile-final
top: top-final

# the tile's GDS, merged from the final DEF and the kit's cell layouts
$(BUILD)/pcf_tile/stamps/gds.sum: flow/gds.py $(BUILD)/pcf_tile/final.odb FORCE
	$(stamp)

$(TILE_GDS): $(BUILD)/pcf_tile/stamps/gds.sum
	$(call run_step,pcf_tile,gds,klayout -zz -r flow/gds.py -rd top=pcf_tile \
	  -rd layout_def=$(BUILD)/pcf_tile/final.def -rd out=$@ -rd tech=$(KIT_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(KIT_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef)" \
	  -rd layouts="$(wildcard $(KIT_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)")

# the tile's views for the top from its final layout, one corner a session; the slow
# session also writes the abstract, the netlist and the parasitics
$(BUILD)/pcf_tile/stamps/views.sum: flow/views.tcl flow/pcf_tile.tcl $(FLOW_COMMON) constraints/pcf_tile.func.sdc $(BUILD)/pcf_tile/final.odb FORCE
	$(stamp)

$(TILE_VIEWS)/pcf_tile_%.lib: $(BUILD)/pcf_tile/stamps/views.sum
	$(call run_step,pcf_tile,views_$*,LEVEL=pcf_tile CORNER=$* $(LAYOUT) flow/views.tcl)

$(TILE_LEF) $(TILE_VIEWS)/pcf_tile.v $(TILE_VIEWS)/pcf_tile.spef: $(TILE_VIEWS)/pcf_tile_slow.lib

tile-views: $(TILE_LEF) $(TILE_LIBS) $(TILE_VIEWS)/pcf_tile.v $(TILE_VIEWS)/pcf_tile.spef
tile-gds: $(TILE_GDS)
tile-final: tile-gds tile-views

# a picture of the routed tile for the run records
runs/pcf_tile.png: $(BUILD)/pcf_tile/final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LEVEL=pcf_tile openroad -no_init -exit flow/picture.tcl > $(BUILD)/pcf_tile/logs/picture.log 2>&1

tile-picture: runs/pcf_tile.png

# the top's GDS, with the tile's own GDS in its eight places; the SRAMs have no layout
# in the kit and stay black boxes
TOP_GDS := $(BUILD)/pcf_top/final.gds

$(BUILD)/pcf_top/stamps/gds.sum: flow/gds.py $(BUILD)/pcf_top/final.odb $(TILE_GDS) FORCE
	$(stamp)

$(TOP_GDS): $(BUILD)/pcf_top/stamps/gds.sum
	$(call run_step,pcf_top,gds,klayout -zz -r flow/gds.py -rd top=pcf_top \
	  -rd layout_def=$(BUILD)/pcf_top/final.def -rd out=$@ -rd tech=$(KIT_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(KIT_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	    $(KIT_DIR)/lef/fakeram_256x128.lef $(KIT_DIR)/lef/fakeram7_64x28.lef $(TILE_LEF)" \
	  -rd blocks="$(TILE_GDS)" -rd black_boxes="fakeram*" \
	  -rd layouts="$(wildcard $(KIT_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)")

runs/pcf_top.png: $(BUILD)/pcf_top/final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LEVEL=pcf_top openroad -no_init -exit flow/picture.tcl > $(BUILD)/pcf_top/logs/picture.log 2>&1

top-gds: $(TOP_GDS)
top-final: top-gds
top-picture: runs/pcf_top.png

# sign-off of the tile, one whole run at a time on this machine
# A run empties its folder first, and the ECO's inputs name that folder's report, so the
# tile's layout is not remade while a run is going.
tile-signoff: tile-final
	signoff run signoff/pcf_tile.toml -j 4 --out $(BUILD)/pcf_tile/signoff

# the top reads the tile's signed-off views and report
top-signoff: top-final
	signoff run signoff/pcf_top.toml -j 4 --out $(BUILD)/pcf_top/signoff

# early sign-off of the placed layouts
tile-early: $(BUILD)/pcf_tile/reports/place_summary.txt
	signoff run signoff/pcf_tile.toml --early $(BUILD)/pcf_tile/detail_place.def --out $(BUILD)/pcf_tile/early

top-early: $(BUILD)/pcf_top/reports/place_summary.txt
	signoff run signoff/pcf_top.toml --early $(BUILD)/pcf_top/detail_place.def --out $(BUILD)/pcf_top/early

early: tile-early top-early

# floorplan and scan targets of the placed layouts
tile-check: $(BUILD)/pcf_tile/reports/place_summary.txt
	LEVEL=pcf_tile $(LAYOUT) scripts/check_floorplan.tcl

top-check: $(BUILD)/pcf_top/reports/place_summary.txt
	LEVEL=pcf_top $(LAYOUT) scripts/check_floorplan.tcl

# continuous integration
# The steps run in this order, each also after a failed one, but a step that builds on
# a failed step is skipped and counts as failed. The summary gives each step's result
# and time. CI_JOBS is the number of cores that the sign-off command may use.
CI_DIR := $(BUILD)/ci
CI_JOBS ?= 4
CI_STEPS := model top-function tile-function tile-flow tile-equivalence tile-early tile-check \
  tile-views top-synthesis top-flow top-early top-check
CI_NEEDS := tile-equivalence:tile-flow tile-early:tile-flow tile-check:tile-flow tile-views:tile-flow \
  top-synthesis:tile-views top-flow:top-synthesis top-early:top-flow top-check:top-flow

.PHONY: $(addprefix ci-,$(CI_STEPS))

ci:
	@mkdir -p $(CI_DIR)
	@: > $(CI_DIR)/summary.txt; failed=""; begin=$$(date +%s); \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); result=passed; \
	  for need in $(CI_NEEDS); do \
	    if [[ $${need%%:*} == $$step && " $$failed " == *" $${need#*:} "* ]]; then result=skipped; fi; \
	  done; \
	  if [[ $$result == passed ]]; then \
	    echo "ci: $$step"; \
	    $(MAKE) --no-print-directory ci-$$step || result=failed; \
	  fi; \
	  [[ $$result == passed ]] || failed="$$failed $$step"; \
	  printf '%-18s %-8s %5d s\n' $$step $$result $$(( $$(date +%s) - start )) >> $(CI_DIR)/summary.txt; \
	done; \
	printf '%-27s %5d s\n' total $$(( $$(date +%s) - begin )) >> $(CI_DIR)/summary.txt; \
	echo; cat $(CI_DIR)/summary.txt; \
	broken=$$(echo $$failed | wc -w); \
	echo "$$(( $(words $(CI_STEPS)) - broken )) passed, $$broken failed"; \
	[[ -z $$failed ]]

ci-model:
	python3 -m pytest -q -p no:cacheprovider model/test_model.py

# The top's bench, with its coverage and mutants, tests the tile where it stands.
ci-top-function:
	signoff run signoff/pcf_top.toml -j $(CI_JOBS) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/top

ci-tile-function:
	signoff run signoff/pcf_tile.toml -j $(CI_JOBS) --only lock,design --out $(CI_DIR)/tile

# the tile to placement; its stages stop on what the constraints leave untimed or name
# wrongly, on an illegal macro and on a supply pin or rail that is not connected
ci-tile-flow: tile-place

# the last netlist of that flow against the RTL
$(BUILD)/pcf_tile/detail_place.v: $(BUILD)/pcf_tile/detail_place.odb scripts/write_netlist.tcl
	$(call run_step,pcf_tile,netlist,LAYOUT_DEF=$(BUILD)/pcf_tile/detail_place.def MACRO_LEFS= NETLIST=$@ \
	  $(LAYOUT) scripts/write_netlist.tcl)

ci-tile-equivalence: $(BUILD)/pcf_tile/detail_place.v
	$(call run_step,pcf_tile,equivalence,$(PROVE_NETLIST) pcf_tile clk_core $< $(BUILD)/pcf_tile/stages \
	  $(BUILD)/pcf_tile/equivalence $(TILE_RTL))

ci-tile-early: tile-place
	signoff run signoff/pcf_tile.toml -j $(CI_JOBS) --early $(BUILD)/pcf_tile/detail_place.def --out $(CI_DIR)/tile-early

ci-tile-check: tile-check

# The top's synthesis reads the tile's timing views, which come from its final layout.
ci-tile-views: tile-views

ci-top-synthesis: top-synth

# the top to placement, with the same stops as the tile's
ci-top-flow: top-place

ci-top-early: top-place
	signoff run signoff/pcf_top.toml -j $(CI_JOBS) --early $(BUILD)/pcf_top/detail_place.def --out $(CI_DIR)/top-early

ci-top-check: top-check

versions:
	@$(TOOL_VERSIONS)

clean-tile:
	rm -rf $(BUILD)/pcf_tile

clean-top:
	rm -rf $(BUILD)/pcf_top

FORCE:

# project checks beside the sign-off command
CHECK_DIR := $(BUILD)/checks
CHECK_OPENROAD := openroad -no_init -exit
CHECK_STA := sta -no_init -no_splash -exit
CHECK_THREADS := 4
CHECK_KIT_DIR := $(FLOW_HOME)/platforms/asap7
CHECK_SRAM_LEFS := $(CHECK_KIT_DIR)/lef/fakeram_256x128.lef $(CHECK_KIT_DIR)/lef/fakeram7_64x28.lef
CHECK_SRAM_MODELS := model/fakeram_256x128.v model/fakeram7_64x28.v

# The simulator builds on every core it finds, so its runs are held to two.
CHECK_CPUS ?= 0,1
CHECK_SIMULATE = taskset -c $(CHECK_CPUS) $(SIMULATE)

# layouts and sign-off runs
# A level's final layout is read once it is routed, else its placed one.
CHECK_TILE_LAYOUT ?= $(firstword $(wildcard $(BUILD)/pcf_tile/final.def) $(BUILD)/pcf_tile/detail_place.def)
CHECK_TOP_LAYOUT ?= $(firstword $(wildcard $(BUILD)/pcf_top/final.def) $(BUILD)/pcf_top/detail_place.def)
CHECK_TILE_PLACED ?= $(BUILD)/pcf_tile/detail_place.def
CHECK_TILE_SIGNOFF ?= $(BUILD)/pcf_tile/signoff
CHECK_TOP_SIGNOFF ?= $(BUILD)/pcf_top/signoff

# the specification's targets
# The specification states no utilization range, so 50 to 60% stands around the tile's
# starting 52%.
CHECK_SLVT_LIMIT := 0.35
CHECK_IR_LIMIT_PCT := 3.0
CHECK_IR_SCALE := 1.25
CHECK_UTILIZATION_TARGET := 0.52
CHECK_UTILIZATION_RANGE := 0.50 0.60

# drop analysis
# Power is taken at the typical corner, as at sign-off. A level without a sign-off power
# table gets a stand-in with every input toggling at this rate, and the check then fails.
CHECK_IR_LIBERTY := $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz
CHECK_IR_ACTIVITY := 0.1
CHECK_IR_TABLE ?= runs/ir-copies.txt
CHECK_IR_PICTURES ?= runs/ir-

# a sign-off power table is read on the layout that its run judged
CHECK_IR_TILE_LAYOUT = $(firstword $(wildcard $(CHECK_TILE_SIGNOFF)/layout/final.def) $(CHECK_TILE_LAYOUT))
CHECK_IR_TOP_LAYOUT = $(firstword $(wildcard $(CHECK_TOP_SIGNOFF)/layout/final.def) $(CHECK_TOP_LAYOUT))

.PHONY: checks check-scan check-reset-x check-flat-timing check-ir check-slvt check-utilization hold-buffers

checks: check-scan check-reset-x check-flat-timing check-ir check-slvt check-utilization

# The tile runs alone, then the top with the tile's netlist in each of its eight copies,
# so that its 32 tile chains are shifted through the tiles.
check-scan:
	python3 scripts/scan_shift.py --top pcf_tile --layout $(CHECK_TILE_LAYOUT) \
	  --chains $(BUILD)/pcf_tile/reports/scan_chains.txt --kit-models $(CHECK_KIT_DIR)/verilog/stdcell \
	  --openroad "$(CHECK_OPENROAD)" --simulate "$(CHECK_SIMULATE)" --out $(CHECK_DIR)/scan_tile
	python3 scripts/scan_shift.py --top pcf_top --layout $(CHECK_TOP_LAYOUT) \
	  --chains $(BUILD)/pcf_top/reports/scan_chains.txt --tile-layout $(CHECK_TILE_LAYOUT) \
	  --tile-chains $(BUILD)/pcf_tile/reports/scan_chains.txt --tile-lef $(TILE_LEF) \
	  --macro-lefs "$(CHECK_SRAM_LEFS)" --macro-models "$(CHECK_SRAM_MODELS)" \
	  --kit-models $(CHECK_KIT_DIR)/verilog/stdcell --openroad "$(CHECK_OPENROAD)" \
	  --simulate "$(CHECK_SIMULATE)" --out $(CHECK_DIR)/scan_top

# hold buffers of each level's layout, by the pins that they delay
CHECK_CELL_LEFS := $(CHECK_KIT_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(CHECK_KIT_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef)

hold-buffers:
	python3 scripts/hold_buffers.py --layout $(CHECK_TILE_LAYOUT) --lefs $(CHECK_CELL_LEFS)
	python3 scripts/hold_buffers.py --layout $(CHECK_TOP_LAYOUT) --lefs $(CHECK_CELL_LEFS) $(CHECK_SRAM_LEFS) \
	  $(TILE_LEF) --blocks pcf_tile

check-reset-x:
	SIMULATE="$(CHECK_SIMULATE)" scripts/check_reset_x.sh $(CHECK_DIR)/reset_x $(TOP_RTL) $(CHECK_SRAM_MODELS) \
	  $(wildcard model/cells/*.v) tests/pcf_reset_x_tb.sv

check-flat-timing:
	TILE_NETLIST=$(CHECK_TILE_SIGNOFF)/layout/final.v TOP_NETLIST=$(CHECK_TOP_SIGNOFF)/layout/final.v \
	  TILE_SPEF_DIR=$(CHECK_TILE_SIGNOFF)/parasitics TOP_SPEF_DIR=$(CHECK_TOP_SIGNOFF)/parasitics \
	  FUNC_SDC=constraints/pcf_top.func.sdc SHIFT_SDC=constraints/pcf_top.shift.sdc \
	  STA="$(CHECK_STA)" THREADS=$(CHECK_THREADS) scripts/flat_timing.sh $(CHECK_DIR)/flat_timing

check-ir:
	python3 scripts/ir_copies.py --top-layout $(CHECK_IR_TOP_LAYOUT) --tile-layout $(CHECK_IR_TILE_LAYOUT) \
	  --tile-lef $(TILE_LEF) --macro-lefs "$(CHECK_SRAM_LEFS)" --macro-libs "$(SRAM_LIBS)" \
	  --limits signoff/pcf_top.limits.toml --top-power $(CHECK_TOP_SIGNOFF)/power/instances.tsv \
	  --tile-power $(CHECK_TILE_SIGNOFF)/power/instances.tsv --top-sdc constraints/pcf_top.func.sdc \
	  --tile-sdc constraints/pcf_tile.func.sdc --supply-liberty $(CHECK_IR_LIBERTY) --scale $(CHECK_IR_SCALE) \
	  --limit-pct $(CHECK_IR_LIMIT_PCT) --activity $(CHECK_IR_ACTIVITY) --openroad "$(CHECK_OPENROAD)" \
	  --threads $(CHECK_THREADS) --out $(CHECK_DIR)/ir --table $(CHECK_IR_TABLE) --pictures $(CHECK_IR_PICTURES)

check-slvt:
	python3 scripts/check_slvt.py --limit $(CHECK_SLVT_LIMIT) pcf_tile=$(CHECK_TILE_LAYOUT) pcf_top=$(CHECK_TOP_LAYOUT)

check-utilization:
	LAYOUT_DEF=$(CHECK_TILE_PLACED) UTILIZATION_TARGET=$(CHECK_UTILIZATION_TARGET) \
	  UTILIZATION_RANGE="$(CHECK_UTILIZATION_RANGE)" \
	  UTILIZATION_SOURCE="since the specification states no range" \
	  $(CHECK_OPENROAD) scripts/check_utilization.tcl

# every level from its sources to GDS, the sign-off command on each in turn, then the
# project's own checks
.PHONY: signoff
signoff: tile-signoff top-signoff checks
