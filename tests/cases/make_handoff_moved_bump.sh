#!/bin/sh
# A bump map and feed points that the judged DEF's M9 straps do not give; the hand-off must refuse each
# Usage, from the project root: make_handoff_moved_bump.sh [OUT]
out=${1:-build/handoff-trial/moved_bump}
idle=${HANDOFF_IDLE:-build/idle}
power=${HANDOFF_POWER:-build/power}
status=0
rm -rf "$out"
mkdir -p "$out"

# The drop map is drawn once from the judged run, as make handoff draws it.
# handoff.py is called directly, because make handoff always hands over the
# committed bump map.
python3 scripts/drop_map.py --ir build/signoff/sweetpea/ir --out "$out/drop/drop_map.png" \
    --record "$out/drop/drop_map.json" > "$out/drop.log" 2>&1 || { cat "$out/drop.log"; exit 1; }

# refused CASE FILE OPTION
refused() {
    name=$1
    file=$2
    shift 2
    if python3 scripts/handoff.py --release 1.1 --run bad-input --pnr build/pnr --signoff build/signoff/sweetpea \
            --views build/views --idle "$idle" --power "$power" --skew build/skew --drop "$out/drop" \
            --chains build/pnr/scan_chains_cts.tsv --out "$out/$name/package" "$@" > "$out/$name.log" 2>&1; then
        echo "$name: the package was made, see $out/$name.log"
        status=1
    elif ! grep "^handoff: FAIL: $file differs from the one derived from the judged DEF's M9 straps" \
            "$out/$name.log"; then
        echo "$name: handoff.py failed for another reason, see $out/$name.log"
        status=1
    elif [ -e "$out/$name/package" ]; then
        echo "$name: a package was left in $out/$name/package"
        status=1
    fi
}

# bump B2 10 um to the right
mkdir -p "$out/moved_bump"
awk -F, -v OFS=, '$1 == "B2" { $3 = sprintf("%.3f", $3 + 10); moved = 1 } { print } END { exit !moved }' \
    doc/bump_map.csv > "$out/moved_bump/bump_map.csv" || { echo "moved_bump: no bump B2"; exit 1; }
refused moved_bump "$out/moved_bump/bump_map.csv" --bump-map "$out/moved_bump/bump_map.csv"

# the first feed point of VDD 1 um up its strap
mkdir -p "$out/moved_feed_point"
awk '!moved && /^ *\["M9", / { sub(/, 17\.000\]/, ", 18.000]"); moved = 1 } { print } END { exit !moved }' \
    signoff/bumps.toml > "$out/moved_feed_point/bumps.toml" || { echo "moved_feed_point: no feed point"; exit 1; }
if cmp -s signoff/bumps.toml "$out/moved_feed_point/bumps.toml"; then
    echo "moved_feed_point: the feed point was not moved"
    exit 1
fi
refused moved_feed_point "$out/moved_feed_point/bumps.toml" --feed-points "$out/moved_feed_point/bumps.toml"

exit $status
