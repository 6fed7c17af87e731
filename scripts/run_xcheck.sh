#!/usr/bin/env bash
# ==============================================================================
# run_xcheck.sh
# Four-state Icarus simulation of reset behaviour
# ==============================================================================

set -euo pipefail

cd "$(dirname "$0")/.."

out=${XCHECK_OUT:-build/xcheck}
design=${GSQ_DESIGN:-design.json}
rtl_list=${XCHECK_RTL:-}
mkdir -p "$out"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
primitives=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v

# Icarus cannot read the kit's specify blocks, so the clock-gate cell and its
# latch primitive are copied at run time without them.
awk '/^primitive ihp_latch /,/^endprimitive/' "$primitives" > "$out/cells.v"
awk '/^module sg13g2_slgcp_1/,/^endmodule/' "$cells" \
    | sed -e '/specify/,/endspecify/d' -e 's/delayed_//g' >> "$out/cells.v"
if ! grep -q "^module sg13g2_slgcp_1" "$out/cells.v"; then
    echo "XCHECK FAIL clock-gate cell model not found in $cells"
    exit 1
fi

if [ -z "$rtl_list" ]; then
    rtl_list=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design")
fi
bench_dir=$(python3 -c "
import json, os, sys
files = json.load(open(sys.argv[1]))['bench']['files']
print(os.path.dirname([f for f in files if f.endswith('/gsq_tb.sv')][0]))
" "$design")

iverilog -g2012 -DFUNCTIONAL -o "$out/xcheck.vvp" -s gsq_xcheck_tb \
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$out/cells.v" $rtl_list "$bench_dir/gsq_xcheck_tb.sv" 2>&1 | tee "$out/compile.log"

vvp -n "$out/xcheck.vvp" | tee "$out/xcheck.log"

grep -q "^XCHECK PASS" "$out/xcheck.log" && ! grep -q "^XCHECK FAIL" "$out/xcheck.log"
