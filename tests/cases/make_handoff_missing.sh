#!/bin/sh
# Hand-off inputs that are missing, empty, stale or made from another layout or run than sign-off judged; the hand-off must refuse each
# Usage, from the project root: make_handoff_missing.sh [OUT]
out=${1:-build/handoff-trial/missing}
idle=${HANDOFF_IDLE:-build/idle}
power=${HANDOFF_POWER:-build/power}
status=0
rm -rf "$out"
mkdir -p "$out"

# Links to every file of a results folder, so that one can be changed alone
linked() {
    mkdir -p "$(dirname "$out/$2")"
    cp -rs "$PWD/$1" "$out/$2" || exit 1
}

# refused CASE MESSAGE VARIABLE=VALUE...
refused() {
    name=$1
    message=$2
    shift 2
    if make --no-print-directory handoff RUN=bad-input HANDOFF_OUT="$out/$name/package" \
            HANDOFF_DROP="$out/$name/drop" "$@" > "$out/$name.log" 2>&1; then
        echo "$name: the package was made, see $out/$name.log"
        status=1
    elif ! grep "^handoff: FAIL: .*$message" "$out/$name.log"; then
        echo "$name: make handoff failed for another reason, see $out/$name.log"
        status=1
    elif [ -e "$out/$name/package" ]; then
        echo "$name: a package was left in $out/$name/package"
        status=1
    fi
}

# the fast Liberty view empty
linked build/views empty_lib/views
rm "$out/empty_lib/views/sweetpea_ff.lib"
: > "$out/empty_lib/views/sweetpea_ff.lib"
refused empty_lib "sweetpea_ff.lib is empty" HANDOFF_VIEWS="$out/empty_lib/views"

# the VSS drop report gone from the sign-off run
linked build/signoff/sweetpea no_drop_report/signoff
rm "$out/no_drop_report/signoff/ir/VSS.log"
refused no_drop_report "ir/VSS.log is missing" HANDOFF_SIGNOFF="$out/no_drop_report/signoff"

# a DEF other than the one sign-off judged
linked build/pnr other_def/pnr
ln -sf "$PWD/build/pnr/5_3_eco.def" "$out/other_def/pnr/6_final.def"
refused other_def "6_final.def differs from the 6_final.def that the sign-off in" HANDOFF_PNR="$out/other_def/pnr"

# a LEF written before the final database
linked build/views stale_lef/views
rm "$out/stale_lef/views/sweetpea.lef"
cp build/views/sweetpea.lef "$out/stale_lef/views/sweetpea.lef"
touch -r build/pnr/5_3_eco.odb "$out/stale_lef/views/sweetpea.lef"
refused stale_lef "older than .*sweetpea.lef" HANDOFF_VIEWS="$out/stale_lef/views"

# A file swapped for one made from other content, dated after the layout so
# that only its content gives it away
swap() {
    rm "$1"
    cp "$2" "$1"
    touch "$1"
}

# the clock-tree stage's netlist in place of the logical view
linked build/views other_netlist/views
swap "$out/other_netlist/views/sweetpea.v" build/pnr/5_cts.v
refused other_netlist "sweetpea.v is not the sweetpea.v .*views_SS.log" HANDOFF_VIEWS="$out/other_netlist/views"

# the same netlist with a views log that vouches for it, as if the views had
# been written from the clock-tree database
linked build/views other_views_run/views
swap "$out/other_views_run/views/sweetpea.v" build/pnr/5_cts.v
hash=$(sha256sum build/pnr/5_cts.v | cut -d' ' -f1)
bytes=$(wc -c < build/pnr/5_cts.v)
rm "$out/other_views_run/views/views_SS.log"
sed -e "s|^\(wrote build/views/sweetpea.v sha256=\)[0-9a-f]*|\1$hash|" \
    -e "s|^views: sweetpea.v  *[0-9]* bytes sha256 [0-9a-f]*|views: sweetpea.v $bytes bytes sha256 $hash|" \
    build/views/views_SS.log > "$out/other_views_run/views/views_SS.log"
refused other_views_run "sweetpea.v differs from the judged layout" HANDOFF_VIEWS="$out/other_views_run/views"

# fast parasitics with one pin of one net moved, as from another routing
linked build/views other_spef/views
rm "$out/other_spef/views/sweetpea_ff.spef"
awk '!done && /^\*I \*[0-9]+:A I / { sub(/:A I /, ":B I "); done = 1 } { print }' build/views/sweetpea_ff.spef \
    > "$out/other_spef/views/sweetpea_ff.spef"
