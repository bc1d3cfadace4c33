#!/bin/bash
# Writeback equivalence proofs
set -u
here=$(cd "$(dirname "$0")" && pwd)
work=$1
eco2_files=$2
grade_files=$3
shift 3
proofs=${*:-pair_free ages lines}
bmc_depth=${EQUIV_WB_BMC_DEPTH:-6}

mkdir -p "$work"
work=$(cd "$work" && pwd)

# read one side's pair into flat JSON: clock gates and SRAMs as boxes, arrays as flip-flops
read_side() {
    local name=$1 files=$2 pair=$3
    yosys -q -l "$work/read_$name.log" -p "read_slang $here/boxes.sv $files $pair --top vsu_wb_pair; \
        hierarchy -top vsu_wb_pair; proc; flatten; opt_clean; memory_collect; memory_map; \
        opt -nodffe -nosdff; opt -nodffe -nosdff -full; write_json $work/raw_$name.json" > /dev/null \
        || { echo "equiv-wb: Yosys could not read $name, see $work/read_$name.log"; tail -5 "$work/read_$name.log"; exit 1; }
}

read_side eco2 "$eco2_files" "$here/pair_eco2.sv"
read_side vsu1g "$grade_files" "$here/pair_vsu1g.sv"

prepare() { python3 "$here/prepare.py" "$@" > /dev/null || exit 1; }
prepare "$work/raw_eco2.json" "$work/eco2.json" side_eco2 --next
prepare "$work/raw_vsu1g.json" "$work/vsu1g_pair.json" side_vsu1g --next --share "$work/eco2.json.regs" \
    --apart u_writeback.g_queue --cut u_writeback.next_age_q --cut u_writeback.expired_q --cut u_writeback.closed_total_q
prepare "$work/raw_vsu1g.json" "$work/vsu1g_a.json" side_vsu1g_a --next
prepare "$work/raw_vsu1g.json" "$work/vsu1g_b.json" side_vsu1g --next --share "$work/vsu1g_a.json.regs"

status=0
for proof in $proofs; do
    case $proof in
        pair) sides="eco2.json vsu1g_pair.json"; options="--mode pair --lines same" ;;
        pair_free) sides="eco2.json vsu1g_pair.json"; options="--mode pair --lines free" ;;
        lines) sides="vsu1g_a.json vsu1g_b.json"; options="--mode lines" ;;
        ages) sides="vsu1g_a.json vsu1g_b.json"; options="--mode ages" ;;
        *) echo "equiv-wb: no proof $proof"; exit 1 ;;
    esac
    set -- $sides
    dir=$work/$proof
    rm -rf "$dir" && mkdir -p "$dir"
    python3 "$here/miter.py" "$work/$1" "$work/$2" "$dir/miter.sv" $options > "$dir/miter.txt" || exit 1
    sed -e "s|@A@|$work/$1|g" -e "s|@B@|$work/$2|g" -e "s|@MITER@|$dir/miter.sv|g" -e "s|@DEPTH@|$bmc_depth|g" \
        "$here/equiv.sby" > "$dir/equiv.sby"
    start=$(date +%s)
    (cd "$dir" && sby -f equiv.sby prove > prove.log 2>&1)
    result=$?
    seconds=$(( $(date +%s) - start ))
    if [ $result -eq 0 ]; then
        echo "equiv-wb: $proof PASS in $seconds s ($(cat "$dir/miter.txt")): $(grep -o 'successful proof by k-induction' "$dir/prove.log")"
        continue
    fi
    status=1
    echo "equiv-wb: $proof FAIL in $seconds s ($(cat "$dir/miter.txt"))"
    grep -E "induction failed|Assert failed|failed assertion|DONE" "$dir/prove.log" | sed "s/^SBY *[0-9:]* /  /"
    if [ "$bmc_depth" -gt 0 ]; then
        start=$(date +%s)
        (cd "$dir" && sby -f equiv.sby bmc > bmc.log 2>&1)
        echo "  search from the reset, $bmc_depth cycles, in $(( $(date +%s) - start )) s:"
        grep -E "BMC failed|Assert failed|failed assertion|counterexample trace|DONE" "$dir/bmc.log" | sed "s/^SBY *[0-9:]* /  /"
    fi
done

# report the verdict
if [ $status -eq 0 ]; then
    echo "equiv-wb: PASS: the grade's configuration and writeback equal eco2's"
else
    echo "equiv-wb: FAIL"
fi
exit $status
