#!/bin/sh
# Seal ring and fill

set -e
input=$1
def=$2
output=$3
reuse=${4:-}
work=$(dirname "$output")/seal_fill
mkdir -p "$work"

export PDK=ihp-sg13g2
export KLAYOUT_PATH=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout
kit_scripts=$KLAYOUT_PATH/tech/scripts

# Read the die from the DEF
units=$(awk '/^UNITS DISTANCE MICRONS/ {print $4; exit}' "$def")
die=$(awk -v units="$units" '/^DIEAREA/ {printf "%.3f %.3f %.3f %.3f", $3 / units, $4 / units, $7 / units, $8 / units; exit}' "$def")
set -- $die
echo "gds: die $1 $2 $3 $4 um"

# Add the seal ring around the die, in the design's top cell
# sealring.py lays its width argument along y and its height along x, so they are swapped here.
echo "gds: seal ring"
klayout -n sg13g2 -zz -r "$kit_scripts/sealring.py" -rd input="$input" \
  -rd width="$(echo "$4 - $2" | bc)" -rd height="$(echo "$3 - $1" | bc)" -rd offset_x="$1" -rd offset_y="$2" \
  -rd output="$work/sealed.gds"

# Fill Activ and GatPoly in tiles outside the cells
# The kit's filler flattens every cell for this step, which had not ended after half an hour on a smaller die.
# A metal-only change takes the front-end fill of its base release, the fourth argument
if [ -n "$reuse" ]; then
  python3 scripts/seal_fill.py fill "$work/sealed.gds" "$work/front_end.gds" --reuse "$reuse"
else
  python3 scripts/seal_fill.py fill "$work/sealed.gds" "$work/front_end.gds"
fi

# Fill the metals with the kit's filler
echo "gds: metal fill"
klayout -n sg13g2 -zz -r "$kit_scripts/filler.py" -rd output_file="$output" -rd no_activ "$work/front_end.gds"

# Report the densities
python3 scripts/seal_fill.py report "$output" --die "$1" "$2" "$3" "$4"
