#!/bin/bash
# Cases of the metal-only route's splice and wiring comparison
cases=tests/cases/meco_route
lef=$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef
work=${TMPDIR:-/tmp}/meco_route_cases.$$
mkdir -p $work
trap 'rm -rf $work' EXIT
passed=0
failed=0

# expect_fail NAME TEXT COMMAND...: the command must exit non-zero and print TEXT
expect_fail() {
    local name=$1 text=$2
    shift 2
    if "$@" > $work/$name.log 2>&1; then
        echo "$name: passed a bad input"; failed=$((failed + 1))
    elif grep -qF -- "$text" $work/$name.log; then
        echo "$name: $(grep -F -- "$text" $work/$name.log | head -1)"; passed=$((passed + 1))
    else
        echo "$name: failed for another reason"; tail -3 $work/$name.log; failed=$((failed + 1))
    fi
}

expect_pass() {
    local name=$1
    shift
    if "$@" > $work/$name.log 2>&1; then
        echo "$name: $(tail -1 $work/$name.log)"; passed=$((passed + 1))
    else
        echo "$name: failed a good input"; tail -3 $work/$name.log; failed=$((failed + 1))
    fi
}

# Splice of the small pair
expect_pass splice python3 scripts/def_splice.py $cases/patched.def $cases/routed.def $cases/nets.txt $work/spliced.def
expect_pass spliced-holds python3 scripts/def_wires_compare.py $cases/patched.def $work/spliced.def --allow $cases/nets.txt --lef $lef \
    --frozen-layers M7 M8 M9 V6 V7 V8 V9
echo _00002_ > $work/held.txt
expect_pass spliced-wires python3 scripts/def_wires_compare.py $cases/routed.def $work/spliced.def --allow $work/held.txt --lef $lef
if cmp -s <(grep -v '^ *- _0000[13]_\|^      \(+ ROUTED\|NEW\)' $cases/patched.def) \
          <(grep -v '^ *- _0000[13]_\|^      \(+ ROUTED\|NEW\)' $work/spliced.def) && \
   cmp -s <(sed -n '/^    - _00002_ /,/;$/p' $cases/patched.def) <(sed -n '/^    - _00002_ /,/;$/p' $work/spliced.def); then
    echo "spliced-bytes: the held net and every other line as patched"; passed=$((passed + 1))
else
    echo "spliced-bytes: lines outside the listed nets changed"; failed=$((failed + 1))
fi

# Bad inputs
expect_fail splice-missing-net "_00003_ is not in the NETS of" \
    python3 scripts/def_splice.py $cases/patched.def $cases/routed_missing_net.def $cases/nets.txt $work/bad.def
expect_fail splice-other-connections "_00001_ connects" \
    python3 scripts/def_splice.py $cases/patched.def $cases/routed_other_connections.def $cases/nets.txt $work/bad.def
expect_fail splice-unparsed-line "unparsed line in the wiring of _00002_" \
    python3 scripts/def_splice.py $cases/patched_unparsed_line.def $cases/routed.def $cases/nets.txt $work/bad.def
expect_fail compare-held-moved "_00002_: regular shapes -1 +1; layers M3" \
    python3 scripts/def_wires_compare.py $cases/patched.def $cases/held_segment_moved.def --allow $cases/nets.txt --lef $lef
expect_fail compare-frozen-layer "frozen layer changed: _00001_ on M7" \
    python3 scripts/def_wires_compare.py $cases/routed.def $cases/routed_frozen_layer.def --allow $cases/nets.txt --lef $lef \
    --frozen-layers M7 M8 M9 V6 V7 V8 V9
expect_fail compare-no-file "No such file" \
    python3 scripts/def_wires_compare.py $cases/patched.def $work/absent.def --allow $cases/nets.txt --lef $lef

echo "meco-route cases: $passed passed, $failed failed"
[ $failed -eq 0 ]
