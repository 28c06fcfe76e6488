#!/bin/bash
# Own checks against bad inputs

cd "$(dirname "$0")/.." || exit 1
work=build/checks/selftest
results=build/stb/results/asap7/stb/base
failures=0

# Pick the database that the bad inputs start from
if [ -z "$SELFTEST_DB" ]; then
  for stage in 6_final 5_route 4_cts 3_place 3_5_place_dp 3_4_place_resized 3_3_place_gp; do
    if [ -f "$results/$stage.odb" ]; then
      SELFTEST_DB=$results/$stage.odb
      break
    fi
  done
fi
if [ ! -f "$SELFTEST_DB" ]; then
  echo "SELFTEST FAIL: no stitched database to start from (set SELFTEST_DB)"
  exit 1
fi
echo "Bad inputs are built from $SELFTEST_DB"
rm -rf "$work"
mkdir -p "$work" || exit 1

# Expect a check to fail with the given words in its reason
expect_fail() {
  local title=$1 check=$2 words=$3
  shift 3
  local log=$work/$(echo "$title" | tr ' /' '__').log
  echo "Running $check on $title"
  "$@" > "$log" 2>&1
  local status=$?
  local last
  last=$(tail -1 "$log")
  if [ $status -ne 0 ] && [[ "$last" == "CHECK FAIL $check:"*"$words"* ]]; then
    echo "  failed as expected: ${last#CHECK FAIL }"
  else
    echo "  SELFTEST FAIL: status $status, last line: $last"
    failures=$((failures + 1))
  fi
}

# Build one bad database
make_bad_db() {
  local kind=$1
  echo "Building the $kind database"
  BAD_KIND=$kind BAD_IN=$SELFTEST_DB BAD_OUT=$work/$kind.odb timeout 900 \
    openroad -no_init -no_splash -exit "$work/make_bad.tcl" > "$work/make_$kind.log" 2>&1
  if ! grep -q "^BAD DONE" "$work/make_$kind.log"; then
    tail -3 "$work/make_$kind.log"
    echo "SELFTEST FAIL: the $kind database could not be built"
    exit 1
  fi
  grep "^BAD " "$work/make_$kind.log" | grep -v "^BAD DONE" | sed 's/^BAD /  /'
}

# Write the database editor
cat > "$work/make_bad.tcl" <<'EOF'
read_db $::env(BAD_IN)
set block [ord::get_db_block]
set db [ord::get_db]

# Place a new cell on top of an existing one
proc add_cell {master name near} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}[$near getLocation]
  $inst setPlacementStatus PLACED
  return $inst
}

switch $::env(BAD_KIND) {
  slvt {
    # Swap every second standard cell to its SLVT twin
    set swapped 0
    set index 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {[regexp {^(FILLER|DECAP|TAPCELL)} $name] || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} {
        continue
      }
      if {[incr index] % 2} {
        set twin [$db findMaster ${stem}SL]
        if {$twin ne "NULL" && [$inst swapMaster $twin]} {
          incr swapped
        }
      }
    }
    puts "BAD $swapped cells swapped to SLVT"
  }
  square {
    # Make the die square
    set die [$block getDieArea]
    set square [odb::Rect]
    $square init [$die xMin] [$die yMin] [expr {[$die xMin] + [$die dy]}] [$die yMax]
    $block setDieArea $square
    puts "BAD die made square"
  }
  late_macro {
    # Put a string of buffers in front of one macro clock pin
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set macro $inst
        break
      }
    }
    set pin [$macro findITerm rclk]
    set net [$pin getNet]
    $pin disconnect
    for {set index 0} {$index < 200} {incr index} {
      set buffer [add_cell HB4xp67_ASAP7_75t_L late_clock_buffer_$index $macro]
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block late_clock_$index]
      [$buffer findITerm Y] connect $net
    }
    $pin connect $net
    puts "BAD [$macro getName]/rclk delayed by 200 buffers"
  }
  gates_open {
    # Tie every clock gate enable high
    set count 0
    foreach inst [$block getInsts] {
      if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      set tie [add_cell TIEHIx1_ASAP7_75t_L gate_open_tie_$count $inst]
      set net [odb::dbNet_create $block gate_open_$count]
      [$tie findITerm H] connect $net
      [$inst findITerm ENA] disconnect
      [$inst findITerm ENA] connect $net
      incr count
    }
    puts "BAD $count clock gates held open"
  }
  gate_test_low {
    # Tie the test enable of the clock gate with the most scan flops low
    set best ""
    set best_count 0
    foreach inst [$block getInsts] {
      if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      set count 0
      foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
          incr count
        }
      }
      if {$count > $best_count} {
        set best $inst
        set best_count $count
      }
    }
    set tie [add_cell TIELOx1_ASAP7_75t_L gate_test_tie $best]
    set net [odb::dbNet_create $block gate_test_low]
    [$tie findITerm L] connect $net
    [$best findITerm SE] disconnect
    [$best findITerm SE] connect $net
    puts "BAD [$best getName] gates $best_count scan flops with its test enable low"
  }
  mixed_domain {
    # Clock the first flop of the last chain from the core clock port
    set net [[$block findBTerm "scan_in\[8\]"] getNet]
    set flop ""
    for {set depth 0} {$depth < 8 && $flop eq ""} {incr depth} {
      set next ""
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
          set flop $inst
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
          set next [[$inst findITerm Y] getNet]
        }
      }
      set net $next
    }
    if {$flop eq ""} {
      error "no scan flop found behind scan_in\[8\]"
    }
    [$flop findITerm CLK] disconnect
    [$flop findITerm CLK] connect [[$block findBTerm clk] getNet]
    puts "BAD [$flop getName] moved onto clk"
  }
}
write_db $::env(BAD_OUT)
puts "BAD DONE"
EOF

