#!/bin/sh
# the ring window bench in the four-state simulator, a run and a log for each core period; fails
# unless every run ends with RING WINDOW PASS, or with --expect-fail unless every run fails on a case
# whose answer and effect disagree; --sweep runs the bench's sweep of the core reset instead, whose
# verdict is RING SWEEP
set -u

cd "$(dirname "$0")/.."
expect=PASS
sweep=
for option in "$@"; do
    case $option in
        --expect-fail) expect=FAIL ;;
        --sweep) sweep=sweep ;;
        *) echo "ring_window: unknown option $option"; exit 1 ;;
    esac
done
label="RING WINDOW"
out=${RING_WINDOW_OUT:-build/ring_window}
if [ -n "$sweep" ]; then
    label="RING SWEEP"
    out=${RING_WINDOW_OUT:-build/ring_sweep}
fi
rtl=${RING_WINDOW_RTL:-rtl}
periods=${RING_WINDOW_PERIODS:-6.944 5.787}
name=${RING_WINDOW_NAME:-$(basename "$(dirname "$rtl")")}
[ "$name" = . ] && name=rtl
run=$name${sweep:+_$sweep}

[ -d "$rtl" ] || { echo "ring_window: no RTL folder $rtl"; exit 1; }
runs=$out
[ $expect = FAIL ] && runs=$out/negative
mkdir -p "$runs"
rm -f "$runs/${run}"_[0-9]*.log "$out/${run}_negative.log"

python3 tools/sim_files.py --rtl "$rtl" tests/ring_window/ring_window_tb.sv > "$runs/${name}_files.f"

failed=0
count=0
summary=""
for period in $periods; do
    log="$runs/${run}_$period.log"
    start=$(date +%s)
    poppy sim -f "$runs/${name}_files.f" --top ring_window_tb --seed 1 "+period_ns=$period" ${sweep:++$sweep} \
        >"$log" 2>&1
    status=$?
    verdict=$(grep -E "^$label (PASS|FAIL)" "$log" | tail -n 1)
    if [ -n "$sweep" ]; then
        echo "$name at $period ns: ${verdict:-no verdict} (exit $status, $(($(date +%s) - start)) s)"
        grep -E "^(core period|sweep:|table:|exception|accepted|not accepted|[0-9]+ requests)" "$log" | sed 's/^/    /'
        errors=$(grep -c "^error" "$log")
        [ "$errors" -gt 0 ] && echo "    $errors errors, the first ten:"
        grep -E "^error" "$log" | head -n 10 | sed 's/^/    /'
    else
        echo "$name at $period ns: ${verdict:-no verdict} (exit $status)"
        grep -E "^(placement|case [0-9]|core period|[0-9]+ requests|error)" "$log" | sed 's/^/    /'
    fi
    count=$((count + 1))
    if [ $expect = PASS ]; then
        [ $status -eq 0 ] && [ "$verdict" = "$label PASS" ] || failed=$((failed + 1))
    else
        # a failure by the bench's own verdict on a case whose answer and effect disagree, not a
        # crash, a run cut short or a broken placement
        [ $status -ne 0 ] && [ "$verdict" = "$label FAIL" ] && grep -q "^error: ${sweep:+sweep }case .*disagrees" "$log" ||
            failed=$((failed + 1))
        summary="$summary$period ns: ${verdict:-no verdict} (exit $status)
$(grep -E "^error: ${sweep:+sweep }case" "$log" | head -n 20 | sed 's/^/  /')
"
    fi
done

if [ $expect = PASS ]; then
    echo "ring_window: $run, $((count - failed)) of $count runs pass"
    [ $count -gt 0 ] && [ $failed -eq 0 ]
    exit
fi

# the negative check counts as one run, passed only where the bench failed at every period
{
    printf "%s" "$summary"
    if [ $count -gt 0 ] && [ $failed -eq 0 ]; then
        echo "$label SELF-TEST PASS: the bench failed on $rtl at $(echo $periods | sed 's/ /, /g') ns"
    else
        echo "$label SELF-TEST FAIL: the bench did not fail on $rtl at each of $periods ns"
    fi
} > "$out/${run}_negative.log"
tail -n 1 "$out/${run}_negative.log"
[ $count -gt 0 ] && [ $failed -eq 0 ]
