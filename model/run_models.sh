#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/model
limit=
mutant=
also=
wide=0

usage() {
  echo "usage: $0 [--mutant NAME] [--wide] [--limit SECONDS]" >&2
  echo "mutants: early-clear restart-spacing spacing-when-high flush-reserve flush-waiting balance-as-written" >&2
  exit 2
}

while [ $# -gt 0 ]; do
  case $1 in
    --mutant) mutant=${2:-}; shift 2 || usage ;;
    --wide) wide=1; shift ;;
    --limit) limit=${2:-}; shift 2 || usage ;;
    *) usage ;;
  esac
done

if [ -z "$limit" ]; then
  limit=300
  [ $wide -eq 0 ] || limit=1800
fi

for tool in rumur cc timeout; do
  command -v $tool >/dev/null || { echo "FAIL: $tool not found" >&2; exit 1; }
done
mkdir -p "$work"

# mutations, one sed each, and the error each must give
mutation() {
  case $1 in
    early-clear)
      model=lrx_messages
      edit='s/^  port_state = HALTED \& !port_reset \& seen_fab_ack$/  port_state = HALTED \& !port_reset/'
      expected='invariant "no pointer jump seen by the fabric" failed' ;;
    restart-spacing)
      model=lrx_messages
      edit='s/^  \& spacing_over()$/  \& true/'
      expected='invariant "tag table follows the neighbor" failed' ;;
    spacing-when-high)
      model=lrx_messages
      edit='s/^  reset_pin: boolean;$/&\n  pin_while_high: boolean;/
s/^  port_resets_left := PORT_RESETS;$/&\n  pin_while_high := false;/
s/^  port_resets_left := port_resets_left - 1;$/&\n  pin_while_high := credit_restart;/
s/^  \& spacing_over()$/  \& (spacing_over() | pin_while_high)/'
      expected='invariant "tag table follows the neighbor" failed' ;;
    flush-reserve)
      model=lrx_write_pipeline
      edit='s/^  return waiting(FOCUS) \& reserve >= ROW_SLOTS - fill\[FOCUS\];$/  return waiting(FOCUS);/'
      expected=': queue overrun' ;;
    flush-waiting)
      model=lrx_write_pipeline
      edit='s/^  return fill\[c\] > 0 \& ended\[c\] \& count\[c\] = 0 \& buffer_count = 0;$/  return fill[c] > 0 \& ended[c] \& count[c] = 0;/'
      expected=': write buffer overflow' ;;
    balance-as-written)
      model=lrx_write_pipeline
      edit='s/^    ROW_SLOTS \* (REGION_ROWS - accounted())$/    ROW_SLOTS * (REGION_ROWS - unread())/'
      expected='invariant "credit balance" failed' ;;
    *)
      echo "unknown mutant $1" >&2
      usage ;;
  esac
}

# tags dropped only in reset, as in release 1.1
frozen_edit='s/^  DROP_TAGS_IN_RESTART: true;$/  DROP_TAGS_IN_RESTART: false;/'
frozen_expected='invariant "tag table follows the neighbor" failed'

# three-slot words and rows, over ten minutes
widen() {
  sed -e 's/^  WORD_SLOTS: 2;/  WORD_SLOTS: 3;/' -e 's/^  ROW_SLOTS: 2;/  ROW_SLOTS: 3;/'
}

# build and run one model, leaving its log in build/model
check() {
  local name=$1 source=$2
  local copy=$work/$name.m log=$work/$name.log
  cp "$source" "$copy"
  (cd "$work" && rumur --threads 2 --deadlock-detection stuck --colour off \
      "$name.m" --output "$name.c") > "$work/$name.rumur.log" 2>&1 \
    || { echo "FAIL $name: rumur"; cat "$work/$name.rumur.log"; return 1; }
  cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread \
    || { echo "FAIL $name: cc"; return 1; }
  local start=$SECONDS status
  (cd "$work" && timeout "$limit" "./$name") > "$log" 2>&1
  status=$?
  elapsed=$((SECONDS - start))
  explored=$(grep -Eo '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s' "$log" | tail -1 | sed 's/^[[:space:]]*//')
  if [ $status -eq 124 ]; then
    verdict="time-out after ${limit} s"
  elif [ $status -ne 0 ] || ! grep -q 'No error found' "$log"; then
    verdict=$(grep -A2 'error trace for the error' "$log" | tail -1 | sed 's/^[[:space:]]*//')
    [ -n "$verdict" ] || verdict=$(grep -E 'failed|Assertion|deadlock|not hit' "$log" | head -3 | tr '\n' ' ')
    [ -n "$verdict" ] || verdict="exit $status"
  else
    verdict=ok
  fi
  return 0
}

# an expected failure passes only on one of its own error lines, never on a time-out
caught() {
  local line
  case $verdict in
    "time-out"*|ok) return 1 ;;
  esac
  for line in "$@"; do
    [ -n "$line" ] || continue
    case $verdict in
      *"$line"*) return 0 ;;
    esac
  done
  return 1
}

if [ -n "$mutant" ]; then
  mutation "$mutant"
  name=$model
  sed "$edit" "$root/model/$name.m" > "$work/$name.mutant.m"
  if cmp -s "$root/model/$name.m" "$work/$name.mutant.m"; then
    echo "FAIL: mutant $mutant did not apply"
    exit 1
  fi
  check "$name" "$work/$name.mutant.m" || exit 1
  echo "$name with $mutant: $verdict ($explored, ${elapsed} s)"
  if ! caught "$expected" "$also"; then
    echo "FAIL: mutant $mutant was not caught with $expected"
    exit 1
  fi
  exit 0
fi

failed=0
names="lrx_messages lrx_write_pipeline"
for name in $names; do
  source=$root/model/$name.m
  if [ $wide -eq 1 ] && [ $name = lrx_write_pipeline ]; then
    widen < "$source" > "$work/$name.wide.m"
    source=$work/$name.wide.m
  elif [ $wide -eq 1 ]; then
    continue
  fi
  check "$name" "$source" || { failed=1; continue; }
  echo "$name: $verdict, $explored, ${elapsed} s wall"
  [ "$verdict" = ok ] || failed=1
done

if [ $wide -eq 0 ]; then
  name=lrx_messages
  sed "$frozen_edit" "$root/model/$name.m" > "$work/$name.frozen.m"
  if cmp -s "$root/model/$name.m" "$work/$name.frozen.m"; then
    echo "FAIL ${name}_frozen: tag rule switch not found"
    failed=1
  elif check "${name}_frozen" "$work/$name.frozen.m"; then
    echo "${name}_frozen: $verdict, $explored, ${elapsed} s wall"
    if caught "$frozen_expected"; then
      echo "${name}_frozen: fails as expected with the release 1.1 tag rule"
    else
      echo "FAIL ${name}_frozen: expected $frozen_expected"
      failed=1
    fi
  else
    failed=1
  fi
fi

if [ $failed -ne 0 ]; then
  echo "FAIL: see the logs in $work"
  exit 1
fi
echo "all models passed"
