# synthesis
# words: top, constraints, netlist, report folder, then the sources
SYNTHESIS = gatesyn tools/synth.tcl
synthesize = $(SYNTHESIS) $(1) $(2) $(3) $(4) $(THREADS) $(5)

# layout
# The router runs the OpenROAD stage scripts under flow/ with a pinned thread count, through a
# hook that makes it strict. Words: stage script, log.
LAYOUT = laypnr -threads $(THREADS) -no_init -no_splash --no-guess -exit
layout = LAYOUT_SCRIPT=$(1) $(LAYOUT) -log $(2) tools/layout_stage.tcl > /dev/null

# The slice's stages go through a hook of their own that turns off the router's crosstalk repair
# before the common hook runs.
layout_slice = LAYOUT_SCRIPT=$(1) $(LAYOUT) -log $(2) tools/slice_stage.tcl > /dev/null

# pictures
# The router draws none, so OpenROAD's viewer renders the DEF offscreen. Words: script, log.
VIEWER = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_init -no_splash -gui
picture = $(VIEWER) $(1) < /dev/null > $(2) 2>&1

# simulator
SIMULATOR = poppy sim

# equivalence
REFERENCE = gatesyn ref
EQUIVALENCE = eqcheck

# libraries
comma := ,
empty :=
space := $(empty) $(empty)
asap7_library = $(PLATFORM_DIR)/lib/NLDM
slow_libraries = $(filter-out %FAKE.lib,$(foreach vt,LVT RVT SLVT,$(sort $(wildcard $(asap7_library)/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*)))) \
  $(foreach macro,fakeram7_64x256 fakeram_256x128 fakeram_256x64,$(asap7_library)/$(macro).lib)
yaml_list = [$(subst $(space),$(comma) ,$(strip $(patsubst %,'%',$(1))))]

# equivalence
# Words: top, sources, netlist, work folder, scan output port, scan enable port. The checker
# refuses paths through links and inputs in its own folder, so it runs in the real folder with
# its inputs one folder below. The scan outputs leave both designs, and the scan enable is held
# low. Only exit 0 passes.
equivalence_job = input_paths:\n  - [in/reference.v, in/reference.v.boxes]\n  - [in/netlist.v, in/reference.v.boxes]\nverilog_design1_top: $(1)\nverilog_design2_top: $(1)\nliberty_files: $(call yaml_list,$(slow_libraries))\nmode: replace\ngolden_x: free\ncoarse_cells: true\nclock: [clk]\nconstants: {$(2): 0}\nthreads: $(THREADS)\nbudget_wall_s: 1800\nreport_json: report.json\nlog_file: check.log\n
equivalence = rm -rf $(4) && mkdir -p $(4)/in && \
  $(REFERENCE) --top $(1) $(addprefix --lib ,$(slow_libraries)) --remove-port $(5) -o $(4)/in/reference.v --findings $(4)/in/reference.found $(2) > $(4)/reference.log 2>&1 && \
  sed -e '/^    $(5),$$/d' -e 's/^ output \(\[[0-9:]*\] \)\{0,1\}$(5);/ wire \1$(5);/' $(3) > $(4)/in/netlist.v && \
  printf '$(call equivalence_job,$(1),$(6))' > $(4)/job.yaml && \
  ( cd $$(realpath $(4)) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1 ); status=$$?; \
  grep -h Verdict $(4)/run.log | sed "s/.*Verdict/Verdict/"; test $$status = 0

# project checks
# The layout tool runs the check scripts under checks/ and the timer traces the scan chains and
# counts cells. Words: script, log.
CHECK_LAYOUT = laypnr -threads $(THREADS) -no_init -no_splash -exit
check_layout = $(CHECK_LAYOUT) -log $(2) $(1) > /dev/null; status=$$?; \
  grep -vE '^(generated-by|read |\[INFO|\[WARNING|Warning)' $(2) | grep -vE '^ *$$'; test $$status = 0
TIMER = sta -no_init -no_splash -exit
check_timer = $(TIMER) $(1) > $(2) 2>&1; status=$$?; grep -vE '^Warning' $(2) | tail -20; test $$status = 0

# scan shift
# Words: top, work folder, chain count, netlists.
scan_shift = tools/scan_shift.sh $(1) $(2) $(3) $(4)

# four-state reset check
# Words: work folder, sources. Only exit 0 with the summary line passes.
xprop = mkdir -p $(1) && $(SIMULATOR) --top xprop_tb --threads $(THREADS) $(2) tests/xprop/xprop_tb.sv > $(1)/xprop.log 2>&1; \
  status=$$?; grep -E '^(xprop|h\+|ERROR|.*error:)|Scope' $(1)/xprop.log | head -30; \
  grep -q '^xprop: ' $(1)/xprop.log && test $$status = 0
