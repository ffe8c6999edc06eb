DESIGN_JSON ?= design.json
THREADS ?= 8
TWIDDLE_WIDTH ?= 14

include flow/config.mk
include tools/tools.mk
include tests/grade/grade.mk

design = $(shell python3 -c 'import json; v = json.load(open("$(DESIGN_JSON)"))["$(1)"]; print(v if isinstance(v, str) else " ".join(v))')
export DESIGN_NAME := $(call design,top)
export RTL_FILES := $(call design,files)
export RTL_INCLUDES := $(call design,inc)
export RESET_PORTS := $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(" ".join(r["port"] for r in [d["reset"]] + d.get("more_resets", [])))')
export THREADS TWIDDLE_WIDTH

BUILD = build/$(DESIGN_NAME)
SYNTH_NETLIST = $(BUILD)/synth/$(DESIGN_NAME).v
FINAL = $(BUILD)/final
VIEWS = $(BUILD)/views
VIEW_FILES = $(VIEWS)/$(DESIGN_NAME).gds $(VIEWS)/$(DESIGN_NAME).lef $(VIEWS)/$(DESIGN_NAME).v \
             $(foreach m,$(VIEW_MODES),$(VIEWS)/$(DESIGN_NAME).$(m).sdc) \
             $(foreach c,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN_NAME)_$(c).lib $(VIEWS)/$(DESIGN_NAME)_$(c).spef)
LOGS = $(BUILD)/logs
REPORTS = $(BUILD)/reports
STAMPS = $(BUILD)/stamps
export SDC_FILE = flow/$(DESIGN_NAME).sdc
# constraint files that SDC_FILE sources, where it is a grade's file on top of the base's
SDC_DEPS ?=
SDC_FILES = $(SDC_FILE) $(SDC_DEPS) /opt/signoff/sdc.tcl
# the mode files (func, shift) of the configuration
SDC_STEM = flow/$(DESIGN_NAME)
# skew budgeted at capture registers after the tree, where a configuration names them
CAPTURE_SKEW_WRAPPERS ?=
CAPTURE_SKEW_CELL ?=
export CAPTURE_SKEW_WRAPPERS CAPTURE_SKEW_CELL
CAPTURE_SKEW_SCRIPT = $(if $(CAPTURE_SKEW_WRAPPERS),flow/capture_skew.tcl)
# the reset fan-out after named synchronizers built as a tree of buffers, where a configuration names them
RESET_TREE_SYNCHRONIZERS ?=
RESET_TREE_FANOUT ?=
RESET_TREE_CELLS ?=
export RESET_TREE_SYNCHRONIZERS RESET_TREE_FANOUT RESET_TREE_CELLS
RESET_TREE_SCRIPT = $(if $(RESET_TREE_SYNCHRONIZERS),flow/reset_tree.tcl)

# a speed grade (make GRADE=98m ...) is the base's design laid out again to its own constraints and settings in its
# own build folder; its file sets them
GRADE ?=
ifneq ($(GRADE),)
include flow/$(DESIGN_NAME)_$(GRADE).mk

# its design file for sign-off: the base's, with its own clock period and constraints
.PHONY: design-file
design-file: $(BUILD)/design.json
$(BUILD)/design.json: design.json flow/$(DESIGN_NAME)_$(GRADE).design.json scripts/eco_design.py
	mkdir -p $(BUILD)
	python3 scripts/eco_design.py design.json flow/$(DESIGN_NAME)_$(GRADE).design.json . > $@
endif

# the ECO revision: the patched sources in a copy under build/, its layout beside the base's
ECO_SOURCE = build/eco
ECO_BUILD = $(BUILD)_eco
ECO_FINAL = $(ECO_BUILD)/final
ECO_SYNTH_NETLIST = $(ECO_BUILD)/synth/$(DESIGN_NAME).v
ECO_PATCHES = $(wildcard eco/rtl.patch eco/tb.patch eco/unit.patch)
ECO_RTL_FILES = $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_STAMPS = $(ECO_BUILD)/stamps
ECO_ONLY = -o $(ECO_FINAL)/$(DESIGN_NAME).odb -o $(ECO_FINAL)/$(DESIGN_NAME).gds -o $(ECO_SYNTH_NETLIST)

# the metal-only revision: the base's sources with the mute patch, its layout made from the base's final database
# by rewiring spare cells
METAL_SOURCE = build/metal
METAL_BUILD = $(BUILD)_metal
METAL_FINAL = $(METAL_BUILD)/final
METAL_SYNTH_NETLIST = $(METAL_BUILD)/synth/$(DESIGN_NAME).v
METAL_PATCHES = $(wildcard eco/metal_rtl.patch eco/metal_tb.patch)
METAL_RTL_FILES = $(addprefix $(METAL_SOURCE)/,$(RTL_FILES))
METAL_STAMPS = $(METAL_BUILD)/stamps
METAL_ONLY = -o $(METAL_FINAL)/$(DESIGN_NAME).odb -o $(METAL_FINAL)/$(DESIGN_NAME).gds -o $(METAL_SYNTH_NETLIST)

LAYOUT_SCRIPTS = flow/setup.tcl flow/columns.tcl

# the outline is derived from the synthesized area until it is frozen in flow/$(DESIGN_NAME).outline.tcl
OUTLINE_CELL_AREA ?=
export OUTLINE_CELL_AREA
export OUTLINE_FILE ?= $(or $(wildcard flow/$(DESIGN_NAME).outline.tcl),$(BUILD)/outline.tcl)

# the pins are placed by interface until a release freezes them in flow/$(DESIGN_NAME).pins.tcl
export PIN_FILE ?= $(wildcard flow/$(DESIGN_NAME).pins.tcl)

OPENROAD = openroad -no_init -no_splash -exit
GDS_MERGE = klayout -zz -r

.PHONY: ci all synth synth-counts clock-banks outline floorplan pdn place spares scan cts groute route hold final views clock-report region-usage signoff picture early equivalence floorplan-check clean FORCE
all: place

# landing checks, as CI runs them
ci:
	scripts/ci.sh

synth: $(SYNTH_NETLIST)
outline: $(OUTLINE_FILE)
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb $(BUILD)/place.png
spares: $(BUILD)/4_spares.odb
scan: $(BUILD)/5_scan.odb
cts: $(BUILD)/6_cts.odb
groute: $(BUILD)/7_groute.odb
route: $(BUILD)/8_route.odb
hold: $(BUILD)/8_hold.odb
final: $(FINAL)/$(DESIGN_NAME).odb $(FINAL)/$(DESIGN_NAME).gds $(BUILD)/final.png
views: $(VIEW_FILES)
picture: $(BUILD)/place.png