# Run each check where it cannot run
echo "Checks without their inputs"
for script in slvt_share outline clock_skew idle_power; do
  expect_fail "missing database" $script "no database" \
    env CHECK_DB=$work/missing.odb CHECK_BUILD=$work/missing_$script \
    timeout 600 openroad -no_init -no_splash -exit scripts/$script.tcl
done
expect_fail "missing database" scan_shift "no database" \
  env CHECK_DB=$work/missing.odb CHECK_BUILD=$work/missing_scan scripts/scan_shift.sh
expect_fail "missing RTL file" reset_xcheck "missing" \
  env CHECK_RTL_FILES=$work/missing.v CHECK_BUILD=$work/missing_reset scripts/reset_xcheck.sh

# Reset with a lost register reset
echo "Building RTL with a lost reset"
mkdir -p "$work/rtl"
cp rtl/*.v "$work/rtl/"
sed -i "s/fence_pending <= 1'b0;/fence_pending <= fence_pending;/; s/fence_target <= 8'd0;/fence_target <= fence_target;/" \
  "$work/rtl/stb_queue_control.v"
if cmp -s rtl/stb_queue_control.v "$work/rtl/stb_queue_control.v"; then
  echo "SELFTEST FAIL: the fence reset was not found in stb_queue_control.v"
  exit 1
fi
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' | sed "s#rtl/#$work/rtl/#g")
expect_fail "RTL without fence reset" reset_xcheck "rob_fence_done" \
  env CHECK_RTL_FILES="$files" CHECK_BUILD=$work/reset scripts/reset_xcheck.sh

# Threshold mix and outline
make_bad_db slvt
expect_fail "half SLVT database" slvt_share "are SLVT" \
  env CHECK_DB=$work/slvt.odb timeout 600 openroad -no_init -no_splash -exit scripts/slvt_share.tcl
make_bad_db square
expect_fail "square die" outline "die aspect" \
  env CHECK_DB=$work/square.odb timeout 600 openroad -no_init -no_splash -exit scripts/outline.tcl

# Scan chains
make_bad_db mixed_domain
expect_fail "flop moved to the other clock" scan_shift "mixes clock domains" \
  env CHECK_DB=$work/mixed_domain.odb CHECK_BUILD=$work/scan_mixed scripts/scan_shift.sh
make_bad_db gate_test_low
expect_fail "clock gate without test enable" scan_shift "mismatches at scan_out" \
  env CHECK_DB=$work/gate_test_low.odb CHECK_BUILD=$work/scan_gate scripts/scan_shift.sh

# Clock tree
make_bad_db late_macro
expect_fail "late macro clock" clock_skew "skew" \
  env CHECK_DB=$work/late_macro.odb timeout 3600 openroad -no_init -no_splash -exit scripts/clock_skew.tcl
late_pin=$(sed -n 's/^BAD \(.*\) delayed by .*/\1/p' "$work/make_late_macro.log" | tr -d '\\')
if [ -n "$late_pin" ] && grep "Latest" "$work/late_macro_clock.log" | grep -qF "at $late_pin"; then
  echo "  the delayed macro pin is the latest sink"
else
  echo "  SELFTEST FAIL: the delayed macro pin is not the latest sink"
  failures=$((failures + 1))
fi

# Idle power
# The workload must pass on the netlist that the power check simulates, so this case may start from
# another database than the rest (SELFTEST_POWER_DB).
if [ -n "$SELFTEST_POWER_DB" ]; then
  SELFTEST_DB=$SELFTEST_POWER_DB
fi
make_bad_db gates_open
expect_fail "clock gates held open" idle_power "idle" \
  env CHECK_DB=$work/gates_open.odb CHECK_BUILD=$work/power timeout 5400 \
  openroad -no_init -no_splash -exit scripts/idle_power.tcl

if [ $failures -ne 0 ]; then
  echo "SELFTEST FAIL: $failures checks did not fail as expected"
  exit 1
fi
echo "SELFTEST PASS: every check failed on its bad inputs"
