#!/usr/bin/env bash
# usage: tests/scan_shift/models.sh DATABASE FOLDER
# writes FOLDER/netlist.v, cells.v and memories.v for a zero-delay simulation
set -euo pipefail
cd "$(dirname "$0")/../.."

database=$1
out=$2
cells=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
mkdir -p "$out"

# netlist of the database
SCAN_ODB=$database SCAN_NETLIST=$out/netlist.v PLATFORM_LIB=$cells \
    openroad -no_init -exit -threads 1 tests/scan_shift/netlist.tcl > "$out/netlist.log" 2>&1 \
    || { cat "$out/netlist.log"; exit 1; }

# Cell models come from Liberty, except the clock gate, whose state table Liberty
# gives no function for. The memories take no part in shifting and stay empty.
yosys -q -p "read_liberty -ignore_miss_func $cells; write_verilog -noattr $out/cells.v"
yosys -q -p "read_liberty -lib $srams/RM_IHPSG13_1P_*_c2_bm_bist_typ_1p20V_25C.lib; write_verilog -blackboxes -noattr $out/memories.v"