# a stage's stamp changes only when the content of its inputs or the values of its settings change,
# and it is made after the stages that it reads
define stamp
	@mkdir -p $(STAMPS) $(LOGS) $(REPORTS)
	@{ sha256sum $(1) | cut -c1-64; printf '%s\n' $(foreach v,$(2),'$(v)=$($(v))'); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# run a layout step, with the tail of its log on failure
define layout_step
	$(PNR) $(1) > $(LOGS)/$(2).log 2>&1 || { tail -40 $(LOGS)/$(2).log; exit 1; }
endef

# synthesis
$(STAMPS)/synth: FORCE
	$(call stamp,$(RTL_FILES) tools/synth.tcl $(SDC_FILES) $(DESIGN_JSON),DESIGN_NAME RTL_FILES RTL_INCLUDES RESET_PORTS TWIDDLE_WIDTH LIB_FILES LEF_FILES SYNTH_DONT_USE_CELLS CLOCK_GATE_CELL)

$(SYNTH_NETLIST): $(STAMPS)/synth
	rm -rf $(BUILD)/synth && mkdir -p $(BUILD)/synth
	SYNTH_DIR=$(BUILD)/synth $(SYNTHESIZE) > $(LOGS)/1_synth.log 2>&1 || { tail -40 $(LOGS)/1_synth.log; exit 1; }

# cells by unit, from a synthesis that keeps the units apart
UNIT_MODULES = reset_sync ring_config config_sync cell_input cell_interleaver symbol_assembler symbol_store \
               papr_sequencer twiddle_rom fft_engine clip_unit tone_mask output_stage clock_gate
synth-counts: $(STAMPS)/synth
	rm -rf $(BUILD)/synth_counts && mkdir -p $(BUILD)/synth_counts
	SYNTH_DIR=$(BUILD)/synth_counts SYNTH_KEEP_MODULES="$(UNIT_MODULES)" $(SYNTHESIZE) > $(LOGS)/synth_counts.log 2>&1 || { tail -40 $(LOGS)/synth_counts.log; exit 1; }
	grep -E '^=== |cells$$' $(BUILD)/synth_counts/cell_usage.rpt

# register banks of the synthesized netlist by what clocks them: the port, a gate of the RTL or one of synthesis
clock-banks: $(SYNTH_NETLIST)
	scripts/clock_banks.py $(SYNTH_NETLIST) $(CLOCK_GATE_CELL)

# outline from the synthesized area
$(STAMPS)/outline: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) flow/outline.tcl $(LAYOUT_SCRIPTS) $(SDC_FILES),CORE_UTILIZATION CORE_MARGIN PIN_COLUMN_WIDTH MACRO_PLACE_HALO MACRO_ROW_GAP COLUMN_GAPS SCAN_SWAP OUTLINE_CELL_AREA PLACE_SITE LEF_FILES)

$(BUILD)/outline.tcl: $(STAMPS)/outline
	NETLIST=$(SYNTH_NETLIST) $(call layout_step,flow/outline.tcl,outline)

# floorplan: outline, macros, pins and the scan swap
$(STAMPS)/floorplan: $(SYNTH_NETLIST) $(OUTLINE_FILE) FORCE
	$(call stamp,$(SYNTH_NETLIST) $(OUTLINE_FILE) $(PIN_FILE) flow/floorplan.tcl flow/scan.tcl $(LAYOUT_SCRIPTS) $(SDC_FILES),MACRO_PLACE_HALO MACRO_ROW_GAP COLUMN_GAPS PIN_COLUMN_WIDTH MIN_ROUTING_LAYER MAX_ROUTING_LAYER IO_PLACER_H IO_PLACER_V SCAN_SWAP SCAN_ENABLE_PORT CLOCK_GATE_CELL TIELO_CELL_AND_PORT LEF_FILES LIB_FILES)

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan
	NETLIST=$(SYNTH_NETLIST) OUTPUT_DB=$@ OUTPUT_DEF=$(@:.odb=.def) $(call layout_step,flow/floorplan.tcl,2_floorplan)

# power grid
$(STAMPS)/pdn: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$(BUILD)/2_floorplan.odb flow/pdn.tcl flow/setup.tcl $(SDC_FILES),PDN_RAIL_WIDTH PDN_TOP_WIDTH PDN_TOP_PITCH PDN_TOP_OFFSET PDN_MACRO_STRAP_WIDTH PDN_MACRO_STRAP_PITCH LIB_FILES)

$(BUILD)/3_pdn.odb: $(STAMPS)/pdn
	INPUT_DB=$(BUILD)/2_floorplan.odb OUTPUT_DB=$@ OUTPUT_DEF=$(@:.odb=.def) $(call layout_step,flow/pdn.tcl,3_pdn)

# global placement
$(STAMPS)/place: $(BUILD)/3_pdn.odb FORCE
	$(call stamp,$(BUILD)/3_pdn.odb flow/place.tcl flow/setup.tcl $(SDC_FILES),PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN DONT_USE_CELLS LIB_FILES)

$(BUILD)/4_place.odb: $(STAMPS)/place
	INPUT_DB=$(BUILD)/3_pdn.odb OUTPUT_DB=$@ OUTPUT_DEF=$(@:.odb=.def) OUTPUT_NETLIST=$(@:.odb=.v) REPORT_DIR=$(REPORTS) \
	    $(call layout_step,flow/place.tcl,4_place)

# the spare pool, clusters in every column by the logic placed there
SPARE_LIST = $(BUILD)/spares.txt
$(STAMPS)/spares: $(BUILD)/4_place.odb FORCE
	$(call stamp,$(BUILD)/4_place.odb flow/spares.tcl $(LAYOUT_SCRIPTS) $(SDC_FILES),SPARE_CLUSTERS SPARE_GATE_CLUSTERS SPARE_CLUSTER_CELLS SPARE_PINS_CELLS SPARE_RING_FLOPS SPARE_FLOP SPARE_CLOCK SPARE_RING_CLOCK SPARE_CLUSTER_WIDTH SPARE_CHANNEL_MARGIN SCAN_ENABLE_PORT MACRO_PLACE_HALO DONT_USE_CELLS LIB_FILES)

$(BUILD)/4_spares.odb: $(STAMPS)/spares
	INPUT_DB=$(BUILD)/4_place.odb OUTPUT_DB=$@ OUTPUT_DEF=$(@:.odb=.def) SPARE_LIST=$(SPARE_LIST) \
	    $(call layout_step,flow/spares.tcl,4_spares)

