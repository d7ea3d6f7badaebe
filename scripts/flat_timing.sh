#!/usr/bin/env bash
# Flat timing of menard_top and its partitions: scripts/flat_timing.sh OUT_DIR [--placed]
set -u
cd "$(dirname "$0")/.."

out_dir=${1:?usage: scripts/flat_timing.sh OUT_DIR [--placed]}
case "${2:-}" in
  "") placed=0 ;;
  --placed) placed=1 ;;
  *) echo "flat timing: unknown option $2"; exit 2 ;;
esac

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export KIT_LIB_DIR=${KIT_LIB_DIR:-build/kit}
export FLAT_THREADS=${FLAT_THREADS:-2}
session_limit=${FLAT_SESSION_SECONDS:-1800}

mkdir -p "$out_dir"
report=$out_dir/REPORT.txt
failures=()
fail() {
  failures+=("$*")
  echo "flat timing: $*"
}

# tools
tools="sta /usr/bin/time"
[ $placed = 1 ] && tools="$tools openroad"
for tool in $tools; do
  command -v $tool > /dev/null || fail "$tool not found"
done

# Inputs: sign-off's netlist and per-corner SPEFs of each level, or with
# --placed a netlist and an estimated SPEF written here from each placed
# database. A FLAT_ variable replaces any one of them, and CORNER in a SPEF
# name stands for the session's corner.
if [ $placed = 1 ]; then
  written=$out_dir/placed
  top_netlist=${FLAT_TOP_NETLIST:-$written/menard_top.v}
  partition_netlist=${FLAT_PARTITION_NETLIST:-$written/menard_codec.v}
  top_spef=${FLAT_TOP_SPEF:-$written/menard_top.spef}
  partition_spef=${FLAT_PARTITION_SPEF:-$written/menard_codec.spef}
  export FLAT_CLOCKS=ideal
  header="development run on placed databases: parasitics estimated from placement, clocks ideal, not a sign-off result"
else
  signoff_dir=${FLAT_SIGNOFF_DIR:-build/signoff}
  top_netlist=${FLAT_TOP_NETLIST:-$signoff_dir/menard_top/layout/final.v}
  partition_netlist=${FLAT_PARTITION_NETLIST:-$signoff_dir/menard_codec/layout/final.v}
  top_spef=${FLAT_TOP_SPEF:-$signoff_dir/menard_top/parasitics/CORNER.spef}
  partition_spef=${FLAT_PARTITION_SPEF:-$signoff_dir/menard_codec/parasitics/CORNER.spef}
  export FLAT_CLOCKS=propagated
  header="sign-off netlists with extracted parasitics, clocks propagated"
fi
modes="func scan_shift"
corners="SS FF"

inputs="/opt/signoff/sdc.tcl scripts/flat_timing.tcl flow/common/kit.tcl flow/menard_top/setup.tcl"
for mode in $modes; do
  inputs="$inputs constraints/menard_top.$mode.sdc"
done

# Placed databases
# A stage removes its stamp before it starts and writes it once its database
# is complete, so a database without a stamp may be half written.
if [ $placed = 1 ]; then
  mkdir -p "$written"
  cat > "$written/write.tcl" <<'TCL'
source flow/common/kit.tcl
foreach lib [concat [kit_liberty SS {L R SL}] [list $kit_sram_lib]] {
  read_liberty $lib
}
read_db $::env(DB)
source $kit_dir/setRC.tcl

