#!/usr/bin/env bash
# =============================================================================
# run_bad_inputs.sh  Own checks on good and deliberately bad inputs
# =============================================================================
set -uo pipefail

out=${BAD_INPUTS:?}
placed=${BAD_BASE:?}
tree=${BAD_TREE:?}
make_cmd=${MAKE:-make}

rm -rf "$out"
mkdir -p "$out/logs"
summary=$out/summary.txt
rows=()
failed=0

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# role check input shown verdict [make arguments]
# A good input must pass and a bad one must fail. Either way both lines must
# be in the log: the shown line names the figure or the fault, the verdict
# line is the check's own closing line.
run_case() {
  local role=$1 check=$2 input=$3 shown=$4 verdict=$5
  shift 5
  local log=$out/logs/${check}_${role}.log
  local start status line result
  start=$(date +%s)
  "$make_cmd" --no-print-directory "$check" "$@" > "$log" 2>&1
  status=$?
  line=$(grep -m1 -o -E "$shown" "$log")
  case $role in
    good)
      if [ $status -eq 0 ] && [ -n "$line" ] && grep -q -E "$verdict" "$log"; then
        result=PASS
      else
        result="FAIL (exit $status), baseline broken"
        failed=$((failed + 1))
      fi
      ;;
    bad)
      if [ $status -eq 0 ]; then
        result="PASSED on a bad input"
        failed=$((failed + 1))
      elif [ -n "$line" ] && grep -q -E "$verdict" "$log"; then
        result="FAIL as expected"
      else
        result="FAIL (exit $status), other reason"
        failed=$((failed + 1))
      fi
      ;;
  esac
  [ -n "$line" ] || line="(no such line in $log)"
  rows+=("$role|$check|$input|$line|$result|$(($(date +%s) - start))")
}

# A step that makes an input. When it fails, the row says so and the case is
# skipped.
build_input() {
  local check=$1 input=$2
  shift 2
  if ! "$@" >> "$out/logs/inputs.log" 2>&1; then
    rows+=("bad|$check|$input|(input not built, see $out/logs/inputs.log)|FAIL, no input|0")
    failed=$((failed + 1))
    return 1
  fi
}

