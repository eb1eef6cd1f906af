#!/usr/bin/env bash
# signoff_checks.sh SUMMARY KEY:TARGET...
# Runs each make target of the project's own checks. A check that fails is
# open when signoff/pending has a row for its key, and a pending row whose
# check passes is stale. Either of the other cases fails the run.
set -uo pipefail

summary=$1
shift
mkdir -p "$(dirname "$summary")"
: > "$summary"
status=0

for entry in "$@"; do
    key=${entry%%=*}
    target=${entry#*=}
    log=$(dirname "$summary")/$key.log
    if make --no-print-directory "$target" > "$log" 2>&1; then
        result=pass
    else
        result=fail
    fi
    listed=no
    grep -q "^$key[[:space:]]" signoff/pending && listed=yes
    case $result/$listed in
        pass/no) verdict=PASS ;;
        fail/yes) verdict=OPEN ;;
        pass/yes) verdict="FAIL (passes, but signoff/pending still lists it)"; status=1 ;;
        fail/no) verdict=FAIL; status=1 ;;
    esac
    printf '%-32s %-28s %s\n' "$key" "$target" "$verdict" | tee -a "$summary"
done

if [[ $status -eq 0 ]]; then
    echo "own checks: every check passed or is listed as open" | tee -a "$summary"
else
    echo "own checks: FAIL" | tee -a "$summary"
fi
exit $status
