// Host access to the datapath's memories: holds one request until its unit finds a free cycle
module dbe_host_port
  import dbe_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 rst_n,

  input  logic                 mem_req,
  input  logic                 mem_we,
  input  logic [1:0]           mem_class,
  input  logic [10:0]          mem_addr,
  input  logic [1:0]           mem_word,
  input  logic [127:0]         mem_wdata,
  output logic                 mem_ack,
  output logic [31:0]          mem_rdata,

  input  logic                 active_bank,

  // Request held for the units
  output logic                 host_we,
  output logic [10:0]          host_addr,
  output logic [1:0]           host_word,
  output logic                 host_bank,
  output logic [127:0]         weight_wdata,
  output logic                 window_req,
  output logic [1:0]           weight_req,
  output logic [1:0]           accum_req,

  // Units
  input  logic                 window_issue,
  input  logic [1:0]           weight_issue,
  input  logic [1:0]           accum_issue,
  input  logic [31:0]          window_rdata,
  input  logic [1:0][31:0]     weight_rdata,
  input  logic [1:0][31:0]     accum_rdata
);

  logic       pending;
  logic [1:0] host_class;
  logic       issue;
  logic       write_done;
  logic [3:1] read_done;

  // Held request
  // Reads and writes of the weights go to the bank that is standby when the request arrives.
  always_ff @(posedge core_clk) begin
    if (mem_req) begin
      host_we    <= mem_we;
      host_class <= mem_class;
      host_addr  <= mem_addr;
      host_word  <= mem_word;
      host_bank  <= !active_bank;
    end
    if (mem_req && (mem_class == MEM_WEIGHT)) begin
      weight_wdata <= mem_wdata;
    end
  end

  assign issue = window_issue || (weight_issue != 2'b00) || (accum_issue != 2'b00);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (mem_req) begin
      pending <= 1'b1;
    end else if (issue) begin
      pending <= 1'b0;
    end
  end

  assign window_req    = pending && (host_class == MEM_WINDOW);
  assign weight_req[0] = pending && (host_class == MEM_WEIGHT) && !host_addr[8];
  assign weight_req[1] = pending && (host_class == MEM_WEIGHT) && host_addr[8];
  assign accum_req[0]  = pending && (host_class == MEM_ACCUM) && !host_addr[9];
  assign accum_req[1]  = pending && (host_class == MEM_ACCUM) && host_addr[9];

  // Acknowledge
  // A write is acknowledged once the macro has taken it, a read when its word
  // has passed the unit's read register.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_done <= 1'b0;
      read_done  <= '0;
      mem_ack    <= 1'b0;
      mem_rdata  <= '0;
    end else begin
      write_done <= issue && host_we;
      read_done  <= {read_done[2:1], issue && !host_we};
      mem_ack    <= write_done || read_done[3];
      if (read_done[3]) begin
        case (host_class)
          MEM_WINDOW: mem_rdata <= window_rdata;
          MEM_WEIGHT: mem_rdata <= weight_rdata[host_addr[8]];
          default:    mem_rdata <= accum_rdata[host_addr[9]];
        endcase
      end
    end
  end

  // One request at a time
  assert property (@(posedge core_clk) disable iff (!rst_n) mem_req |-> !pending);
  assert property (@(posedge core_clk) disable iff (!rst_n) mem_req |-> (mem_class != 2'd3));

endmodule
