include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.DEFAULT_GOAL := all

# Speed grades. GRADE=900mhz (the default) builds release 1.5 into build/, GRADE=1ghz its
# 1 GHz grade (1.6, not yet closed) into build/1ghz/, with the grade's constraints
# (constraints/LEVEL_1ghz.func.sdc), flow settings (flow/LEVEL_1ghz.tcl) and sign-off
# configurations (signoff/LEVEL_1ghz.toml). Both build from the same RTL.
GRADE ?= 900mhz
# GRADE given on make's command line would reach every recipe's environment, where the
# layout scripts read it (flow/level.tcl); the grade's stages get it from GRADE_ENV alone.
unexport GRADE
ifeq ($(GRADE),900mhz)
BUILD := build
GRADE_TAG :=
GRADE_ENV :=
else ifeq ($(GRADE),1ghz)
BUILD := build/1ghz
GRADE_TAG := _1ghz
GRADE_ENV = GRADE=1ghz BUILD_DIR=$(BUILD)/$(1) CLOCK_GATE_LIBERTY_DIR=$(CLOCK_GATE_LIB_DIR)
else
$(error GRADE is 900mhz or 1ghz)
endif
empty :=
space := $(empty) $(empty)
comma := ,

TILE_SOURCES := rtl/pcf_pkg.sv rtl/pcf_clock_gate.sv $(sort $(wildcard rtl/pcf_lane*.sv)) rtl/pcf_tile.sv
TOP_SOURCES := rtl/pcf_pkg.sv $(sort $(filter-out rtl/pcf_pkg.sv,$(wildcard rtl/*.sv)))
TILE_RTL := $(TILE_SOURCES)
TOP_RTL := $(TOP_SOURCES)
# each level's functional constraints, and the files that they read
TILE_FUNC_SDC := constraints/pcf_tile$(GRADE_TAG).func.sdc
TOP_FUNC_SDC := constraints/pcf_top$(GRADE_TAG).func.sdc
TILE_CONFIG := signoff/pcf_tile$(GRADE_TAG).toml
TOP_CONFIG := signoff/pcf_top$(GRADE_TAG).toml
func_sdcs = $(sort constraints/$(1).func.sdc constraints/$(1)$(GRADE_TAG).func.sdc)
grade_flow = $(if $(GRADE_TAG),flow/$(1)$(GRADE_TAG).tcl)
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SRAM_LIBS := $(KIT_LIB_DIR)/fakeram_256x128.lib $(KIT_LIB_DIR)/fakeram7_64x28.lib
TILE_VIEWS := $(BUILD)/pcf_tile/views
TILE_LEF := $(TILE_VIEWS)/pcf_tile.lef
TILE_LIBS := $(TILE_VIEWS)/pcf_tile_slow.lib $(TILE_VIEWS)/pcf_tile_typical.lib $(TILE_VIEWS)/pcf_tile_fast.lib
TILE_GDS := $(BUILD)/pcf_tile/final.gds
KIT_DIR := $(FLOW_HOME)/platforms/asap7

# the kit's sequential Liberty with the clock gates passing the clock unconditionally, for
# the timing sessions of the checks and the hand-off, and for the 1 GHz grade's layout flow
# (scripts/clock_gate_liberty.py)
CLOCK_GATE_LIB_DIR := $(BUILD)/liberty
CLOCK_GATE_LIBS := $(foreach vt,LVT SLVT RVT,$(foreach corner,SS TT FF,\
  $(CLOCK_GATE_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(CLOCK_GATE_LIB_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib scripts/clock_gate_liberty.py
	python3 scripts/clock_gate_liberty.py $< $@

.PHONY: clock-gate-liberty
clock-gate-liberty: $(CLOCK_GATE_LIBS)

# the 1 GHz grade's flow reads them, so that its shift-mode hold repair sees the registers
# behind the clock gates; the 900 MHz grade's flow reads the kit's files
GRADE_LIBS := $(if $(GRADE_TAG),$(CLOCK_GATE_LIBS))

TOP_UNITS := pcf_ingress pcf_payload pcf_meta_queue pcf_compactor pcf_egress pcf_regs pcf_program_store \
  pcf_sequencer pcf_spine pcf_verdicts pcf_time

TILE_STAGES := floorplan pins power taps scan_swap global_place scan_stitch detail_place \
  cts global_route detail_route fill eco final
TOP_STAGES := floorplan macros pins power taps scan_swap global_place scan_stitch detail_place \
  cts global_route detail_route fill eco final
ROUTE_STAGES := cts global_route detail_route fill eco final
FLOW_COMMON := flow/open.tcl flow/level.tcl flow/asap7.tcl

.PHONY: all synth tile-synth top-synth tile top tile-place top-place tile-views tile-gds tile-final tile-picture \
  tile-signoff tile-early top-early early top-gds top-final top-picture top-signoff \
  tile-check top-check ci versions clean-tile clean-top FORCE \
  $(addprefix ci-,model top-function tile-function tile-flow tile-equivalence tile-early tile-check \
    tile-views top-synthesis top-floorplan top-check top-early)
all: tile-place top-place

# A stamp holds the hashes of a step's inputs and is rewritten only when they change, so
# that a step is redone when the content of its inputs changes, not their dates.
# CI's branches can weigh the same stamp at once, so each writes a file of its own first.
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
endef

# LEVEL, STEP, COMMAND: runs a step into its log and notes its wall time
define run_step
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "$(1) $(2)"
	@start=$$(date +%s); $(3) > $(BUILD)/$(1)/logs/$(2).log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/$(2).log; exit 1; }; \
	  echo "$(2) $$(( $$(date +%s) - start )) s" >> $(BUILD)/$(1)/logs/times.txt
endef

# synthesis
$(BUILD)/pcf_tile/stamps/synth.sum: $(TILE_RTL) tools/synth.tcl tools/tools.mk flow/asap7.tcl $(call func_sdcs,pcf_tile) FORCE
	$(stamp)

$(BUILD)/pcf_tile/synth.v: $(BUILD)/pcf_tile/stamps/synth.sum
	$(call run_step,pcf_tile,synth,$(SYNTHESIZE) pcf_tile $(TILE_FUNC_SDC) $(BUILD)/pcf_tile "" "" "" $(TILE_RTL))

$(BUILD)/pcf_top/stamps/synth.sum: $(TOP_RTL) tools/synth.tcl tools/tools.mk flow/asap7.tcl $(call func_sdcs,pcf_top) $(TILE_LIBS) FORCE
	$(stamp)

$(BUILD)/pcf_top/synth.v: $(BUILD)/pcf_top/stamps/synth.sum
	$(call run_step,pcf_top,synth,$(SYNTHESIZE) pcf_top $(TOP_FUNC_SDC) $(BUILD)/pcf_top \
	  "$(SRAM_LIBS) $(TILE_VIEWS)/pcf_tile_slow.lib" pcf_tile "$(TOP_UNITS)" $(TOP_RTL))

# the top's synthesis reads the tile's timing view, so it follows the tile's placement
tile-synth: $(BUILD)/pcf_tile/synth.v
top-synth: $(BUILD)/pcf_top/synth.v
synth: tile-synth top-synth

# layout stages: LEVEL, SHORT NAME, STAGE, INPUT CHECKPOINT, EXTRA INPUTS
# From the clock tree on, a stage also times the shift mode. With ECO_SIGNOFF=1 the ECO
# reads the parasitics of a sign-off run of the same layout where there is one.
ECO_SIGNOFF ?=
ECO_ENV := $(if $(ECO_SIGNOFF),ECO_SIGNOFF=1)
define layout_stage
$(BUILD)/$(1)/stamps/$(3).sum: flow/$(3).tcl flow/$(1).tcl $(call grade_flow,$(1)) $(GRADE_LIBS) $(FLOW_COMMON) $(call func_sdcs,$(1)) $(4) $(5) \
  $(if $(filter power,$(3)),flow/grid_$(2).tcl) \
  $(if $(filter $(ROUTE_STAGES),$(3)),constraints/$(1).shift.sdc) \
  $(if $(and $(ECO_SIGNOFF),$(filter eco,$(3))),$(wildcard $(BUILD)/$(1)/signoff/report.json)) FORCE
	$$(stamp)

$(BUILD)/$(1)/$(3).odb: $(BUILD)/$(1)/stamps/$(3).sum
	$$(call run_step,$(1),$(3),LEVEL=$(1) $(call GRADE_ENV,$(1)) $(ECO_ENV) $$(LAYOUT) flow/$(3).tcl)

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
$(BUILD)/%/stamps/place_timing.sum: flow/place_timing.tcl flow/%.tcl $(call grade_flow,%) $(GRADE_LIBS) $(FLOW_COMMON) $(call func_sdcs,%) $(BUILD)/%/detail_place.odb FORCE
	$(stamp)

$(BUILD)/%/reports/place_summary.txt: $(BUILD)/%/stamps/place_timing.sum
	$(call run_step,$*,place_timing,LEVEL=$* $(call GRADE_ENV,$*) $(LAYOUT) flow/place_timing.tcl)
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

# a level's final layout extracted as sign-off extracts it, with OpenROAD's extraction,
# the kit's rules and the via resistances of the kit's wire values: the router's own
# extraction (final.spef) reads 10 to 20% more capacitance. The level's timing views and
# the hand-off SPEF read this one.
EXTRACT_OPENROAD := openroad -no_init -threads 2 -exit

$(BUILD)/%/stamps/extract.sum: flow/extract.tcl flow/%.tcl $(call grade_flow,%) $(FLOW_COMMON) $(BUILD)/%/final.odb FORCE
	$(stamp)

$(BUILD)/%/extracted.spef: $(BUILD)/%/stamps/extract.sum
	$(call run_step,$*,extract,LEVEL=$* $(call GRADE_ENV,$*) SPEF=$@ $(EXTRACT_OPENROAD) flow/extract.tcl)

$(BUILD)/pcf_top/stamps/extract.sum: $(TILE_LEF)

# the tile's views for the top from its final layout and its extraction, one corner a
# session; the slow session also writes the abstract and the netlist
$(BUILD)/pcf_tile/stamps/views.sum: flow/views.tcl flow/pcf_tile.tcl $(call grade_flow,pcf_tile) $(GRADE_LIBS) $(FLOW_COMMON) $(call func_sdcs,pcf_tile) \
  $(BUILD)/pcf_tile/final.odb $(BUILD)/pcf_tile/extracted.spef FORCE
	$(stamp)

$(TILE_LIBS): $(TILE_VIEWS)/pcf_tile_%.lib: $(BUILD)/pcf_tile/stamps/views.sum
	$(call run_step,pcf_tile,views_$*,LEVEL=pcf_tile $(call GRADE_ENV,pcf_tile) CORNER=$* $(LAYOUT) flow/views.tcl)

$(TILE_LEF) $(TILE_VIEWS)/pcf_tile.v: $(TILE_VIEWS)/pcf_tile_slow.lib

# Each level also has a view for the shift mode (VIEW_MODE=shift), one corner a session,
# which the tile view check and the hand-off read.
SHIFT_CORNERS := slow typical fast
TILE_SHIFT_LIBS := $(foreach corner,$(SHIFT_CORNERS),$(TILE_VIEWS)/pcf_tile_shift_$(corner).lib)

$(TILE_SHIFT_LIBS): $(TILE_VIEWS)/pcf_tile_shift_%.lib: $(BUILD)/pcf_tile/stamps/views.sum constraints/pcf_tile.shift.sdc $(CLOCK_GATE_LIBS)
	$(call run_step,pcf_tile,views_shift_$*,LEVEL=pcf_tile $(call GRADE_ENV,pcf_tile) VIEW_MODE=shift CORNER=$* \
	  CLOCK_GATE_LIBERTY_DIR=$(CLOCK_GATE_LIB_DIR) \
	  $(LAYOUT) flow/views.tcl)

tile-views: $(TILE_LEF) $(TILE_LIBS) $(TILE_VIEWS)/pcf_tile.v $(TILE_SHIFT_LIBS)
tile-gds: $(TILE_GDS)
tile-final: tile-gds tile-views

# a picture of the routed tile for the run records
TILE_PICTURE := runs/pcf_tile$(GRADE_TAG).png
$(TILE_PICTURE): $(BUILD)/pcf_tile/final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LEVEL=pcf_tile $(call GRADE_ENV,pcf_tile) PICTURE=$@ openroad -no_init -exit flow/picture.tcl \
	  > $(BUILD)/pcf_tile/logs/picture.log 2>&1

tile-picture: $(TILE_PICTURE)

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

TOP_PICTURE := runs/pcf_top$(GRADE_TAG).png
$(TOP_PICTURE): $(BUILD)/pcf_top/final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LEVEL=pcf_top $(call GRADE_ENV,pcf_top) PICTURE=$@ openroad -no_init -exit flow/picture.tcl \
	  > $(BUILD)/pcf_top/logs/picture.log 2>&1

top-gds: $(TOP_GDS)
top-final: top-gds
top-picture: $(TOP_PICTURE)

# the top's views, one corner a session, with the tile's view of the same corner
TOP_VIEWS := $(BUILD)/pcf_top/views
TOP_LEF := $(TOP_VIEWS)/pcf_top.lef
TOP_LIBS := $(TOP_VIEWS)/pcf_top_slow.lib $(TOP_VIEWS)/pcf_top_typical.lib $(TOP_VIEWS)/pcf_top_fast.lib

$(BUILD)/pcf_top/stamps/views.sum: flow/views.tcl flow/pcf_top.tcl $(call grade_flow,pcf_top) $(GRADE_LIBS) $(FLOW_COMMON) $(call func_sdcs,pcf_top) \
  $(BUILD)/pcf_top/final.odb $(BUILD)/pcf_top/extracted.spef $(TILE_LIBS) FORCE
	$(stamp)

$(TOP_LIBS): $(TOP_VIEWS)/pcf_top_%.lib: $(BUILD)/pcf_top/stamps/views.sum
	$(call run_step,pcf_top,views_$*,LEVEL=pcf_top $(call GRADE_ENV,pcf_top) CORNER=$* $(LAYOUT) flow/views.tcl)

$(TOP_LEF) $(TOP_VIEWS)/pcf_top.v: $(TOP_VIEWS)/pcf_top_slow.lib

TOP_SHIFT_LIBS := $(foreach corner,$(SHIFT_CORNERS),$(TOP_VIEWS)/pcf_top_shift_$(corner).lib)

$(TOP_SHIFT_LIBS): $(TOP_VIEWS)/pcf_top_shift_%.lib: $(BUILD)/pcf_top/stamps/views.sum constraints/pcf_top.shift.sdc $(CLOCK_GATE_LIBS) \
  $(TILE_VIEWS)/pcf_tile_shift_%.lib
	$(call run_step,pcf_top,views_shift_$*,LEVEL=pcf_top $(call GRADE_ENV,pcf_top) VIEW_MODE=shift CORNER=$* \
	  CLOCK_GATE_LIBERTY_DIR=$(CLOCK_GATE_LIB_DIR) \
	  $(LAYOUT) flow/views.tcl)

.PHONY: top-views handoff
top-views: $(TOP_LEF) $(TOP_LIBS) $(TOP_VIEWS)/pcf_top.v $(TOP_SHIFT_LIBS)

# hand-off views of both levels in one folder, with a manifest
# The parasitics are each level's extraction as sign-off extracts it, which the timing
# views also read. The kit's rules hold one process corner, so one file serves sign-off's
# SS, TT and FF. Each mode's constraints are written out by the timing tool on the
# extracted layout, so that they stand alone.
# Release 1.5 is the 900 MHz grade and 1.6 its 1 GHz grade (GRADE=1ghz), each with
# both levels from its own flow; both hand off a Liberty view of each level for each mode.
# Earlier releases are built from their own commits (README).
HANDOFF_RELEASE := $(if $(GRADE_TAG),1.6,1.5)
HANDOFF_DIR := $(BUILD)/handoff/$(HANDOFF_RELEASE)
HANDOFF_TOP_DIR := $(BUILD)/pcf_top
HANDOFF_TOP_GDS := $(TOP_GDS)
HANDOFF_TOP_TARGETS := top-views top-gds
HANDOFF_NAME := $(HANDOFF_RELEASE), $(if $(GRADE_TAG),the 1 GHz grade of release 1.5 (GRADE=1ghz),the 900 MHz grade), both levels from their own flow
HANDOFF_RC_CORNERS := SS TT FF
HANDOFF_TILE_VIEWS := pcf_tile.lef pcf_tile_slow.lib pcf_tile_typical.lib pcf_tile_fast.lib pcf_tile.v \
  $(notdir $(TILE_SHIFT_LIBS))
HANDOFF_TOP_VIEWS := pcf_top.lef pcf_top_slow.lib pcf_top_typical.lib pcf_top_fast.lib pcf_top.v \
  $(notdir $(TOP_SHIFT_LIBS))
HANDOFF_SDCS := $(foreach level,pcf_tile pcf_top,$(foreach mode,func shift,$(foreach corner,slow fast,$(level).$(mode).$(corner).sdc)))
HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/,pcf_tile.gds $(HANDOFF_TILE_VIEWS) pcf_tile.spef \
  pcf_top.gds $(HANDOFF_TOP_VIEWS) pcf_top.spef $(HANDOFF_SDCS))

$(HANDOFF_DIR)/pcf_tile.gds: $(TILE_GDS)
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_DIR)/pcf_top.gds: $(HANDOFF_TOP_GDS)
	@mkdir -p $(dir $@)
	cp $< $@

$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_TILE_VIEWS)): $(HANDOFF_DIR)/%: $(TILE_VIEWS)/%
	@mkdir -p $(dir $@)
	cp $< $@

$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_TOP_VIEWS)): $(HANDOFF_DIR)/%: $(HANDOFF_TOP_DIR)/views/%
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_DIR)/pcf_tile.spef: $(BUILD)/pcf_tile/extracted.spef
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_DIR)/pcf_top.spef: $(HANDOFF_TOP_DIR)/extracted.spef
	@mkdir -p $(dir $@)
	cp $< $@


# Each SDC is written by OpenSTA from the project's constraints at one corner, slow or
# fast, then read alone at that corner, where it must give the worst setup and hold
# slack of the project's constraints within 1 ps, or make deletes the file and stops
# (scripts/handoff_sdc.py). A port budget names the register nearest the mean clock
# arrival, and one file for both corners must name one register for both: on release
# 1.4's top the nearest at both stood 1.68 ps from the nearest at the slow corner alone.
HANDOFF_STA := sta -no_init -no_splash -exit
HANDOFF_SDC_TOLERANCE_PS := 1.0
HANDOFF_SDC_CORNERS := slow fast

# LEVEL, MODE, CORNER, the project's constraints of that mode
define handoff_sdc
$(HANDOFF_DIR)/$(1).$(2).$(3).sdc: $(4) flow/handoff_sdc.tcl scripts/handoff_sdc.py scripts/timing_libs.tcl $(CLOCK_GATE_LIBS) \
  $(HANDOFF_DIR)/$(1).spef $(HANDOFF_DIR)/$(1).v $(if $(filter pcf_top,$(1)),$(TILE_LIBS))
	@echo "$(1) handoff_sdc_$(2)_$(3)"
	python3 scripts/handoff_sdc.py --level $(1) --mode $(2) --corner $(3) --project-sdc $(lastword $(4)) \
	  --netlist $(HANDOFF_DIR)/$(1).v --spef $(HANDOFF_DIR)/$(1).spef --tile-views $(TILE_VIEWS) \
	  --clock-gate-liberty-dir $(CLOCK_GATE_LIB_DIR) --sta "$(HANDOFF_STA)" --threads 2 \
	  --tolerance-ps $(HANDOFF_SDC_TOLERANCE_PS) --log-dir $(BUILD)/$(1)/logs --out $$@
endef
$(foreach corner,$(HANDOFF_SDC_CORNERS),\
  $(eval $(call handoff_sdc,pcf_tile,func,$(corner),$(call func_sdcs,pcf_tile)))\
  $(eval $(call handoff_sdc,pcf_tile,shift,$(corner),constraints/pcf_tile.shift.sdc))\
  $(eval $(call handoff_sdc,pcf_top,func,$(corner),$(call func_sdcs,pcf_top)))\
  $(eval $(call handoff_sdc,pcf_top,shift,$(corner),constraints/pcf_top.shift.sdc)))

# The manifest is written afresh on every call, so that it names the commit of the call.
$(HANDOFF_DIR)/manifest.tsv: $(HANDOFF_FILES) scripts/handoff_manifest.py FORCE
	python3 scripts/handoff_manifest.py --out $@ --rc-corners "$(HANDOFF_RC_CORNERS)" --block pcf_tile --copies 8 \
	  --top-gds $(HANDOFF_DIR)/pcf_top.gds --release "$(HANDOFF_NAME)" $(HANDOFF_FILES)

handoff: python-packages
	$(MAKE) --no-print-directory tile-views tile-gds $(HANDOFF_TOP_TARGETS) $(HANDOFF_DIR)/manifest.tsv

# Python packages that the build and the checks import, from the committed list; pip
# leaves those that are installed at the listed versions alone.
.PHONY: python-packages
python-packages: $(BUILD)/stamps/python-packages.sum

$(BUILD)/stamps/python-packages.sum: requirements.txt
	python3 -m pip install --quiet --disable-pip-version-check -r requirements.txt
	@mkdir -p $(dir $@)
	sha256sum $< > $@

# sign-off of the tile, one whole run at a time on this machine
# A run empties its folder first, and the top's configuration names that folder's report,
# so the tile's layout is not remade while a run is going.
# SIGNOFF_FLAGS=--release gives the release bars.
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=

tile-signoff: tile-final bench-sources
	signoff run $(TILE_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/pcf_tile/signoff

# the top reads the tile's signed-off views and report
top-signoff: top-final bench-sources
	signoff run $(TOP_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/pcf_top/signoff

# release runs: every check and the release bars, with the figures compared against
# runs/signoff.csv, which a sign-off run writes with --record
.PHONY: release tile-release top-release
tile-release: tile-final bench-sources
	signoff run $(TILE_CONFIG) -j $(SIGNOFF_JOBS) --release --out $(BUILD)/pcf_tile/signoff

top-release: top-final bench-sources
	signoff run $(TOP_CONFIG) -j $(SIGNOFF_JOBS) --release --out $(BUILD)/pcf_top/signoff

release: tile-release top-release

# early sign-off of the placed layouts
tile-early: $(BUILD)/pcf_tile/reports/place_summary.txt
	signoff run $(TILE_CONFIG) --early $(BUILD)/pcf_tile/detail_place.def --out $(BUILD)/pcf_tile/early

top-early: $(BUILD)/pcf_top/reports/place_summary.txt
	signoff run $(TOP_CONFIG) --early $(BUILD)/pcf_top/detail_place.def --out $(BUILD)/pcf_top/early

early: tile-early top-early

# floorplan and scan targets of the placed layouts
tile-check: $(BUILD)/pcf_tile/reports/place_summary.txt
	LEVEL=pcf_tile $(call GRADE_ENV,pcf_tile) $(LAYOUT) scripts/check_floorplan.tcl

top-check: $(BUILD)/pcf_top/reports/place_summary.txt
	LEVEL=pcf_top $(call GRADE_ENV,pcf_top) $(LAYOUT) scripts/check_floorplan.tcl

# continuous integration
# The steps run in three branches side by side, each branch in its order. A step that
# needs a step of any branch waits for it and is skipped, and counted failed, when that
# step did not pass; other steps run also after a failed one. Each step's log is in
# build/ci/logs, and the summary gives each step's result, time and branch.
# The thread counts share the 15 cores of the CI machine: 8 for the top's bench, 4 for
# the flow branch and 2 for the tile's checks.
CI_DIR := $(BUILD)/ci
CI_BENCH_JOBS ?= 8
CI_FLOW_THREADS ?= 4
CI_CHECK_JOBS ?= 2
CI_BRANCHES := \
  bench=top-function \
  flow=tile-flow,tile-views,top-synthesis,top-floorplan,top-check,top-early \
  checks=model,drop-in,tile-function,tile-equivalence,tile-check,tile-early
CI_NEEDS := tile-equivalence:tile-flow tile-check:tile-flow tile-early:tile-flow \
  tile-views:tile-flow top-synthesis:tile-views top-floorplan:top-synthesis \
  top-check:top-floorplan top-early:top-synthesis

ci:
	MAKE="$(MAKE)" scripts/ci_steps.sh $(CI_DIR) "$(CI_BRANCHES)" "$(CI_NEEDS)"

ci-tile-flow ci-tile-views ci-top-synthesis ci-top-floorplan: export FLOW_THREADS = $(CI_FLOW_THREADS)
ci-tile-equivalence ci-tile-check ci-top-check: export FLOW_THREADS = 1

ci-model:
	python3 -m pytest -q -p no:cacheprovider model/test_model.py

# the drop-in check's own cases, on small abstracts (tests/cases/drop_in)
ci-drop-in:
	python3 tests/drop_in_cases.py --out $(CI_DIR)/drop_in

# The top's bench, with its coverage and mutants, tests the tile where it stands.
ci-top-function: bench-sources
	signoff run $(TOP_CONFIG) -j $(CI_BENCH_JOBS) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/top

ci-tile-function: bench-sources
	signoff run $(TILE_CONFIG) -j 1 --only lock,design --out $(CI_DIR)/tile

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
	signoff run $(TILE_CONFIG) -j $(CI_CHECK_JOBS) --early $(BUILD)/pcf_tile/detail_place.def --out $(CI_DIR)/tile-early

ci-tile-check: tile-check

# The top's synthesis reads the tile's timing views, which come from its final layout.
ci-tile-views: tile-views

ci-top-synthesis: top-synth

# The top is not placed in CI. Its floorplan is built to the taps and held to the
# floorplan targets that stage can show, and its early sign-off reads the synthesized
# netlist.
ci-top-floorplan: top-taps

ci-top-check: $(BUILD)/pcf_top/taps.odb
	CHECK_STAGE=taps LEVEL=pcf_top $(call GRADE_ENV,pcf_top) $(LAYOUT) scripts/check_floorplan.tcl

ci-top-early: top-synth
	signoff run $(TOP_CONFIG) -j $(CI_FLOW_THREADS) --early $(BUILD)/pcf_top/synth.v --out $(CI_DIR)/top-early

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
CHECK_IR_TABLE ?= $(CHECK_DIR)/ir/ir-copies.txt
CHECK_IR_PICTURES ?= $(CHECK_DIR)/ir/ir-
CHECK_IR_TILE_LIMITS ?= signoff/pcf_tile$(GRADE_TAG).limits.toml

# the runs and commit that the pictures name; give them when the layouts come from elsewhere
CHECK_IR_RUN ?= sign-off runs in $(BUILD)
CHECK_IR_COMMIT ?= $(shell git describe --always --dirty)

# make ir-record renews the committed table and pictures in runs/ from the sign-off runs
# in the build folder, which RECORD_RUN names, and from the commit RECORD_COMMIT.
.PHONY: ir-record
ir-record:
	@if [[ -z "$(RECORD_RUN)" || -z "$(RECORD_COMMIT)" ]]; then \
	  echo "ir-record: FAIL: give RECORD_RUN (the sign-off runs' names) and RECORD_COMMIT (their commit)"; exit 1; fi
	$(MAKE) --no-print-directory check-ir CHECK_IR_TABLE=runs/ir-copies.txt CHECK_IR_PICTURES=runs/ir- \
	  CHECK_IR_RUN="$(RECORD_RUN)" CHECK_IR_COMMIT="$(RECORD_COMMIT)"

# a sign-off power table is read on the layout that its run judged
CHECK_IR_TILE_LAYOUT = $(firstword $(wildcard $(CHECK_TILE_SIGNOFF)/layout/final.def) $(CHECK_TILE_LAYOUT))
CHECK_IR_TOP_LAYOUT = $(firstword $(wildcard $(CHECK_TOP_SIGNOFF)/layout/final.def) $(CHECK_TOP_LAYOUT))

.PHONY: checks check-scan check-reset-x check-flat-timing check-tile-model check-ir check-slvt check-utilization \
  check-equivalence hold-buffers

# Every check runs, CHECK_JOBS at a time, each into build/checks/logs; the target names
# each check that failed and then fails.
CHECKS := check-scan check-reset-x check-flat-timing check-ir check-slvt check-utilization check-equivalence \
  check-tile-model
CHECK_JOBS ?= 3
RUN_TARGETS = python3 scripts/run_targets.py --make "$(MAKE)"

checks: python-packages
	$(RUN_TARGETS) --log-dir $(CHECK_DIR)/logs --phase $(CHECK_JOBS):$(subst $(space),$(comma),$(CHECKS))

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

check-flat-timing: $(CLOCK_GATE_LIBS)
	CLOCK_GATE_LIBERTY_DIR=$(CLOCK_GATE_LIB_DIR) TILE_NETLIST=$(CHECK_TILE_SIGNOFF)/layout/final.v TOP_NETLIST=$(CHECK_TOP_SIGNOFF)/layout/final.v \
	  TILE_SPEF_DIR=$(CHECK_TILE_SIGNOFF)/parasitics TOP_SPEF_DIR=$(CHECK_TOP_SIGNOFF)/parasitics \
	  FUNC_SDC=$(TOP_FUNC_SDC) SHIFT_SDC=constraints/pcf_top.shift.sdc \
	  STA="$(CHECK_STA)" THREADS=$(CHECK_THREADS) scripts/flat_timing.sh $(CHECK_DIR)/flat_timing

# The tile's timing view against the tile itself, on the paths through each group of its
# ports, each way, at setup and hold, at the slow and fast corners, in both modes: the
# top timed with the view, as its sign-off times it, then flat with the tile's netlist and
# parasitics in every copy, against the same port budget reference
# (scripts/check_tile_model.py). The view may read no more slack than flat timing gives,
# but for the hold margin that the tile keeps for flat timing. CHECK_MODEL_VIEWS names
# another folder of views, to try the check.
CHECK_MODEL_TOLERANCE_PS := 5.0
CHECK_MODEL_VIEWS ?= $(TILE_VIEWS)
CHECK_MODEL_OUT ?= $(CHECK_DIR)/tile_model
# the shift mode is timed with the tile's shift views, which stand beside the others
CHECK_MODEL_SHIFT_VIEWS ?= $(TILE_VIEWS)

check-tile-model: $(CLOCK_GATE_LIBS)
	python3 scripts/check_tile_model.py --tile-views $(CHECK_MODEL_VIEWS) --tile-netlist $(CHECK_TILE_SIGNOFF)/layout/final.v \
	  --top-netlist $(CHECK_TOP_SIGNOFF)/layout/final.v --tile-spef-dir $(CHECK_TILE_SIGNOFF)/parasitics \
	  --top-spef-dir $(CHECK_TOP_SIGNOFF)/parasitics --func-sdc $(TOP_FUNC_SDC) \
	  --shift-sdc constraints/pcf_top.shift.sdc --clock-gate-liberty-dir $(CLOCK_GATE_LIB_DIR) --sta "$(CHECK_STA)" \
	  --threads 2 --parallel 2 --tolerance-ps $(CHECK_MODEL_TOLERANCE_PS) --out $(CHECK_MODEL_OUT) \
	  $(if $(CHECK_MODEL_SHIFT_VIEWS),--shift-views $(CHECK_MODEL_SHIFT_VIEWS))

# the check tried on views whose setup and hold constraints and clock-to-output delays
# are each made 6 ps smaller (tests/optimistic_view.py); it must fail
.PHONY: try-tile-model-optimistic
try-tile-model-optimistic:
	mkdir -p $(CHECK_DIR)/optimistic_views
	for corner in slow fast; do python3 tests/optimistic_view.py --ps 6 $(TILE_VIEWS)/pcf_tile_$$corner.lib \
	  $(CHECK_DIR)/optimistic_views/pcf_tile_$$corner.lib || exit 1; done
	if $(MAKE) --no-print-directory check-tile-model CHECK_MODEL_VIEWS=$(CHECK_DIR)/optimistic_views \
	  CHECK_MODEL_OUT=$(CHECK_DIR)/tile_model_optimistic; then \
	  echo "try-tile-model-optimistic: FAIL: the check passed optimistic views"; exit 1; fi
	@echo "try-tile-model-optimistic: PASS: the check failed on the optimistic views"

# the same with only the grade's shift views made optimistic; it must fail
.PHONY: try-tile-model-optimistic-shift
try-tile-model-optimistic-shift:
	mkdir -p $(CHECK_DIR)/optimistic_shift_views
	for corner in slow fast; do python3 tests/optimistic_view.py --ps 6 $(TILE_VIEWS)/pcf_tile_shift_$$corner.lib \
	  $(CHECK_DIR)/optimistic_shift_views/pcf_tile_shift_$$corner.lib || exit 1; done
	if $(MAKE) --no-print-directory check-tile-model CHECK_MODEL_SHIFT_VIEWS=$(CHECK_DIR)/optimistic_shift_views \
	  CHECK_MODEL_OUT=$(CHECK_DIR)/tile_model_optimistic_shift; then \
	  echo "try-tile-model-optimistic-shift: FAIL: the check passed optimistic shift views"; exit 1; fi
	@echo "try-tile-model-optimistic-shift: PASS: the check failed on the optimistic shift views"

# the floorplan check tried on a copy of the top's floorplan with the east column of tiles
# 4 um further east, which widens the spine from 12 to 16 um (tests/wide_channel.tcl); it
# must fail on the channels across the spine
WIDE_CHANNEL_SOURCE ?= $(BUILD)/pcf_top/taps.odb
WIDE_CHANNEL_DIR := $(CHECK_DIR)/wide_channel

.PHONY: try-floorplan-wide-channel
try-floorplan-wide-channel:
	@test -f $(WIDE_CHANNEL_SOURCE) || { echo "try-floorplan-wide-channel: FAIL: no floorplan $(WIDE_CHANNEL_SOURCE)"; exit 1; }
	mkdir -p $(WIDE_CHANNEL_DIR)
	SOURCE_DB=$(WIDE_CHANNEL_SOURCE) OUT_DB=$(WIDE_CHANNEL_DIR)/taps.odb WIDE_CHANNEL_UM=4 $(LAYOUT) tests/wide_channel.tcl
	if CHECK_STAGE=taps LEVEL=pcf_top $(call GRADE_ENV,pcf_top) BUILD_DIR=$(WIDE_CHANNEL_DIR) FLOW_THREADS=1 \
	  $(LAYOUT) scripts/check_floorplan.tcl > $(WIDE_CHANNEL_DIR)/check.log 2>&1; then \
	  grep '^check:' $(WIDE_CHANNEL_DIR)/check.log; \
	  echo "try-floorplan-wide-channel: FAIL: the check passed the widened spine"; exit 1; fi
	grep -v '^check: chain ' $(WIDE_CHANNEL_DIR)/check.log | grep '^check:'
	@grep -q '^check: channels: .* wide, above ' $(WIDE_CHANNEL_DIR)/check.log || { \
	  echo "try-floorplan-wide-channel: FAIL: the check failed, but on no channel"; exit 1; }
	@echo "try-floorplan-wide-channel: PASS: the check failed on the widened spine"

check-ir:
	python3 scripts/ir_copies.py --top-layout $(CHECK_IR_TOP_LAYOUT) --tile-layout $(CHECK_IR_TILE_LAYOUT) \
	  --tile-lef $(TILE_LEF) --macro-lefs "$(CHECK_SRAM_LEFS)" --macro-libs "$(SRAM_LIBS)" \
	  --limits signoff/pcf_top$(GRADE_TAG).limits.toml --tile-limits $(CHECK_IR_TILE_LIMITS) \
	  --top-power $(CHECK_TOP_SIGNOFF)/power/instances.tsv --tile-power $(CHECK_TILE_SIGNOFF)/power/instances.tsv \
	  --top-sdc $(TOP_FUNC_SDC) \
	  --tile-sdc $(TILE_FUNC_SDC) --supply-liberty $(CHECK_IR_LIBERTY) --scale $(CHECK_IR_SCALE) \
	  --limit-pct $(CHECK_IR_LIMIT_PCT) --activity $(CHECK_IR_ACTIVITY) --openroad "$(CHECK_OPENROAD)" \
	  --threads $(CHECK_THREADS) --out $(CHECK_DIR)/ir --table $(CHECK_IR_TABLE) --pictures $(CHECK_IR_PICTURES) \
	  --run "$(CHECK_IR_RUN)" --commit "$(CHECK_IR_COMMIT)"

# each level's final netlist against the RTL, the top with the tile and the SRAMs
# compared at their pins
check-equivalence: $(BUILD)/pcf_tile/final.odb $(BUILD)/pcf_top/final.odb
	$(PROVE_NETLIST) pcf_tile clk_core $(BUILD)/pcf_tile/final.v $(BUILD)/pcf_tile/stages \
	  $(CHECK_DIR)/equivalence_tile $(TILE_RTL)
	EQUIV_MACRO_LIBS="$(SRAM_LIBS) $(TILE_VIEWS)/pcf_tile_slow.lib" EQUIV_BLACKBOXES=pcf_tile \
	  $(PROVE_NETLIST) pcf_top "clk_core clk_lite clk_time" $(BUILD)/pcf_top/final.v $(BUILD)/pcf_top/stages \
	  $(CHECK_DIR)/equivalence_top $(TOP_RTL)

check-slvt:
	python3 scripts/check_slvt.py --limit $(CHECK_SLVT_LIMIT) pcf_tile=$(CHECK_TILE_LAYOUT) pcf_top=$(CHECK_TOP_LAYOUT)

check-utilization:
	LAYOUT_DEF=$(CHECK_TILE_PLACED) UTILIZATION_TARGET=$(CHECK_UTILIZATION_TARGET) \
	  UTILIZATION_RANGE="$(CHECK_UTILIZATION_RANGE)" \
	  UTILIZATION_SOURCE="since the specification states no range" \
	  $(CHECK_OPENROAD) scripts/check_utilization.tcl


# The 1 GHz grade's top and tile against the 900 MHz grade's, in whose place it drops into
# the chip's floorplan: outline, symmetry, every pin's direction, use, shapes and place along
# its edge (scripts/check_drop_in.py). The 900 MHz grade's views are those of the default
# build folder, which make signoff builds beside the grade; the check fails when they are
# missing.
RELEASE_BUILD := build
DROP_IN_TOP_REFERENCE := $(RELEASE_BUILD)/pcf_top/views/pcf_top.lef
DROP_IN_TILE_REFERENCE := $(RELEASE_BUILD)/pcf_tile/views/pcf_tile.lef
DROP_IN_TOP ?= $(TOP_LEF)
DROP_IN_TILE ?= $(TILE_LEF)

.PHONY: check-drop-in try-drop-in
check-drop-in:
	python3 scripts/check_drop_in.py --reference $(DROP_IN_TOP_REFERENCE) --candidate $(DROP_IN_TOP) --macro pcf_top
	python3 scripts/check_drop_in.py --reference $(DROP_IN_TILE_REFERENCE) --candidate $(DROP_IN_TILE) --macro pcf_tile

# either grade's abstracts against release 1.1's, which both replace in the chip's
# floorplan, from a build folder of release 1.1 that its own commit made (make eco-views
# tile-views at 2c131ae) and RELEASE_1_1_BUILD names
RELEASE_1_1_BUILD ?=
.PHONY: check-drop-in-1.1
check-drop-in-1.1:
	@test -n "$(RELEASE_1_1_BUILD)" || { echo "check-drop-in-1.1: FAIL: give RELEASE_1_1_BUILD"; exit 1; }
	python3 scripts/check_drop_in.py --reference $(RELEASE_1_1_BUILD)/eco/layout/views/pcf_top.lef \
	  --candidate $(TOP_LEF) --macro pcf_top
	python3 scripts/check_drop_in.py --reference $(RELEASE_1_1_BUILD)/pcf_tile/views/pcf_tile.lef \
	  --candidate $(TILE_LEF) --macro pcf_tile

# the check tried on the grade's own abstracts with one pin moved, renamed or resized,
# and on small cases of its own (tests/drop_in_cases.py); each must give its verdict
try-drop-in:
	python3 tests/drop_in_cases.py --top-lef $(DROP_IN_TOP) --tile-lef $(DROP_IN_TILE) --out $(CHECK_DIR)/drop_in_cases

# the bench's sources
# The locked bench files stay as they are. The bench's patches (eco/*_tests.patch), in
# order, are applied to a copy of the bench, the model and the test cases in $(BUILD)/src,
# which the sign-off configurations read; the RTL is read from rtl/.
BENCH_PATCHES := eco/count_held_tests.patch eco/top_repairs_tests.patch
BENCH_SRC := $(BUILD)/src

.PHONY: bench-sources
$(BUILD)/stamps/bench_sources.sum: $(wildcard tb/*.sv) $(wildcard model/*.py) $(shell find tests/cases -type f) \
  $(BENCH_PATCHES) FORCE
	$(stamp)

$(BENCH_SRC)/patched: $(BUILD)/stamps/bench_sources.sum
	rm -rf $(BENCH_SRC)
	mkdir -p $(BENCH_SRC)
	cp -a tb model tests $(BENCH_SRC)/
	cd $(BENCH_SRC) && for patch in $(abspath $(BENCH_PATCHES)); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

bench-sources: $(BENCH_SRC)/patched

# make signoff builds and signs off both grades one after the other, each in its own build
# folder (SIGNOFF_GRADES limits it to one), then checks the 1 GHz grade's abstracts against
# the 900 MHz grade's; it names each step that failed and then fails. The grades don't run
# side by side, because one top's sign-off takes most of the machine's memory.
# A grade's own sign-off (signoff-grade) takes both levels from their sources to GDS, runs
# the sign-off command on each in turn, and then the project's checks on its layouts.
SIGNOFF_GRADES ?= 900mhz 1ghz
GRADE_SIGNOFF_PHASES := --phase 1:tile-signoff,top-signoff --phase $(CHECK_JOBS):$(subst $(space),$(comma),$(CHECKS))

.PHONY: signoff signoff-grade $(addprefix signoff-,$(SIGNOFF_GRADES)) signoff-drop-in
signoff-grade: python-packages
	$(RUN_TARGETS) --log-dir $(BUILD)/logs/signoff $(GRADE_SIGNOFF_PHASES)

$(addprefix signoff-,900mhz 1ghz): python-packages
	$(MAKE) --no-print-directory GRADE=$(subst signoff-,,$@) signoff-grade

# both grades' abstracts, each from its own build folder (a grade's sign-off builds its GDS
# but not its views), and the drop-in check
signoff-drop-in:
	$(MAKE) --no-print-directory GRADE=900mhz tile-views top-views
	$(MAKE) --no-print-directory GRADE=1ghz tile-views top-views
	$(MAKE) --no-print-directory GRADE=1ghz check-drop-in

signoff: python-packages
	$(RUN_TARGETS) --log-dir build/logs/signoff-grades \
	  --phase 1:$(subst $(space),$(comma),$(addprefix signoff-,$(SIGNOFF_GRADES))) \
	  $(if $(filter 1ghz,$(SIGNOFF_GRADES)),--phase 1:signoff-drop-in)
