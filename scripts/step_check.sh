#!/bin/bash
# usage: step_check.sh STEP_SCRIPT WORK_DIR
# Fails unless STEP_SCRIPT runs a step once, skips it while its sources, inputs and command are unchanged,
# runs it again when any of them changes, clears the later stamps of its chain, keeps a judgement's failed
# status, and tells a step stopped part-way that it goes on with the same inputs.
set -u
step=$(realpath "$1")
work=$2
rm -rf "$work"
mkdir -p "$work/src"
cd "$work" || exit 2
git init -q .
echo a > src/a.txt
git add src
echo x > input.txt

fail() {
    echo "step-check: $*"
    exit 1
}
runs() {
    [ -f runs.txt ] && wc -l < runs.txt || echo 0
}
first() {
    "$step" demo 01 first src input.txt -- sh -c "echo ran >> runs.txt" > /dev/null
}

first && first || fail "the first step failed"
[ "$(runs)" = 1 ] || fail "unchanged inputs ran the step $(runs) times"
echo b > src/a.txt
first && [ "$(runs)" = 2 ] || fail "a changed source did not run the step again"
echo y > input.txt
first && [ "$(runs)" = 3 ] || fail "a changed input did not run the step again"
"$step" demo 01 first src input.txt -- sh -c "echo ran >> runs.txt; true" > /dev/null
[ "$(runs)" = 4 ] || fail "a changed command did not run the step again"

# JUDGEMENT
"$step" --judgement demo 02 verdict src -- sh -c "echo judged >> judged.txt; exit 3" > /dev/null
[ $? = 3 ] || fail "a failing judgement did not return its status"
"$step" --judgement demo 02 verdict src -- sh -c "echo judged >> judged.txt; exit 3" > skipped.log
status=$?
[ $status = 3 ] || fail "a skipped judgement returned $status, not its recorded 3"
[ "$(wc -l < judged.txt)" = 1 ] && grep -q skipped skipped.log || fail "an unchanged judgement ran again"
"$step" demo 01 first src input.txt -- sh -c "echo ran >> runs.txt; echo again" > /dev/null
[ -e build/stamps/demo/02-verdict.key ] && fail "a step that ran left the later stamp of its chain"

# STOPPED PART-WAY
"$step" demo 03 long src -- sh -c 'echo "resumed=$VQM_STEP_RESUMED" >> long.txt; exit 1' > /dev/null
"$step" demo 03 long src -- sh -c 'echo "resumed=$VQM_STEP_RESUMED" >> long.txt; exit 1' > /dev/null
[ "$(cat long.txt)" = "$(printf 'resumed=0\nresumed=1')" ] || fail "a step stopped part-way was not told it goes on: $(cat long.txt | tr '\n' ' ')"
echo "step-check: a step runs once, runs again on a changed source, input or command, clears the later stamps," \
    "keeps a judgement's status and tells a stopped step that it goes on"