# scan chains stitched by placement, port buffers
SCAN_CHAIN_FILE = $(BUILD)/scan_chains.txt
$(STAMPS)/scan: $(BUILD)/4_spares.odb FORCE
	$(call stamp,$(BUILD)/4_spares.odb flow/scan_stitch.tcl flow/load.tcl $(SDC_FILES),SCAN_SWAP SCAN_CHAINS SCAN_STRIPE_WIDTH SCAN_CHAIN_END_EXCLUDE CORNERS SLOW_LIB_FILES FAST_LIB_FILES DONT_USE_CELLS)

$(BUILD)/5_scan.odb: $(STAMPS)/scan
	INPUT_DB=$(BUILD)/4_spares.odb OUTPUT_DB=$@ OUTPUT_DEF=$(@:.odb=.def) REPORT_DIR=$(REPORTS) SCAN_CHAIN_FILE=$(SCAN_CHAIN_FILE) \
	    $(call layout_step,flow/scan_stitch.tcl,5_scan)

# clock trees, then setup and hold repair at both corners
$(STAMPS)/cts: $(BUILD)/5_scan.odb FORCE
	$(call stamp,$(BUILD)/5_scan.odb flow/cts.tcl flow/load.tcl flow/report.tcl $(SDC_FILES) $(RESET_TREE_SCRIPT) $(CAPTURE_SKEW_SCRIPT),RESET_TREE_SYNCHRONIZERS RESET_TREE_FANOUT RESET_TREE_CELLS CAPTURE_SKEW_WRAPPERS CAPTURE_SKEW_CELL CTS_BUF_LIST CTS_CLUSTER_SIZE CTS_MAX_SKEW SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN CORNERS SLOW_LIB_FILES FAST_LIB_FILES DONT_USE_CELLS)

$(BUILD)/6_cts.odb: $(STAMPS)/cts
	INPUT_DB=$(BUILD)/5_scan.odb OUTPUT_DB=$@ OUTPUT_DEF=$(@:.odb=.def) REPORT_DIR=$(REPORTS) $(call layout_step,flow/cts.tcl,6_cts)

# global routing, with timing repair and antenna diodes
$(STAMPS)/groute: $(BUILD)/6_cts.odb FORCE
	$(call stamp,$(BUILD)/6_cts.odb flow/global_route.tcl flow/load.tcl flow/report.tcl $(SDC_FILES),MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_TRUNK_LAYER GRT_LAYER_ADJUSTMENTS GLOBAL_ROUTE_ARGS SLEW_MARGIN CAP_MARGIN ANTENNA_DIODE_CELL ANTENNA_RATIO_MARGIN SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN CORNERS SLOW_LIB_FILES FAST_LIB_FILES DONT_USE_CELLS)

$(BUILD)/7_groute.odb: $(STAMPS)/groute
	INPUT_DB=$(BUILD)/6_cts.odb OUTPUT_DB=$@ OUTPUT_DEF=$(@:.odb=.def) REPORT_DIR=$(REPORTS) $(call layout_step,flow/global_route.tcl,7_groute)

# detailed routing
$(STAMPS)/route: $(BUILD)/7_groute.odb FORCE
	$(call stamp,$(BUILD)/7_groute.odb flow/route.tcl flow/load.tcl flow/report.tcl $(SDC_FILES),MIN_ROUTING_LAYER MAX_ROUTING_LAYER RCX_RULES CORNERS SLOW_LIB_FILES FAST_LIB_FILES DONT_USE_CELLS)

$(BUILD)/8_route.odb: $(STAMPS)/route
	INPUT_DB=$(BUILD)/7_groute.odb OUTPUT_DB=$@ OUTPUT_DEF=$(@:.odb=.def) REPORT_DIR=$(REPORTS) $(call layout_step,flow/route.tcl,8_route)

# hold repair after detailed routing, on parasitics taken as sign-off takes them
$(STAMPS)/hold: $(BUILD)/8_route.odb FORCE
	$(call stamp,$(BUILD)/8_route.odb flow/route_hold.tcl flow/load.tcl flow/report.tcl $(SDC_FILES),ROUTE_HOLD_MARGIN SETUP_SLACK_MARGIN GLOBAL_ROUTE_ARGS MIN_ROUTING_LAYER MAX_ROUTING_LAYER RCX_RULES CORNERS SLOW_LIB_FILES FAST_LIB_FILES DONT_USE_CELLS)

$(BUILD)/8_hold.odb: $(STAMPS)/hold
	INPUT_DB=$(BUILD)/8_route.odb OUTPUT_DB=$@ OUTPUT_DEF=$(@:.odb=.def) REPORT_DIR=$(REPORTS) $(call layout_step,flow/route_hold.tcl,8_hold)

# filler cells, the final database, DEF and netlist, and the GDS
$(STAMPS)/final: $(BUILD)/8_hold.odb FORCE
	$(call stamp,$(BUILD)/8_hold.odb flow/final.tcl flow/load.tcl $(SDC_FILES),FILL_CELLS CORNERS SLOW_LIB_FILES FAST_LIB_FILES)

$(FINAL)/$(DESIGN_NAME).odb: $(STAMPS)/final
	mkdir -p $(FINAL)
	INPUT_DB=$(BUILD)/8_hold.odb OUTPUT_DB=$@ OUTPUT_DEF=$(@:.odb=.def) OUTPUT_NETLIST=$(@:.odb=.v) $(call layout_step,flow/final.tcl,9_final)

$(FINAL)/$(DESIGN_NAME).gds: $(FINAL)/$(DESIGN_NAME).odb flow/gds.py
	INPUT_DEF=$(FINAL)/$(DESIGN_NAME).def OUTPUT_GDS=$@ $(GDS_MERGE) flow/gds.py > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; exit 1; }

# hand-off views: GDS, abstract, netlist, constraints by mode, and Liberty and parasitics by corner
$(VIEWS)/$(DESIGN_NAME).gds: $(FINAL)/$(DESIGN_NAME).gds
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(DESIGN_NAME).lef $(VIEWS)/$(DESIGN_NAME).v &: $(FINAL)/$(DESIGN_NAME).odb flow/views.tcl
	mkdir -p $(VIEWS)
	INPUT_DB=$< OUTPUT_LEF=$(VIEWS)/$(DESIGN_NAME).lef OUTPUT_NETLIST=$(VIEWS)/$(DESIGN_NAME).v \
	    $(call layout_step,flow/views.tcl,views)

$(VIEWS)/$(DESIGN_NAME).%.sdc: $(FINAL)/$(DESIGN_NAME).odb flow/mode_view.tcl $(SDC_FILES) $(SDC_STEM).%.sdc
	mkdir -p $(VIEWS)
	INPUT_DB=$< VIEW_SDC=$(SDC_STEM).$*.sdc OUTPUT_SDC=$@ $(call layout_step,flow/mode_view.tcl,view_$*_sdc)

