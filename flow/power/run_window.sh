#!/usr/bin/env bash
# One gate-level run of the testbench, traced up to the start or the end of the power window:
# run_window.sh BINARY FOLDER START_AFTER CYCLES TEST start|end
set -u
binary=$1
folder=$2
start_after=$3
cycles=$4
test=$5
stop=$6
log=$folder/${test}_$stop.log
saif=$folder/${test}_$stop.saif

rm -f "$saif"
begin=$(date +%s)
# The seed is fixed so that both runs of a test are the same up to the start of the window.
"$binary" +verilator+seed+1 +test="$test" +seed=1 +period_ns=1 +power_start="$start_after" \
  +power_cycles="$cycles" +power_stop="$stop" +power_saif="$saif" > "$log" 2>&1
status=$?
seconds=$(($(date +%s) - begin))

if [ $status -ne 0 ] || ! grep -q "^POWER WINDOW bench errors 0$" "$log" \
   || ! grep -q "^POWER WINDOW flits [0-9]* in [0-9]* cycles$" "$log" \
   || grep -q -e "%Error" -e "BENCH FAIL" -e "ERROR" "$log" || [ ! -s "$saif" ]; then
  echo "test=$test up to the window $stop: FAILED after $seconds s, see $log"
  tail -n 5 "$log"
  exit 1
fi
echo "test=$test up to the window $stop: $(sed -n 's/^POWER WINDOW test [a-z]*: //p' "$log"), \
$(sed -n 's/^POWER WINDOW flits /flits /p' "$log"), $seconds s"
