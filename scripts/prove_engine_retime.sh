#!/usr/bin/env bash
# Sequential equivalence of the engine with its RTL at a reference commit: scripts/prove_engine_retime.sh [--candidate FILE] [--selftest] COMMIT
set -u

work=${PROVE_ENGINE_DIR:-build/prove_engine_retime}
limit=${PROVE_ENGINE_TIMEOUT:-3600}
candidate=rtl/codec_engine.sv
selftest=0
commit=
while [ $# -gt 0 ]; do
  case "$1" in
    --candidate) candidate=${2:?--candidate needs a file}; shift 2 ;;
    --selftest) selftest=1; shift ;;
    -*) echo "prove_engine_retime: unknown option $1"; echo "prove_engine_retime: FAIL"; exit 2 ;;
    *) commit=$1; shift ;;
  esac
done

fail() {
  echo "FAIL  $1"
  echo "prove_engine_retime: FAIL"
  exit 1
}

# A counterexample or an unproven pair: the proof's own failure, which the
# self-test expects
refuted() {
  if [ $selftest = 1 ]; then
    echo "self-test: $1, as it must on the late bm_phase"
    echo "prove_engine_retime: PASS"
    exit 0
  fi
  fail "$1"
}

[ -n "$commit" ] || fail "no reference commit given"
for tool in git yosys timeout; do
  command -v $tool > /dev/null || fail "no $tool on PATH"
done
for file in "$candidate" rtl/menard_pkg.sv scripts/prove_engine_retime.sv; do
  [ -f "$file" ] || fail "missing $file"
done
reference=$(git rev-parse --verify --quiet "$commit^{commit}") || fail "no commit $commit"
rm -rf "$work"
mkdir -p "$work"

# Both engines import one package, so it must be the reference's own
git show "$reference:rtl/menard_pkg.sv" > "$work/menard_pkg_reference.sv" || fail "no rtl/menard_pkg.sv at $commit"
cmp -s "$work/menard_pkg_reference.sv" rtl/menard_pkg.sv || fail "rtl/menard_pkg.sv differs from $commit's"

git show "$reference:rtl/codec_engine.sv" | sed -E 's/^module codec_engine\b/module codec_engine_reference/' \
  > "$work/codec_engine_reference.sv"
[ "$(grep -c '^module codec_engine_reference\b' "$work/codec_engine_reference.sv")" = 1 ] \
  || fail "no single codec_engine module in $commit's rtl/codec_engine.sv"
cp "$candidate" "$work/codec_engine.sv"
echo "reference: rtl/codec_engine.sv at $reference"
echo "candidate: $candidate"

# The self-test loads bm_phase from the current step, one cycle late, and the
# proof must fail on it
if [ $selftest = 1 ]; then
  pattern='bm_phase <= busy_next \&\& step_next < '
  [ "$(grep -c "$pattern" "$work/codec_engine.sv")" = 1 ] || fail "self-test: no single bm_phase load in $candidate"
  sed -i "s/$pattern/bm_phase <= busy \\&\\& step < /" "$work/codec_engine.sv"
  grep -q 'bm_phase <= busy && step < ' "$work/codec_engine.sv" || fail "self-test: bm_phase load not changed"
  echo "self-test: candidate with bm_phase one cycle late"
fi

# Both views, with every register and wire of the same name paired by
# equiv_make. lengthen and lane_root are left unpaired because the reference
# computes them outside the phases that read them, where the candidate does not.
# Logic of either engine reads the reference's side of each pair, so equiv_simple
# proves within one cycle each pair that depends on other pairs and inputs only.
# The pairs it leaves are the registers and the decodes that read a register of
# one engine alone; the base case and the induction below take them.
printf 'engine.lengthen\nengine.lane_root\n' > "$work/unpaired.txt"
cat > "$work/pairs.ys" <<EOF
read_slang --no-implicit-memories --top prove_engine_reference_view --top prove_engine_candidate_view \
  rtl/menard_pkg.sv $work/codec_engine_reference.sv $work/codec_engine.sv scripts/prove_engine_retime.sv
proc
opt_clean
equiv_make -blacklist $work/unpaired.txt prove_engine_reference_view prove_engine_candidate_view equiv
hierarchy -top equiv
equiv_simple -seq 0
equiv_status
write_rtlil $work/paired.il
EOF
timeout "$limit" yosys -q -l "$work/pairs.log" "$work/pairs.ys" > /dev/null 2>&1
status=$?
[ $status -ne 124 ] || fail "pairing timed out after $limit s, see $work/pairs.log"
[ $status -eq 0 ] && [ -s "$work/paired.il" ] || fail "pairing failed (exit $status), see $work/pairs.log"
sed -n -E 's/^Presumably equivalent wires: .* -> (.*)$/\1/p' "$work/pairs.log" > "$work/pairs.txt"
pairs=$(wc -l < "$work/pairs.txt")
[ "$pairs" -gt 0 ] || fail "no paired signals in $work/pairs.log"
for name in ready done fail count position value engine.busy engine.step engine.locator engine.bm_phase engine.forney_phase \
  lengthen_permission step_in_range; do
  grep -qx "$name" "$work/pairs.txt" || fail "$name is not paired"