$(VIEWS)/$(DESIGN_NAME)_%.lib $(VIEWS)/$(DESIGN_NAME)_%.spef: $(FINAL)/$(DESIGN_NAME).odb flow/timing_views.tcl $(SDC_FILES)
	mkdir -p $(VIEWS)
	INPUT_DB=$< VIEW_LIB_FILES="$(VIEW_LIB_$*)" VIEW_RCX_RULES=$(VIEW_RCX_$*) VIEW_CAP_SCALE=$(VIEW_CAP_SCALE_$*) \
	    VIEW_SDC=$(SDC_STEM).func.sdc \
	    VIEW_LIBRARY=$(DESIGN_NAME)_$* OUTPUT_LIB=$(VIEWS)/$(DESIGN_NAME)_$*.lib OUTPUT_SPEF=$(VIEWS)/$(DESIGN_NAME)_$*.spef \
	    $(call layout_step,flow/timing_views.tcl,view_$*)

# insertion delay, skew, port registers and free leaf places of a stage after the tree
CLOCK_REPORT_STAGE ?= 6_cts
CLOCK_REPORT_DB ?= $(BUILD)/$(CLOCK_REPORT_STAGE).odb
clock_parasitics = $(if $(filter 6_cts,$(1)),placement,$(if $(filter 7_groute,$(1)),global_routing,extracted))
clock-report: $(CLOCK_REPORT_DB)
	INPUT_DB=$< CLOCK_REPORT_STAGE=$(CLOCK_REPORT_STAGE) CLOCK_REPORT_PARASITICS=$(call clock_parasitics,$(CLOCK_REPORT_STAGE)) \
	    SDC_FILE=$(SDC_STEM).func.sdc CLOCK_REPORT_FILE=$(REPORTS)/$(CLOCK_REPORT_STAGE)_clock.rpt \
	    $(call layout_step,scripts/clock_report.tcl,$(CLOCK_REPORT_STAGE)_clock)
	cat $(REPORTS)/$(CLOCK_REPORT_STAGE)_clock.rpt

# slack by path class of a stage: ideal clocks at placement, the tree's clocks after it, with each stage's parasitics
CLASS_STAGE ?= 4_place
CLASS_SLACK_MAX ?= 1.0
class_parasitics = $(if $(filter 4_place 4_spares 5_scan,$(1)),ideal,$(if $(filter 6_cts,$(1)),placement,$(if $(filter 7_groute,$(1)),global_routing,extracted)))
.PHONY: path-classes
path-classes: $(BUILD)/$(CLASS_STAGE).odb
	INPUT_DB=$< CLASS_STAGE=$(CLASS_STAGE) CLASS_PARASITICS=$(call class_parasitics,$(CLASS_STAGE)) \
	    CLASS_SLACK_MAX=$(CLASS_SLACK_MAX) CLASS_REPORT=$(REPORTS)/$(CLASS_STAGE)_classes.rpt \
	    $(call layout_step,scripts/path_classes.tcl,$(CLASS_STAGE)_classes)
	sed -n '1,/^classes:/p' $(REPORTS)/$(CLASS_STAGE)_classes.rpt

# routing usage by layer in the clip unit's tiles of the final layout
REGION_UNIT ?= u_clip_unit
region-usage: $(FINAL)/$(DESIGN_NAME).odb
	INPUT_DB=$< REGION_UNIT=$(REGION_UNIT) REGION_TILE_UM=36 REGION_LAYERS="Metal2 Metal3 Metal4 Metal5" \
	    REGION_REPORT=$(REPORTS)/region_usage.rpt $(call layout_step,scripts/region_usage.tcl,region_usage)
	cat $(REPORTS)/region_usage.rpt

# picture of the placed layout
$(BUILD)/place.png: $(BUILD)/4_place.odb flow/picture.tcl
	INPUT_DEF=$(BUILD)/4_place.def PICTURE_FILE=$@ PICTURE_WIDTH=2400 $(PICTURE) flow/picture.tcl > $(LOGS)/picture.log 2>&1 || { tail -20 $(LOGS)/picture.log; exit 1; }

# small picture of the routed layout, for the README
$(BUILD)/final.png: $(FINAL)/$(DESIGN_NAME).odb flow/picture.tcl
	INPUT_DEF=$(FINAL)/$(DESIGN_NAME).def PICTURE_FILE=$@ PICTURE_WIDTH=960 $(PICTURE) flow/picture.tcl > $(LOGS)/final_picture.log 2>&1 || { tail -20 $(LOGS)/final_picture.log; exit 1; }

# floorplan and scan targets on the placed design
CHECK_DEF ?= $(BUILD)/4_spares.def
floorplan-check: $(BUILD)/4_spares.odb
	PLACED_DEF=$(CHECK_DEF) FLOORPLAN_DEF=$(BUILD)/2_floorplan.def $(OPENROAD) scripts/check_floorplan.tcl

# constraints and taps before routing
early: $(BUILD)/4_place.odb
	test -f signoff/$(DESIGN_NAME).toml
	signoff run signoff/$(DESIGN_NAME).toml --early $(BUILD)/4_place.def

# the 98.304 MHz speed grade, by the rules above in its own folder with its own settings
.PHONY: grade grade-checks
grade:
	$(MAKE) GRADE=98m design-file synth final views

# its own checks: scan shift, one clock a chain, reset, floorplan with spares, clock report, spare map, views,
# power breakdown and the final proof; its port traces are not compared with the 85 MHz ones, since ring_clk keeps
# 50 ns and the cycles of the two clocks line up differently
grade-checks:
	$(MAKE) GRADE=98m scan-shift chain-clocks reset-check floorplan-check clock-report spare-map views-check \
	    views-arrivals power-breakdown final-equivalence CLOCK_REPORT_STAGE=8_hold

