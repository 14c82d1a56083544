#!/usr/bin/env bash
# Routing of the release 1.2 ECO
# Usage: flow/eco_llr_route.sh, with ECO_OUT holding the edited DEF and the
# list of changed nets. Every other net is held as special wiring while the
# changed nets are routed, and their wires are spliced into the edited DEF.
# The router does not apply corner spacing against special wiring, so the
# final database is checked around the changed nets, and each corner-to-corner
# violation is patched by growing the changed net's shape across the gap.
set -u -o pipefail
out=$ECO_OUT
rounds=${ECO_PATCH_ROUNDS:-3}
openroad="openroad -exit -no_init -threads ${NUM_THREADS:-4}"
lef=$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef
mkdir -p "$out/logs"

# Print the reason and fail
fail() {
  echo "eco_llr_route: $*"
  exit 1
}

# Hold every other net and route the changed ones
python3 flow/eco_llr_hold.py hold --source "$out/eco_llr_edit.def" --nets "$out/eco_llr.nets.txt" --lef "$lef" \
  --output "$out/eco_llr_scratch.def" || fail "the hold failed"
ECO_SCRATCH_DEF=$out/eco_llr_scratch.def ECO_ROUTED_DEF=$out/eco_llr_routed.def \
  $openroad flow/eco_llr_route.tcl > "$out/logs/eco_llr_route_scratch.log" 2>&1 \
  || fail "routing failed, see $out/logs/eco_llr_route_scratch.log"
grep -E "GRT-0014|GRT-0018|Number of violations|routing violations" "$out/logs/eco_llr_route_scratch.log"

# Splice them into the edited DEF
python3 flow/eco_llr_hold.py splice --source "$out/eco_llr_edit.def" --routed "$out/eco_llr_routed.def" \
  --nets "$out/eco_llr.nets.txt" --output "$out/eco_llr_spliced.def" || fail "the splice failed"

for ((round = 0; round <= rounds; round++)); do

  # Write the final database and check the rules around the changed nets
  $openroad flow/eco_llr_finish.tcl > "$out/logs/eco_llr_finish.round$round.log" 2>&1 \
    || fail "the final database failed, see $out/logs/eco_llr_finish.round$round.log"
  grep "^eco" "$out/logs/eco_llr_finish.round$round.log"
  count=$(wc -l < "$out/eco_llr.violations.txt")
  if [ "$count" -eq 0 ]; then
    echo "eco_llr_route: clean after $round patch rounds"
    exit 0
  fi
  [ "$round" -lt "$rounds" ] || break
  cat "$out/eco_llr.violations.txt"

  # Patch each violation and check again
  cp "$out/eco_llr_spliced.def" "$out/eco_llr_spliced.round$round.def"
  python3 flow/eco_llr_hold.py patch --source "$out/eco_llr_spliced.round$round.def" --nets "$out/eco_llr.nets.txt" \
    --violations "$out/eco_llr.violations.txt" --lef "$lef" --output "$out/eco_llr_spliced.def" \
    || fail "the patch failed"
done
fail "$count violations left after $rounds patch rounds"
