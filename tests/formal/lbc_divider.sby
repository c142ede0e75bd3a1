# Divider proofs, run from the repository root

[tasks]
ratio2 design
ratio4 design
ratio2_broken broken

[options]
mode prove
depth 8
timeout 120
broken: expect fail

[engines]
smtbmc z3

[script]
design: read -formal lbc_divider.sv
broken: read -formal lbc_divider_short.sv
broken: rename $abstract\lbc_divider_short $abstract\lbc_divider
read -formal lbc_clock_gate.sv
read -formal ICGx1_ASAP7_75t_R.sv
read -formal lbc_divider_props.sv
ratio2: chparam -set RATIO 2 lbc_divider_props
ratio4: chparam -set RATIO 4 lbc_divider_props
broken: chparam -set RATIO 2 lbc_divider_props
prep -top lbc_divider_props

# keep only the period check on the broken copy
# Its counterexample then shows a short period and nothing else.
broken: chformal -assert -remove lbc_divider_props/* lbc_divider_props/period_check %d

[files]
design: rtl/lbc_divider.sv
broken: tests/cases/lbc_divider_short.sv
rtl/lbc_clock_gate.sv
tests/formal/lbc_divider_props.sv

[file ICGx1_ASAP7_75t_R.sv]
// Clock gate cell for proofs on clk_core

// Pass the enable through, so GCLK is high in the clk_core cycle before
// each rising edge of the gated clock.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  assign GCLK = ENA | SE;

endmodule
