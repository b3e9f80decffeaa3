#!/usr/bin/env bash
# Judge a flow run
set -euo pipefail

if [[ $# -lt 2 ]]; then
  echo "usage: judge.sh BLOCK RUN [--extract]" >&2
  exit 2
fi
block=$1
run=$2
mode=${3:-}
root=$(cd "$(dirname "$0")/.." && pwd)
results=$root/build/flow/$block/$run/results/ihp-sg13g2/$block/$run
signoff=$root/build/signoff/$block-$run
out=$root/build/judge/$block/$run
odb=$results/6_final.odb

if [[ ! -f $odb ]]; then
  echo "judge: missing final layout $odb" >&2
  exit 2
fi

# Take the netlist and parasitics that signoff extracted from this layout,
# or extract them here when asked.
if [[ $mode == --extract ]]; then
  mkdir -p "$out/extracted"
  echo "judge: extracting $odb at nominal RC"
  JUDGE_ODB=$odb JUDGE_EXTRACTED=$out/extracted \
    openroad -no_init -no_splash -exit "$root/judge/extract.tcl" > "$out/extracted/extract.log" 2>&1 \
    || { echo "judge: extraction failed; see $out/extracted/extract.log" >&2; exit 1; }
  netlist=$out/extracted/final.v
  spef_slow=$out/extracted/nominal.spef
  spef_fast=$out/extracted/nominal.spef
  note="parasitics extracted by the judge at nominal RC for both corners, not signoff's RC corners"
else
  netlist=$signoff/layout/final.v
  spef_slow=$(ls "$signoff"/parasitics/slow*.spef 2>/dev/null | head -1 || true)
  spef_fast=$(ls "$signoff"/parasitics/fast*.spef 2>/dev/null | head -1 || true)
  for file in "$netlist" "$spef_slow" "$spef_fast"; do
    if [[ -z $file || ! -f $file ]]; then
      echo "judge: no signoff parasitics for $block-$run in $signoff; run signoff --only timing or pass --extract" >&2
      exit 2
    fi
    if [[ $file -ot $odb ]]; then
      echo "judge: $file is older than $odb; run signoff again or pass --extract" >&2
      exit 2
    fi
  done
  note="netlist and parasitics written by signoff"
fi

# Constraints of the block, the core's where the block has none of its own
sdc=$root/flow/core/core.sdc
[[ -f $root/flow/$block/$block.sdc ]] && sdc=$root/flow/$block/$block.sdc

exec tclsh "$root/judge/judge.tcl" -top "$block" -netlist "$netlist" \
  -spef_slow "$spef_slow" -spef_fast "$spef_fast" \
  -sdc "$sdc" -out "$out" -note "$note"
