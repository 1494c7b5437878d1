# Tools of the flow and their command lines. The Makefile names only the steps.

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIVALENCE_TOOL := eqcheck

# Synthesis: tools/synth.tcl takes its design and libraries from these variables
define SYNTHESIZE
SYNTH_DIR=$(RESULTS) SYNTH_THREADS=$(THREADS) SYNTH_TOP=$(DESIGN_TOP) \
SYNTH_FILES="$(RTL_FILES)" SYNTH_INCLUDES="$(RTL_INCLUDES)" SYNTH_PARAMETERS="$(RTL_PARAMETERS)" \
SYNTH_LIBS="$(STDCELL_LIB) $(MACRO_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS)" \
SYNTH_SDC=$(SDC) $(SYNTH_TOOL) tools/synth.tcl
endef

# Layout: each stage is an OpenROAD Tcl script, run from the project's root
LAYOUT = RESULTS_DIR=$(RESULTS) $(LAYOUT_TOOL) -no_splash -exit -threads $(THREADS)

# Equivalence of the last netlist of the flow with the RTL. The checker refuses paths through
# a link and inputs in its working folder, so it runs in the real folder with the inputs below.
EQUIVALENCE_DIR = $(RESULTS)/eqcheck
define EQUIVALENCE
rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/in
$(SYNTH_TOOL) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(STDCELL_LIB) $(MACRO_LIBS)) \
	$(addprefix -I ,$(RTL_INCLUDES)) $(addprefix -G ,$(RTL_PARAMETERS)) --remove-port scan_out \
	-o $(EQUIVALENCE_DIR)/in/ref.v $(RTL_FILES)
python3 tools/eqcheck/drop_port.py scan_out $(1) $(EQUIVALENCE_DIR)/in/net.v
cp -r $(RESULTS)/stages $(EQUIVALENCE_DIR)/in/stages
sed -e 's|@TOP@|$(DESIGN_TOP)|g' -e 's|@LIBS@|$(subst $(space),$(comma) ,$(STDCELL_LIB) $(MACRO_LIBS))|g' \
	-e 's|@THREADS@|$(THREADS)|g' tools/eqcheck/job.yaml.in > $(EQUIVALENCE_DIR)/job.yaml
cd $$(realpath $(EQUIVALENCE_DIR)) && $(EQUIVALENCE_TOOL) --config job.yaml
endef
comma := ,
space := $(subst ,, )

# Versions, for tools/README.rst and the logs
define TOOL_VERSIONS
{ $(SYNTH_TOOL) --version; $(LAYOUT_TOOL) --version; $(EQUIVALENCE_TOOL) --version; } 2>&1 | grep -v '^$$'
endef

# Proofs of revision 2's power release against the revision before each step, and the gating
# proof's failure test
PROVE_REV2 := tools/eqcheck/prove_rev2.sh
TEST_PROVE_REV2 := tools/eqcheck/test_prove_rev2.sh
