SYNTH_TOOL = gatesyn
PNR_TOOL = laypnr
EQUIVALENCE_TOOL = eqcheck
PICTURE_TOOL = openroad

# synthesis of the design's RTL to a flat netlist
SYNTHESIZE = TMPDIR=/tmp $(SYNTH_TOOL) tools/synth.tcl

# layout steps, each a script that ends the run and exits non-zero on a Tcl error
PNR = $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit

# global routes stay on the tracks, since the router would otherwise lay upper-layer wires between them
export GLOBAL_ROUTE_ARGS = -keep_to_tracks

# pictures come from OpenROAD, which reads DEF
PICTURE = QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -no_init -no_splash -exit

# equivalence of a netlist with the RTL, in a real folder with the inputs one folder below
# scan_en is held at 0 and the scan outputs are left out of both sides, and with two clocks the control rule
# is off, so glitches and crossings are left to the sign-off checks
define equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	$(SYNTH_TOOL) ref --top $(DESIGN_NAME) -G TWIDDLE_WIDTH=$(TWIDDLE_WIDTH) $(foreach lib,$(LIB_FILES),--lib $(lib)) \
	    --remove-port scan_out -o $(1)/in/reference.v $(RTL_FILES) > $(1)/reference.log 2>&1
	tools/remove_port.tcl $(2) scan_out $(1)/in/netlist.v
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/reference.v', 'in/reference.v.boxes']" \
	    "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	    "verilog_design1_top: '$(DESIGN_NAME)'" \
	    "verilog_design2_top: '$(DESIGN_NAME)'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(LIB_FILES),'$(lib)'))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['clk', 'ring_clk']" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "hints: ['in/stages']" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: 3600" \
	    "report_json: report.json" \
	    "log_file: eqcheck.log" > $(1)/job.yaml
	cp -r $(3) $(1)/in/stages
	cd $$(realpath $(1)) && $(EQUIVALENCE_TOOL) --config job.yaml
endef

space := $(subst ,, )
comma := ,
