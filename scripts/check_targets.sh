#!/usr/bin/env bash
# =============================================================================
# check_targets.sh    Hold-off and 11-bit report targets from bench logs
# =============================================================================

set -u
cd "$(dirname "$0")/.."

# UCIDMX interface specification, section 4.6
HOLDOFF_LIMIT=7500

# UCIDMX specification, section 10.2, the bound for an idle or loading
# store at 16 lanes. It covers the bench's case, whose 11-bit reports are
# decoded after their own fold has ended, with no other subframe in the
# store.
REPORT11_LIMIT=99

# -----------------------------------------------------------------------------
# Logs
# -----------------------------------------------------------------------------

# Arguments are log files or folders of logs. Without any, BENCH_LOG is read,
# else the per-run logs of the last sign-off bench check. With --run the bench
# is run first and its build folder is read.
bench_status=0
if [ "${1:-}" = "--run" ]; then
  shift
  build=${BENCH_BUILD_DIR:-build/bench}
  mkdir -p "$build"
  BENCH_BUILD_DIR=$build scripts/run_bench.sh > "$build/run_bench.log" 2>&1
  bench_status=$?
  cat "$build/run_bench.log"
  set -- "$build" "$@"
fi
if [ $# -eq 0 ]; then
  set -- "${BENCH_LOG:-build/signoff/bench}"
fi

logs=()
for source in "$@"; do
  if [ -d "$source" ]; then
    for log in "$source"/*.log; do
      [ -f "$log" ] && logs+=("$log")
    done
  elif [ -f "$source" ]; then
    logs+=("$source")
  else
    echo "check_targets: $source not found" >&2
    exit 1
  fi
done
if [ ${#logs[@]} -eq 0 ]; then
  echo "check_targets: no log files in $*" >&2
  exit 1
fi

# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------

# A figure printed more than once counts with its largest value.
failed=0
printf '%-16s %10s %8s  %s\n' figure measured limit verdict
for target in holdoff_cycles:$HOLDOFF_LIMIT report11_cycles:$REPORT11_LIMIT; do
  name=${target%%:*}
  limit=${target##*:}
  values=$(cat "${logs[@]}" | awk -v name="$name" '$1 == "FIGURE" && $2 == name { print (NF == 3 ? $3 : "?") }')
  measured=""
  verdict=pass
  if [ -z "$values" ]; then
    measured=-
    verdict="FAIL (missing)"
  else
    for value in $values; do
      if ! [[ $value =~ ^[0-9]+$ ]]; then
        measured=$value
        verdict="FAIL (unparsable)"
        break
      fi
      if [ -z "$measured" ] || [ "$value" -gt "$measured" ]; then
        measured=$value
      fi
    done
    if [ "$verdict" = pass ] && [ "$measured" -gt "$limit" ]; then
      verdict=FAIL
    fi
  fi
  [ "$verdict" = pass ] || failed=1
  printf '%-16s %10s %8s  %s\n' "$name" "$measured" "$limit" "$verdict"
done

if [ $bench_status -ne 0 ]; then
  echo "check_targets: the bench failed (exit $bench_status)" >&2
  failed=1
fi
exit $failed
