#!/usr/bin/env bash
# Four-state power cycles in Icarus: scripts/sim_power_cycle.sh [--placed] [--top NETLIST] [--partition NETLIST] [--work DIR]
set -u

kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
limit=${POWER_SIM_TIMEOUT:-5400}
work=${POWER_SIM_DIR:-build/menard_top/power_sim}

# Inputs: the final netlists of both levels, or sign-off's (OUT/layout/final.v)
# through --top and --partition. A database (.odb) is written out here first,
# so --placed takes both levels' placed databases for development runs.
top=build/menard_top/6_final.v
partition=build/menard_codec/6_final.v
while [ $# -gt 0 ]; do
  case "$1" in
    --placed) top=build/menard_top/3_place.odb; partition=build/menard_codec/3_place.odb; shift ;;
    --top) top=${2:?--top needs a netlist}; shift 2 ;;
    --partition) partition=${2:?--partition needs a netlist}; shift 2 ;;
    --work) work=${2:?--work needs a folder}; shift 2 ;;
    *) echo "sim_power_cycle: unknown option $1"; echo "sim_power_cycle: FAIL"; exit 2 ;;
  esac
done

fail() {
  echo "FAIL  $1"
  echo "sim_power_cycle: FAIL"
  exit 1
}

tools="iverilog vvp timeout"
[[ "$top$partition" == *.odb* ]] && tools="$tools openroad"
for tool in $tools; do
  command -v $tool > /dev/null || fail "no $tool on PATH"
done
for file in "$top" "$partition" "$kit/empty.v" tb/fakeram7_64x256.sv tb/tb_code_pkg.sv tests/cases/asap7_seq_models.v \
  scripts/sim_power_cycle.sv; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$work"

# Netlists without taps, fill and decaps, whose empty modules only cost Icarus
# memory. The LVT and SLVT cells take the kit's RVT models, which share their
# functions.
netlist() {
  local source=$1 name=$2
  if [[ "$source" == *.odb ]]; then
    cat > "$work/$name.tcl" <<EOF
read_db $source
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[\$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} \$master]} {
    lappend physical \$master
  }
}
write_verilog -remove_cells [lsort -unique \$physical] $work/${name}_raw.v
EOF
    timeout 1800 openroad -exit -no_init -no_splash "$work/$name.tcl" > "$work/$name.log" 2>&1 \
      || fail "write_verilog of $source failed or timed out, see $work/$name.log"
  else
    grep -vE '^\s*(TAPCELL|FILLER|DECAP)[A-Za-z0-9]*_ASAP7_75t_(R|L|SL)\s+\S+\s*\(\s*\);\s*$' "$source" \
      > "$work/${name}_raw.v"
  fi
  sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$work/${name}_raw.v" > "$work/$name.v"
}

netlist "$top" top
netlist "$partition" partition
grep -q "^module menard_codec" "$work/partition.v" || fail "no menard_codec in $partition"
grep -q "^module menard_top" "$work/top.v" || fail "no menard_top in $top"
echo "top: $top, partitions: $partition"

# The partition's registers, clock gates and macros take the VDD_MC models in
# scripts/sim_power_cycle.sv, which lose their state while the rail is down.
# The rail reaches them through one net per partition, because a hierarchical
# reference in every cell kept Icarus elaborating for over a quarter of an hour.
sed -i -E 's/^(\s*)((DFF|SDF|ICG)[A-Za-z0-9]*_ASAP7_75t_R|fakeram7_64x256) (\S+)\s+\(/\1\2_vdd_mc \4 (.VDD_MC(vdd_mc), /' \
  "$work/partition.v"
awk '
  { print }
  /^module menard_codec/ { header = 1 }
  header && /\);$/ { print "  wire vdd_mc = sim_power_cycle.rail_on;"; header = 0 }
' "$work/partition.v" > "$work/partition_vdd_mc.v"
mv "$work/partition_vdd_mc.v" "$work/partition.v"
awk '$1 ~ /^[A-Za-z][A-Za-z0-9_]*$/ && $2 ~ /^\\?[A-Za-z_]/ && $1 != "module" && $1 != "input" && $1 != "output" && $1 != "wire" {print $1}' \
  "$work/partition.v" | sort -u > "$work/partition_masters.txt"
grep -E "^(DFF|SDF|SDFF|ICG|DHL|DLL|ASYNC|fakeram|SRAM)" "$work/partition_masters.txt" | grep -v "_vdd_mc$" \
  > "$work/unmodelled.txt"