# and a views log that vouches for it, so that the comparison with the DEF must catch it
hash=$(sha256sum "$out/other_spef/views/sweetpea_ff.spef" | cut -d' ' -f1)
bytes=$(wc -c < "$out/other_spef/views/sweetpea_ff.spef")
rm "$out/other_spef/views/views_FF.log"
sed -e "s|^views: sweetpea_ff.spef  *[0-9]* bytes sha256 [0-9a-f]*|views: sweetpea_ff.spef $bytes bytes sha256 $hash|" \
    build/views/views_FF.log > "$out/other_spef/views/views_FF.log"
refused other_spef "sweetpea_ff.spef: 1 nets connect other pins than in the judged DEF" \
    HANDOFF_VIEWS="$out/other_spef/views"

# an idle check run on the clock-tree stage's netlist
linked "$idle" other_idle/idle
rm "$out/other_idle/idle/idle_power.json"
python3 - "$idle/idle_power.json" "$out/other_idle/idle/idle_power.json" build/pnr/5_cts.v <<'PYTHON' || exit 1
import hashlib, json, sys
record = json.load(open(sys.argv[1]))
spef = [path for path in record["inputs"] if path != record["netlist"]]
record["netlist"] = sys.argv[3]
record["inputs"] = {sys.argv[3]: hashlib.sha256(open(sys.argv[3], "rb").read()).hexdigest(),
                    spef[0]: record["inputs"][spef[0]]}
json.dump(record, open(sys.argv[2], "w"), indent=2)
PYTHON
refused other_idle "idle_power.json was made from a netlist other than the 6_final.v" HANDOFF_IDLE="$out/other_idle/idle"

# the stitching stage's chain table, whose order the clock-tree stage changed
linked build/pnr stale_chains/pnr
ln -sf "$PWD/build/pnr/scan_chains.tsv" "$out/stale_chains/pnr/scan_chains_cts.tsv"
refused stale_chains "scan_chains_cts.tsv differs from the chains traced in .*sweetpea.v" \
    HANDOFF_PNR="$out/stale_chains/pnr"

# a views log without the hash of the database it read
linked build/views no_database_hash/views
rm "$out/no_database_hash/views/views_FF.log"
grep -v "^views: database " build/views/views_FF.log > "$out/no_database_hash/views/views_FF.log"
refused no_database_hash "views_FF.log records no hash of the database it read" \
    HANDOFF_VIEWS="$out/no_database_hash/views"

# a power breakdown made from another sign-off report
linked "$power" other_breakdown/power
rm "$out/other_breakdown/power/breakdown.txt"
other=$(sed 's/"verdict": "PASS"/"verdict": "FAIL"/' build/signoff/sweetpea/report.json | sha256sum | cut -d' ' -f1)
sed "s|^\(input .*report.json sha256 \)[0-9a-f]*|\1$other|" "$power/breakdown.txt" \
    > "$out/other_breakdown/power/breakdown.txt"
refused other_breakdown "breakdown.txt was made from another report.json" HANDOFF_POWER="$out/other_breakdown/power"

# A drop map drawn from pin voltages other than the packaged run's. make
# handoff always draws the map afresh, so the script is called directly.
name=other_drop_map
mkdir -p "$out/$name/ir"
ln -s "$PWD/build/signoff/sweetpea/ir/VSS.voltage.csv" "$out/$name/ir/VSS.voltage.csv"
awk -F, -v OFS=, 'NR == 2 { $6 = sprintf("%.6f", $6 - 0.0001) } { print }' \
    build/signoff/sweetpea/ir/VDD.voltage.csv > "$out/$name/ir/VDD.voltage.csv"
python3 scripts/drop_map.py --ir "$out/$name/ir" --out "$out/$name/drop/drop_map.png" \
    --record "$out/$name/drop/drop_map.json" > "$out/$name.log" 2>&1 || exit 1
if python3 scripts/handoff.py --release 1.1 --run bad-input --pnr build/pnr --signoff build/signoff/sweetpea \
        --views build/views --idle "$idle" --power "$power" --skew build/skew --drop "$out/$name/drop" \
        --chains build/pnr/scan_chains_cts.tsv --out "$out/$name/package" >> "$out/$name.log" 2>&1; then
    echo "$name: the package was made, see $out/$name.log"
    status=1
elif ! grep "^handoff: FAIL: .*drop_map.png was drawn from other pin voltages than .*VDD.voltage.csv" \
        "$out/$name.log"; then
    echo "$name: handoff.py failed for another reason, see $out/$name.log"
    status=1
elif [ -e "$out/$name/package" ]; then
    echo "$name: a package was left in $out/$name/package"
    status=1
fi

exit $status
