#!/usr/bin/env bash
# =============================================================================
# clock_slew_verdict.sh  Verdict over the clock slew reports
# =============================================================================
set -euo pipefail

status=0
for report in "$@"; do
  if [ ! -s "$report" ]; then
    echo "CLOCK SLEW FAIL: missing report $report"
    status=1
    continue
  fi

  # Every line is the script's own, with one summary
  unread=$(grep -v -E '^(parasitics|summary|unreached|unannotated|pin) ' "$report" || true)
  if [ -n "$unread" ]; then
    echo "CLOCK SLEW FAIL: unparsed line in $report: $(echo "$unread" | head -1)"
    status=1
    continue
  fi
  if [ "$(grep -c '^summary ' "$report")" -ne 1 ] || [ "$(grep -c '^pin ' "$report")" -eq 0 ]; then
    echo "CLOCK SLEW FAIL: $report has no summary or no pins"
    status=1
    continue
  fi

  summary=$(grep '^summary ' "$report")
  read -r mode corner pins sinks worst limit over unreached unannotated < <(echo "$summary" | awk '{
    for (i = 2; i < NF; i++) field[$i] = $(i + 1)
    print field["mode"], field["corner"], field["pins"], field["sinks"], field["worst"], field["limit"],
          field["over"], field["unreached"], field["unannotated"]
  }')
  echo "CLOCK SLEW $mode $corner: $pins pins, $sinks sinks, worst $worst ps, limit $limit ps," \
       "$over over, $unreached sinks unreached, $unannotated drivers without parasitics"
  awk '$1 == "pin" { sub(/^pin +/, "  "); print; if (++shown == 5) exit }' "$report"

  if grep -q '^parasitics .*not for sign-off' "$report"; then
    echo "CLOCK SLEW FAIL: $mode $corner rests on $(sed -n 's/^parasitics *//p' "$report")"
    status=1
  fi
  if [ "$over" != "0" ] || [ "$unreached" != "0" ] || [ "$unannotated" != "0" ] || [ "${sinks:-0}" = "0" ]; then
    status=1
  fi
done

if [ "$status" -ne 0 ]; then
  echo "CLOCK SLEW FAIL"
  exit 1
fi
echo "CLOCK SLEW PASS"
