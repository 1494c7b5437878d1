# Layers below Metal1 of the ECO revision's GDS against the base's: a metal-only ECO leaves them equal.
# Both GDS are read, never made from here, so build them first (make gds eco-layout).

LAYER_PROPERTIES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
COMPARE_BASE_LAYERS := LAYER_MAP=$(LAYER_MAP) LAYER_PROPERTIES=$(LAYER_PROPERTIES) THREADS=$(THREADS) \
	$(PYTHON) flow/compare_base_layers.py
BASE_LAYERS_TEST := $(ECO_RESULTS)/test_base_layers

.PHONY: check-base-layers test-check-base-layers

check-base-layers:
	@mkdir -p $(ECO_RESULTS)
	$(COMPARE_BASE_LAYERS) $(RESULTS)/$(DESIGN).gds $(ECO_RESULTS)/$(DESIGN).gds $(ECO_RESULTS)/base_layers.rpt

# The check must fail on the base's GDS with one logic cell moved by one site (0.48 um), and
# name that cell. The lowest logic cell of the block is taken, so the test is the same on every run.
test-check-base-layers:
	rm -rf $(BASE_LAYERS_TEST)
	mkdir -p $(BASE_LAYERS_TEST)
	$(PYTHON) -c 'import sys, klayout.db as db; \
	    layout = db.Layout(); layout.read(sys.argv[1]); \
	    logic = [instance for instance in layout.top_cell().each_inst() if instance.cell.name.startswith("sg13g2_") \
	             and "_fill_" not in instance.cell.name and "_decap_" not in instance.cell.name]; \
	    chosen = min(logic, key=lambda instance: (instance.trans.disp.y, instance.trans.disp.x, instance.cell.name)); \
	    origin = chosen.dcplx_trans.disp; \
	    chosen.dcplx_trans = db.DCplxTrans(db.DVector(0.48, 0)) * chosen.dcplx_trans; \
	    layout.write(sys.argv[2]); \
	    print(f"moved {chosen.cell.name} from {origin.x:.3f}, {origin.y:.3f}")' \
	    $(RESULTS)/$(DESIGN).gds $(BASE_LAYERS_TEST)/moved.gds > $(BASE_LAYERS_TEST)/expected.txt
	! $(COMPARE_BASE_LAYERS) $(RESULTS)/$(DESIGN).gds $(BASE_LAYERS_TEST)/moved.gds $(BASE_LAYERS_TEST)/base_layers.rpt \
		> $(BASE_LAYERS_TEST)/check.log 2>&1
	grep -q '^FAIL base_layers: .* instances 0 added, 0 removed, 1 moved, 0 changed master' $(BASE_LAYERS_TEST)/check.log
	grep -qF "$$(cat $(BASE_LAYERS_TEST)/expected.txt)" $(BASE_LAYERS_TEST)/check.log
	@echo "test-check-base-layers: compare_base_layers fails on one cell $$(cat $(BASE_LAYERS_TEST)/expected.txt)"
