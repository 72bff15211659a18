#!/bin/sh
# A make of one level must not take the other level's settings from the
# environment (the Makefile's paragraph on LEVEL_SETTINGS). Run from the
# project's root, with the Makefile to judge as the first argument.
#   - a top make started with the lane's revision B settings in its
#     environment (as make signoff starts it) must see no tree repeater
#     distance and no lane core margins;
#   - a lane make started with the top's clock wire script in its environment
#     must see none;
#   - the lane's own revision B distance must still reach the lane's stages.
makefile=${1:-Makefile}
here=$(dirname "$0")
failed=0
expect() {
    # expect LEVEL REVISION SETTING WANTED [NAME=VALUE...]
    level=$1 revision=$2 setting=$3 wanted=$4
    shift 4
    got=$(env "$@" make -s --no-print-directory -f "$makefile" -f "$here/print.mk" \
        "print-$setting" LEVEL="$level" REVISION="$revision" 2>&1)
    if [ "$got" = "$setting=[$wanted] env=[$wanted]" ]; then
        echo "ok    $level $revision: $got"
    else
        echo "FAIL  $level $revision: $got (expected [$wanted] in both)"
        failed=1
    fi
}
expect lue_top b CTS_BUF_DISTANCE "" CTS_BUF_DISTANCE=50 CORE_MARGIN_X=0.864
expect lue_top b CORE_MARGIN_X "" CTS_BUF_DISTANCE=50 CORE_MARGIN_X=0.864
expect lue_lane a CLOCK_WIRES_TCL "" CLOCK_WIRES_TCL=/nowhere/clock_wires.tcl
expect lue_lane b CTS_BUF_DISTANCE 50
if [ $failed -ne 0 ]; then
    echo "FAILED: a make of one level holds the other level's settings"
    exit 1
fi
echo "PASSED: each level's make holds its own settings only"
