#!/bin/bash
# usage: scripts/signoff_revisions.sh [SIGNOFF FLAGS], from make signoff
# signs off the three revisions side by side and exits non-zero if any run did not pass
set -u
cd "$(dirname "$0")/.."

revisions="lagan_mod lagan_mod_eco lagan_mod_metal"
previous_log=""
previous_pid=""

# each run starts once the run before it has finished its bench, so that no two benches share the
# machine, since the bench's CPU time is judged against its 40 s
for revision in $revisions; do
    if [ -n "$previous_log" ]; then
        until grep -q '^[A-Z]* *bench ' "$previous_log" 2>/dev/null || ! kill -0 "$previous_pid" 2>/dev/null; do
            sleep 5
        done
    fi
    mkdir -p "build/$revision"
    rm -f "build/$revision/signoff_status"
    { signoff run "signoff/$revision.toml" "$@" > "build/$revision/signoff.log" 2>&1
      echo $? > "build/$revision/signoff_status"; } &
    previous_pid=$!
    previous_log=build/$revision/signoff.log
    echo "signoff: $revision started at $(date +%T)"
done
wait

status=0
for revision in $revisions; do
    cat "build/$revision/signoff.log"
    result=$(cat "build/$revision/signoff_status" 2>/dev/null || echo 1)
    if [ "$result" -ne 0 ] || ! grep -q '^SIGNOFF PASS' "build/$revision/signoff.log"; then
        echo "signoff: $revision did not pass (status $result)"
        status=1
    fi
done
exit $status
