#!/usr/bin/env bash
# Usage: RUN=R07 scripts/handoff.sh
set -euo pipefail

run=${RUN:-}
pd=${HANDOFF_PD:-build/pd}
views=${HANDOFF_VIEWS:-build/views}
checks=${HANDOFF_CHECKS:-build/handoff_checks}
out=${HANDOFF_OUT:-build/handoff}

if [ -z "$run" ]; then
    echo "handoff: name the run the views come from, as in make handoff RUN=R07" >&2
    exit 2
fi

# Hand-off name and source of each file
files=(
    "prion_agg.gds            $pd/6_final.gds"
    "prion_agg.lef            $views/prion_agg.lef"
    "prion_agg.pin_order      $views/prion_agg.pin_order"
    "prion_agg_SS.lib         $views/prion_agg_SS.lib"
    "prion_agg_TT.lib         $views/prion_agg_TT.lib"
    "prion_agg_FF.lib         $views/prion_agg_FF.lib"
    "prion_agg.v              $pd/6_final.v"
    "prion_agg_SS.spef        $pd/6_final.spef"
    "prion_agg_TT.spef        $pd/6_final.spef"
    "prion_agg_FF.spef        $pd/6_final.spef"
    "prion_agg_func.sdc       $views/prion_agg_func.sdc"
    "prion_agg_shift.sdc      $views/prion_agg_shift.sdc"
    "prion_agg.scan           $views/prion_agg.scan"
    "checks/lef_gds_compare.log  $checks/lef_gds_compare.log"
    "checks/pin_order_check.log  $checks/pin_order_check.log"
    "checks/timestamp_path.log   $checks/timestamp_path.log"
    "checks/column_route.log     $checks/column_route.log"
    "checks/scan_view_check.log  $checks/scan_view_check.log"
)

missing=0
for entry in "${files[@]}"; do
    read -r name source <<< "$entry"
    if [ ! -s "$source" ]; then
        echo "handoff: missing or empty: $source (for $name)" >&2
        missing=1
    fi
done
if [ "$missing" -ne 0 ]; then
    echo "handoff: FAIL, nothing collected" >&2
    exit 1
fi

# A half-written set must not survive a failed collection.
rm -rf "$out"
mkdir -p "$out/checks"
for entry in "${files[@]}"; do
    read -r name source <<< "$entry"
    cp "$source" "$out/$name"
done

commit=$(git rev-parse HEAD)
if [ -n "$(git status --porcelain --untracked-files=no)" ]; then
    tree="with uncommitted changes to tracked files"
else
    tree="clean"
fi

# Manifest
{
    echo "prion_agg hand-off views"
    echo "run      $run"
    echo "commit   $commit ($tree)"
    echo "database $(sha256sum "$pd/6_final.odb" | cut -d ' ' -f 1)  $pd/6_final.odb"
    echo "written  $(date -u +%Y-%m-%dT%H:%M:%SZ)"
    echo
    echo "ASAP7 has one set of extraction rules, so the three SPEF files are one extraction."
    echo "The SDC files are the project's mode constraints as resolved on the final database."
    echo
    printf '%-64s  %-28s %s\n' sha256 file source
    for entry in "${files[@]}"; do
        read -r name source <<< "$entry"
        printf '%s  %-28s %s\n' "$(sha256sum "$out/$name" | cut -d ' ' -f 1)" "$name" "$source"
    done
} > "$out/MANIFEST"

echo "handoff: ${#files[@]} files in $out, run $run, commit $commit ($tree)"
