// Core-domain sequencer, configuration registers and completion posting.
module scu_ctrl #(
  parameter int COLS = 8
) (
  input  logic                clk,
  input  logic                register_clk,          // gated copy of clk for the register block
  input  logic                rst,                   // core reset
  input  logic                fabric_rst,            // fabric reset as the core sees it
  output logic                register_clock_enable,
  input  logic                beat_present,          // raw west valid bit

  // LOADER
  output logic [4:0]          group,
  output logic                header_refuse,
  output logic                weights_valid,
  input  logic                header_seen,
  input  logic                header_accept,
  input  logic                header_layer_first,
  input  logic                tile_end,
  input  logic                tile_malformed,
  input  logic                tile_layer_first,
  input  logic [9:0]          tile_out_voxels,
  input  logic [2:0]          tile_channel_blocks,
  input  logic                loading,

  // ENGINE
  output logic [10:0]         pad_limit,
  input  logic                group_done,
  output logic                compute_start,
  output logic [2:0]          channel_blocks,
  input  logic                compute_done,
  input  logic                slot_retire,
  output logic                zero_start,
  input  logic                zero_done,
  output logic                drain_start,
  output logic [9:0]          out_voxels,
  output logic [5:0]          shift,
  output logic                relu,                  // layer copy of SHIFT[8]
  output logic [COLS*16-1:0]  scale,
  input  logic                drain_done,
  output logic                memory_select,         // 1: the engine owns the input memories

  // REGISTER ACCESS FROM THE FABRIC
  input  logic                access_request,
  input  logic [3:0]          access_address,        // word address
  input  logic                access_write,
  input  logic [15:0]         access_wdata,
  output logic                access_ack,
  output logic [31:0]         access_rdata,

  // COMPLETIONS TO THE FABRIC
  output logic                completion_request,
  output logic [2:0][7:0]     completion_count,      // by cause, held while the request is high
  input  logic                completion_ack
);

  localparam logic [1:0] CAUSE_DONE      = 2'd0;
  localparam logic [1:0] CAUSE_DROPPED   = 2'd1;
  localparam logic [1:0] CAUSE_MALFORMED = 2'd2;

  localparam logic [3:0] ADDRESS_GROUP          = 4'd1;
  localparam logic [3:0] ADDRESS_PAD_LIMIT      = 4'd2;
  localparam logic [3:0] ADDRESS_SHIFT          = 4'd3;
  localparam logic [3:0] ADDRESS_STATUS         = 4'd4;
  localparam logic [3:0] ADDRESS_COMPUTE_CYCLES = 4'd5;
  localparam logic [3:0] ADDRESS_SLOTS          = 4'd6;

  // SEQUENCER STATE
  logic       zeroing;
  logic       zero_issued;
  logic       loaded_waiting;
  logic       computing;
  logic       draining;
  logic [9:0] loaded_voxels;
  logic       start_now;

  assign header_refuse = zeroing | loaded_waiting | computing;
  assign memory_select = computing;
  assign start_now     = loaded_waiting & group_done & ~draining;

  // The last result beat's acceptance depends on res_ready from the port,
  // so it is registered before it reaches the sequencer and the counters.
  logic drain_finished;

  always_ff @(posedge clk)
    if (rst)
      drain_finished <= 1'b0;
    else
      drain_finished <= drain_done;

  always_ff @(posedge clk)
    if (rst) begin
      zeroing        <= 1'b1;
      zero_issued    <= 1'b0;
      zero_start     <= 1'b0;
      loaded_waiting <= 1'b0;
      computing      <= 1'b0;
      draining       <= 1'b0;
      compute_start  <= 1'b0;
      drain_start    <= 1'b0;
      weights_valid  <= 1'b0;
      loaded_voxels  <= 10'd0;
      channel_blocks <= 3'd0;
      out_voxels     <= 10'd0;
    end else begin
      compute_start <= 1'b0;
      drain_start   <= 1'b0;
      zero_start    <= 1'b0;

      // Zeroing after reset
      if (!zero_issued) begin
        zero_start  <= 1'b1;
        zero_issued <= 1'b1;
      end
      if (zero_done)
        zeroing <= 1'b0;

      // Tile closed by the loader
      if (tile_end && !tile_malformed) begin
        if (tile_out_voxels != 10'd0) begin
          loaded_waiting <= 1'b1;
          loaded_voxels  <= tile_out_voxels;
          channel_blocks <= tile_channel_blocks;
        end
        if (tile_layer_first)
          weights_valid <= 1'b1;
      end

      // Every layer-first header, accepted or dropped, leaves the weights invalid
      if (header_seen && header_layer_first)
        weights_valid <= 1'b0;

      // Compute
      if (start_now) begin
        loaded_waiting <= 1'b0;
        computing      <= 1'b1;
        compute_start  <= 1'b1;
      end

      // Drain
      if (compute_done) begin
        computing   <= 1'b0;
        draining    <= 1'b1;
        drain_start <= 1'b1;
        out_voxels  <= loaded_voxels;
      end
      if (drain_finished)
        draining <= 1'b0;
    end

  // REGISTER ACCESS HANDSHAKE
  // The request, address and data are held by the fabric until the
  // acknowledge is seen, and the read data is held here while it is high.
  logic access_request_seen;
  logic access_strobe;

  scu_sync u_access_request_sync (
    .clk (clk),
    .rst (rst | fabric_rst),
    .d   (access_request),
    .q   (access_request_seen)
  );

  assign access_strobe = access_request_seen & ~access_ack & ~fabric_rst;

  always_ff @(posedge clk)
    if (rst || fabric_rst)
      access_ack <= 1'b0;
    else if (access_strobe)
      access_ack <= 1'b1;
    else if (!access_request_seen)
      access_ack <= 1'b0;

  // REGISTER BLOCK
  logic [10:0] pending_pad_limit;
  logic [5:0]  pending_shift;
  logic        pending_relu;
  logic [15:0] pending_scale [COLS];
  logic [15:0] layer_scale [COLS];
  logic [23:0] compute_cycles;
  logic [15:0] slots;
  logic        retire_started;
  logic [23:0] retire_cycles;              // cycles since the first retirement
  logic [23:0] retire_span;                // at the latest retirement
  logic [15:0] retire_count;
  logic        layer_capture;
  logic [5:0]  status;
  logic [31:0] read_value;

  assign register_clock_enable = beat_present | access_request_seen | computing | rst;
  assign layer_capture         = header_seen & header_accept & header_layer_first;
  assign status                = {weights_valid, draining, computing, loaded_waiting, loading, zeroing};

  always_comb
    for (int column = 0; column < COLS; column++)
      scale[16 * column +: 16] = layer_scale[column];

  always_comb begin
    read_value = 32'd0;
    case (access_address)
      ADDRESS_GROUP:          read_value[4:0]   = group;
      ADDRESS_PAD_LIMIT:      read_value[10:0]  = pending_pad_limit;
      ADDRESS_SHIFT:          read_value[8:0]   = {pending_relu, 2'd0, pending_shift};
      ADDRESS_STATUS:         read_value[5:0]   = status;
      ADDRESS_COMPUTE_CYCLES: read_value[23:0]  = compute_cycles;
      ADDRESS_SLOTS:          read_value[15:0]  = slots;
      default:
        for (int column = 0; column < COLS; column++)
          if (access_address == 4'(8 + column))
            read_value[15:0] = pending_scale[column];
    endcase
  end

  always_ff @(posedge register_clk)
    if (rst) begin
      group             <= 5'd0;
      pending_pad_limit <= 11'd0;
      pending_shift     <= 6'd0;
      pending_relu      <= 1'b0;
      pad_limit         <= 11'd0;
      shift             <= 6'd0;
      relu              <= 1'b0;
      for (int column = 0; column < COLS; column++) begin
        pending_scale[column] <= 16'd0;
        layer_scale[column]   <= 16'd0;
      end
    end else begin
      // A header in the same cycle as a write takes the old values
      if (layer_capture) begin
        pad_limit <= pending_pad_limit;
        shift     <= pending_shift;
        relu      <= pending_relu;
        for (int column = 0; column < COLS; column++)
          layer_scale[column] <= pending_scale[column];
      end

      if (access_strobe && access_write) begin
        case (access_address)
          ADDRESS_GROUP:     group             <= access_wdata[4:0];
          ADDRESS_PAD_LIMIT: pending_pad_limit <= access_wdata[10:0];
          ADDRESS_SHIFT: begin
            pending_shift <= access_wdata[5:0];
            pending_relu  <= access_wdata[8];
          end
          default:
            for (int column = 0; column < COLS; column++)
              if (access_address == 4'(8 + column))
                pending_scale[column] <= access_wdata[15:0];
        endcase
      end
    end

  // The read data has no reset, so that a core reset cannot change it while
  // the fabric, which sees the reset two edges late, may still take it.
  always_ff @(posedge register_clk)
    if (access_strobe)
      access_rdata <= read_value;

  // SLICE RATE COUNTERS
  logic [23:0] final_span;
  logic [15:0] final_count;

  assign final_span  = (slot_retire && retire_started) ? retire_cycles : retire_span;
  assign final_count = retire_count + 16'(slot_retire);

  always_ff @(posedge register_clk)
    if (rst) begin
      compute_cycles <= 24'd0;
      slots          <= 16'd0;
      retire_started <= 1'b0;
      retire_cycles  <= 24'd0;
      retire_span    <= 24'd0;
      retire_count   <= 16'd0;
    end else begin
      if (slot_retire) begin
        retire_count <= final_count;
        if (retire_started)
          retire_span <= retire_cycles;
      end

      if (slot_retire || retire_started)
        retire_cycles <= retire_cycles + 24'd1;

      if (slot_retire)
        retire_started <= 1'b1;

      if (compute_done) begin
        compute_cycles <= final_span;
        slots          <= final_count;
        retire_started <= 1'b0;
        retire_cycles  <= 24'd0;
        retire_span    <= 24'd0;
        retire_count   <= 16'd0;
      end
    end

  // COMPLETIONS
  // Completions are counted by cause. Each handshake carries every
  // completion counted when it starts, so the counters empty in one round
  // trip after a fabric reset. A handshake that the fabric has not
  // acknowledged stays up through a fabric reset and is answered after the
  // release.
  logic       completion_ack_seen;
  logic       acknowledged;
  logic       launch;
  logic [7:0] pending [3];
  logic [1:0] increment [3];

  scu_sync u_completion_ack_sync (
    .clk (clk),
    .rst (rst | fabric_rst),
    .d   (completion_ack),
    .q   (completion_ack_seen)
  );

  logic empty_tile_done;

  assign empty_tile_done            = tile_end & ~tile_malformed & (tile_out_voxels == 10'd0);
  assign increment[CAUSE_DONE]      = {1'b0, drain_finished} + {1'b0, empty_tile_done};
  assign increment[CAUSE_DROPPED]   = {1'b0, header_seen & ~header_accept};
  assign increment[CAUSE_MALFORMED] = {1'b0, tile_end & tile_malformed};

  assign acknowledged = completion_request & completion_ack_seen & ~fabric_rst;
  assign launch       = ~completion_request
                      & ~completion_ack_seen
                      & ((pending[0] != 8'd0) | (pending[1] != 8'd0) | (pending[2] != 8'd0));

  always_ff @(posedge clk)
    if (rst) begin
      completion_request <= 1'b0;
      for (int cause = 0; cause < 3; cause++)
        pending[cause] <= 8'd0;
    end else begin
      for (int cause = 0; cause < 3; cause++)
        if (launch)
          pending[cause] <= 8'(increment[cause]);
        else
          pending[cause] <= pending[cause] + 8'(increment[cause]);

      if (acknowledged)
        completion_request <= 1'b0;
      else if (launch)
        completion_request <= 1'b1;
    end

  // The counts have no reset, so that a core reset cannot change them while
  // the fabric, which sees the reset two edges late, may still take them.
  always_ff @(posedge clk)
    if (launch)
      completion_count <= {pending[2], pending[1], pending[0]};

endmodule
