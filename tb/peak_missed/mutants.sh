#!/bin/bash
# ============================================================================
# mutants.sh : peak-missed mutants against the bench
# ============================================================================
# mutants.sh LIST TREE OUT JOBS THREADS RUN... from the repository root.
# A mutant is killed when one run fails on it. A survivor is run again with
# the RTL's assertions to see whether they catch it. The target fails when a
# mutant can't be made, built or run, or when its verdict differs from the
# one LIST expects.
set -u

list=$1
tree=$2
out=$3
jobs=$4
threads=$5
shift 5
runs="$*"

# ----------------------------------------------------------------------------
# One mutant
# ----------------------------------------------------------------------------
# Replaces the given occurrence of the text within its place, exactly one line
mutate() {
  awk -v place="$2" -v nth="$3" -v text="$4" -v replacement="$5" '
    BEGIN { inside = 0; seen = 0; done = 0 }
    {
      line = $0
      if (place == "block") {
        if (index(line, "Peak missed (STATUS bit 4") > 0) inside = 1
        active = inside
        if (inside && line == "  end") inside = 0
      } else {
        active = (index(line, "assign status_value") > 0)
      }
      if (active && !done) {
        position = index(line, text)
        if (position > 0 && ++seen == nth) {
          line = substr(line, 1, position - 1) replacement substr(line, position + length(text))
          done = 1
        }
      }
      print line
    }
    END { if (!done) exit 3 }' "$1"
}

# $1 build, $2 run, $3 log: status 0 and BENCH PASS
run_passes() {
  ( cd "$tree" && timeout 300 "$1" +test="$2" +verilator+seed+1 > "$3" 2>&1 ) && grep -q '^BENCH PASS' "$3"
}

# First run that fails, or nothing
first_failure() {
  local build=$1 dir=$2 run
  for run in $runs; do
    if ! run_passes "$build" "$run" "$dir/$run.log"; then
      echo "$run"
      return
    fi
  done
}

one() {
  local name=$1 place=$2 nth=$3 text=$4 replacement=$5
  local dir=$out/$name killer message catcher
  rm -rf "$dir" && mkdir -p "$dir/rtl" && cp "$tree"/rtl/*.sv "$dir/rtl/"
  if ! mutate "$tree/rtl/cfr_config.sv" "$place" "$nth" "$text" "$replacement" > "$dir/rtl/cfr_config.sv" \
     || [ "$(diff "$tree/rtl/cfr_config.sv" "$dir/rtl/cfr_config.sv" | grep -c '^>')" -ne 1 ]; then
    printf '%s\terror\t-\tthe mutant is not a one-line change\n' "$name" > "$dir/verdict"
    return
  fi
  diff "$tree/rtl/cfr_config.sv" "$dir/rtl/cfr_config.sv" | grep '^>' | sed 's/^> *//' > "$dir/line"

  # bench checks alone
  if ! make --no-print-directory -f tb/Makefile ROOT="$tree" BENCH_DIR="$dir" RTL_DIR="$dir/rtl" THREADS="$threads" \
       "$dir/bench/obj/sim" > "$dir/build.log" 2>&1; then
    printf '%s\terror\t-\tbuild failed\n' "$name" > "$dir/verdict"
    return
  fi
  killer=$(first_failure "$dir/bench/obj/sim" "$dir")
  if [ -n "$killer" ]; then
    message=$(grep -m 1 -E 'ERROR|Error|Assertion' "$dir/$killer.log" | sed -e 's/^ERROR at [0-9]* ps, //' | cut -c1-110)
    printf '%s\tkilled\t%s\t%s\n' "$name" "$killer" "${message:-no message, status only}" > "$dir/verdict"
    return
  fi

  # the same mutant with the assertions
  if ! make --no-print-directory -f tb/Makefile ROOT="$tree" BENCH_DIR="$dir" RTL_DIR="$dir/rtl" THREADS="$threads" \
       "$dir/assert/obj/sim" > "$dir/build_assert.log" 2>&1; then
    printf '%s\terror\t-\tbuild with the assertions failed\n' "$name" > "$dir/verdict"
    return
  fi
  mkdir -p "$dir/assert/runs"
  catcher=$(first_failure "$dir/assert/obj/sim" "$dir/assert/runs")
  if [ -n "$catcher" ]; then
    message=$(grep -m 1 -oE 'peak_missed_[a-z_]+|table_port_opens_with_ready|shadow_write_apart' "$dir/assert/runs/$catcher.log")
    printf '%s\tsurvived\t-\tall runs pass; with the assertions %s fails in %s\n' "$name" "${message:-a check}" "$catcher" \
      > "$dir/verdict"
  else
    printf '%s\tsurvived\t-\tall runs pass, with the assertions too\n' "$name" > "$dir/verdict"
  fi
}

export -f mutate run_passes first_failure one
export tree out threads runs

# ----------------------------------------------------------------------------
# All mutants
# ----------------------------------------------------------------------------
rm -rf "$out" && mkdir -p "$out"
grep -v '^#' "$list" | grep -v '^$' > "$out/list"
start=$(date +%s)
cut -f1-5 "$out/list" | tr '\t' '\n' | tr '\n' '\0' \
  | xargs -0 -n 5 -P "$jobs" bash -c 'one "$@"' mutants
seconds=$(( $(date +%s) - start ))

table=$out/verdicts.txt
{
  printf '%-21s %-9s %-9s %-12s %s\n' "Mutant" "Verdict" "Expected" "Run" "Line, then first message or note"
  printf '%-21s %-9s %-9s %-12s %s\n' "------" "-------" "--------" "---" "--------------------------------"
} > "$table"
killed=0
survived=0
errors=0
unexpected=0
while IFS=$'\t' read -r name expected; do
  if [ -f "$out/$name/verdict" ]; then
    IFS=$'\t' read -r _ verdict run note < "$out/$name/verdict"
  else
    verdict=error run=- note="no verdict"
  fi
  case $verdict in
    killed)   killed=$((killed + 1)) ;;
    survived) survived=$((survived + 1)) ;;
    *)        errors=$((errors + 1)) ;;
  esac
  shown=$expected
  if { [ "$expected" = killed ] && [ "$verdict" != killed ]; } || { [ "$expected" = listed ] && [ "$verdict" != survived ]; }; then
    unexpected=$((unexpected + 1))
    shown="$expected!"
  fi
  printf '%-21s %-9s %-9s %-12s %s\n' "$name" "$verdict" "$shown" "$run" "$(cat "$out/$name/line" 2>/dev/null)" >> "$table"
  printf '%-21s %-9s %-9s %-12s   %s\n' "" "" "" "" "$note" >> "$table"
done < <(awk -F'\t' '{ print $1 "\t" $6 }' "$out/list")
printf '\n%d mutants: %d killed, %d survived, %d could not run, %d not as expected; %d s\n' \
  "$(wc -l < "$out/list")" "$killed" "$survived" "$errors" "$unexpected" "$seconds" >> "$table"
cat "$table"
if [ "$errors" -ne 0 ] || [ "$unexpected" -ne 0 ]; then
  echo "FAIL peak-missed-mutants: see $table"
  exit 1
fi
echo "peak-missed-mutants: passed, verdicts in $table"
