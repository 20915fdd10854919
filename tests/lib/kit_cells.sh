#!/usr/bin/env bash
# Usage: tests/lib/kit_cells.sh OUT_DIR; prints the cell model files that simulations of the RTL need
set -euo pipefail

out="${1:?usage: kit_cells.sh OUT_DIR}"
cells="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell"
seq="$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
udp="$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"

for file in "$seq" "$udp"; do
  [ -f "$file" ] || { echo "kit_cells: $file is missing" >&2; exit 1; }
done
grep -q "^module ICGx1_ASAP7_75t_R " "$seq" || { echo "kit_cells: no ICGx1_ASAP7_75t_R in $seq" >&2; exit 1; }

# The kit ships Verilog models of its RVT cells only, and the LVT clock gate has the same function, so a name alias
# is written here and the kit's model is read from its installed path.
mkdir -p "$out"
cat > "$out/ICGx1_ASAP7_75t_L.v" <<'VERILOG'
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  ICGx1_ASAP7_75t_R u_cell (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
VERILOG
echo "$out/ICGx1_ASAP7_75t_L.v $seq $udp"
