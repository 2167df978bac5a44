#!/usr/bin/env bash
# Self-test of `make layout-figures` (scripts/layout_figures.tcl): the
# database given must pass; three bad inputs made from it must fail, each
# for its own reason: SLVT at 40% of the standard cells (swap_slvt.tcl), no
# core area (no_core.tcl), and a file that is no database.
# Usage: tests/layout_figures/selftest.sh DATABASE WORK_DIR
set -uo pipefail
cd "$(dirname "$0")/../.."
odb=$1
work=$2
mkdir -p "$work"
failures=0

# expect pass|fail NAME DATABASE [TEXT that the log must hold]
expect() {
    local want=$1 name=$2 database=$3 text=${4:-}
    local log="$work/$name.log"
    if make --no-print-directory layout-figures LAYOUT_FIGURES_ODB="$database" \
        LAYOUT_FIGURES_LOG="$log" > "$work/$name.make.log" 2>&1; then
        got=pass
    else
        got=fail
    fi
    if [ "$got" = "$want" ] && { [ -z "$text" ] || grep -q "$text" "$work/$name.make.log"; }; then
        echo "layout_figures selftest: $name: $got as expected"
        grep "^LAYOUT FIGURES" "$log" 2>/dev/null || tail -n 1 "$work/$name.make.log"
    else
        echo "layout_figures selftest: $name: $got, expected $want${text:+ with \"$text\"}"
        cat "$work/$name.make.log"
        failures=$((failures + 1))
    fi
}

make_case() {
    # make_case SCRIPT OUTPUT
    if ! CASE_INPUT="$odb" CASE_OUTPUT="$2" openroad -no_init -exit "$1" > "$2.log" 2>&1; then
        echo "layout_figures selftest: $1 failed"
        tail -5 "$2.log"
        failures=$((failures + 1))
        return 1
    fi
    grep -E "^(swap_slvt|no_core):" "$2.log"
}

expect pass good "$odb" "LAYOUT FIGURES PASS"

if make_case tests/layout_figures/swap_slvt.tcl "$work/slvt_40.odb"; then
    expect fail slvt_40 "$work/slvt_40.odb" "MISS"
fi

if make_case tests/layout_figures/no_core.tcl "$work/no_core.odb"; then
    expect fail no_core "$work/no_core.odb" "utilization unread"
fi

echo "not a database" > "$work/not_a_database.odb"
expect fail not_a_database "$work/not_a_database.odb" "cannot read"

if [ "$failures" -ne 0 ]; then
    echo "layout_figures selftest: FAIL ($failures cases)"
    exit 1
fi
echo "layout_figures selftest: PASS (4 cases)"
