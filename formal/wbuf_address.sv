// Each weight bank's address holds the last address offered on every edge on which the bank is enabled.
module wbuf_address (
  input logic            clk,
  input logic            rst,
  input logic [3:0]      wgt_ce,
  input logic [3:0][7:0] wgt_addr,
  input logic [3:0][2:0] window_base,
  input logic [1:0]      window_index,
  input logic [2:0]      channel_low
);

  // Both start in reset, as the core reset holds them.
  logic           started = 1'b0;
  logic [3:0][7:0] offered;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    for (int bank = 0; bank < 4; bank++)
      offered[bank] <= {window_base[bank], window_index, channel_low};
  end

  always_comb
    if (!started)
      assume (rst);

  // A copy whose address registers load on every edge holds offered, so it
  // agrees with the design wherever an SRAM reads its address.
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    always_comb
      if (started && wgt_ce[bank])
        address_equal: assert (wgt_addr[bank] == offered[bank]);
  end

endmodule