[ ! -s "$work/unmodelled.txt" ] || fail "partition cells without a VDD_MC model: $(tr '\n' ' ' < "$work/unmodelled.txt")"
registers=$(grep -cE "^\s*(DFF|SDF)[A-Za-z0-9_]*_vdd_mc .*VDD_MC\(vdd_mc\)" "$work/partition.v")
macros=$(grep -cE "^\s*fakeram7_64x256_vdd_mc .*VDD_MC\(vdd_mc\)" "$work/partition.v")
[ "$registers" -gt 0 ] && [ "$macros" -gt 0 ] || fail "partition with $registers registers and $macros macros"
echo "each partition: $registers registers and $macros macros lose their state with VDD_MC"

# Watch list: every top register except the data registers that have no reset,
# and every clamp
awk '
  $1 ~ /^(DFF|SDF)/ {
    name = $2
    sub(/^\\/, "", name)
    pin = ($1 ~ /^DFFHQx/) ? "Q" : "QN"
    data = (name ~ /^g_control\[[0-9]+\]\.u_control\.err_(poison|codeword)_q_reg$/ ||
            name ~ /^err_(position|symbols)\[[0-9]+\]_reg$/ ||
            name ~ /^u_error_log\.(entry_data|snapshot_|report_(codeword|poison|position|symbols))/ ||
            name ~ /^u_error_log\.g_pending\[[0-9]+\]\.(codeword|poison|position|symbols)/ ||
            name ~ /^u_ring_node\.g_segment\[[0-9]+\]\.stand_in_data_unused/)
    print name, pin, (data ? "data" : "control")
  }
' "$work/top.v" > "$work/watch.txt"

# Timing repair swaps the AND inputs of some clamps, so each clamp's data pin
# is the one on a partition output and the other pin is its control
awk '
  BEGIN { RS = ";" }
  $1 == "menard_codec" {
    gsub(/[{}(),]/, " ")
    for (i = 3; i <= NF; i++) {
      if ($i !~ /^\./) {
        partition_net[$i] = 1
      }
    }
  }
  $1 ~ /^AND2/ && $2 ~ /u_clamp\.u_clamp$/ {
    count++
    name[count] = $2
    sub(/^\\/, "", name[count])
    for (p = 1; p <= 2; p++) {
      pin = (p == 1) ? "A" : "B"
      match($0, "\\." pin "\\([^)]*\\)")
      net[count, pin] = substr($0, RSTART + 3, RLENGTH - 4)
      gsub(/^[ \t\n]+|[ \t\n]+$/, "", net[count, pin])
    }
  }
  END {
    for (c = 1; c <= count; c++) {
      if ((net[c, "A"] in partition_net) == (net[c, "B"] in partition_net)) {
        print name[c], "-", "clamp", "-"
      } else if (net[c, "A"] in partition_net) {
        print name[c], "B", "clamp", "A"
      } else {
        print name[c], "A", "clamp", "B"
      }
    }
  }
' "$work/top.v" >> "$work/watch.txt"
! grep -q " - clamp -$" "$work/watch.txt" \
  || fail "clamps with no single pin on a partition output: $(grep " - clamp -$" "$work/watch.txt" | head -n 3 | cut -d' ' -f1 | tr '\n' ' ')"
registers=$(grep -c " control$" "$work/watch.txt")
unwatched=$(grep -c " data$" "$work/watch.txt")
clamps=$(grep -c " clamp [AB]$" "$work/watch.txt")
[ "$registers" -gt 0 ] && [ "$clamps" -gt 0 ] || fail "watch list of $registers registers and $clamps clamps"
swapped=$(grep -c " A clamp B$" "$work/watch.txt")
echo "watching $registers top control registers and $clamps clamp controls ($swapped with swapped inputs); $unwatched top data registers not watched"

# Partition outputs and instances, so that every output of every partition is
# forced unknown while VDD_MC is down
awk '/^module menard_codec/ { inside = 1 } inside && $1 == "output" { sub(/;$/, "", $NF); print $NF } inside && /^endmodule/ { exit }' \
  "$work/partition.v" > "$work/partition_outputs.txt"
awk '$1 == "menard_codec" { print $2 }' "$work/top.v" > "$work/partition_instances.txt"
output_bits=$(awk '/^module menard_codec/ { inside = 1 }
  inside && $1 == "output" { width = 1; if (match($2, /^\[[0-9]+:[0-9]+\]$/)) { split(substr($2, 2), range, /[:\]]/); width = range[1] - range[2] + 1 }; bits += width }
  inside && /^endmodule/ { print bits + 0; exit }' "$work/partition.v")
