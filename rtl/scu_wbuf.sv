// Multi-weight buffer that reads the four weight banks and routes them to the slices.
module scu_wbuf #(
  parameter int COLS = 8
) (
  input  logic                       clk,
  input  logic                       rst,

  // BLOCK IN THE FEATURE STAGE
  input  logic [2:0]                 phase,
  input  logic                       block_valid,
  input  logic [1:0]                 block_index,     // channel block of the pair
  input  logic [3:0]                 block_active,    // per slice
  input  logic [3:0][1:0]            block_select,    // weight bank of each slice
  input  logic [3:0][2:0]            bank_base,       // offset div 4 of the slot on each bank
  input  logic [3:0]                 bank_read,

  // WEIGHT BANKS
  output logic [3:0]                 wgt_ce,
  output logic [3:0][7:0]            wgt_addr,
  input  logic [3:0][63:0]           wgt_rdata,

  // WEIGHT REGISTERS
  output logic [3:0][COLS*8-1:0]     weight,

  output logic                       busy
);

  logic                 window_valid;
  logic [1:0]           window_index;
  logic [3:0]           window_active;
  logic [3:0][1:0]      window_select;
  logic [3:0][2:0]      window_base;
  logic [3:0]           window_read;
  logic [2:0]           channel_low;
  logic [2:0]           route_valid;
  logic [2:0][3:0]      route_active;
  logic [2:0][3:0][1:0] route_select;

  // READ WINDOW
  // A block's weights are read from phase 5 of its feature stage to phase 4 of
  // its MAC stage, so the window is taken over at phase 4.
  always_ff @(posedge clk)
    if (rst)
      window_valid <= 1'b0;
    else if (phase == 3'd4)
      window_valid <= block_valid;

  always_ff @(posedge clk)
    if (phase == 3'd4) begin
      window_index  <= block_index;
      window_active <= block_active;
      window_select <= block_select;
      window_base   <= bank_base;
      window_read   <= bank_read;
    end

  assign channel_low = phase + 3'd3;

  // BANK ADDRESSES
  always_ff @(posedge clk)
    if (rst)
      wgt_ce <= '0;
    else
      wgt_ce <= window_read & {4{window_valid}};

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    always_ff @(posedge clk)
      if (window_valid & window_read[bank])
        wgt_addr[bank] <= {window_base[bank], window_index, channel_low};
  end

  // ROUTE PIPELINE
  // Follows each read to its data, two cycles after the address is presented.
  always_ff @(posedge clk)
    if (rst)
      route_valid <= '0;
    else
      route_valid <= {route_valid[1:0], window_valid};

  always_ff @(posedge clk) begin
    route_active[0] <= window_active;
    route_select[0] <= window_select;
    route_active[2:1] <= route_active[1:0];
    route_select[2:1] <= route_select[1:0];
  end

  // CROSSBAR
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    always_ff @(posedge clk)
      if (route_valid[2] & route_active[2][slice])
        weight[slice] <= wgt_rdata[route_select[2][slice]][COLS*8-1:0];
  end

  assign busy = window_valid | (|route_valid);

endmodule
