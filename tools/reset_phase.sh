#!/bin/sh
set -u
cd "$(dirname "$0")/.."

out=${1:-build/reset_phase}
mode=${2:-sweep}
threads=${THREADS:-4}
rtl=${RESET_PHASE_RTL:-rtl}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
top=alpm_reset_phase_tb
minimal=tests/simulator/zero_delay_clear.sv
limit=900
status=0
mkdir -p $out

# design files from the design's list, with rtl/ swapped for a copy where a fault is planted
files() {
  python3 -c '
import json, sys
design = json.load(open("designs/alpm_top.json"))
for name in design["files"]:
    print(sys.argv[1] + name[len("rtl"):] if name.startswith("rtl/") else name)
' "$1" || return 1
  echo tb/fakeram_256x64.sv
  echo tb/alpm_reset_phase_tb.sv
}

poppy_bench() {
  name=$1
  rtl=$2
  shift 2
  files $rtl > $out/$name.f &&
    timeout $limit poppy sim -f $out/$name.f -v $cells -nospecify --top $top --seed 1 \
      --threads $threads --build-threads $threads "$@" > $out/$name.log 2>&1
}

summary() {
  grep -E '^[0-9]+ passed, [0-9]+ failed' $out/$1.log | tail -1
}

judge() {
  name=$1
  what=$2
  code=$3
  if [ $code -eq 0 ] && grep -q '^RESET PHASE PASS' $out/$name.log; then
    echo "reset-phase: $what: $(summary $name)"
  else
    echo "reset-phase: $what FAILED (exit $code, $(summary $name)), see $out/$name.log"
    status=1
  fi
}

verilator_build() {
  name=$1
  shift
  timeout $limit verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $threads -Mdir $out/$name "$@" \
    > $out/$name.build.log 2>&1
}

fault() {
  name=$1
  file=$2
  expression=$3
  rm -rf $out/$name
  mkdir -p $out/$name
  cp -r rtl $out/$name/rtl
  sed -i "$expression" $out/$name/rtl/$file
  if cmp -s rtl/$file $out/$name/rtl/$file; then
    echo "reset-phase: fault $name was not planted in $file"
    status=1
    return
  fi
  poppy_bench $name $out/$name/rtl
  code=$?
  if [ $code -eq 0 ]; then
    echo "reset-phase: fault $name was not caught"
    status=1
  elif grep -q '^RESET PHASE FAIL' $out/$name.log; then
    echo "reset-phase: fault $name caught: $(summary $name)"
    grep "^reset phase: rule" $out/$name.log
  else
    echo "reset-phase: fault $name: the run failed for another reason (exit $code), see $out/$name.log"
    status=1
  fi
}

case $mode in
sweep)
  poppy_bench simulator_timed $rtl
  judge simulator_timed "simulator, timed writes" $?
  poppy_bench simulator_zero_delay $rtl +zero_delay
  judge simulator_zero_delay "simulator, writes after #0" $?

  files $rtl > $out/verilator.f
  if verilator_build verilator --trace --top-module $top -f $out/verilator.f $cells; then
    timeout $limit $out/verilator/V$top > $out/verilator_timed.log 2>&1
    judge verilator_timed "$(verilator --version | cut -d' ' -f1,2), timed writes" $?

    # Verilator 5.046 leaves a net stale when its driver is written after a #0 (the minimal case below), so
    # this run is logged for the record and not judged.
    timeout $limit $out/verilator/V$top +zero_delay > $out/verilator_zero_delay.log 2>&1
    echo "reset-phase: verilator, writes after #0, not judged: $(summary verilator_zero_delay)"
  else
    echo "reset-phase: Verilator build FAILED, see $out/verilator.build.log"
    status=1
  fi

  # minimal case
  timeout $limit poppy sim $minimal --top zero_delay_clear --seed 1 > $out/minimal_simulator.log 2>&1
  code=$?
  if [ $code -eq 0 ] && grep -q 'ZERO DELAY CLEAR PASS' $out/minimal_simulator.log; then
    echo "reset-phase: minimal case, simulator: $(grep 'ZERO DELAY CLEAR' $out/minimal_simulator.log)"
  else
    echo "reset-phase: minimal case, simulator FAILED (exit $code), see $out/minimal_simulator.log"
    status=1
  fi
  iverilog -g2012 -o $out/minimal_icarus.vvp $minimal > $out/minimal_icarus.log 2>&1 &&
    timeout $limit vvp -n $out/minimal_icarus.vvp >> $out/minimal_icarus.log 2>&1
  code=$?
  if [ $code -eq 0 ] && grep -q 'ZERO DELAY CLEAR PASS' $out/minimal_icarus.log; then
    echo "reset-phase: minimal case, $(iverilog -V 2>&1 | head -1 | cut -d' ' -f1-4): $(grep 'ZERO DELAY CLEAR' $out/minimal_icarus.log)"
  else
    echo "reset-phase: minimal case, Icarus FAILED (exit $code), see $out/minimal_icarus.log"
    status=1
  fi
  if verilator_build minimal_verilator --top-module zero_delay_clear $minimal; then
    timeout $limit $out/minimal_verilator/Vzero_delay_clear > $out/minimal_verilator.log 2>&1
    echo "reset-phase: minimal case, $(verilator --version | cut -d' ' -f1,2), not judged: $(grep 'ZERO DELAY CLEAR' $out/minimal_verilator.log)"
  else
    echo "reset-phase: minimal case, Verilator build FAILED, see $out/minimal_verilator.build.log"
    status=1
  fi
  ;;

fault)
  fault intake_term alpm_mgmt_link.sv 's/assign intake_reset_n = core_rst_n && mgmt_rst_n;/assign intake_reset_n = mgmt_rst_n;/'
  fault sync_clear sync_reset.sv 's/always_ff @(posedge clk or negedge reset_n)/always_ff @(posedge clk)/'
  ;;

wave)
  # the miss of the release notes' timing, dumped from both simulators
  point="+zero_delay +kind=core +core_offset=167 +mgmt_offset=2400"
  poppy_bench wave_simulator rtl $point +dump=$out/wave_simulator.vcd
  judge wave_simulator "simulator, one point" $?
  files rtl > $out/verilator.f
  if [ -x $out/verilator/V$top ] || verilator_build verilator --trace --top-module $top -f $out/verilator.f $cells; then
    timeout $limit $out/verilator/V$top $point +dump=$out/wave_verilator.vcd > $out/wave_verilator.log 2>&1
    echo "reset-phase: verilator, one point, not judged: $(summary wave_verilator)"
  else
    echo "reset-phase: Verilator build FAILED, see $out/verilator.build.log"
    status=1
  fi
  for simulator in simulator verilator; do
    echo "reset-phase: $simulator waveform"
    python3 scripts/vcd_changes.py $out/wave_$simulator.vcd \
      alpm_reset_phase_tb.core_rst_n alpm_reset_phase_tb.core_clk alpm_reset_phase_tb.mgmt_clk \
      alpm_reset_phase_tb.dut.u_mgmt_link.intake_reset_n alpm_reset_phase_tb.dut.u_mgmt_link.u_intake_reset_sync.stages \
      alpm_reset_phase_tb.cfg_tvalid alpm_reset_phase_tb.cfg_tready alpm_reset_phase_tb.dut.u_mgmt_link.u_cfg_framer.beat_loaded \
      --after-fall alpm_reset_phase_tb.core_rst_n --window 3000 || status=1
  done
  ;;

*)
  echo "reset-phase: unknown mode $mode"
  status=1
  ;;
esac

exit $status
