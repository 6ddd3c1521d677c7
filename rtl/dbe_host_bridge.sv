// Core side of the register handshake. The synchronized request starts one
// access to the control registers, and its status and read data are held
// under the acknowledge until the request falls. After a core reset a
// request that is already up is answered ERROR without being performed.
module dbe_host_bridge (
  input  logic        core_clk,
  input  logic        rst_n,

  // Handshake from the ring node
  input  logic        host_req,
  input  logic [6:0]  host_command,
  input  logic [15:0] host_addr,
  input  logic [31:0] host_wdata,
  output logic        host_ack,
  output logic [1:0]  host_status,
  output logic [31:0] host_rdata,

  // One access at a time to the registers
  output logic        access_valid,
  output logic [6:0]  access_command,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [1:0]  access_status,
  input  logic [31:0] access_rdata
);

  localparam logic [1:0] STATUS_ERROR = 2'd2;

  // Refusal delay left once the first three cycles after a reset have passed
  localparam logic [3:0] REFUSE_SETTLED = 4'd12;

  typedef enum logic [1:0] {
    BRIDGE_RESET,
    BRIDGE_IDLE,
    BRIDGE_ACCESS,
    BRIDGE_HOLD
  } bridge_state_t;

  bridge_state_t state;
  logic          req_sync;
  logic          start;
  logic          finish;
  logic          refuse;
  logic          withdrawn;
  logic [3:0]    refuse_delay;

  dbe_sync u_req_sync (
    .clk      (core_clk),
    .async_in (host_req),
    .sync_out (req_sync)
  );

  assign start  = (state == BRIDGE_IDLE) && req_sync;
  assign finish = (state == BRIDGE_ACCESS) && access_done;
  assign refuse = (state == BRIDGE_RESET) && req_sync && (refuse_delay == 4'd0);

  // Handshake control
  // A request seen in the first three cycles after a core reset was raised
  // before the reset ended, so it is answered ERROR, and only after 16
  // cycles. The acknowledge then stays low for more than two ring cycles, so
  // the node sees it fall if the reset hit an acknowledge it was sampling.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state        <= BRIDGE_RESET;
      host_ack     <= 1'b0;
      access_valid <= 1'b0;
      refuse_delay <= 4'd15;
    end else begin
      access_valid <= start;
      case (state)
        BRIDGE_RESET: begin
          if (!req_sync && (refuse_delay <= REFUSE_SETTLED)) begin
            state <= BRIDGE_IDLE;
          end else if (refuse) begin
            state    <= BRIDGE_HOLD;
            host_ack <= 1'b1;
          end else begin
            refuse_delay <= refuse_delay - 4'd1;
          end
        end
        BRIDGE_IDLE: begin
          if (start) begin
            state <= BRIDGE_ACCESS;
          end
        end
        BRIDGE_ACCESS: begin
          if (finish && (withdrawn || !req_sync)) begin
            state <= BRIDGE_IDLE;
          end else if (finish) begin
            state    <= BRIDGE_HOLD;
            host_ack <= 1'b1;
          end
        end
        default: begin
          if (!req_sync) begin
            state    <= BRIDGE_IDLE;
            host_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // A request that falls during its access was ended by the node on a core
  // reset that the node saw and this side, its clock stopped or slow, saw
  // too briefly to end the access. The access completes but is not
  // acknowledged, so a new request that rises before it ends starts an
  // access of its own.
  always_ff @(posedge core_clk) begin
    if (start) begin
      withdrawn <= 1'b0;
    end else if (!req_sync) begin
      withdrawn <= 1'b1;
    end
  end

  // Request fields, stable for a ring cycle before the request rose
  always_ff @(posedge core_clk) begin
    if (start) begin
      access_command <= host_command;
      access_addr    <= host_addr;
      access_wdata   <= host_wdata;
    end
  end

  // Status and read data have no reset, so that a core reset cannot change
  // them under an acknowledge that the node is still sampling.
  always_ff @(posedge core_clk) begin
    if (refuse) begin
      host_status <= STATUS_ERROR;
    end else if (finish) begin
      host_status <= access_status;
      host_rdata  <= access_rdata;
    end
  end

endmodule
