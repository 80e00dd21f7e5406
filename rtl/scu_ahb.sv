// AHB-Lite register slave on the fabric clock, with the fabric halves of both handshakes.
module scu_ahb #(
  parameter int COLS = 8
) (
  input  logic        hclk,
  input  logic        hresetn,             // raw, released on a rising edge of hclk
  input  logic        rst,                 // fabric reset, synchronized
  input  logic        core_rst,            // core reset as the fabric sees it

  // AHB-LITE
  input  logic        ahb_sel,
  input  logic [11:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic [31:0] ahb_rdata,
  output logic        ahb_readyout,
  output logic        ahb_resp,
  output logic        irq_done,

  // REGISTER ACCESS TO THE CORE
  output logic        access_request,
  output logic [3:0]  access_address,
  output logic        access_write,
  output logic [15:0] access_wdata,
  input  logic        access_ack,
  input  logic [31:0] access_rdata,

  // COMPLETIONS FROM THE CORE
  input  logic        completion_request,
  input  logic [2:0][7:0] completion_count,  // by cause
  output logic        completion_ack
);

  localparam logic [9:0] WORD_INFO        = 10'd0;
  localparam logic [9:0] WORD_IRQ_STATUS  = 10'd16;
  localparam logic [9:0] WORD_IRQ_ENABLE  = 10'd17;
  localparam logic [9:0] WORD_COMPLETIONS = 10'd18;
  localparam logic [9:0] WORD_MISSING     = 10'd7;
  localparam logic [9:0] WORD_CORE_LAST   = 10'd15;
  localparam logic [7:0] MAP_REVISION     = 8'd2;

  typedef enum logic [1:0] {
    TARGET_ERROR,
    TARGET_FABRIC,
    TARGET_CORE
  } target_t;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_HOLD,                            // captured before the fabric reset has ended
    STATE_CORE_START,
    STATE_CORE_WAIT,
    STATE_ERROR_FIRST,
    STATE_ERROR_SECOND
  } state_t;

  // ADDRESS DECODE
  logic [9:0] word;
  logic       capture;
  target_t    decoded_target;

  logic        unused_trans_sequential;   // NONSEQ and SEQ are served alike
  logic [15:0] unused_wdata_upper;        // no register is wider than 16 bits

  assign word                    = ahb_addr[11:2];
  assign capture                 = ahb_sel & ahb_trans[1] & ahb_ready;
  assign unused_trans_sequential = ahb_trans[0];
  assign unused_wdata_upper      = ahb_wdata[31:16];

  always_comb
    if (ahb_size != 3'd2 || ahb_addr[1:0] != 2'd0)
      decoded_target = TARGET_ERROR;
    else if (word == WORD_INFO || word == WORD_IRQ_STATUS || word == WORD_IRQ_ENABLE
             || word == WORD_COMPLETIONS)
      decoded_target = TARGET_FABRIC;
    else if (word <= WORD_CORE_LAST && word != WORD_MISSING)
      decoded_target = TARGET_CORE;
    else
      decoded_target = TARGET_ERROR;

  // COMPLETION HANDSHAKE
  logic       completion_request_seen;
  logic       completion_event;
  logic [2:0] completion_set;

  scu_sync u_completion_request_sync (
    .clk (hclk),
    .rst (rst | core_rst),
    .d   (completion_request),
    .q   (completion_request_seen)
  );

  // The core's reset view masks the request until the synchronizer clears.
  assign completion_event = completion_request_seen & ~completion_ack & ~core_rst;

  always_comb
    for (int cause = 0; cause < 3; cause++)
      completion_set[cause] = completion_event & (completion_count[cause] != 8'd0);

  always_ff @(posedge hclk)
    if (rst || core_rst)
      completion_ack <= 1'b0;
    else if (completion_event)
      completion_ack <= 1'b1;
    else if (!completion_request_seen)
      completion_ack <= 1'b0;

  // FABRIC REGISTERS
  // Reads take the values after this edge, so a read right behind a write
  // sees the write.
  logic        write_pending;              // fabric write in its data phase
  logic [9:0]  write_word;
  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;
  logic [7:0]  completions [3];
  logic [2:0]  irq_status_next;
  logic [2:0]  irq_enable_next;
  logic [7:0]  completions_next [3];
  logic [2:0]  status_clear;

  assign status_clear    = (write_pending && write_word == WORD_IRQ_STATUS) ? ahb_wdata[2:0] : 3'b000;
  assign irq_status_next = (irq_status & ~status_clear) | completion_set;
  assign irq_enable_next = (write_pending && write_word == WORD_IRQ_ENABLE) ? ahb_wdata[2:0] : irq_enable;

  always_comb
    for (int cause = 0; cause < 3; cause++)
      completions_next[cause] = completions[cause] + (completion_event ? completion_count[cause] : 8'd0);

  always_ff @(posedge hclk)
    if (rst) begin
      irq_status <= 3'b000;
      irq_enable <= 3'b000;
      irq_done   <= 1'b0;
      for (int cause = 0; cause < 3; cause++)
        completions[cause] <= 8'd0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq_done   <= |(irq_status_next & irq_enable_next);
      for (int cause = 0; cause < 3; cause++)
        completions[cause] <= completions_next[cause];
    end

  function automatic logic [31:0] fabric_read(input logic [9:0] index);
    logic [31:0] value;
    value = 32'd0;
    case (index)
      WORD_INFO:        value = {16'd0, MAP_REVISION, 4'd0, 4'(COLS)};
      WORD_IRQ_STATUS:  value[2:0] = irq_status_next;
      WORD_IRQ_ENABLE:  value[2:0] = irq_enable_next;
      WORD_COMPLETIONS: value = {8'd0, completions_next[2], completions_next[1], completions_next[0]};
      default:          value = 32'd0;
    endcase
    return value;
  endfunction

  // ACCESS ACKNOWLEDGE FROM THE CORE
  logic access_ack_seen;

  scu_sync u_access_ack_sync (
    .clk (hclk),
    .rst (rst | core_rst),
    .d   (access_ack),
    .q   (access_ack_seen)
  );

  // TRANSFER STATE
  // These registers take their reset from hresetn itself, so that a
  // transfer in the first cycle after its release is captured and then
  // held until the synchronized fabric reset has ended.
  state_t     state;
  state_t     state_next;
  target_t    held_target;
  logic [9:0] held_word;
  logic       held_write;
  logic       readyout_next;
  logic       resp_next;
  logic [31:0] rdata_next;
  logic       write_pending_next;
  logic       request_next;
  logic       launch;

  logic       start;
  target_t    start_target;
  logic [9:0] start_word;
  logic       start_write;

  always_comb begin
    state_next         = state;
    readyout_next      = ahb_readyout;
    resp_next          = ahb_resp;
    rdata_next         = ahb_rdata;
    write_pending_next = 1'b0;
    request_next       = access_request;
    launch             = 1'b0;
    start              = 1'b0;
    start_target       = decoded_target;
    start_word         = word;
    start_write        = ahb_write;

    case (state)
      STATE_IDLE,
      STATE_ERROR_SECOND: begin
        state_next    = STATE_IDLE;
        readyout_next = 1'b1;
        resp_next     = 1'b0;
        start         = capture;
      end

      STATE_HOLD: begin
        start_target = held_target;
        start_word   = held_word;
        start_write  = held_write;
        start        = ~rst;
      end

      STATE_CORE_START:
        if (core_rst) begin
          state_next    = STATE_ERROR_FIRST;
          readyout_next = 1'b0;
          resp_next     = 1'b1;
        end else if (!access_ack_seen) begin
          state_next   = STATE_CORE_WAIT;
          request_next = 1'b1;
          launch       = 1'b1;
        end

      STATE_CORE_WAIT:
        if (core_rst) begin
          state_next    = STATE_ERROR_FIRST;
          readyout_next = 1'b0;
          resp_next     = 1'b1;
          request_next  = 1'b0;
        end else if (access_ack_seen) begin
          state_next    = STATE_IDLE;
          readyout_next = 1'b1;
          resp_next     = 1'b0;
          rdata_next    = access_rdata;
          request_next  = 1'b0;
        end

      STATE_ERROR_FIRST: begin
        state_next    = STATE_ERROR_SECOND;
        readyout_next = 1'b1;
        resp_next     = 1'b1;
      end

      default: begin
        state_next    = STATE_IDLE;
        readyout_next = 1'b1;
        resp_next     = 1'b0;
      end
    endcase

    if (start) begin
      if (rst) begin
        state_next    = STATE_HOLD;
        readyout_next = 1'b0;
        resp_next     = 1'b0;
      end else if (start_target == TARGET_ERROR
                   || (start_target == TARGET_CORE && core_rst)) begin
        state_next    = STATE_ERROR_FIRST;
        readyout_next = 1'b0;
        resp_next     = 1'b1;
      end else if (start_target == TARGET_FABRIC) begin
        state_next         = STATE_IDLE;
        readyout_next      = 1'b1;
        resp_next          = 1'b0;
        rdata_next         = fabric_read(start_word);
        write_pending_next = start_write;
      end else begin
        state_next    = STATE_CORE_START;
        readyout_next = 1'b0;
        resp_next     = 1'b0;
      end
    end
  end

  always_ff @(posedge hclk)
    if (!hresetn) begin
      state         <= STATE_IDLE;
      ahb_readyout  <= 1'b1;
      ahb_resp      <= 1'b0;
      ahb_rdata     <= 32'd0;
      held_target   <= TARGET_ERROR;
      write_pending <= 1'b0;
      write_word    <= 10'd0;
    end else begin
      state         <= state_next;
      ahb_readyout  <= readyout_next;
      ahb_resp      <= resp_next;
      ahb_rdata     <= rdata_next;
      write_pending <= write_pending_next;
      if (start) begin
        held_target <= start_target;
        write_word  <= start_word;
      end
    end

  // The address, direction and write data of a core access have no reset,
  // so that a fabric reset cannot change them while the core, which sees the
  // reset two edges late, may still take the write.
  always_ff @(posedge hclk)
    if (hresetn && start) begin
      held_word  <= start_word;
      held_write <= start_write;
    end

  // CORE REQUEST
  // Address and write flag come from the held transfer, which stays put
  // until the access completes.
  assign access_address = held_word[3:0];
  assign access_write   = held_write;

  always_ff @(posedge hclk)
    if (rst)
      access_request <= 1'b0;
    else
      access_request <= request_next;

  always_ff @(posedge hclk)
    if (launch)
      access_wdata <= ahb_wdata[15:0];

endmodule
