#!/bin/bash
# Reset from unknown state

name=reset_xcheck
fail() {
  echo "CHECK FAIL $name: $1"
  exit 1
}

cd "$(dirname "$0")/.." || fail "no project root"
work=${CHECK_BUILD:-build/checks/$name}
seconds=${CHECK_SECONDS:-600}

# Find the tools and the kit
for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
cell_file=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$cell_file" ] || fail "no cell models at $cell_file"

# Take the RTL list from the design description unless one is given
if [ -z "$CHECK_RTL_FILES" ]; then
  CHECK_RTL_FILES=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
    || fail "design.json gives no file list"
fi
for file in $CHECK_RTL_FILES tb/stb_ram_inject_pkg.sv tb/fakeregfile_32x46.sv tb/reset_xcheck_tb.sv; do
  [ -f "$file" ] || fail "missing $file"
done
rm -rf "$work"
mkdir -p "$work" || fail "cannot create $work"

# Build the clock gate model from the kit
# The kit names only the RVT cell, and the design uses the LVT one, which behaves the same.
echo "Writing the clock gate model"
sed -n '/^`ifdef _udp_def_altos_latch_$/,/^`endif/p;/^module ICGx1_ASAP7_75t_R/,/^endmodule/p' "$cell_file" \
  | sed 's/_75t_R\b/_75t_L/' > "$work/icg_cell.v"
grep -q "module ICGx1_ASAP7_75t_L" "$work/icg_cell.v" || fail "the kit has no ICGx1 model"

# Compile with four-state values, so that every register starts unknown
echo "Compiling the RTL with iverilog"
if ! iverilog -g2012 -o "$work/sim.vvp" -s reset_xcheck_tb \
    tb/stb_ram_inject_pkg.sv tb/fakeregfile_32x46.sv "$work/icg_cell.v" $CHECK_RTL_FILES tb/reset_xcheck_tb.sv \
    > "$work/compile.log" 2>&1; then
  tail -20 "$work/compile.log"
  fail "iverilog could not compile the design"
fi

# Run the reset sequence
echo "Simulating"
timeout "$seconds" vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1
status=$?
cat "$work/sim.log"
[ $status -eq 124 ] && fail "the simulation timed out after $seconds s"
[ $status -eq 0 ] || fail "the simulation stopped with status $status"

# Read the verdict
result=$(grep '^RESULT ' "$work/sim.log" | tail -1)
case "$result" in
  "RESULT PASS "*) echo "CHECK PASS $name: ${result#RESULT PASS }" ;;
  "RESULT FAIL "*) fail "${result#RESULT FAIL }" ;;
  *) fail "the testbench gave no result" ;;
esac
