#!/bin/sh
# ============================================================================
# run_job.sh : run one equivalence job and print its verdict
# ============================================================================

# The checker refuses paths through a symbolic link, so it runs in the
# folder's real path.
folder=$(realpath "$1") || exit 5
cd "$folder" || exit 5

start=$(date +%s)
status=0
${EQUIV_TOOL:-eqcheck} --config job.yaml > eqcheck.out 2>&1 || status=$?
echo $(( $(date +%s) - start )) > seconds

verdict=$(grep 'Verdict:' eqcheck.out | tail -1 | sed 's/.*Verdict: //')
echo "$1: ${verdict:-no verdict, exit $status} ($(cat seconds) s)"
if [ $status -ne 0 ]; then
  grep 'diagnosis:' eqcheck.out | sed 's/.*diagnosis: /  /' | cut -c1-300 | head -8
fi
exit $status
