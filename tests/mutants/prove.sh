#!/bin/bash
# Proofs of the surviving mutants

set -u -o pipefail

HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../.." && pwd)
OUT=$(mkdir -p "${1:-$ROOT/build/mutants}" && cd "${1:-$ROOT/build/mutants}" && pwd)
LIMIT=${MUTANT_PROOF_LIMIT:-600}

export MUTANT_RTL=$ROOT/rtl
export MUTANT_TESTS=$HERE
export MUTANT_UNITS=$OUT/units

# check the tools
for tool in sby yosys yosys-abc yosys-smtbmc z3 python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "mutant-proofs: FAIL $tool is not installed"
    exit 1
  fi
done

start_all=$SECONDS
rm -rf "$OUT/units" "$OUT/runs"
mkdir -p "$OUT/runs"

# derive the mutants and sanity units from the RTL
python3 "$HERE/mutate.py" "$MUTANT_UNITS" || { echo "mutant-proofs: FAIL a mutant could not be derived"; exit 1; }

# pair the registers of each compared unit
pair() {
  python3 "$HERE/registers.py" "$MUTANT_UNITS/$1" "${@:2}" || { echo "mutant-proofs: FAIL register list $1"; exit 1; }
}

R=$MUTANT_RTL
pair power_up_7.svh "$HERE/cells.sv" "$HERE/sram_hist.sv" "$R/dcr_hist_incr.sv" "$R/dcr_hist_bank.sv" \
  --top dcr_hist_bank --pair u_original u_mutant
pair power_up_23.svh "$R/dcr_lane_tag.sv" --top dcr_lane_tag --pair u_original u_mutant
pair power_up_92.svh "$R/dcr_pkg.sv" "$R/dcr_sampler.sv" --top dcr_sampler --pair u_original u_mutant
pair registers_92.svh "$R/dcr_pkg.sv" "$R/dcr_sampler.sv" --top dcr_sampler --pair u_original u_mutant \
  --all --skip first_row rd_addr
pair power_up_102_seq.svh "$R/dcr_pkg.sv" "$R/dcr_seq.sv" --top dcr_seq --pair u_original_seq u_mutant_seq
pair power_up_102_regs.svh "$HERE/cells.sv" "$R/dcr_pkg.sv" "$R/dcr_sync.sv" "$R/dcr_regs.sv" \
  --top dcr_regs --pair u_original_regs u_mutant_regs
pair registers_102_seq.svh "$R/dcr_pkg.sv" "$R/dcr_seq.sv" --top dcr_seq --pair u_original_seq u_mutant_seq \
  --all --skip dec_cycles
pair registers_102_regs.svh "$HERE/cells.sv" "$R/dcr_pkg.sv" "$R/dcr_sync.sv" "$R/dcr_regs.sv" \
  --top dcr_regs --pair u_original_regs u_mutant_regs --all
pair registers_109.svh "$HERE/cells.sv" "$R/dcr_pkg.sv" "$R/dcr_clock_gate.sv" "$R/dcr_mult.sv" "$R/dcr_lattice.sv" \
  --top dcr_lattice --pair u_original u_mutant --all --skip recip_over inv_fail

# Run one task of a proof. A proof must pass and a sanity run must fail.
# Anything else, a timeout or an error included, fails the target.
failures=0
results=()

run() {
  local proof=$1 task=$2 expected=$3
  local folder="$OUT/runs/${proof}_$task"
  if [ "$task" = proof ]; then
    local reads
    reads=$(grep -v '^sanity:' "$HERE/$proof.sby" | grep -o '\$MUTANT_RTL/[a-z_]*\.sv' | sed 's#\$MUTANT_RTL/#rtl/#' | sort -u | tr '\n' ' ')
    echo "mutant-proofs: $proof reads ${reads% }"
  fi

  local begin=$SECONDS
  timeout "$LIMIT" sby -f -j 2 -d "$folder" "$HERE/$proof.sby" "$task" > "$OUT/runs/${proof}_$task.log" 2>&1
  local code=$?
  local seconds=$((SECONDS - begin))

  local verdict
  verdict=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$folder/logfile.txt" 2> /dev/null | tail -1)
  verdict=${verdict:-ERROR}
  if [ "$code" -eq 124 ]; then
    verdict=TIMEOUT
  elif { [ "$verdict" = PASS ] && [ "$code" -ne 0 ]; } || { [ "$verdict" = FAIL ] && [ "$code" -ne 2 ]; }; then
    verdict="ERROR (sby exit $code)"
  fi

  local where
  where=$(sed -n 's/.*failed assertion .* at \([^ ]*\)\(.*\)/\1\2/p' "$folder/logfile.txt" 2> /dev/null | head -1)
  if [ -z "$where" ]; then
    where=$(sed -n 's/.*\(asserted in frame [0-9]*\).*/\1/p' "$folder/engine_0/logfile.txt" 2> /dev/null | head -1)
  fi

  local line
  if [ "$verdict" = "$expected" ] && [ "$expected" = PASS ]; then
    line="PASS $proof $task: proved in ${seconds} s"
  elif [ "$verdict" = "$expected" ]; then
    line="PASS $proof $task: fails as it must in ${seconds} s${where:+, $where}"
  else
    line="FAIL $proof $task: $verdict in ${seconds} s${where:+, $where}, but must be $expected"
    failures=$((failures + 1))
  fi
  echo "mutant-proofs: $line"
  results+=("$line")
}

run mutant7 proof PASS
run mutant7 sanity FAIL
run mutant24 proof PASS
run mutant24 sanity FAIL
run mutant92_start proof PASS
run mutant92_start sanity FAIL
run mutant92 proof PASS
run mutant92 sanity FAIL
run mutant102 proof PASS
run mutant102 sanity FAIL
run mutant109 proof PASS
run mutant109 sanity FAIL

# summary
echo "mutant-proofs: summary"
for line in "${results[@]}"; do
  echo "  $line"
done
echo "mutant-proofs: $((${#results[@]} - failures)) of ${#results[@]} runs as expected in $((SECONDS - start_all)) s"
if [ "$failures" -ne 0 ]; then
  echo "mutant-proofs: FAIL"
  exit 1
fi
echo "mutant-proofs: PASS"
