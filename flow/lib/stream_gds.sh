#!/usr/bin/env bash
# ================================================================
#  stream_gds.sh  Stream a DEF to GDS with the kit's layouts
# ================================================================

set -euo pipefail

if [[ $# -ne 2 ]]; then
  echo "usage: flow/lib/stream_gds.sh DEF GDS" >&2
  exit 2
fi

def=$1
gds=$2
design=nefta_pcu
python=${PYTHON_EXE:-python3}

if [[ ! -f $def ]]; then
  echo "stream_gds: $def is missing" >&2
  exit 1
fi

# ----------------------------------------------------------------
#  Kit views
# ----------------------------------------------------------------

platform_dir=$FLOW_HOME/platforms/ihp-sg13g2
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
sram_masters=(RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist)

lef_files=("$platform_dir/lef/sg13g2_stdcell.lef")
gds_files=("$platform_dir/gds/sg13g2_stdcell.gds")
for master in "${sram_masters[@]}"; do
  lef_files+=("$sram_dir/lef/$master.lef")
  gds_files+=("$sram_dir/gds/$master.gds")
done

for file in "$platform_dir/lef/sg13g2_tech.lef" "${lef_files[@]}" "${gds_files[@]}"; do
  if [[ ! -f $file ]]; then
    echo "stream_gds: kit file $file is missing" >&2
    exit 1
  fi
done

# The kit's SRAM layouts hold empty bit-cell edge and corner cells, which
# the merge accepts by the platform's own pattern
export GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)'

# ----------------------------------------------------------------
#  Run-time technology
# ----------------------------------------------------------------

work_dir=$(dirname "$gds")/stream
mkdir -p "$work_dir" "$(dirname "$gds")"
cp "$platform_dir/lef/sg13g2_tech.lef" "$work_dir/klayout_tech.lef"

# KLayout resolves the .lyt's LEF paths from the DEF's folder, not from the
# .lyt, so they are written relative to the DEF. It says nothing about a
# LEF it cannot open, and then drops that LEF's vias with one warning each.
def_dir=$(dirname "$def")
"$python" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform_dir/sg13g2.lyt" \
  --output "$work_dir/klayout.lyt" \
  --lef-files "$work_dir/klayout_tech.lef" "${lef_files[@]}" \
  --reference-dir "$def_dir" \
  --map-files "$platform_dir/sg13g2.map"

for path in $(grep -o '<lef-files>[^<]*' "$work_dir/klayout.lyt" | cut -d'>' -f2); do
  if [[ ! -f $def_dir/$path ]]; then
    echo "stream_gds: $path in $work_dir/klayout.lyt does not resolve from $def_dir" >&2
    exit 1
  fi
done

# ----------------------------------------------------------------
#  Stream and merge
# ----------------------------------------------------------------

log=$work_dir/stream.log
rm -f "$gds"
status=0
klayout -zz \
  -rd design_name="$design" \
  -rd in_def="$def" \
  -rd in_files="${gds_files[*]}" \
  -rd seal_file= \
  -rd out_file="$gds" \
  -rd tech_file="$work_dir/klayout.lyt" \
  -rd layer_map="$platform_dir/sg13g2.map" \
  -r "$FLOW_HOME/util/def2stream.py" > "$log" 2>&1 || status=$?

# An unknown macro or via is only a warning, so every warning but the one
# for the DEF's placement regions fails the stream
problems=$(grep -E "ERROR|[Ww]arning" "$log" | grep -v "No mapping for purpose .REGION." || true)
if [[ $status -ne 0 || -n $problems || ! -s $gds ]]; then
  [[ -n $problems ]] && echo "$problems" | head -20 >&2
  echo "stream_gds: streaming $def failed (exit $status), log in $log" >&2
  rm -f "$gds"
  exit 1
fi

# ----------------------------------------------------------------
#  Vias and pins
# ----------------------------------------------------------------

# Every via that the DEF's wires name must come out as a VIA_ cell with
# cuts in it. Only the top cell and those VIA_ cells are counted, because
# the cells and macros bring cuts of their own.
if ! "$python" - "$def" "$work_dir/klayout_tech.lef" "$gds" "$design" <<'EOF' | tee -a "$log"; then
import re
import sys
import klayout.db as db

def_file, tech_lef, gds, design = sys.argv[1:5]

with open(tech_lef) as lef:
    via_names = set(re.findall(r"^via\s+(\S+)", lef.read(), re.IGNORECASE | re.MULTILINE))
with open(def_file) as text:
    definition = text.read()
vias_section = re.search(r"^VIAS .*?^END VIAS", definition, re.DOTALL | re.MULTILINE)
if vias_section:
    via_names |= set(re.findall(r"^\s*-\s+(\S+)", vias_section.group(0), re.MULTILINE))
wiring = definition[definition.find("\nSPECIALNETS"):]
used = {token for token in re.findall(r"[)*]\s+(\S+)", wiring) if token in via_names}

layout = db.Layout()
layout.read(gds)
top = layout.cell(design)
if top is None:
    print(f"stream_gds: {gds} has no cell {design}", file=sys.stderr)
    sys.exit(1)

cut_layers = {"Via1": 19, "Via2": 29, "Via3": 49, "Via4": 66, "TopVia1": 125, "TopVia2": 133}
cut_indices = [index for index in (layout.find_layer(number, 0) for number in cut_layers.values())
               if index is not None]

lost = []
for name in sorted(used):
    cell = layout.cell("VIA_" + name)
    if cell is None or all(cell.shapes(index).is_empty() for index in cut_indices):
        lost.append(name)

via_instances = [(instance.cell, instance.size()) for instance in top.each_inst()
                 if instance.cell.name.startswith("VIA_")]
for name, number in cut_layers.items():
    index = layout.find_layer(number, 0)
    count = 0
    if index is not None:
        count = top.shapes(index).size()
        count += sum(cell.shapes(index).size() * repeat for cell, repeat in via_instances)
    print(f"via cuts   {name:8s} {number:3d}/0   {count:9d}")
print(f"via kinds named in the DEF     {len(used):9d}")

pin_shapes = 0
pin_labels = 0
for info in layout.layer_infos():
    shapes = top.shapes(layout.find_layer(info))
    if info.datatype == 2:
        pin_shapes += shapes.size()
    if info.datatype == 25:
        pin_labels += shapes.size()
print(f"pin shapes (datatype 2)        {pin_shapes:9d}")
print(f"pin labels (datatype 25)       {pin_labels:9d}")

if lost:
    print(f"stream_gds: vias lost in the GDS: {' '.join(lost)}", file=sys.stderr)
    sys.exit(1)
if not used:
    print("stream_gds: the DEF names no via", file=sys.stderr)
    sys.exit(1)
EOF
  rm -f "$gds"
  exit 1
fi

echo "stream_gds: wrote $gds"
