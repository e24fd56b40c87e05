#!/bin/bash
# Cell and flop counts of a synthesized level

set -euo pipefail
dir=$1
results=$dir/synth_results.txt
cells=$dir/synth_cells.txt
for file in "$results" "$cells"; do
  [ -s "$file" ] || { echo "counts: $file is missing or empty" >&2; exit 1; }
done

total=$(awk '$1 == "cells" {print $2}' "$results")
registers=$(awk '$1 == "registers" {print $2}' "$results")
area=$(awk '$1 == "area" {print $2}' "$results")
[ -n "$total" ] && [ -n "$registers" ] && [ -n "$area" ] || { echo "counts: $results has no cell, register or area line" >&2; exit 1; }

# Share of LVT cells and count of SRAMs in the flat cell list
lvt=$(awk '$3 ~ /_ASAP7_75t_L$/ {n += $1} END {print n + 0}' "$cells")
srams=$(awk '$3 ~ /^fakeram_/ {n += $1} END {print n + 0}' "$cells")
echo "counts: $(basename "$dir") cells $total flops $registers srams $srams area $area um2 lvt $((100 * lvt / (total > 0 ? total : 1)))%"
