#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# stage_checksums.sh : sha256 of every stage database of a level
# ---------------------------------------------------------------------------
# Usage: stage_checksums.sh tile|segment|segment_eco BUILD_DIR
#        stage_checksums.sh tile|segment|segment_eco --stages
# A SPEF's *DATE line, the time it was written, is left out of its sum, and
# so is the GDS, whose header holds the time. A stage missing from the
# folder prints "missing" and the script exits 1.
set -euo pipefail
level=$1
dir=$2

case $level in
  tile)
    stages="1_synth.v 2_scan.odb 3_floorplan.odb 3_slots.odb 4_pdn.odb 5_place.odb 5_stitch.odb
            6_cts.odb 6_grt.odb 6_route.odb 6_routed.odb 6_routed.def 6_routed.spef
            6_final.odb 6_final.def 6_final.spef
            views/dsp_tile.lef views/dsp_tile.v views/dsp_tile_SS.lib views/dsp_tile_TT.lib
            views/dsp_tile_FF.lib" ;;
  segment)
    stages="1_synth.v 2_scan.odb 3_floorplan.odb 4_pdn.odb 5_place.odb 6_clock.odb 6_cts.odb 6_grt.odb
            6_trunk_trunk.odb 6_trunk_feed.odb 6_trunk_level3.odb 6_trunk_level2.odb 6_trunk.odb 6_trunk.def
            6_route_held.odb 6_route.odb 6_route.spef 6_spine.odb 6_trim.odb 6_eco.odb 6_reroute.odb 6_final.odb 6_final.def
            6_final.spef
            views/dsp_segment.lef views/dsp_segment.v views/dsp_segment_SS.lib views/dsp_segment_FF.lib" ;;
  segment_eco)
    stages="1_synth.v eco_1_patch.odb eco_round.odb eco_2_route_held.odb eco_3_route.odb 6_final.odb 6_final.def 6_final.spef
            views/dsp_segment.lef views/dsp_segment.v views/dsp_segment_SS.lib views/dsp_segment_FF.lib" ;;
  *)
    echo "FAIL: unknown level $level" >&2
    exit 2 ;;
esac

if [[ $dir == --stages ]]; then
  echo $stages
  exit 0
fi

status=0
for stage in $stages; do
  file=$dir/$stage
  if [[ ! -f $file ]]; then
    echo "$stage missing"
    status=1
  elif [[ $stage == *.spef ]]; then
    echo "$stage $(grep -v '^\*DATE ' "$file" | sha256sum | cut -d' ' -f1)"
  else
    echo "$stage $(sha256sum "$file" | cut -d' ' -f1)"
  fi
done
exit $status