rtl_copy() {
  local name=$1 patch=$2
  mkdir -p "$out/$name/rtl"
  cp rtl/*.v "$out/$name/rtl/"
  patch -s -p1 -F0 --no-backup-if-mismatch -d "$out/$name" < "$patch"
}

bad_odb() {
  "$make_cmd" --no-print-directory bad-odb BAD_KIND="$1" BAD_INPUTS="$out" BAD_BASE="$placed"
}

wrong_feed_file() {
  sed 's/\["M9", 28\.280, 5\.500\]/["M9", 38.280, 5.500]/' signoff/denc.feed.toml > "$out/feed_points_wrong.toml"
  ! cmp -s signoff/denc.feed.toml "$out/feed_points_wrong.toml"
}

test -s "$placed" || { echo "bad-inputs: FAIL, no placed database $placed (make ci-flow)"; exit 1; }
final="FINAL_ODB=$placed"
floorplan_pass='^check_floorplan: PASS on .*'
floorplan_one='^check_floorplan: 1 failures on '

# -----------------------------------------------------------------------------
# Good inputs
# -----------------------------------------------------------------------------

run_case good lint "rtl/" '^LINT PASS$' '^LINT PASS$'
run_case good xcheck "rtl/" '^XCHECK PASS after [0-9]+ cycles' '^XCHECK PASS'
run_case good check-slvt "3_place.odb" '^SLVT [0-9]+ of [0-9]+ standard cells, [0-9.]+ %' \
  '^SLVT PASS on ' "$final"
run_case good check-outline "3_place.odb" "$floorplan_pass" "$floorplan_pass" "$final"

# The band is judged at the tree stage, which ci-flow does not reach. The
# placed database stands in when make cts has not been run.
if [ -s "$tree" ]; then
  tree_input="$(basename "$tree") as TREE_ODB"
else
  tree="$placed"
  tree_input="3_place.odb as TREE_ODB, no 4_cts.odb"
fi
run_case good check-utilization "$tree_input" \
  'utilization: [0-9.]+% without hold buffers.*' "$floorplan_pass" "$final" TREE_ODB="$tree"
run_case good feed-points "3_place.odb, committed feed file" 'feed_points: [0-9]+ VDD and [0-9]+ VSS points' \
  '^feed-points: PASS' "$final" FEED_BUILT="$out/feed_points.toml"

# -----------------------------------------------------------------------------
# Bad inputs
# -----------------------------------------------------------------------------

if build_input lint "width mismatch in denc_regs.v" \
     rtl_copy lint tests/bad_inputs/lint_width.patch; then
  run_case bad lint "width mismatch in denc_regs.v" \
    '%Warning-WIDTHEXPAND: [^ ]*denc_regs\.v:[0-9:]+ Operator ASSIGNDLY expects 32 bits.*' \
    '^%Error: Exiting due to 1 warning\(s\)' LINT_RTL="$out/lint/rtl"
fi

if build_input xcheck "no reset on write response valid" \
     rtl_copy xcheck tests/bad_inputs/xcheck_reset.patch; then
  run_case bad xcheck "no reset on write response valid" \
    '^XCHECK FAIL: [0-9]+ cycles with an unknown control output' \
    '^XCHECK unknown control output in cycle' XCHECK_RTL="$out/xcheck/rtl"
fi

if build_input check-slvt "3_place.odb, 40% of cells SLVT" bad_odb slvt; then
  run_case bad check-slvt "3_place.odb, 40% of cells SLVT" \
    '^SLVT [0-9]+ of [0-9]+ standard cells, [0-9.]+ % \(limit [0-9]+ %\)' \
    "^SLVT FAIL on .*/slvt\.odb" FINAL_ODB="$out/slvt.odb"
fi

if build_input check-outline "3_place.odb, s_row_tdata[0] on east edge" bad_odb outline; then
  run_case bad check-outline "3_place.odb, s_row_tdata[0] on east edge" \
    '^check_floorplan: FAIL pins: s_row_tdata\[0\] is not on the west edge$' \
    "$floorplan_one" FINAL_ODB="$out/outline.odb"
fi

if build_input check-outline "3_place.odb, s_row_tdata[0] on M6" bad_odb pin_layer; then
  run_case bad check-outline "3_place.odb, s_row_tdata[0] on M6" \
    '^check_floorplan: FAIL pins: s_row_tdata\[0\] on M6, the west edge takes M4$' \
    "$floorplan_one" FINAL_ODB="$out/pin_layer.odb"
fi

# A cut chain cannot be traced, and its flops are then on no chain
if build_input check-outline "3_place.odb, chain 5 cut at its middle" bad_odb scan_cut; then
  run_case bad check-outline "3_place.odb, chain 5 cut at its middle" \
    '^check_floorplan: FAIL scan: chain 5 cannot be traced, [^ ]+/SI has no net, [0-9]+ flops back from scan_out\[5\]$' \
    '^check_floorplan: 2 failures on .*/scan_cut\.odb$' FINAL_ODB="$out/scan_cut.odb"
fi

if build_input check-outline "3_place.odb, chain 5 bypasses a flop" bad_odb scan_skip; then
  run_case bad check-outline "3_place.odb, chain 5 bypasses a flop" \
    '^check_floorplan: FAIL scan: 1 scan flops on no chain, first .*' \
    "$floorplan_one" FINAL_ODB="$out/scan_skip.odb"
fi

if build_input check-utilization "3_place.odb less cells, as TREE_ODB" bad_odb utilization; then
  run_case bad check-utilization "3_place.odb less cells, as TREE_ODB" \
    '^check_floorplan: FAIL utilization: [0-9.]+% of the core without hold buffers, outside .*' \
    "$floorplan_one" "$final" TREE_ODB="$out/utilization.odb"
fi

if build_input feed-points "3_place.odb, VDD strap at x 71.48 um gone" bad_odb feed; then
  run_case bad feed-points "3_place.odb, VDD strap at x 71.48 um gone" \
    'feed_points: no VDD strap under the bump at 72\.5 13\.5' \
    'feed_points: no VDD strap' FINAL_ODB="$out/feed.odb" FEED_BUILT="$out/feed_points_bad.toml"
fi

if build_input xcheck "s_row_tready unknown in reset" \
     rtl_copy xcheck_ready tests/bad_inputs/xcheck_ready.patch; then
  run_case bad xcheck "s_row_tready unknown in reset" \
    '^XCHECK FAIL: [0-9]+ cycles with an unknown control output' \
    '^XCHECK unknown control output in cycle' XCHECK_RTL="$out/xcheck_ready/rtl"
fi

if build_input feed-points "feed file, one VDD point 10 um off" wrong_feed_file; then
  run_case bad feed-points "feed file, one VDD point 10 um off" \
    '^feed-points: FAIL, .* differs from the layout.*' '^feed-points: FAIL' \
    "$final" FEED_POINTS="$out/feed_points_wrong.toml" FEED_BUILT="$out/feed_points_check.toml"
fi

# -----------------------------------------------------------------------------
# Record latency
# -----------------------------------------------------------------------------

# One run of make bench on the RTL and on a copy with one more stage before
# the partition buffer. The bad run must stop at a record latency error
# first, so no other check stands in for it.
bench_run=${BAD_BENCH_RUN:?}
bench_name=$(echo "$bench_run" | tr -d + | tr ' ' ,)

run_case good bench "rtl/, $bench_name" \
  '^  record latency without a hold: [0-9]+ rows, worst [0-9]+ cycles \(limit 9\).*' \
  '^bench: PASS, 1 runs$' BENCH_MAIN="$out/bench/tb" BENCH_ONLY="$bench_run"

if build_input bench "one more stage before the partition buffer" \
     rtl_copy bench_stage tests/bad_inputs/record_latency_stage.patch; then
  run_case bad bench "one more stage before the partition buffer" \
    "^$bench_name: FAIL at ERROR test [a-z_]+ cycle [0-9]+: record latency [0-9]+ cycles for .*, limit [0-9]+" \
    '^bench: FAIL, 1 of 1 runs$' BENCH_RTL="$out/bench_stage/rtl" BENCH_MAIN="$out/bench_stage/tb" \
    BENCH_ONLY="$bench_run"
fi

# -----------------------------------------------------------------------------
# Shift constraints and view arcs
# -----------------------------------------------------------------------------

# The shift SDC is read in a timing-report session on the placed database and
# on the synthesized one, which has no scan flop yet. The view arcs read the
# slow model of make views, and its bad copy has m_line_tvalid launched on the
# falling edge, a kind that the views do not shift.
synth=$(dirname "$placed")/1_synth.odb
view_model=${VIEW_MODEL:-build/views/denc_slow.lib}

falling_edge_model() {
  test -s "$view_model" || { echo "no $view_model (make views)"; return 1; }
  mkdir -p "$out/view_arcs"
  sed '/pin("m_line_tvalid")/,/timing_type/ s/timing_type : rising_edge;/timing_type : falling_edge;/' \
    "$view_model" > "$out/view_arcs/falling_edge.lib"
  ! cmp -s "$view_model" "$out/view_arcs/falling_edge.lib"
}

run_case good shift-sdc "3_place.odb" '^timing_report: wrote .*/shift_slow\.rpt' \
  '^timing_report: wrote ' FINAL_ODB="$placed"

if build_input shift-sdc "1_synth.odb, no scan flop" test -s "$synth"; then
  run_case bad shift-sdc "1_synth.odb, no scan flop" \
    '^Error: denc_shift\.sdc, [0-9]+ no scan flop \(SDFH\*\) in the design.*' \
    '\*\*\* \[.*/shift_slow\.rpt\] Error' FINAL_ODB="$synth"
fi

run_case good view-arcs "$(basename "$view_model")" \
  'views: .*, [0-9]+ tables shifted \(late\), [0-9]+ kept as written' '^view_arcs: PASS' \
  VIEW_MODEL="$view_model"

if build_input view-arcs "m_line_tvalid on the falling edge" falling_edge_model; then
  run_case bad view-arcs "m_line_tvalid on the falling edge" \
    'views: [0-9]+ tables of an arc kind that is not shifted, first \{m_line_tvalid falling_edge cell_rise\}' \
    '^Error: view_arcs\.tcl, [0-9]+ views: ' VIEW_MODEL="$out/view_arcs/falling_edge.lib"
fi

# -----------------------------------------------------------------------------
# Routed layout
# -----------------------------------------------------------------------------

# clock-layers reads a routed database, which ci-flow does not build. It runs
# on BAD_ROUTED (the judged layout, for example) where that is set, and the
# table says so where it is not.
routed=${BAD_ROUTED:-}
not_run=0
if [ -n "$routed" ] && [ -s "$routed" ]; then
  if build_input clock-layers "$(basename "$routed"), mixed clock net on M4" \
       "$make_cmd" --no-print-directory bad-odb BAD_KIND=clock_wire BAD_INPUTS="$out" BAD_BASE="$routed"; then
    run_case bad clock-layers "$(basename "$routed"), mixed clock net on M4" \
      '^  M4 [^ ]+ \(mixed\)$' '^CLOCK LAYERS FAIL, see ' \
      FINAL_ODB="$out/clock_wire.odb" CHECKS="$out/checks_clock_wire"
  fi
else
  rows+=("bad|clock-layers|no routed database|(BAD_ROUTED not set or empty)|NOT RUN|0")
  not_run=1
fi

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

{
  echo "# Generated by tests/bad_inputs/run_bad_inputs.sh on $(git rev-parse --short HEAD 2>/dev/null || echo 'no commit')"
  if [ $not_run -eq 0 ]; then
    echo "# Bad databases derive from $placed and, for clock-layers, from $routed."
  else
    echo "# Bad databases derive from $placed. No routed database was read, so clock-layers did not run."
  fi
  printf '%-5s %-18s %-42s %-34s %6s  %s\n' role check input result "time s" "line of the log"
  for row in "${rows[@]}"; do
    IFS='|' read -r role check input line result seconds <<< "$row"
    printf '%-5s %-18s %-42s %-34s %6s  %s\n' "$role" "$check" "$input" "$result" "$seconds" "$line"
  done
} | tee "$summary"

if [ $failed -ne 0 ]; then
  echo "bad-inputs: FAIL, $failed rows not as expected, logs in $out/logs"
  exit 1
fi
if [ $not_run -ne 0 ]; then
  echo "bad-inputs: PASS, every good input passed and every bad input failed its check as expected, clock-layers not run (no BAD_ROUTED), logs in $out/logs"
  exit 0
fi
echo "bad-inputs: PASS, every good input passed and every bad input failed its check as expected, logs in $out/logs"
