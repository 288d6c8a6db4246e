FLOW_HOME ?= /opt/orfs/flow
FLOW_VARIANT ?= c1
NUM_CORES ?= 8

orfs = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/build/flow FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES)
results = build/flow/results/ihp-sg13g2/adm/$(FLOW_VARIANT)
placed = $(results)/3_place.odb

.PHONY: synth floorplan place cts grt route eco final gds check_floorplan check_scan check_placed picture congestion \
	check_reset check_latency check_scan_shift check_scan_capture check_hold early bench ci signoff handoff

# flow stages, each saving its database under build/flow
synth floorplan place cts grt route:
	$(orfs) $@

# last repairs on the routed database, timed against the sign-off extraction;
# make final and make gds then finish from its 5_route.odb
eco:
	EXTRACT_ODB=$(results)/5_3_fillcell.odb EXTRACT_SPEF=$(results)/5_3_fillcell.spef \
	  openroad -no_init -exit -threads $(NUM_CORES) flow/extract.tcl
	for mode in shift capture; do \
	  ECO_IN=$(results)/5_3_fillcell.odb ECO_SPEF=$(results)/5_3_fillcell.spef ECO_OUT=$(results)/5_route.odb \
	    ECO_SDC=constraints/$$mode.sdc ECO_HOLD_OUT=$(results)/eco_hold_$$mode.txt \
	    openroad -no_init -exit -threads $(NUM_CORES) flow/eco.tcl || exit 1; \
	done
	ECO_IN=$(results)/5_3_fillcell.odb ECO_SPEF=$(results)/5_3_fillcell.spef ECO_OUT=$(results)/5_route.odb \
	  ECO_HOLD_LISTS="$(results)/eco_hold_shift.txt $(results)/eco_hold_capture.txt" \
	  FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" openroad -no_init -exit -threads $(NUM_CORES) flow/eco.tcl

final:
	$(orfs) finish

gds:
	$(orfs) gds

# project checks
check_floorplan:
	CHECK_ODB=$(placed) openroad -no_init -exit tests/check_floorplan.tcl

check_scan:
	openroad -no_init -exit -db $(placed) tests/check_scan.tcl

check_placed:
	PLACED_ODB=$(placed) bash tests/check_placed.sh

check_reset:
	bash tests/reset_xcheck/run.sh
	bash tests/reset_xcheck/bad_input.sh

check_latency:
	bash tests/latency/run.sh
	bash tests/latency/bad_input.sh

# scan simulations on the placed netlist (SCAN_ODB for another database)
SCAN_ODB ?= $(placed)
check_scan_shift:
	bash tests/scan_shift/run.sh $(SCAN_ODB)

check_scan_capture:
	bash tests/scan_capture/run.sh $(SCAN_ODB)

check_hold:
	HOLD_DB=$(results)/5_route.odb openroad -no_init -exit tests/hold_area.tcl

# sign-off groups that need no layout
bench:
	signoff run signoff/adm.toml --only lock,design,bench

early:
	signoff run signoff/adm.toml --early $(placed)

# the CI test command: every step runs, and the summary line counts them
ci:
	@bash tests/ci_steps.sh

# the whole sign-off from a clean checkout (hours): flow to GDS, both variants
# and the project's own checks on the final database
signoff:
	@FLOW_VARIANT=$(FLOW_VARIANT) bash tests/signoff_steps.sh

# layout pictures of a database, 800 pixels wide for the README and 3000 for runs/
PICTURE_ODB ?= $(placed)
PICTURE_DIR ?= build/picture
picture:
	mkdir -p $(PICTURE_DIR)
	PICTURE_ODB=$(PICTURE_ODB) PICTURE_TXT=$(PICTURE_DIR)/shapes.txt openroad -no_init -exit -threads 1 flow/picture_dump.tcl
	$(PYTHON_EXE) flow/picture.py layout $(PICTURE_DIR)/shapes.txt $(PICTURE_DIR)/layout_small.png 800
	$(PYTHON_EXE) flow/picture.py layout $(PICTURE_DIR)/shapes.txt $(PICTURE_DIR)/layout_large.png 3000

# global-route usage over capacity per gcell, as stored by global_route in the database
congestion: PICTURE_ODB = $(results)/5_1_grt.odb
congestion:
	mkdir -p $(PICTURE_DIR)
	PICTURE_ODB=$(PICTURE_ODB) PICTURE_TXT=$(PICTURE_DIR)/congestion.txt PICTURE_GCELLS=1 \
	  openroad -no_init -exit -threads 1 flow/picture_dump.tcl
	$(PYTHON_EXE) flow/picture.py congestion $(PICTURE_DIR)/congestion.txt $(PICTURE_DIR) 1500

# hand-off views; a view that the flow has not made yet stops the target
handoff:
	mkdir -p build/handoff
	$(orfs) generate_abstract
	for view in 6_final.gds 6_final.v 6_final.spef 6_final.sdc scan_chains.json scan_chains.def; do \
	  test -f $(results)/$$view || { echo "handoff: $$view is missing"; exit 1; }; \
	  cp $(results)/$$view build/handoff/; \
	done
	cp build/flow/results/ihp-sg13g2/adm/$(FLOW_VARIANT)/adm.lef build/flow/results/ihp-sg13g2/adm/$(FLOW_VARIANT)/adm*.lib build/handoff/
	cp constraints/func.sdc constraints/shift.sdc constraints/capture.sdc constraints/common.tcl build/handoff/
