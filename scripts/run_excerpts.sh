#!/usr/bin/env bash
set -eu
build=${1:?usage: run_excerpts.sh BUILD_DIR}
for file in signoff-run/signoff.log checks/clock_ss_100C_1v60.log checks/trunk_report.log checks/signal_layers.log checks/opens_ss_100C_1v60.log checks/opens_tt_025C_1v80.log checks/opens_ff_n40C_1v95.log checks/clock_tt_025C_1v80.log checks/clock_ff_n40C_1v95.log checks/trunk_report.txt flow/logs/6_eco.log; do
  [ -r "$build/$file" ] || { echo "run_excerpts: cannot read $build/$file" >&2; exit 1; }
done
echo "# excerpts of a make signoff run, written by scripts/run_excerpts.sh from $(basename "$(cd "$build/.." && pwd)")/build"
echo
echo "## sign-off command (build/signoff-run/signoff.log), one line per check and the verdict"
grep -E '^(PASS|FAIL|OPEN|N/A) |^ +fail |^SIGNOFF ' "$build/signoff-run/signoff.log" | cut -c1-400
echo
echo "## clock tree (checks/clock_tree.tcl, flow SPEF)"
for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do
  grep -E '^p?clk .*(insertion|skew|transition|clock pins arrive)' "$build/checks/clock_$corner.log"
done
echo
echo "## opens in the extracted networks (checks/spef_opens.py)"
for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do
  echo "$corner: $(tail -n 2 "$build/checks/opens_$corner.log" | head -n 1)"
done
echo
echo "## signal layers (checks/signal_layers.tcl)"
echo "nets above met4 by type: $(grep 'above met4' "$build/checks/signal_layers.log" | awk '{print $3}' | sort | uniq -c | tr -s ' ' | tr '\n' ';')"
tail -n 2 "$build/checks/signal_layers.log" | head -n 1
echo
echo "## clock-trunk report (checks/trunk_report.tcl)"
grep -E '^trunk nets' "$build/checks/trunk_report.log"
echo "failing segments by reason: $(grep -o 'fail([a-z,]*)' "$build/checks/trunk_report.txt" | sort | uniq -c | tr -s ' ' | tr '\n' ';')"
echo
echo "## ECO (flow logs)"
grep -E '^eco' "$build/flow/logs/6_eco.log"
for file in "$build"/flow/logs/6_eco_opens_[0-9]*.txt; do
  echo "$(basename "$file"): $(grep -E '^(open |nets )' "$file" | tr '\n' ' ')"
done