# every stage from the sources, then the sign-off of the three revisions and the speed grade, each in both modes,
# two at a time, and then the project's own checks on each, the front unit bench, the port traces of every bench
# run of each revision, the SRAM access counts, the power breakdowns and the final proofs; the command's verdicts
# are kept for the exit status
# (SIGNOFF_FLAGS=--record writes the figures to runs/signoff.csv)
signoff: $(SYNTH_NETLIST) $(FINAL)/$(DESIGN_NAME).odb $(FINAL)/$(DESIGN_NAME).gds $(BUILD)/final.png $(VIEW_FILES) \
         eco-source $(ECO_SYNTH_NETLIST) $(ECO_FINAL)/$(DESIGN_NAME).odb $(ECO_FINAL)/$(DESIGN_NAME).gds eco-views \
         metal-source $(METAL_SYNTH_NETLIST) $(METAL_FINAL)/$(DESIGN_NAME).odb $(METAL_FINAL)/$(DESIGN_NAME).gds metal-views \
         grade
	scripts/signoff_revisions.sh $(SIGNOFF_FLAGS); echo $$? > build/signoff_status
	$(MAKE) scan-shift chain-clocks reset-check floorplan-check clock-report trace-compare spare-map views-check views-arrivals CLOCK_REPORT_STAGE=8_hold
	$(MAKE) eco-checks eco-paths metal-checks metal-paths front-bench
	$(MAKE) trace-runs eco-trace-runs metal-trace-runs macro-accesses
	$(MAKE) power-breakdown eco-power-breakdown metal-power-breakdown
	$(MAKE) final-equivalence eco-equivalence metal-equivalence
	$(MAKE) grade-checks grade-bench
	exit $$(cat build/signoff_status)

# the timing views in corner order: every clock-to-output arc shorter at the fast corner than at the typical one,
# and there than at the slow one
.PHONY: views-check
views-check: $(VIEW_FILES)
	scripts/check_views.py $(VIEWS) --design $(DESIGN_NAME)

# output-port arrivals on the views' parasitics against sign-off's, at every corner, on the last sign-off run's layout
.PHONY: views-arrivals
views-arrivals: $(VIEW_FILES)
	for run in "slow slow_1p08V_125C" "typ typ_1p20V_25C" "fast fast_1p32V_m40C"; do set -- $$run; \
	    for source in signoff view; do \
	        if [ $$source = signoff ]; then spef=$(SIGNOFF_OUT)/$(notdir $(BUILD))/parasitics/$$2.spef; \
	        else spef=$(VIEWS)/$(DESIGN_NAME)_$$1.spef; fi; \
	        SIGNOFF_DIR=$(SIGNOFF_OUT)/$(notdir $(BUILD)) PATH_CORNER=$$2 PATH_SDC=$(SDC_STEM).func.sdc \
	            PORT_SPEF=$$spef $(OPENROAD) scripts/port_arrivals.tcl > $(REPORTS)/arrivals_$$1_$$source.rpt 2>&1 \
	            || { tail -20 $(REPORTS)/arrivals_$$1_$$source.rpt; exit 1; }; \
	    done; \
	done
	scripts/compare_arrivals.py $(REPORTS) slow typ fast

# the spare map of a final layout, with its count against the pool stage's list
SPARE_DEF ?= $(FINAL)/$(DESIGN_NAME).def
SPARE_MAP ?= $(BUILD)/spare_map.csv
spare-map: $(SPARE_DEF)
	INPUT_DEF=$(SPARE_DEF) SPARE_LIST=$(SPARE_LIST) SPARE_MAP=$(SPARE_MAP) $(OPENROAD) scripts/spare_map.tcl \
	    > $(LOGS)/spare_map.log 2>&1; status=$$?; grep -v '^\[' $(LOGS)/spare_map.log | tail -8; exit $$status

# the placed netlist against the RTL
equivalence: $(BUILD)/4_place.odb
	$(call equivalence,$(BUILD)/equivalence,$(BUILD)/4_place.v,$(BUILD)/synth/hints)

# the final netlist against the RTL, with the SRAMs compared at their pins
.PHONY: final-equivalence
final-equivalence: $(FINAL)/$(DESIGN_NAME).odb
	$(call equivalence,$(BUILD)/equivalence_final,$(FINAL)/$(DESIGN_NAME).v,$(BUILD)/synth/hints)

clean:
	rm -rf $(BUILD)

FORCE:

# verification scripts: port traces against the baseline, known outputs after reset, scan shift
.PHONY: trace-compare reset-check scan-shift
trace-compare:
	scripts/trace_compare.py

reset-check: $(SYNTH_NETLIST)
	scripts/reset_check.sh rtl
	scripts/reset_check.sh netlist $(SYNTH_NETLIST)

scan-shift: $(FINAL)/$(DESIGN_NAME).odb
	scripts/scan_shift.sh $(FINAL)/$(DESIGN_NAME).v $(SCAN_CHAIN_FILE)

# the port traces of every bench run against those of the baseline commit in runs/trace_runs_baseline.txt, by revision
.PHONY: trace-runs eco-trace-runs metal-trace-runs
TRACE_RUNS_FLAGS ?=
trace-runs:
	scripts/trace_runs.py $(TRACE_RUNS_FLAGS)

eco-trace-runs:
	scripts/trace_runs.py --revision eco $(TRACE_RUNS_FLAGS)

metal-trace-runs:
	scripts/trace_runs.py --revision metal $(TRACE_RUNS_FLAGS)

# every scan chain of a layout holds flip-flops of one clock: chains and clocks traced through the layout's nets,
# and the chain file that the scan shift simulation reads compared with them (CI runs it on the stitched placement)
.PHONY: chain-clocks
CHAIN_DEF ?= $(FINAL)/$(DESIGN_NAME).def
CHAIN_FILE ?= $(SCAN_CHAIN_FILE)
CHAIN_NAME ?= $(DESIGN_NAME)
CHAIN_REPORT ?= $(REPORTS)/chain_clocks.rpt
chain-clocks:
	@mkdir -p $(dir $(CHAIN_REPORT))
	scripts/check_chain_clocks.py $(CHAIN_DEF) --liberty $(SLOW_LIB_FILES) --chains $(CHAIN_FILE) --name "$(CHAIN_NAME)" \
	    > $(CHAIN_REPORT); status=$$?; cat $(CHAIN_REPORT); exit $$status

# the ECO revision: patched copy, synthesis, and the netlist edits on the base's final database
.PHONY: eco-source eco eco-views eco-checks eco-equivalence eco-unit eco-paths
eco-source: $(ECO_STAMPS)/source
eco: $(ECO_FINAL)/$(DESIGN_NAME).odb $(ECO_FINAL)/$(DESIGN_NAME).gds

# a patched copy of the sources: rtl, tb and the unit benches copied, the patches applied, and the revision's
# design.json with its own bench runs
define patched_source
	@mkdir -p $(dir $@)
	@{ sha256sum $(2) design.json $(3) scripts/eco_design.py $$(find rtl tb tests/unit -type f | sort) \
	    | cut -c1-64; } > $@.new
	@if cmp -s $@.new $@ && [ -d $(1)/rtl ]; then rm $@.new; else \
	    rm -rf $(1) && mkdir -p $(1)/tests && cp -r rtl tb $(1)/ && cp -r tests/unit $(1)/tests/ && \
	    ln -s $(CURDIR)/model $(1)/model && ln -s $(CURDIR)/tests/cases $(1)/tests/cases && \
	    for patch in $(2); do patch -s -p1 -d $(1) < $$patch || exit 1; done && \
	    python3 scripts/eco_design.py design.json $(3) $(1) > $(1)/design.json && \
	    mv $@.new $@ && echo "$(1): patched"; fi
