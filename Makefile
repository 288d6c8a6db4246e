FLOW_HOME ?= /opt/orfs/flow
FLOW_VARIANT ?= base
NUM_CORES ?= 4

orfs = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/build/flow FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES)
results = build/flow/results/ihp-sg13g2/adm/$(FLOW_VARIANT)

.PHONY: synth floorplan place cts route final gds check_floorplan

synth floorplan place cts route:
	$(orfs) $@

final:
	$(orfs) finish

gds:
	$(orfs) gds

check_floorplan:
	CHECK_ODB=$(results)/3_place.odb openroad -no_init -exit tests/check_floorplan.tcl
