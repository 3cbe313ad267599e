#!/usr/bin/env bash
set -euo pipefail

FLOW=build/flow
PLATFORM=${PLATFORM_DIR:?PLATFORM_DIR is not set}
SRAM=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram
KLAYOUT_TECH=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout

# LAYOUT TECHNOLOGY
# The .lyt names its LEFs relative to the DEF's folder, so it is written there.
# DEF pins are drawn as metal. Every port's pin lies on its own bond pad
# (flow/final.tcl), so the pins add no metal beyond the pads'.
"${PYTHON_EXE:-python3}" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$PLATFORM/sg13g2.lyt" --output $FLOW/klayout.lyt \
  --lef-files "$PLATFORM/lef/sg13g2_tech.lef" "$PLATFORM/lef/sg13g2_stdcell.lef" "$PLATFORM/lef/sg13g2_io.lef" \
    "$PLATFORM/lef/bondpad_70x70.lef" "$PLATFORM/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef" \
    "$SRAM/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef" \
  --reference-dir $FLOW --map-files "$PLATFORM/sg13g2.map"

# SEAL RING
# The ring follows the die's outline, 70 um outside the pad rows.
DIE=$(awk '/^DIEAREA/ {print ($7 - $3) / 1000.0}' $FLOW/final.def)
[ -n "$DIE" ] || { echo "GDS FAIL: no DIEAREA in final.def"; exit 1; }
PDK=ihp-sg13g2 KLAYOUT_PATH=$KLAYOUT_TECH klayout -n sg13g2 -zz \
  -r "$KLAYOUT_TECH/tech/scripts/sealring.py" -rd width="$DIE" -rd height="$DIE" -rd output=$FLOW/sealring.gds

# MERGE
# The SRAM layouts hold empty bit-cell placeholders, which the merge accepts.
export GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)'
klayout -zz -rd design_name=aalborg_fmt -rd in_def=$FLOW/final.def \
  -rd in_files="$PLATFORM/gds/sg13g2_stdcell.gds $PLATFORM/gds/sg13g2_io.gds $PLATFORM/gds/bondpad_70x70.gds \
$SRAM/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds $SRAM/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds" \
  -rd seal_file=$FLOW/sealring.gds -rd out_file=$FLOW/merged.gds \
  -rd tech_file=$FLOW/klayout.lyt -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py" > $FLOW/gds_merge.log 2>&1 || { tail -20 $FLOW/gds_merge.log; exit 1; }

# FILL
# All layers are filled by flow/fill.py with the kit's fill rules. The kit's
# own filler is not used: its Activ and GatPoly step runs for hours on this
# die, and its fixed metal grid leaves 800 um windows of Metal2 to Metal5
# under 25% over the routed core.
"${PYTHON_EXE:-python3}" flow/fill.py --input $FLOW/merged.gds --output $FLOW/final.gds \
  --threads "${THREADS:-4}" > $FLOW/gds_fill.log 2>&1 || { tail -20 $FLOW/gds_fill.log; exit 1; }
ls -l $FLOW/final.gds
