#!/usr/bin/env bash
# ECO stage with restarts after DRT-1231, and a second round when hold at FF
# or setup at SS is under its target.
# Usage: flow/scripts/eco.sh OPENROAD-COMMAND...
# The router can stop with DRT-1231 (a pin without an access point) on a net
# that the repair did not touch, and a detailed_route run again in the same
# session routes the whole block anew. Each attempt therefore starts a new
# session on the round's input database; the pins that stopped the earlier
# attempts go to it in ECO_PINS, and eco.tcl takes up the wires of their
# nets before routing. At most five attempts a round; a pin that stops the
# router twice, or any other failure, stops the stage.
# eco.tcl judges hold at FF and setup at SS on its own extraction after the
# reroute. When either is under its target, a second round starts from the first round's
# database (ECO_INPUT). Two rounds at most: the stage then passes with the
# figure in the log, and sign-off judges.
set -uo pipefail

mkdir -p build/pd/logs
# The verdict is read from this build's attempt logs only: a log left from
# an earlier build (R15's attempt 2 was still there when R16's ECO started)
# would otherwise give its own verdict.
rm -f build/pd/logs/eco_round*_attempt*.log

run_round() {
    local round=$1 input=$2
    shift 2
    local pins=build/pd/eco_pins.txt
    : > "$pins"
    for attempt in 1 2 3 4 5; do
        local log=build/pd/logs/eco_round${round}_attempt$attempt.log
        echo "ECO: round $round, attempt $attempt, $(grep -c . "$pins") pins from earlier attempts"
        ECO_INPUT=$input ECO_ROUND=$round ECO_PINS=$pins "$@" > "$log" 2>&1
        local rc=$?
        cat "$log"
        if [ $rc -eq 0 ]; then
            echo "ECO: round $round, attempt $attempt passed"
            return 0
        fi
        local found
        found=$(sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' "$log" | sort -u)
        if [ -z "$found" ]; then
            echo "ECO: round $round, attempt $attempt failed (exit $rc) without DRT-1231"
            return 1
        fi
        for pin in $found; do
            if grep -qxF -- "$pin" "$pins"; then
                echo "ECO: $pin stopped the router again in attempt $attempt"
                return 1
            fi
            echo "ECO: attempt $attempt stopped on $pin"
            echo "$pin" >> "$pins"
        done
        rm -f build/pd/5_3_eco.odb
    done
    echo "ECO: DRT-1231 in each of 5 attempts"
    return 1
}

run_round 1 build/pd/5_2_route.odb "$@" || exit 1
verdict=$(sed -n 's/^ECO round 1: hold at FF .* ps after the reroute, target .* ps: \(met\|under\)$/\1/p' \
    build/pd/logs/eco_round1_attempt*.log | tail -n 1)
case "$verdict" in
    met)
        exit 0
        ;;
    under)
        echo "ECO: hold at FF or setup at SS under its target after round 1, second round"
        mv build/pd/5_3_eco.odb build/pd/5_3_eco_round1.odb
        run_round 2 build/pd/5_3_eco_round1.odb "$@" || exit 1
        exit 0
        ;;
    *)
        echo "ECO: no verdict in the log of round 1"
        exit 1
        ;;
esac
