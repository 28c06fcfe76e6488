#!/bin/bash
# Cell models for netlist simulation

out=$1
[ -n "$out" ] || { echo "cell_models: no output folder given"; exit 1; }
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$out" || exit 1

# Map the kit's combinational models to every threshold flavour
# The kit writes models under RVT names only, and the flavours differ in timing alone. The cell
# markers are dropped, because Verilator traces no port of a cell that keeps them.
echo "cell_models: combinational cells from $kit"
for family in AO INVBUF OA SIMPLE; do
  source_file=$(ls "$kit"/asap7sc7p5t_${family}_RVT_TT_*.v 2> /dev/null | head -1)
  if [ -z "$source_file" ]; then
    echo "cell_models: the kit has no $family models"
    exit 1
  fi
  for flavour in R L SL; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" -e '/`celldefine/d' -e '/`endcelldefine/d' "$source_file" \
      > "$out/${family}_${flavour}.v" || exit 1
  done
done

# Write the sequential cells
# The kit builds these from UDP tables, which Verilator evaluates in order, so that one flop of a
# shift register can see its neighbour's new value. Plain non-blocking models avoid the race.
echo "cell_models: sequential cells"
{
  echo '`timescale 1ns/1ps'
  for flavour in R L SL; do
    for size in 1 2 3; do
      echo "module DFFHQNx${size}_ASAP7_75t_${flavour} (output reg QN, input D, input CLK);"
      echo "  always @(posedge CLK) QN <= ~D;"
      echo "endmodule"
    done
    echo "module DFFHQx4_ASAP7_75t_${flavour} (output reg Q, input D, input CLK);"
    echo "  always @(posedge CLK) Q <= D;"
    echo "endmodule"
    for size in 1 2 3 4; do
      echo "module SDFHx${size}_ASAP7_75t_${flavour} (output reg QN, input D, input SE, input SI, input CLK);"
      echo "  always @(posedge CLK) QN <= ~(SE ? SI : D);"
      echo "endmodule"
    done
    for size in 1 2 2p67DC 3 4 4DC 5 5p33DC 6p67DC 8DC; do
      echo "module ICGx${size}_ASAP7_75t_${flavour} (output GCLK, input ENA, input SE, input CLK);"
      echo "  reg open;"
      echo "  always @(CLK or ENA or SE) if (!CLK) open = ENA | SE;"
      echo "  assign GCLK = CLK & open;"
      echo "endmodule"
    done
    for cell in TAPCELL FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10; do
      echo "module ${cell}_ASAP7_75t_${flavour}; endmodule"
    done
  done
} > "$out/sequential.v"

# List every module written
grep -ho '^module [A-Za-z0-9_]*' "$out"/*.v | cut -d' ' -f2 | sort -u > "$out/modules.txt"
echo "cell_models: $(wc -l < "$out/modules.txt") cells in $out"
