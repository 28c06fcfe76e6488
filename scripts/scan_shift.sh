#!/bin/bash
# Scan shift through every chain

name=scan_shift
fail() {
  echo "CHECK FAIL $name: $1"
  exit 1
}

cd "$(dirname "$0")/.." || fail "no project root"
work=${CHECK_BUILD:-build/checks/$name}
results=build/stb/results/asap7/stb/base
seconds=${CHECK_SECONDS:-1800}

# Find the tools
for tool in openroad verilator timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done

# Pick the latest database with stitched chains unless one is given
if [ -z "$CHECK_DB" ]; then
  for stage in 6_final 5_route 4_cts 3_place 3_5_place_dp 3_4_place_resized 3_3_place_gp; do
    if [ -f "$results/$stage.odb" ]; then
      CHECK_DB=$results/$stage.odb
      break
    fi
  done
  [ -n "$CHECK_DB" ] || fail "no database from global placement onwards in $results"
fi
[ -f "$CHECK_DB" ] || fail "no database at $CHECK_DB"
echo "Scan shift on $CHECK_DB"
rm -rf "$work"
mkdir -p "$work" || fail "cannot create $work"

# Trace the chains and write the netlist
echo "Tracing the chains"
CHECK_DB=$CHECK_DB CHECK_OUT=$work timeout 900 openroad -no_init -no_splash -exit scripts/scan_trace.tcl > "$work/trace.log" 2>&1
status=$?
grep -E '^(Reading|Netlist|Scan flops|  chain|TRACE)' "$work/trace.log"
trace=$(grep '^TRACE ' "$work/trace.log" | tail -1)
case "$trace" in
  "TRACE PASS "*) ;;
  "TRACE FAIL "*) fail "${trace#TRACE FAIL }" ;;
  *) fail "the chain trace stopped with status $status" ;;
esac

# Build the cell models and check that every cell has one
scripts/cell_models.sh "$work/cells" || fail "no cell models"
missing=$(grep -vx fakeregfile_32x46 "$work/masters.txt" | sort | comm -23 - "$work/cells/modules.txt")
[ -z "$missing" ] || fail "no model for $(echo $missing)"

# Describe the chains to the testbench
plusargs=$(awk '{ printf "+length%d=%d +invert%d=%d +clock%d=%s ", $1, $2, $1, $3, $1, $4 } END { printf "+chains=%d", NR }' "$work/chains.txt")

# Compile the netlist
echo "Compiling the netlist with Verilator (a few minutes)"
if ! timeout "$seconds" verilator --binary --timing -CFLAGS -O1 --build-jobs 8 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --top-module scan_shift_tb -Mdir "$work/obj" "$work"/cells/*.v \
    tb/stb_ram_inject_pkg.sv tb/fakeregfile_32x46.sv "$work/netlist.v" tb/scan_shift_tb.sv \
    > "$work/compile.log" 2>&1; then
  grep -E '%Error' "$work/compile.log" | head -10
  fail "Verilator could not build the netlist"
fi

# Shift
echo "Shifting"
timeout "$seconds" "$work/obj/Vscan_shift_tb" $plusargs > "$work/sim.log" 2>&1
status=$?
grep -v '^- ' "$work/sim.log"
[ $status -eq 124 ] && fail "the simulation timed out after $seconds s"
[ $status -eq 0 ] || fail "the simulation stopped with status $status"

# Read the verdict
result=$(grep '^RESULT ' "$work/sim.log" | tail -1)
case "$result" in
  "RESULT PASS "*) echo "CHECK PASS $name: ${result#RESULT PASS } ($CHECK_DB)" ;;
  "RESULT FAIL "*) fail "${result#RESULT FAIL }" ;;
  *) fail "the testbench gave no result" ;;
esac