done
sed -n -E 's/^  Unproven \$equiv [^ ]+ \\(.*)_gold \[?.*$/\1/p; s/^  Unproven \$equiv [^ ]+ \\(.*)_gold$/\1/p' "$work/pairs.log" \
  | sort -u > "$work/open.txt"
open=$(wc -l < "$work/open.txt")
[ "$open" -gt 0 ] || fail "no pair left for the base case, see $work/pairs.log"
echo "paired signals: $pairs, of which $open need more than one cycle"

# Base case: reset in the first cycle. The registers without reset that both
# engines share are taken equal after it, as a sequential equivalence checker
# maps them. During that cycle the candidate's decode registers still hold their
# power-up values, so what they load into those registers is left out. Every
# open pair must agree in the three cycles after reset, more than the induction
# below needs.
mapped=""
for name in engine.degree engine.written engine.locator engine.auxiliary engine.gamma engine.window engine.pending engine.chien \
  engine.root_map engine.pick_position engine.divide_position engine.divide_numerator engine.divide_denominator position value; do
  grep -qx "$name" "$work/pairs.txt" || fail "register $name is not paired"
  mapped="$mapped -set-at 2 ${name}_gold ${name}_gate"
done
proves=$(sed -E 's/^(.*)$/-prove \1_gold \1_gate -show \1_gold -show \1_gate/' "$work/open.txt" | tr '\n' ' ')
cat > "$work/base.ys" <<EOF
read_rtlil $work/paired.il
sat -seq 4 -set-at 1 rst_n 0 $mapped equiv
sat -seq 4 -set-at 1 rst_n 0 $mapped $proves -prove-skip 1 -verify -show-ports equiv
EOF
timeout "$limit" yosys -q -l "$work/base.log" "$work/base.ys" > /dev/null 2>&1
status=$?
[ $status -ne 124 ] || fail "base case timed out after $limit s, see $work/base.log"
grep -q "SAT solving finished - model found" "$work/base.log" || fail "no trace satisfies the reset and the mapping, see $work/base.log"
if grep -q "SAT proof finished - model found: FAIL" "$work/base.log"; then
  awk '
    /model found: FAIL/ { table = 1 }
    table && $1 ~ /^[0-9]+$/ && $2 ~ /_(gold|gate)$/ {
      name = $2
      if ($3 ~ /^\[/) name = name " " $3
      side = (name ~ /_gold( |$)/) ? "gold" : "gate"
      key = name
      sub(/_(gold|gate)/, "", key)
      sub(/^\\/, "", key)
      value[$1 " " key " " side] = $NF
      keys[$1 " " key] = 1
    }
    END {
      for (k in keys)
        if (k + 0 > 1 && value[k " gold"] != value[k " gate"])
          print "  step " k ": reference " value[k " gold"] ", candidate " value[k " gate"]
    }
  ' "$work/base.log" | sort -n -k2 | head -n 20
  refuted "base case: the engines differ within three cycles of reset, see $work/base.log"
fi
[ $status -eq 0 ] && grep -q "SAT proof finished - no model found: SUCCESS" "$work/base.log" \
  || fail "base case ended without a verdict (exit $status), see $work/base.log"
echo "base case: every open pair agrees in the three cycles after reset"

# Induction: two cycles in which every pair agrees are followed by a third
cat > "$work/induction.ys" <<EOF
read_rtlil $work/paired.il
equiv_induct -seq 2
equiv_status -assert
EOF
timeout "$limit" yosys -q -l "$work/induction.log" "$work/induction.ys" > /dev/null 2>&1
status=$?
[ $status -ne 124 ] || fail "induction timed out after $limit s, see $work/induction.log"
grep -E "^  Of those cells|Unproven" "$work/induction.log" | head -n 20
grep -q "Found a total of [0-9]* unproven" "$work/induction.log" \
  && refuted "induction: not every pair is proven, see $work/induction.log"
[ $status -eq 0 ] && grep -q "Equivalence successfully proven" "$work/induction.log" \
  || fail "induction ended without a verdict (exit $status), see $work/induction.log"
echo "induction: every pair is proven"

if [ $selftest = 1 ]; then
  fail "self-test: the proof passed on the late bm_phase"
fi
echo "prove_engine_retime: PASS"
