export PLATFORM = ihp-sg13g2
export DESIGN_NAME = adm
export DESIGN_NICKNAME = adm

project := $(abspath $(dir $(DESIGN_CONFIG))..)

# RTL_DIR and SDC_FILE can point at a stub netlist and its constraints for trials
RTL_DIR ?= $(project)/rtl
export VERILOG_FILES = $(sort $(wildcard $(abspath $(RTL_DIR))/*.v))
export SDC_FILE ?= $(project)/constraints/func.sdc

# sram views
sram_dir = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
srams = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(srams),$(sram_dir)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(srams),$(sram_dir)/gds/$(m).gds)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(srams),$(sram_dir)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(srams),$(sram_dir)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(srams),$(sram_dir)/lib/$(m)_fast_1p32V_m55C.lib)
export CORNERS = slow fast

# wire model of every stage, fitted to the sign-off extraction
export LAYER_PARASITICS_FILE = $(project)/flow/rc.tcl

# synthesis
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# floorplan, the die fixed in floorplan.tcl
export PRE_FLOORPLAN_TCL = $(project)/flow/floorplan.tcl
export MAKE_TRACKS = $(project)/flow/tracks.tcl
export FASTROUTE_TCL = $(project)/flow/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(project)/flow/macros.tcl
export POST_MACRO_PLACE_TCL = $(project)/flow/pins.tcl
export TAPCELL_TCL = $(project)/flow/rows.tcl
export PDN_TCL = $(project)/flow/pdn.tcl
export POST_PDN_TCL = $(project)/flow/pdn_taps.tcl

# scan hooks, sourced only once the files exist
export POST_FLOORPLAN_TCL = $(wildcard $(project)/flow/scan_replace.tcl)
export POST_GLOBAL_PLACE_TCL = $(wildcard $(project)/flow/scan_stitch.tcl)

# placement
export PLACE_DENSITY ?= 0.60
export PRE_DETAIL_PLACE_TCL = $(project)/flow/test_nets.tcl
export POST_DETAIL_PLACE_TCL = $(project)/flow/connect.tcl

# clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200
export PRE_CTS_TCL = $(project)/flow/cts_pre.tcl
export POST_CTS_TCL = $(project)/flow/cts_post.tcl

# repair after the tree, in every mode (cts_post.tcl)
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 0.1
# setup is repaired to 0.1 ns, about 1% of the core period, the margin that
# the func mode keeps at sign-off
export SETUP_SLACK_MARGIN = 0.1
# antenna diodes come after the route's repair_design
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export ADM_FUNC_SDC = $(SDC_FILE)
export ADM_SHIFT_SDC = $(project)/constraints/shift.sdc
export ADM_CAPTURE_SDC = $(project)/constraints/capture.sdc

# report_checks -from can run without end where an input selects the clock ahead
# of a port's reference pin (tst_mode at the clock muxes), so the stage reports
# are left out.
export SKIP_REPORT_METRICS = 1

# routing
export MIN_ROUTING_LAYER = Metal2
export POST_GLOBAL_ROUTE_TCL = $(project)/flow/grt_post.tcl
export MAX_ROUTING_LAYER = Metal5

# finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
