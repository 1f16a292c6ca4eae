#!/usr/bin/env bash
# Stops of the SLVT check on a layout whose share lies between the grade's ceiling of 5.5% and the specification's 35%
# Usage: tests/vt_share.sh DEF, with the environment of the Makefile (FLOW_HOME, DPD_MACROS); run_check is
# given in RUN_CHECK.
set -euo pipefail

def=${1:?usage: tests/vt_share.sh DEF}
run_check=${RUN_CHECK:?RUN_CHECK names the command that runs a Tcl check}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Move every fifth LVT or RVT cell of the COMPONENTS section to its SLVT twin
awk '
  /^COMPONENTS / { inside = 1 }
  /^END COMPONENTS/ { inside = 0 }
  inside && $1 == "-" && $3 ~ /_ASAP7_75t_[LR]$/ && !($3 ~ /^(TAPCELL|FILLER|DECAP)/) {
    if (++count % 5 == 0) { sub(/_ASAP7_75t_[LR]$/, "_ASAP7_75t_SL", $3) }
  }
  { print }
' "$def" > "$work/slvt.def"

# Run the check with a ceiling and compare its verdict with the one expected
expect() {
  local want=$1 label=$2 layout=$3 ceiling=$4
  local setting=(DPD_SLVT_LIMIT="$ceiling")
  [ "$ceiling" = unset ] && setting=(-u DPD_SLVT_LIMIT)
  env "${setting[@]}" CHECK_DEF="$layout" $run_check scripts/vt_share.tcl > "$work/$label.log" 2>&1 && got=pass || got=fail
  local line
  line=$(grep -E '^(PASS|FAIL) vt_share' "$work/$label.log" | tail -n 1 || true)
  if [ "$got" != "$want" ] || [ -z "$line" ]; then
    echo "FAIL vt_share stops: $label gave $got, not $want"
    cat "$work/$label.log"
    exit 1
  fi
  echo "PASS vt_share stops: $label $got: $line"
}

expect pass layout_at_5.5 "$def" 5.5
expect fail moved_at_5.5 "$work/slvt.def" 5.5
expect pass moved_at_35 "$work/slvt.def" 35
expect fail ceiling_above_35 "$def" 40
expect fail no_ceiling "$def" unset

# The moved layout must lie between the two ceilings, or the stop above says nothing
share=$(sed -n 's/^FAIL vt_share: SLVT is \([0-9.]*\)% .*/\1/p' "$work/moved_at_5.5.log")
if ! awk -v share="$share" 'BEGIN { exit !(share > 5.5 && share <= 35) }'; then
  echo "FAIL vt_share stops: the moved layout has '$share'% SLVT, not between 5.5% and 35%"
  exit 1
fi
echo "PASS vt_share stops: 5 of 5, the moved layout at $share% SLVT"