outputs=$(wc -l < "$work/partition_outputs.txt")
instances=$(wc -l < "$work/partition_instances.txt")
[ "$outputs" -gt 0 ] && [ "$instances" -eq 8 ] || fail "$outputs partition outputs and $instances partition instances"
echo "forcing $outputs outputs ($output_bits bits) of each of $instances partitions unknown while VDD_MC is down"

{
  echo "// Generated by scripts/sim_power_cycle.sh from $top"
  echo "localparam int WATCHED = $((registers + clamps));"
  echo "localparam int CLAMPS = $clamps;"
  echo "task automatic check_watched(inout int unknown, inout string first);"
  while read -r name pin kind; do
    [ "$kind" = control ] || continue
    echo "  if (\$isunknown(dut.\\$name .$pin)) begin unknown++; if (first == \"\") first = \"$name/$pin\"; end"
  done < "$work/watch.txt"
  echo "endtask"
  echo "task automatic count_unwatched(output int unknown, output string first);"
  echo "  unknown = 0;"
  echo "  first = \"\";"
  while read -r name pin kind; do
    [ "$kind" = data ] || continue
    echo "  if (\$isunknown(dut.\\$name .$pin)) begin unknown++; if (first == \"\") first = \"$name/$pin\"; end"
  done < "$work/watch.txt"
  echo "endtask"
  echo "task automatic count_clamps(output int data_known, output int open);"
  echo "  data_known = 0;"
  echo "  open = 0;"
  while read -r name pin kind data; do
    [ "$kind" = clamp ] || continue
    echo "  data_known += !\$isunknown(dut.\\$name .$data);"
    echo "  open += (dut.\\$name .$pin === 1'b1);"
  done < "$work/watch.txt"
  echo "endtask"
  echo "task partitions_off();"
  while read -r instance; do
    while read -r port; do
      echo "  force dut.$instance.$port = 'x;"
    done < "$work/partition_outputs.txt"
  done < "$work/partition_instances.txt"
  echo "endtask"
  echo "task partitions_on();"
  while read -r instance; do
    while read -r port; do
      echo "  release dut.$instance.$port;"
    done < "$work/partition_outputs.txt"
  done < "$work/partition_instances.txt"
  echo "endtask"
} > "$work/power_cycle_watch.svh"

# The kit's sequential models time their data through delayed nets that Icarus
# leaves undriven, so tests/cases replaces them.
iverilog -g2012 -o "$work/sim.vvp" -s sim_power_cycle -I "$work" \
  "$kit"/asap7sc7p5t_AO_RVT_TT_201020.v "$kit"/asap7sc7p5t_OA_RVT_TT_201020.v \
  "$kit"/asap7sc7p5t_SIMPLE_RVT_TT_201020.v "$kit"/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  "$kit"/empty.v tests/cases/asap7_seq_models.v tb/fakeram7_64x256.sv tb/tb_code_pkg.sv "$work/partition.v" "$work/top.v" \
  scripts/sim_power_cycle.sv > "$work/compile.log" 2>&1 \
  || { tail -n 20 "$work/compile.log"; fail "iverilog failed, see $work/compile.log"; }

start=$SECONDS
timeout "$limit" vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1
status=$?
echo "simulation: $((SECONDS - start)) s"
[ $status -ne 124 ] || fail "simulation timed out after $limit s, see $work/sim.log"
grep -vE "^(VCD|WARNING)" "$work/sim.log" | grep -v "^sim_power_cycle: " | head -n 80
[ $status -eq 0 ] || fail "vvp exited with $status, see $work/sim.log"
! grep -qiE "^(error|internal error|fatal)|: error:" "$work/sim.log" || fail "simulator errors in $work/sim.log"

# Every check must have reported, and passed
checks=$(grep -cE "^(PASS|FAIL) [0-9]+\. " "$work/sim.log")
listed=$(grep -cE "^  [0-9]+\. " "$work/sim.log")
[ "$listed" -gt 0 ] && [ "$checks" -eq "$listed" ] || fail "$checks check results for $listed listed checks"
verdict=$(grep -E "^sim_power_cycle: (PASS|FAIL)$" "$work/sim.log" | tail -n 1)
[ -n "$verdict" ] || { tail -n 20 "$work/sim.log"; fail "no verdict in $work/sim.log"; }
if [ "$verdict" = "sim_power_cycle: PASS" ] && ! grep -qE "^FAIL" "$work/sim.log"; then
  echo "sim_power_cycle: PASS"
else
  echo "sim_power_cycle: FAIL"
  exit 1
fi
