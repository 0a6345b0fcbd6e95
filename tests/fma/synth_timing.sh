#!/usr/bin/env bash
# Synthesis and setup timing of marg_fma and marg_recip_seed alone at the SS corner
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/fma/timing
library=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$work/lib"

# Liberty at SS 0.63 V 100 C, LVT, RVT and SLVT
liberty_args=""
for vt in L R SL; do
  for group in AO_${vt}VT_SS_nldm_211120 INVBUF_${vt}VT_SS_nldm_220122 OA_${vt}VT_SS_nldm_211120 SIMPLE_${vt}VT_SS_nldm_211120; do
    [ -s "$work/lib/asap7sc7p5t_$group.lib" ] || zcat "$library/asap7sc7p5t_$group.lib.gz" > "$work/lib/asap7sc7p5t_$group.lib"
    liberty_args="$liberty_args -liberty $work/lib/asap7sc7p5t_$group.lib"
  done
  cp -u "$library/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib" "$work/lib/"
done
dont_use="-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*"

# Timing wrappers with the operand registers of the instantiating unit
cat > "$work/marg_fma_timing.sv" <<'VERILOG'
module marg_fma_timing (
  input  logic        clk,
  input  logic [31:0] a_port,
  input  logic [31:0] b_port,
  input  logic [31:0] c_port,
  output logic [31:0] result
);
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] c;
  always_ff @(posedge clk) begin
    a <= a_port;
    b <= b_port;
    c <= c_port;
  end
  marg_fma #(.STAGES(6)) u_fma (.clk(clk), .a(a), .b(b), .c(c), .result(result));
endmodule
VERILOG

cat > "$work/marg_recip_seed_timing.sv" <<'VERILOG'
module marg_recip_seed_timing (
  input  logic        clk,
  input  logic [31:0] d_port,
  output logic [31:0] x0
);
  logic [31:0] d;
  logic [31:0] x0_next;
  always_ff @(posedge clk) begin
    d <= d_port;
    x0 <= x0_next;
  end
  marg_recip_seed u_seed (.d(d), .x0(x0_next));
endmodule
VERILOG

# Flops map to DFFHQNx1 under the name of the register bit, which the stage
# report uses to sort endpoints by pipeline rank.
cat > "$work/flop_map.v" <<'VERILOG'
module \$_DFF_P_ (input D, input C, output Q);
  wire QN;
  DFFHQNx1_ASAP7_75t_R _TECHMAP_REPLACE_ (.CLK(C), .D(D), .QN(QN));
  \$_NOT_ inverter (.A(QN), .Y(Q));
endmodule
VERILOG

# Driver and load for ABC sizing, the values of the ORFS platform
cat > "$work/abc.constr" <<'CONSTR'
set_driving_cell BUFx2_ASAP7_75t_R
set_load 3.898
CONSTR

# ABC runs the ORFS speed script. Its default script rewrites the AIG for
# area, which folds the prefix adders back into ripple chains, and
# ABC_SCRIPT=default reproduces that.
abc_script=${ABC_SCRIPT:-$FLOW_HOME/scripts/abc_speed.script}
abc_option="-script $abc_script"
[ "$abc_script" != default ] || abc_option=""
sources="$root/rtl/marg_fma.sv $root/rtl/marg_fma_booth.sv $root/rtl/marg_fma_csa.sv $root/rtl/marg_fma_adder.sv $root/rtl/marg_fma_lzc.sv $root/rtl/marg_recip_seed.sv"

status=0
for top in marg_fma_timing marg_recip_seed_timing; do
  cat > "$work/$top.ys" <<YOSYS
read_slang --top $top $sources $work/$top.sv
synth -flatten -noabc -top $top
dfflegalize -cell \$_DFF_P_ x
rename -wire -suffix _reg t:\$_DFF_P_
read_liberty -lib $work/lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
techmap -map $work/flop_map.v
opt_clean
abc $abc_option -D 1111 -constr $work/abc.constr $dont_use $liberty_args
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
tee -o $work/$top.stat stat $liberty_args
write_verilog -noattr -noexpr $work/$top.v
YOSYS
  yosys -q -l "$work/$top.yosys.log" "$work/$top.ys"
  FMA_TIMING_DIR=$work FMA_TIMING_TOP=$top sta -no_init -no_splash -threads 4 -exit "$root/tests/fma/stage_timing.tcl" > "$work/$top.rpt" || status=1
done

# Summary, with the flops of the timing wrappers taken out of the counts
fma_cells=$(awk '/cells$/ {print $1; exit}' "$work/marg_fma_timing.stat")
fma_wrapper=$(grep -cE 'DFFHQNx1_ASAP7_75t_R \\[abc]\[' "$work/marg_fma_timing.v")
seed_cells=$(awk '/cells$/ {print $1; exit}' "$work/marg_recip_seed_timing.stat")
seed_wrapper=$(grep -cE 'DFFHQNx1_ASAP7_75t_R \\(d|x0)\[' "$work/marg_recip_seed_timing.v")
echo "marg_fma cells: $((fma_cells - fma_wrapper)), of which $(grep -cE 'DFFHQNx1_ASAP7_75t_R \\u_fma' "$work/marg_fma_timing.v") flops"
echo "marg_recip_seed cells: $((seed_cells - seed_wrapper))"
sed -n '/^== marg/,/^worst slack/p' "$work/marg_fma_timing.rpt" "$work/marg_recip_seed_timing.rpt"
echo "reports: $work/marg_fma_timing.rpt $work/marg_recip_seed_timing.rpt"
if [ "$status" -ne 0 ]; then
  echo "FAIL timing: a rank is under its margin or the report did not run"
  exit 1
fi
echo "PASS timing"
