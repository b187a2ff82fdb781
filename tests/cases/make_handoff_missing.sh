#!/bin/sh
# Hand-off inputs with a Liberty view emptied, a drop report removed, another DEF and a stale LEF; make handoff must refuse each
# Usage, from the project root: make_handoff_missing.sh [OUT]
out=${1:-build/handoff-trial/missing}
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
    if make --no-print-directory handoff RUN=bad-input HANDOFF_OUT="$out/$name/package" "$@" \
            > "$out/$name.log" 2>&1; then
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

exit $status