endef

$(ECO_STAMPS)/source: FORCE
	$(call patched_source,$(ECO_SOURCE),$(ECO_PATCHES),eco/design.json)

$(ECO_STAMPS)/synth: $(ECO_STAMPS)/source FORCE
	$(call stamp,$(ECO_RTL_FILES) tools/synth.tcl $(SDC_FILES),DESIGN_NAME RESET_PORTS TWIDDLE_WIDTH LIB_FILES LEF_FILES SYNTH_DONT_USE_CELLS CLOCK_GATE_CELL)

$(ECO_SYNTH_NETLIST): $(ECO_STAMPS)/synth
	rm -rf $(ECO_BUILD)/synth && mkdir -p $(ECO_BUILD)/synth $(ECO_BUILD)/logs
	SYNTH_DIR=$(ECO_BUILD)/synth RTL_FILES="$(ECO_RTL_FILES)" $(SYNTHESIZE) > $(ECO_BUILD)/logs/1_synth.log 2>&1 \
	    || { tail -40 $(ECO_BUILD)/logs/1_synth.log; exit 1; }

# the metal-only revision's patched copy and its synthesis
.PHONY: metal-source
metal-source: $(METAL_STAMPS)/source

$(METAL_STAMPS)/source: FORCE
	$(call patched_source,$(METAL_SOURCE),$(METAL_PATCHES),eco/metal_design.json)

$(METAL_STAMPS)/synth: $(METAL_STAMPS)/source FORCE
	$(call stamp,$(METAL_RTL_FILES) tools/synth.tcl $(SDC_FILES),DESIGN_NAME RESET_PORTS TWIDDLE_WIDTH LIB_FILES LEF_FILES SYNTH_DONT_USE_CELLS CLOCK_GATE_CELL)

$(METAL_SYNTH_NETLIST): $(METAL_STAMPS)/synth
	rm -rf $(METAL_BUILD)/synth && mkdir -p $(METAL_BUILD)/synth $(METAL_BUILD)/logs
	SYNTH_DIR=$(METAL_BUILD)/synth RTL_FILES="$(METAL_RTL_FILES)" $(SYNTHESIZE) > $(METAL_BUILD)/logs/1_synth.log 2>&1 \
	    || { tail -40 $(METAL_BUILD)/logs/1_synth.log; exit 1; }

# the rewiring of spares on the base's final database, and its routing
$(METAL_STAMPS)/edits: $(METAL_SYNTH_NETLIST) $(FINAL)/$(DESIGN_NAME).odb FORCE
	$(call stamp,$(METAL_SYNTH_NETLIST) $(SYNTH_NETLIST) $(FINAL)/$(DESIGN_NAME).v $(FINAL)/$(DESIGN_NAME).def $(SPARE_LIST) scripts/metal_patch.py scripts/eco_patch.py,SLOW_LIB_FILES METAL_REPEATER_SPAN)

$(METAL_BUILD)/metal_edits.tcl: $(METAL_STAMPS)/edits
	mkdir -p $(METAL_BUILD)/reports
	python3 scripts/metal_patch.py --base-synth $(SYNTH_NETLIST) --metal-synth $(METAL_SYNTH_NETLIST) \
	    --base-final $(FINAL)/$(DESIGN_NAME).v --base-def $(FINAL)/$(DESIGN_NAME).def --chains $(SCAN_CHAIN_FILE) \
	    --spares $(SPARE_LIST) --liberty $(SLOW_LIB_FILES) --repeater-span $(METAL_REPEATER_SPAN) --tcl $@ \
	    --report $(METAL_BUILD)/reports/metal_patch.rpt

$(METAL_STAMPS)/metal: $(METAL_BUILD)/metal_edits.tcl FORCE
	$(call stamp,$(METAL_BUILD)/metal_edits.tcl $(FINAL)/$(DESIGN_NAME).odb flow/metal.tcl flow/load.tcl flow/report.tcl $(SDC_FILES),GLOBAL_ROUTE_ARGS FILL_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER RCX_RULES CORNERS SLOW_LIB_FILES FAST_LIB_FILES DONT_USE_CELLS)

$(METAL_FINAL)/$(DESIGN_NAME).odb: $(METAL_STAMPS)/metal
	mkdir -p $(METAL_FINAL) $(METAL_BUILD)/logs $(METAL_BUILD)/reports
	INPUT_DB=$(FINAL)/$(DESIGN_NAME).odb METAL_EDITS=$(METAL_BUILD)/metal_edits.tcl REPORT_DIR=$(METAL_BUILD)/reports \
	    OUTPUT_DB=$@ OUTPUT_DEF=$(@:.odb=.def) OUTPUT_NETLIST=$(@:.odb=.v) $(PNR) flow/metal.tcl > $(METAL_BUILD)/logs/metal.log 2>&1 \
	    || { tail -40 $(METAL_BUILD)/logs/metal.log; exit 1; }

$(METAL_FINAL)/$(DESIGN_NAME).gds: $(METAL_FINAL)/$(DESIGN_NAME).odb flow/gds.py
	INPUT_DEF=$(METAL_FINAL)/$(DESIGN_NAME).def OUTPUT_GDS=$@ $(GDS_MERGE) flow/gds.py > $(METAL_BUILD)/logs/gds.log 2>&1 \
	    || { tail -20 $(METAL_BUILD)/logs/gds.log; exit 1; }

.PHONY: metal
metal: $(METAL_FINAL)/$(DESIGN_NAME).odb $(METAL_FINAL)/$(DESIGN_NAME).gds

# the edits: new registers with their cones, the clip unit's selection, clock leaves and scan places
$(ECO_STAMPS)/edits: $(ECO_SYNTH_NETLIST) $(FINAL)/$(DESIGN_NAME).odb FORCE
	$(call stamp,$(ECO_SYNTH_NETLIST) $(SYNTH_NETLIST) $(FINAL)/$(DESIGN_NAME).v $(FINAL)/$(DESIGN_NAME).def $(SCAN_CHAIN_FILE) scripts/eco_patch.py,SLOW_LIB_FILES)

