FLOW_HOME ?= /opt/orfs/flow
FLOW_VARIANT ?= c9
NUM_CORES ?= 8

orfs = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/build/flow FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES)
results = build/flow/results/ihp-sg13g2/adm/$(FLOW_VARIANT)
placed = $(results)/3_place.odb

.PHONY: synth floorplan place cts grt route eco final gds check_floorplan check_scan check_placed picture congestion check_handoff \
	check_reset check_latency check_scan_shift check_scan_capture check_hold check_diodes early bench ci signoff handoff

# flow stages, each saving its database under build/flow
synth floorplan place cts grt route:
	$(orfs) $@

# last repairs on the routed database, timed against the sign-off extraction;
# make final and make gds then finish from its 5_route.odb
ECO_START ?= $(results)/5_3_fillcell.odb
eco_start_spef = $(basename $(ECO_START)).spef
eco:
	EXTRACT_ODB=$(ECO_START) EXTRACT_SPEF=$(eco_start_spef) \
	  openroad -no_init -exit -threads $(NUM_CORES) flow/extract.tcl
	for mode in shift capture; do \
	  ECO_IN=$(ECO_START) ECO_SPEF=$(eco_start_spef) ECO_OUT=$(results)/5_route.odb \
	    ECO_SDC=constraints/$$mode.sdc ECO_HOLD_OUT=$(results)/eco_hold_$$mode.txt ECO_SLEW_OUT=$(results)/eco_slew_$$mode.txt \
	    openroad -no_init -exit -threads $(NUM_CORES) flow/eco.tcl || exit 1; \
	done
	ECO_IN=$(ECO_START) ECO_SPEF=$(eco_start_spef) ECO_OUT=$(results)/5_route.odb \
	  ECO_HOLD_LISTS="$(results)/eco_hold_shift.txt $(results)/eco_hold_capture.txt" \
	  ECO_SLEW_LISTS="$(results)/eco_slew_shift.txt $(results)/eco_slew_capture.txt" \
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

# antenna diodes beside the SRAM pins, on the final database
check_diodes:
	openroad -no_init -exit -db $(results)/6_final.odb tests/macro_diodes.tcl
	bash tests/macro_diodes_bad_input.sh $(results)/6_final.odb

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

# hand-off views of the final database into build/handoff. Parasitics and IR
# results come from the sign-off runs of both variants on that database.
HANDOFF_SIGNOFF ?= build/signoff/adm-func
HANDOFF_SIGNOFF_SHIFT ?= build/signoff/adm-shift
handoff_dir = build/handoff
handoff_sessions = func_slow shift_slow func_fast shift_fast func_typ shift_typ capture_slow capture_fast capture_typ
handoff:
	rm -rf $(handoff_dir)
	mkdir -p $(handoff_dir)/work $(handoff_dir)/lib $(handoff_dir)/sdc $(handoff_dir)/spef $(handoff_dir)/scan
	for view in 6_final.odb 6_final.gds 6_final.v scan_chains.json scan_chains.def; do \
	  test -f $(results)/$$view || { echo "handoff: $$view is missing"; exit 1; }; \
	done
	$(PYTHON_EXE) flow/handoff_inputs.py $(results)/6_final.odb $(HANDOFF_SIGNOFF) $(HANDOFF_SIGNOFF_SHIFT)
	cp $(results)/6_final.gds $(handoff_dir)/adm.gds
	cp $(results)/6_final.v $(handoff_dir)/adm.v
	cp $(results)/scan_chains.json $(results)/scan_chains.def $(handoff_dir)/scan/
	for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
	  cp $(HANDOFF_SIGNOFF)/parasitics/$$corner.spef $(handoff_dir)/spef/adm_$$corner.spef || exit 1; \
	done
	HANDOFF_ODB=$(results)/6_final.odb HANDOFF_DIR=$(handoff_dir) HANDOFF_CHAINS=$(results)/scan_chains.def \
	  openroad -no_init -exit flow/handoff_abstract.tcl > $(handoff_dir)/work/abstract.log
	$(PYTHON_EXE) flow/handoff_lef.py $(handoff_dir)/work/adm_bloated.lef $(handoff_dir)/work/outline.tsv $(handoff_dir)/adm.lef
	# timing views, one mode and corner a session, two sessions at a time
	echo $(handoff_sessions) | tr ' ' '\n' | xargs -P 2 -I @ sh -c 'session=@; \
	  HANDOFF_ODB=$(results)/6_final.odb HANDOFF_PARASITICS=$(HANDOFF_SIGNOFF)/parasitics HANDOFF_DIR=$(handoff_dir) \
	  HANDOFF_MODE=$${session%_*} HANDOFF_CORNER=$${session#*_} \
	  openroad -no_init -exit -threads 1 flow/handoff_timing.tcl > $(handoff_dir)/work/$$session.log 2>&1 \
	  || { echo "handoff: session $$session failed, see $(handoff_dir)/work/$$session.log"; exit 1; }'
	for session in $(handoff_sessions); do \
	  $(PYTHON_EXE) flow/handoff_sdc.py $(handoff_dir)/work/$$session/full.sdc $(handoff_dir)/work/$$session/arrivals.tsv \
	    constraints/common.tcl $(handoff_dir)/sdc/adm_$$session.sdc || exit 1; \
	done
	cat $(handoff_dir)/work/shift_*/tst_se.tsv > $(handoff_dir)/scan/tst_se_delay.tsv
	for corner in slow typ fast; do \
	  $(PYTHON_EXE) flow/handoff_lib.py $(handoff_dir)/work/func_$$corner/model.lib $(handoff_dir)/lib/adm_func_$$corner.lib \
	    $(handoff_dir)/lib/adm_func_$${corner}_early.lib --early $(handoff_dir)/work/func_$$corner/early.tsv || exit 1; \
	  $(PYTHON_EXE) flow/handoff_lib.py $(handoff_dir)/work/shift_$$corner/model.lib $(handoff_dir)/lib/adm_shift_$$corner.lib \
	    $(handoff_dir)/lib/adm_shift_$${corner}_early.lib --scan $(handoff_dir)/work/shift_$$corner/scan_arcs.tsv || exit 1; \
	done
	$(PYTHON_EXE) flow/handoff_ir.py $(handoff_dir)/adm.lef $(handoff_dir)/ir func=$(HANDOFF_SIGNOFF) shift=$(HANDOFF_SIGNOFF_SHIFT)
	$(PYTHON_EXE) tests/ir_map/ir_map.py $(HANDOFF_SIGNOFF)/ir $(handoff_dir)/ir/func 1.08 21.6 600
	$(PYTHON_EXE) tests/ir_map/ir_map.py $(HANDOFF_SIGNOFF_SHIFT)/ir $(handoff_dir)/ir/shift 1.08 21.6 600
	@ls -R $(handoff_dir) | grep -v '^$$'

# the views read back against the final database, and once on bad views
check_handoff:
	bash tests/handoff/run.sh $(handoff_dir) $(results)/6_final.odb
	bash tests/handoff/bad_input.sh $(handoff_dir) $(results)/6_final.odb
