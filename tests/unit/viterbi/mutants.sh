#!/bin/sh
# =============================================================================
# mutants.sh : hand mutants of the payload Viterbi against the unit bench
# =============================================================================
# Usage: mutants.sh [NAME ...]. Each mutant is one sed edit of one RTL file in
# a copy of the checkout. It passes when the bench fails on every mutant.

HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
BUILD=${BUILD:-/var/cache/weardec/unit_viterbi2/mutants}
CASES="clean k7_noisy k3_noisy mixed ties"
ONLY=$*
SURVIVED=0

mutant() {
    NAME=$1
    FILE=$2
    EDIT=$3
    if [ -n "$ONLY" ] && ! echo " $ONLY " | grep -q " $NAME "; then
        return
    fi
    COPY="$BUILD/$NAME"
    rm -rf "$COPY"
    mkdir -p "$COPY/tests/unit"
    cp -r "$ROOT/rtl" "$ROOT/model" "$COPY/"
    cp -r "$HERE" "$COPY/tests/unit/"
    sed -i "$EDIT" "$COPY/rtl/$FILE"
    if cmp -s "$COPY/rtl/$FILE" "$ROOT/rtl/$FILE"; then
        echo "MUTANT $NAME: edit matched nothing"
        SURVIVED=1
        return
    fi
    if BUILD="$COPY/build" "$COPY/tests/unit/viterbi/run_bench.sh" $CASES > "$COPY/bench.log" 2>&1; then
        echo "MUTANT $NAME survived"
        SURVIVED=1
    else
        echo "MUTANT $NAME killed by $(grep -c '\.log: .*FAIL$' "$COPY/bench.log") runs"
    fi
}

# minimum tree
TREE=weardec_viterbi_min_tree.v
mutant tree_tie_high $TREE 's/ \& ~(same\[0\] \& (left\[11\] == right\[11\]))//'
mutant tree_sign_only $TREE 's/greater = ~(left\[11\] ^ right\[11\] ^ borrow)/greater = ~(left[11] ^ right[11])/'
mutant tree_no_k7_stage2 $TREE "s/(i != 0) | k7_tree, (i != 0) | k7_tree/1'b1, 1'b1/"
mutant tree_no_k7_stage3 $TREE "s/best(stage2, k7_tree, k7_tree)/best(stage2, 1'b1, 1'b1)/"
mutant tree_upper_k7_only $TREE "s/best(stage2, k7_tree, k7_tree)/best(stage2, 1'b1, k7_tree)/"
mutant tree_cross_swap $TREE 's/(over23 ? over13 : over12)/(over23 ? over12 : over13)/'
mutant tree_second_fixed $TREE 's/second = upper ? over23 : over01;/second = over01;/'

# add-compare-select
ACS=weardec_viterbi_acs.v
mutant acs_tie_high $ACS 's/assign decision = ~difference\[11\] \& (|difference\[10:0\]);/assign decision = ~difference[11];/'
mutant acs_margin_wide $ACS "s/(|magnitude\[11:8\]) ? 8'hff/(|magnitude[11:9]) ? 8'hff/"

# array
ARRAY=weardec_viterbi_array.v
mutant array_half_class $ARRAY "s/((INDEX0 == 2'd1 || INDEX0 == 2'd2) ? 1 : 0)/((INDEX0 == 2'd1 || INDEX0 == 2'd2) ? 0 : 1)/"
mutant array_half_no_swap $ARRAY 's/branch_half\[14 \* h +: 14\] <= {branch_half\[14 \* h +: 7\], branch_half\[14 \* h + 7 +: 7\]};/branch_half[14 * h +: 14] <= branch_half[14 * h +: 14];/'
mutant array_full_no_swap $ARRAY 's/branch_full <= {branch_full\[0 +: 7\], branch_full\[7 +: 7\], branch_full\[14 +: 7\], branch_full\[21 +: 7\]};/branch_full <= branch_full;/'
mutant array_pair_gate $ARRAY 's/.enable    (phase_b | init),/.enable    (load),/'
mutant array_k3_metric $ARRAY "s/assign metric1 = k7_copy\[4 \* j + 1\] ?/assign metric1 = 1'b1 ?/"
mutant array_high_gate $ARRAY 's/.enable    (load \& k7_copy\[16\]),/.enable    (load),/'

# erasure lists and position counters
mutant erasure_last weardec_viterbi_erasure.v 's/frame_closed <= insert_last;/frame_closed <= last_codeword;/'
mutant erasure_tie weardec_viterbi_erasure.v 's/(entry_margin\[8 \* e +: 8\] > insert_margin)/(entry_margin[8 * e +: 8] >= insert_margin)/'
mutant position_short weardec_viterbi_position.v "s/(short_symbol ? first_top : 3'd5)/(short_symbol ? first_bits : 3'd5)/"
mutant geometry_divisor weardec_viterbi_geometry.v "s/(count == 4'd4) ? 13'd192/(count == 4'd5) ? 13'd192/"

if [ $SURVIVED -ne 0 ]; then
    echo "VITERBI MUTANTS FAIL"
    exit 1
fi
echo "VITERBI MUTANTS PASS"