$(ECO_BUILD)/eco_edits.tcl: $(ECO_STAMPS)/edits
	mkdir -p $(ECO_BUILD)/reports
	python3 scripts/eco_patch.py --base-synth $(SYNTH_NETLIST) --eco-synth $(ECO_SYNTH_NETLIST) \
	    --base-final $(FINAL)/$(DESIGN_NAME).v --base-def $(FINAL)/$(DESIGN_NAME).def --chains $(SCAN_CHAIN_FILE) \
	    --liberty $(SLOW_LIB_FILES) --tcl $@ --chains-out $(ECO_BUILD)/scan_chains.txt --report $(ECO_BUILD)/reports/eco_patch.rpt

$(ECO_STAMPS)/eco: $(ECO_BUILD)/eco_edits.tcl FORCE
	$(call stamp,$(ECO_BUILD)/eco_edits.tcl $(FINAL)/$(DESIGN_NAME).odb flow/eco.tcl flow/load.tcl flow/report.tcl $(SDC_FILES),SLEW_MARGIN CAP_MARGIN SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN GLOBAL_ROUTE_ARGS ANTENNA_DIODE_CELL ANTENNA_RATIO_MARGIN FILL_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER RCX_RULES CORNERS SLOW_LIB_FILES FAST_LIB_FILES DONT_USE_CELLS)

$(ECO_FINAL)/$(DESIGN_NAME).odb: $(ECO_STAMPS)/eco
	mkdir -p $(ECO_FINAL) $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	INPUT_DB=$(FINAL)/$(DESIGN_NAME).odb ECO_EDITS=$(ECO_BUILD)/eco_edits.tcl REPORT_DIR=$(ECO_BUILD)/reports \
	    OUTPUT_DB=$@ OUTPUT_DEF=$(@:.odb=.def) OUTPUT_NETLIST=$(@:.odb=.v) $(PNR) flow/eco.tcl > $(ECO_BUILD)/logs/eco.log 2>&1 \
	    || { tail -40 $(ECO_BUILD)/logs/eco.log; exit 1; }

$(ECO_FINAL)/$(DESIGN_NAME).gds: $(ECO_FINAL)/$(DESIGN_NAME).odb flow/gds.py
	INPUT_DEF=$(ECO_FINAL)/$(DESIGN_NAME).def OUTPUT_GDS=$@ $(GDS_MERGE) flow/gds.py > $(ECO_BUILD)/logs/gds.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/logs/gds.log; exit 1; }

# hand-off views and the project's own checks, by the base's rules on the ECO's folder
eco-views: $(ECO_FINAL)/$(DESIGN_NAME).odb $(ECO_FINAL)/$(DESIGN_NAME).gds
	$(MAKE) $(ECO_ONLY) BUILD=$(ECO_BUILD) views $(ECO_BUILD)/final.png

eco-checks: $(ECO_FINAL)/$(DESIGN_NAME).odb $(ECO_SYNTH_NETLIST)
	scripts/scan_shift.sh $(ECO_FINAL)/$(DESIGN_NAME).v $(ECO_BUILD)/scan_chains.txt
	$(MAKE) chain-clocks CHAIN_DEF=$(ECO_FINAL)/$(DESIGN_NAME).def CHAIN_FILE=$(ECO_BUILD)/scan_chains.txt \
	    CHAIN_NAME=$(DESIGN_NAME)_eco CHAIN_REPORT=$(ECO_BUILD)/reports/chain_clocks.rpt
	scripts/reset_check.sh rtl $(ECO_RTL_FILES)
	scripts/reset_check.sh netlist $(ECO_FINAL)/$(DESIGN_NAME).v
	$(MAKE) floorplan-check CHECK_DEF=$(ECO_FINAL)/$(DESIGN_NAME).def
	$(MAKE) $(ECO_ONLY) BUILD=$(ECO_BUILD) clock-report CLOCK_REPORT_STAGE=eco CLOCK_REPORT_DB=$(ECO_FINAL)/$(DESIGN_NAME).odb
	scripts/eco_frozen.py $(FINAL)/$(DESIGN_NAME).def $(ECO_FINAL)/$(DESIGN_NAME).def
	$(MAKE) $(ECO_ONLY) BUILD=$(ECO_BUILD) views-check
	scripts/trace_compare.py --design $(ECO_SOURCE)/design.json --work build/trace_eco

# hand-off views and the project's own checks of the metal-only revision; its scan chains are the base's
.PHONY: metal-views metal-checks layer-compare
metal-views: $(METAL_FINAL)/$(DESIGN_NAME).odb $(METAL_FINAL)/$(DESIGN_NAME).gds
	$(MAKE) $(METAL_ONLY) BUILD=$(METAL_BUILD) views $(METAL_BUILD)/final.png

metal-checks: $(METAL_FINAL)/$(DESIGN_NAME).odb $(METAL_SYNTH_NETLIST)
	scripts/scan_shift.sh $(METAL_FINAL)/$(DESIGN_NAME).v $(SCAN_CHAIN_FILE)
	$(MAKE) chain-clocks CHAIN_DEF=$(METAL_FINAL)/$(DESIGN_NAME).def CHAIN_FILE=$(SCAN_CHAIN_FILE) \
	    CHAIN_NAME=$(DESIGN_NAME)_metal CHAIN_REPORT=$(METAL_BUILD)/reports/chain_clocks.rpt
	scripts/reset_check.sh rtl $(METAL_RTL_FILES)
	scripts/reset_check.sh netlist $(METAL_FINAL)/$(DESIGN_NAME).v
	$(MAKE) floorplan-check CHECK_DEF=$(METAL_FINAL)/$(DESIGN_NAME).def
	$(MAKE) $(METAL_ONLY) BUILD=$(METAL_BUILD) clock-report CLOCK_REPORT_STAGE=metal CLOCK_REPORT_DB=$(METAL_FINAL)/$(DESIGN_NAME).odb
	$(MAKE) spare-map SPARE_DEF=$(METAL_FINAL)/$(DESIGN_NAME).def SPARE_MAP=$(METAL_BUILD)/spare_map.csv
	$(MAKE) layer-compare
	$(MAKE) $(METAL_ONLY) BUILD=$(METAL_BUILD) views-check
	scripts/trace_compare.py --design $(METAL_SOURCE)/design.json --work build/trace_metal

# the metal-only revision's GDS against the base's, layer by layer: only metal and via layers may differ
layer-compare: $(FINAL)/$(DESIGN_NAME).gds $(METAL_FINAL)/$(DESIGN_NAME).gds
	mkdir -p $(METAL_BUILD)/reports
	scripts/compare_layers.py $(FINAL)/$(DESIGN_NAME).gds $(METAL_FINAL)/$(DESIGN_NAME).gds --metal-only \
	    --threads $(THREADS) > $(METAL_BUILD)/reports/layers.rpt 2>&1; status=$$?; cat $(METAL_BUILD)/reports/layers.rpt; \
	    exit $$status

