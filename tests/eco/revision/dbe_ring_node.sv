// Register ring node. Bytes are framed into messages of exactly eight valid
// bytes and an idle cycle. A request with hop count zero is taken and run in
// the core over a request and acknowledge handshake, and every other message
// is forwarded, a request with its hop count decremented. Two messages can be
// held for sending besides the response, which goes ahead of them once ready.
// A ring reset alone leaves a core handshake in flight running to its end,
// since the core may not see a dropped request while its clock is stopped,
// and the response of that request is then dropped.
module dbe_ring_node (
  input  logic        ring_clk,
  input  logic        rst_n,

  // Core reset, synchronized here
  input  logic        core_rst_port_n,

  // Ring bytes
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // Handshake to the core
  output logic        host_req,
  output logic [6:0]  host_command,
  output logic [15:0] host_addr,
  output logic [31:0] host_wdata,
  input  logic        host_ack,
  input  logic [1:0]  host_status,
  input  logic [31:0] host_rdata
);

  localparam logic [1:0] STATUS_OK    = 2'd0;
  localparam logic [1:0] STATUS_BUSY  = 2'd1;
  localparam logic [1:0] STATUS_ERROR = 2'd2;

  localparam logic [6:0] COMMAND_READ = 7'h01;

  // Byte count that marks a message too long or a frame not yet found
  localparam logic [3:0] FRAME_LOST = 4'd9;

  // Cycles after the capture in which the acknowledge must stay high
  localparam logic [1:0] CHECK_CYCLES = 2'd3;

  typedef enum logic [2:0] {
    REQUEST_IDLE,
    REQUEST_WAIT,
    REQUEST_HIGH,
    REQUEST_CHECK,
    REQUEST_CLOSE,
    REQUEST_DONE
  } request_state_t;

  logic           core_rst_sync_n;
  logic           core_in_reset;
  logic           ack_sync;

  logic           in_valid_q;
  logic [7:0]     in_data_q;

  logic [3:0]     rx_count;
  logic [63:0]    rx_message;
  logic           rx_complete;
  logic [7:0]     rx_command;
  logic [7:0]     rx_hop;
  logic           rx_is_request;
  logic           rx_for_node;

  logic           take;
  logic           push;
  logic [7:0]     push_command;
  logic [7:0]     push_hop;
  logic [63:0]    push_message;

  logic [1:0]     queue_count;
  logic [63:0]    queue_head;
  logic [63:0]    queue_tail;
  logic           pop;

  request_state_t request_state;
  logic           busy;
  logic           handshake_open;
  logic           discard;
  logic [1:0]     check_count;
  logic           capture;
  logic           close;
  logic           fail;
  logic [1:0]     response_status;
  logic [31:0]    response_rdata;
  logic [31:0]    response_data;
  logic [63:0]    response_message;
  logic           response_ready;
  logic           response_sent;

  logic           send_active;
  logic [3:0]     send_index;
  logic           send_response;
  logic           send_start;
  logic [63:0]    send_message;
  logic [7:0]     send_byte;

  // Crossings from the core
  dbe_sync u_core_reset_sync (
    .clk      (ring_clk),
    .async_in (core_rst_port_n),
    .sync_out (core_rst_sync_n)
  );

  dbe_sync u_ack_sync (
    .clk      (ring_clk),
    .async_in (host_ack),
    .sync_out (ack_sync)
  );

  assign core_in_reset = !core_rst_sync_n;

  // Input registers
  // The valid flag resets to 1 so that the framing is armed only by an idle
  // cycle sampled after the reset has ended.
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b1;
    end else begin
      in_valid_q <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_data_q <= ring_in_data;
  end

  // Framing
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      rx_count <= FRAME_LOST;
    end else if (!in_valid_q) begin
      rx_count <= 4'd0;
    end else if (rx_count != FRAME_LOST) begin
      rx_count <= rx_count + 4'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (in_valid_q) begin
      rx_message <= {rx_message[55:0], in_data_q};
    end
  end

  assign rx_complete = !in_valid_q && (rx_count == 4'd8);

  // Message decode
  assign rx_command    = rx_message[63:56];
  assign rx_hop        = rx_message[55:48];
  assign rx_is_request = !rx_command[7];
  assign rx_for_node   = rx_is_request && (rx_hop == 8'd0);

  assign busy = (request_state != REQUEST_IDLE);
  assign take = rx_complete && rx_for_node && !busy && !core_in_reset;
  assign push = rx_complete && !take;

  // A request for this node that cannot be taken is answered in its own slot
  always_comb begin
    if (rx_for_node && core_in_reset) begin
      push_command = {2'b10, STATUS_ERROR, rx_command[3:0]};
    end else if (rx_for_node) begin
      push_command = {2'b10, STATUS_BUSY, rx_command[3:0]};
    end else begin
      push_command = rx_command;
    end
  end

  assign push_hop     = rx_for_node || !rx_is_request ? rx_hop : rx_hop - 8'd1;
  assign push_message = {push_command, push_hop, rx_message[47:0]};

  // Waiting messages
  assign pop = send_active && !send_response && (send_index == 4'd7);

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
    end else if (push && !pop) begin
      queue_count <= queue_count + 2'd1;
    end else if (pop && !push) begin
      queue_count <= queue_count - 2'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (pop) begin
      queue_head <= queue_tail;
    end
    if (push && ((queue_count == 2'd0) || ((queue_count == 2'd1) && pop))) begin
      queue_head <= push_message;
    end
    if (push && (((queue_count == 2'd1) && !pop) || ((queue_count == 2'd2) && pop))) begin
      queue_tail <= push_message;
    end
  end

  // Core request
  assign capture = (request_state == REQUEST_HIGH) && ack_sync && !core_in_reset;
  assign close   = (request_state == REQUEST_CHECK) && (check_count == 2'd0);

  always_comb begin
    case (request_state)
      REQUEST_WAIT:  fail = core_in_reset;
      REQUEST_HIGH:  fail = core_in_reset;
      REQUEST_CHECK: fail = core_in_reset || !ack_sync;
      REQUEST_CLOSE: fail = core_in_reset;
      default:       fail = 1'b0;
    endcase
  end

  // A ring reset ends the handshake only where the core has none open or is
  // itself in reset. Otherwise the request stays up until the core has
  // answered it and dropped its acknowledge, so that the next request is
  // never paired with this one's answer.
  assign handshake_open = (request_state == REQUEST_WAIT) || (request_state == REQUEST_HIGH) ||
                          (request_state == REQUEST_CHECK) || (request_state == REQUEST_CLOSE);

  always_ff @(posedge ring_clk) begin
    if (!rst_n && (core_in_reset || !handshake_open)) begin
      request_state <= REQUEST_IDLE;
      host_req      <= 1'b0;
    end else if (fail) begin
      request_state <= REQUEST_DONE;
      host_req      <= 1'b0;
    end else begin
      case (request_state)
        REQUEST_IDLE: begin
          if (take) begin
            request_state <= REQUEST_WAIT;
          end
        end
        REQUEST_WAIT: begin
          if (!ack_sync) begin
            request_state <= REQUEST_HIGH;
            host_req      <= 1'b1;
          end
        end
        REQUEST_HIGH: begin
          if (capture) begin
            request_state <= REQUEST_CHECK;
          end
        end
        REQUEST_CHECK: begin
          if (close) begin
            request_state <= REQUEST_CLOSE;
            host_req      <= 1'b0;
          end
        end
        REQUEST_CLOSE: begin
          if (!ack_sync && (check_count == 2'd0)) begin
            request_state <= REQUEST_DONE;
          end
        end
        default: begin
          if (response_sent || discard) begin
            request_state <= REQUEST_IDLE;
          end
        end
      endcase
    end
  end

  // The answer to a request taken before a ring reset is not sent
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      discard <= 1'b1;
    end else if (take) begin
      discard <= 1'b0;
    end
  end

  // Request fields stay stable from the take until the next take
  always_ff @(posedge ring_clk) begin
    if (take) begin
      host_command <= rx_command[6:0];
      host_addr    <= rx_message[47:32];
      host_wdata   <= rx_message[31:0];
    end
  end

  // A core reset can clear the acknowledge just as it is captured, so the
  // acknowledge must stay up for a few cycles after the capture. The core
  // reset is watched until a few cycles after the acknowledge has fallen,
  // the delay of its synchronizer, so that any reset the handshake overlaps
  // turns the answer into ERROR.
  always_ff @(posedge ring_clk) begin
    if (capture || close || ((request_state == REQUEST_CLOSE) && ack_sync)) begin
      check_count <= CHECK_CYCLES;
    end else if (check_count != 2'd0) begin
      check_count <= check_count - 2'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (fail) begin
      response_status <= STATUS_ERROR;
    end else if (capture) begin
      response_status <= host_status;
      response_rdata  <= host_rdata;
    end
  end

  // Response
  assign response_ready = (request_state == REQUEST_DONE) && !discard;
  assign response_sent  = send_active && send_response && (send_index == 4'd7);
  assign response_data  = (response_status == STATUS_OK) && (host_command == COMMAND_READ) ? response_rdata : host_wdata;

  assign response_message = {2'b10, response_status, host_command[3:0], 8'd0, host_addr, response_data};

  // Sender
  assign send_start = (response_ready || (queue_count != 2'd0)) && (!send_active || (send_index == 4'd8));

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      send_active <= 1'b0;
    end else if (send_start) begin
      send_active <= 1'b1;
    end else if (send_index == 4'd8) begin
      send_active <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (send_start) begin
      send_index    <= 4'd0;
      send_response <= response_ready;
    end else if (send_active) begin
      send_index <= send_index + 4'd1;
    end
  end

  assign send_message = send_response ? response_message : queue_head;

  always_comb begin
    case (send_index[2:0])
      3'd0:    send_byte = send_message[63:56];
      3'd1:    send_byte = send_message[55:48];
      3'd2:    send_byte = send_message[47:40];
      3'd3:    send_byte = send_message[39:32];
      3'd4:    send_byte = send_message[31:24];
      3'd5:    send_byte = send_message[23:16];
      3'd6:    send_byte = send_message[15:8];
      default: send_byte = send_message[7:0];
    endcase
  end

  // Output registers
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 8'd0;
    end else begin
      ring_out_valid <= send_active && (send_index != 4'd8);
      if (send_active && (send_index != 4'd8)) begin
        ring_out_data <= send_byte;
      end
    end
  end

endmodule
