#!/bin/bash
# usage: scripts/signoff_revisions.sh [SIGNOFF FLAGS], from make signoff
# signs off the three revisions and the speed grade, two at a time, and exits non-zero if any run did not pass; with SIGNOFF_OUT_ROOT
# set, each run writes its reports and log in a folder of that name under it
set -u
cd "$(dirname "$0")/.."

revisions="lagan_mod lagan_mod_eco lagan_mod_metal lagan_mod_98m"
pids=()
previous_log=""
previous_pid=""

running() {
    local count=0
    for pid in "${pids[@]}"; do
        if kill -0 "$pid" 2>/dev/null; then count=$((count + 1)); fi
    done
    echo $count
}

# a run starts once the run before it has finished its bench, so that no two benches share the machine, since
# the bench's CPU time is judged against its 40 s; and at most two runs go side by side, since three runs'
# design rule checks at once ran the machine out of memory
for revision in $revisions; do
    if [ -n "$previous_log" ]; then
        until grep -q '^[A-Z]* *bench ' "$previous_log" 2>/dev/null || ! kill -0 "$previous_pid" 2>/dev/null; do
            sleep 5
        done
    fi
    while [ "$(running)" -ge 2 ]; do
        sleep 10
    done

    if [ -n "${SIGNOFF_OUT_ROOT:-}" ]; then
        out=(--out "$SIGNOFF_OUT_ROOT/$revision")
        log=$SIGNOFF_OUT_ROOT/$revision.log
    else
        out=()
        log=build/$revision/signoff.log
    fi
    mkdir -p "$(dirname "$log")"
    rm -f "$log.status"
    { signoff run "signoff/$revision.toml" "$@" "${out[@]}" > "$log" 2>&1
      echo $? > "$log.status"; } &
    previous_pid=$!
    previous_log=$log
    pids+=("$previous_pid")
    echo "signoff: $revision started at $(date +%T)"
done
wait

status=0
for revision in $revisions; do
    if [ -n "${SIGNOFF_OUT_ROOT:-}" ]; then
        log=$SIGNOFF_OUT_ROOT/$revision.log
    else
        log=build/$revision/signoff.log
    fi
    cat "$log"
    result=$(cat "$log.status" 2>/dev/null || echo 1)
    if [ "$result" -ne 0 ] || ! grep -q '^SIGNOFF PASS' "$log"; then
        echo "signoff: $revision did not pass (status $result)"
        status=1
    fi
done
exit $status
