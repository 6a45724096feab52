// =============================================================================
// pbuf_reset.sv -- reset pin register and replicated copies
// =============================================================================

module pbuf_reset #(
  parameter int COPIES = 8
) (
  input  logic              clk,
  input  logic              rst_pin_n,
  output logic [COPIES-1:0] rst
);

  // Pin register
  logic pin_reset;

  always_ff @(posedge clk)
    pin_reset <= !rst_pin_n;

  // Replicated copies
  // Each copy drives its own region of the die, so synthesis must not merge
  // them back into one register.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    logic copy_reset;

    (* keep *)
    always_ff @(posedge clk)
      copy_reset <= pin_reset;

    assign rst[copy] = copy_reset;
  end

endmodule
