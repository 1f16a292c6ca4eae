#!/usr/bin/env bash
# Stops of the pin order check on bad abstracts
set -euo pipefail

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Write an abstract with pins at the given west, east and south places
# Each argument is NAME:EDGE:PLACE, with the place along the edge in um.
abstract() {
  local width=$1 height=$2
  shift 2
  echo "MACRO dpd"
  echo "  SIZE $width BY $height ;"
  for pin in "$@"; do
    IFS=: read -r name edge place <<< "$pin"
    echo "  PIN $name"
    echo "    USE SIGNAL ;"
    echo "    PORT"
    echo "      LAYER M4 ;"
    case $edge in
      west) echo "      RECT 0 $place 0.2 $(awk "BEGIN { print $place + 0.024 }") ;" ;;
      east) echo "      RECT $(awk "BEGIN { print $width - 0.2 }") $place $width $(awk "BEGIN { print $place + 0.024 }") ;" ;;
      south) echo "      RECT $place 0 $(awk "BEGIN { print $place + 0.024 }") 0.2 ;" ;;
    esac
    echo "    END"
    echo "  END $name"
  done
  echo "  PIN VDD"
  echo "    USE POWER ;"
  echo "    PORT"
  echo "      LAYER M9 ;"
  echo "      RECT 1 1 2 2 ;"
  echo "    END"
  echo "  END VDD"
  echo "END dpd"
}

abstract 149.31 106.65 'in_i[0]:west:30' 'in_i[1]:west:31.2' dpd_clk:west:53.34 'out_i[0]:east:2' 'out_i[1]:east:4.4' \
  'scan_in[0]:south:10' 'scan_out[0]:south:14' > "$work/reference.lef"

# Check that a good abstract passes and each bad one stops
expect() {
  local want=$1 label=$2
  shift 2
  abstract "$@" > "$work/$label.lef"
  if python3 scripts/lef_pin_order.py "$work/reference.lef" "$work/$label.lef" > "$work/$label.log" 2>&1; then
    got=pass
  else
    got=fail
  fi
  if [ "$got" != "$want" ]; then
    echo "FAIL lef_pin_order stops: $label gave $got, not $want"
    cat "$work/$label.log"
    exit 1
  fi
  echo "PASS lef_pin_order stops: $label $got: $(grep -E '^(PASS|FAIL)' "$work/$label.log")"
}

expect pass smaller_outline 143.262 102.33 'in_i[0]:west:28' 'in_i[1]:west:29.2' dpd_clk:west:51.18 'out_i[0]:east:2' \
  'out_i[1]:east:4.3' 'scan_in[0]:south:8' 'scan_out[0]:south:12'
expect fail swapped 143.262 102.33 'in_i[0]:west:29.2' 'in_i[1]:west:28' dpd_clk:west:51.18 'out_i[0]:east:2' \
  'out_i[1]:east:4.3' 'scan_in[0]:south:8' 'scan_out[0]:south:12'
expect fail other_edge 143.262 102.33 'in_i[0]:west:28' 'in_i[1]:west:29.2' dpd_clk:west:51.18 'out_i[0]:east:2' \
  'out_i[1]:east:4.3' 'scan_in[0]:south:8' 'scan_out[0]:east:12'
expect fail missing 143.262 102.33 'in_i[0]:west:28' 'in_i[1]:west:29.2' dpd_clk:west:51.18 'out_i[0]:east:2' \
  'out_i[1]:east:4.3' 'scan_in[0]:south:8'
echo "PASS lef_pin_order stops: 4 of 4"