# slack of the clip unit's selection in both revisions and of the paths through the ECO's cells, on the layouts and
# parasitics of the last sign-off runs, and the shift mode's hold and setup on the scan links of the ECO's registers
SIGNOFF_OUT = build/signoff
eco-paths:
	for run in "$(DESIGN_NAME) slow_1p08V_125C max" "$(DESIGN_NAME)_eco slow_1p08V_125C max" \
	           "$(DESIGN_NAME)_eco fast_1p32V_m40C min"; do set -- $$run; \
	    SIGNOFF_DIR=$(SIGNOFF_OUT)/$$1 PATH_CORNER=$$2 PATH_SIDE=$$3 PATH_SDC=flow/$(DESIGN_NAME).func.sdc \
	        PATH_REPORT=$(ECO_BUILD)/reports/paths_$$1_$$3.rpt $(OPENROAD) scripts/touched_paths.tcl \
	        > $(ECO_BUILD)/logs/paths_$$1_$$3.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/paths_$$1_$$3.log; exit 1; }; \
	    cat $(ECO_BUILD)/reports/paths_$$1_$$3.rpt; done
	for run in "fast_1p32V_m40C min" "slow_1p08V_125C max"; do set -- $$run; \
	    SIGNOFF_DIR=$(SIGNOFF_OUT)/$(DESIGN_NAME)_eco PATH_CORNER=$$1 PATH_SIDE=$$2 PATH_SDC=flow/$(DESIGN_NAME).shift.sdc \
	        PATH_SELECTION=0 PATH_THROUGH=no_cell PATH_SCAN_REPORT=$(ECO_BUILD)/reports/eco_patch.rpt \
	        PATH_CHAINS=$(ECO_BUILD)/scan_chains.txt PATH_REPORT=$(ECO_BUILD)/reports/scan_links_$$2.rpt \
	        $(OPENROAD) scripts/touched_paths.tcl > $(ECO_BUILD)/logs/scan_links_$$2.log 2>&1 \
	        || { tail -60 $(ECO_BUILD)/logs/scan_links_$$2.log; exit 1; }; \
	    cat $(ECO_BUILD)/reports/scan_links_$$2.rpt; done

# slack into the changed register and through the used spares, in the base and the metal-only revision, on the layouts
# and parasitics of the last sign-off runs
.PHONY: metal-paths
metal-paths:
	for run in "$(DESIGN_NAME) slow_1p08V_125C max" "$(DESIGN_NAME)_metal slow_1p08V_125C max" \
	           "$(DESIGN_NAME) fast_1p32V_m40C min" "$(DESIGN_NAME)_metal fast_1p32V_m40C min"; do set -- $$run; \
	    SIGNOFF_DIR=$(SIGNOFF_OUT)/$$1 PATH_CORNER=$$2 PATH_SIDE=$$3 PATH_SDC=flow/$(DESIGN_NAME).func.sdc \
	        PATH_SELECTION=0 PATH_TO="u_papr_sequencer.send_zero*" PATH_THROUGH="spare_*" \
	        PATH_REPORT=$(METAL_BUILD)/reports/paths_$$1_$$3.rpt $(OPENROAD) scripts/touched_paths.tcl \
	        > $(METAL_BUILD)/logs/paths_$$1_$$3.log 2>&1 || { tail -20 $(METAL_BUILD)/logs/paths_$$1_$$3.log; exit 1; }; \
	    cat $(METAL_BUILD)/reports/paths_$$1_$$3.rpt; done

# sign-off's per-instance power of the last run by class, unit and register bank; the other revisions go through
# BUILD, whose folder name is also the run's
.PHONY: power-breakdown eco-power-breakdown metal-power-breakdown
power-breakdown:
	@mkdir -p $(REPORTS)
	scripts/power_breakdown.py $(SIGNOFF_OUT)/$(notdir $(BUILD)) > $(REPORTS)/power_breakdown.rpt; status=$$?; \
	    cat $(REPORTS)/power_breakdown.rpt; exit $$status

eco-power-breakdown:
	$(MAKE) BUILD=$(ECO_BUILD) power-breakdown

metal-power-breakdown:
	$(MAKE) BUILD=$(METAL_BUILD) power-breakdown

# reads, writes, repeated reads and idle enabled cycles of every SRAM macro, by symbol window, on the workload run
.PHONY: macro-accesses
macro-accesses:
	@mkdir -p $(REPORTS)
	scripts/macro_accesses.py > $(REPORTS)/macro_accesses.rpt; status=$$?; cat $(REPORTS)/macro_accesses.rpt; \
	    exit $$status

# instructions per simulated clk cycle of one bench run of the clamp revision, counted by callgrind at release
# 1.2.2 and at the power release's two RTL changes
.PHONY: bench-instructions
BENCH_COMMITS ?= b012979 a897a08 9b2752b
BENCH_INSTRUCTIONS_FLAGS ?=
bench-instructions:
	scripts/bench_instructions.py $(BENCH_INSTRUCTIONS_FLAGS) $(BENCH_COMMITS)

# the patched clip unit against the model, in both revisions
eco-unit: eco-source
	$(ECO_SOURCE)/tests/unit/clip_run.sh
	$(ECO_SOURCE)/tests/unit/clip_run.sh eco

# interleaver, assembler and symbol store against the model, with the reach of the frame structure's tables, and the
# interleaver's permutation against the standard's
.PHONY: front-bench
FRONT_BUILD ?= build/unit/front
front-bench:
	PERMUTATION_BUILD=build/unit/permutation tests/unit/permutation_run.sh
	FRONT_BUILD=$(FRONT_BUILD) tests/unit/front_run.sh

# the ECO netlist against the patched RTL
eco-equivalence: $(ECO_FINAL)/$(DESIGN_NAME).odb
	$(MAKE) RTL_FILES="$(ECO_RTL_FILES)" BUILD=$(ECO_BUILD) $(ECO_ONLY) eco-equivalence-run

eco-equivalence-run:
	$(call equivalence,$(BUILD)/equivalence,$(BUILD)/final/$(DESIGN_NAME).v,$(BUILD)/synth/hints)

# the metal-only revision's netlist against its patched RTL
.PHONY: metal-equivalence
metal-equivalence: $(METAL_FINAL)/$(DESIGN_NAME).odb
	$(MAKE) RTL_FILES="$(METAL_RTL_FILES)" BUILD=$(METAL_BUILD) $(METAL_ONLY) eco-equivalence-run
