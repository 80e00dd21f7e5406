module reset_view #(
  parameter int OTHER_READERS = 0        // from pin_readers.tcl
) (
  input logic clock,                     // of the receiving domain
  input logic reset_n,                   // the other domain's reset pin
  input logic view                       // that reset as the masks read it
);

  // GLOBAL STEP
  // read_slang has no global clock, so the script maps the registers of this
  // block onto the prover's step with dff2ff. global_step stays undriven.
  logic global_step;
  logic stepped     = 1'b0;
  logic first_valid = 1'b0;
  logic clock_before;
  logic reset_n_before;
  logic view_before;
  logic first_stage;                     // the pin as a first flip-flop holds it
  logic rise;

  assign rise = stepped && clock && !clock_before;

  always_ff @(posedge global_step) begin
    stepped        <= 1'b1;
    clock_before   <= clock;
    reset_n_before <= reset_n;
    view_before    <= view;
    first_valid    <= first_valid || rise;
    first_stage    <= rise ? !reset_n_before : first_stage;
  end

  // VIEW TIMING
  // Between rises of its own clock the view holds, and on a rise it takes
  // what the first flip-flop held before that rise.
  always_comb
    if (stepped)
      sampled_on_own_clock : assert (rise ? (!first_valid || view == first_stage) : view == view_before);

  // OTHER PATHS FROM THE PIN
  // The count is taken from the flattened design before this block is read,
  // so this assertion holds or fails at the first step.
  always_comb
    pin_read_only_by_view : assert (OTHER_READERS == 0);

endmodule
