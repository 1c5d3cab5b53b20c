#!/bin/bash
# ============================================================================
# make_lock.sh : one make at a time in a build folder
# ============================================================================
# Usage: make_lock.sh [VARIABLE=VALUE ...]
# The variables are given to every make, such as BUILD_LOCK=off.
set -u

REPO=$(cd "$(dirname "$0")/../.." && pwd)
WORK=${CHECK_WORK:-/tmp/make_lock.$$}
BUILD_DIR=$WORK/build

rm -rf "$WORK"
mkdir -p "$BUILD_DIR" "$WORK/other"
ln -s "$BUILD_DIR" "$WORK/link"
failures=0

pass() { echo "PASS  $*"; }
fail() { echo "FAIL  $*"; failures=$((failures + 1)); }

# Hold target
# It is read through MAKEFILES, so that the recursive makes of ci find it
# too. It holds the folder until the release file appears.
cat > "$WORK/hold.mk" <<'EOF'
lock-hold:
	@echo "lock-hold: $(BUILD) held by pid $$PPID"
	@count=0; while [ -n "$(RELEASE)" ] && [ ! -f "$(RELEASE)" ] && [ $$count -lt 600 ]; do \
	    sleep 0.1; count=$$((count + 1)); done
EOF

# Every make starts as from a fresh shell, without the caller's make
# variables or lock.
MAKE_CMD=(env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u BUILD_LOCK_PID MAKEFILES="$WORK/hold.mk"
          make --no-print-directory -C "$REPO")

wait_for() {
    local count=0
    while ! grep -q "$1" "$2" 2>/dev/null; do
        sleep 0.1
        count=$((count + 1))
        if [ $count -ge 300 ]; then
            return 1
        fi
    done
}

owner() {
    local pid rest
    read -r pid rest < "$BUILD_DIR/make.lock" 2>/dev/null && echo "$pid"
}

# Second make in a held folder
"${MAKE_CMD[@]}" lock-hold BUILD="$BUILD_DIR" RELEASE="$WORK/release" "$@" > "$WORK/first.log" 2>&1 &
first=$!
if ! wait_for "held by pid" "$WORK/first.log"; then
    fail "first make never reached its recipe: $(tail -1 "$WORK/first.log")"
fi

for path in build link; do
    status=0
    "${MAKE_CMD[@]}" lock-hold BUILD="$WORK/$path" "$@" > "$WORK/second_$path.log" 2>&1 || status=$?
    if [ $status -ne 0 ] && grep -q "build folder $BUILD_DIR is in use by make pid $first (lock-hold)" \
            "$WORK/second_$path.log"; then
        pass "second make through $path stopped: $(grep -o 'build folder .*' "$WORK/second_$path.log")"
    else
        fail "second make through $path was not stopped (exit $status): $(tail -1 "$WORK/second_$path.log")"
    fi
done

status=0
"${MAKE_CMD[@]}" lock-hold BUILD="$WORK/other" "$@" > "$WORK/other.log" 2>&1 || status=$?
if [ $status -eq 0 ]; then
    pass "make in another folder ran while the first held its own"
else
    fail "make in another folder was stopped (exit $status): $(tail -1 "$WORK/other.log")"
fi

touch "$WORK/release"
status=0
wait $first || status=$?
if [ $status -eq 0 ]; then
    pass "first make $first ended normally"
else
    fail "first make $first ended with exit $status: $(tail -1 "$WORK/first.log")"
fi

# Two makes started together
# Exactly one may reach its recipe, the other must stop.
rm -f "$BUILD_DIR/make.lock"
for side in a b; do
    "${MAKE_CMD[@]}" lock-hold BUILD="$BUILD_DIR" RELEASE="$WORK/release_pair" "$@" > "$WORK/pair_$side.log" 2>&1 &
done
count=0
while true; do
    held=$(cat "$WORK"/pair_?.log | grep -c "held by pid")
    stopped=$(cat "$WORK"/pair_?.log | grep -c "is in use by make pid")
    if [ $((held + stopped)) -ge 2 ] || [ $count -ge 300 ]; then
        break
    fi
    sleep 0.1
    count=$((count + 1))
done
touch "$WORK/release_pair"
wait
if [ "$held" -eq 1 ] && [ "$stopped" -eq 1 ]; then
    pass "of two makes started together one ran and one stopped"
else
    fail "of two makes started together $held ran and $stopped stopped"
fi

# Stale locks
# One names a pid that has ended, one a live pid with another start time,
# as after the pid was reused. Each is taken over by the next make.
stale() {
    local name=$1
    local pid=$2
    shift 2
    echo "$pid 1 $(uname -n) synth" > "$BUILD_DIR/make.lock"
    "${MAKE_CMD[@]}" lock-hold BUILD="$BUILD_DIR" "$@" > "$WORK/stale_$name.log" 2>&1 &
    local taker=$!
    local status=0
    wait $taker || status=$?
    if [ $status -eq 0 ] && [ "$(owner)" = "$taker" ]; then
        pass "stale lock of $name pid $pid taken over by make $taker"
    else
        fail "stale lock of $name pid $pid not taken over (exit $status, owner $(owner)):" \
            "$(tail -1 "$WORK/stale_$name.log")"
    fi
}

sh -c 'exit 0' &
ended=$!
wait $ended
stale ended $ended "$@"
stale reused $$ "$@"

# Recursive makes
# ci runs each step as a make of its own in the same folder, which must
# pass and leave the lock with ci's make.
"${MAKE_CMD[@]}" ci CI_STEPS="lock-hold lock-hold" BUILD="$BUILD_DIR" "$@" > "$WORK/ci.log" 2>&1 &
top=$!
status=0
wait $top || status=$?
if [ $status -eq 0 ] && grep -q "^2 passed, 0 failed" "$WORK/ci.log" && [ "$(owner)" = "$top" ]; then
    pass "ci's recursive makes ran under make $top: $(grep 'passed' "$WORK/ci.log")"
else
    fail "ci's recursive makes (exit $status, owner $(owner)): $(tail -1 "$WORK/ci.log")"
fi

if [ $failures -ne 0 ]; then
    echo "make_lock: FAIL: $failures failed"
    exit 1
fi
echo "make_lock: PASS"