# taps and fillers have no signal pin
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lmap pin [$master getMTerms] {expr {[$pin getSigType] ni {POWER GROUND}}}]
    if {1 ni $signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(OUT).v
estimate_parasitics -placement -spef_file $::env(OUT).spef
TCL
  for level in menard_top menard_codec; do
    [ $level = menard_top ] && db=${FLAT_TOP_DB:-build/menard_top/3_place.odb} \
      || db=${FLAT_PARTITION_DB:-build/menard_codec/3_place.odb}
    stamp=${db%.odb}.hash
    [ -s "$db" ] || { fail "missing input $db"; continue; }
    [ -s "$stamp" ] || { fail "$db has no stamp $stamp, so its stage has not finished"; continue; }
    inputs="$inputs $db $stamp"
    DB=$db OUT=$written/$level timeout 1200 openroad -no_init -exit -threads "$FLAT_THREADS" \
      "$written/write.tcl" > "$written/$level.log" 2>&1
    [ $? = 0 ] || fail "writing netlist and SPEF from $db failed, see $written/$level.log"
  done
fi

inputs="$inputs $top_netlist $partition_netlist"
for corner in $corners; do
  inputs="$inputs ${top_spef//CORNER/$corner} ${partition_spef//CORNER/$corner}"
done
inputs=$(printf '%s\n' $inputs | awk '!seen[$0]++')
for file in $inputs; do
  [ -s "$file" ] || fail "missing input $file"
done

{
  echo "Flat timing of menard_top with its menard_codec partitions"
  echo "$header"
  echo "Paths through fakeram7_64x256 are estimates, since it has a typical view only (derated 10%)."
  echo "Setup is judged at SS and hold at SS and FF. Figures are in ps."
  echo
  echo "inputs"
  for file in $inputs; do
    [ -e "$file" ] && echo "  $file  $(stat -c '%s bytes, %y' "$file")" || echo "  $file  missing"
  done
  echo
} > "$report"

# sessions
# A session that stops would stop the next one the same way
stop=0
[ ${#failures[@]} = 0 ] || stop=1
worst_setup=""
worst_hold=""
misses=()
for mode in $modes; do
  for corner in $corners; do
    session=$mode.$corner
    if [ $stop = 1 ]; then
      fail "$session: not run after an earlier failure"
      continue
    fi
    log=$out_dir/$session.log
    section=$out_dir/$session.txt
    rm -f "$section"
    start=$(date +%s)
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT_DIR=$out_dir \
      FLAT_TOP_NETLIST=$top_netlist FLAT_PARTITION_NETLIST=$partition_netlist \
      FLAT_TOP_SPEF=${top_spef//CORNER/$corner} FLAT_PARTITION_SPEF=${partition_spef//CORNER/$corner} \
      /usr/bin/time -f "%M" -o "$out_dir/$session.memory" \
      timeout "$session_limit" sta -no_init -exit scripts/flat_timing.tcl > "$log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    memory=$(awk '/^[0-9]+$/ {printf "%.1f", $1 / 1048576}' "$out_dir/$session.memory")
    echo "flat timing: $session exit $status, $seconds s, ${memory:-unknown} GB"
    if [ $status != 0 ]; then
      fail "$session: sta exit status $status (124 is the time-out of $session_limit s)"
      stop=1
    fi

    # Every log line must be the banner, the closing line, the kit's Liberty
    # warning 1212, the note on each clock gate's SE pin set to don't care, or
    # warning 1010 on clk and ring_clk, whose crossings the SDC times by
    # set_max_delay alone, since their periods have no common multiple
    known='^OpenSTA [0-9.]+ |^License GPLv3|^This (is free|program comes)|^under certain conditions|^$'
    known="$known|^Warning 1212: .*\\.lib line [0-9]+, timing group from output port\\.$"
    known="$known|^Warning 1521: propagated logic value 1 differs from constraint value of X on pin [^ ]+u_icg/SE\\.$"
    known="$known|^Warning 1010: No common period was found between clocks clk and ring_clk\\.$"
    known="$known|^flat timing session $mode $corner done$"
    unknown=$(grep -cvE "$known" "$log")
    [ "$unknown" = 0 ] || fail "$session: $unknown unexpected log lines, first: $(grep -m1 -vE "$known" "$log")"
    grep -q "^flat timing session $mode $corner done$" "$log" || fail "$session: session did not finish"

    # report sections
    if [ ! -s "$section" ]; then
      fail "$session: no report"
      printf '== session %s %s: no report, see %s\n\n' "$mode" "$corner" "$log" >> "$report"
      continue
    fi
    for key in "== session" "unannotated loaded drivers" "partially annotated drivers" clocks "leaf cells" \
      "setup worst_slack_ps" "setup tns_ps" "setup violating_endpoints" \
      "hold worst_slack_ps" "hold tns_ps" "hold violating_endpoints" \
      "check unconstrained_endpoints" "setup worst_paths" "hold worst_paths" "boundary pins" \
      "boundary setup worst_paths" "boundary hold worst_paths" insertion "== end"; do
      grep -q "^$key" "$section" || fail "$session: report section '$key' missing"
    done
    for key in "unannotated loaded drivers" "partially annotated drivers" "check unconstrained_endpoints" \
      "check no_clock" "check loops" "check multiple_clock" "check generated_clocks"; do
      count=$(sed -n "s/^$key \([0-9]*\).*/\1/p" "$section")
      [ "$count" = 0 ] || fail "$session: $key '$count'"
    done
    crossings=$(grep -cE "^crossing [a-z_]+ [a-z_]+ max_delay_paths [0-9]+ other_paths 0$" "$section")
    [ "$crossings" = 2 ] || fail "$session: a clk and ring_clk crossing is not bounded by set_max_delay alone"
    for check in setup hold; do
      paths=$(sed -n "/^$check worst_paths/,/^[a-z=]/p" "$section" | grep -cE "^  -?[0-9]+\.[0-9] [^ ]+ [^ ]+$")
      [ "$paths" = 5 ] || fail "$session: $paths of 5 $check paths in the report"
      paths=$(sed -n "/^boundary $check worst_paths/,/^[a-z=]/p" "$section" \
        | grep -cE "^  -?[0-9]+\.[0-9] [^ ]+ [^ ]+ [^ ]+ [^ ]+$")
      [ "$paths" -ge 1 ] || fail "$session: no $check path across a partition boundary"
    done
    if [ $placed = 0 ]; then
      rows=$(sed -n "/^insertion/,/^[a-z=]/p" "$section" | grep -cE "^  [^ ]+ [a-z]+ [1-9][0-9]* ")
      [ "$rows" -ge 2 ] || fail "$session: insertion rows missing"
    fi

    # limits: setup at SS, hold at both corners
    setup=$(awk '$1 == "setup" && $2 == "worst_slack_ps" {print $3}' "$section")
    hold=$(awk '$1 == "hold" && $2 == "worst_slack_ps" {print $3}' "$section")
    if [[ "$setup" =~ ^-?[0-9]+\.[0-9]$ && "$hold" =~ ^-?[0-9]+\.[0-9]$ ]]; then
      if [ $corner = SS ]; then
        awk "BEGIN {exit !($setup < 0)}" && misses+=("$session: setup slack $setup ps")
        [ -z "$worst_setup" ] || awk "BEGIN {exit !($setup < ${worst_setup%% *})}" && worst_setup="$setup ps ($session)"
      fi
      awk "BEGIN {exit !($hold < 0)}" && misses+=("$session: hold slack $hold ps")
      [ -z "$worst_hold" ] || awk "BEGIN {exit !($hold < ${worst_hold%% *})}" && worst_hold="$hold ps ($session)"
    else
      fail "$session: unparsed slack, setup '$setup' hold '$hold'"
    fi

    {
      cat "$section"
      echo "log $log: $seconds s, peak memory ${memory:-unknown} GB, exit $status"
      echo
    } >> "$report"
  done
done

# verdict
# On placed data a slack miss is a figure to report, and only a check that
# could not run fails the development run
[ $placed = 1 ] || failures+=("${misses[@]}")
slack="setup ${worst_setup:-not measured}, hold ${worst_hold:-not measured}"
{
  if [ ${#misses[@]} != 0 ]; then
    echo "slack misses"
    printf '  %s\n' "${misses[@]}"
  fi
  if [ ${#failures[@]} != 0 ]; then
    echo "failures"
    printf '  %s\n' "${failures[@]}"
    echo "FLAT TIMING FAIL: $slack"
  elif [ $placed = 1 ]; then
    echo "FLAT TIMING RAN CLEAN ON PLACED DATABASES: $slack (development run, not a sign-off result)"
  else
    echo "FLAT TIMING PASS: $slack"
  fi
} >> "$report"
tail -n 1 "$report"
[ ${#failures[@]} = 0 ]
