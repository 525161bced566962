#!/bin/bash
set -euo pipefail
work=$1
testbench=$2
name=$3
shift 3
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
time_limit=${VTT_SIM_SECONDS:-3600}
mkdir -p "$work"
rm -f "$work/$name.log" "$work/record.txt"
started=$(date +%s)

# RECORD
# Written on every exit, so a run that stops at compile or at the time limit leaves its FAIL too.
write_record() {
  local status=$?
  local result=FAIL
  if [[ $status -eq 0 ]]; then
    result=PASS
  fi
  {
    echo "check      $name in $work"
    echo "testbench  $testbench"
    for source in "$@"; do
      if [[ $source == -* ]]; then
        echo "option     $source"
      elif [[ -f $source ]]; then
        echo "input      $source ($(stat -c %s "$source") bytes, $(date -u -r "$source" '+%Y-%m-%d %H:%M UTC'))"
      else
        echo "input      $source (missing)"
      fi
    done
    local databases
    read -r -a databases <<< "${VTT_DATABASES:-}"
    if [[ ${#databases[@]} -eq 0 ]]; then
      echo "database   not named"
    fi
    for database in "${databases[@]}"; do
      echo "database   $database"
    done
    local commit
    commit=$(git rev-parse --short HEAD 2>/dev/null || echo none)
    if ! git diff --quiet HEAD 2>/dev/null; then
      commit="$commit, with local changes"
    fi
    echo "commit     $commit"
    echo "ran        $(date -u -d @"$started" '+%Y-%m-%d %H:%M UTC'), $(($(date +%s) - started)) s"
    echo "result     $result"
    if [[ -f $work/$name.log ]]; then
      grep "^$name: " "$work/$name.log" || true
    fi
  } > "$work/record.txt"
}
trap 'write_record "$@"' EXIT

for source in "$@"; do
  if [[ $source != -* && ! -f $source ]]; then
    echo "$name: FAIL, no file $source"
    exit 1
  fi
done

# CELL MODELS
# Icarus gives the kit's flops no clock-to-output delay, so a flop behind a deeper clock branch can take its
# neighbour's new value in the same time step. Every flop output gets 100 ps in this run-time copy of the model.
awk '/^module sg13g2_s?df/ { flop = 1 }
     /^endmodule/ { flop = 0 }
     flop && /^\tbuf \(Q(_N)?, / { sub(/buf \(/, "buf #0.1 (") }
     { print }' "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$work/sg13g2_stdcell_sim.v"
if [[ $(grep -c 'buf #0.1 (Q' "$work/sg13g2_stdcell_sim.v") -lt 9 ]]; then
  echo "$name: FAIL, the flop outputs of the kit's model were not found"
  exit 1
fi

# SRAM MODEL
# The run-time copy counts each bank's BIST writes and reads and can hold one cell stuck, so that the MBIST testbench
# sees every bank tested and can inject a fault. Nothing changes while stuck_address stays at -1.
awk '/memory\[ADDR_MUX\] <= \(memory\[ADDR_MUX\] & ~BM_MUX\) \| \(DIN_MUX & BM_MUX\);/ {
       sub(/<= .*;/, "<= stuck((memory[ADDR_MUX] \\& ~BM_MUX) | (DIN_MUX \\& BM_MUX), ADDR_MUX);")
       stuck++
     }
     /^endmodule/ {
       print "integer                    stuck_address = -1;"
       print "reg     [P_DATA_WIDTH-1:0] stuck_mask = {P_DATA_WIDTH{1'"'"'b0}};"
       print "reg     [P_DATA_WIDTH-1:0] stuck_value = {P_DATA_WIDTH{1'"'"'b0}};"
       print "integer                    bist_writes = 0;"
       print "integer                    bist_reads = 0;"
       print ""
       print "function [P_DATA_WIDTH-1:0] stuck;"
       print "    input [P_DATA_WIDTH-1:0] word;"
       print "    input [P_ADDR_WIDTH-1:0] address;"
       print "    stuck = (address == stuck_address) ? (word & ~stuck_mask) | (stuck_value & stuck_mask) : word;"
       print "endfunction"
       print ""
       print "always @(posedge CLK_MUX) begin"
       print "    if (A_BIST_EN === 1'"'"'b1 && MEN_MUX === 1'"'"'b1 && WEN_MUX === 1'"'"'b1)"
       print "        bist_writes = bist_writes + 1;"
       print "    else if (A_BIST_EN === 1'"'"'b1 && MEN_MUX === 1'"'"'b1 && REN_MUX === 1'"'"'b1)"
       print "        bist_reads = bist_reads + 1;"
       print "end"
       print ""
     }
     { print }
     END { if (stuck != 1) exit 1 }' "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$work/sram_core_sim.v" || {
  echo "$name: FAIL, the write of the kit's SRAM model was not found"
  exit 1
}

# SIMULATION
iverilog -g2012 -DFUNCTIONAL -I "$work" -o "$work/$name.vvp" "$testbench" "$@" \
  "$work/sg13g2_stdcell_sim.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$work/sram_core_sim.v" \
  2> >(grep -v 'ifnone with an edge-sensitive path' >&2)
if ! timeout "$time_limit" vvp -n "$work/$name.vvp" | tee "$work/$name.log"; then
  echo "$name: FAIL, the simulation stopped or ran past $time_limit s" | tee -a "$work/$name.log"
  exit 1
fi
grep -q "^$name: PASS" "$work/$name.log"
