#!/bin/bash
# ============================================================================
# mutants.sh : output saturated mutants against the bench
# ============================================================================
# mutants.sh LIST TREE OUT JOBS THREADS RUN... from the repository root.
# A mutant is killed when one run fails on it. A survivor is run again with
# the RTL's assertions to see whether they catch it. The script fails when a
# mutant can't be made, built or run, or when its verdict differs from the
# one LIST expects. Builds and runs go through the tree's tb/Makefile.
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
        if (index(line, "Output saturated (STATUS bit 5") > 0) inside = 1
        active = inside
        if (inside && line == "  end") inside = 0
      } else if (place == "detect") {
        active = (index(line, "clipped[c] =") > 0)
      } else if (place == "event") {
        active = (index(line, "assign out_saturated") > 0)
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

# $1 mutant folder, then tb/Makefile's variables and targets
bench_make() {
  local dir=$1
  shift
  make --no-print-directory -f "$tree/tb/Makefile" ROOT="$tree" BENCH_DIR="$dir" RTL_DIR="$dir/rtl" \
    THREADS="$threads" "$@"
}

# First run that fails on a build, or nothing
first_failure() {
  local dir=$1 build=$2 run
  for run in $runs; do
    if ! bench_make "$dir" RUN_BUILD="$build" RUNS="$run" runs > "$dir/$build.$run.out" 2>&1; then
      echo "$run"
      return
    fi
  done
}

one() {
  local name=$1 file=$2 place=$3 nth=$4 text=$5 replacement=$6
  local dir=$out/$name killer message catcher
  rm -rf "$dir" && mkdir -p "$dir/rtl" && cp "$tree"/rtl/*.sv "$dir/rtl/"
  if ! mutate "$tree/$file" "$place" "$nth" "$text" "$replacement" > "$dir/$file" \
     || [ "$(diff "$tree/$file" "$dir/$file" | grep -c '^>')" -ne 1 ]; then
    printf '%s\terror\t-\tthe mutant is not a one-line change\n' "$name" > "$dir/verdict"
    return
  fi
  diff "$tree/$file" "$dir/$file" | grep '^>' | sed 's/^> *//' > "$dir/line"

  # bench checks alone
  if ! bench_make "$dir" "$dir/bench/obj/sim" > "$dir/build.log" 2>&1; then
    printf '%s\terror\t-\tbuild failed\n' "$name" > "$dir/verdict"
    return
  fi
  killer=$(first_failure "$dir" bench)
  if [ -n "$killer" ]; then
    message=$(grep -m 1 -E 'ERROR|Error|Assertion' "$dir/bench/$killer.zero.log" | sed -e 's/^ERROR at [0-9]* ps, //' | cut -c1-110)
    printf '%s\tkilled\t%s\t%s\n' "$name" "$killer" "${message:-no message, status only}" > "$dir/verdict"
    return
  fi

  # the same mutant with the assertions
  if ! bench_make "$dir" "$dir/assert/obj/sim" > "$dir/build_assert.log" 2>&1; then
    printf '%s\terror\t-\tbuild with the assertions failed\n' "$name" > "$dir/verdict"
    return
  fi
  catcher=$(first_failure "$dir" assert)
  if [ -n "$catcher" ]; then
    message=$(grep -m 1 -oE '[a-z_]*(saturated|missed|port|apart)_[a-z_]+' "$dir/assert/$catcher.zero.log")
    printf '%s\tsurvived\t-\tall runs pass; with the assertions %s fails in %s\n' "$name" "${message:-a check}" "$catcher" \
      > "$dir/verdict"
  else
    printf '%s\tsurvived\t-\tall runs pass, with the assertions too\n' "$name" > "$dir/verdict"
  fi
}

export -f mutate bench_make first_failure one
export tree out threads runs

# ----------------------------------------------------------------------------
# All mutants
# ----------------------------------------------------------------------------
rm -rf "$out" && mkdir -p "$out"
grep -v '^#' "$list" | grep -v '^$' > "$out/list"
start=$(date +%s)
cut -f1-6 "$out/list" | tr '\t' '\n' | tr '\n' '\0' \
  | xargs -0 -n 6 -P "$jobs" bash -c 'one "$@"' mutants
seconds=$(( $(date +%s) - start ))

table=$out/verdicts.txt
{
  printf '%-24s %-9s %-9s %-17s %s\n' "Mutant" "Verdict" "Expected" "Run" "Line, then first message or note"
  printf '%-24s %-9s %-9s %-17s %s\n' "------" "-------" "--------" "---" "--------------------------------"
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
  printf '%-24s %-9s %-9s %-17s %s\n' "$name" "$verdict" "$shown" "$run" "$(cat "$out/$name/line" 2>/dev/null)" >> "$table"
  printf '%-24s %-9s %-9s %-17s   %s\n' "" "" "" "" "$note" >> "$table"
done < <(awk -F'\t' '{ print $1 "\t" $7 }' "$out/list")
printf '\n%d mutants: %d killed, %d survived, %d could not run, %d not as expected; %d s\n' \
  "$(wc -l < "$out/list")" "$killed" "$survived" "$errors" "$unexpected" "$seconds" >> "$table"
cat "$table"
if [ "$errors" -ne 0 ] || [ "$unexpected" -ne 0 ]; then
  echo "FAIL eco-mutants: see $table"
  exit 1
fi
echo "eco-mutants: passed, verdicts in $table"
