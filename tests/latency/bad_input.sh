#!/usr/bin/env bash
# the latency check must fail on an RTL copy with extra register stages in
# front of the downstream TX FIFO
set -uo pipefail
cd "$(dirname "$0")/../.."
bad=${LATENCY_BAD_DIR:-build/latency_bad}
stages=${BAD_STAGES:-2}
rm -rf "$bad"
mkdir -p "$bad"
cp -r rtl "$bad/rtl"

# The measured worst case is 10 cycles, so one stage only reaches the limit
# and two are needed to pass it.
sed -i '/) u_dn_tx_fifo (/,/);/ {
  s/(dn_tx_wr_en)/(dn_tx_wr_en_late)/
  s/(dn_tx_wr_data)/(dn_tx_wr_data_late)/
}' "$bad/rtl/adm.v"
sed -i "s/^endmodule\$/\
    reg [$stages-1:0] dn_tx_wr_en_pipe;\n\
    reg [36*$stages-1:0] dn_tx_wr_data_pipe;\n\
    always @(posedge clk_dn_tx_core) begin\n\
        dn_tx_wr_en_pipe <= (dn_tx_wr_en_pipe << 1) | dn_tx_wr_en;\n\
        dn_tx_wr_data_pipe <= (dn_tx_wr_data_pipe << 36) | dn_tx_wr_data;\n\
    end\n\
    wire dn_tx_wr_en_late = dn_tx_wr_en_pipe[$stages-1];\n\
    wire [35:0] dn_tx_wr_data_late = dn_tx_wr_data_pipe[36*$stages-1 -: 36];\n\
endmodule/" "$bad/rtl/adm.v"
if ! grep -q dn_tx_wr_en_late "$bad/rtl/adm.v"; then
  echo "latency_bad: the RTL copy was not changed"
  echo "latency_bad: 0 passed, 1 failed"
  exit 1
fi

if RTL_DIR="$bad/rtl" LATENCY_DIR="$bad" bash tests/latency/run.sh > "$bad/run.txt" 2>&1; then
  grep "^latency: [0-9]" "$bad/run.txt"
  echo "latency_bad: 0 passed, 1 failed ($stages extra stages were not caught)"
  exit 1
fi
grep "^latency: " "$bad/run.txt" | tail -12
echo "latency_bad: 1 passed, 0 failed ($stages extra stages were caught)"
